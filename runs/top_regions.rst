Top placed with the leg's units fenced into the leg
===================================================

Before the floorplan was settled we tried a placement region that held the
flit merge, the fence unit and the registers (``u_flit_merge``, ``u_fence``,
``u_regs``) inside the leg, to see whether the spine needed one. Both runs
below used a trial netlist of 14,476 cells, synthesized on 2026-12-22 from
the spine RTL as it stood just before commit 80c8cf4, the first early slice
abstract (81.97 x 137.16 um, with the 400 ps budget in its arcs and no
clock insertion), and the scan swap left out. The region was an inclusive
region over the leg's core (172.8 to 228.5 um by 2.16 to 157.7 um), and its
group took every instance named under those three units, 7,102 of them.

Cause
-----

Without a region the placer had already put 71% of the flit merge, and
nearly all of the fence unit, in the leg. The rest of the merge, the FIFO
entries of the west slices, sat in the east half of the spine channel next
to the slice pins that fill them. The region pulled those entries into the
leg and spread the group evenly over the whole leg, down to its south edge,
while the unnamed logic of the same units stayed in the channel. Paths
inside the merge and the fence then crossed up to 150 um of leg:

.. code-block:: text

    -389.1 u_fence.cmpl_data[11]$_DFFE_PP_/QN   cmpl_data[11]
    -290.4 u_fence.payload[149]$_DFFE_PP_/QN    u_fence.payload[149]$_DFFE_PP_/D
    -220.1 u_flit_merge.g_fifo[3].read_pointer[3]$_DFFE_PP_/QN
                                                u_flit_merge.flit_data[120]$_DFF_P_/D

Fix
---

No region is set. The leg's units stay where their connections put them,
and ``flow/riu_top/post_detail_place.tcl`` reports each unit's share of area
in the leg and in the channel, so a drift shows in every run.

.. list-table::
   :header-rows: 1

   * - figure
     - no region
     - leg units fenced
   * - setup worst slack, all endpoints
     - -302.8 ps
     - -389.1 ps
   * - setup TNS, all endpoints
     - -7,440.6 ps
     - -31,667.6 ps
   * - setup worst slack apart from scan chain ends
     - -21.4 ps
     - -389.1 ps
   * - hold worst slack (ideal clocks)
     - -3.5 ps
     - +8.5 ps
   * - ingress to the east slices, E1
     - +104.9 ps
     - +139.3 ps

The E1 paths gained a little, because the fenced units left the channel to
the ingress, but every path of the leg lost far more. The worst slack of
the unfenced run came from the scan chain ends, whose budgets are discussed
in `top_place.rst <top_place.rst>`_.

Not checked
-----------

Softer guides (a region for the fence unit and the registers alone, or a
region of the channel's east half for the merge FIFOs) were not tried,
since the unfenced placement met the target.
