Top placed on early slice views
===============================

This run took ``riu_top`` from its synthesized netlist through detailed
placement, with ``make place-top POST_FLOORPLAN_TCL=`` on 2026-12-22 and the
RTL of commit 80c8cf4. The floorplan, grid and placement took about 45 s at
four threads. The slices are placed as an early abstract of our own
(``flow/riu_top/slice_estimate.py``), so every figure below that touches a
slice port is an estimate.

.. image:: top_placed.png
   :width: 400

Setup
-----

Synthesis gave the spine 14,521 cells, 7,365 of them registers, in
2,963 um2. Most of it is the flit merge (1,890 um2 of named registers, the
six-deep FIFO of each slice). The slice abstract has the size and pins of
the slice floorplan (92.34 x 137.16 um, 460 signal pins on its south edge,
``core_clk`` at 46.14 um), M1 to M5 closed, and supply straps on M5. Its
timing view keeps the slice port budgets: 400 ps inside the slice from its
registers' clock, 625 ps on the scan ports, and a clock insertion of 220 ps
(slow) taken from the plan. The flow timed both corners with 5% derates,
40 ps of setup and 8 ps of hold uncertainty, ideal clocks and wires
estimated from the placement, and read ``constraints/riu_top.flow.sdc``,
which leaves ``scan_en`` free.

The scan swap was left out (``POST_FLOORPLAN_TCL=``), because it stops on
the two ``DFFASRHQNx1`` of the reset synchronizer, which have no scan twin.
The spine's own chains are not stitched either.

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
     - 4.428
   * - notch west edge
     - 2.16 + 92.34 + 4.428 + 92.34 + 2.16, on the 0.432 um grid
     - 193.536
   * - leg and notch width
     - a third of the notch's west edge, so a quarter of the die
     - 64.8
   * - spine channel
     - the larger of the cell need (ingress 110 um2 and one BUFx4 a slice
       pin, 187 um2, at half density along 191 um, plus two halos:
       7.43 um) and the west edge's need (326 pins on every other M4 and M6
       track, 18.2 a um, plus two margins of 1.08 um: 20.03 um), on the
       2.16 um grid
     - 20.52
   * - die
     - 258.336 by 2.16 + 137.16 + 20.52 + 137.16 + 2.16, on the 2.16 um
       grid
     - 258.336 x 300.24
   * - notch
     - from the spine channel's top edge (y = 159.84) to the top
     - 64.8 x 140.4 (0.47 H)

The die is the polygon (0, 0), (258.336, 0), (258.336, 159.84),
(193.536, 159.84), (193.536, 300.24), (0, 300.24), and the core is the same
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
     - 48.300, 159.84
   * - ``u_slice1``
     - 98.928, 159.84
     - R0
     - 145.068, 159.84
   * - ``u_slice2``
     - 2.16, 2.16
     - MX
     - 48.300, 139.32
   * - ``u_slice3``
     - 98.928, 2.16
     - MX
     - 145.068, 139.32

The write streams and the fence port (326 pins) are on the west edge
between y = 140.40 and 158.76, alternating M4 and M6. ``flit_`` and ``ack_``
(324 pins) are on M5 along the leg's north edge, which is the notch's floor.
``scan_``, ``rst_n``, ``reg_`` and ``cmpl_`` (295 pins) are on M5 along the
leg's south edge, and ``core_clk`` is on M7 at x = 225.936, the middle of
the leg.

The grid has the spine's M1 and M2 rails, M5 straps of 0.12 um every
10.8 um, and M8 and M9 straps of 1.6 um, each rail every 10 um, with VDD
and VSS 5 um apart. M8 is stacked down to the M5 straps and to the slices'
M5 supply pins with at most two by two cuts, at 0.078 um cut pitch through
V5 to V7, and M8 to M9 at 0.114 um. Every fifth M9 strap passes under the
50 um bump lattice, which gives 27 VDD and 21 VSS bump sites; the flow
writes them as ``sources.VDD`` and ``sources.VSS`` for the sign-off
configuration.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup worst slack, TNS (slow), apart from scan chain ends
     - +49.4 ps, 0
   * - setup worst slack, TNS (slow), scan chain ends
     - -655.9 ps, -37,102.6 ps
   * - hold worst slack, TNS (fast, ideal clocks)
     - -3.4 ps, -34.8 ps
   * - ingress to the east (far) slices, E1
     - +163.6 ps
   * - ingress to the west slices, E1
     - +205.5 ps
   * - west slices to the leg, east slices to the leg
     - +217.3 ps, +249.3 ps
   * - placed cells, taps
     - 17,065 in 3,182 um2, 1,979 taps in 58 um2
   * - placement density overflow
     - 0.0998
   * - largest move in legalization
     - 33.8 um

Every functional path meets the target of -62 ps with room. The worst
runs inside the leg, from the flit merge's sent epochs to the fence's
outstanding counters. The E1 path to the far slices, the one of DR-8, keeps
163.6 ps, because the page hash now sits ahead of the skid register and
only the grant and steering run after it::

    u_ingress.read_slot[0]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)      93.0
    _16387_/Y (AND2x2_ASAP7_75t_R)        fanout 24             428.3
    _16390_/Y (AO332x2_ASAP7_75t_L)                             614.3
    u_slice1/in_page[2] (riu_slice)                             646.4
    data required time                                          810.0
    slack (MET)                                                 163.6

The fence logic has no path into a slice, because fence markers reach the
slices through the ingress. The leg's other paths into the slices keep more
than 480 ps: directory entries from the registers (+483.3 ps into
``u_slice0``), the counter reads and the flit credits (+627.0 ps).

The scan chain ends fail, and placement cannot mend them. At the functional
period the slice keeps 625 ps for a scan port and the top port takes
another 625 ps, so the wire between them has nothing. The worst runs from
``u_slice2`` to ``scan_out[33]`` on the leg's south edge, about 315 um, which
costs 570 ps even when buffered::

    u_slice2/scan_out[9] (riu_slice)                            667.2
    max_length4246/Y (BUFx2_ASAP7_75t_R)   (nine repeaters)     1060.6
    scan_out[33] (out)                                          1240.9
    data required time                                           585.0
    slack (VIOLATED)                                            -655.9

``scan_in`` and ``scan_en`` into the slices fail the same way (-419.2 ps and
-333.7 ps at worst). In scan shift the period is 10 ns and all of these
pass. The budgets of the scan ports at the functional period need a
decision in the constraints.

The placer keeps the spine where the data flow puts it without help: the
ingress at the west end of the channel (77% of its area in the channel,
centred at x = 68 um), the fence unit in the leg (85%), and the flit merge
in the top of the leg and the east half of the channel (71% in the leg).
Fencing the leg's units into the leg cost far more than it gave (see
`top_regions.rst <top_regions.rst>`_), so no region is set.

Not run or not checked
----------------------

* The scan swap and the spine's chain stitching, so the flops are plain and
  the scan flop's extra delay (about 18 ps) is not in these figures.
* The slice's own views. Every slice port figure rests on the early
  abstract and its budgets.
* Routing. A global route of this placement on M2 to M7 (354,591 um of
  wire) left 757 gcell edges over their adjusted capacity, all with free
  tracks; the tightest spot, at the pin edge of ``u_slice3``, is at
  105%, and 0.1% of the die is over 100%. Detailed routing was not run.
* Static IR drop and the grid at sign-off. ``signoff run signoff/riu_top.toml
  --early build/riu_top/placed/riu_top.def`` passed lock, placement (taps,
  all 16,874 cells on the notched outline), exceptions, constrained and sdc;
  it could not judge slice paths without the slice's Liberty.
