Interface of sheepshead-riu
===========================

The unit is ``riu_top``. It has one clock, ``core_clk`` (800 MHz), and one
reset, ``rst_n``. Every output is driven from a register, and every input is
sampled at the rising edge of ``core_clk``. Cycle numbers below count rising
edges: a transfer "in cycle t" is one whose signals are sampled at the edge
that ends cycle t.

Handshakes
----------

The write streams, the fence port, the acknowledgment port and the
completion port use valid/ready. A transfer takes place in every cycle in
which both ``valid`` and ``ready`` are high. The sender must hold ``valid``
and the data stable until the transfer. ``ready`` does not depend on
``valid`` in the same cycle, and may rise and fall in any cycle.

The flit port is credit based. The unit sends a flit in every cycle in which
``flit_valid`` is high; there is no ready. The unit holds a credit counter
that is set to ``FLIT_CREDITS`` (8) by reset, which is the buffer depth that
the link controller guarantees. Each flit sent takes one credit, and the unit
never sends without one. The link controller raises ``flit_credit`` for one
cycle for each flit that it has consumed, and only then. It never advertises
its buffers by credit pulses after reset. A credit pulse that would take the
counter above ``FLIT_CREDITS`` is dropped and sets ``ERROR.credit_overflow``.

The register port is request/acknowledge. The requester raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until the
cycle in which ``reg_ack`` is high. ``reg_ack`` is high for exactly one
cycle, with ``reg_rdata`` valid in that cycle for a read. In the cycle after
``reg_ack`` the requester may lower ``reg_req`` or present the next request;
a ``reg_req`` that is high in the cycle after an acknowledgment is a new
request. The unit takes a request in the first cycle in which ``reg_req`` is
high and it is idle and out of reset (the request's cycle R below).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 800 MHz; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assertion, released through a
       two-stage synchronizer
   * - ``wr0_valid``, ``wr1_valid``
     - in
     - 1
     - write observation offered
   * - ``wr0_data``, ``wr1_data``
     - in
     - 128
     - bits 37 to 0 are the page number of the write; bits 127 to 38 are
       ignored
   * - ``wr0_ready``, ``wr1_ready``
     - out
     - 1
     - write observation taken
   * - ``fence_valid``
     - in
     - 1
     - release fence offered
   * - ``fence_data``
     - in
     - 64
     - fence payload; bits 62 to 0 return in the completion, bit 63 is
       reserved and ignored
   * - ``fence_ready``
     - out
     - 1
     - fence taken
   * - ``flit_valid``
     - out
     - 1
     - an invalidation flit is sent in this cycle
   * - ``flit_data``
     - out
     - 256
     - the flit (format below)
   * - ``flit_credit``
     - in
     - 1
     - one credit returned by the link controller
   * - ``ack_valid``
     - in
     - 1
     - acknowledgment offered
   * - ``ack_data``
     - in
     - 64
     - bits 1 to 0 epoch, bits 16 to 2 count of invalidations acknowledged,
       the rest ignored
   * - ``ack_ready``
     - out
     - 1
     - acknowledgment taken
   * - ``cmpl_valid``
     - out
     - 1
     - fence completion offered
   * - ``cmpl_data``
     - out
     - 64
     - bits 62 to 0 are the fence's ``fence_data[62:0]``; bit 63 is set when
       any slice overflowed the fence's epoch
   * - ``cmpl_ready``
     - in
     - 1
     - completion taken
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - register request and its direction (1 write)
   * - ``reg_addr``
     - in
     - 16
     - byte address; bits 1 to 0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - request done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``; zero for a write
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - scan chain ends (82: fourteen in each slice, then 26 in the spine)

Data formats
------------

Pages
~~~~~

A page number has 38 bits. Its slice is the XOR fold of the page: slice bit
0 is the XOR of the even page bits, slice bit 1 the XOR of the odd page bits.
Inside a slice, page bits 7 to 0 are the directory set and page bits 37 to 10
the tag. Bits 9 and 8 follow from the slice and need not be stored.

Directory entry
~~~~~~~~~~~~~~~

Each slice has two directory ways, each a 256x64 SRAM indexed by the set.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - state: 0 invalid, 1 replicated, 2 and 3 reserved (treated as not
       replicated)
   * - 29:2
     - tag
   * - 45:30
     - sharer mask, one bit a GPU
   * - 63:46
     - zero

A write hits when one way holds state 1 and the write's tag. If both ways
hit, way 0 is taken.

Flit
~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - type: 0 page list, 1 invalidate-all
   * - 2:1
     - epoch
   * - 4:3
     - slice
   * - 7:5
     - page count, 1 to 6 for a page list, 0 for invalidate-all
   * - 23:8
     - sharer mask
   * - 24+38i+37 : 24+38i
     - page slot i (i = 0 to 5), filled from slot 0 in the order the pages
       were logged; unused slots are zero
   * - 255:252
     - zero

Every page in a page-list flit has the flit's sharer mask. An invalidate-all
flit carries the epoch's sharer union for its slice and no pages.

Operation
---------

Writes
~~~~~~

A write observation is steered to the slice of its page, which decides its
fate in this order:

1. Repeat. The slice's repeat filter holds the last ``FILTER_DEPTH`` pages
   that were not repeats, first in first out, and forgets them all at each
   fence and each directory write. A write whose page is among them is
   dropped and counts in ``REPEATS``, whatever the directory holds.
2. Miss. A write that misses the directory, or hits an entry that is not
   replicated, is not logged and counts in ``MISSES``. Its page still
   enters the filter.
3. Overflow. A write-set holds 256 pages. A write that finds it full is not
   stored, counts in ``OVERFLOWS``, and marks the epoch overflowed in that
   slice.
4. Otherwise the write is logged in the open epoch's write-set with the
   entry's sharer mask and counts in ``LOGGED``.

Every logged or overflowing write's mask is ORed into the slice's sharer
union for the epoch.

A write accepted in cycle t without contention is in the write-set at the
edge that ends cycle t+5, and shows in ``LOGGED`` from cycle t+6 (the
log latency, 6 cycles, against a bound of 7). A write waits for its slice
when the other stream, a fence or a directory access takes the slice's slot
in the same cycle. A slice logs each stream's writes in the order they were
taken, and a write may be logged after one that the other stream took up to
two cycles later; of two such writes to the same page, either may be the one
logged.

Each slice logs one write per cycle. Both streams are taken every cycle while
their writes go to different slices.

Fences and epochs
~~~~~~~~~~~~~~~~~

There are four epochs, numbered 0 to 3, used in rotation. After reset epoch
0 is open and the others are free. A fence closes the open epoch and opens
the next. Writes accepted before the fence, and in the same cycle as it,
belong to the epoch that it closes; writes accepted later belong to the next.
While a fence waits to be passed to the slices, the write streams are held
(``wr0_ready`` and ``wr1_ready`` low). The fence unit counts the epoch closed
from the second cycle after the fence is passed to the slices. For a fence
taken in cycle t, an acknowledgment taken, or a register read with R, in
cycle t+2 or later sees the epoch closed when no write was taken in cycle t
or waits from before, and in cycle t+6 or later in every case. Earlier ones
see it open.

At most three epochs are closed and not yet retired. A fence that would open
an epoch still in use is not taken: ``fence_ready`` stays low until the
oldest closed epoch retires. So a fourth fence behind three outstanding ones,
and any later one, waits.

When a slice has logged every write of a closed epoch, it drains that
epoch's write-set, oldest epoch first, one entry a cycle. It keeps four open
flits, each with its own sharer mask. A page joins the open flit of its mask;
a flit that reaches six pages is sent. A page with a new mask opens a new
flit; if all four are open, the oldest open flit is sent first. At the end of
the epoch every open flit is sent, oldest (first opened) first. An overflowed epoch sends one
invalidate-all flit with the slice's sharer union instead. A slice with
nothing to send for an epoch sends nothing for it.

Flits from the four slices are merged onto the flit port, at most one per
cycle, in round-robin order between slices. Flits of one slice leave in the
order that the slice made them. Flits of different epochs from different
slices may interleave.

Acknowledgments and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each epoch has a 15-bit outstanding count. When a flit is sent, its epoch's
count rises by the number of bits set in its sharer mask. An acknowledgment
lowers the named epoch's count by its count field. When both happen in one
cycle for one epoch, both apply. An acknowledgment that names an epoch that
is not closed, or that would take the count below zero, is dropped and sets
a bit of ``ERROR``; the count never wraps. An acknowledgment with count 0
that names a closed epoch is taken and changes nothing. ``ack_ready`` is high whenever the
unit is out of reset and the directory sweep has ended.

A fence retires when its epoch is the oldest closed one, every slice has
sent its last flit of the epoch (or had nothing to send), and the count is
zero. Its completion is then offered on ``cmpl_``, and the epoch is free.
Completions leave in fence order. The completion is offered within five
cycles of the fence's last acknowledgment, counted from the cycle in which
that acknowledgment is taken to the first cycle of ``cmpl_valid``, or within
five cycles of the previous completion's transfer if that is later. A fence
whose epoch gets no acknowledgment has no bound of its own. It completes once
every slice has drained the epoch, in fence order.
``cmpl_valid`` stays high until the completion is taken.

Registers
---------

Registers are 32 bits wide. Reads of unlisted addresses return zero, and
writes to them are ignored. Bits outside the listed fields read as zero, and
writes to them are ignored. Each request is acknowledged in cycle R+5,
except a write to ``DIR_CMD``, which is acknowledged once the directory
access is done. A read of a slice counter returns its value at the start of
cycle R+3. A read of any other register returns its value in cycle R+1.
``OUTSTANDING`` counts a flit from the cycle after it is on the port, and an
acknowledgment from the second cycle after it is taken. An ``ERROR`` bit
shows from the third cycle after the acknowledgment or credit pulse that sets
it, and a write of 1 clears it from cycle R+2, unless an acknowledgment or
credit pulse of cycle R-1 or later sets it again. ``STATUS`` bit 5 rises one
cycle before the ready outputs, and a retired epoch leaves the closed count
in the first cycle of its ``cmpl_valid``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - read
     - 0x52495501
   * - 0x0004
     - ``STATUS``
     - read
     - 1:0 open epoch; 4:2 epochs closed and not retired; 5 directory sweep
       done
   * - 0x0008
     - ``ERROR``
     - read, write 1 to clear
     - 0 ack_underflow; 1 ack_not_closed; 2 credit_overflow
   * - 0x0010 + 4e
     - ``OUTSTANDING[e]``
     - read
     - 14:0 outstanding count of epoch e
   * - 0x0020
     - ``DIR_ENTRY_LO``
     - read, write
     - 1:0 state; 29:2 tag
   * - 0x0024
     - ``DIR_ENTRY_HI``
     - read, write
     - 15:0 sharer mask
   * - 0x0028
     - ``DIR_CMD``
     - read, write
     - 7:0 set; 8 way; 10:9 slice; 12 operation (1 write, 0 read)
   * - 0x0100 + 16s
     - ``LOGGED[s]``
     - read
     - writes logged by slice s (32 bits, wraps)
   * - 0x0104 + 16s
     - ``MISSES[s]``
     - read
     - writes that missed the directory of slice s
   * - 0x0108 + 16s
     - ``REPEATS[s]``
     - read
     - writes dropped as repeats by slice s
   * - 0x010C + 16s
     - ``OVERFLOWS[s]``
     - read
     - writes not stored because the write-set of slice s was full

A write to ``DIR_CMD`` with operation 1 writes ``DIR_ENTRY_LO`` and
``DIR_ENTRY_HI`` as one entry to the named slice, way and set. With operation
0 it reads the entry into ``DIR_ENTRY_LO`` and ``DIR_ENTRY_HI``. Either way
the access takes its place in the slice's stream of items like a write
observation, so writes taken before it see the old entry and writes taken
after its acknowledgment see the new one. The order against writes taken
while it is pending is free. A directory write also clears the slice's
repeat filter, so a write after it is never dropped as a repeat of one
before it. Directory accesses wait while the directory sweep runs.

Reset
-----

``rst_n`` must be held low for at least 16 cycles of ``core_clk``, with the
clock running, because the logic behind the synchronizer resets synchronously. While
it is low, and until the directory sweep ends, every ready output
(``wr0_ready``, ``wr1_ready``, ``fence_ready``, ``ack_ready``) is low,
``flit_valid`` and ``cmpl_valid`` are low, and no transfer is taken.
``reg_ack`` is low while ``rst_n`` is low, and register requests other than
writes to ``DIR_CMD`` are served once the synchronizer has released the
logic.

The outputs drop as soon as ``rst_n`` falls, through the synchronizer's
asynchronous clear. The spine's units (ingress, flit merge, fence and
registers) reset at the first rising edge after the fall, so nothing that
arrives at a port from then on is taken or counted. For example, a write
offered on ``wr0`` in the cycle in which ``rst_n`` falls is not taken, because
``wr0_ready`` is already low when the edge samples it, and the ingress is in
reset at that edge. The slices reset three edges later, two through the
reset pipeline and one through the register on each slice's ``rst_n`` port,
and leave reset one cycle after the spine's units. ``make reset-entry``
checks this at every handshake.

Reset empties every queue, FIFO, skid buffer and open flit, clears
the filter, every write pointer, overflow mark, sharer union, outstanding
count, counter register, ``ERROR`` and the directory staging registers, sets
the flit credit counter to ``FLIT_CREDITS``, and opens epoch 0. After
release each slice writes state invalid to both ways of all 256 sets of its
directory (the sweep, 256 cycles); the write-set SRAMs are not cleared,
because their write pointers are. ``STATUS`` bit 5 and the ready outputs rise
when every slice has finished. Register requests other than writes to
``DIR_CMD`` are served during the sweep.

Flits sent before a reset are forgotten. The link controller shares the
unit's reset and discards their acknowledgments. One that arrives before the
unit has sent a flit of its epoch names an epoch that is not closed, or
underflows a count, and sets ``ERROR``. A later one is taken as real.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both streams to one slice in one cycle
     - both are taken when their skid buffers have room; one waits a cycle
       for the slice's slot, in round-robin order; the order between them is
       free
   * - both streams write the same page in one cycle
     - the page is logged once; the second is a repeat
   * - writes and a fence in one cycle
     - the writes belong to the epoch that the fence closes
   * - a directory write against writes to its set
     - ordered by the slice's stream: a write ahead of it sees the old
       entry, a write behind it the new one, and the filter is cleared
       between them
   * - a flit and an acknowledgment of one epoch in one cycle
     - both apply to the count, and the zero test sees the result
   * - flit credits at zero
     - no flit is sent; slices keep their flits and stop draining when
       their own credits run out; writes and fences are still taken
   * - a fourth fence with three epochs closed
     - held with ``fence_ready`` low until the oldest retires
   * - an acknowledgment that underflows, or names an epoch not closed
     - dropped; ``ERROR`` bit 0 or 1 set; counts unchanged
   * - a credit pulse with the counter at ``FLIT_CREDITS``
     - dropped; ``ERROR`` bit 2 set
   * - reset in mid-traffic
     - everything in flight is lost; see Reset
   * - a transfer offered in the first cycle after reset
     - not taken until the sweep has ended (about 260 cycles); register
       requests other than writes to ``DIR_CMD`` are taken after the
       synchronizer releases the logic (within 4 cycles)

Slice-to-spine interface
------------------------

This interface is internal to ``riu_top``. Every ``riu_slice`` port is
registered inside the slice, and every spine end is registered too.

.. list-table::
   :header-rows: 1

   * - slice port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the spine's reset pipeline
   * - ``slice_id``
     - in
     - 2
     - the slice's number, tied at the top
   * - ``in_valid``, ``in_kind``
     - in
     - 1, 2
     - one item a cycle: 0 write, 1 fence marker, 2 directory write,
       3 directory read
   * - ``in_page``
     - in
     - 38
     - the write's page; for a directory access, bits 7 to 0 the set and
       bit 8 the way
   * - ``in_entry``
     - in
     - 46
     - a directory write's entry, bits 45 to 0 of the format above
   * - ``sweep_done``
     - out
     - 1
     - the directory sweep has ended
   * - ``dir_valid``, ``dir_entry``
     - out
     - 1, 46
     - a directory access is done; a read's entry
   * - ``rb_req``, ``rb_addr``
     - in
     - 1, 2
     - counter read: 0 ``LOGGED``, 1 ``MISSES``, 2 ``REPEATS``, 3
       ``OVERFLOWS``
   * - ``rb_ack``, ``rb_rdata``
     - out
     - 1, 32
     - counter value, two cycles after ``rb_req``
   * - ``flit_valid``, ``flit_data``
     - out
     - 1, 256
     - a flit, one a cycle, only with a credit
   * - ``flit_last``
     - out
     - 1
     - the slice's last flit of the flit's epoch
   * - ``flit_done``
     - out
     - 1
     - a done marker (no flit), raised with ``flit_valid`` and
       ``flit_last``, for the epoch in ``flit_data`` bits 2 to 1: the slice
       has nothing to send for it
   * - ``flit_credit``
     - in
     - 1
     - one slot freed in the spine's FIFO for this slice
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 14, 14
     - scan

The slice starts with ``SLICE_CREDITS`` (6) credits, equal to the depth of
its FIFO in the spine, and spends one for each flit or done marker. The
loop from a slice's flit to its returned credit takes five cycles, so six
credits let one slice draining alone send one flit a cycle.

A counter read: ``rb_req`` at the slice's port in cycle T is registered at
the end of T; the slice returns the counter's value at the start of cycle
T+1 on ``rb_rdata`` with ``rb_ack`` in cycle T+2. A slice takes no counter
request in the first cycle in which its ``rst_n`` is high.
