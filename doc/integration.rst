Integration notes for sheepshead-riu
====================================

The unit is delivered as one hard macro, ``riu_top``, with an outline of about
296 um by 309 um (first estimate) whose north-east corner is notched out. The
notch, about 74 um wide and 139 um tall, is kept for the fabric link
controller, which faces the unit's flit and acknowledgment pins across the
notch's bottom edge. The unit runs on one clock, ``core_clk``, and one reset,
``rst_n``. Every output is driven from a register and every input is sampled
by one. Bit-level port definitions, data formats and registers are in
doc/interface.rst.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
   * - west, at the spine channel (about 30 um of edge)
     - ``wr0_``, ``wr1_``, ``fence_``
     - endpoint logic that observes writes and issues fences
   * - north edge of the leg, the notch's bottom edge
     - ``flit_``, ``ack_``
     - link controller in the notch
   * - south edge of the leg
     - ``reg_``, ``cmpl_``, ``scan_``, ``core_clk``, ``rst_n``
     - register bus, completion consumer, test and clock

The unit routes signals up to M7 and carries its power grid on M8 and M9, so
chip wiring should go around it. The abstract leaves the notch free on every
layer. Pins on the west edge are on M4 and M6, and pins on the leg's edges on
M5, except ``core_clk`` on M7.

Ports and budgets
-----------------

Each budget is the delay outside the unit, in ``func`` at SS, and applies to
all ports of the interface in both directions. It counts from the mean clock
arrival at the unit's registers, not from the ``core_clk`` pin. An input with a
500 ps budget must be stable at its pin no later than 500 ps after the edge
reaches the unit's registers. With an insertion delay of about 420 ps, that is
about 920 ps after the edge at ``core_clk``. An output with a 450 ps budget is
valid at its pin early enough to leave the outside 450 ps before the next edge
at the unit's registers. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving
each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - handshake
     - budget (``func``)
   * - ``wr0_``, ``wr1_``
     - valid/ready, 128-bit data (bits 37 to 0 used)
     - 500 ps
   * - ``fence_``
     - valid/ready, 64-bit data
     - 550 ps
   * - ``flit_``
     - valid with credits, 256-bit data
     - 450 ps
   * - ``ack_``
     - valid/ready, 64-bit data
     - 450 ps
   * - ``cmpl_``
     - valid/ready, 64-bit data
     - 600 ps
   * - ``reg_``
     - request/acknowledge, 16-bit address, 32-bit data
     - 650 ps
   * - ``scan_``
     - scan enable and chain ends
     - 50% of the period, both modes

The minimum delay of every budget is zero, also counted from the mean arrival
at the unit's registers. Registers outside that drive or sample the unit's
ports must therefore be clocked at about the unit's insertion delay, or
inputs that change early will miss hold inside the unit. The unit's Liberty
views give the arcs from ``core_clk`` for this balance. In ``shift`` each
port has 50% of the 10 ns period.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a
two-stage synchronizer inside the unit. It must be held low for at least 16
cycles with ``core_clk`` running, because the slices take their reset
synchronously through a register pipeline. After release the unit clears its
directory (256 cycles), and ``wr0_ready``, ``wr1_ready``, ``fence_ready`` and
``ack_ready`` stay low until that sweep ends, about 260 cycles after release.
Register requests other than ``DIR_CMD`` are served within 4 cycles of
release. A directory access waits for the sweep to end, which ``STATUS`` bit 5
shows.

Reset forgets every flit in flight. The link controller must share the unit's
reset, empty its flit buffers with it, and discard acknowledgments for flits
sent before it. An acknowledgment that still arrives after reset names an
epoch that is not closed or would take a count below zero, so the unit drops
it and sets ``ERROR`` bit 1 or bit 0. Software can read ``ERROR`` after reset
to check that none did.

Flit credits
------------

The flit port has no ready. The unit sends a flit in each cycle in which
``flit_valid`` is high and holds a credit counter that reset sets to
``FLIT_CREDITS`` = 8. The link controller must guarantee eight flit buffers
from reset on. It raises ``flit_credit`` for one cycle for each flit that it
has consumed, and never advertises empty buffers by credit pulses. A pulse
that would take the counter above 8 is dropped and sets ``ERROR`` bit 2. The
unit sends one flit a cycle as long as a credit comes back within eight
cycles of its flit leaving the unit.

An acknowledgment names an epoch (bits 1 to 0) and a count (bits 16 to 2),
so a fabric endpoint can answer several flits with one transfer. The count is
in invalidations, one for each sharer of each flit.

Clock
-----

``core_clk`` enters on one pin at the middle of the leg's south edge. It
runs at 800 MHz in ``func`` and at 100 MHz in ``shift``, on the same tree.
There is no other clock, and no clock leaves the unit.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - insertion delay at SS, pin to registers
     - about 420 ps (estimate)
     - 595 ps
   * - skew inside the unit
     -
     - 100 ps
   * - setup and hold uncertainty assumed
     - 40 ps and 8 ps
     -

The chip's clock tree should take the insertion delay from the unit's
Liberty view at each corner, not from this estimate.

Power
-----

The unit has one supply, ``VDD`` and ``VSS``, with its grid on M8 and M9.
Supply is taken from bump sites on M9, 50 um apart on each rail, about 32 a
rail over the unit. The static IR-drop limit is 3% of the supply a rail, at
SS (0.63 V), measured from those bumps. It is shared as 1.0% inside each
slice and 2.0% in the top's grid, so drop outside the bumps, in the package
and the chip, is not part of it. The 24 SRAMs are counted at 1.8 mW each,
43.2 mW in all.

Scan
----

The unit has ``SCAN_CHAINS`` = 82 chains, fourteen inside each slice and 26 in
the spine, none over 300 flops. The count was fixed after first synthesis
(runs/cell_counts.rst).
``scan_in`` and ``scan_out`` are on the leg's south edge. Shift runs at
100 MHz on ``core_clk`` with ``scan_en`` held high, and every clock gate in
the unit is open while it is. ``scan_en`` must be held low in functional
operation.

Hand-off views
--------------

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``riu_top`` with the four slices and their SRAMs merged
   * - LEF
     - abstract with the notched outline, pins and obstructions
   * - Liberty
     - SS, TT and FF, one view per corner
   * - netlist
     - Verilog of ``riu_top`` with the slices' netlist
   * - SPEF
     - extracted parasitics per corner, for the top and for each slice
       instance
   * - SDC
     - one file per mode, ``func`` and ``shift``

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - result
   * - outline
     - notch a quarter of the width, about half the height
     - 265.2 um x 300.2 um, notch 66.5 um x 140.4 um at the north-east
       corner
   * - insertion delay at SS
     - 595 ps
     - 494.8 ps, flat across both levels
   * - skew across both levels
     - 100 ps
     - 60.2 ps, flat; 0.1 ps between the four slice taps
   * - static IR drop
     - 3% a rail
     - 1.31% VDD and 1.68% VSS in the top's grid, plus 0.12% inside a
       slice
   * - power at SS
     -
     - 107.7 mW on the sign-off workload, of which 104.9 mW in the slices

These figures are from the whole sign-off runs and ``make check-targets`` on
the layout of commit 9e6106b (``runs/top_final.rst``).
