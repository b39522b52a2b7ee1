Release 1.6: the top from its own RTL
=====================================

Releases 1.3 to 1.5 laid the top out from release 1.2's synthesized netlist
and release 1.3's slice views, both committed in ``flow/riu_top/base``, and
made release 1.3's RTL change on the routed layout (runs/eco_1.3.rst). For
release 1.6 the top is built from ``make synth-top`` on the RTL at HEAD and
from the views that the slice's own layout writes (``make views-slice``).
``flow/riu_top/base``, the ECO stage, its equivalence check and its channel
table are gone. The slice is release 1.5's, byte for byte (GDS sha256
d28bfd33...). No function, port or outline changed, and ``signoff lock``
passes.

.. image:: top_routed_1.6.png
   :width: 300

The routed top (``make picture-route-top`` on the layout of this release).

What changed
------------

Synthesis
  The top's synthesis bars ``FAx1`` (review finding V-1: the router's model
  writer drops its arc from ``CON`` to ``SN``). Release 1.3 had removed the
  full adders from the input ports' paths by hand in its ECO, and a fresh
  synthesis maps them there again. Sums and carries are now XOR, XNOR and
  majority gates, and no ECO is needed.

Spares
  The spine's 32 spare groups go in after global placement
  (flow/riu_top/post_global_place.tcl), as the slice's do, and are legalized,
  clocked and routed with the rest. The held route of
  ``scripts/route_held.tcl`` is left to the metal-only stage. A grid square
  counts only cells that stand on a row, because the global placer leaves
  some cells over the slices. The first placement counted those too and put
  52 groups down, 20 more than now, in squares over the slices.

Spare flops on the tree
  Tied spare flops (a copy of the flow with ``RIU_SPARE_CLOCK`` empty, taken
  through global route) against clocked ones, on the same netlist:

  .. list-table::
     :header-rows: 1

     * - at global route
       - flops tied
       - flops on ``core_clk``
     * - clock buffers made by the tree builder
       - 394
       - 434
     * - clock tree wire (tree builder's report)
       - 9,903 um
       - 10,418 um
     * - setup, functional / scan, SS (flow)
       - +101.4 / -3.5 ps
       - +103.0 / +14.9 ps
     * - hold buffers
       - 1,146
       - 1,072
     * - gcell edges over capacity
       - 0
       - 0

  The clocked flops cost 40 clock buffers and 5% more tree wire, and no
  timing or hold buffers. In sign-off's power the 32 groups draw 24.6 uW in
  all. A fix that uses a clocked flop needs no new clock leaf, so the
  spine's flops join the tree. The slice's stay tied, because its layout is
  frozen. The tied variant also needed the top's clock report and constraint
  guard to pass over the flops, which the clocked one does not.

Overflow guard
  The router keeps an earlier route's congestion markers in the database and
  writes them into a later route's report when that route finds none of its
  own. On the first placement this failed a clean global route (one old
  marker at (66.1, 136.8) um). ``riu_require_no_overflow`` now clears them
  before each route, and the routed hold and slew repairs' incremental
  routes are held to no edge over capacity as well
  (``riu_end_incremental_route``). On this layout each of them reads 0.

Before and after
----------------

Release 1.5 is commit d9e7432 (runs/signoff_riu_top.txt of that commit, and
its check_targets.txt). Release 1.6's figures are from the sign-off of the
top with ``--record`` (runs/signoff_riu_top.txt), ``make check-targets``
(runs/check_targets.txt), ``make spares-check`` and the flow's reports on
the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup at SS (sign-off)
     - +105.4 ps
     - +111.0 ps (``u_slice0/scan_out[0]`` to its port)
   * - hold at FF (sign-off)
     - +21.5 ps
     - +21.5 ps (a flit FIFO entry's scan input)
   * - flat setup at SS, functional / scan
     - +89.8 / +121.4 ps
     - +149.1 / +86.5 ps
   * - flat hold at FF, functional / scan
     - +25.1 / +13.0 ps
     - +25.1 / +13.0 ps (inside the slices, unchanged)
   * - least slice budget margin, four placements
     - +31.7 ps
     - +29.4 ps (``u_slice1`` ``in_entry[19]``, input hold at FF)
   * - spine hold buffers
     - 2,590
     - 1,978 (139.9 um2, 3.2% of the spine's cell area)
   * - hold buffers of both levels, share of cell area
     - 
     - 8,574, 4.5%
   * - gcell edges over capacity, global route / routed repairs
     - 0 / not checked (release 1.2 left 3 one-track edges)
     - 0 / 0
   * - channel's track use, most used column
     - 88.2% (release 1.2's global route)
     - 88.8% (M6 at x = 166.4 um)
   * - DRC markers in stock rules, not judged / judged violations
     - 53,641 in 13 rules / 0
     - 51,800 in 12 rules / 0
   * - synthesized cells (sign-off's ``synth_cells``)
     - 14,568 (layout from release 1.2's 14,581)
     - 14,897
   * - cell area
     - 4,363.2 um2
     - 4,337.4 um2
   * - wire length
     - 523,661 um
     - 511,360 um
   * - power at SS, top / spine's own
     - 57.71 / 2.74 mW
     - 57.67 / 2.69 mW
   * - static drop, worse rail
     - 1.55%
     - 1.47% (VDD, 9.24 mV)
   * - spare groups, largest distance to a complete group
     - 32, 26.4 um
     - 32, 26.3 um (448 logic cells, 2.14%)

The cell counts: the RTL at HEAD gives 14,568 cells with full adders
allowed, and release 1.2's netlist had 14,581. Those 13 come from release
1.3's reset change, after which synthesis maps the four spine units' reset
logic differently (22 fewer NOR2, 20 more OR2, 17 fewer inverters and
smaller moves), with the same 7,365 registers. Barring the full adder takes
out its 155 instances and adds 82 MAJ, 209 XOR and XNOR and, net, 193 other
gates (mostly OR-AND and AND-OR), 329 cells more.

Worst paths
-----------

.. code-block:: text

    output_setup/func/SS  +110.96 ps  u_slice0/scan_out[0] to scan_out[0]
    setup/func/SS         +162.10 ps  scan_in[5] to u_slice0/scan_in[5]
    hold/func/FF           +21.48 ps  u_flit_merge.g_fifo[1].g_entry[1].stored[19] QN to stored[17] SI
    output_hold/func/FF    +69.50 ps  u_flit_merge.g_fifo[3].g_entry[0].stored[117] QN to scan_out[68]
    flat setup func SS    +149.06 ps  u_flit_merge.sent_sharers[0] QN to u_fence.outstanding[11] D

The worst setup path is again the chain from ``u_slice0``'s last scan flop
to the top's port, which crosses the die. The worst internal path is the
flit merge's sharer count into the fence counters, as in every release.

Proof against the RTL
---------------------

Sign-off's ``rtl`` check passes but notes that 3 of 22,894 compare points
(``u_flit_merge.sent_sharers[1]`` to ``[3]``) rest on 20,000 random cycles,
where release 1.5 left two. ``make equivalence-top`` proves the routed
netlist equal to the RTL from a reset and register by register, with the
slices as black boxes and ``scan_en`` at 0 (runs/rtl_proof_1.6.rst). The
open points are arithmetic that synthesis merged into the slice select, not
joined registers.

Hand-off
--------

The first ``make handoff`` on this layout failed ``check-views`` at 20
items of four input ports (``reg_we``, ``wr0_valid``, ``reg_wdata[22]`` and
``[29]``), by up to 15.18 ps. Each path crosses a gate that takes the port's
signal on two pins, which synthesis made (AO32x1 with A2 and A3 tied, and
one AO331x1). The router times such pins as switching together and wrote
that into the models, and the routed timing in the open timer takes each arc
on its own. Release 1.2's netlist had no such gate on a port path. The
models are now written per arc (tools/view_hooks.tcl), and the second run
passes every item of both levels, the top's within 1.44 ps, and writes
``MANIFEST.tsv`` (runs/handoff.txt). ``make check-views-tied-pins`` keeps
``reg_we``'s path with its wires as a case, and its bad input fails.

Not checked
-----------

The tied-flop variant was taken through global route only. The top was not
rebuilt at another thread count.
