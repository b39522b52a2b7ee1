Integration notes for sheepshead-riu
====================================

The unit is delivered as one hard macro, ``riu_top``, whose north-east corner
is notched out for the fabric link controller. The controller sits in the
notch and faces the unit's flit and acknowledgment pins across the notch's
floor. The unit runs on one clock, ``core_clk``, and one reset, ``rst_n``.
Every output is driven from a register and every input is sampled by one.
Bit-level port definitions, data formats and registers are in the interface
(doc/interface.rst). Measured figures of the layout stand in the results
table at the end, each with the run that made it.

Outline and layers
------------------

The outline below is the routed layout's, as ``scripts/floorplan_top.py``
wrote it for the layout of commit 9e6106b. Coordinates are in um from the
die's south-west corner.

.. list-table::
   :header-rows: 1

   * - item
     - as built
   * - outline
     - polygon (0, 0), (265.248, 0), (265.248, 159.84), (198.72, 159.84),
       (198.72, 300.24), (0, 300.24)
   * - bounding box
     - 265.248 x 300.24 um (79,638 um²)
   * - notch
     - x from 198.72 to 265.248, y from 159.84 to 300.24 (66.528 x 140.4 um)
   * - leg, below the notch
     - 66.528 x 159.84 um
   * - spine channel, between the slice rows
     - y from 139.32 to 159.84, so its top edge is the notch's floor
   * - core
     - the outline's polygon, 2.16 um inside it

The unit uses every metal layer up to M9. Signals are routed up to M7 and
the supply grid covers the whole outline on M8 and M9, so chip wiring must go
around the unit. The notch lies outside the outline and is free on every
layer.

Pins
----

Signal pins sit on three edges, grouped by interface. Within an interface
they are ordered by port name and then by bit, from south to north on the
west edge and from west to east on the leg's edges (``wr0_data[0]`` is the
lowest pin of the west edge). Positions are pin centres. They come from the
floorplan script's pin placement, and the routed DEF of commit 9e6106b holds
every one of the 966 signal pins where that placement puts it.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - position (um)
     - layers
     - pitch
   * - ``wr0_``
     - 130
     - west (x = 0)
     - y 140.432 to 147.728
     - M4 and M6, interleaved
     - every other track: 0.096 um on M4, 0.128 um on M6
   * - ``wr1_``
     - 130
     - west
     - y 147.756 to 155.024
     - M4 and M6
     - as ``wr0_``
   * - ``fence_``
     - 66
     - west
     - y 155.052 to 158.736
     - M4 and M6
     - as ``wr0_``
   * - ``flit_``
     - 258
     - leg, north (the notch's floor)
     - x 199.884 to 250.956, y 159.702
     - M5
     - 0.192 um, with some gaps of 0.288 um
   * - ``ack_``
     - 66
     - leg, north
     - x 251.148 to 264.108, y 159.702
     - M5
     - as ``flit_``
   * - ``scan_``
     - 165
     - leg, south (y = 0)
     - x 199.884 to 233.964
     - M5
     - as ``flit_``
   * - ``core_clk``
     - 1
     - leg, south
     - x 231.952, among the ``scan_out`` pins
     - M7
     - no M5 pin within 0.5 um of it
   * - ``rst_n``
     - 1
     - leg, south
     - x 234.156
     - M5
     -
   * - ``reg_``
     - 83
     - leg, south
     - x 234.348 to 250.860
     - M5
     - as ``flit_``
   * - ``cmpl_``
     - 66
     - leg, south
     - x 251.052 to 264.108
     - M5
     - as ``flit_``

The pins are 0.084 by 0.024 um on M4, 0.084 by 0.032 um on M6 and 0.024 by
0.084 um on M5, and ``core_clk`` is 0.032 by 0.2 um on M7. The north-edge
pins stand 0.096 um inside the notch's floor, because the router takes the
notch for a wide-metal obstruction that M5 must keep 0.072 um from.

Ports and budgets
-----------------

Each budget is the delay outside the unit and applies to every port of its
interface in both directions. It counts from the mean clock arrival at the
unit's registers at each corner (t_mean in the results table), not from the
``core_clk`` pin. An input with budget B must be stable at its pin by
t_mean + B after the edge at ``core_clk``. An output with budget B is valid
at its pin by t_mean + T - B, where T is the period, so that the outside has
B before the next edge. For example, a write-stream input at SS must be
stable at its pin 500 ps after the edge reaches the unit's registers, which
is t_mean at SS plus 500 ps after the edge at ``core_clk``.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - budget, ``func``
     - budget, ``shift``
   * - ``wr0_``, ``wr1_``
     - ``valid``, ``data`` (bits 37 to 0 used)
     - ``ready``
     - 500 ps
     - 5 ns
   * - ``fence_``
     - ``valid``, ``data``
     - ``ready``
     - 550 ps
     - 5 ns
   * - ``flit_``
     - ``flit_credit``
     - ``valid``, ``data``
     - 450 ps
     - 5 ns
   * - ``ack_``
     - ``valid``, ``data``
     - ``ready``
     - 450 ps
     - 5 ns
   * - ``cmpl_``
     - ``ready``
     - ``valid``, ``data``
     - 600 ps
     - 5 ns
   * - ``reg_``
     - ``req``, ``we``, ``addr``, ``wdata``
     - ``ack``, ``rdata``
     - 650 ps
     - 5 ns
   * - ``scan_``
     - ``scan_en``, ``scan_in``
     - ``scan_out``
     - 625 ps (half the period)
     - 5 ns

These are the specification's limits (signoff/riu_top.limits.toml), and
constraints/riu_top.ports.sdc applies them. They assume a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

The minimum delay of every budget is zero, also counted from t_mean. An
input must therefore stay stable until t_mean after the edge at
``core_clk``, and an output does not change before then. Registers outside
that drive or sample the unit's ports must be clocked at about t_mean, or
inputs that change early will miss hold inside the unit. t_mean is the mean
over the spine's registers, which is what the sign-off command measures at
this level.

``rst_n`` has no budget. Its path from the pin to the reset synchronizer is
held within 625 ps, half a functional cycle, and it needs no timing relation
to ``core_clk`` outside the unit.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through
the two-stage synchronizer inside the unit. It must be held low for at least
16 cycles with ``core_clk`` running, because the slices take their reset
synchronously through a register pipeline. After release the unit clears its
directory (256 cycles), and ``wr0_ready``, ``wr1_ready``, ``fence_ready`` and
``ack_ready`` stay low until that sweep ends, about 260 cycles after release.
Register requests other than ``DIR_CMD`` are served within 4 cycles of
release. A directory access waits for the sweep to end, which ``STATUS`` bit
5 shows.

Reset forgets every flit in flight. The link controller must share the
unit's reset, empty its flit buffers with it, and discard acknowledgments for
flits sent before it. The unit cannot enforce this. A stray acknowledgment
that arrives before the unit has sent its first flit after the reset names
an epoch that is not closed or takes a count below zero, so the unit drops it
and sets ``ERROR`` bit 1 or bit 0. Once a flit has been sent, a stray
acknowledgment of that epoch looks like a real one and can complete a fence
early, as the counterexample ``LATE_STRAY_ACK`` in Model findings
(model/findings.rst) shows. Software can read ``ERROR`` after reset, but a
clear register does not prove that none arrived.

Flit credits
------------

The flit port has no ready. The unit sends a flit in each cycle in which
``flit_valid`` is high and keeps a credit counter that reset sets to
``FLIT_CREDITS`` = 8. The link controller must guarantee eight flit buffers
from reset on. It raises ``flit_credit`` for one cycle for each flit that it
has consumed, and never advertises empty buffers by credit pulses. A pulse
that would take the counter above 8 is dropped and sets ``ERROR`` bit 2.

The unit takes three cycles of the credit loop itself (the output register,
the register on ``flit_credit`` and the counter). It keeps sending one flit a
cycle as long as the credit for each flit is raised no later than five
cycles after the cycle in which that flit was on the port.

An acknowledgment names an epoch (bits 1 to 0) and a count (bits 16 to 2),
so a fabric endpoint can answer several flits with one transfer. The count is
in invalidations, one for each sharer of each flit.

Clock
-----

``core_clk`` enters on one pin at the middle of the leg's south edge. It
runs at 800 MHz in ``func`` and at 100 MHz in ``shift``, on the same tree.
There is no other clock, and no clock leaves the unit. Inside, a scripted
H-tree on M6 and M7 runs from the pin to one tap at each slice's clock pin,
and the spine's registers hang on a branch of their own that is balanced to
the slices' registers.

The results table gives the insertion delay, the skew across both levels and
t_mean. The chip's tree should balance its registers on the unit's ports to
t_mean at each corner. The budgets above assume 40 ps of setup and 8 ps of
hold uncertainty and 5% on-chip variation.

Power
-----

The unit has one supply, ``VDD`` and ``VSS``. Its grid has M8 straps 1.4 um
wide running east to west, each rail every 5 um, and M9 straps 3.6 um wide
running north to south, each rail every 10 um, with the two rails
interleaved. Supply comes from bumps on a 50 um lattice for each rail. A
bump site is a lattice point that lies on an M9 strap of its rail, and each
site feeds 16 um of its strap.

.. list-table::
   :header-rows: 1

   * - rail
     - lattice (um)
     - sites
     - columns
   * - ``VDD``
     - x = 25 + 50i, y = 25 + 50j
     - 27
     - x 25 to 175 with y 25 to 275, and x 225 with y 25 to 125
   * - ``VSS``
     - x = 50 + 50i, y = 50 + 50j
     - 21
     - x 50 to 150 with y 50 to 250, and x 200 and 250 with y 50 to 150

The grid script (flow/riu_top/pdn.tcl) sets the M9 strap pitch so that
every fifth strap of a rail passes under the lattice, and the hook after the
grid (flow/riu_top/post_pdn.tcl) writes the sites as the sign-off command's
power sources. The chip's bump map must put a bump on each site, or the drop
has to be analysed again.

The static IR-drop limit is 3% of the supply a rail at SS (0.63 V), measured
from the bumps. It is shared as 1.0% inside each slice and 2.0% in the top's
grid, and the two drops add. Drop in the package and the chip outside the
bumps is not part of it. Power and drop count each of the 24 SRAMs at the
specification's 1.8 mW, all active, so both are estimates.

Scan
----

The unit has ``SCAN_CHAINS`` = 82 chains, fourteen inside each slice and 26
in the spine, none over 300 flops. The counts were fixed after first
synthesis (runs/cell_counts.rst). ``scan_en``, ``scan_in`` and ``scan_out``
are on the leg's south edge. Shift runs at 100 MHz on ``core_clk`` with
``scan_en`` held high, and every clock gate in the unit is open while it is.
``scan_en`` must be held low in functional operation.

Views
-----

The unit is handed over with its LEF abstract, Liberty views at SS, TT and
FF, the netlist, SPEF, the GDS with the slices merged, and a standalone SDC
for each mode (``func`` and ``shift``). The slice's own views come with it,
together with the slice port budgets, the H-tree script, the flat timing
report across both levels and a manifest of checksums. This section will be
completed with file names and contents from the hand-off target
(``make handoff``).

Results
-------

Every measured figure of the layout stands here, with the run that made it.
They are from the layout of commit 9e6106b on the RTL of 0f7e36a, with the
slice as signed off at commit 0c92185, and each is replaced here after a new
layout run. Figures marked as estimates rest on the SRAMs' typical-only
timing view or on the 1.8 mW counted for each SRAM.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
     - run
   * - setup slack, ``func`` at SS
     - 0
     - +23.9 ps (``wr0_data[17]`` into the ingress)
     - sign-off of ``riu_top`` at commit 9e6106b (runs/signoff_riu_top.txt)
   * - hold slack, both modes at FF
     - 0
     - +9.0 ps
     - sign-off of ``riu_top`` at commit 9e6106b (runs/signoff_riu_top.txt)
   * - output paths against their budgets
     - 0
     - setup +141.2 ps at SS, hold +70.2 ps at FF
     - sign-off of ``riu_top`` at commit 9e6106b (runs/signoff_riu_top.txt)
   * - flat setup at SS and hold at FF, both levels
     - 0
     - +4.0 ps and +18.2 ps
     - ``make check-targets`` on the layout of commit 9e6106b
       (runs/top_final.rst)
   * - paths through the SRAMs, inside a slice
     - 0
     - setup +357.6 ps into an SRAM and +683.2 ps out of one at SS, hold
       +25.0 ps into one at FF (estimates)
     - sign-off of ``riu_slice`` at commit 0c92185, read from the timing
       report of the run that runs/signoff_riu_slice.txt excerpts
   * - t_mean, the mean clock arrival at the spine's registers
     -
     - 423.0 ps at SS, 312.1 ps at TT, 247.2 ps at FF
     - sign-off of ``riu_top`` at commit 9e6106b, read from the clocks
       check of the run that runs/signoff_riu_top.txt excerpts
   * - spread of the port registers' clock arrival about t_mean
     - 62.5 ps
     - 31.7 ps at SS, 24.9 ps at TT, 24.5 ps at FF
     - sign-off of ``riu_top`` at commit 9e6106b, read from the clocks
       check of the run that runs/signoff_riu_top.txt excerpts
   * - insertion delay across both levels, SS
     - 595 ps
     - 494.8 ps
     - ``make check-targets`` on the layout of commit 9e6106b
       (runs/top_final.rst)
   * - skew across both levels, SS
     - 100 ps
     - 60.2 ps
     - ``make check-targets`` on the layout of commit 9e6106b
       (runs/top_final.rst)
   * - tap-to-tap skew, SS
     - 25 ps
     - 0.1 ps
     - ``make check-targets`` on the layout of commit 9e6106b
       (runs/top_final.rst)
   * - power at SS, sign-off workload
     -
     - 107.7 mW, of which 104.9 mW in the four slices at 26.2 mW each
       (estimate)
     - sign-off of ``riu_top`` at commit 9e6106b (runs/signoff_riu_top.txt)
       and of ``riu_slice`` at commit 0c92185 (runs/signoff_riu_slice.txt)
   * - static drop in the top's grid, SS
     - 2% a rail
     - 1.31% on ``VDD`` (8.24 mV), 1.68% on ``VSS`` (10.6 mV) (estimate)
     - sign-off of ``riu_top`` at commit 9e6106b (runs/signoff_riu_top.txt)
   * - static drop inside a slice, SS
     - 1% a rail
     - 0.12% on ``VDD``, 0.10% on ``VSS`` (estimate)
     - sign-off of ``riu_slice`` at commit 0c92185
       (runs/signoff_riu_slice.txt)
   * - longest scan chain
     - 300 flops
     - 284 flops in the spine, 281 in a slice
     - ``make scan-shift-top`` and ``make scan-shift-slice`` on the layout
       of commit 9e6106b (runs/scan_and_reset.rst)
