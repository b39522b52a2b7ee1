Slice placed at FILTER_DEPTH 48 with 14 chains
==============================================

This run took ``riu_slice`` at its RTL default, ``FILTER_DEPTH`` 48 with 14
scan chains, through detailed placement. It was run with ``make place-slice
equivalence-slice floorplan-check picture-slice`` on 2026-12-22 with the RTL
of commit 7843d85. The whole flow, synthesis and the checks included, took
47 s at four threads.

.. image:: slice_place_fd48.png
   :width: 400

Setup
-----

Synthesis ran at SS (0.63 V, 100 C) with RVT and LVT cells. Every flop was
swapped for its scan twin after the floorplan, and the 3,933 flops were
stitched after a first placement into 14 chains of 280 and 281 flops. The
68 clock gates of the RTL are in. The flow timed both corners (``CORNERS =
slow fast``) with 5% derates on cells and nets, 10% on the SRAMs, 40 ps of
setup and 8 ps of hold uncertainty, ideal clocks, and wires estimated from
the placement. ``scan_en`` is left free in the flow SDC, so the shift paths
are timed too.

Floorplan
---------

The SRAM columns set the core height: three 42 um macros and two gaps of
3.36 um make 132.72 um, which rounds up to 492 rows (132.84 um). The width
follows from 54% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized standard cells
     - 1,944
   * - scan flops over plain flops (3,933 x 0.073)
     - 287
   * - taps (estimate)
     - 43
   * - six SRAMs (16.72 x 42.0 each)
     - 4,213
   * - total
     - 6,487

6,487 / 0.54 / 132.84 gives 90.43 um, which rounds up to 90.45 um on the
site grid. With 2.16 um from die to core on every side the die is 94.77 x
137.16 um. Rows keep 3.24 um from the SRAMs' pin side and 1.08 um above and
below them. The logic between the columns is 90.45 - 2 x (16.72 + 3.24) =
50.53 um wide, and all 464 signal pins sit there on the south edge. The
clock pin is on M5 at x = 47.34 um, the M5 track nearest the edge's
midpoint.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup worst slack, TNS (slow)
     - +169.0 ps, 0
   * - hold worst slack, TNS (fast, ideal clocks)
     - +0.9 ps, 0
   * - worst register-to-register slack
     - +188.4 ps
   * - placed cells (taps 1,488, SRAMs 6)
     - 13,911
   * - standard-cell area
     - 2,384 um2
   * - utilization, cells and SRAMs over the core
     - 54.9%
   * - LVT and SLVT cells
     - 84 (0.6%) and 0
   * - placement density overflow
     - 0.0995
   * - ``scan_en`` tree
     - 190 buffers in 7 levels to 4,001 enable pins (flops and clock gates)

The target of no worse than -62 ps at placement is met with 231 ps to
spare. The worst paths are the flit outputs, each a flop, an inverter and
the port buffer against the 850 ps output budget:

.. code-block:: text

      slack  depth  startpoint                                 endpoint
      169.0      2  u_drain.flit_data_q[7]$_DFFE_PP_/QN        flit_data[7]
      176.5      2  u_drain.flit_data_q[6]$_DFFE_PP_/QN        flit_data[6]
      180.0      2  u_drain.flit_data_q[82]$_DFFE_PP_/QN       flit_data[82]

The worst register-to-register path runs through 13 cells from the credit
port register (``flit_credit_q``) through the drain's send decision to its
count of closed epochs (``u_drain.pending_q[2]``), with 188.4 ps to spare.
A write-set SRAM's read data reaches the packer's mask match
(``u_drain.match_q[0]``) through 13 cells with 232.0 ps to spare. The first
240 ps of that path are the SRAM's clock-to-output, from the typical view
with a 10% derate, so that figure is an estimate. The worst input path, to
``e2_valid_q``, has 230.6 ps to spare.

Nothing in timing called for a change, so no fix went into a next run. In
the picture the cells gather in the lower two thirds, near the pin edge.
The logic fills only a third of the free rows (the placer reports 33.6%),
and the placer keeps it near the pins.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``make floorplan-check``)
     - pass, every item, 14 chains of at most 281 flops
   * - equivalence of the placed netlist against the RTL, ``scan_en`` at 0
     - pass
   * - ``signoff run --early`` on the placed DEF
     - PARTIAL, 5 groups passed (lock, placement taps, exceptions, constrained, sdc)

The flow's guards were each seen to stop the flow on a fault put in on
purpose during the run at depth 40 (`slice_place_fd40.rst
<slice_place_fd40.rst>`_). Their hooks have not changed since.

Not checked
-----------

The clock tree, routing, DRC, extracted parasitics, hold after the tree and
IR drop were not run, as this run stops at placement. The slack figures use
ideal clocks. The SRAM timing rests on a typical-only view and is an
estimate.
