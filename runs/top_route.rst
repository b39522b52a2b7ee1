Top routed on the slice's own views
===================================

These runs took ``riu_top`` from its synthesized netlist to a routed,
filled and extracted database and a GDS with the slices' own layout merged
in, on 2026-12-23. The slices are the routed ``riu_slice`` of the slice
flow (its LEF, its Liberty views at SS, TT and FF, its SPEF and its GDS).
Those views were written again at 01:18 after the slice RTL dropped its
internal assertions, and the slice's own sign-off passed on them. The chain
is ``make gds-top``, in stages ``place-top``, ``cts-top``, ``grt-top``,
``route-top`` and the final GDS, each with its database and DEF saved under
``build/riu_top/``. From the floorplan to the GDS it takes under 4 minutes
on four threads, and two builds from the same inputs gave the same DEF and
netlist.

.. image:: top_routed.png
   :width: 400

Scan at the top
---------------

The spine's flops are swapped for scan flops after the floorplan (7,363 of
them, the two of ``riu_reset_sync`` kept) and stitched after a first global
placement into chains 56 to 81, which ``RIU_SCAN_FIRST_CHAIN`` names in the
flow settings. ``scan_in[0]`` to ``scan_in[55]`` pass straight to the
slices, as the RTL connects them. Every chain has 283 or 284 flops, inside
the spine, and ``scan_en`` reaches its 7,391 pins through a buffer tree (290
buffers in the final layout, none driving more than 46 loads). Once the
clock tree stands the same flops are stitched again in the order of the
tree (see below), and each chain keeps its ports and its length.

Scan chain ends at placement
----------------------------

The slice's chain ends now take its functional budget of 850 ps, and the
early abstract was changed to match. The path that failed before, from a
slice's ``scan_out`` to the top's ``scan_out`` on the leg's south edge, still
fails on the abstract, because the abstract spends the slice's whole 400 ps
inside, and the 300 um from ``u_slice2`` to the leg cost another 555 ps. The
slice's own view gives its real clock-to-output, and the path passes.

.. list-table::
   :header-rows: 1

   * - placement (slow corner, ideal clocks)
     - abstract, 625 ps scan budget
     - abstract, 850 ps
     - slice's own views
   * - worst scan port path
     - -787.6 ps
     - -400.3 ps
     - +2.5 ps
   * - scan TNS
     - -42,564.6 ps
     - -14,700.8 ps
     - 0
   * - worst functional path
     - +46.4 ps
     - -114.2 ps
     - +2.3 ps

.. code-block:: text

    abstract:   scan  max worst -400.3 ps, u_slice2/scan_out[9] to scan_out[37]
    own views:  scan  max worst 2.5 ps, u_slice0/scan_out[0] to scan_out[0]

The worst functional path at placement runs in every placement of this
record from a flit FIFO's read pointer to ``u_flit_merge.sent_sharers``, and
it moved by up to 120 ps between placements. It meets the placement target
of -62 ps on the slice's views, and the repair after the tree closes it.

Clock tree and hold
-------------------

The H and the balance of the spine's branches are those of
`top_htree.rst <top_htree.rst>`_. The slice's slow view states its
insertion as a clock tree path (224.4 ps for the tap's slew), and the
spine's 24 gated groups and its ungated registers were padded to the taps'
arrival plus that (479.9 ps, 92 pads).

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

``scripts/scan_reorder.tcl`` stitches the chains again after the balance
and before repair. The new order walks the tree depth first and takes the
later-clocked branch first at every fork, so a chain leaves a branch only
towards an earlier clock, where its hold slack grows. Flops on one leaf net
are taken nearest first. The hold margin of the repair was raised to 10 ps
at the same time.

.. list-table::
   :header-rows: 1

   * - after the tree (slow setup, fast hold)
     - chains by place
     - chains along the tree
   * - hold buffers
     - 4,134 (8.1%), stopped at the limit
     - 826 (1.6%)
   * - worst hold
     - -0.4 ps
     - +13.0 ps
   * - hold margin of the repair
     - 0
     - 10 ps
   * - worst setup, functional and scan
     - +3.7 ps
     - +26.7 ps, +63.7 ps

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
and stays 0.25 on M2 and M3 for pin access. The trunk nets of the clock (the
H and the upper levels of the spine's branches) are held to M6 and M7, and
the leaf nets route like signals.

A few edges stay one M2 track over in the column where the spine's M5
straps and their stacks to M8 cross the flit buses (x = 177 um). No reserve
setting, wider channel or padding of cells removed them (padding made 21
edges), so the hook lets up to ten edges one track over pass to detailed
routing and stops on anything more. It stopped twice in these runs, at 126
edges with each rail's M8 straps 2 um apart, and at 12 edges with
two-by-two stacks on the spine's M5 straps (see the supply grid below).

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
     - 2 (one track each)
   * - worst setup, functional
     - -16.7 ps
     - +42.1 ps

Detailed route
--------------

Detailed routing converged to no violation in the wires, but left one
marker at each of the 324 pins on the leg's north edge. The router takes
the notch for an obstruction, and the pins touched it. With the pins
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

The H was to have double width and spacing on M6 and M7. Those layers take
only the widths of their width table (0.032 um, then 0.16 um), so the router
tapered the double width to the least, and the spacing with it. The H now
has double spacing at the least width.

Setup after extraction
~~~~~~~~~~~~~~~~~~~~~~

On the slice's second views the extracted top read -14.1 ps on the write
streams (``wr0_data[6]`` into ``u_ingress.slot_slice[5]``), where global
routing had estimated +5.7 ps. The input's path carried seven hold buffers
ahead of the page hash, because the ingress registers at the channel's west
end are clocked 57 ps after the port's reference register at the fast
corner. Setup is now repaired with 25 ps in hand after the tree and at
global route, and the same path keeps +32.9 ps.

Supply grid and static drop
---------------------------

Cause
~~~~~

The first sign-off read 4.56% of drop on VDD and 5.51% on VSS against the
top's share of 2%, both at the middle of a slice. Sign-off draws each
slice's 41.6 mA from the middle of its M5 supply pins, which are 0.12 um
wide, and the M8 straps crossed them up to 5.7 um from that line. With the
resistance of M5 set to nothing in a scratch run of the same analysis, the
drop fell from 24 mV to 4.2 mV, so the top's own mesh and stacks take about
0.7% and the slices' pins the rest.

Fix
~~~

Each bump now feeds its strap along a 16 um pad (nine points 2 um apart)
instead of at one point, M9 straps are 3.6 um wide, and each rail's M8
straps are 5 um apart, placed so that both rows' middle lines lie within
1.4 um of a strap of either rail. The spine's M5 stacks take one cut a
layer, because at two by two they left global routing 12 edges over. M8
straps 2 um apart a rail would bring every middle line within 0.66 um of a
strap, but their stacks left 126 edges over, and that grid was dropped
unmeasured.

.. list-table::
   :header-rows: 1

   * - static drop at SS, sign-off
     - first grid
     - bumps as pads, wider M8 and M9 (scratch run)
     - M8 every 5 um a rail
   * - VDD
     - 4.56% (28.7 mV)
     - 3.8% (24.0 mV)
     - 2.32% (14.6 mV)
   * - VSS
     - 5.51% (34.7 mV)
     - 3.8% (24.1 mV)
     - 2.86% (18.0 mV)

The drop still misses the top's share. Meeting it at this level needs the
slices' supply pins wider, or more of them, which is the slice's layout.

Results
-------

Timing is from ``build/riu_top/reports/final_*.txt``, on parasitics
extracted from the routed top and the slices' Liberty views. The figures
across both levels come from ``make check-targets`` (see
`flat_timing.rst <flat_timing.rst>`_), run on the same layout with its
output under ``build/riu_top/check_targets``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - worst setup slack, slow (functional, scan ports)
     - 0
     - +32.9 ps, +103.6 ps
   * - worst hold slack, fast (functional, scan)
     - 0
     - +21.3 ps, +12.0 ps
   * - worst hold, slice to spine and spine to slice, fast
     - 0
     - +28.0 ps, +63.4 ps
   * - hold buffers of the spine
     - under 10% of cell area
     - 2,012, 158.8 um2, 3.8% of 4,195.3 um2
   * - tap-to-tap skew, SS
     - 25 ps
     - 2.3 ps
   * - insertion delay, both levels, SS
     - 595 ps
     - 507.8 ps
   * - skew, both levels, SS
     - 100 ps
     - 56.9 ps
   * - global route
     - no overflow
     - 2 gcell edges one M2 track over
   * - detailed route markers
     - 0
     - 0
   * - static drop, VDD and VSS
     - 2%
     - 2.32%, 2.86%
   * - signal wire
     -
     - 451,429 um

Slice port budgets
~~~~~~~~~~~~~~~~~~

``make check-targets`` fails one check, the slice port budgets. The merge
FIFO registers that take the slices' flits are clocked up to 29.7 ps after
the slices' mean arrival, where the slice was signed off with its outputs
held from that mean (``u_slice1/flit_data[43]``, ``u_slice0/flit_data[53]``).
Real hold there passes (+28.0 ps at FF). The balance aims the spine at the
slices' latest register, which the slow view states, not at their mean. We
tried balancing the spine ahead of that by a fixed lead, on trial builds.

.. list-table::
   :header-rows: 1

   * - spine lead on the slices' latest register
     - 0 (kept)
     - 20 ps, hold margin 5 ps
     - 30 ps
   * - worst slice output hold against its budget
     - -29.7 ps
     - -2.9 ps
     - +23.4 ps
   * - flat setup, write streams into the ingress
     - +46.4 ps
     - -0.1 ps
     - -19.5 ps
   * - top setup as sign-off times it
     - +32.9 ps
     - +15.8 ps
     - +16.4 ps

The flat run counts the write streams' budget from the mean of both levels'
registers, so every picosecond that the spine moves ahead of the slices
comes off those paths. No lead passes both checks, so the balance is left
on the slices' latest register, and the slice output budget is for the
rebudget from flat timing.

Sign-off
--------

The first whole sign-off, on the first routed top, failed gatesim (an
assertion of the slice RTL, since removed), structure (unused port bits,
since listed), levels (the slice RTL had changed since its own run), ir and
record. The whole run on the final layout passed 28 checks and failed ir
alone (2.32% and 2.86%). Excerpts are in
`signoff_riu_top.txt <signoff_riu_top.txt>`_.

Not run or not checked
----------------------

* The two gcell edges one track over at global route are a miss of the rule
  of no overflow. Detailed routing closed them without a marker.
* The drop figure for pads and wider straps alone comes from a scratch run of
  the sign-off's method, not from sign-off.
* The balance reads the tree as estimated before routing. Routed, the taps
  came a few ps from the estimate, and it was not run again on routed wires.
* An ingress branch of its own, clocked ahead of the spine's mean, would cut
  the hold buffers on the write streams. It was not tried.
