Cell counts at first synthesis
==============================

Both levels were synthesized on 2026-12-22 at the slow corner (SS, 0.63 V,
100 C) with RVT and LVT cells, flops limited to those with a scan twin, and
every register of the RTL kept. The slice RTL is that of commit f8d2db8 and
the spine RTL that of the working tree on top of it. The counts are of the
synthesized netlist, so they include the SRAMs and clock gates and leave out
what layout adds (scan swap, taps, port and repair buffers, clock tree).
Standard-cell area excludes the SRAMs.

Slice
-----

``FILTER_DEPTH`` was tried across its allowed range with ``make synth-slice
FILTER_DEPTH=N``.

.. list-table::
   :header-rows: 1

   * - ``FILTER_DEPTH``
     - cells
     - flops
     - clock gates
     - standard-cell area (um2)
   * - 16
     - 7,648
     - 2,585
     - 36
     - 1,267
   * - 32
     - 9,236
     - 3,259
     - 52
     - 1,596
   * - 40
     - 10,045
     - 3,597
     - 60
     - 1,763
   * - 44
     - 10,692
     - 3,765
     - 64
     - 1,863
   * - 48
     - 11,230
     - 3,933
     - 68
     - 1,943

Each filter entry costs about 110 cells and 42 flops. No allowed depth comes
near the estimate of 24,000 cells a slice: the largest, 48, gives 11,230.

The scan plan bounded the depth from above. With 12 chains of at most 300
flops a slice could hold 3,600 flops, so depth 48 (3,933 flops) and depth 44
(3,765) could not be stitched, and depth 40 (3,597) was the largest that fit.
Rather than give up size for the scan plan, the package and the port
contract moved to 14 chains a slice (commit 7843d85). ``FILTER_DEPTH`` is
therefore 48, the depth nearest 24,000 cells, and its 3,933 flops make 14
chains of 280 or 281 flops. At that commit, which also adds the two scan
ports, the slice synthesizes to 11,261 cells.

Spine
-----

The top was synthesized with ``riu_slice`` as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - standard-cell area (um2)
   * - ``riu_top`` (spine only)
     - 14,517
     - 7,365
     - 24
     - 2,963

The spine is close to its estimate of 15,000 cells, and at commit 7843d85
it synthesizes to 14,581. Its 7,365 flops were
more than its first 24 chains of 300 could hold (7,200). The two flops of
the reset synchronizer stay off the chains, and the other 7,363 need 25
chains at least. The package now gives the spine 26.

Unit
----

With ``FILTER_DEPTH`` at 48 the unit comes to about 4 x 11,261 + 14,581 =
59,600 synthesized cells, about half the 111,000 placed cells that the
requirements estimate. The placed slice has 13,911 cells with its taps and
buffers (`slice_place_fd48.rst <slice_place_fd48.rst>`_).
