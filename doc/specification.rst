Specification of sheepshead-riu
===============================

The replica invalidation unit (RIU) sits in the fabric endpoint of each GPU,
in a fabric of up to 16 GPUs. It watches writes to replicated pages, records
which pages each epoch touched and which GPUs hold copies of them, and when a
release fence closes the epoch it sends invalidation flits to those GPUs. The
fence completes once every invalidation of its epoch has been acknowledged.

The unit is built in ASAP7 at 800 MHz as two levels. ``riu_slice`` is a
hardened partition with six 256x64 SRAMs, placed four times. ``riu_top`` holds
the four slices and the spine, which is the top's own logic and joins the
slices to the ports. The ports, register map, data formats and the exact
behaviour at the ports are specified in doc/interface.rst, which is the
contract for the RTL and the testbench.

Operation
---------

A write observation arrives on ``wr0_`` or ``wr1_``. Only its 38-bit page
number is used. The spine hashes the page to one of the four slices and puts
the write into that slice's stream of items. The slice looks the page up in
its two-way directory. If the page is replicated and the write is not a
repeat of a recent write in the same epoch, the slice logs the page and its
sharer mask in the write-set of the open epoch.

A fence on ``fence_`` closes the open epoch. The spine sends it to all four
slices as a marker in the same streams as the writes, so all four close
the epoch at the same point. Each slice then reads the closed write-set back,
packs pages that share a sharer mask into 256-bit flits of up to six pages,
and passes the flits to the spine. The spine merges the four slices onto the
``flit_`` port, adds the number of sharers of each flit to its epoch's
outstanding count, and subtracts the counts that come back on ``ack_``. When
the oldest closed epoch has a count of zero and all slices have sent their last
flit for it, the fence's completion is offered on ``cmpl_`` and the epoch is
free for reuse.

As an example, take a write to a page whose directory entry lists GPUs 2 and
7 (mask 0x0084) while epoch 1 is open. The page is logged in epoch 1. At the
next fence its slice sends a flit that carries this page, with up to five
other pages of the same mask, and the count of epoch 1 rises by two. The
fence completes after acknowledgments for epoch 1 with counts that add up to
two have been taken, typically one from each GPU.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - level
     - work
   * - ``riu_ingress``
     - spine, west end
     - page hash, skid buffers for both write streams and the fence port,
       one arbiter per slice, steering of writes, fence markers and
       directory accesses into the slices' streams
   * - ``riu_flit_merge``
     - spine, leg
     - one flit FIFO per slice, credit return to the slices, round-robin
       merge, output register and the ``flit_`` credit counter
   * - ``riu_fence``
     - spine, leg
     - fence queue (four entries, in order), per-epoch outstanding counters,
       drain-done flags, retirement, ``cmpl_`` output and the epoch-free
       broadcast to the slices
   * - ``riu_regs``
     - spine, leg
     - register decode, status and error registers, pipelined register bus
       to the slices
   * - ``riu_reset_sync``
     - spine
     - two-stage reset synchronizer
   * - ``riu_clock_gate``
     - both
     - clock gate wrapper (ICGx1, test enable on ``scan_en``; the SRAMs'
       gates become ICGx4 in the slice's layout)
   * - ``riu_filter``
     - slice
     - repeat filter of ``FILTER_DEPTH`` pages with generation numbers
   * - ``riu_directory``
     - slice
     - two directory ways, tag compare, directory loads and reads, reset sweep
   * - ``riu_writeset``
     - slice
     - four epoch write-sets, write pointers, overflow marks and sharer unions
   * - ``riu_drain``
     - slice
     - drain of closed epochs, packer of open flits, slice credit counter
   * - ``riu_sram_256x64``
     - slice
     - wrapper of the ``fakeram_256x64`` macro, whose clock passes a
       ``riu_clock_gate`` enabled by the chip enable

Write pipeline
--------------

Cycles count from E0, the cycle in which the write is taken at its port.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - E0
     - spine
     - page hash, write taken into the skid register
   * - E1
     - spine
     - arbitration and steering into the slice's input register
   * - E2
     - slice
     - directory read address to both ways, filter compare against all
       entries
   * - E3
     - slice
     - directory data out, tag compare on both ways, repeat decision with
       bypass from E3 and E4
   * - E4
     - slice
     - hit, state and sharer select, write-set address and data formed,
       filter insert
   * - E5
     - slice
     - write-set SRAM write

The write is in the write-set at the edge that ends E5, so an uncontended
write takes 6 of the 7 cycles allowed. The spare cycle is
margin and is only spent when a timing report calls for it. A write can also
wait in its skid buffer while the other stream, a fence marker or a
directory access holds its slice's slot. The 7-cycle bound applies to writes
that do not wait. The testbench reports separately the case of two writes
offered to one slice in one cycle; a write that waits longer for its slot
has no bound.

The hash is taken ahead of the skid register because the E1 path to the far
slices is the longest wire in the spine. With the hash moved to E0, that path
carries only arbitration and steering.

Ingress and ordering
~~~~~~~~~~~~~~~~~~~~

The slice input has no back-pressure, so all stalls are taken in the spine's
skid buffers. Each slice's arbiter picks one item a cycle from the two write
streams (after steering), the fence marker and the directory accesses from
the register bus. A fence is broadcast as a marker into all four slices'
streams, and while it waits to be passed on, the write streams are held with
their ``ready`` low. Writes taken in the same cycle as the fence belong to
the epoch that it closes.

Directory loads and reads enter the slice's stream as separate items and
take that item's SRAM slot. A directory load is therefore ordered against
writes to the same page exactly as the stream orders them.

Repeat filter
~~~~~~~~~~~~~

The filter holds ``FILTER_DEPTH`` pages (48, set at first synthesis), each
with a generation number, replaced first in first out. A write at E2 is a
repeat if its page matches a valid entry of the current generation, or an
older write of the same generation that is still in E3 or E4. Repeats are
dropped and counted in ``REPEATS``.

A fence marker and a directory write each advance the generation when they
enter E2 and clear all entries when they reach E4. Writes behind the marker
therefore never match an entry of the epoch it closed, and the clear removes
those entries before the generation number can come round again. A
generation of two bits is enough: old entries are cleared two cycles after
their generation ends, and at most two more generations can start in that
time. The clear on a directory write makes sure that a load that adds a
sharer is never hidden by a repeat of a write logged before the load.

Directory
~~~~~~~~~

Each way is one SRAM of 256 entries, indexed by page bits 7 to 0. A write
hits when a way holds state replicated and the write's tag (page bits 37 to
10). A miss, or a hit on any other state, is not logged and counts in
``MISSES``. After reset the slice writes state invalid into both ways of all
256 sets, one set a cycle (the sweep), before any port is ready.

Write-set
~~~~~~~~~

Each epoch has an SRAM of 256 entries and a write pointer. The open epoch is
written while closed epochs are drained from their SRAMs, so the two do not
share a macro. The 256th logged write fills the set. A later write of
the same epoch is not stored, counts in ``OVERFLOWS`` and marks the epoch
overflowed in that slice. From the epoch's first write on, every logged or
overflowing write ORs its sharer mask into the epoch's sharer union.

Drain and packer
~~~~~~~~~~~~~~~~

Once the fence marker and the writes ahead of it have been logged, the slice
drains its closed epochs oldest first, one SRAM read a cycle. The packer keeps
up to four open flits, each keyed by a sharer mask. A page joins the open flit
of its mask, and a flit that reaches six pages is sent. A page with a new mask
opens a flit, and if four are already open the oldest open flit is sent first.
At the end of the epoch the remaining open flits are sent, and the last one is
marked as the slice's last flit of the epoch. A slice with nothing to send for
an epoch sends a done marker instead, which the spine does not forward.

For example, take pages logged with masks A, A, B, A, C, D, E in that order.
Pages 1, 2 and 4 share the flit of mask A. Page 7 brings a fifth mask while
A, B, C and D are open, so the flit of A (three pages) is sent first. At the
end of the epoch the flits of B, C, D and E are sent, one page each, and the
last of them carries the last-flit mark.

An overflowed epoch sends one invalidate-all flit that carries the sharer
union and no pages, in place of its page-list flits. Its completion has bit
63 set.

Flit merge and credits
~~~~~~~~~~~~~~~~~~~~~~

The slice-to-spine flit interface is registered at both ends and uses
credits, so no combinational ready crosses the top. Each slice starts with
``SLICE_CREDITS`` credits and spends one for each flit or done marker. A
credit is away from the slice for five cycles, from its flit leaving the
slice's output register to the returned credit reaching the slice's counter.
Five credits are therefore the least that keeps one slice draining alone at
one flit a cycle, and four would give 0.8 flit a cycle. We use six, the loop
plus one, so that one more register on the loop costs no throughput.
``SLICE_CREDITS`` = 6 is also the depth of the slice's FIFO in the spine, as
one parameter.

The merge takes the slices' FIFOs in round-robin order into the output
register, one flit a cycle while the ``flit_`` credit counter is above zero.
That counter resets to ``FLIT_CREDITS`` = 8, the buffer depth that the link
controller guarantees. The link controller returns a credit pulse only for a
flit that it has consumed, and a pulse that would take the counter above 8 is
dropped and sets ``ERROR`` bit 2. Eight credits sustain one flit a cycle as
long as the whole loop through the link controller, from a flit leaving the
output register to its credit being counted, takes at most eight cycles.

Epochs and fences
~~~~~~~~~~~~~~~~~

The four epochs (0 to 3) are used in rotation. One is open and up to three
are closed and not yet retired. A fence that would open an epoch still in use
is held with ``fence_ready`` low until the oldest one retires.

When a flit leaves the ``flit_`` output register, its epoch's count rises by
the number of bits set in its sharer mask. An acknowledgment lowers the named
epoch's count by its count field. When both meet in one cycle both apply, and
the zero test sees the updated value in that cycle. A slice sends at most one
flit a logged page, so a count cannot exceed 4 slices x 256 pages x 16
sharers = 16,384, and the counters are 15 bits. An acknowledgment that would
take a count below zero, or names an epoch that is not closed, is dropped and
sets a sticky bit in ``ERROR``, and the count never wraps.

A slice's drain-done flag for an epoch is set when its last flit of that
epoch leaves the output register, in the same cycle as that flit's count
update, or when its done marker is taken from the FIFO. A flit still queued
in the spine therefore holds its epoch open even while the count is zero. A
fence retires when its epoch is the oldest closed one, all four drain-done
flags are set and the count is zero. Completions leave in fence order.

Fixed latencies and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - design
   * - log latency, from the write's port cycle to its write-set entry,
       without contention
     - at most 7 cycles
     - 6 cycles (E0 to E5)
   * - fence latency, from the later of the last acknowledgment taken and
       the previous completion's transfer, to the first cycle of
       ``cmpl_valid``
     - at most 5 cycles
     - count update and zero test in one cycle, then retirement and the
       completion register
   * - writes logged per slice
     - one a cycle
     - one item a cycle into each slice, no stall inside the slice
   * - flits sent
     - one a cycle
     - six slice credits against a five-cycle loop, eight link credits

The fence bound counts from the previous completion when that is later,
because retirement is in order and one acknowledgment can free several fences
at once. The testbench's workload run prints the four figures as
``bench_log_latency``, ``bench_fence_latency``, ``bench_log_rate`` and
``bench_flit_rate``.

Registers and reset
~~~~~~~~~~~~~~~~~~~

The register port reaches the spine's registers in ``riu_regs`` and the
slices' counters over a pipelined bus. Directory accesses go through
``riu_ingress`` into the slice's stream. The register map and the timing of
each request are in doc/interface.rst.

The unit has one clock domain and one reset, so there is no reset of one part
alone and no transfer between clocks. ``rst_n`` is asserted asynchronously
and released through a two-stage synchronizer in ``riu_reset_sync``. The
slices get a synchronous reset through a register pipeline from the spine.
The spine's own units take the pipeline's reset ANDed with the synchronizer's
output, so they enter reset at the first edge after ``rst_n`` falls, when the
ports have already closed, and leave it with the pipeline. Without that AND
they ran on for two edges and took transfers that the ports no longer showed
(review finding L-1 in doc/design_review.rst).
``rst_n`` must be held low for at least 16 cycles with ``core_clk`` running,
which covers the synchronizer and the reset pipeline to the slices with room
for added pipeline stages. After release each slice runs the 256-cycle
directory sweep, and the input ports keep ``ready`` low until all four
sweeps have ended. What reset does to each port, queue, counter and SRAM is
listed in doc/interface.rst. The write-set SRAMs are not cleared, because
their write pointers are.

Flits sent before a reset are forgotten. The link controller shares the
unit's reset and discards their acknowledgments. ``ERROR`` records one that
arrives before the unit has sent a flit of its epoch; a later one is taken
as real.

Model checking
~~~~~~~~~~~~~~

The message protocol (writes, fences, flits, acknowledgments and completions)
and the slice pipeline (filter, fence marker, write pointer and overflow) are
checked with two Murphi models in model/, run by ``make model``. Each is built
at the smallest size at which requests collide, and checks ownership, data,
order and freedom from deadlock. The pipeline model follows the E2 to E5
stages cycle by cycle, with only the stalls and bypasses stated above. The
models pass on the design as specified (``protocol.m`` 6.1 million states,
``pipeline.m`` 6.2 million, each under three minutes on four threads). Each
of twelve rules was then removed through a switch in a model, and each
removal gives a counterexample (``make model-faults``). model/findings.rst
lists them, the choices made while writing the models, and what the cut-down
sizes leave out (three epochs, a one-entry filter, no packer).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - slices
     - 4
     - hash of the page to 2 bits
   * - SRAMs
     - 24 (6 a slice)
     - 2 directory ways and 4 epoch write-sets a slice
   * - slice cells
     - about 24,000
     - estimate, replaced by first synthesis
   * - spine cells
     - about 15,000
     - estimate, replaced by first synthesis
   * - placed cells
     - about 111,000
     - 4 x 24,000 + 15,000
   * - ``FILTER_DEPTH``
     - 48
     - 16 to 48 allowed; 48 comes nearest the slice estimate at first synthesis
   * - ``SLICE_CREDITS``
     - 6
     - five-cycle credit loop plus one
   * - ``FLIT_CREDITS``
     - 8
     - buffer depth guaranteed by the link controller

The filter depth moves the slice's size most, since each entry is a 38-bit
comparator. The spine's estimate is the less certain of the two, because its
four flit FIFOs alone hold 4 x 6 x 256 = 6,144 flops.

Floorplan
---------

The floorplan is generated from the synthesized netlist by
scripts/floorplan.py for the slice and scripts/floorplan_top.py for the top,
with the slice's settings in flow/riu_slice/floorplan.mk. The figures below
are the first estimates that those scripts replace.

Slice
~~~~~

All of the slice's signal pins are on its south edge, on M3 and M5, and its
clock pin is at the midpoint of that edge. The six SRAMs stand in two
columns of three along the slice's west and east edges. The macro's pins are
all on its west edge on M4, so the west column is placed MY and the east
column R0, and both face the logic between them. The directory ways are the
two SRAMs nearest the pin edge.

The columns set the core height. Three macros of 42.0 um, 3.36 um apart,
need 3 x 42.0 + 2 x 3.36 = 132.72 um, which rounds up to 492 rows of
0.27 um (132.84 um). The width then follows from the 54% utilization,
counting standard cells and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value (estimate)
   * - SRAM area
     - 6 x 16.72 um x 42.0 um
     - 4,213 um²
   * - standard-cell area
     - 24,000 cells x about 0.13 um²
     - about 3,120 um²
   * - core area at 54%
     - (4,213 + 3,120) / 0.54
     - about 13,580 um²
   * - core width
     - 13,580 / 132.84
     - about 102 um
   * - slice outline
     - core and a 2.16 um margin on each side
     - about 106.5 um x 137.2 um

The average of 0.13 um² a cell assumes about one scan flop (SDFHx1, 0.36 um²)
in seven cells and small gates of about 0.09 um² for the rest. First
synthesis replaces it.

The slice's 460 pins alternate between M3 and M5 along the 62 um of edge
between the SRAM columns and their halos (3.24 um). Each layer then has a
pin about every 0.27 um, which is several tracks apart.

Top
~~~

The outline is a rectangle of width W and height H with its north-east corner
notched out for the fabric link controller. The slices sit west of the notch
in two rows, mirrored across the spine channel. The north row is placed R0
and the south row MX, so all four pin edges face the channel. The spine runs
east along the channel into the leg, the part of the spine below the notch,
which holds the flit merge, the fence logic and the registers.

::

   y=309 +-------------+-------------+ - - - - - - +
         |  u_slice0   |  u_slice1   |             :
         |  R0         |  R0         |    notch    :
   y=169 +-------------+-------------+-------------+
         |  spine channel, H-tree centre     leg   |
   y=139 +-------------+-------------+             |
         |  u_slice2   |  u_slice3   |             |
         |  MX         |  MX         |             |
   y=0   +-------------+-------------+-------------+
        x=0                         x=222        x=296

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value (estimate)
   * - spine channel height
     - the larger of what the ingress and its repeaters need at half
       density and what the west pins need (about 20 um)
     - 30 um until synthesis gives the ingress area
   * - west part, up to the notch
     - 2.16 + 106.5 + 4.32 + 106.5 + 2.16 (margins, slices and the
       channel between them)
     - about 222 um
   * - notch and leg width
     - a third of the west part, so a quarter of W
     - about 74 um
   * - W
     - 222 + 74
     - about 296 um
   * - H
     - 2.16 + 137.2 + 30 + 137.2 + 2.16
     - about 309 um
   * - notch height
     - from the channel's top edge (y = 169 um) to the top
     - about 139 um, 0.45 H
   * - leg
     - 74 um by the height below the notch
     - about 74 um x 169 um
   * - outline area
     - 296 x 309 - 74 x 139
     - about 81,000 um²

The notch's bottom edge is the channel's top edge, so the spine runs straight
east into the top of the leg. The channel between the two slices of a row
holds no rows and is only the two slices' halos wide (4.32 um), well inside
the 12 um allowed for a plain channel.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - origin (um, estimate)
     - orientation
     - clock pin (um, estimate)
   * - ``u_slice0``
     - north-west
     - (2, 169)
     - R0
     - (55, 169)
   * - ``u_slice1``
     - north-east
     - (113, 169)
     - R0
     - (166, 169)
   * - ``u_slice2``
     - south-west
     - (2, 2)
     - MX
     - (55, 139)
   * - ``u_slice3``
     - south-east
     - (113, 2)
     - MX
     - (166, 139)

The spine's cells (about 3,000 um², estimated from the flop count above) are
small against the channel and leg (about 19,000 um²). The spine's room is set
by the slice rows and the notch rather than by its cells, and the rest is
left to repeaters, hold buffers and the clock tree.

The merge FIFO's entry registers stand in four bands across the leg, one per
slice, two bits of an entry a row (``flow/riu_top/fifo_bands.tcl``). The
west slices' bands are nearest the channel's mouth, since their buses are the
longest, and an 8 um strip along the leg's west edge is left to the
repeaters of the paths that run the leg's length. Each stored flit bit has
one buffer beside its slice pin and no repeater, and its net runs on M6 and
M7 (``flow/riu_top/bus_drivers.tcl``), so the west slices' buses reach the
leg over the south slices and leave the channel's horizontal tracks to the
ingress, the register unit and the scan ends.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - length at every other track
   * - west, at the spine channel
     - ``wr0_``, ``wr1_`` (130 each), ``fence_`` (66)
     - 326
     - M4, M6
     - about 18 um of 30 um
   * - leg, north
     - ``flit_`` (258), ``ack_`` (66)
     - 324
     - M5
     - about 31 um of 74 um
   * - leg, south
     - ``reg_`` (83), ``cmpl_`` (66), ``scan_`` (145), ``rst_n``, and
       ``core_clk`` on M7
     - 296
     - M5
     - about 28 um of 74 um

The west pins must stay within the channel so that they enter the ingress
directly, which is why the channel is at least about 20 um tall. ``cmpl_``
sits on the leg's south edge with its register beside the pins. The flit and
acknowledgment ports face the link controller in the notch.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a logic fix after tape-out
needs new metal masks only. A group holds the functions that a fix in this
design most often needs, in the drive strengths that synthesis chose for the
same logic. The slice's netlist is mostly scan flops, inverters and buffers,
XOR gates for the filter's hashes and compares, and AND-OR gates for the
drain's selects. The spine adds the fence's counters and the flit merge's
selects. The review's findings fell on fence accounting, the counters, the
drain and packer, the port handshakes and the reset gating, which need
gates, selects, compares and an occasional register.

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - inputs tied
     - why
   * - ``inv_a``, ``inv_b``
     - INVx2
     - low
     - a lost inversion, a polarity fix, or a pair as a delay buffer
   * - ``buf``
     - BUFx2
     - low
     - a buffer for a long or heavy net
   * - ``nand2``, ``and2``
     - NAND2x1, AND2x2
     - high
     - a missing qualifier on a valid, a ready or a reset
   * - ``nor2``, ``or2``
     - NOR2x1, OR2x2
     - low
     - a missing term in a condition or a combined reset
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - low
     - a compare bit, a parity or an epoch toggle
   * - ``ao22``, ``aoi22``, ``oai22``
     - AO22x1, AOI22x1, OAI22x1
     - low
     - a 2:1 select (with ``inv_a`` for its select), or a two-term condition
   * - ``ao21``
     - AO21x1
     - low
     - a set or hold term added to an existing enable
   * - ``dff``
     - DFFHQNx1
     - low (D and clock)
     - one more pipeline or state bit
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - \-
     - the group's own constants, which a fix can also take

All are RVT cells of 0.27 um rows. The flop is the plain flop that the scan
swap starts from (scripts/scan_swap.tcl), so a fix that uses it gets a flop
of the same kind as the design's before the swap. A group is 6.6 um of row,
about 1.78 um², with 14 logic cells and two tie cells.

Every input of a spare is tied through its group's own tie cells, never to a
rail, so that a metal change can lift it. Outputs are open. Gates and tie
cells are ``dont_touch``. The flop is not, because a ``dont_touch`` flop
stops the clock tree builder.

The flop's clock differs by level. In the slice it is tied low like its data
input, because the slice's groups were added to a layout whose abstract and
clock tree were already frozen, and a tied clock costs no clock power. A fix
that uses a slice's spare flop clocks it from the nearest leaf net of the
tree. In the spine the groups go in before the tree is built, so the flops
hang on ``core_clk`` and the tree builder reaches them as it does every
other register. A fix that uses one then needs no change to the clock
tree, which is the riskiest part of a metal-only change. A trial with tied
flops through global route (runs/top_1.6.rst) gave 40 clock buffers fewer
but no better timing or hold-buffer count, so the clocked flops were kept.
The project's constraint guard (``riu_check_constraints`` in
flow/common/guards.tcl) and the flat timing check (scripts/check_targets.py)
pass over an unclocked spare flop of the slice only, and the floorplan check
(scripts/check_floorplan.py) over an unchained flop named ``spare_gNN_dff``.
Each is shown failing on a working register with the same fault, and the
flat timing check also on an unclocked spine spare flop (``make
constraint-guard-bad-input``, ``make floorplan-check-spare-bad-input`` and
``make check-targets-bad-input``).
Spare flops are not scan flops and are on no chain.

Groups are placed from the data flow. A grid of squares of at most 25 um
covers each level's logic, and each square that holds logic gets a group
near its middle, pulled into the part of the square that holds cells. No
cell is then farther than about 21 um from its square's group, within the
30 um that a fix may reach. More groups go where a fix is likeliest.

.. list-table::
   :header-rows: 1

   * - level
     - where the groups go
     - when
   * - ``riu_slice``
     - a grid of 3 x 6 squares over the logic column (as wide as the
       globally placed cells and as tall as the rows), and one group each at
       the centroids of the packer's registers (``u_drain.g_flit*``), the
       drain queue (``u_drain.queue_*``) and the write-set control
       (``u_writeset.*``)
     - after global placement, before legalization, the tree and routing
       (flow/riu_slice/post_global_place.tcl)
   * - ``riu_top``
     - a grid of 11 x 7 squares over the spine's cells, which puts groups
       all along the spine channel and the leg, and one group each at the
       centroids of the fence's per-epoch counters (``u_fence.outstanding*``),
       the fence logic (``u_fence.*``) and the flit merge (``u_flit_merge.*``)
     - after global placement, before legalization, the tree and routing
       (flow/riu_top/post_global_place.tcl)

At the top, a square counts only the cells that stand on a row after global
placement. The global placer leaves some cells over the slices, and a group
placed there would be moved to the nearest free row by legalization.

``make spares-check`` measures the largest distance from any cell of a
level to its nearest complete group, by query on the routed layout
(scripts/check_spares.tcl), and fails above 30 um. ``make
spares-check-bad-input`` shows it failing on the placed slice without its
corner group ``g01``. The counts, areas and distances are in
runs/spares_1.5.rst.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``riu_slice``
     - M1 to M5
     - rails and straps up to M5, pins on M5
   * - ``riu_top``
     - M1 to M7 over the spine, M6 and M7 only over the slices
     - grid on M8 and M9, stacked down to the slices' M5 pins and the
       spine's rails

The top's supply sources are bump sites on M9, 50 um apart on each rail,
about 32 a rail over the 81,000 um² outline.

Clocking
--------

There is one clock, ``core_clk``, at 800 MHz in ``func`` and 100 MHz in
``shift`` on the same tree. It enters at the middle of the leg's south
edge. A scripted H-tree on M6 and M7, at double spacing, runs north
through the leg to the channel's centre line (y = 154 um), west along the
channel to the point between the slice columns (x = 111 um), and splits to
one tap at each slice's clock pin. The taps lie about 55 um east and west and
15 um north and south of that point, so the four branches are equal. The path
from the pin to a tap is about 154 + 148 + 55 + 15 = 372 um.

The spine's registers hang on their own branch of the trunk. That branch is
balanced against the slice's internal insertion delay, read from the slice's
timing view, so that the spine's registers and the slices' registers see the
edge at about the same time. Clock gates sit behind ``riu_clock_gate`` and
are all open in ``shift``. Each SRAM has its own gate, enabled in the cycles
in which its chip enable is asserted, because the SRAM's view charges every
clock edge. Inside the slice, the six gates hang on a clock buffer of their
own on the clock pin's net, beside the tree's root buffer, so that they add
no load to the registers' tree, and each stands beside its SRAM's clock pin
as an ICGx4. The SRAM's edge then comes 41 to 56 ps ahead of the registers'
mean at SS, which covers most of the 50 ps of input hold that the SRAM
wants (``runs/power_1.4.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - budget at SS
     - limit
   * - trunk and H, pin to tap
     - about 200 ps
     -
   * - inside the slice, tap to register
     - about 220 ps
     -
   * - insertion delay
     - about 420 ps
     - 595 ps
   * - skew across both levels
     -
     - 100 ps
   * - tap-to-tap skew
     -
     - 25 ps

The budgets are estimates and leave 175 ps of the insertion limit. Of the
100 ps of skew, the taps may take 25 ps, which leaves 75 ps for the spread
inside a slice and between the spine's branch and the slices' registers.

Timing budgets
--------------

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period, ``func`` / ``shift``
     - 1.25 ns / 10 ns
   * - uncertainty, setup / hold
     - 40 ps / 8 ps, both modes
   * - derate
     - 5% early and late on cells and nets, 10% on the SRAMs, which have a
       typical view only
   * - corners
     - SS (0.63 V, 100 C) for setup, hold, power and IR drop, FF for setup
       and hold, TT as the typical corner
   * - port drivers and loads
     - ``BUFx4_ASAP7_75t_R`` on every input, 10 fF on every output
   * - SLVT cells
     - at most 25% at each level
   * - slice utilization
     - 54%
   * - hold
     - met on every slice-to-spine and spine-to-slice path, hold buffers
       under 10% of the cell area
   * - static IR drop
     - at most 3% a rail, with 1.8 mW for each active 256x64 SRAM
   * - scan chains
     - inside one slice or the spine, at most 300 flops each

Ports of the unit
~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers, at
both levels, and applies to all ports of its interface in both directions.
The time left inside the unit is the period less the budget and the setup
uncertainty. In ``shift`` each port has 50% of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - interface
     - budget (``func``)
     - left inside the unit
   * - ``wr0_``, ``wr1_``
     - 500 ps
     - 710 ps (hash and skid register at E0)
   * - ``fence_``
     - 550 ps
     - 660 ps
   * - ``ack_``
     - 450 ps
     - 760 ps
   * - ``flit_``
     - 450 ps
     - 760 ps
   * - ``cmpl_``
     - 600 ps
     - 610 ps
   * - ``reg_``
     - 650 ps
     - 560 ps
   * - ``scan_``
     - 50% of the period, both modes
     -

Slice ports
~~~~~~~~~~~

Each slice port is registered inside the slice, and so is its spine end.
The first cut of the slice budgets is 0.85 ns of input delay and 0.85 ns of
output delay, against the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - path
     - top's share
     - slice's share
   * - spine register to slice input register
     - 0.85 ns for the spine register's clock-to-output, spine logic and top
       wire
     - 1.25 - 0.85 - 0.04 = 0.36 ns from pin to register
   * - slice output register to spine register
     - 0.85 ns for top wire, spine logic and setup
     - 0.36 ns from register to pin

The two shares add up to the period less the setup uncertainty. Any
difference between the clock arrival at the spine's registers and at the
slices' registers comes out of one share or the other, which is why the
spine's branch is balanced against the slice's insertion delay. The longest
top share is the E1 path from the skid register through arbitration and
steering and about 230 um of wire to the far slices.

The budgets were set once more from flat timing with extracted parasitics
across both levels (runs/flat_timing.rst). The first cut held for every
functional port at all four placements, but with only 36 ps to spare on
``in_page`` into the east slices, and it left the top nothing for its scan
route. The second and final set is:

.. list-table::
   :header-rows: 1

   * - slice ports
     - first cut
     - from flat timing
     - why it moved
   * - functional inputs, ``-max``
     - 0.85 ns
     - 0.90 ns
     - the east slices' ``in_page`` had 36 ps over the first cut, while the
       slice's own input paths had over 150 ps to spare
   * - outputs, ``-max``
     - 0.85 ns
     - 0.85 ns
     - every output held with room
   * - outputs, ``-min``
     - 0
     - -35 ps
     - the spine's registers may be clocked after the slice's register
       mean, so a slice output must not change until 35 ps after it; the
       spine's balance aims the FIFO's clock groups 35 ps and the rest
       15 ps before that mean, within 5 ps, and flat timing gives each
       slice output at least 28.7 ps over this budget (runs/top_closure.rst)
   * - scan ports, ``-max``
     - 0.85 ns (func), 5.0 ns (shift)
     - half the period plus 325 ps in both modes
     - the top gives its scan ports half the period and needs up to 275 ps
       to reach the far slices from the leg's south edge

Hold across the boundary depends on the same balance. The SRAM inputs will
need hold buffers, since the macro asks for 50 ps of hold at all corners.
About five buffers on each of the 444 data and control inputs of a slice's
SRAMs would take about 130 um², some 4% of the slice's cell area (estimate).

Power and IR drop
-----------------

The 3% per rail is shared between the levels, because their drops add. Both
shares are taken at SS, where the targets stand.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
     - load counted
   * - ``riu_slice``
     - 1.0%
     - 6.3 mV
     - its cells at the workload's activity, and all six SRAMs at 1.8 mW
   * - ``riu_top``
     - 2.0%
     - 12.6 mV
     - the spine's cells, and each slice at the power of the slice's
       sign-off run, drawn at its supply pins
   * - both
     - 3.0%
     - 18.9 mV
     -

At most four SRAMs of a slice are busy at once (two directory ways, the open
write-set and the one being drained), so counting all six is conservative.
Six SRAMs draw 10.8 mW, about 17 mA at 0.63 V. The 24 SRAMs draw 43.2 mW,
about 69 mA, which reaches the slices through the top's M8 and M9 grid. The
top counts this current because the sign-off command takes a hardened
block's power from that block's sign-off run by default.

Scan
----

Scan shifts at 100 MHz on ``core_clk`` with ``scan_en`` held high, and the
clock gates are open while it is. Chains stay inside one slice or inside
the spine, and none holds more than 300 flops. ``SLICE_CHAINS`` = 14 and
``SPINE_CHAINS`` = 26 in ``riu_pkg``, so the unit has 4 x 14 + 26 = 82 chains.
Both counts were fixed after first synthesis (runs/cell_counts.rst): a slice
at ``FILTER_DEPTH`` 48 has 3,933 flops, 281 a chain, and the spine has 7,363
scan flops, 284 a chain, the two flops of the reset synchronizer staying off
the chains.

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - The four 256-bit flit buses and the four write paths share the M6 and
       M7 tracks of the spine with the clock tree.
     - The tree is scripted and routed first, at double spacing.
       The write paths carry only the valid bit, item kind, page and entry
       (87 wires a slice), since bits 127 to 38 of a write are dropped at the
       port. The channel has about 468 M6 tracks against 1,032 flit wires, so
       the flit buses also run on M6 and M7 over the slice rows, which offer
       about 2,100 M6 tracks a row.
   * - The notch pushes the fence logic to the east end, off the tree's
       symmetry, so its paths to the far slices are long for setup and skewed
       for hold.
     - Each slice-to-spine path is one register-to-register hop within the
       0.85 ns top share, with no combinational ready across the top. The
       spine's registers have a separate branch balanced to the slices, and
       the flat timing run lists the worst boundary paths in both directions.
   * - The directory read, tag compare and filter match must fit the 7-cycle
       bound.
     - They are spread over E2 to E4. The SRAM read and tag compare are
       estimated at about 580 ps against 1.21 ns, from the SRAM's typical
       view with its 10% derate, and one cycle of the bound is still spare.
   * - The four epoch counters must settle in one cycle.
     - Each is a 15-bit add of a count of at most 16 and a subtract, with
       the zero test on the result. It is a short path, to be confirmed by
       placed timing.

Status of the figures
---------------------

Nothing in this document has been measured yet. Cell counts, areas, outline
dimensions, channel and leg sizes, clock insertion and hold-buffer figures
are estimates from first sizing and from the kit's cell and macro views. They
are replaced by the figures of first synthesis and the first placed runs. Every
figure that rests on the SRAM model is an estimate as well, because the
macro has a typical view only. Measured results are kept in runs/.
