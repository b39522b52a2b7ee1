Closure: global-route overflow, the thinnest flat path and slice input hold
===========================================================================

This record starts from the layout of commit 9e6106b (``top_final.rst``),
on the RTL frozen at 0f7e36a. Layout runs were made on 2026-12-23 at four
threads for the flow (eight for the slice's late stages) and six to eight
for sign-off. The final layout is that of commit 4f7030c.

Slice overflow
--------------

The slice's global route ended with one edge one track over, on M4 at
x = 57.0 um, y = 79.2 um, where the gcell edge had a capacity of two
tracks::

    violation type: Vertical congestion
        srcs: net:_03535_ net:_08661_ net:net469
        comment: capacity:2 usage:3 congestion:1
        bbox = (57.0000, 79.2300) - (57.5700, 79.8000) on Layer -

The edge lies under the VDD strap at x = 57.50 to 57.91 um. The stacks from
the rails to the 0.408 um M5 straps landed on M3 and M4 at every rail, as
wide as the strap. On M3 the landings closed every track under the strap,
and on M4 they stood off the track grid, so each closed two tracks. With the
landings on the track grid alone, the overflow moved to M3 beside the same
strap (capacity one track at x = 57.0 um, y = 39.9 um). With one cut column
on the grid (``flow/riu_slice/pdn.tcl``), M3 has 293,895 gcell tracks
instead of 243,029 and the global route ends with no edge over capacity.
The slice's drop rose from 0.12% to 0.23%, against its 1%.

The slice's guard (``riu_require_no_overflow`` in
``flow/common/guards.tcl``) now stops the flow on any edge over capacity. It
stopped the first of the two runs above on its one edge.

Top overflow
------------

On 9e6106b the top's global route left three edges one track over, at
x = 144.8, 198.9 and 198.4 um in the spine channel, each beside a spine M5
strap pair, and the guard let up to ten through. To find the cause, the
router's gcell usage was read on the horizontal layers after a global route
of the new floorplan. In the channel, M2, M4 and M6 together used 31 to 35
of their 35 or 36 tracks a gcell from x = 80 um to the leg. Over the slices,
away from the channel, M2 and M4 are closed by the slices and M6 used none
to three of its eight or nine tracks. Of the nets, 925 cross the channel's
mouth between x = 190 and 200 um, 630 of them slice outputs on their way to
the merge FIFO in the leg.

The strap pairs were moved to a pitch of 21.6 um, with none between x = 189
and 210 um, where the channel's traffic turns into the leg, and their rail
stacks land on the track grid. The table lists every change tried. Each row
is a whole run from the floorplan, or a global route from the same clock
tree database where marked.

.. list-table::
   :header-rows: 1

   * - change
     - edges over after repair
     - after a full route again
   * - 9e6106b as it was
     - 3
     - not run (guard allowed 10)
   * - strap pairs 21.6 um apart, one at the mouth (x = 199.3 um)
     - 50
     - 33
   * - strap pairs 21.6 um apart, none at the mouth, landings on the track grid (kept)
     - 1
     - 5
   * - the same, and the M5 to M8 stacks on the track grid
     - 3
     - 9
   * - the same, and one cut in the slices' stacks
     - 7
     - 7
   * - placement density 0.45 (from 0.55)
     - 2
     - 4
   * - placement density 0.40
     - 1
     - 1
   * - partial placement blockage (20%) over the last 14 um of the channel
     - 63
     - 1
   * - soft placement blockage there
     - the clock tree step stopped
     -
   * - no M2 rails in the spine, M1 rails stacked to M5
     - 3
     - 9
   * - global-route reserve on M2 and M3 of 20% (from 25%), same clock tree
     - 6
     - 2
   * - reserve on M4 to M7 of 5% (from 10%), same clock tree
     - 20
     - 1
   * - 150 rounds for the second route, same clock tree
     - 1
     - 5
   * - no priority for critical nets in the second route, same clock tree
     - 1
     - 1
   * - no reserve on M6 and M7 over the slices, same clock tree
     - 348
     - 222
   * - channel one row step taller (22.68 um, die 265.2 x 302.4 um)
     - 31
     - 34
   * - FIFO entries of ``u_slice2`` and ``u_slice3`` in the leg's lower half
     - 2,664
     - 2,546

None reached zero. The taller channel, which the outline's goal would have
allowed, moved the crowding to the notch's corner, and the fenced FIFO
entries crowded their region's edge. What limits the top is the traffic
through the channel's mouth, where 925 nets meet a channel whose horizontal
tracks are all but full. A floorplan that takes the lower slices' flit buses
to the leg over ``u_slice3`` with their FIFO entries spread along the leg,
or a leg that meets the channel over more of its height, would be the next
thing to try.

The top's guard therefore still lets a few edges through: at most three, by
one track each, and it routes again from scratch only when more are left.
The final layout's global route ends with one edge one track over, and
detailed routing ends with no violation. This item is open.

The thinnest flat path
----------------------

Flat timing on 9e6106b gave +3.95 ps at SS on ``wr0_data[17]`` to
``u_ingress.slot_slice[5]``, against +23.9 ps in the top's own sign-off.
The flat run counts the port budget from the mean of both levels, whose
reference register is clocked 20 ps after the top's own at SS. The path::

    970.1 v input external delay   (470.1 ps reference + 500 ps budget)
     41.2 hold4937/Y (BUFx4)  ... six hold buffers ...  30.2 hold6953/Y (BUFx2)  1185.4
     45.4 input223/Y (BUFx2)                                                    1230.8
     78.6 _22506_/SN (FAx1)  65.9 _22508_/Y (XOR2x2)  62.7 _22513_/SN (FAx1)     1437.9
     43.5 rebuffer2661  37.6 hold7977  57.0 _22519_/Y (OA33x2)  15.8 INVx1      1591.9
    415.5 capture clock at the ingress register, -40.0 uncertainty, -29.7 setup  1595.8

Six hold buffers, 213 ps at SS, stood on the port's own net ahead of the
input buffer, so they slowed every path from the port, the long ones through
the ingress hash too. Those paths had 94 ps of hold to spare at FF in flat
timing and 75 ps in the top's own. Hold repair had put them there because
the short paths to ``slot_page`` wanted delay, and the port's net, with one
load, was the first place that all of them shared.

Three causes were weighed: the wire from the west pins and the input buffer
(46 ps together), the hash depth (207 ps over three gates, which the RTL
would have to change) and the ingress registers' clock arrival, 55 ps before
the flat reference. The hold buffers were the largest share, and the fix was
to keep hold repair off the input ports' nets (``set_dont_touch`` in
``flow/riu_top/post_cts.tcl``), so that it buffers behind the input buffer.
Repair still put most of a chain behind the buffer, before the first fanout,
but the worst flat path now has +40.9 ps, on ``wr0_data[37]``. Every flat
figure below is from ``make check-targets`` on the layout of 4f7030c:

.. list-table::
   :header-rows: 1

   * - flat timing
     - 9e6106b
     - 4f7030c
   * - setup at SS, functional
     - +3.95 ps (``wr0_data[17]``)
     - +40.9 ps (``wr0_data[37]``)
   * - hold at FF, functional
     - +18.2 ps
     - +16.7 ps (in ``u_slice0``, to an SRAM)
   * - setup at SS, shift mode
     - not recorded
     - +83.7 ps (scan), +515.4 ps (functional)

Hold at the slice inputs
------------------------

The slice signs off with little hold at FF on its inputs, and flat timing
reads hold 4 to 6 ps worse inside a block than alone. The least flat hold
margin at FF through each placement's inputs, from ``make check-targets``
(``build/flat_timing/riu_top.func.FF/summary.tsv``, the ``boundary`` rows):

.. list-table::
   :header-rows: 1

   * - placement
     - 9e6106b
     - 4f7030c
   * - ``u_slice0``
     - +56.3 ps
     - +57.0 ps
   * - ``u_slice1``
     - +46.7 ps
     - +51.7 ps
   * - ``u_slice2``
     - +66.0 ps
     - +64.7 ps
   * - ``u_slice3``
     - +58.9 ps
     - +54.8 ps

None misses, so the slice was not repaired for it. On the new slice layout
its own sign-off reads +11.1 ps at FF.

A new miss: the slices' output hold budget
------------------------------------------

The same ``make check-targets`` fails one of its twelve checks::

    FAIL port_budgets func SS u_slice0: least margin, ps: input setup 48.5 (scan_in[2]); input hold 113.6
      (rst_n); output setup 34.4 (scan_out[0]); output hold -34.8 (flit_data[47])

On 9e6106b the least margin was +3.3 ps. Now 69 ``flit_data`` outputs of
``u_slice0``, ``u_slice1`` and ``u_slice3`` miss, by up to 34.8 ps. The
merge FIFO's entries capture them, and the balance aims the entries' clock
gates 35 ps ahead of the slices' latest register (``RIU_MERGE_FIFO_LEAD``).
The new slice views put that register 3.4 ps later, and the routed spine's
clock came out later than the clock tree step's estimate, so the entries are
clocked up to 35 ps after the slice's budget allows. Flat hold on these paths
still passes (+16.7 ps at FF is the least of the whole unit), and both
levels' own sign-off runs time the slice ports on their own budgets, so only
this check sees it. A trial with a lead of 70 ps left setup short after the
clock tree (-40.9 ps on ``u_flit_merge.g_fifo[1].read_pointer[3]`` to
``sent_sharers[3]`` and -67.0 ps from ``u_slice0/scan_out[0]`` to its port,
both at SS), because the FIFO holds most of the spine's registers and so
moves the top's mean clock arrival, and its global route ended five edges
over. The miss stays open. A lead aimed at the FIFO's write side alone, or a
budget for the slice outputs counted from the FIFO's own arrival, would be
the next step.

Sign-off
--------

(The cause of the M4.W.3 markers given in this section was wrong; the
next section has the cause that was found.)

Both levels were run through sign-off on commit 4f7030c. The slice passes
in a run of its own with ``--record`` (``signoff_riu_slice.txt``: setup
+64.4 ps at SS, hold +11.1 ps at FF, drop 0.23%, goals met) and again in the
release run. The top was run once, in the release run from a fresh clone
(``release_1.0.txt``), and fails on DRC: 3,307 markers of M4.W.3 over the
slices, from the rail stacks' on-grid landings on M4, where two vias'
landings merge into one shape twice the minimum width. The slice's own run
does not judge that rule. Apart from that and its record, the top passes
every check: setup +56.3 ps at SS, hold +10.6 ps at FF, drop 1.68% on
``VSS``, 107.6 mW, die area 79,638.1 um2 within its goal. The next step is
to drop ``-ongrid`` and keep the single cut column. A trial of that after
the release run (both levels' ``pdn.tcl`` without ``-ongrid``, not
committed) gave the slice a global route with no edge over capacity, and the
top one with 59 edges over after repair and 14 after routing again, which
the top's guard stops.

Second pass: DRC, the output hold budget and a routed hold repair
=================================================================

This pass starts from 4f7030c and ends on commit ccac4e4. Layout runs were
made on 2026-12-23 at four threads, sign-off at six (slice) and eight (top).

The M4.W.3 markers
------------------

The 3,307 markers of the release run all lie on one shape: the M4 landing
of the via ``VIA45_1_7_58_58``, 0.408 by 0.096 um, where a slice's M5
supply strap crosses an SRAM's M4 supply pin (3,465 in each slice). The
marker is the landing's side, 0.096 um long, an even multiple of M4's
minimum width. In the slice's own run the SRAM is a black box taken as its
LEF pins, and the pin covers the landing; at the top the SRAM is not placed
at this level, so the landing stands alone. The on-grid rail stacks were not
the cause. Until d89f075 the core grid's stacks made a via of the same name
with a landing one minimum width tall, and the SRAM connection took that
definition; once those stacks had one cut column, the SRAM connection made
its own, filling the whole crossing. ``flow/riu_slice/post_pdn.tcl`` now
replaces each such via with a copy whose M4 landing is one minimum width
tall on the same cuts. The slice's layout is otherwise the same, and its
sign-off figures are unchanged (``signoff_riu_slice.txt``). The top's
sign-off of cf35669 passed ``drc`` (``signoff_riu_top.txt``).

The slices' output hold budget
------------------------------

The clock groups of the spine are balanced by pads of about 30 ps at SS
each. A group took pads until it was within half a pad of its aim, so it
could end up to 15 ps late, and the routed clock added up to 25 ps more than
the clock tree step's estimate. The merge FIFO's entry
``g_fifo[0].g_entry[5]`` went from 436.4 ps to 467.7 ps with one pad, 20.8
ps past its aim of 446.9 ps, and its latest register came out at 519.9 ps
after routing, 70 ps after the slices' mean. ``flow/riu_top/post_cts.tcl``
now pads a group only while the last pad's step keeps it within 5 ps of its
aim. On cf35669 the FIFO entries end between 424.4 and 456.5 ps at the clock
tree step, and in flat timing (``make check-targets``) every slice output
is within its budget of 35 ps, the least by +2.6 ps (``u_slice1``
``flit_data[25]`` at SS), where 4f7030c missed by 34.8 ps. Skew over both
levels fell from 85.0 to 79.6 ps. A budget of 60 ps for the slice outputs
was tried first with the same balance: it also passed, but took 3,318 more
hold buffers in the slices and 56.7% slice utilization, and 35 ps was kept.

A routed hold repair
--------------------

The top's sign-off of cf35669 (``--record``) failed only ``slack``: hold at
FF was -1.3 ps from ``scan_in[78]`` to the scan input of
``u_flit_merge.g_fifo[3].g_entry[2].stored[195]``, where the flow's own
report on its extracted wires read +7.3 ps. Setup was +82.7 ps and DRC
passed. ``flow/riu_top/post_detail_route.tcl`` now repairs hold once more
on the extracted wires after detailed routing, with 20 ps in hand, and
routes only the changed nets again. It found 39 endpoints under the margin,
all scan inputs, and added 997 hold buffers (58 um2); detailed routing
ended with no violation, and the flow's least hold at FF rose to +22.7 ps
on scan and +33.3 ps functional.

Global route
------------

The top's global route ends with two gcell edges one track over on ccac4e4,
at x = 123.1 um in the channel and over ``u_slice3``'s top edge at x = 124.8
um, both beside a spine M5 strap pair or a slice stack. Three more changes
were tried, each a whole run:

.. list-table::
   :header-rows: 1

   * - change (on cf35669 unless noted)
     - edges over after repair
     - after a full route again
   * - the balance above, as kept
     - 2
     - not run (within the guard's 3)
   * - the spine's rail stacks of one cut column (on the first form of the
       balance, which held only the FIFO entries to their aim, and a 60 ps
       output budget)
     - 2
     - not run
   * - no non-default rule on the tree builder's clock nets
     - 43
     - 6
   * - both of the above
     - 34
     - 1
   * - spine strap pairs 21.66 um apart (38 gcells), each pair inside one
       gcell column, so that no pair straddles a gcell edge (after the
       release, on 263a8b8)
     - 5 at the first route; the step then stopped on a detailed placement
       check after repair
     - not run

None reached zero, and the guard still lets up to three edges of one track
through. This item stays open.

Flat figures on ccac4e4
-----------------------

``make check-targets`` on the layout of ccac4e4 passes all twelve checks:

.. list-table::
   :header-rows: 1

   * - flat timing
     - 4f7030c
     - ccac4e4
   * - setup at SS, functional
     - +40.9 ps (``wr0_data[37]``)
     - +52.7 ps (``wr1_data[16]`` into ``u_ingress.slot_slice[15]``)
   * - hold at FF, functional
     - +16.7 ps
     - +16.7 ps (in ``u_slice1``, to an SRAM)
   * - hold at FF, scan
     - not recorded
     - +13.6 ps (in ``u_slice2``)
   * - slice output hold budget, least margin at SS
     - -34.8 ps
     - +2.6 ps (``u_slice1`` ``flit_data[25]``)
   * - insertion and skew over both levels, SS
     - 519.9 and 85.0 ps
     - 502.3 and 79.6 ps
   * - hold buffers, both levels
     - 5.0% of cell area
     - 5.5%

The least flat hold margin at FF through each placement's inputs on
ccac4e4: ``u_slice0`` +47.2 ps, ``u_slice1`` +51.5 ps, ``u_slice2`` +54.5
ps, ``u_slice3`` +55.3 ps. None misses, so the slice was not repaired.

Third pass: zero overflow at the top
====================================

This pass starts from ccac4e4 and ends on commit 2290dac. Runs were made on
2026-12-23 at four threads. Trials marked *first route* are global routes
of the clock-tree database of ccac4e4 in a scratch session, without the
repair that follows; the others are whole runs of the top from the
floorplan or the clock tree, with the guard at zero so that they route
again from scratch before stopping.

Where the tracks go
-------------------

In a first route of ccac4e4, the horizontal tracks that cross one gcell
column of the channel (y = 139.3 to 159.8 um, 36 gcells) were counted per
layer. The column is used to 94 to 99% from x = 80 um to the leg, on every
horizontal layer, while M6 over ``u_slice3`` (y = 2.2 to 139.3 um) is used
to 17 to 47% at the same columns:

.. list-table::
   :header-rows: 1

   * - x (um)
     - M2 in the channel
     - M4 in the channel
     - M6 in the channel
     - M6 over ``u_slice3``
   * - 60.0
     - 458 of 547
     - 335 of 439
     - 234 of 330
     - 279 of 2,155
   * - 123.3
     - 545 of 547
     - 438 of 439
     - 325 of 330
     - 605 of 2,155
   * - 150.0
     - 524 of 547
     - 414 of 439
     - 304 of 330
     - 595 of 2,155
   * - 188.3
     - 546 of 547
     - 439 of 439
     - 321 of 330
     - 1,023 of 2,155
   * - 199.0 (the leg)
     - 505 of 547
     - 396 of 439
     - 289 of 330
     - 572 of 2,155

Of the 792 nets whose route crossed x = 123.3 um in the channel, 109 have a
slice pin. Most of the others are the same buses between the repeaters that
repair put along the channel (the slices' flit buses and the ingress buses
to the east slices), the outputs of FIFO entries that the placer put in the
channel, the read multiplexers behind them, and 39 clock nets. A quarter of
the cell area of the FIFOs of ``u_slice0`` to ``u_slice2`` (about 150 um2
each) stands in the channel; the rest, and the FIFO of ``u_slice3``, stand
in the leg's upper half. The leg below y = 60 um holds under 50 um2 of
cells per 20 um band of 1,288 um2.

Trials
------

.. list-table::
   :header-rows: 1

   * - change
     - edges over after repair
     - after a full route again
   * - ccac4e4 with the guard at zero (whole run)
     - 2
     - 2
   * - the 820 nets with a slice pin and over 40 um long kept to M6 and M7
       (first route)
     - 2
     - not run
   * - every signal net over 15, 20, 30, 40, 60 or 100 um long kept to M6 and
       M7, M5 to M7 or M4 to M7 (eight first routes)
     - 1 to 10
     - not run
   * - the 2,973 nets over 30 um kept to M5 to M7 (whole run)
     - 1
     - 1
   * - every merge FIFO cell held to the leg by a placement region (whole
       run)
     - not reached: the first route ended 1.09 million tracks over
     -
   * - placement density 0.40 (whole run)
     - 5
     - 3
   * - density 0.40 and the long nets on M4 to M7 (whole run)
     - 2
     - 2
   * - density 0.45 and the long nets on M5 to M7 (whole run)
     - 1
     - 1
   * - repair on the global route that moves no placed cell (kept)
     - 0
     - not needed

Keeping long nets on the upper layers took the channel's M2 at x = 123.3 um
from 99% to 88 to 91%, but the edges over capacity moved onto M7 just
inside ``u_slice3``'s top edge (y = 136.2 to 139.1 um, x = 150 to 191 um),
where nets leave the channel to reach the leg over the slice, and to the
notch's corner. The placement region packed all the FIFOs against the leg's
corner at the channel's mouth (3,176% of what detailed routing can fill
there). Lower densities moved the edges without removing them.

The kept change
---------------

On ccac4e4 the first route already ended with no edge over capacity, after
22 of its 30 rounds. The timing repair that follows takes setup at SS from
-155.1 to +20 ps against its 25 ps aim by sizing cells, and adds about 1,300
hold buffers; it had also moved cells for shorter wires, and the route after
repair then ended two edges over. The repair on the global route now moves
no placed cell for shorter wires (``riu_repair_timing_in_place``,
``tools/layout_hooks.tcl``), and the guard allows no edge over capacity
(``flow/riu_top/post_global_route.tcl``). The router still moves two
buffers next to the slices' pins and routes again around them; the route
after repair ends with no edge over capacity, and detailed routing with no
violation. On bdaa9e3 the flow's own setup slack after routing went from
+59.1 to +43.3 ps at SS (``wr1_data[16]`` into ``u_ingress.slot_slice[15]``).

The top's sign-off of bdaa9e3 (``--record``; setup +61.8 ps, hold +21.5 ps)
passed every check but ``electrical``: one pin over the 320 ps slew limit at every corner,
``rebuffer3931/A`` at 375.1 ps at SS. Its net ran some 300 um from a BUFx16f
at the channel's west end (x = 47.5 um) along the channel and down the leg
to its south end. The routed slew repair had met it before the routed hold
repair, and the hold buffers' routes lengthened it. The repair that had
moved cells for shorter wires had placed the buffers of that chain apart;
without it the chain kept a 300 um hop. ``flow/riu_top/post_detail_route.tcl``
now checks slew after the routed hold repair, and a net whose driver is
already the largest buffer gets a second buffer halfway along its path
(``slew_split``, placed at x = 196.8 um, y = 151.9 um at the leg's mouth).
In a trial of this change the flow's final report had no slew violation,
and its setup slack after routing was +53.7 ps at SS.

The margin is narrow: the channel's horizontal tracks stay 94 to 99% used,
and the route reaches zero at the end of its rounds. A later change to the
top's placement or clock tree may leave an edge over again; the guard then
stops the flow before detailed routing. The structural fixes seen here, a
FIFO placement that spreads down the leg without packing at the mouth and
wider pin rows on the slices' channel edges, are not made.

Flat figures on 2290dac
-----------------------

``make check-targets`` on the layout of 2290dac passes all twelve checks
(``check_targets.txt``): flat setup at SS +39.2 ps (``wr1_data[16]`` into
``u_ingress.slot_slice[14]``), flat hold at FF +16.7 ps functional and
+13.6 ps on scan, insertion 502.4 ps and skew 80.6 ps over both levels,
tap-to-tap skew 1.4 ps, hold buffers 5.5% of cell area, and the slices'
output hold budget met by +3.6 ps at the least (``u_slice1``
``flit_data[25]`` at SS). The least flat hold margin at FF through each
placement's inputs: ``u_slice0`` +49.9 ps, ``u_slice1`` +52.7 ps,
``u_slice2`` +53.7 ps, ``u_slice3`` +55.2 ps. The top's sign-off of 2290dac
passed with setup +71.0 ps and hold +21.5 ps (``signoff_riu_top.txt``), and
the release run of 6c904de repeated both levels' passes from a fresh clone
(``release_1.1.txt``).


Fourth pass: room in the channel, the output hold budget, shift timing
======================================================================

This pass starts from the layout of 2290dac and ends on commit 9f7f106 (the
layout; the records are on 7c63aec, whose changes leave the layout as it
is). Runs were made on 2026-12-24 at four threads for the flow, on the RTL
frozen at 0f7e36a.

The channel, measured
---------------------

``flow/riu_top/channel_tracks.tcl`` now writes the router's capacity and
usage of M2, M4 and M6 for every gcell column of the channel, summed over the
gcell rows between the slice rows, after the first global route and after
the repair that follows it (``grt_channel_tracks.tsv`` in the top's
reports). The router counts its reserve of each layer (25% on M2, 10% on M4
and M6) as used. ``scripts/channel_tracks.py`` makes the table below from
those files and fails when a column of the last run is over 90%
(``make channel-tracks``), or on a file it cannot read
(``make channel-tracks-bad-input``, in CI). 2290dac was measured by running
its flow again with only the measurement added; its global route came out
the same as before. The files are in ``channel_tracks/``. Each cell is the
most used column in that band of x:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 2290dac first route M2
     - 2290dac first route M4
     - 2290dac first route M6
     - 2290dac after repair M2
     - 2290dac after repair M4
     - 2290dac after repair M6
     - 9f7f106 first route M2
     - 9f7f106 first route M4
     - 9f7f106 first route M6
     - 9f7f106 after repair M2
     - 9f7f106 after repair M4
     - 9f7f106 after repair M6
   * - 0 to 20
     - 45%
     - 42%
     - 36%
     - 46%
     - 42%
     - 35%
     - 45%
     - 41%
     - 36%
     - 45%
     - 41%
     - 36%
   * - 20 to 40
     - 66%
     - 59%
     - 50%
     - 66%
     - 59%
     - 50%
     - 61%
     - 55%
     - 46%
     - 61%
     - 54%
     - 47%
   * - 40 to 60
     - 84%
     - 81%
     - 78%
     - 84%
     - 81%
     - 78%
     - 83%
     - 84%
     - 82%
     - 84%
     - 84%
     - 81%
   * - 60 to 80
     - 96%
     - 96%
     - 94%
     - 96%
     - 96%
     - 94%
     - 86%
     - 81%
     - 83%
     - 87%
     - 81%
     - 83%
   * - 80 to 100
     - 99%
     - 98%
     - 95%
     - 99%
     - 98%
     - 96%
     - 80%
     - 77%
     - 79%
     - 80%
     - 77%
     - 78%
   * - 100 to 120
     - 99%
     - 99%
     - 98%
     - 100%
     - 99%
     - 98%
     - 80%
     - 80%
     - 80%
     - 82%
     - 79%
     - 81%
   * - 120 to 140
     - 100%
     - 100%
     - 99%
     - 100%
     - 100%
     - 100%
     - 79%
     - 75%
     - 75%
     - 79%
     - 76%
     - 75%
   * - 140 to 160
     - 98%
     - 99%
     - 96%
     - 99%
     - 99%
     - 97%
     - 74%
     - 68%
     - 75%
     - 74%
     - 68%
     - 75%
   * - 160 to 180
     - 99%
     - 100%
     - 96%
     - 100%
     - 99%
     - 98%
     - 76%
     - 72%
     - 88%
     - 77%
     - 74%
     - 88%
   * - 180 to 200
     - 100%
     - 100%
     - 97%
     - 100%
     - 100%
     - 100%
     - 71%
     - 65%
     - 83%
     - 73%
     - 64%
     - 83%

::

    2290dac after repair M2: most used column at x = 123.12 um, 100.0% (532 of 532 tracks), 226 of 344 columns over 90%
    9f7f106 after repair M2: most used column at x = 73.53 um, 87.2% (464 of 532 tracks), 0 of 344 columns over 90%
    9f7f106 after repair M6: most used column at x = 166.44 um, 88.2% (283 of 321 tracks), 0 of 344 columns over 90%
    PASS channel_tracks: 9f7f106 at most 90% in every column

Where the tracks went
---------------------

Of the 804 nets that crossed x = 130 um in the channel on a trial with the
new FIFO placement, 411 were the flit buses of ``u_slice0`` and ``u_slice2``
and 62 the fence data. The buses stayed in the channel even with their FIFOs
placed far down the leg, because repair had buffered each bit two or three
times, and a repeater can only stand in the channel: the route follows its
repeaters. So the fix has three parts.

- ``flow/riu_top/fifo_bands.tcl`` places each FIFO's 1,518 entry registers
  in a band of its own across the leg, two bits (twelve registers) a row,
  before global placement, and holds them there while the placer puts the
  rest around them. The bands are stacked by bus length: ``u_slice0`` and
  ``u_slice2``, whose buses cross 140 um to the leg, nearest the mouth, and
  ``u_slice1`` and ``u_slice3``, 40 um from it, lower down. An 8 um strip
  along the leg's west edge is left to the repeaters that run the length of
  the leg.
- ``flow/riu_top/bus_drivers.tcl`` gives each of the 1,012 stored flit bits
  one BUFx12f beside its slice pin and keeps the net from there to the band
  from repair (``set_dont_touch``), so it has no repeater.
- ``flow/riu_top/pre_global_route.tcl`` keeps those nets to M6 and M7. On
  M2 and M4 the longest reached 414 ps of slew; M6 has a quarter of M2's
  resistance and over the slices is used to 11 to 37%.

The picture (``top_routed.png``) shows the result: the west slices' buses
(M7 in pink, M6 in blue) leave the channel over ``u_slice2`` and
``u_slice3`` and enter the leg along its west edge, at their bands.

Trials
------

Each row is a whole run of the top from its placement on the layout of
2290dac with the changes named, cumulative until the row marked *kept*.

.. list-table::
   :header-rows: 1

   * - change
     - global route after repair
     - result
   * - FIFO bands, three bits a row, ordered ``u_slice1``, ``u_slice3``,
       ``u_slice0``, ``u_slice2`` from the mouth down
     - 1 edge over
     - the buses still ran along the channel between their repeaters
       (channel 99% used)
   * - the same, with an extra reserve of 10% on the channel's layers
       (``set_global_routing_region_adjustment``)
     - 44 edges over
     - the router counts the reserve as used, so no column can read under
       100%; dropped
   * - bus drivers inserted after global placement
     - 1 edge over
     - the placer's timing-driven buffers were already on the nets
   * - bus drivers inserted before the main global placement
     - 1 edge over (M6 over ``u_slice3``, beside the bands)
     - channel at most 85%; the bands packed the buses' arrival at the leg
   * - two bits a row (taller bands)
     - none
     - bus nets to the lowest band reached 438 ps of slew (about 300 um)
   * - bands ordered by bus length
     - none
     - ``u_slice0``'s bus routed along the channel on M2 and M4, 414 ps
   * - bus nets kept to M6 and M7
     - none
     - slew met; flow setup +41.1 ps at SS
   * - repair on the global route moving cells again, setup margin 80 ps,
       routed Vt swap
     - none
     - setup +56.3 ps in sign-off; ``make check-targets`` failed
       ``port_budgets``: ``u_slice0`` input setup -27.9 ps on ``scan_in[7]``,
       and the least output hold margin was +3.8 ps (``u_slice3``
       ``dir_entry[11]``)
   * - repair priced for slack (``riu_repair_for_slack``), the flow SDC's
       scan ports tightened to the slices' budgets, spine groups aimed 15 ps
       early
     - none
     - check-targets 12 of 12, flat setup +24.2 ps, sign-off setup +53.0 ps
       (``wr1_data`` into the ingress, behind six hold buffers); one bus net
       at 328.6 ps of slew
   * - the same with the scan ends kept to M4 to M7
     - none
     - sign-off setup +83.6 ps; 71 slew misses on bus nets
   * - the same with an 8 um strip left along the leg's west edge (*kept*)
     - none
     - sign-off setup +107.5 ps, flat setup +78.2 ps, check-targets 12 of 12;
       four bus nets over the slew limit
   * - a bus net over the limit after routing is split once, as other nets
       already were (kept)
     - none
     - see below
   * - FIFO lead 60 ps and spine lead 10 ps, BUFx16f drivers, no strip
     - none
     - flow setup +18.8 ps, 12 bus nets still over the slew limit; dropped
   * - the same with the strip
     - none
     - flow setup +61.0 ps, slew met; below the kept layout, dropped

The strip along the leg's west edge is what brought setup back, though why
it moved the ingress's paths by 50 ps was not traced. Without it the bands
filled the leg from edge to edge, and the scan chain ends between the leg's
south edge and ``u_slice0`` ran as ten BUFx3 on the leg's boundary (370 ps).
In the run just before it, the worst path, ``wr1_data[20]`` into
``u_ingress.slot_slice[15]``, carried six hold buffers (about 230 ps at SS).

The output hold budget
----------------------

On 2290dac the least margin, ``u_slice1`` ``flit_data[25]`` at SS, was
captured by an entry of ``u_slice1``'s FIFO that stood at the channel's
mouth, some 30 um of wire from the pin, with its clock group aimed 35 ps
before the slices' register mean (``RIU_MERGE_FIFO_LEAD``) and landed within
5 ps of that aim. The short wire gave the path almost no delay of its own,
so the margin was what the aim left. In the bands the same bus runs some
140 um over ``u_slice3`` without a repeater, and the least flit margin at
each placement is now +89.3, +67.1, +76.7 and +66.1 ps at SS (``u_slice0``
to ``u_slice3``) and +85.8 ps or more at FF.

With the FIFOs far down the leg, every flit output holds by 77 ps or more
(SS) and the least margin moved to the register unit's captures of
``dir_entry`` and ``rb_rdata``, which stand beside the east slices' pins:
``u_slice3`` ``dir_entry[11]`` had +3.8 ps at SS. The spine's own clock
groups now aim 15 ps before the slices' register mean
(``RIU_SPINE_LEAD`` in ``flow/riu_top/config.mk``), as the FIFO's groups aim
35 ps before it. That costs the ingress's input paths about 13 ps of setup,
which the leg's strip gave back. The least margin at every placement, in
both modes at SS and FF, is now +28.7 ps (``u_slice3`` ``dir_entry[22]`` at
SS; ``check_targets.txt``). Hold buffers over both levels went from 10,095
(790.9 um2, 5.5% of cell area) on 2290dac to 9,422 (732.0 um2, 5.1%). The
flow still reads these paths with
over 100 ps of hold at SS, because the slice's timing view gives its real
clock-to-output, not its budget, so the budget is checked in flat timing
only (``make check-targets``).

The repair on the global route
------------------------------

The repair on the global route is the plain ``repair_timing`` again, moving
cells for shorter wires. With the channel at most 88% used the route after
it ends with no edge over capacity, as the first route does; the guard is
still at zero.

Routing time
------------

Each incremental detailed route after the routed hold and slew repairs now
takes 5 to 8 minutes at four threads, against under a minute before: the
router spends it on the over-slice bus nets around the slices' blockages. The
top's flow from placement to GDS took 33.5 minutes.
