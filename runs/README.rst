Runs
====

Each row is one run of a level's flow, by level and oldest first. Slack is in ps at the
slow corner (setup) and the fast corner (hold). Until the clock tree is
built the clocks are ideal, and until routing the parasitics are estimated
from placement. Overflow is the global router's, or the placer's density
overflow where the run stopped before routing. Area is the standard-cell
area, taps included, against the die. A figure that a record does not give
is marked so. The records named in the last column
give the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - date
     - commit
     - level, setting
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 2026-12-22
     - f8d2db8
     - ``riu_slice``, ``FILTER_DEPTH`` 48, 12 chains
     - floorplan, stopped at the scan stitch
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 2,230 (estimate) in 95.2 x 137.2
     - `slice_fd48_scan.rst`_
   * - 2026-12-22
     - f8d2db8
     - ``riu_slice``, ``FILTER_DEPTH`` 40, 12 chains
     - detailed placement
     - +136.5
     - 0
     - +1.1
     - 0.098 (placement)
     - not run
     - 2,156 in 91.9 x 137.2
     - `slice_place_fd40.rst`_
   * - 2026-12-22
     - 7843d85
     - ``riu_slice``, ``FILTER_DEPTH`` 48, 14 chains
     - detailed placement
     - +169.0
     - 0
     - +0.9
     - 0.0995 (placement)
     - not run
     - 2,384 in 94.8 x 137.2
     - `slice_place_fd48.rst`_
   * - 2026-12-22
     - before 2b5961f
     - ``riu_slice``, RVT clock tree, SRAM clocks on the nearest leaf
     - clock tree
     - +116.2
     - 0
     - +15.0
     - not run
     - not run
     - 2,646 in 94.8 x 137.2
     - `slice_route.rst`_
   * - 2026-12-22
     - before 2b5961f
     - ``riu_slice``, LVT clock tree, SRAM clocks 70 ps early
     - clock tree
     - +152.4
     - 0
     - +15.0
     - not run
     - not run
     - 2,494 in 94.8 x 137.2
     - `slice_route.rst`_
   * - 2026-12-22
     - 2b5961f
     - ``riu_slice``, LVT clock tree, SRAM clocks 70 ps early
     - GDS and sign-off
     - +166.3 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0 (global route)
     - 0 (router and deck)
     - 2,510 in 94.8 x 137.2
     - `slice_route.rst`_
   * - 2026-12-22
     - before 80c8cf4
     - ``riu_top``, trial netlist, no placement region
     - detailed placement
     - -302.8
     - -7,440.6
     - -3.5
     - not given
     - not run
     - not given
     - `top_regions.rst`_
   * - 2026-12-22
     - before 80c8cf4
     - ``riu_top``, trial netlist, leg units fenced
     - detailed placement
     - -389.1
     - -31,667.6
     - +8.5
     - not given
     - not run
     - not given
     - `top_regions.rst`_
   * - 2026-12-22
     - 80c8cf4
     - ``riu_top`` on early slice views
     - detailed placement
     - -655.9 at scan chain ends, +49.4 elsewhere
     - -37,102.6
     - -3.4
     - 0.100 (placement)
     - not run
     - 3,240 in 258.3 x 159.8, notched
     - `top_place.rst`_
   * - 2026-12-22
     - 80c8cf4
     - ``riu_top``, scripted H-tree
     - clock tree
     - -59.4 apart from scan chain ends
     - not given
     - +7.7
     - not given
     - not run
     - not given
     - `top_htree.rst`_

   * - 2026-12-23
     - 4537424
     - ``riu_slice``, ports rebudgeted from flat timing
     - GDS and sign-off (PASS)
     - +67.1 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0 (global route)
     - 0 (router and deck)
     - 2,526 in 94.8 x 137.2
     - `slice_route.rst`_
   * - 2026-12-23
     - 393efb7
     - ``riu_top`` on the slice's views, scripted H-tree, spine scan
     - GDS and sign-off (FAIL: ir only)
     - +41.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0 (global route)
     - 0 (router and deck)
     - 4,196 in the notched 265.2 x 300.2 die
     - `top_route.rst`_

   * - 2026-12-23
     - df67681
     - ``riu_slice``, M5 supply pins 0.408 um wide
     - GDS and sign-off (PASS)
     - +70.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 1 edge, one track
     - 0 (router and deck)
     - 2,503 in 94.8 x 137.2
     - `top_final.rst`_
   * - 2026-12-23
     - 9e6106b
     - ``riu_top``, FIFO gates 35 ps ahead, one-column slice stacks, routed
       slew stage
     - GDS and sign-off (PASS)
     - +23.9 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 3 edges, one track
     - 0 (router and deck)
     - 4,203 in the notched 265.2 x 300.2 die
     - `top_final.rst`_
   * - 2026-12-23
     - d89f075
     - ``riu_slice``, rail stacks of one cut column on the track grid
     - GDS and sign-off (PASS)
     - +64.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - none
     - 0 (router and deck)
     - 2,510 in 94.8 x 137.2
     - `top_closure.rst`_
   * - 2026-12-23
     - 4f7030c
     - ``riu_top``, hold repair off the input ports, spine straps 21.6 um
       apart, on-grid landings
     - GDS and release sign-off (FAIL: DRC M4.W.3, record)
     - +56.3 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 1 edge, one track
     - 0 router, 3,307 deck markers
     - 4,290 in the notched 265.2 x 300.2 die
     - `top_closure.rst`_
   * - 2026-12-23
     - cf35669
     - ``riu_slice``, SRAM supply vias with a one-width M4 landing
     - GDS and sign-off (PASS)
     - +64.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - none
     - 0 (router and deck)
     - 2,510 in 94.8 x 137.2
     - `top_closure.rst`_
   * - 2026-12-23
     - cf35669
     - ``riu_top``, clock groups within 5 ps of their aim
     - GDS and sign-off (FAIL: hold -1.3 ps at FF on one scan input)
     - +82.7 (sign-off)
     - 0
     - -1.3 (sign-off)
     - 2 edges, one track
     - 0 (router and deck)
     - 4,226 in the notched 265.2 x 300.2 die
     - `top_closure.rst`_
   * - 2026-12-23
     - ccac4e4
     - ``riu_top``, hold repaired again on extracted wires after detailed
       routing
     - GDS and sign-off (PASS)
     - +82.7 (sign-off)
     - 0
     - +21.6 (sign-off)
     - 2 edges, one track
     - 0 (router and deck)
     - 4,284 in the notched 265.2 x 300.2 die
     - `top_closure.rst`_
   * - 2026-12-23
     - bdaa9e3
     - ``riu_slice``, unchanged layout, signed off again
     - GDS and sign-off (PASS)
     - +64.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - none
     - 0 (router and deck)
     - 2,510 in 94.8 x 137.2
     - `top_closure.rst`_
   * - 2026-12-23
     - bdaa9e3
     - ``riu_top``, repair on the global route moves no placed cell, guard
       at zero
     - GDS and sign-off (FAIL: slew 375.1 ps against 320 on one pin)
     - +61.8 (sign-off)
     - 0
     - +21.5 (sign-off)
     - none
     - 0 (router and deck)
     - 4,281 in the notched 265.2 x 300.2 die
     - `top_closure.rst`_
   * - 2026-12-23
     - 2290dac
     - ``riu_top``, routed slew repair after the routed hold repair, one
       buffer halfway along a 300 um net
     - GDS and sign-off (PASS)
     - +71.0 (sign-off)
     - 0
     - +21.5 (sign-off)
     - none
     - 0 (router and deck)
     - 4,281 in the notched 265.2 x 300.2 die
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - ``riu_top``, FIFO entries in bands (three bits a row)
     - global route (guard stopped it)
     - not timed
     - not timed
     - not timed
     - 1 edge; channel 99%
     - not run
     - not measured
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - the same with a 10% routing reserve over the channel
     - global route (guard stopped it)
     - not timed
     - not timed
     - not timed
     - 44 edges
     - not run
     - not measured
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - bands and flit bus drivers without repeaters, inserted before global placement
     - global route (guard stopped it)
     - +34.1 (clock tree step)
     - 0
     - not recorded
     - 1 edge over ``u_slice3``; channel 85%
     - not run
     - not measured
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - bands two bits a row
     - GDS (slew 438 ps on bus nets)
     - +53.8 (flow)
     - 0
     - +22.6 (flow)
     - none
     - 0 (router)
     - 4,224
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - bands ordered by bus length, bus nets on M6 and M7
     - GDS
     - +41.1 (flow)
     - 0
     - +22.1 (flow)
     - none; channel 89.4%
     - 0 (router)
     - 4,474
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - repair moving cells, setup margin 80 ps, routed Vt swap
     - GDS and sign-off slack (check-targets FAIL: ``u_slice0`` scan input budget -27.9 ps)
     - +56.3 (sign-off)
     - 0
     - +20.3 (sign-off)
     - none
     - 0 (router)
     - 4,401
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - repair priced for slack, scan ports held to the slices' budgets, spine groups 15 ps early
     - GDS and sign-off slack (one bus net at 328.6 ps of slew)
     - +53.0 (sign-off)
     - 0
     - +21.6 (sign-off)
     - none; channel 87.5%
     - 0 (router)
     - 4,315
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - the same, scan ends on M4 to M7
     - GDS and sign-off slack (71 slew misses)
     - +83.6 (sign-off)
     - 0
     - not recorded
     - none; channel 88.8%
     - 0 (router)
     - 4,324
     - `top_closure.rst`_
   * - 2026-12-24
     - trial on 0beff23
     - the same, a strip along the leg's west edge instead
     - GDS and sign-off slack (24 slew misses)
     - +107.5 (sign-off)
     - 0
     - not recorded
     - none; channel 88.2%
     - 0 (router)
     - 4,295
     - `top_closure.rst`_
   * - 2026-12-24
     - 9f7f106
     - ``riu_top``, the strip kept, bus nets over the slew limit split once
     - GDS and sign-off (PASS but levels, which needed the slice's own run on this machine; levels, power and ir then PASS)
     - +107.3 (sign-off)
     - 0
     - +21.5 (sign-off)
     - none; channel 88.2%
     - 0 (router and deck)
     - 4,301 in the notched 265.2 x 300.2 die
     - `top_closure.rst`_
   * - 2026-12-24
     - 7c63aec
     - ``riu_slice``, unchanged layout, signed off again
     - GDS and sign-off (PASS)
     - +64.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - none
     - 0 (router and deck)
     - 2,510 in 94.8 x 137.2
     - `top_closure.rst`_

   * - 2026-12-24
     - 47956d7
     - ``riu_top``, release 1.3's reset gate alone, ECO on release 1.2's
       routed layout (superseded by the next row)
     - ECO routed, not signed off
     - +39.4 (flow)
     - 0
     - +22.5 (flow)
     - no edge added; 3 before and after
     - 0 (router)
     - 2 cells added to release 1.2's
     - `eco_1.3.rst`_
   * - 2026-12-24
     - 4e7d0d1
     - ``riu_top``, release 1.3's ECO: the reset gate and the sums of 34
       full adders on the input paths
     - GDS and sign-off on 3a2f5d5 (PASS but levels, which needed the
       slice's run after the RTL change; levels, power and ir then PASS)
     - +107.3 (sign-off)
     - 0
     - +21.5 (sign-off)
     - no edge added; 3 before and after; channel 89.4%
     - 0 (router and deck)
     - 4,306 in the notched 265.2 x 300.2 die
     - `eco_1.3.rst`_
   * - 2026-12-24
     - 8f3b3b8
     - ``riu_slice``, unchanged layout, signed off again after the RTL change
     - GDS and sign-off (PASS)
     - +64.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - none
     - 0 (router and deck)
     - 2,510 in 94.8 x 137.2
     - `eco_1.3.rst`_

   * - 2026-12-24
     - cf54759
     - ``riu_slice``, each SRAM behind its own clock gate, the gates tapped
       from the tree's root net (superseded by the next row)
     - GDS and sign-off (PASS); the top's flat checks failed 3 of 12
     - +42.1 (sign-off)
     - 0
     - +13.2 (sign-off)
     - none
     - 0 (router and deck)
     - 2,526 in 94.8 x 137.2
     - `power_1.4.rst`_
   * - 2026-12-24
     - 764e8f7
     - ``riu_slice``, the SRAM clock gates on a trunk buffer of their own
       (superseded by the next row: 1,781 hold buffers)
     - GDS and sign-off (PASS); the top's flat checks 12 of 12
     - +62.9 (sign-off)
     - 0
     - +12.8 (sign-off)
     - none
     - 0 (router and deck)
     - 2,548 in 94.8 x 137.2
     - `power_1.4.rst`_
   * - 2026-12-24
     - b2b20fe
     - ``riu_slice``, the SRAM clock gates as ICGx4 on that trunk
       (release 1.4)
     - GDS and sign-off (PASS); the top's flat checks 12 of 12
     - +73.6 (sign-off)
     - 0
     - +12.9 (sign-off)
     - none
     - 0 (router and deck)
     - 2,542 in 94.8 x 137.2
     - `power_1.4.rst`_

   * - 2026-12-24
     - 76d42e4 (working tree)
     - ``riu_slice``, 18 spare groups on a grid over the globally placed
       cells
     - GDS and sign-off (PASS)
     - +66.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - none
     - 0 (router and deck)
     - 2,564 in 94.8 x 137.2; 134 cells beyond 30 um of a group
     - `spares_1.5.rst`_
   * - 2026-12-24
     - 76d42e4 (working tree)
     - ``riu_slice``, 27 spare groups on a grid over every row
     - GDS
     - +51.7 (flow)
     - 0
     - +13.0 (flow)
     - none
     - 0 (router)
     - 1,713 hold buffers, over the guard
     - `spares_1.5.rst`_
   * - 2026-12-24
     - d9e7432
     - ``riu_slice``, 21 spare groups on a grid over the logic column
       (release 1.5)
     - GDS and sign-off (PASS); the top's flat checks 12 of 12
     - +61.1 (sign-off)
     - 0
     - +12.6 (sign-off)
     - none
     - 0 (router and deck)
     - 2,580 in 94.8 x 137.2
     - `spares_1.5.rst`_
   * - 2026-12-24
     - d9e7432
     - ``riu_top``, release 1.4's layout with 32 spare groups after the ECO
       (release 1.5)
     - GDS and sign-off (PASS)
     - +105.4 (sign-off)
     - 0
     - +21.5 (sign-off)
     - none in the spares' route
     - 0 (router and deck)
     - 4,363 in the notched 265.2 x 300.2
     - `spares_1.5.rst`_
   * - 2026-12-25
     - 4800f2c without its row filter
     - ``riu_top`` from its own synthesis (full adders barred), spares after
       global placement, grid over every placed cell (52 groups)
     - global route, stopped by the overflow guard
     - +13.1 (flow, global route)
     - 0
     - not timed
     - 1 edge in the report, an earlier route's marker
     - not run
     - not given
     - `top_1.6.rst`_
   * - 2026-12-25
     - 4800f2c
     - ``riu_top``, spare flops tied (a trial in a copy)
     - global route
     - -3.5 (flow, scan)
     - -3.5
     - 1,146 hold buffers
     - none
     - not run
     - 4,368 (flow)
     - `top_1.6.rst`_
   * - 2026-12-25
     - e9ac823
     - ``riu_top`` from its own RTL, 32 spare groups after global placement,
       spare flops on the tree (release 1.6)
     - GDS and sign-off (PASS)
     - +111.0 (sign-off)
     - 0
     - +21.5 (sign-off)
     - none, also after the routed repairs
     - 0 (router and deck)
     - 4,337 in the notched 265.2 x 300.2
     - `top_1.6.rst`_
   * - 2026-12-25
     - 3b2fad9
     - ``riu_slice`` metal-only buffer test
     - sign-off frozen to lvs (PASS)
     - +61.0
     - 0
     - +12.6
     - not run
     - 0
     - 2,623
     - `eco_metal_1.6.rst`_
   * - 2026-12-25
     - 758b85d
     - ``riu_slice`` counter-bit change of function
     - sign-off design to lvs (PASS)
     - +61.0
     - 0
     - +12.6
     - not run
     - 0
     - 2,623
     - `eco_metal_1.6.rst`_

.. _eco_1.3.rst: eco_1.3.rst
.. _power_1.4.rst: power_1.4.rst
.. _spares_1.5.rst: spares_1.5.rst
.. _top_1.6.rst: top_1.6.rst
.. _eco_metal_1.6.rst: eco_metal_1.6.rst

Release 1.3 (commit 5ea7a1a) was run again from a fresh clone with ``make
signoff SIGNOFF_FLAGS=--release``, with the same DEFs and every check
passing (`release_1.3.txt <release_1.3.txt>`_).
Release 1.4 (commit 66b1250) was run from a fresh clone in the same way,
with the same DEFs and slice GDS as the working build and every check
passing (`release_1.4.txt <release_1.4.txt>`_).
Release 1.5 (commit d9e7432) was run from a fresh clone in the same way
(`release_1.5.txt <release_1.5.txt>`_).
Release 1.6 (commit eeb0e7f, the top from its own RTL) was run from a fresh
clone in the same way, with the same DEFs, slice GDS and LEF as the working
build and all 16 lines of the summary passing, and so was daca9b4 before it
(`release_1.6.txt <release_1.6.txt>`_).

.. _slice_fd48_scan.rst: slice_fd48_scan.rst
.. _slice_place_fd40.rst: slice_place_fd40.rst
.. _slice_place_fd48.rst: slice_place_fd48.rst
.. _slice_route.rst: slice_route.rst
.. _top_regions.rst: top_regions.rst
.. _top_place.rst: top_place.rst
.. _top_htree.rst: top_htree.rst
.. _top_route.rst: top_route.rst
.. _top_final.rst: top_final.rst
.. _top_closure.rst: top_closure.rst

The cell counts at first synthesis, and the choice of ``FILTER_DEPTH`` that
follows from them, are in `cell_counts.rst <cell_counts.rst>`_.

The RTL was frozen at commit 0f7e36a, and every run from 2026-12-23 to the
sign-off on 7c63aec in this table is on that RTL. The runs of release 1.3
are on the RTL of 8c288b7, changed for review finding L-1. A later change to
``rtl/`` needs a reason from a report, a review or a failing test.

Where the slice's sign-off power of release 1.3 goes, by group of cells, by
unit and by clock, is in `power_1.3.rst <power_1.3.rst>`_. Release 1.4's
change, its four layouts and the table after it are in `power_1.4.rst`_,
and the flat checks of the superseded slice of cf54759 in
`check_targets_cf54759.txt <check_targets_cf54759.txt>`_.
