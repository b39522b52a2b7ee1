Top placed on early slice views
===============================

This run took ``riu_top`` from its synthesized netlist through detailed
placement, with ``make place-top`` on 2026-12-22 and the RTL of commit
7843d85. The floorplan, grid and placement took about 45 s at four
threads. The slices are placed as an early abstract of our own
(``flow/riu_top/slice_estimate.py``), so every figure below that touches a
slice port is an estimate.

.. image:: top_placed.png
   :width: 400

Setup
-----

Synthesis gave the spine 14,585 cells, 7,365 of them registers, in
2,963 um2. Most of it is the flit merge (1,890 um2 of named registers, the
six-deep FIFO of each slice). The slice abstract has the size and pins of
the slice floorplan (94.77 x 137.16 um, 464 signal pins on its south edge,
``core_clk`` at 47.34 um), M1 to M5 closed, and supply straps on M5. Its
timing view keeps the slice port budgets: 400 ps inside the slice from its
registers' clock, 625 ps on the scan ports, and a clock insertion of 220 ps
(slow) taken from the plan. The flow timed both corners with 5% derates,
40 ps of setup and 8 ps of hold uncertainty, ideal clocks and wires
estimated from the placement, and read ``constraints/riu_top.flow.sdc``,
which leaves ``scan_en`` free.

The top's flow leaves out the scan swap for now. The swap itself runs
(7,363 flops swapped, the two of the reset synchronizer kept), but the
spine's 26 chains cannot be stitched yet: the stitch script starts at
``scan_in[0]``, which at this level belongs to ``u_slice0``. Unstitched scan
inputs are unconstrained endpoints, and the flow's constraint check stops on
them after global placement.

Floorplan
---------

``scripts/floorplan_top.py`` derives every size from the slice abstract and
the netlist. Both rows of slices stand flush with the core, 2.16 um (8 rows,
40 sites) inside the die, so no thin strip of rows is left beside them.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value (um)
   * - column channel
     - two row halos of 2.16 um, no rows, rounded up to the 0.432 um grid
       of sites and M5 tracks
     - 4.59
   * - notch west edge
     - 2.16 + 94.77 + 4.59 + 94.77 + 2.16, on the 0.432 um grid
     - 198.72
   * - leg and notch width
     - a third of the notch's west edge, so a quarter of the die
     - 66.528
   * - spine channel
     - the larger of the cell need (ingress 110 um2 and one BUFx4 a slice
       pin, 189 um2, at half density along 197 um, plus two halos:
       7.37 um) and the west edge's need (326 pins on every other M4 and M6
       track, 18.2 a um, plus two margins of 1.08 um: 20.03 um), on the
       2.16 um grid
     - 20.52
   * - die
     - 265.248 by 2.16 + 137.16 + 20.52 + 137.16 + 2.16, on the 2.16 um
       grid
     - 265.248 x 300.24
   * - notch
     - from the spine channel's top edge (y = 159.84) to the top
     - 66.528 x 140.4 (0.47 H)

The die is the polygon (0, 0), (265.248, 0), (265.248, 159.84),
(198.72, 159.84), (198.72, 300.24), (0, 300.24), and the core is the same
polygon 2.16 um inside it. The slices stand at:

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
     - ``core_clk`` (um)
   * - ``u_slice0``
     - 2.16, 159.84
     - R0
     - 49.50, 159.84
   * - ``u_slice1``
     - 101.52, 159.84
     - R0
     - 148.86, 159.84
   * - ``u_slice2``
     - 2.16, 2.16
     - MX
     - 49.50, 139.32
   * - ``u_slice3``
     - 101.52, 2.16
     - MX
     - 148.86, 139.32

The write streams and the fence port (326 pins) are on the west edge
between y = 140.40 and 158.76, alternating M4 and M6. ``flit_`` and ``ack_``
(324 pins) are on M5 along the leg's north edge, which is the notch's floor.
``scan_``, ``rst_n``, ``reg_`` and ``cmpl_`` (315 pins) are on M5 along the
leg's south edge, and ``core_clk`` is on M7 at x = 231.952, the middle of
the leg.

The grid has the spine's M1 and M2 rails, M5 straps of 0.12 um every
10.8 um, and M8 and M9 straps of 1.6 um, each rail every 10 um, with VDD
and VSS 5 um apart. M8 is stacked down to the M5 straps and to the slices'
M5 supply pins with at most two by two cuts, at 0.078 um cut pitch through
V5 to V7, and M8 to M9 at 0.114 um. Every fifth M9 strap passes under the
50 um bump lattice, which gives 27 VDD and 21 VSS bump sites. The flow
writes them as ``sources.VDD`` and ``sources.VSS`` for the sign-off
configuration.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup worst slack, TNS (slow), apart from scan chain ends
     - +46.4 ps, 0
   * - setup worst slack, TNS (slow), scan chain ends
     - -787.6 ps, -42,564.6 ps
   * - hold worst slack, TNS (fast, ideal clocks)
     - -3.3 ps, -25.9 ps
   * - ingress to the east (far) slices, E1
     - +101.6 ps
   * - ingress to the west slices, E1
     - +201.8 ps
   * - west slices to the leg, east slices to the leg
     - +287.9 ps, +266.8 ps
   * - placed cells, taps
     - 17,256 in 3,195 um2, 1,979 taps in 58 um2
   * - placement density overflow
     - 0.0982
   * - largest move in legalization
     - 62.9 um

Every functional path meets the target of -62 ps with room. The worst
runs inside the flit merge, from a FIFO read pointer to the sharer count.
The E1 path to the far slices, the one of DR-8, keeps 101.6 ps, because the
page hash sits ahead of the skid register and only the grant and steering
run after it. Its last gate drives the 100 um to ``u_slice1`` alone::

    u_ingress.slot_valid[1]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)      97.4
    _16442_/Y (AND3x1_ASAP7_75t_R)          fanout 9             485.5
    _16446_/Y (AO332x2_ASAP7_75t_L)         19.3 fF              675.0
    u_slice1/in_page[0] (riu_slice)                              708.4
    data required time                                           810.0
    slack (MET)                                                  101.6

The fence logic has no path into a slice, because fence markers reach the
slices through the ingress. The leg's other paths into the slices keep more
than 450 ps: directory entries from the registers (+455.1 ps into
``u_slice0``), the counter reads and the flit credits (+635.3 ps).

The scan chain ends fail, and placement cannot mend them. At the functional
period the slice keeps 625 ps for a scan port and the top port takes
another 625 ps, so the wire between them has nothing. The worst runs from
``u_slice0`` to ``scan_out[1]`` on the leg's south edge, about 300 um, which
costs 705 ps through 20 repeaters::

    u_slice0/scan_out[1] (riu_slice)                             667.2
    max_cap4945/Y (BUFx3_ASAP7_75t_R)     (first of 20)          711.0
    scan_out[1] (out)                                           1372.6
    data required time                                           585.0
    slack (VIOLATED)                                            -787.6

``scan_in`` and ``scan_en`` into the slices fail the same way (-398.7 ps and
-316.6 ps at worst). In scan shift the period is 10 ns and all of these
pass. The budgets of the scan ports at the functional period need a
decision in the constraints.

The placer keeps the spine where the data flow puts it without help: the
ingress at the west end of the channel (77% of its area in the channel,
centred at x = 67 um), the fence unit in the leg (76%), and the flit merge
in the top of the leg and the east half of the channel (74% in the leg).
Fencing the leg's units into the leg cost far more than it gave (see
`top_regions.rst <top_regions.rst>`_), so no region is set. The largest
move in legalization, 62.9 um, was not traced.

Not run or not checked
----------------------

* The scan swap and the spine's chain stitching, so the flops are plain and
  the scan flop's extra delay (about 18 ps) is not in these figures.
* The slice's own views. Every slice port figure rests on the early
  abstract and its budgets.
* Routing. A global route of this placement on M2 to M7 (367,354 um of
  wire) left 809 gcell edges over their adjusted capacity, all with free
  tracks. The tightest spot, in the channel at the west corner of
  ``u_slice3``, is at 103%. Detailed routing was not run.
* Static IR drop and the grid at sign-off. ``signoff run signoff/riu_top.toml
  --early build/riu_top/placed/riu_top.def`` passed lock, placement (taps,
  all 17,256 cells on the notched outline), exceptions, constrained and
  sdc. It could not judge slice paths without the slice's Liberty.
