Metal-only changes: decks on the test layout and a change of function
======================================================================

Release 1.5 judged the metal-only test layouts with ``frozen``, ``equiv``,
``rtl`` and ``slack`` alone (runs/spares_1.5.rst). We now also run
``routing``, ``drc`` and ``lvs`` on them in ``make signoff``, and the stage
takes a change of function: a change file for the spares, and the same
change as a patch to copies of the RTL and the model. Every run below is on
the slice, rebuilt from a clean build folder with ``make views-slice``. Its
GDS has the release's sha256 (d28bfd33...). The top's test ran on release
1.6's new top layout (last section but one).

Buffer test over seven checks
-----------------------------

The layout is the one of release 1.5 (eco/riu_slice_buffer.txt, two spare
inverters of group 20 on ``_01585_``). Command, at commit 3b2fad9::

   make eco-metal-signoff-slice SIGNOFF_JOBS=4 ECO_METAL_CHECKS=frozen,equiv,rtl,slack,routing,drc,lvs

::

   PASS  frozen       3 of 3 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 73 s
   PASS  rtl          6 of 6 items passed, 140 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  routing      6 of 6 items passed, 166 s
   PASS  drc          3 of 3 items passed, 405 s
   figures: wire_length_um=95808 period_ns=1.25 setup_slack_ns=0.060985 hold_slack_ns=0.012622

The run took 6 min 50 s on four threads. ``routing`` found 0 opens among
15,108 signal nets, 0 shorts and 0 rule violations, ``lvs`` 0 opens, 0
shorts and every one of the 466 port labels, and ``drc`` ran 258 rules with
no marker beyond a stock block's (12,446 stock markers). Nothing had to be
fixed in the stage.

Change of function
------------------

The test change inverts bit 31 of the slice's counter read-back. The change
file eco/riu_slice_counter_bit.txt puts one spare inverter between
``output441`` and ``hold1695``, the port buffer and the hold buffer of
``rb_rdata[31]``, and eco/riu_slice_counter_bit.patch inverts the same bit
in rtl/riu_slice.sv and in the model's counter value. Commands, at commit
758b85d, from an empty build/eco_metal/riu_slice_func::

   make eco-metal-func-signoff-slice SIGNOFF_JOBS=4 ECO_METAL_CHECKS=frozen,equiv,rtl,slack,routing,drc,lvs
   make eco-metal-func-slice-unpatched SIGNOFF_JOBS=4

The stage took ``spare_g02_inv_b``, 14.8 um from the two pins of
``net1650``, and routed 3 nets again (``net1650``, ``eco_counter_bit`` and
``spare_g02_low``). The patched model wrote 11 of the 12 cases again with
new expected register values. ``fences`` reads no counter and did not
change. Synthesis of the patched RTL gave 11,089 cells against 11,620 for
the release's RTL, with the same 3,933 registers and 0.4% less area
(6,071.7 against 6,097.8 um2). Synthesis maps the two differently, and
the cause was not looked into further.

::

   PASS  frozen       3 of 3 items passed, 40 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 69 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  routing      6 of 6 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  rtl          6 of 6 items passed, 122 s
   PASS  bench        15 of 15 items passed, 220 s
   PASS  drc          3 of 3 items passed, 410 s
   figures: bench_log_latency=6 bench_log_latency_contended=7 bench_log_rate=1 bench_flit_rate=1 bench_fence_latency=3 wire_length_um=95825 period_ns=1.25 setup_slack_ns=0.060989 hold_slack_ns=0.012623

The sign-off run took 7 min 21 s with the layout, the tree and the
synthesis. ``equiv`` proved all 340 outputs and 3,939 registers against the
patched netlist, and ``rtl`` against the patched RTL. ``drc`` counted 12,450
stock markers and nothing beyond them. The same layout against the
project's own RTL fails as it must, at the changed bit alone:

::

   FAIL  rtl          5 of 6 items passed, 30 s
           fail outputs: 1 of 340 outputs differ from the RTL: rb_rdata[31]

.. list-table::
   :header-rows: 1

   * - figure
     - buffer test layout
     - counter bit layout
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 4
     - 3
   * - setup at SS, hold at FF, whole slice
     - +61.0 ps, +12.6 ps
     - +61.0 ps, +12.6 ps
   * - ``rb_rdata[31]`` setup at SS, hold at FF
     - +160.4 ps, +37.5 ps
     - +128.9 ps, +51.3 ps
   * - wire length, vias
     - 95,808 um, 131,964
     - 95,825 um, 131,959

The ``rb_rdata[31]`` figures are from the slack check's sta.tsv of each run.
The buffer test leaves that port as the release has it.

To see that the patched cases are needed, the bench was also run once
on the patched RTL with the project's own cases, from a copy of the
stage's tree with tests/cases taken from the project (``signoff run
build/eco_metal/riu_slice_func/riu_slice_func.toml --only bench``). 11 of
the 12 runs failed on a counter read, for example:

::

   fail run/test=workload: BENCH FAIL, after: ERROR cycle 7788: register 0100 read 80000015, expected 00000015

Bad inputs
----------

Each check written for this stage was seen to fail on a bad input:

::

   eco-figures-bad-input: a run without drc was rejected
   eco-metal-func: tests/eco_metal/bench_change.patch refused, tests/eco_metal/bench_change.patch changes tb/riu_tb.sv, outside rtl, model, tests/cases
   eco-metal-func: tests/eco_metal/stale.patch refused, tests/eco_metal/stale.patch does not apply
   eco-metal-func-unpatched-bad-input: the level's own layout was rejected

The last runs the unpatched test on the release layout, whose ``rtl``
passes (340 of 340 outputs), so the test fails. ``signoff lock`` passed
after these changes, and no locked file was touched.

Buffer test on the top
----------------------

The top's test change (eco/riu_top_buffer.txt) names ``_07208_``, the output
of ``u_flit_merge.g_fifo[0].occupied[3]``, which ``make eco-net-query-top``
lists first on release 1.6's netlist (920 ps of setup slack, 36 ps of hold,
9 um from group 17). The stage took ``spare_g17_inv_a`` and ``_inv_b``, 8.4
and 10.2 um away, and routed 4 nets again. Both refusals were shown on the
same layout. Command, in the working build of e9ac823's layout::

   make eco-metal-top eco-metal-top-refusals
   make eco-metal-signoff-top ECO_METAL_CHECKS=frozen,equiv,rtl,slack,routing,drc,lvs SIGNOFF_JOBS=4

::

   PASS  frozen       3 of 3 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  routing      6 of 6 items passed, 220 s
   PASS  rtl          7 of 7 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  drc          3 of 3 items passed, 1786 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4
   setup_slack_ns 0.110941, hold_slack_ns 0.021481

   eco-metal: tests/eco_metal/top_beyond_reach.txt refused, no free spare of the function xnor2 within 30 um
   eco-metal: tests/eco_metal/no_net.txt refused, net _9999999_ does not exist

Not checked
-----------

The functional change was not run through ``gatesim``,
``coverage``, ``mutants``, ``crossings``, power, IR drop or the rest of
sign-off, and the slice's new views and the top's run with them were not
made. The release run of ``make signoff`` (runs/release_1.6.txt) runs every test of this record again.
