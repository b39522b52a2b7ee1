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
on commit b2b20fe (``runs/signoff_riu_slice.txt``), against the same run on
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
     - 0.559 (191)
     - -0.039
   * - clock gates
     - 0.015 (68)
     - 0.022 (74)
     - +0.007
   * - register clock pins
     - 0.780
     - 0.781
     - +0.001
   * - registers, other pins and leakage
     - 0.216
     - 0.216
     - 0
   * - combinational logic
     - 0.068
     - 0.069
     - +0.001
   * - hold buffers
     - 0.012 (1,708)
     - 0.014 (1,698)
     - +0.002
   * - other repair buffers
     - 0.034
     - 0.034
     - 0
   * - **slice, sign-off's power_mw**
     - **26.214**
     - **13.748**
     - **-12.466**

The goal was at least 2.3 mW less, to at most 23.9 mW. The slice's
sign-off power is 13.75 mW, 12.47 mW less, and the SRAMs' own share fell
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
and hung it back where its edge came well ahead of the registers', because
the SRAMs want 50 ps of input hold (``flow/riu_slice/pre_cts.tcl``,
``post_cts.tcl``). With the gate in the way it now takes the gate's clock
pin instead. Four layouts were made. The register insertion is the slice's
own at SS, as the flow reports it after the tree, and the top's flat checks
read it against the spine's branch, which was balanced to release 1.3's
slice:

.. list-table::
   :header-rows: 1

   * - attempt
     - SRAM clock at SS
     - register insertion, mean
     - hold buffers
     - setup at SS
   * - release 1.3, a BUFx12 tapped from the tree
     - 156 to 210 ps
     - 198.7 ps
     - 1,708
     - +64.4 ps (sign-off)
   * - x1 gate placed at its tap, taps within 40 um (06a97ca)
     - 262 to 392 ps
     -
     - 2,501
     - +51.7 ps (flow)
   * - LVT x2 gate beside the SRAM, taps within 40 um (cf54759 with the
       reach at 40 um, not committed alone)
     - 126 to 225 ps
     -
     - 2,053
     - +55.9 ps (sign-off)
   * - LVT x2 gate beside the SRAM, taps within 90 um (cf54759)
     - 126 to 190 ps
     - 250.5 ps
     - 1,477
     - +42.1 ps (sign-off)
   * - LVT x2 gate beside the SRAM, all six on a trunk buffer of their own
       on the clock port's net (764e8f7)
     - 176 to 192 ps
     - 199.1 ps
     - 1,781
     - +62.9 ps (sign-off)
   * - LVT x4 gate beside the SRAM, on the same trunk (b2b20fe, release 1.4)
     - 154 to 170 ps
     - 201.0 ps
     - 1,698
     - +73.6 ps (sign-off)

The x1 gate at the tap drove up to 78 um of wire to its SRAM, so the SRAM's
edge came late and its inputs took many more hold buffers. Beside the SRAM,
an LVT x2 gate brought the directory ways to the aim, but within 40 um the
write-set SRAMs found only second-level nets and stayed 54 to 91 ps late.
With taps up to 90 um away all six took the root net, each SRAM's edge came
earlier than in release 1.3, and the slice had 231 fewer hold buffers. But
the root net then carried about 270 um more wire, and the registers' edge
came 52 ps later. The slice was in SIGNOFF PASS on its own (cf54759), yet
at the top the skew across both levels reached 108.7 ps against 100, the
slices' input hold budgets at FF fell to -5.6 ps (``in_entry[24]`` of
``u_slice3``), and flat hold at FF to -18.8 ps, because the spine's branch
is balanced to release 1.3's slice (``make check-targets`` on that layout).

Commit 764e8f7 therefore put the six gates on a BUFx12 of their own, driven
from the clock port's net beside the tree's root buffer. The registers'
insertion was back to release 1.3's (mean 199.1 against 198.7 ps), and the
SRAM edges came at 176 to 192 ps. That edge led the registers by less than
release 1.3's did at the write-set SRAMs, and the slice took 1,781 hold
buffers, 73 more than release 1.3.

The routed path to the last write-set SRAM showed why its edge came late.
The trunk's 286 um of wire on M4 and M5 brought the edge to that gate's
clock pin at 85 ps with 182 ps of slew, and the ICGx2 then took 96.5 ps to
drive the SRAM's clock pin, with 160 ps of slew at its output (the slow
corner, on 764e8f7's routed parasitics). Release 1.4 therefore uses the
ICGx4 (b2b20fe, ``RIU_SRAM_GATE_CELL`` in ``flow/riu_slice/route.mk``),
with nothing else changed. The SRAM edges come about 20 ps earlier after
the tree (154 to 170 ps against 176 to 192), and after routing at 145 to
160 ps at SS and 94 to 108 ps at FF, 41 to 56 ps ahead of the registers'
mean at SS (the flow's ``6_clock.rpt``). The slice takes 1,698 hold
buffers, 10 fewer than release 1.3, and meets that guard. The registers'
mean insertion is 201.0 ps, 1.9 ps later than with the ICGx2, and the top's
flat checks pass (below). A second trunk buffer for one column of SRAMs,
tried in a probe session on the placed database of 764e8f7 with placement
parasitics (its script is not kept), would have brought the edges another
20 ps earlier but made the registers 4.7 ps later through the port net's
load, and a stronger trunk buffer made them 3 ps later; neither was taken.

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
     - sign-off, b2b20fe
   * - setup at SS, at least +40 ps
     - +64.4 ps
     - +73.6 ps
     - sign-off, b2b20fe
   * - hold at FF, at least +10 ps
     - +11.1 ps
     - +12.9 ps
     - sign-off, b2b20fe
   * - hold buffers, no more than release 1.3
     - 1,708
     - 1,698
     - instances ``hold*`` in the routed netlist
   * - slice port budgets at all four placements, least margin at least
       +10 ps
     - +26.6 ps
     - +30.6 ps (input hold of ``u_slice3`` ``in_entry[24]`` at FF)
     - ``make check-targets``, 4e7d0d1 and b2b20fe
   * - SLVT at most 25% of cells
     - 0%
     - 0%
     - ``make check-targets``
   * - utilization 54% +/- 3
     - 56.3%
     - 56.6%
     - sign-off ``utilisation_pct``
   * - static drop, the slice's 1% share
     - 0.23%
     - 0.16%
     - sign-off ir
   * - scan chains at most 300 flops
     - 14 chains, longest 281
     - 14 chains, longest 281
     - ``make scan-shift-slice``
   * - scan flush, ``reset-xcheck``, ``reset-entry``, ``make
       check-targets``
     - pass
     - pass (12 of 12 in ``make check-targets``)
     - ``make signoff`` of release 1.3 and of release 1.4
       (``runs/release_1.3.txt``, ``runs/release_1.4.txt``)
   * - abstract (outline, pins, blockages)
     - 
     - byte-identical LEF
     - ``cmp`` of ``views/riu_slice.lef``, and the top's GDS step
   * - slice coverage, lines and branches
     - 99.37% and 99.24%
     - 99.37% and 99.24%
     - sign-off coverage, 8f3b3b8 and b2b20fe
   * - slice mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - sign-off mutants, 8f3b3b8 and b2b20fe
   * - the top's mutant survivors
     - survivor 19 only
     - survivor 19 only
     - sign-off mutants of ``riu_top``, 3a2f5d5 and b2b20fe

``make reset-xcheck``, ``make reset-entry`` and ``make flit-checker`` pass on
the new RTL. With the new slice, the top's sign-off power at SS is 57.73 mW
(release 1.3: 107.6 mW), and its setup and hold are unchanged at +107.3 and
+21.5 ps (``runs/signoff_riu_top.txt``, b2b20fe). ``make check-targets``
passes 12 of 12, with the least slice budget margin at +30.6 ps, skew
57.4 ps across both levels and flat hold at FF +25.3 ps
(``runs/check_targets.txt``, b2b20fe).

What was not done
-----------------

The standard cells' own 1.72 mW was not worked on, since the SRAM clock met
the goal by itself. Its largest share is the 948 flops that load on an
enable on the free clock (0.589 mW at their clock pins), led by
``u_drain.flit_data_q`` (256 flops, 2.98% duty, 0.159 mW), which a clock
gate could take. The power table's window includes reset and the directory
sweep, and glitch power is not counted.

.. image:: slice_route_1.4.png
   :width: 240

The routed slice of b2b20fe (``make picture-route-slice``): the six SRAMs
in two columns, the logic between them, and the pins along the south edge.
