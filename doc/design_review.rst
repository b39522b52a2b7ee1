Design review
=============

The architecture plan was reviewed before design work by readers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case. The plan was then fixed. Rows DR-1
to DR-16 are that review's findings, and rows R2-1 to R2-3 come from a second
reading of the fixed plan.

Bench entries are ``+test=NAME`` runs of tb/riu_tb.sv, named with the
``CHECK`` label that the run prints as it starts the section. The sign-off
command's bench check runs all of them, and in the sign-off of ``riu_top`` at
commit 2290dac every run passed (runs/signoff_riu_top.txt). A Murphi switch
puts a fault back into one of the two models (model/findings.rst). ``make
model`` checks both models as specified and ``make model-faults`` fails
unless every switch gives its counterexample. Both were last run as
model/README.rst records. A row that no test or run covers says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A directory load takes the slice's slot while a write waits in the
       slice's input register. The slice input cannot stall, so the next item
       overwrites the write and it is never logged.
     - serious
     - Directory loads and reads are items of the slice's stream, granted a
       slot by the ingress arbiter. The slice input never stalls.
     - ``+test=directory``, ``CHECK directory loads between saturating
       writes to one slice`` and ``CHECK a write directly behind a load of
       its page``
   * - DR-2
     - Epoch numbers come back every fourth fence. A filter entry inserted
       just after a fence marker's clear survives into epoch e+4, and a write
       to that page there is dropped as a repeat, so its sharers keep stale
       data.
     - serious
     - Filter entries carry a generation. A fence marker advances it at E2
       and clears all entries at E4.
     - ``+test=filter``, ``CHECK same page in epochs e and e+4``, ``CHECK a
       page after four generation steps`` and ``CHECK one page across two
       back-to-back generation steps``. The pipeline model with the switches
       ``FILTER_NOT_CLEARED`` and ``GENERATION_BITS: 1``
   * - DR-3
     - Page P is logged with sharers {1}. A directory load makes them {1, 5}.
       A second write to P in the same epoch matches the filter and is
       dropped, so GPU 5 is never invalidated.
     - serious
     - A directory write advances the generation and clears the filter at
       E4, as a fence marker does.
     - ``+test=filter``, ``CHECK a directory load that adds a sharer clears
       the filter``, ``CHECK a load between a missed write and a write of its
       page`` and ``CHECK write, load and write of one page back to back``.
       The pipeline model with the switches ``DIR_WRITE_KEEPS_FILTER`` and
       ``BYPASS_IGNORES_GENERATION``
   * - DR-4
     - The last flit of an epoch reaches the spine's FIFO and sets drain-done
       while ``flit_`` has no credits. With the count still zero, the fence
       completes before the flit is sent.
     - serious
     - Drain-done is set when the last flit leaves the ``flit_`` output
       register, in the cycle of its count update, or when a done marker is
       taken from the FIFO.
     - ``+test=fences``, ``CHECK last flit queued without credits holds the
       fence``. The message model with the switch ``DRAIN_DONE_ON_ENQUEUE``
   * - DR-5
     - 256 pages are logged with mask 0x0002, then a 257th with 0x0004. The
       invalidate-all carries only 0x0004, so GPU 1 keeps 256 stale pages.
     - serious
     - The epoch's sharer union takes every write's mask from the first
       write on, and the invalidate-all carries the union.
     - ``+test=overflow``, ``CHECK 256 pages then a 257th with another
       mask``. The pipeline model with the switch ``UNION_SKIPS_STORED``
   * - DR-6
     - A write that waits behind the other stream or a fence marker for its
       slice's slot takes 8 cycles to reach the write-set.
     - serious
     - No design change. The 7-cycle bound is specified for writes that do
       not wait for the slot. The figure for two writes offered to one
       slice in one cycle is reported; a write that waits longer has no
       bound.
     - ``+test=workload``, ``CHECK log latency at the LOGGED counter``, which
       prints the uncontended figure ``log_latency`` and, for two writes
       offered to one slice in one cycle, ``log_latency_contended``. The
       sign-off goal on ``bench_log_latency`` (at most 7,
       signoff/riu_top.limits.toml) fails a run above the bound.
   * - DR-7
     - The unit is reset with acknowledgments outstanding. They arrive after
       the sweep and name an epoch that is now empty, so the 15-bit count
       wraps and the epoch never retires, or a later fence completes early.
     - serious
     - The link controller shares the unit's reset and discards them
       (doc/integration.rst). An acknowledgment that would underflow a count,
       or names an epoch that is not closed, is dropped and sets a sticky bit
       in ``ERROR``.
     - ``+test=reset``, ``CHECK reset in mid-traffic``, ``CHECK stray
       acknowledgments after reset set the error``, ``CHECK fences are
       correct after reset`` and ``CHECK stray acknowledgment held through
       the sweep is dropped``. The message model with the switch
       ``LATE_STRAY_ACK``
   * - DR-8
     - The E1 path to the far slices (skid register, 19-input XOR fold,
       grant, steering and about 230 um of wire) comes to 864 ps with derates
       against the top's share of 850 ps.
     - serious
     - The page hash moves ahead of the skid register into E0, which has
       about 0.7 ns after its input delay.
     - Run records runs/top_place.rst (placed top at SS) and
       runs/flat_timing.rst (routed unit, flat across both levels), which
       list the worst E1 paths to the far slices. The sign-off slack check of
       ``riu_top`` times the path up to the slice pins on every layout.
   * - DR-9
     - Counted from the clock port, the ``reg_`` output register, clocked at
       about 440 ps, misses its 650 ps output delay by 52 ps. ``cmpl_`` had
       no edge and 250 um more wire.
     - serious
     - Port budgets count from the mean clock arrival at the registers, as
       the sign-off command does. ``cmpl_`` goes on the leg's south edge with
       its register beside the pins.
     - The sign-off checks ``sdc`` and ``slack`` of ``riu_top``, which hold
       the SDC to the budgets of signoff/riu_top.limits.toml and time every
       port path from the mean clock arrival, in both modes at SS, TT and FF
       (runs/signoff_riu_top.txt). No test checks that ``cmpl_`` is on the
       leg's south edge. scripts/floorplan_top.py places it there.
   * - DR-10
     - With one acknowledgment a cycle, each for one sharer, a flit with k
       sharers needs k cycles, so sustained flits drop to 1/k a cycle.
     - minor
     - The acknowledgment carries a count, subtracted in the same one-cycle
       update.
     - ``+test=workload``, ``CHECK flit rate with four slices draining``,
       with masks of one to four sharers and acknowledgments that carry
       counts. The sign-off goal on ``bench_flit_rate`` (at least 1.0,
       signoff/riu_top.limits.toml) fails a lower rate.
   * - DR-11
     - The completion was to carry the 64-bit fence payload and an overflow
       flag in 64 bits.
     - minor
     - Bits 62 to 0 return ``fence_data[62:0]``, bit 63 is the overflow flag
       and ``fence_data[63]`` is reserved.
     - ``+test=overflow``, ``CHECK 256 pages then a 257th with another
       mask`` (completion of the overflowed epoch) and ``CHECK reserved fence
       bit does not set the overflow bit``
   * - DR-12
     - Four credits against a five-cycle slice-to-spine credit loop. A slice
       draining alone sends 0.8 flit a cycle.
     - minor
     - FIFO depth and credits cover the loop plus one, six.
     - ``+test=workload``, ``CHECK one slice draining alone``, and
       ``+test=credits``, ``CHECK one slice fills its FIFO with flit credits
       at zero``. The message model with the switch ``FIFO_ONE_SHORT``
   * - DR-13
     - Retirement is in order, so a fence whose last acknowledgment came early
       waits for the fence ahead and completes after more than 5 cycles.
     - minor
     - The bound counts from the later of the fence's last acknowledgment and
       the completion of the fence ahead.
     - ``+test=fences``, ``CHECK one acknowledgment frees three fences``
   * - DR-14
     - Power and IR drop were planned at TT, while the targets stand at SS
       (0.63 V, 100 C), where the same drop is a larger share of the supply.
     - minor
     - Power and IR drop at SS in both limits files, with every SRAM counted
       active at 1.8 mW.
     - The sign-off checks ``power`` and ``ir`` of both levels, at SS as
       ``[power]`` sets in each limits file (runs/signoff_riu_slice.txt,
       runs/signoff_riu_top.txt)
   * - DR-15
     - Three 42 um SRAMs with their halos need about 130 um, the whole
       planned slice height.
     - minor
     - The SRAM columns set the core height (at least 132 um), and the width
       follows from 54% utilization.
     - ``make floorplan-check`` on the placed slice (utilization, SRAMs
       flush with the core's edges, halos clear) and the slice flow's macro
       guard, which stops the flow when an SRAM lies outside the core or
       overlaps another. scripts/floorplan.py stops when a column does not
       fit the core height.
   * - DR-16
     - With the rows mirrored about H/2, the spine channel straddles the
       notch's bottom edge and cannot run east into the leg.
     - minor
     - The notch's bottom edge is the spine channel's top edge, about 0.45 H
       below the top.
     - No test. scripts/floorplan_top.py sets the notch's bottom edge at the
       spine channel's top edge, and runs/top_place.rst records the outline
       as built. ``make floorplan-check`` holds only the slice.
   * - R2-1
     - The top's IR-drop check had no figure for the slices' current: 24
       SRAMs at 1.8 mW (43.2 mW, about 69 mA at 0.63 V) plus the slices'
       logic, all through the top's M8 and M9 grid to the slices' M5 pins.
       Counting only the spine's load, the top could pass its 2% while the
       real total exceeded 3%.
     - serious
     - No figure is added to the locked limits. The sign-off command counts
       each hardened block at the power of its own sign-off run, drawn at its
       supply pins.
     - The sign-off checks ``power`` and ``ir`` of ``riu_top``, in which
       each slice counts with the power of its own sign-off run
       (runs/signoff_riu_top.txt). The drop's cause and the fix that brought
       it within 2% are in runs/top_final.rst.
   * - R2-2
     - The flit port's starting credit count was not agreed with the link
       controller. Starting at zero and returning credits only for consumed
       flits deadlocks. Starting at N while the link also advertises its
       buffers by pulses overruns them. A link model that follows the RTL
       passes either way.
     - serious
     - The counter resets to ``FLIT_CREDITS`` = 8, the link controller's
       guaranteed buffer depth, and a credit pulse returns only for a
       consumed flit (doc/interface.rst). A pulse above 8 is dropped and sets
       ``ERROR`` bit 2.
     - ``+test=credits``, ``CHECK extra credit pulse sets the error bit``
       and ``CHECK credits withheld while writes and fences go on`` (the
       unit stops after 8 flits), ``+test=reset``, ``CHECK the flit credits
       are eight again after reset``. In every run the link model has 8
       buffers, returns a credit only for a consumed flit and fails a flit
       that finds them full. The message model with the switches
       ``LINK_CREDITS: CREDIT_ON_RECEIPT`` and ``LINK_CREDITS:
       CREDIT_ADVERTISED``
   * - R2-3
     - The plan gave the slice four credits, while the merge FIFO needs at
       least six for the five-cycle loop. A slice draining alone then sends
       0.8 flit a cycle, and a throughput test with all slices draining
       still measures 1.0.
     - minor
     - One parameter, ``SLICE_CREDITS`` = 6, sets both the slice's credits
       and the FIFO depth.
     - ``+test=workload``, ``CHECK one slice draining alone`` (one flit a
       cycle), and ``+test=credits``, ``CHECK one slice fills its FIFO with
       flit credits at zero`` (the FIFO holds all six). The message model
       with the switch ``FIFO_ONE_SHORT``

The readers also checked and found sound the 6-cycle uncontended write path
with the SRAM's registered read, the open write-set and the drain never
sharing a macro, 15-bit counters (at most 4 x 256 x 16 = 16,384), the flit
layout (252 of 256 bits), the 38-bit page recovered from tag, set and slice,
the pin counts on every edge, the M6 capacity for the buses, the SRAM read
and tag compare in about 580 ps, clock insertion recomputed at about 480 ps
against the 595 ps limit, and about 11 scan chains a slice, where 12 are
planned.

Found since
-----------

While the bench checks for the fence and reset cases were written, one more
weakness was found by reading the RTL against the interface. It has no
visible effect at the ports. It was first listed and left, and release 1.3
changes the RTL for it.

.. list-table::
   :header-rows: 1

   * - item
     - finding
     - effect
     - covered by
   * - L-1
     - ``riu_fence`` takes acknowledgments on its own registered ready, not
       on the gated ``ack_ready`` of the port. For about two cycles after
       ``rst_n`` falls it can take an acknowledgment that the port does not
       show as taken.
     - The reset clears the fence state that the acknowledgment touched, so
       nothing is visible at the ports. A link controller that counts its
       own acknowledgments across a reset would see one more taken than the
       unit shows.
     - Closed in release 1.3. ``make reset-entry``
       (tests/reset/reset_entry_tb.sv) compares, at every edge of 64 resets
       in mid-traffic, what the units behind each port take with what the
       port shows. It failed on the RTL of release 1.2 with 490 takes on all
       eight handshakes, not only on acknowledgments. In commit 8c288b7 the
       spine's units take ``spine_rst_n & sync_rst_n`` as their reset, and
       the check passes with none (runs/reset_entry.rst). It runs in CI,
       with ``make reset-entry-bad-input``. The change was made as an ECO on
       release 1.2's routed top (runs/eco_1.3.rst), which sign-off of
       ``riu_top`` at commit 3a2f5d5 passes (runs/signoff_riu_top.txt).

Found in release 1.1
--------------------

Read as an integrator reads a block before taking it, release 1.1 had three
weaknesses. None needed an RTL change.

.. list-table::
   :header-rows: 1

   * - item
     - finding
     - severity
     - fix
     - run or test
   * - C-1
     - The top's global route reached zero overflow only because its repair
       moved no placed cell. The spine channel's horizontal tracks stood at
       94 to 100% used on M2, M4 and M6 from x = 70 um to the leg, which left
       no room for an ECO, and setup fell from +82.7 to +71.0 ps.
     - serious
     - The merge FIFO's entries stand in one band per slice across the leg.
       Each stored flit bit has one driver beside its slice pin and no
       repeater, and its net is kept to M6 and M7, so the west slices' buses
       reach the leg over the south slices. The repair on the global route
       moves cells again.
     - ``make channel-tracks`` on the top's global route, and its bad
       inputs in CI. Whole runs and sign-off in runs/top_closure.rst (fourth
       pass)
   * - C-2
     - The slices' output hold budget held by only +3.6 ps at the least
       (``u_slice1`` ``flit_data[25]`` at SS), less than the 4 to 6 ps by
       which flat timing reads worse than a level alone.
     - minor
     - The FIFO entries now stand far down the leg, and the spine's own clock
       groups aim 15 ps before the slices' register mean
       (``RIU_SPINE_LEAD``), which covers the register unit's captures
       beside the east slices.
     - ``make check-targets``, ``port_budgets``, at every placement in both
       modes at SS and FF (runs/check_targets.txt)
   * - C-3
     - The shift SDCs said that registers behind a clock gate go untimed in
       shift. Sign-off's records time all of them.
     - minor
     - The note now says what is timed. Sign-off and the router's timer time
       every scan input in shift, and OpenSTA does not. No constraint
       changed.
     - ``make shift-timing`` and ``make shift-timing-bad-input``
       (runs/shift_timing.rst)

Found in release 1.2
--------------------

The hand-off of release 1.2 stopped at the check of its timing models. The
check compared six ports, so it was extended to every port of both levels
before the cause was traced.

.. list-table::
   :header-rows: 1

   * - item
     - finding
     - severity
     - fix
     - run or test
   * - V-1
     - The top's models are optimistic where a port's worst path runs
       through a full adder from ``CON`` to ``SN``. The router's model
       writer leaves that arc out of late paths and times early paths
       through it too slowly. ``fence_valid``'s rising setup reads 11.18 ps
       against 24.48 ps routed at SS, and ``wr0_data[36]``'s hold 240.56 ps
       against 249.02 ps. 9 items fail at the three corners. The slice's
       models hold every port within 0.51 ps.
     - serious
     - Closed in release 1.3. No setting of the model writer changes its
       figures, so the layout was changed instead: the ECO of release 1.3
       makes the sum of each of the 34 full adders on the input ports'
       paths with an XOR2 and an XNOR2, and removes the 33 whose carry drove
       nothing (runs/eco_1.3.rst). ``make handoff`` on that layout passes
       ``check-views`` at all 8,739 items of the top and 5,556 of the slice,
       with ``fence_valid`` within 0.69 ps, and writes ``MANIFEST.tsv``
       (runs/handoff.txt). The writer's own fault stays, and
       ``make check-views-full-adder`` still shows it on nine cells.
     - ``make check-views`` (every port, both levels) and ``make
       check-views-full-adder``. ``make handoff`` on the layout of 4e7d0d1
       closed it, and runs/handoff.txt records it beside the run on
       4bffdc1's layout that found it.

Release 1.6 took the top back to a build from the RTL. The committed netlist
and views that releases 1.3 to 1.5 had kept were read as a finding, and V-1
was closed again without an ECO.

.. list-table::
   :header-rows: 1

   * - item
     - finding
     - severity
     - fix
     - run or test
   * - B-1
     - The released top was not made from the repository's RTL. Releases
       1.3 to 1.5 laid it out from release 1.2's synthesized netlist and
       release 1.3's slice views, both committed in ``flow/riu_top/base``,
       and made release 1.3's RTL change on the routed layout by hand.
       ``make synth-top`` on the RTL at HEAD gave 14,568 cells, and the
       layout was built from release 1.2's 14,581.
     - serious
     - Closed in release 1.6. The top's flow starts from ``make synth-top``
       and reads the slice's own views, ``flow/riu_top/base`` and the ECO
       stage are gone, and ``git ls-files`` holds no netlist, LEF,
       Liberty, DEF, GDS or SPEF outside the SRAM model and the small test
       inputs of ``tests/`` (runs/top_1.6.rst).
     - sign-off's ``equiv`` and ``rtl`` on the new top, ``make
       equivalence-top`` (runs/rtl_proof_1.6.rst), and the release run
       from a fresh clone (runs/release_1.6.txt)
   * - V-1
     - As above: the router's model writer drops the full adder's arc from
       ``CON`` to ``SN``. A fresh synthesis of the top maps full adders onto
       the input ports' paths again.
     - serious
     - Closed for release 1.6 in the top's synthesis settings, which bar
       ``FAx1`` (``RIU_TOP_SYNTH_DONT_USE`` in flow/common/asap7.mk), so
       that no ECO is needed. The top then has 14,897 cells, 329 more. The
       slice's settings are unchanged and its models were already within
       0.51 ps. The writer's fault stays.
     - ``make handoff`` with ``check-views`` at every port of both levels
       (runs/handoff.txt), and ``make check-views-full-adder``, which still
       fails on its nine-cell case
   * - V-2
     - With the full adder barred, ``check-views`` failed 20 items of the
       new top at ``reg_we``, ``wr0_valid``, ``reg_wdata[22]`` and
       ``reg_wdata[29]``, by up to 15.18 ps. Each path crosses a gate that
       takes the port's signal on two pins. The router times such pins as
       switching together and writes that into the models, and the routed
       timing in the open timer takes each arc on its own.
     - serious
     - The top's models are written per arc (tools/view_hooks.tcl), as
       Liberty-based timing of the flat netlist sees the block. The four
       gates stay in the layout. Keeping tied pins off port paths in
       synthesis is left open.
     - ``make handoff`` on release 1.6's layout, every item within 1.44 ps
       (runs/handoff.txt), and ``make check-views-tied-pins``, whose bad
       input, written with the router's default, fails at ``reg_we`` alone
       (both in CI)
