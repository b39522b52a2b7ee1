Top routed on the slice's own views
===================================

These runs took ``riu_top`` from its synthesized netlist to a routed,
filled and extracted database and a GDS with the slices' own layout merged
in, on 2026-12-23, with the RTL of commit 7843d85 and the constraints of
commit 2b5961f. The slices are the routed ``riu_slice`` of the slice flow
(its LEF, its Liberty views at SS, TT and FF, its SPEF and its GDS), whose
own sign-off had passed. The whole chain is ``make gds-top``, in stages
``place-top``, ``cts-top``, ``grt-top``, ``route-top`` and the final GDS,
each with its database and DEF saved under ``build/riu_top/``. From the
floorplan to the GDS it takes about 5 minutes on four threads.

.. image:: top_routed.png
   :width: 400

Scan at the top
---------------

The spine's flops are swapped for scan flops after the floorplan (7,363 of
them, the two of ``riu_reset_sync`` kept) and stitched after a first global
placement into chains 56 to 81, which ``RIU_SCAN_FIRST_CHAIN`` names in the
flow settings. ``scan_in[0]`` to ``scan_in[55]`` pass straight to the
slices, as the RTL connects them. Every chain has 283 or 284 flops, inside
the spine, and ``scan_en`` reaches its 7,391 pins through a buffer tree,
276 buffers in the final layout, none of which drives more than 47 loads.

Once the clock tree stands, ``scripts/scan_reorder.tcl`` stitches the same
flops again, in the order of the tree (see below). Each chain keeps its
ports and its length.

Scan chain ends at placement
----------------------------

The slice's chain ends now take its functional budget of 850 ps, and the
early abstract was changed to match. The path that failed before, from a
slice's ``scan_out`` to the top's ``scan_out`` on the leg's south edge, still
fails on the abstract, because the abstract spends the slice's whole 400 ps
inside and the 300 um of wire from ``u_slice2`` to the leg cost another
555 ps. The slice's own view gives the real clock-to-output, and the path
passes with room.

.. list-table::
   :header-rows: 1

   * - placement (slow corner, ideal clocks)
     - abstract, 625 ps scan budget
     - abstract, 850 ps
     - slice's own views
   * - worst scan port path
     - -787.6 ps
     - -400.3 ps
     - +39.4 ps
   * - scan TNS
     - -42,564.6 ps
     - -14,700.8 ps
     - 0
   * - worst functional path
     - +46.4 ps
     - -114.2 ps
     - -38.9 ps

.. code-block:: text

    abstract:   scan  max worst -400.3 ps, u_slice2/scan_out[9] to scan_out[37]
    own views:  scan  max worst 39.4 ps, u_slice0/scan_out[8] to scan_out[8]

The worst functional path at placement is the same in every run, from a
flit FIFO's read pointer to ``u_flit_merge.sent_sharers``, and it moved by
up to 120 ps between the placements of this record. It meets the placement
target of -62 ps on the slice's views, and the repair after the tree closes
it.

Clock tree and hold
-------------------

The H and the balance of the spine's branches are those of
`top_htree.rst <top_htree.rst>`_. The slice's slow view states its
insertion as a clock tree path, 214.3 ps at the clock pin, and the spine's
24 gated groups and its ungated registers were padded to the taps' arrival
plus that (469.6 ps, 70 pads).

Cause
~~~~~

The first tree on the slice's views needed 4,134 hold buffers (8.1% of the
cell area), and hold repair stopped at its limit on the number of buffers
with -0.4 ps left. Of the pins that those buffers fed, 2,874 were scan
inputs. The chains had been stitched by strips of the die before the tree
existed, so nearly every link joined two flops on different branches, up to
50 ps apart, and the on-chip variation of the branches that they did not
share came on top.

Fix
~~~

The chains are stitched again after the balance and before repair. The new
order walks the tree depth first and takes the later-clocked branch first
at every fork, so a chain leaves a branch only towards an earlier clock,
where its hold slack grows. Flops on one leaf net are taken nearest first.
The hold margin was raised to 10 ps at the same time.

.. list-table::
   :header-rows: 1

   * - after the tree (slow corner setup, fast corner hold)
     - chains by place
     - chains along the tree
   * - hold buffers
     - 4,134 (8.1%), stopped at the limit
     - 359 (0.8%)
   * - worst hold
     - -0.4 ps
     - +14.1 ps
   * - hold margin of the repair
     - 0
     - 10 ps
   * - worst setup, functional and scan
     - +3.7 ps
     - +54.1 ps, +5.7 ps

Global route
------------

Cause
~~~~~

The first global routes ran the flow's own repair on global-route
parasitics. Its design repair put 4,427 buffers on 4,234 nets, nearly all
of those that enter or cross the slices, to sharpen their edges against
switching neighbours, which no limit of ours asks for. The buffers stood in
rows at the slices' pin edges, and the route after repair left 3,781 gcell
edges 4,734 tracks over their capacity, where the first route had left 407
edges 414 tracks over. Setup fell to -16.7 ps.

Fix
~~~

The flow's repair after global routing is skipped, and
``post_global_route.tcl`` repairs setup and hold alone on the same
parasitics. The reserve that global routing keeps for detailed routing is
0.10 of the tracks on M4 to M7, where the buses and trunks run straight,
and stays 0.25 on M2 and M3 for pin access. A few edges one M2 track over
remain in the column where the spine's M5 straps and their stacks to M8
cross the flit buses (x = 177 um). No reserve setting, wider channel or
padding of cells removed them (padding made 21 edges), so the hook lets up
to ten edges one track over pass to detailed routing and stops on anything
more. The trunk nets of the clock (the H and the upper levels of the
spine's branches) are held to M6 and M7, and the leaf nets route like
signals.

.. list-table::
   :header-rows: 1

   * - global route (slow corner setup)
     - flow's repair, reserve 0.25
     - own repair, reserve 0.10 on M4 to M7
   * - buffers added by design repair
     - 4,427
     - none
   * - gcell edges over capacity after repair
     - 3,781 (4,734 tracks)
     - 6 (one track each)
   * - worst setup, functional
     - -16.7 ps
     - +80.8 ps
   * - hold buffers, all told
     - 1,627 (3.0%)
     - 1,575 (3.2%)

Detailed route
--------------

Detailed routing converged in six rounds to no violation in the wires, but
left one marker at each of the 324 pins on the leg's north edge. The router
takes the notch for an obstruction, and the pins touched it. With the pins
0.048 um inside the notch floor the end-of-line markers went and a spacing
marker stayed at each, since the obstruction counts as wide metal, which M5
keeps 0.072 um from. ``floorplan_top.py`` now sets them 0.096 um inside.

.. list-table::
   :header-rows: 1

   * - notch floor pins
     - at the edge
     - 0.048 um inside
     - 0.096 um inside
   * - markers after detailed routing
     - 648
     - 324
     - 0

The H was to have double width and spacing on M6 and M7. Those layers
take only the widths of their width table (0.032 um, then 0.16 um), so the
router tapered the double width to the least, and the spacing with it. The
H now has double spacing at the least width, which routes as drawn.

Results
-------

Timing is from ``build/riu_top/reports/final_*.txt``, on parasitics
extracted from the routed top and the slices' Liberty views. The clock
figures across both levels come from ``make clock-flat-top``, which reads
both netlists and both levels' parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - worst setup slack, slow (functional, scan ports)
     - 0
     - +77.4 ps, +116.5 ps
   * - worst hold slack, fast (functional, scan)
     - 0
     - +21.6 ps, +9.9 ps
   * - worst hold, slice to spine, fast
     - 0
     - +30.7 ps
   * - worst hold, spine to slice, fast
     - 0
     - +28.5 ps
   * - hold buffers
     - under 10% of cell area
     - 1,575, 132.1 um2, 3.2% of 4,132.2 um2
   * - tap-to-tap skew, slow and fast
     - 25 ps
     - 0.4 ps, 0.2 ps
   * - insertion delay, both levels, slow
     - 595 ps
     - 485.6 ps
   * - skew, both levels, slow and fast
     - 100 ps
     - 45.1 ps, 49.4 ps
   * - global route
     - no overflow
     - 6 gcell edges one M2 track over
   * - detailed route markers
     - 0
     - 0
   * - signal wire
     -
     - 447,162 um

.. code-block:: text

    slow corner, arrivals in ps (early, late, and midway between them)
    spine      7365 registers: late  437.1 to  482.7, midway  405.7 to  449.1
    u_slice0   3933 registers: late  446.9 to  485.0, midway  416.7 to  450.2
    insertion delay, both levels: 485.6 ps
    skew, both levels: 45.1 ps
    tap-to-tap skew: 0.4 ps

Skew across both levels is the spread of the arrival midway between early
and late at every register of the spine and the four slices. The slices'
SRAMs, which the slice clocks about 70 ps early on purpose, and the clock
gates are left out.

Not run or not checked
----------------------

* The six gcell edges one track over at global route are a miss of the
  rule of no overflow. Detailed routing closed them without a marker.
* The balance of the spine's branches reads the clock tree as estimated
  before routing. Routed, the taps came about 20 ps later than estimated,
  so the spine's registers stand early against the slices'. Skew across the
  levels stays within 50 ps, and the balance was not run again on routed
  wires.
* The flow's own drop analysis, with its default feed points on M9, read
  17.7 mV on VDD (2.8% of 0.63 V). Only sign-off feeds the grid at the bump
  sites.
