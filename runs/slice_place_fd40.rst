Slice placed at FILTER_DEPTH 40
===============================

This run took ``riu_slice`` at ``FILTER_DEPTH`` 40 through detailed
placement, with ``make place-slice equivalence-slice floorplan-check
FILTER_DEPTH=40`` on 2026-12-22 and the RTL of commit f8d2db8. The whole
flow, synthesis and the checks included, took 49 s at four threads. Depth 40
was then the largest that fitted 12 chains of 300 flops. Once the slice got
14 chains, the design went back to depth 48, whose run is `slice_place_fd48.rst
<slice_place_fd48.rst>`_. The layout of this run looked alike, with a
narrower die.

Setup
-----

Synthesis ran at SS (0.63 V, 100 C) with RVT and LVT cells. Every flop was
swapped for its scan twin after the floorplan, and the 3,597 flops were
stitched after a first placement into 12 chains of 299 and 300 flops. The
60 clock gates of the RTL are in. The flow timed both corners (``CORNERS =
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
     - 1,763
   * - scan flops over plain flops (3,597 x 0.073)
     - 262
   * - taps (estimate)
     - 42
   * - six SRAMs (16.72 x 42.0 each)
     - 4,213
   * - total
     - 6,280

6,280 / 0.54 / 132.84 gives 87.55 um, which rounds up to 87.59 um on the
site grid. With 2.16 um from die to core on every side the die is 91.91 x
137.16 um. Rows keep 3.24 um from the SRAMs' pin side and 1.08 um above and
below them. The logic between the columns is 87.59 - 2 x (16.72 + 3.24) =
47.67 um wide, and all 460 signal pins sit there on the south edge, with the
clock pin at the edge's midpoint (x = 45.948 um, on M5).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup worst slack, TNS (slow)
     - +136.5 ps, 0
   * - hold worst slack, TNS (fast, ideal clocks)
     - +1.1 ps, 0
   * - worst register-to-register slack
     - +215.9 ps
   * - placed cells (taps 1,245, SRAMs 6)
     - 12,453
   * - standard-cell area
     - 2,156 um2
   * - utilization, cells and SRAMs over the core
     - 54.7%
   * - LVT and SLVT cells
     - 417 (3.3%) and 0
   * - placement density overflow
     - 0.098
   * - ``scan_en`` tree
     - 229 buffers in 6 levels to 3,657 enable pins

The target of no worse than -62 ps at placement is met with 198 ps to
spare. The worst paths are outputs, each a flop, an inverter and the port
buffer against the 850 ps output budget. The worst flop also drives the
next flop of its scan chain, which slows its edge to 87 ps:

.. code-block:: text

      slack  depth  startpoint                                 endpoint
      136.5      2  rb_rdata_q[23]$_DFFE_PP_/QN                rb_rdata[23]
      137.2      2  u_drain.flit_data_q[223]$_DFFE_PP_/QN      flit_data[223]
      167.1      2  u_drain.flit_data_q[10]$_DFFE_PP_/QN       flit_data[10]

The worst register-to-register path ends at the drain's flit register
(``u_drain.flit_data_q[137]``) with 215.9 ps to spare. A write-set SRAM's
read data reaches the packer's mask match (``u_drain.match_q[3]``) through
13 cells with 218.9 ps to spare. The first 240 ps of that path are the
SRAM's clock-to-output, from the typical view with a 10% derate, so that
figure is an estimate. The worst input path runs through the ``scan_en``
tree to a filter flop's enable pin, with 203.4 ps to spare.

Nothing in timing called for a change, so no fix went into a next run. In
the picture the cells gather in the lower two thirds, near the pin edge,
because the logic fills only about a third of the free rows and the placer
keeps it near the pins (the placer reports 32.4% of the free area used).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``make floorplan-check``)
     - pass, every item
   * - equivalence of the placed netlist against the RTL, ``scan_en`` at 0
     - pass
   * - ``signoff run --early`` on the placed DEF
     - PARTIAL, 5 groups passed (lock, placement taps, exceptions, constrained, sdc)
   * - flow guards, each with one fault put in
     - each stopped the flow (``tools/log/flow_guards.txt``)

The guards were tested with an SDC query that matches nothing, missing
output delays on the flit port, missing output delays on ``scan_out`` (found
once the chains drive it), one SRAM moved onto another, and a power grid
without vias to the SRAMs.

Not checked
-----------

The clock tree, routing, DRC, extracted parasitics, hold after the tree and
IR drop were not run, as this run stops at placement. The slack figures use
ideal clocks. The SRAM timing rests on a typical-only view and is an
estimate.
