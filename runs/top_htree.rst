Top clock tree: scripted H and balanced spine branches
======================================================

This run built the clock of the placed top of `top_place.rst
<top_place.rst>`_ with ``make cts-top`` on 2026-12-22. ``scripts/htree.tcl``
lays the H before the tree builder runs, and ``flow/riu_top/post_cts.tcl``
balances the spine against the slices, reads the SDC again for the built
tree and repairs. Parasitics are still estimated from the placement, and the
slices are the early abstract, so the latencies that include a slice are
estimates.

The H
-----

``core_clk`` enters on M7 at the middle of the leg's south edge
(232.0, 0.1). A BUFx16f beside the pin drives the trunk 149.5 um north
through the leg to the middle of the spine channel (y = 149.58 um, halfway
between the north and south clock pins), where a second BUFx16f turns it
west. A third one stands at the centre between the slice columns
(x = 99.18 um) and drives the bar, whose ends carry a BUFx12f each under the
clock pin columns (x = 49.50 and 148.86 um). Each end feeds two taps, a
BUFx6f in the first free row next to each slice's halo, 2.16 um from the
slice's edge, so all four taps and their wires are mirror images. The H's
nets get a rule of double width and spacing on M6 and M7.

The spine's registers leave the trunk where it turns west, at the top of
the leg near most of them, on two branches: one for the 1,293 plain
registers and one for the 24 clock gates of the merge FIFOs (253 registers
behind each). The tree builder completes both branches and the 24 gated
nets, and leaves the H alone.

Cause
-----

The first H put a repeater every 80 um (seven stages to a tap) and hung
every spine sink, the clock gates included, on one branch. The taps were
balanced, but the H took 289 ps, and the gated registers came 120 to 185 ps
after their gate, so the spine's registers spread from 268 to 488 ps, a
setup skew of 277 ps inside the merge. The tree builder does not balance
gated nets against each other or against the plain registers.

Fix
---

Repeaters now stand every 160 um at most (five stages), since the wide M6
and M7 wires are fast. The clock gates have their own branch, and after the
tree is built every group of spine registers (the plain ones, and those of
each gate) is delayed at its root with BUFx2 pads until its mean arrival is
within half a pad of the slices' registers: tap arrival plus the slice's
insertion, which the slice's timing view states (220 ps in the early
abstract, from the plan). Then the SDC is read again with the tree built,
so that port budgets count from the mean arrival at the registers, and
timing is repaired.

.. code-block:: text

    htree balance: slice insertion 220 ps from its timing view
    htree balance: htree_spine/A                      1293 registers,  278.4 ->  456.1 ps
    htree balance: u_flit_merge.g_fifo\[3\].g_entry\[0\].u_gate.u_icg/CLK
                                                       253 registers,  365.1 ->  447.7 ps
    htree balance: taps at 230.3 ps, target 450.3 ps, 60 pads

.. list-table::
   :header-rows: 1

   * - figure (slow corner, late)
     - first H
     - this run
   * - stages from the pin to a tap
     - 7
     - 5
   * - arrival at the slice clock pins
     - 288.6 to 288.9 ps
     - 226.9 to 227.0 ps
   * - tap-to-tap skew, slow and fast
     - 0.3 ps, 0.2 ps
     - 0.1 ps, 0.1 ps
   * - spine registers' arrival
     - 267.8 to 488.4 ps
     - 419.3 to 464.6 ps
   * - slice registers' arrival (tap plus 220 ps, estimate)
     - 509 ps
     - 447 ps

The first H ran on an earlier placement, with a slice 89.64 um wide and a
slice view without insertion, and its slack was never read against the
built tree, so its column is a guide only.

After repair this run keeps a worst setup slack of -1.9 ps apart from the
scan chain ends, on ``wr0_data[3]`` into the ingress, where the page hash
follows the write stream's 500 ps input budget, and +8.6 ps of hold.
Insertion delay across both levels comes to at most 465 ps against the
limit of 595 ps, and the spine's registers lie between 31 ps below and
14 ps above the target of 450.3 ps. The E1 paths to the far slices keep
+197.1 ps, and the fastest slice-to-spine hold path keeps +18.6 ps. Repair
added 1,300 hold buffers (105 um2, 3.3% of the spine's cell area).

Not run or not checked
----------------------

* The H's nets carry the double-width rule, but nothing yet holds them to
  M6 and M7: the flow's clock layers are M4 to M7. Routing was not run.
* The slice's insertion is the plan's figure. With the slice's own views
  the balance reads theirs, if their slow view states a clock tree path,
  and otherwise keeps 220 ps.
* Skew and latency here come from placement estimates, not from extracted
  wires.
* The scan chain ends still fail at the functional period, as in
  `top_place.rst <top_place.rst>`_.
