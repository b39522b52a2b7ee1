Final pass: supply drop, the slice's hold budget and routed slew
================================================================

The first routed top (`top_route.rst <top_route.rst>`_) passed every
sign-off check but the static drop, and ``make check-targets`` failed the
slice's output hold budget. This record covers the changes that closed both,
and a slew miss that they brought out. All runs were made on 2026-12-23 at
four threads for the flow and eight for sign-off. The layout described here
is that of commit 9e6106b (the routed-slew stage), on the RTL of 0f7e36a.

Supply drop
-----------

Cause
~~~~~

Sign-off's drop analysis takes each slice as one load and feeds its current
into the middle of every one of its M5 supply pins (``ir/VDD.current.csv``
shows 1.0 to 1.5 mA entering each VDD pin at y = 70.74 um in the lower row).
From there the current runs along the pin to the nearest M5-to-M8 stack, 1.1
to 1.4 um away, and up the stack. By our estimate from those currents, with
the 0.12 um pins (3.9 ohm a micron) and stacks of 7 ohm, the pins and stacks
held about 11 of the 14.6 mV that VDD dropped at ``u_slice2``. The M8
straps cannot be moved much closer to both rails at once, because the VDD
and VSS straps are 2.5 um apart and the two slice rows' middle lines are
157.68 um apart, which is not a multiple of that spacing.

Fix
~~~

The slice's M5 supply pins are now 0.408 um wide, the widest step of the M5
width table under the deck's 0.48 um (``flow/riu_slice/pdn.tcl``). They take
30% of the slice's M5 tracks, where the slice's routing used 10%. The slice
was routed and signed off again on them.

At the top, two cut columns fit in the wider pins, and pdngen used them. The
larger M6 and M7 landings of those stacks cost the buses over the slices
22,000 gcell tracks of M7 (1,664,552 against 1,686,452), and global routing
then left 15 edges over capacity. The slice stacks now have one column and
two rows (``flow/riu_top/pdn.tcl``), which gives M7 back.

Slice output hold budget
------------------------

The merge FIFO's entries capture ``flit_data`` from the slices, and each of
the 24 entries has its own clock gate. The balance script aimed them, like
the rest of the spine, at the slices' latest register (the slow view's
``max_clock_tree_path``, 222 ps behind the tap), while the slice promised its
outputs only from 35 ps after its register mean. So the FIFO asked for the
data up to 65 ps after that mean. The gates of the FIFO entries now aim 35 ps
earlier than the rest of the spine (``RIU_MERGE_FIFO_LEAD`` in
``flow/riu_top/config.mk``). Their setup from the slices had 331 ps to spare.

The FIFO holds 6,072 of the spine's 7,365 registers, so the lead also moves
the top's own mean clock arrival, which its port budgets count from. A lead
of 50 ps left the path from ``u_slice0``'s ``scan_out`` to the leg's south
edge 90 ps short after the tree. At 35 ps it was 75 ps short after the tree
with the two-column stacks, and +25.6 ps with the one-column stacks, which
also let the placer keep the scan routes shorter. After routing it has
+141 ps in sign-off.

Routed slew
-----------

The first routed build with both changes failed sign-off's electrical check
on one pin::

    fail slew/func/SS: 1 pins over; worst load_slew4354/A 0.3655 ns (at most 0.32)

The net is a ``flit_data`` bit of ``u_slice2``, driven by a BUFx4 that
repair had put in the channel, over 150 um to the leg. The router wove it
through the channel's east end on M2 to M7 with many layer changes, and
global routing had estimated it under 224 ps. Two fixes at global route
were tried and dropped. The design repair with a 15% slew margin also
buffered 2,066 nets over the slices for sharper edges (2,137 buffers), and
global routing ended 57 edges over. Sizing the buffers that came within 70%
of the limit on global-route wires took 12 of them, but not the one that
failed when routed.

So ``flow/riu_top/post_detail_route.tcl`` now extracts the routed database,
gives each buffer whose loads come within 10% of the limit a size two steps
larger, legalizes it with every other cell locked, destroys the wires of its
nets and routes them again. On this layout it took one buffer in two rounds
(BUFx4 to BUFx5 to BUFx8), and the router ended with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before (top 393efb7, slice 4537424)
     - after
   * - static drop at the top, VDD and VSS
     - 2%
     - 2.32%, 2.86%
     - 1.31%, 1.68%
   * - least slice output hold margin against the budget, SS
     - 0
     - -29.7 ps
     - +3.3 ps (``flit_data[53]``, ``u_slice0``)
   * - top setup and hold in sign-off
     - 0
     - +41.3 ps SS, +9.8 ps FF
     - +23.9 ps SS, +9.0 ps FF
   * - flat setup and hold, functional
     - 0
     - +46.4 ps SS, +14.2 ps FF
     - +4.0 ps SS, +18.2 ps FF
   * - insertion and skew across both levels, SS
     - 595 ps, 100 ps
     - 507.8 ps, 56.9 ps
     - 494.8 ps, 60.2 ps
   * - tap-to-tap skew, SS
     - 25 ps
     - 2.3 ps
     - 0.1 ps
   * - hold buffers over both levels
     - 10%
     - 5.3%
     - 4.8%
   * - global route, edges over capacity
     - none
     - 2, by one track
     - 3, by one track
   * - slice setup and hold in sign-off
     - 0
     - +67.1 ps SS, +12.1 ps FF
     - +70.0 ps SS, +7.5 ps FF
   * - slice utilization
     - 54% +/- 3
     - 56.5%
     - 56.3%

The drop figures come from sign-off's ir check on the layout before the
routed-slew stage (``signoff run signoff/riu_top.toml --only power,ir``), and
are repeated in the whole runs (`signoff_riu_top.txt
<signoff_riu_top.txt>`_). The flat and target figures are from ``make
check-targets`` on the final layout.

The flat functional setup is the write stream's input ``wr0_data[17]`` into
``u_ingress.slot_slice[5]``, at +4.0 ps flat and +23.9 ps in sign-off. The
flat run counts the port budget from the mean of both levels' registers,
which lies later than the spine's own. The slice's hold slack at FF fell
from +12.1 to +7.5 ps with the new routing. That leaves less than the 4 to
6 ps that flat timing has read worse inside a block than alone.

Sign-off
--------

On this layout both levels were signed off in whole runs with ``--record``,
the slice first and then the top, with ``signoff/pending`` empty. The slice
ended in SIGNOFF PASS with 27 checks passed in 8 min 53 s, and the top in
SIGNOFF PASS with 29 checks passed in 38 min 12 s, most of it in drc.
Excerpts are in `signoff_riu_slice.txt <signoff_riu_slice.txt>`_ and
`signoff_riu_top.txt <signoff_riu_top.txt>`_::

    SIGNOFF PASS riu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS riu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Rebuilt from a clean checkout
-----------------------------

``make signoff`` was then run in a fresh clone of commit 8296726 with an
empty build folder and an empty HOME. It synthesized, laid out and signed
off both levels and ran the project's own checks in 47 min 45 s: both levels
ended in SIGNOFF PASS, their record checks matched ``runs/signoff.csv`` (19
and 20 items), the five own checks passed, and the final DEFs of both levels
were byte for byte those of this record. ``make handoff`` then wrote the
hand-off views. The lock check was not applicable there, since the clone
lies outside the project's usual place.

Not run or not checked
----------------------

* The three gcell edges one track over at global route miss the rule of no
  overflow. The guard lets up to ten edges of one track through, and
  detailed routing closed them without a marker.
* The routed-slew stage sizes buffers only. A logic cell within 10% of the
  limit would be reported and left alone. None was on this layout.
* The FIFO lead is one figure for all 24 gates. The pads come in steps of
  about 33 ps, so the entries end between 426 and 463 ps at SS, against an
  aim of 442 ps.
