Scan shift and four-state reset
===============================

Sign-off traces no scan chains and runs nothing in four states, so two
checks of our own cover that: a shift through every chain of the routed
netlists of both levels, and a four-state simulation of the RTL of
``riu_top`` out of reset. Each has a make target and a target that feeds it
a faulty copy, which must fail (``tests/checks.mk``). They were run on
2026-12-23 on the RTL of commit 18079d2, the routed slice of
`slice_route.rst <slice_route.rst>`_ and the routed top of
`top_route.rst <top_route.rst>`_. Every target takes under 7 s. The four
checks were run again on the final layout of `top_final.rst
<top_final.rst>`_ (commit 9e6106b, RTL of 0f7e36a) with the same results:
14 and 82 chains shifted, longest 281 and 284 flops, every control output
known from the fourth edge, and the floorplan check passed.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
     - time
   * - ``make scan-shift-slice``
     - ``build/riu_slice/final/riu_slice.v``
     - pass, 14 chains
     - 2.8 s
   * - ``make scan-shift-top``
     - ``build/riu_top/final/riu_top.v`` with the slice netlist
     - pass, 82 chains
     - 5.6 s
   * - ``make scan-shift-bad-input``
     - slice netlist with a cut link, and with two flops swapped
     - both rejected
     - 6.5 s
   * - ``make reset-xcheck``
     - RTL of ``riu_top``
     - pass
     - 0.7 s
   * - ``make reset-xcheck-bad-input``
     - RTL with the reset of ``fence_pending`` taken out
     - rejected
     - 1.1 s

Scan shift
----------

``scripts/scan_shift.py`` reads the structural netlist and walks back from
each ``scan_out[j]`` through buffers, inverters and scan flops (QN to SI)
until it reaches an input port, which must be ``scan_in[j]``. At the top a
walk that meets a slice instance's ``scan_out[k]`` continues inside the
slice netlist and comes out at the instance's ``scan_in[k]``. The trace
also requires every scan flop of the level to sit on exactly one chain,
every chain to hold at most 300 flops, and every SE pin to be driven from
``scan_en`` through buffers alone.

The simulation then shifts the netlist with the kit's cell models and our
SRAM model, at zero delay, with ``scan_en`` at 1, a 10 ns clock and every
other input at 0. Every flop starts unknown. Each chain gets its own
stream: a single one at cycle j of the first chains + 16 cycles (a one that
walks across the chains), 340 random bits, then 340 zeros to flush it out.
For every chain the check finds the one lag and polarity at which the
output repeats the chain's own input for the whole run, and requires that
the lag equals the traced length, that the polarity equals the parity of
the length and of the traced inversions, and that the output stays unknown
until exactly that cycle. A chain whose output follows another chain's
input is named as such.

The slice has 3,933 scan flops in 14 chains. Each chain is used unchanged
at the top by the four slice instances, so ``scan_in[14s + k]`` of slice
``s`` holds the same chain as ``scan_in[k]`` of the slice. Some links pass
through buffers and inverters, and every chain has an even number of
inverters.

.. list-table::
   :header-rows: 1

   * - slice chain k
     - flops
     - inverters between flops
     - shift, cycles
     - output inverted
   * - 0
     - 280
     - 50
     - 280
     - no
   * - 1
     - 281
     - 20
     - 281
     - yes
   * - 2, 3, 7, 8, 9, 13
     - 281
     - 0
     - 281
     - yes
   * - 4
     - 281
     - 10
     - 281
     - yes
   * - 5, 10
     - 281
     - 2
     - 281
     - yes
   * - 6
     - 281
     - 4
     - 281
     - yes
   * - 11
     - 281
     - 6
     - 281
     - yes
   * - 12
     - 281
     - 12
     - 281
     - yes

The spine's 26 chains (``scan_in[56]`` to ``scan_in[81]``) hold 7,363
flops without inverters between them. Chains 61, 66, 71, 76 and 81 hold
284 flops and shift through in 284 cycles, and the other 21 hold 283. In
all, the top has 23,095 scan flops (4 x 3,933 + 7,363) on 82 chains, each
flop on exactly one, and the longest chain is 284:

.. code-block:: text

    scan_shift: riu_top, 23095 scan flops, 82 chains traced, 0 faults, lengths 280 to 284
    riu_top: 82 chains, 23095 scan flops, 23095 on chains, longest 284, 778 shift cycles
    scan_shift: riu_top PASS

Faulty netlists
~~~~~~~~~~~~~~~

``scan_shift.py mutate`` writes two copies of the routed slice under
``build/``. In the first, flop 100 of chain 5 has its SI moved to an
undriven net. In the second, flop 50 of chain 2 and flop 60 of chain 9
exchange their SI nets, so the head of each chain runs on into the tail of
the other and both keep 3,933 flops in all. The target passes only when
each copy fails both in the trace and in the simulation, with the lines
below:

.. list-table::
   :header-rows: 1

   * - copy
     - trace
     - simulation
   * - link cut in chain 5
     - net ``scan_cut_open`` has no driver, 181 flops from the output;
       281 flops on no chain
     - ``scan_out[5]`` never known
   * - SI swapped, chains 2 and 9
     - ``scan_out[2]`` fed from ``scan_in[9]`` (291 flops), and
       ``scan_out[9]`` from ``scan_in[2]`` (271)
     - ``scan_out[2]`` carries ``scan_in[9]`` after 291 cycles, and
       ``scan_out[9]`` carries ``scan_in[2]`` after 271

Reset from an unknown start
---------------------------

``tests/reset/reset_xcheck_tb.sv`` runs the RTL of ``riu_top`` in four
states. Every register and SRAM starts unknown, and every input is known
from time 0 (``scan_en`` 0, all valids 0, ``cmpl_ready`` 1). After three
cycles with ``rst_n`` high, ``rst_n`` falls between two clock edges, stays
low for 16 cycles (the specification's minimum) and is released. The run
goes on for 320 cycles after the release, past the directory sweep, and
then reads ``STATUS``. Edges below count from the fall of ``rst_n``.

At every falling clock edge from edge 4 to the end, the bench requires:

- the top's control outputs (``wr0_ready``, ``wr1_ready``, ``fence_ready``,
  ``ack_ready``, ``flit_valid``, ``cmpl_valid``, ``reg_ack``) to be 0 or 1,
  and 0 while ``rst_n`` is low,
- the control outputs of every slice instance (``sweep_done``,
  ``dir_valid``, ``rb_ack``, ``flit_valid``, ``flit_done``, ``flit_last``)
  to be 0 or 1,
- the data under a valid that is high to be known (``flit_data``,
  ``cmpl_data``, ``reg_rdata``, and a slice's ``dir_entry``, ``rb_rdata``
  and ``flit_data``).

At the end every ready output must be 1, and the ``STATUS`` read must be
acknowledged with bit 5 set.

.. list-table::
   :header-rows: 1

   * - outputs
     - known from edge
   * - the top's seven control outputs
     - 1
   * - ``rb_ack`` of each slice
     - 1
   * - ``sweep_done``, ``dir_valid``, ``flit_valid``, ``flit_done``,
       ``flit_last`` of each slice
     - 4

The top's outputs are gated by the synchronizer's output, which clears as
soon as ``rst_n`` falls, so they are known at once. A slice sees its reset
three registers later (the reset pipeline and the slice's input register),
so its outputs are known from edge 4, with no margin against the check. Its
``rb_ack`` settles earlier only because the register pipeline behind it
flushes itself with ``reg_req`` at 0. The ready outputs rise at edge 280,
and the run ends at edge 349 with no unknown or wrong sample.

For the faulty copy, ``tests/reset/drop_reset.py`` copies the RTL under
``build/`` and removes ``fence_pending <= 1'b0`` from the reset branch of
``riu_ingress``. The flop holds its own unknown value until a fence comes,
so the ready outputs turn unknown as soon as the sweep ends and lets them
rise, and the unknown spreads through the slices to ``flit_valid`` and
``cmpl_valid``:

.. code-block:: text

    ERROR: tests/reset/reset_xcheck_tb.sv:96: reset_xcheck: edge 280 after rst_n fell: fence_ready is x
    reset_xcheck: fence_ready still unknown at the end
    reset_xcheck: FAIL, 1128 unknown or wrong samples

Not checked
-----------

The shift runs at zero delay, so it proves connection, order and polarity
but not the shift timing, which sign-off's ``shift`` mode covers. Capture
(``scan_en`` at 0 for one cycle) is not simulated. The reset check runs on
the RTL only, from an unknown start, not from a random known state and not
on a netlist. The top's netlist is the one in ``build/riu_top/final/`` at
the time of the run, and its scan check must be run again whenever the top
is routed again.
