Slice at FILTER_DEPTH 48: too many flops for the chains
=======================================================

The first layout run took the slice at ``FILTER_DEPTH`` 48, the depth that
comes nearest the size estimate of 24,000 cells (see ``cell_counts.rst``).
It was run with ``make place-slice FILTER_DEPTH=48`` on 2026-12-22 with the
RTL of commit f8d2db8.

What failed
-----------

Synthesis, the floorplan, the scan swap and the power grid passed. The run
stopped in the first placement, when the chains were to be stitched::

  scan_swap: 3933 flops swapped to scan flops
  Error: global_place_skip_io.tcl, 17 scan_stitch: 3933 flops do not fit 12 chains of 300

Cause and fix
-------------

The slice then had 12 chains (``SLICE_CHAINS`` in the package and the port
contract), and no chain may hold more than 300 flops, so a slice could hold
3,600 flops. Each filter entry adds about 42 flops, and at depth 48 the
slice has 3,933. The largest depth that fitted was 40, with 3,597 flops, and
the next run used it (`slice_place_fd40.rst <slice_place_fd40.rst>`_). The
package and the port contract then moved to 14 chains a slice (commit
7843d85), so depth 48 came back as the RTL default, and its run stitched 14
chains of 280 and 281 flops (`slice_place_fd48.rst <slice_place_fd48.rst>`_).

.. list-table::
   :header-rows: 1

   * - ``FILTER_DEPTH``
     - chains a slice
     - cells
     - flops
     - flops a chain
     - stage reached
   * - 48
     - 12
     - 11,230
     - 3,933
     - over 300
     - floorplan
   * - 40
     - 12
     - 10,045
     - 3,597
     - 299 to 300
     - detailed placement
   * - 48
     - 14
     - 11,261
     - 3,933
     - 280 to 281
     - detailed placement
