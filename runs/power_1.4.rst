Release 1.4: the slice's SRAMs clocked only when enabled
========================================================

Release 1.3's power table (``runs/power_1.3.rst``) put 12.91 of the slice's
26.21 mW in the clock pins of its six SRAMs. The SRAM's Liberty charges
1.345 pJ on every edge of ``clk``, with no ``when`` on ``ce_in``, so each
macro cost 2.15 mW at 800 MHz while its chip enable was asserted in only
0.70% to 7.30% of the workload's cycles. All the standard cells together
were 1.72 mW, less than the 2.3 mW asked for, so the SRAM clock is the one
share that could meet the goal, and it is the one we changed.

Each SRAM wrapper (``rtl/riu_sram_256x64.sv``) now clocks its macro through
its own ``riu_clock_gate``, enabled by the macro's chip enable and, in scan
shift, by ``scan_en`` (commit e4530d1). ``ce_in`` still goes to the macro,
so a read or write happens exactly as before. The function, the latencies,
the ports, the outline and the abstract are unchanged.

The figures below come from ``signoff run signoff/riu_slice.toml --record``
on commit cf54759 (``runs/signoff_riu_slice.txt``), against the same run on
8f3b3b8 for release 1.3. Both take the activity of the bench's
``test=workload`` run over its whole length, in mode ``func`` at corner
``SS``, with sign-off's 1.8 mW added to each SRAM. The tables are generated
by ``make power-table`` from each run's output folder
(``runs/power_1.3_table.rst``, ``runs/power_1.4_table.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - group (mW at SS)
     - release 1.3
     - release 1.4
     - change
   * - SRAM clock pins (Liberty)
     - 12.912
     - 0.476
     - -12.436
   * - SRAM other pins and leakage (Liberty)
     - 0.778
     - 0.778
     - 0
   * - sign-off's 1.8 mW for each SRAM
     - 10.800
     - 10.800
     - 0
   * - clock tree buffers
     - 0.598 (188)
     - 0.554 (190)
     - -0.044
   * - clock gates
     - 0.015 (68)
     - 0.022 (74)
     - +0.007
   * - register clock pins
     - 0.780
     - 0.782
     - +0.002
   * - registers, other pins and leakage
     - 0.216
     - 0.216
     - 0
   * - combinational logic
     - 0.068
     - 0.071
     - +0.003
   * - hold buffers
     - 0.012 (1,708)
     - 0.009 (1,477)
     - -0.003
   * - other repair buffers
     - 0.034
     - 0.035
     - +0.001
   * - **slice, sign-off's power_mw**
     - **26.214**
     - **13.744**
     - **-12.470**

The goal was at least 2.3 mW less, to at most 23.9 mW. The slice's
sign-off power is 13.74 mW, 12.47 mW less, and the SRAMs' own share fell
from 13.69 to 1.25 mW. Each SRAM's clock pin now costs its chip-enable duty
times 2.15 mW: 0.157 mW on each directory way (7.30%) and 0.015 to 0.071 mW
on the write-set SRAMs. The six new gates cost 0.006 mW.

Note that the saving rests on the SRAM's view. fakeram's Liberty charges a
clock edge the same with ``ce_in`` low or high. A compiled SRAM whose view
charges a disabled edge less would gain less from the gate, and the clock
wire to the macro, which the gate also stops, would then be most of what is
saved.

How the clock tree takes the gates
----------------------------------

The flow already took each SRAM's clock pin off the tree before it was built
and hung it back on a tree net whose edge came closest to 70 ps ahead of the
register mean, because the SRAMs want 50 ps of input hold
(``flow/riu_slice/pre_cts.tcl``, ``post_cts.tcl``). With the gate in the way
it now takes the gate's clock pin instead. Three layouts were made, each
through sign-off's timing or the flow's own:

.. list-table::
   :header-rows: 1

   * - attempt
     - SRAM clock arrival at SS (aim 134 ps)
     - hold buffers
     - setup at SS
   * - release 1.3, BUFx12 at the tap
     - 156 to 210 ps
     - 1,708
     - +64.4 ps (sign-off)
   * - x1 gate placed at its tap, taps within 40 um (06a97ca)
     - 262 to 392 ps
     - 2,501
     - +51.7 ps (flow)
   * - LVT x2 gate beside the SRAM, taps within 40 um (cf54759 with the
       reach at 40 um, not committed alone)
     - 126 to 225 ps
     - 2,053
     - +55.9 ps (sign-off)
   * - LVT x2 gate beside the SRAM, taps within 90 um (cf54759, release 1.4)
     - 126 to 190 ps
     - 1,477
     - +42.1 ps (sign-off)

The x1 gate at the tap drove up to 78 um of wire to its SRAM, so the SRAM's
edge came late and its inputs took many more hold buffers. Beside the SRAM,
an LVT x2 gate brought the directory ways to the aim, but within 40 um the
write-set SRAMs found only second-level nets and stayed 54 to 91 ps late.
With taps up to 90 um away all six take the root net, and each SRAM's edge
is earlier than in release 1.3, so the slice has 231 fewer hold buffers.

The setup slack fell from +64.4 to +42.1 ps. Its worst paths are not on the
SRAMs: they run from ``scan_in`` ports to the first flop of a chain and from
chain ends to ``scan_out``, in the functional mode's 50% port budget, and
they follow where the scan chains and their hold buffers land. The SRAM read
and enable paths are not among the worst hundred.

What was kept
-------------

.. list-table::
   :header-rows: 1

   * - guard
     - release 1.3
     - release 1.4
     - run
   * - SIGNOFF PASS
     - yes
     - yes
     - sign-off, cf54759
   * - setup at SS, at least +40 ps
     - +64.4 ps
     - +42.1 ps
     - sign-off, cf54759
   * - hold at FF, at least +10 ps
     - +11.1 ps
     - +13.2 ps
     - sign-off, cf54759
   * - hold buffers, no more than release 1.3
     - 1,708
     - 1,477
     - instances ``hold*`` in the routed netlist
   * - utilization 54% +/- 3
     - 56.3%
     - 56.5%
     - sign-off ``utilisation_pct``
   * - static drop, the slice's 1% share
     - 0.23%
     - 0.16%
     - sign-off ir
   * - scan chains at most 300 flops
     - 14 chains, longest 281
     - 14 chains, longest 281
     - ``make scan-shift-slice``
   * - abstract (outline, pins, blockages)
     - 
     - byte-identical LEF
     - ``cmp`` of ``views/riu_slice.lef``, and the top's GDS step
   * - slice coverage, lines and branches
     - 99.37% and 99.24%
     - 99.37% and 99.24%
     - sign-off coverage, 8f3b3b8 and cf54759
   * - slice mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - sign-off mutants, 8f3b3b8 and cf54759

``make reset-xcheck``, ``make reset-entry`` and ``make flit-checker`` pass on
the new RTL. The top's figures and the flat checks are in the release 1.4
section of the README.

What was not done
-----------------

The standard cells' own 1.72 mW was not worked on, since the SRAM clock met
the goal by itself. Its largest share is the 948 flops that load on an
enable on the free clock (0.589 mW at their clock pins), led by
``u_drain.flit_data_q`` (256 flops, 2.98% duty, 0.159 mW), which a clock
gate could take. The power table's window includes reset and the directory
sweep, and glitch power is not counted.
