Reset entry in mid-traffic
==========================

The interface says that no transfer is taken while ``rst_n`` is low
(doc/interface.rst, Reset). At the top the synchronizer's output gates every
ready and valid output as soon as ``rst_n`` falls, but the spine's units get
their reset two edges later, through ``reset_stage`` and ``spine_rst_n``. In
those two edges they act on their own registered ready and valid. This is
design review item L-1. No port-level test could see it, because the reset
then clears whatever the take touched.

``make reset-entry`` runs tests/reset/reset_entry_tb.sv on the RTL of
``riu_top`` in the simulator. The bench keeps every port busy: both write
streams stream, fences are offered every 6 to 15 cycles, the link model
returns a credit and one acknowledgment per sharer for every flit that the
port shows, ``cmpl_ready`` is high in three cycles of five, and the register
port loads eight directory entries after each reset and then reads in a
loop. For each of the eight handshakes and each offset from 0 to 7, it waits
for a transfer of that handshake to start and drops ``rst_n`` late in the
cycle that lies that many cycles later. It holds ``rst_n`` low for 16 cycles
(the minimum), waits for the sweep and goes on, for 64 entries in all.

The port's reset is modelled from the interface alone. The port is in reset
from the fall of ``rst_n`` up to and including the second rising edge at
which ``rst_n`` is high, where the two-stage synchronizer releases. The RTL's
``riu_reset_sync`` agrees: a copy of the bench that also compared the model
with ``sync_rst_n`` found no difference at any edge. At every rising edge the
bench compares what the unit behind each port takes with what the port
shows.

.. list-table::
   :header-rows: 1

   * - handshake
     - taken behind the port
     - shown at the port
   * - ``wr0``, ``wr1``
     - ``u_ingress.wr_take[0]``, ``[1]``
     - ``wrN_valid & wrN_ready``
   * - ``fence``
     - ``u_ingress.fence_take``
     - ``fence_valid & fence_ready``
   * - ``ack``
     - ``u_fence.ack_valid & u_fence.ack_ready``
     - ``ack_valid & ack_ready``
   * - ``cmpl``
     - ``u_fence.cmpl_valid & u_fence.cmpl_ready``
     - ``cmpl_valid & cmpl_ready``
   * - ``reg``
     - ``u_regs.reg_req & u_regs.idle``
     - only allowed out of reset
   * - ``flit``
     - ``u_fence.sent_epochs != 0``
     - ``flit_valid``
   * - ``credit``
     - ``u_flit_merge.flit_credit``
     - ``flit_credit`` out of reset

A take counts only while the unit's own ``rst_n`` input is high. At the
first edge of the unit's reset, valid and the old registered ready can both
be high, but the reset branch wins and nothing is taken. An entry hits a
handshake when its valid, request or credit was high at the first or second
edge after the fall, or, for flits and completions, when the port showed the
valid just before the fall.

Result on release 1.2's RTL
---------------------------

Run at commit a2a43e0, whose RTL is that of release 1.2 (4bffdc1, unchanged
since), with::

    make reset-entry

The run takes 29,206 cycles and about 1.5 s of wall time, compile included.
It fails, as expected, with 490 mismatches.

.. list-table::
   :header-rows: 1

   * - handshake
     - transfers
     - entries hit
     - mismatches
     - at edge 1 / 2
     - entries failing
     - own entries failing, offsets 0 to 7
   * - ``wr0``
     - 9,109
     - 64
     - 102
     - 51 / 51
     - 57
     - all eight
   * - ``wr1``
     - 9,071
     - 64
     - 102
     - 51 / 51
     - 57
     - all but 3
   * - ``fence``
     - 910
     - 12
     - 9
     - 6 / 3
     - 9
     - 0
   * - ``ack``
     - 4,389
     - 61
     - 119
     - 58 / 61
     - 61
     - all eight
   * - ``cmpl``
     - 738
     - 15
     - 12
     - 5 / 7
     - 12
     - 0
   * - ``reg``
     - 1,747
     - 64
     - 24
     - 11 / 13
     - 24
     - 0, 5, 6
   * - ``flit``
     - 2,831
     - 37
     - 63
     - 34 / 29
     - 37
     - 0 to 6
   * - ``credit``
     - 2,722
     - 38
     - 59
     - 29 / 30
     - 38
     - 0, 2, 3

Every mismatch is taken behind the port while the port is in reset, at the
first or second edge after the fall and never later. None was shown at the
port without a take behind it. For example:

.. code-block:: text

    reset_entry: wr0 taken inside but not at the port at cycle 460, edge 1 after rst_n fell, 0.23 cycles after the fall (entry 0, fall in cycle 0 of a transfer on wr0)
    reset_entry: cmpl taken inside but not at the port at cycle 12173, edge 1 after rst_n fell, 0.23 cycles after the fall (entry 26, fall in cycle 2 of a transfer on ack)
    reset_entry: reg request taken inside while the port is in reset at cycle 911, edge 2 after rst_n fell, 1.18 cycles after the fall (entry 1, fall in cycle 1 of a transfer on wr0)
    reset_entry: credit sampled inside while the port is in reset at cycle 910, edge 1 after rst_n fell, 0.18 cycles after the fall (entry 1, fall in cycle 1 of a transfer on wr0)

So L-1 is wider than the acknowledgment port. Each of the eight handshakes
is taken or counted behind a port in reset. The register unit takes a
request in its first idle cycle. That is the cycle of a new request (offsets
0 and 6, where 6 is the cycle after the previous acknowledgment), or the
cycle after an acknowledgment that the gated ``reg_ack`` hid (offset 5),
since the requester then still holds its request. Fences and completions are
usually taken in their first cycle, so only offset 0 falls inside their own
transfer.

The fix belongs in the RTL. The units behind the ports must stop taking at
the first edge after the fall, for example by gating their takes, or their
reset, with the synchronizer's output. A copy of the RTL under build/ in
which the four spine units get ``spine_rst_n & sync_rst_n`` as their reset
passed the check with no mismatch, with every handshake hit (fence 12,
cmpl 9, flit 34 entries). That copy is not a proposal, only a sign that the
bench raises nothing in normal traffic or at the release.

Result on release 1.3's RTL
---------------------------

Release 1.3 makes that change (commit 8c288b7): the four spine units take
``spine_rst_n & sync_rst_n`` as their reset. ``make reset-entry`` on it, at
commit 125206b, passes in about 1.2 s:

.. list-table::
   :header-rows: 1

   * - handshake
     - transfers
     - entries hit
     - mismatches
   * - ``wr0``, ``wr1``
     - 9,109 and 9,071
     - 64 each
     - 0
   * - ``fence``
     - 910
     - 12
     - 0
   * - ``ack``
     - 4,389
     - 61
     - 0
   * - ``cmpl``
     - 738
     - 9
     - 0
   * - ``reg``
     - 1,747
     - 64
     - 0
   * - ``flit``
     - 2,831
     - 34
     - 0
   * - ``credit``
     - 2,722
     - 38
     - 0

The check now runs in CI, with ``make reset-entry-bad-input`` beside it.
That target runs the bench on a copy of the RTL whose fence unit still takes
the pipeline's reset, as in release 1.2, and passes only if the bench fails
there on acknowledgments and not on the write streams. It does, with 119
acknowledgments taken at edges 1 and 2, 12 completions and 34 flits counted.

With the change the units' own ``rst_n`` inputs fall with the port, so at the
first two edges after the fall every take is qualified away by the units'
reset. The check then rests on the units' synchronous reset discarding what
those edges would have taken, which the RTL's reset branches do and the
bench does not look at.

Other figures
-------------

The ready outputs rose 264 cycles after each release (the interface says
about 260). Register requests held through the reset were taken at the fifth
rising edge after ``rst_n`` rose. If the rise falls in cycle r, the
synchronizer releases the port from cycle r+2 and the request is taken in
cycle r+4, within the 4 cycles that doc/integration.rst gives. The
interface's "idle and out of reset" therefore means the logic, not the port,
being out of reset.

Not checked
-----------

- The takes are qualified by each unit's ``rst_n`` input. A change that
  renames those inputs needs the bench changed too.
- The fall always lands late in the cycle, between 0.77 and 0.97 of the
  period, which makes no difference at zero delay. The check runs on the
  RTL only, with one seed and not on a netlist.
- The link model keeps returning credits and holds its acknowledgment
  through the reset, and forgets both at the release. A link that stops at
  the fall of the shared reset would give fewer credit and acknowledgment
  hits.
- The bench checks that a take happens, not what it changes. The
  slice-to-spine handshakes are not compared.
- Verilator gives the same table when run with its error limit raised, but
  the check runs in the simulator only.

The weakness found after the change is listed above: the check does not look
at what a unit in reset discards.
