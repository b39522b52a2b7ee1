Slice from clock tree to GDS
============================

These runs took the placed ``riu_slice`` of `slice_place_fd48.rst
<slice_place_fd48.rst>`_ through clock tree, global and detailed routing,
fill and GDS, and wrote its views for the top. The final run was made with
``make route-slice views-slice picture-route-slice`` on 2026-12-22, on the
RTL and constraints of commit 2b5961f, at eight threads. From synthesis to
the views it took 97 s, of which detailed routing took 4 s.

.. image:: slice_route.png
   :width: 400

Clock tree
----------

The slice's tree starts at ``core_clk``, the M5 pin at the middle of the
south edge, and reaches 3,933 scan flops, 68 clock gates and the six SRAMs.
The SRAM clock pins are taken off the net before the tree is built and put
back once it stands (``flow/riu_slice/pre_cts.tcl`` and ``post_cts.tcl``).
After that the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the mean arrival at the registers, and timing
is repaired with 15 ps of hold margin at both corners.

The first tree used RVT BUFx12 cells, and each SRAM clock pin went back on
the leaf net whose driver stood nearest. Two things were wrong with it. The
insertion delay was 258 ps at SS, where the plan gives the slice 220 ps of
the 595 ps that both levels share. And the SRAMs came late: the writeset
SRAMs at the top of each column are 70 um from the nearest leaf, and their
clock arrived up to 119 ps after the mean of the registers:

.. code-block:: text

    Clock tree: u_writeset.g_epoch\[1\].u_sram.u_macro/clk on clknet_leaf_31_core_clk, driver 70.3 um away
    Clock tree: u_writeset.g_epoch\[3\].u_sram.u_macro/clk on clknet_leaf_28_core_clk, driver 73.2 um away

Every fakeram input needs 50 ps of hold, so the repair found 1,778
endpoints short of hold, the worst at ``u_writeset.g_epoch[3]`` (``we_in``,
-63 ps), and put in 2,366 hold buffers.

A trial with the LVT tree described below, the SRAMs still on the nearest
leaves and no repair, counted the ends under the 15 ps margin by kind: 309
SRAM inputs (worst -68 ps), 473 scan inputs (-22 ps) and 94 data inputs
(-17 ps). So the SRAMs made most of the work, and their clock was the thing
to move.

The tree is now built from LVT BUFx12 cells, and each SRAM gets a BUFx12 of
its own at a tap on the tree. Every tree net with a pin within 40 um of the
SRAM clock pin (or within 20 um of the nearest one) is tried as the tap, and
the one that brings the SRAM edge closest to 70 ps (``RIU_SRAM_CLOCK_LEAD``)
ahead of the register mean at SS is kept. An early SRAM clock gives the
SRAM inputs their hold, and gives the SRAM read paths, the slowest register
paths at placement, the same time back. Setup into the SRAMs can pay for
it, since it still has 384 ps to spare at SS in the routed slice. The two
upper writeset SRAMs are too far from the tree to reach the aim, and come
50 to 56 ps early instead.

.. list-table::
   :header-rows: 1

   * - after the clock tree, same netlist
     - RVT tree, SRAMs on the nearest leaf
     - LVT tree, SRAMs behind their own buffers
   * - register insertion at SS
     - 253 to 287 ps, mean 258 ps
     - 188 to 223 ps, mean 210 ps
   * - SRAM clock against the register mean, SS
     - up to 119 ps late
     - 22 to 78 ps early
   * - ends short of hold before repair
     - 1,778
     - 839
   * - hold buffers
     - 2,366
     - 947
   * - standard-cell area, taps included
     - 2,646 um2
     - 2,494 um2
   * - setup worst slack, SS
     - +116.2 ps
     - +152.4 ps

Routing and finishing
---------------------

Global routing on M2 to M5 (clock on M4 and M5) overflowed on 5,038 tracks
at first and was clean after one extra round, with 118,900 um of wire and
75% use of the fullest gcell. The repair there added 131 hold buffers.
Detailed routing went from 861 violations to none in seven rounds, and the
check of antennas found nothing (the kit has no antenna rules). Fill put
FILLER and DECAP cells in every gap, and the hook checks that each of the
492 rows is full with its taps in place. The GDS is the
flow's KLayout merge with the platform's layer map, which puts pins on
datatype 251, and the sign-off DRC read it as it is. The merge stamps the
file with the time, so a rebuild of the same layout gave another file, and
the top's check of levels would no longer find the slice's signed-off GDS.
The make rule now writes it again with ``strm2gds --no-timestamps``. A
rebuild from synthesis in a separate folder gave the same DEF, netlist, LEF
and Liberty files, byte for byte, and the same GDS once written again.

The hooks' reports after fill and at the final stage:

.. code-block:: text

    Fill check: every row of 492 is filled
    slow  setup worst slack    152.3 ps, TNS        0.0 ps
    fast  hold  worst slack     10.3 ps, TNS        0.0 ps
    slow  registers: insertion 179.8 to 213.4 ps, mean 198.7 ps, spread 33.5 ps
    slow  port registers: 181.3 to 187.1 ps, at most 17.5 ps from the mean

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - flow, final report
     - sign-off
   * - setup worst slack, SS
     - +152.3 ps
     - +166.3 ps
   * - hold worst slack, FF
     - +10.3 ps
     - +8.5 ps
   * - register insertion, SS (FF)
     - 180 to 213 ps, mean 199 ps (mean 117 ps)
     - mean 198 ps (117 ps)
   * - clock skew, port register skew
     - 33.5 ps spread at SS
     - 32.8 ps, 17.3 ps
   * - hold buffers
     - 1,120 (87.5 um2, 3.5% of the cell area)
     -
   * - standard-cell area, taps included
     - 2,510 um2 in 94.8 x 137.2 um
     - 2,467 um2 without taps, 56.0% utilization
   * - LVT and SLVT cells
     - 869 (6.3%) and 0
     -
   * - router violations, DRC markers beyond stock
     - 0
     - 0, 0

The flow's timing comes from its own extraction, with the SPEF read once for
each corner, and lies within 14 ps of sign-off's. All paths that touch an
SRAM rest on the typical-only fakeram view with a 10% derate, so their
figures are estimates.

Views
-----

``make views-slice`` writes the LEF, the three Liberty views, a SPEF for
each corner and the netlist into ``build/riu_slice/views/``. Each Liberty
view is made in a session of its own with one corner's libraries, from a
copy of the flow SDC without ``set_driving_cell`` (``views/sdc/``), so no
view carries the slow clock-to-output and no arc counts a driving cell at
the clock port. The clock-to-output of ``flit_valid`` at the smallest load
shows the corners apart:

.. list-table::
   :header-rows: 1

   * - view
     - ``flit_valid`` rise, ps
     - insertion, ps
   * - SS
     - 298
     - 105 to 225
   * - TT
     - 211
     - 79 to 166
   * - FF
     - 163
     - 65 to 133

The insertion ranges run from the earliest SRAM to the latest register. The
LEF has the 464 signal pins on the south edge (232 on M3, 232 on M5), VDD
and VSS as M5 straps, and obstructions over the die on M1 to M5.

Sign-off
--------

The first whole run passed every check but ``record``, because
``runs/signoff.csv`` had no row for the slice yet. A second whole run with
``--record`` wrote that row and gave SIGNOFF PASS. The GDS was then written
again without time stamps, and a third whole run signed off that file.
Excerpts are in `signoff_riu_slice.txt <signoff_riu_slice.txt>`_.

Not checked
-----------

Flat timing with the top, and the slice's hold at the top's placements, are
left to the top's runs. The slice's own SRAM aim was not met for the two
upper writeset SRAMs, as said above. Detailed routing was not run with the
first tree.
