Release 1.3: the ECO on the routed top
======================================

Release 1.3 changes the RTL once (commit 8c288b7, review finding L-1): the
spine's four units take ``spine_rst_n & sync_rst_n`` as their reset. We made
that change on release 1.2's routed top instead of laying the top out again.
The flow rebuilds release 1.2 from its synthesized netlist
(``flow/riu_top/base/riu_top.v.gz``) up to fill, and the stage ``eco-top``
(``flow/riu_top/eco.tcl``) edits the routed database. The rebuilt placement,
tree and global route are byte-identical to release 1.2's, and the rebuilt
routed DEF differs from release 1.2's final DEF only in how the supply nets
list their connections.

The same stage also mends review finding V-1. The router's timing model
drops the full adder's ``CON`` to ``SN`` arc from late paths, so the top's
models were optimistic where a port's path uses it (runs/handoff.txt). The
ECO makes the sum of each full adder on an input port's path from an XOR2
and an XNOR2 of the adder's inputs. That changes no function.

What the stage does
-------------------

1. The gate. An OR2 of the two flops' QN (both flops hold the complement) is
   put where the spine reset's tree leaves ``spine_rst_n``, ahead of its two
   roots. The scan input that the same flop feeds stays on the old net, so
   shifting never passes through the gate. A BUFx4 beside the synchronizer
   drives the gate's other input, which is 80 um away. On a first try
   without it, the weak flop took that wire itself and the port paths behind
   it lost 18 ps.
2. The adders. 34 full adders lie on input ports' paths (found by walking
   from every input port to the registers). Each gets an XOR2 and an XNOR2
   at its place. 33 whose carry drove nothing are removed, and one
   (``_22643_``, on ``fence_valid``'s path) stays for its carry.
3. Fill within 4 um of a new cell is taken out. The new cells are legalized
   with every other cell locked, and fill is put back.
4. The wires of every net whose pins changed are removed, and the global and
   detailed routes run on those nets only.
5. Hold is repaired to 20 ps if any path has less, and setup by Vt swaps if
   the change lost slack. Neither was needed.

Results
-------

From the stage's own record (``build/riu_top/eco/eco.tsv``) of ``make
gds-top`` at commit 4e7d0d1, whose DEF is the same as that of a scratch run
of the same script before it, and from sign-off's ``frozen`` check at commit
3a2f5d5 against the rebuilt release 1.2 (``build/riu_top/fill/riu_top.def``):

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - cells added
     - 70: ``eco_unit_rst_n`` (OR2x2), ``eco_sync_buffer7992`` (BUFx4), 34
       XOR2x1 and 34 XNOR2x1 (``eco_adder_*``)
   * - cells removed
     - 33 full adders (listed under ``frozen.except``)
   * - existing cells moved or resized
     - none (the stage's count and sign-off's ``cells_moved=0``,
       ``cells_resized=0``)
   * - fill cells taken out and put back
     - 1,682
   * - nets routed again
     - 153 by the stage. Sign-off counts 245 whose wires differ, since the
       router also rips up neighbours of the nets it routes.
   * - time
     - 408 s for the routing, 410 s for the whole edit, at four threads
   * - setup, SS (the flow's timing)
     - +39.4 ps before, +40.6 ps after
   * - hold, FF (the flow's timing)
     - +22.5 ps before and after
   * - setup at SS and hold at FF, sign-off
     - +107.3 and +21.5 ps before (release 1.2, runs/release_1.2.txt), +107.3
       and +21.5 ps after (``riu_top`` at 3a2f5d5, runs/signoff_riu_top.txt);
       the worst paths did not change
   * - flat setup at SS and hold at FF (``make check-targets``)
     - +77.7 and +16.7 ps before, +90.2 and +16.7 ps after; the worst setup
       path before ran from ``wr1_data[18]`` through the page hash's adders
   * - paths through the new gate
     - setup +148.5 ps at SS, hold +48.5 ps at FF
   * - global route, edges over capacity
     - 3 before the edits and 3 after, none on a changed net
   * - channel's horizontal tracks, most used column
     - M6 88.8% before and 89.4% after (``runs/channel_tracks_eco.txt``)
   * - hold buffers added
     - none

The flow's timing uses the flow SDC, which times the scan ports tighter than
sign-off does, so its worst setup is lower than sign-off's. Sign-off's
figures of the ECO'd top are in ``runs/signoff_riu_top.txt``.

The three edges over capacity were there before the ECO. They sit on the
nets of two buffers that release 1.2's routed slew repair added
(``slew_split7653`` to ``slew_split7668``), west of the leg at x = 65 to
107 um. That repair routes its nets after the flow's overflow guard, so the
guard never saw them. Detailed routing and sign-off's DRC are clean there.
The ECO is held to that count: it fails if its route adds an edge or puts a
changed net on one.

Equivalence
-----------

``make eco-equivalence`` compares the ECO'd netlist with the netlist that
the stage read, in the equivalence checker, with the slices as black boxes:

- With the OR gate's second input tied to 0, the two are equal (exit 0).
  That proves the adders' new sums and the buffer change nothing.
- As built they differ (exit 1, NOT-EQUIVALENT) at 369 register inputs, all
  in the four spine units, for example ``u_fence.ack_for[0]`` and
  ``u_fence.cmpl_valid``. The checker names ``eco_unit_rst_n`` and
  ``eco_sync_buffer7992`` as the only suspect cells. The target fails unless
  every suspect is a cell of the ECO.

Sign-off's ``equiv`` and ``rtl`` checks compare the ECO'd layout with the
new RTL's netlist and with the RTL itself (``runs/signoff_riu_top.txt``).

What failed on the way, and what is not checked
-----------------------------------------------

- The first form of the RTL change gated every input that starts a transfer
  and the sent-flit count. The gate on ``sent_epochs`` put the
  synchronizer's late, weak output at the head of the fence's adder chain
  and lost 190 ps of setup. Gating the units' reset takes one gate, on a
  path with 150 ps to spare.
- The first version of the hold repair inserted 71 to 106 buffers for a
  single endpoint that it reported below 20 ps, while the worst hold was
  22.5 ps. The repair now runs only when a path is below the margin.
- The global route's guard of the first version counted release 1.2's three
  edges as the ECO's and stopped.
- The checks of the handshakes (``make reset-entry``) run on the RTL, not on
  the ECO'd netlist.
