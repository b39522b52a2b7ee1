Integration notes for sheepshead-riu
====================================

The unit is delivered as one hard macro, ``riu_top``, whose north-east corner
is notched out for the fabric link controller. The controller sits in the
notch and faces the unit's flit and acknowledgment pins across the notch's
floor. The unit runs on one clock, ``core_clk``, and one reset, ``rst_n``.
Every output is driven from a register and every input is sampled by one.
Bit-level port definitions, data formats and registers are in the interface
(doc/interface.rst). Measured figures of the layout stand in the results
table at the end, each with the run that made it.

Outline and layers
------------------

The outline below is the routed layout's, as ``scripts/floorplan_top.py``
wrote it for the layout of commit 9f7f106. Coordinates are in um from the
die's south-west corner.

.. list-table::
   :header-rows: 1

   * - item
     - as built
   * - outline
     - polygon (0, 0), (265.248, 0), (265.248, 159.84), (198.72, 159.84),
       (198.72, 300.24), (0, 300.24)
   * - bounding box
     - 265.248 x 300.24 um (79,638 um²)
   * - notch
     - x from 198.72 to 265.248, y from 159.84 to 300.24 (66.528 x 140.4 um)
   * - leg, below the notch
     - 66.528 x 159.84 um
   * - spine channel, between the slice rows
     - y from 139.32 to 159.84, so its top edge is the notch's floor
   * - core
     - the outline's polygon, 2.16 um inside it

The unit uses every metal layer up to M9. Signals are routed up to M7 and
the supply grid covers the whole outline on M8 and M9, so chip wiring must go
around the unit. The notch lies outside the outline and is free on every
layer.

Pins
----

Signal pins sit on three edges, grouped by interface. Within an interface
they are ordered by port name and then by bit, from south to north on the
west edge and from west to east on the leg's edges (``wr0_data[0]`` is the
lowest pin of the west edge). Positions are pin centres. They come from the
floorplan script's pin placement, which has not changed since commit
9e6106b, whose routed DEF held every one of the 966 signal pins where that
placement puts it. On 9f7f106, ``make check-views`` compares every pin of
the abstract with the routed DEF.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - position (um)
     - layers
     - pitch
   * - ``wr0_``
     - 130
     - west (x = 0)
     - y 140.432 to 147.728
     - M4 and M6, interleaved
     - every other track: 0.096 um on M4, 0.128 um on M6
   * - ``wr1_``
     - 130
     - west
     - y 147.756 to 155.024
     - M4 and M6
     - as ``wr0_``
   * - ``fence_``
     - 66
     - west
     - y 155.052 to 158.736
     - M4 and M6
     - as ``wr0_``
   * - ``flit_``
     - 258
     - leg, north (the notch's floor)
     - x 199.884 to 250.956, y 159.702
     - M5
     - 0.192 um, with some gaps of 0.288 um
   * - ``ack_``
     - 66
     - leg, north
     - x 251.148 to 264.108, y 159.702
     - M5
     - as ``flit_``
   * - ``scan_``
     - 165
     - leg, south (y = 0)
     - x 199.884 to 233.964
     - M5
     - as ``flit_``
   * - ``core_clk``
     - 1
     - leg, south
     - x 231.952, among the ``scan_out`` pins
     - M7
     - no M5 pin within 0.5 um of it
   * - ``rst_n``
     - 1
     - leg, south
     - x 234.156
     - M5
     -
   * - ``reg_``
     - 83
     - leg, south
     - x 234.348 to 250.860
     - M5
     - as ``flit_``
   * - ``cmpl_``
     - 66
     - leg, south
     - x 251.052 to 264.108
     - M5
     - as ``flit_``

The pins are 0.084 by 0.024 um on M4, 0.084 by 0.032 um on M6 and 0.024 by
0.084 um on M5, and ``core_clk`` is 0.032 by 0.2 um on M7. The north-edge
pins stand 0.096 um inside the notch's floor, because the router takes the
notch for a wide-metal obstruction that M5 must keep 0.072 um from.

Ports and budgets
-----------------

Each budget is the delay outside the unit and applies to every port of its
interface in both directions. It counts from the mean clock arrival at the
unit's registers at each corner (t_mean in the results table), not from the
``core_clk`` pin. An input with budget B must be stable at its pin by
t_mean + B after the edge at ``core_clk``. An output with budget B is valid
at its pin by t_mean + T - B, where T is the period, so that the outside has
B before the next edge. For example, a write-stream input at SS must be
stable at its pin 500 ps after the edge reaches the unit's registers, which
is t_mean at SS plus 500 ps after the edge at ``core_clk``.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - budget, ``func``
     - budget, ``shift``
   * - ``wr0_``, ``wr1_``
     - ``valid``, ``data`` (bits 37 to 0 used)
     - ``ready``
     - 500 ps
     - 5 ns
   * - ``fence_``
     - ``valid``, ``data``
     - ``ready``
     - 550 ps
     - 5 ns
   * - ``flit_``
     - ``flit_credit``
     - ``valid``, ``data``
     - 450 ps
     - 5 ns
   * - ``ack_``
     - ``valid``, ``data``
     - ``ready``
     - 450 ps
     - 5 ns
   * - ``cmpl_``
     - ``ready``
     - ``valid``, ``data``
     - 600 ps
     - 5 ns
   * - ``reg_``
     - ``req``, ``we``, ``addr``, ``wdata``
     - ``ack``, ``rdata``
     - 650 ps
     - 5 ns
   * - ``scan_``
     - ``scan_en``, ``scan_in``
     - ``scan_out``
     - 625 ps (half the period)
     - 5 ns

These are the specification's limits (signoff/riu_top.limits.toml), and
constraints/riu_top.ports.sdc applies them. They assume a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

The minimum delay of every budget is zero, also counted from t_mean. An
input must therefore stay stable until t_mean after the edge at
``core_clk``, and an output does not change before then. Registers outside
that drive or sample the unit's ports must be clocked at about t_mean, or
inputs that change early will miss hold inside the unit. t_mean is the mean
over the spine's registers, which is what the sign-off command measures at
this level.

``rst_n`` has no budget. Its path from the pin to the reset synchronizer is
held within 625 ps, half a functional cycle, and it needs no timing relation
to ``core_clk`` outside the unit.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through
the two-stage synchronizer inside the unit. It must be held low for at least
16 cycles with ``core_clk`` running, because the slices take their reset
synchronously through a register pipeline. After release the unit clears its
directory (256 cycles), and ``wr0_ready``, ``wr1_ready``, ``fence_ready`` and
``ack_ready`` stay low until that sweep ends, about 260 cycles after release.
Register requests other than writes to ``DIR_CMD`` are served within 4
cycles of release. A directory access waits for the sweep to end, which
``STATUS`` bit 5 shows.

When ``rst_n`` falls, the ready and valid outputs drop at once, and the
spine's units reset at the next rising edge, so no transfer offered from
then on is taken, and no flit, credit or acknowledgment is counted. The
slices reset three edges later, two through the reset pipeline and one
through the register on each slice's ``rst_n`` port, and leave reset one
cycle after the spine's units. Until release 1.3 the spine's units also
waited those two edges and could take a transfer that the port no longer
showed (review finding L-1).

Reset forgets every flit in flight. The link controller must share the
unit's reset, empty its flit buffers with it, and discard acknowledgments for
flits sent before it. The unit cannot enforce this. A stray acknowledgment
that arrives before the unit has sent its first flit after the reset names
an epoch that is not closed or takes a count below zero, so the unit drops it
and sets ``ERROR`` bit 1 or bit 0. Once a flit has been sent, a stray
acknowledgment of that epoch looks like a real one and can complete a fence
early, as the counterexample ``LATE_STRAY_ACK`` in Model findings
(model/findings.rst) shows. Software can read ``ERROR`` after reset, but a
clear register does not prove that none arrived.

Flit credits
------------

The flit port has no ready. The unit sends a flit in each cycle in which
``flit_valid`` is high and keeps a credit counter that reset sets to
``FLIT_CREDITS`` = 8. The link controller must guarantee eight flit buffers
from reset on. It raises ``flit_credit`` for one cycle for each flit that it
has consumed, and never advertises empty buffers by credit pulses. A pulse
that would take the counter above 8 is dropped and sets ``ERROR`` bit 2.

The unit takes three cycles of the credit loop itself (the output register,
the register on ``flit_credit`` and the counter). It keeps sending one flit a
cycle as long as the credit for each flit is raised no later than five
cycles after the cycle in which that flit was on the port.

An acknowledgment names an epoch (bits 1 to 0) and a count (bits 16 to 2),
so a fabric endpoint can answer several flits with one transfer. The count is
in invalidations, one for each sharer of each flit.

Clock
-----

``core_clk`` enters on one pin at the middle of the leg's south edge. It
runs at 800 MHz in ``func`` and at 100 MHz in ``shift``, on the same tree.
There is no other clock, and no clock leaves the unit. Inside, a scripted
H-tree on M6 and M7 runs from the pin to one tap at each slice's clock pin,
and the spine's registers hang on a branch of their own that is balanced to
the slices' registers.

The results table gives the insertion delay, the skew across both levels and
t_mean. The chip's tree should balance its registers on the unit's ports to
t_mean at each corner. The budgets above assume 40 ps of setup and 8 ps of
hold uncertainty and 5% on-chip variation.

Power
-----

The unit has one supply, ``VDD`` and ``VSS``. Its grid has M8 straps 1.4 um
wide running east to west, each rail every 5 um, and M9 straps 3.6 um wide
running north to south, each rail every 10 um, with the two rails
interleaved. Supply comes from bumps on a 50 um lattice for each rail. A
bump site is a lattice point that lies on an M9 strap of its rail, and each
site feeds 16 um of its strap.

.. list-table::
   :header-rows: 1

   * - rail
     - lattice (um)
     - sites
     - columns
   * - ``VDD``
     - x = 25 + 50i, y = 25 + 50j
     - 27
     - x 25 to 175 with y 25 to 275, and x 225 with y 25 to 125
   * - ``VSS``
     - x = 50 + 50i, y = 50 + 50j
     - 21
     - x 50 to 150 with y 50 to 250, and x 200 and 250 with y 50 to 150

The grid script (flow/riu_top/pdn.tcl) sets the M9 strap pitch so that
every fifth strap of a rail passes under the lattice, and the hook after the
grid (flow/riu_top/post_pdn.tcl) writes the sites as the sign-off command's
power sources. The chip's bump map must put a bump on each site, or the drop
has to be analysed again.

The static IR-drop limit is 3% of the supply a rail at SS (0.63 V), measured
from the bumps. It is shared as 1.0% inside each slice and 2.0% in the top's
grid, and the two drops add. Drop in the package and the chip outside the
bumps is not part of it. Power and drop count each of the 24 SRAMs at the
specification's 1.8 mW, all active, so both are estimates.

Scan
----

The unit has ``SCAN_CHAINS`` = 82 chains, fourteen inside each slice and 26
in the spine, none over 300 flops. The counts were fixed after first
synthesis (runs/cell_counts.rst). ``scan_en``, ``scan_in`` and ``scan_out``
are on the leg's south edge. Shift runs at 100 MHz on ``core_clk`` with
``scan_en`` held high, and every clock gate in the unit is open while it is.
``scan_en`` must be held low in functional operation.

Sign-off and the router's timer time every register and every scan input in
``shift``, the registers behind clock gates included. OpenSTA passes no edge
through a clock gate whose SE pin is held at 1, so with the ``shift``
constraints it leaves the merge FIFO's 6,072 entries and their scan inputs
untimed (runs/shift_timing.rst). An integrator who times the unit in OpenSTA
should take shift hold from a run with ``scan_en`` left free, as the flow
SDC ``constraints/riu_top.flow.sdc`` does.

Views
-----

``make handoff`` brings the layout of both levels up to date and writes the
hand-off folder ``build/handoff``. ``make handoff-views`` writes the same
folder from the layout as it stands and starts no layout stage. The recipes
are in ``flow/riu_top/handoff.mk``. Every file is listed in
``MANIFEST.tsv`` with its sha256 and what it is.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``riu_top/riu_top.lef``
     - abstract of the unit as one block
   * - ``riu_top/riu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner each
   * - ``riu_top/riu_top.gds``, ``.def``, ``.v``, ``.spef``
     - routed layout with the slices merged in, netlist, parasitics
   * - ``riu_top/sdc/riu_top.MODE.CORNER.sdc``
     - standalone constraints for ``func`` and ``shift`` at each corner
   * - ``riu_slice/``
     - the slice's LEF, Liberty and SPEF for each corner, netlist, GDS, and
       ``riu_slice_budgets.tsv``
   * - ``clock/htree.tcl``
     - the script that builds the top's H-tree
   * - ``flat_timing/``
     - ``summary.tsv`` and ``paths.txt`` of each flat timing session, and
       the files they were run on
   * - ``reports/``
     - ``check_views.txt`` and ``sdc_slack.rst``, described below

Abstract
~~~~~~~~

LEF has no notched outline, so ``SIZE`` is the bounding box (265.248 x
300.24 um) and the notch is described by leaving it empty. No obstruction
and no pin lies in the notch, on any layer. The ASAP7 technology LEF
defines no ``OVERLAP`` layer, so the outline cannot be given as an overlap
shape either. To place the link controller in the notch, allow its box to
overlap the unit's bounding box there.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``
on the final database. That blocks each layer in use over the whole
bounding box, the notch included, and the tool's other modes block the notch
as well. ``scripts/lef_outline.py`` then cuts every obstruction to the DIEAREA
polygon of the routed DEF. M1 to M8 are blocked over the whole outline. M8
holds the lower straps of the grid and the signal routing ends at M7, so
chip wiring must stay off both.

On M9 the only metal of the unit is its supply straps, 3.6 um wide, 26
for VDD and 26 for VSS alternating at a 5 um pitch. They are the ``VDD`` and
``VSS`` pins of the abstract, exactly as they stand in the routed DEF, and M9
carries no obstruction. An obstruction there would only cover the pins on
which the bumps land. The Pad layer holds nothing of the unit and is left
open too. Signal pins are on M4 to M7, as listed under Pins.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by ``write_timing_model`` in a session of its
own with only that corner's libraries loaded, because with several corners
loaded every model takes the slow corner's clock-to-output. The slice's model
of the same corner stands for the four slices. The session reads the flow
SDC with ``scan_en`` free, so the model holds the scan ports' arcs as well as
the functional ones, as the slice's does. The ``set_driving_cell`` lines are
left out, because the model would count the driving cell into every arc, and
the clock's source latency is set to 0, so every arc counts from the
``core_clk`` pin.

Three things about the models must be known to read them right:

- The clock-to-output arcs are written without on-chip variation, while the
  setup and hold arcs include the 5% derates. The integrator's timing must
  therefore apply the specification's 5% cell-delay derate to the ``riu_top``
  instance, as the top's own SDC does to the slices. A cell derate in
  OpenSTA does not touch timing checks, so the setup and hold arcs are not
  derated twice. At SS on the layout of 9e6106b, ``cmpl_valid`` had a late
  clock-to-output of 731 ps in the table and 767 ps on the routed top.
- Clock uncertainty is not in the model. It belongs to the integrator's
  constraints.
- The clock must be propagated. With an ideal clock, OpenSTA takes the
  model's own clock tree delay (368.1 to 467.6 ps at SS, in the model of
  9f7f106) out of every arc.
- An output pin's capacitance is the wire from the unit's driver to its pin,
  and the output tables are read at that wire plus the outside load. A load
  of 10 fF on ``cmpl_valid`` is read at 16.1 fF (6.1 fF of wire in the model
  of 2290dac).

The ASAP7 extraction rules have one corner, so ``riu_top.spef`` from the
final report serves all three corners and no SPEF is extracted again.

Full adders in the models
^^^^^^^^^^^^^^^^^^^^^^^^^

The router's models are optimistic wherever a port's worst path runs through a
full adder from its carry output to its sum output (``FAx1`` ``CON`` to
``SN``). In the ASAP7 Liberty this arc is unusual, because its related pin
is an output of the cell. ``SN`` has seven timing groups related to
``CON``: six conditional ones (``combinational_rise`` or
``combinational_fall`` with a ``when``) and one plain ``combinational``
group. OpenSTA reads them with the warning "timing group from output port".
The router's model writer leaves the arc out of every late path, so a setup
through it is written as if the adder went straight from its input to
``SN``. On early paths it keeps the arc but gives it more delay than the
cell has, so a hold through it reads too small.

We traced ``fence_valid``'s rising setup at SS in a session set up as the
models' own (no driving cell, so the pin sees a 0 ps edge and its 12.5 fF
of wire and buffer, and an ideal clock source). The routed path and the
path that the model stands for agree stage by stage up to the adder and after
it, and the slew at ``SN`` is the same 67.85 ps in both. The routed figures
here are the router's timer's, 0.03 ps above OpenSTA's 24.48 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - routed (ps)
     - model (ps)
   * - port wire to ``input1095`` (``BUFx4``), slew 26.19 ps
     - 8.67
     - 8.67
   * - ``input1095``, then ``_22642_`` (``NAND2x1``) with wires
     - 59.40
     - 59.40
   * - ``_22643_`` (``FAx1``), ``CI`` falling to ``CON`` rising, 1.46 fF
     - 44.56
     -
   * - ``_22643_``, ``CON`` rising to ``SN`` falling
     - 37.22
     -
   * - ``_22643_``, ``CI`` falling to ``SN`` falling
     -
     - 68.45
   * - hold buffers, ``AOI21x1`` and wires to ``u_ingress.fence_ready`` D
     - 245.86
     - 245.86
   * - arrival at D
     - 395.71
     - 382.38
   * - clock at the register, less the setup time of 27.52 ps
     - 371.20
     - 371.20
   * - setup arc
     - 24.51
     - 11.18

The model's figure is exactly the routed top's with the ``CON`` to ``SN``
arc of ``_22643_`` disabled, and a model written with that arc disabled is
the same file byte for byte. The arc costs 13.33 ps at SS. On the top,
input transitions of 0, 20, 80 and 320 ps on the port left the model as it
was. On the small case below, so did a ``BUFx4`` driving cell, loads on the
outputs and the carry net, the clock's transition and the router's own
timing settings (tools/log/timing_model.txt).

The same fault shows on the early side at ``wr0_data``. The page hash folds
the page bits through full adders whose carry outputs are left open, and
the fastest path from some bits runs into an adder and out through its
``CON`` and ``SN``. There the model's hold is up to 8.46 ps too small at SS
(``wr0_data[36]``: 240.56 ps in the model, 249.02 ps routed). With every
adder's ``CON`` to ``SN`` arc disabled the model gives 237.67 ps, so the
writer does use the arc on early paths, with too much delay.

``tests/cases/fa_arc.v`` shows both faults on nine cells, and ``make
check-views-full-adder`` checks its model as the levels' models are
checked. At SS the model reads ``carry_in``'s setup as 77.96 ps for both
edges, against 97.37 ps (rise) and 92.08 ps (fall) in OpenSTA, and
``addend_in``'s falling hold as -48.78 ps against -41.83 ps. The target fails
for as long as the model writer does.

No setting of the writer mends this, so the fix is in the netlist. From
release 1.6 the top's synthesis bars ``FAx1`` (``RIU_TOP_SYNTH_DONT_USE`` in
flow/common/asap7.mk), and sums and carries are made of XOR, XNOR and
majority gates, so no port's path runs through ``CON`` to ``SN``. Releases
1.3 to 1.5 reached the same end by an ECO on release 1.2's routed layout
(runs/eco_1.3.rst). The slice has six ``FAx1``, none of them on a port path
that the check finds wrong, and its settings are unchanged. A later layout
that puts an adder's sum on a port's path again would bring the fault back,
and ``make check-views`` would fail on it.

The top's models are written with each arc timed on its own. The router
times two input pins of one gate on one net as switching together, which
Liberty's arcs and the flat netlist's timing do not. Release 1.6's synthesis
left four such gates on input ports' paths (an AO32x1 with A2 and A3 tied,
three times, and an AO331x1), and models written with the router's default
were 12 to 21 ps apart from the routed timing there. ``make
check-views-tied-pins`` shows it on ``reg_we``'s path with its wires.

On release 1.2's layout (4bffdc1) nine items were outside the check's 5 ps,
all inputs of the spine's ingress. An integrator who still holds release
1.2's views should use these routed figures in place of the model's.

.. list-table::
   :header-rows: 1

   * - corner
     - item
     - model (ps)
     - routed (ps)
   * - SS
     - ``fence_valid`` setup, rising
     - 11.18
     - 24.48
   * - TT
     - ``fence_valid`` setup, rising
     - -11.51
     - -3.28
   * - FF
     - ``fence_valid`` setup, rising
     - -18.04
     - -12.75
   * - SS
     - ``wr0_data[36]`` hold, rising
     - 240.56
     - 249.02
   * - SS
     - ``wr0_data[32]`` hold, rising
     - 233.53
     - 239.83
   * - SS
     - ``wr0_data[37]`` hold, falling
     - 223.12
     - 228.89
   * - SS
     - ``wr0_data[6]`` hold, falling
     - 240.00
     - 245.17
   * - TT
     - ``wr0_data[37]`` hold, falling
     - 167.80
     - 173.80
   * - TT
     - ``wr0_data[36]`` hold, rising
     - 181.34
     - 187.23

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The committed constraints source the sign-off command's SDC procedures and
time every port from the clock pin of the register nearest the mean clock
arrival (``at_mean_arrival``). The hand-off SDCs are written by
``scripts/top_sdc.tcl``, which loads the routed top with one corner, sources
the mode's committed SDC and writes back the constraints as applied. No
register is named in them. The clock is ideal at the ``core_clk`` port, and the
reference register's clock arrival is added to every port delay as a
number. An input's ``-max`` delay gets that register's late arrival and its
``-min`` delay the early one. An output's ``-max`` delay gets the early
arrival and its ``-min`` delay the late one, which is how the timer reads a
reference pin. At SS in ``func`` on 9f7f106, for example, the write
streams' 500 ps budget becomes ``set_input_delay 951.132 -max`` (late
arrival 451.13 ps) and ``-min 382.890`` (early arrival 382.89 ps). The mean
over the registers, 417.02 ps, would have moved every port by half that
spread. Each file states
the reference register and its arrivals in its header, and none sources
another file.

The arrivals differ between corners, so each mode has one file a corner. The
files are for timing the routed netlist of the unit on its own. With the
timing models, the integrator's own port timing takes their place.

Every file was timed again on the routed top in a session of its own and
compared with the committed SDC on the same layout and SPEF, and with the
sign-off figures in ``build/signoff/riu_top/report.json``. Register paths,
input paths and hold agree with the committed SDC to 0.1 ps. An output path
loses the reconvergence credit that it earns against a reference pin, so its
slack reads worse, by up to 26.3 ps (output hold at SS in ``func``); at SS
in ``func`` that makes an output path, at 0.0608 ns, the worst setup path of
the written file, against 0.0666 ns for the committed one. The difference
errs to the safe side, and ``scripts/sdc_slack_table.py`` fails if a written
file ever reads more slack than the committed one. Slack in ns, from the
hand-off run on the layout of commit 4e7d0d1
(``build/handoff/reports/sdc_slack.rst``, runs/handoff.txt):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off
     - setup, written SDC
     - hold, sign-off
     - hold, written SDC
   * - func, SS
     - 0.1073
     - 0.0608
     - 0.0544
     - 0.0544
   * - func, TT
     - 0.2197
     - 0.1911
     - 0.0341
     - 0.0344
   * - func, FF
     - 0.2860
     - 0.2662
     - 0.0215
     - 0.0225
   * - shift, SS
     - 0.4230
     - 0.4170
     - 0.0544
     - 0.0544
   * - shift, TT
     - 0.4895
     - 0.4861
     - 0.0341
     - 0.0344
   * - shift, FF
     - 0.5242
     - 0.5222
     - 0.0215
     - 0.0225

Sign-off extracts the parasitics again, and its SPEF is not the final one.
On 4e7d0d1 the committed SDC on the final SPEF reads 0.0666 ns of setup at
SS in ``func``, 40.7 ps below sign-off's 0.1073 ns; at TT and FF the gap is
25 and 17 ps. On 9e6106b, timing with sign-off's SPEF in place of the final
one brought the committed SDC within 0.3 ps of sign-off's setup at SS; that
comparison was not repeated since, so the gap is not explained here.
Setup under the written files errs to the safe side of sign-off at every
corner; hold reads between 0.2 ps less and 1.0 ps more than sign-off's,
within its 8 ps uncertainty.

Slice budgets
~~~~~~~~~~~~~

``riu_slice_budgets.tsv`` lists each slice interface with its ports and its
input and output delays in ns, ``-max`` and ``-min``, for both modes, all
counted from the mean clock arrival at the slice's registers. The values are
those of ``constraints/riu_slice.ports.sdc``, evaluated by
``scripts/slice_budgets.py``. Beside them stand the bars of the slice's
sign-off configuration that each delay had to meet. In ``func``, inputs have
0.900 ns and outputs 0.850 ns, outputs must hold for 0.035 ns after the
slice's register mean (``-min -0.035``), and the scan ports have 0.950 ns.

Flat timing
~~~~~~~~~~~

The flat timing report is copied as ``make flat-timing`` last wrote it, and
``make handoff`` does not run it. The copy fails unless that run used the
netlists and SPEF files handed off here, so a report of an older layout is
never handed over.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs ``scripts/check_views.py``, and the hand-off
fails unless it passes. The abstract is compared with the routed DEF in
size, pin names, each pin's layers and shapes, the empty notch, the blocked
layers M1 to M8, and the open M9, whose every supply wire must lie within
the pins.

The models of both levels are compared with their routed layouts at every
port. OpenSTA times each level from its netlist and SPEF at SS, TT and FF
(``scripts/port_arcs.tcl``). The ports are at zero delay from an ideal clock
edge, with no driving cell, 10 fF on the outputs and no uncertainty. Every
input gives its setup and hold and every output its late and early
clock-to-output, each for a rising and a falling port, and each item must
match the model's table within 5 ps either way. An item that one side has
and the other lacks fails too. ``rst_n`` at the top has no hold, because the
SDC that the models were written from removes it. The tables are read at
zero slew and at the load described above. A faithful model lands within
about a picosecond, the error of reading between two table points, and 5 ps
stays under the 8 ps hold uncertainty. The report lists, for each port group
(``wr0_data``, ``scan_in`` and so on), its items, how many failed, the least
margin and the three worst items, where a negative margin is optimistic.

The three top sessions run side by side with the slice's three, which follow
one another. In the hand-off run on the layout of release 1.3 (commit
4e7d0d1), beside a sign-off run of the slice, each top session took 166 to
171 s and each slice session 23 to 26 s, and the comparison took about a
second for each level.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - items with a path
     - failed
     - least margin
   * - ``riu_top``
     - 965
     - 8,739 (2,841 more have neither a path nor an arc)
     - 9
     - -13.30 ps (``fence_valid`` setup at SS)
   * - ``riu_slice``
     - 463
     - 5,556
     - 0
     - -0.21 ps (``scan_en`` at SS)

Every item that failed is listed above with its figures. Outside
``fence_valid`` and the write streams' data, no top item is more than
0.27 ps optimistic, and the widest difference is 3.51 ps (pessimistic, at
``wr0_valid``).

``make check-views-bad-input`` runs the checks on broken copies, and each
must fail for its own reason. The copies are a LEF with ``fence_valid``
moved from M6 to M4, a LEF 5.4 um wider, the tool's own abstract with the
notch blocked, an SS model whose ``fence_valid`` setup is 900 ps, an SS
model without ``ack_valid``'s hold arc, a written SDC that reads 10 ps more
output slack than the committed one, and flat timing of another netlist.
All seven were rejected.

Not checked: the via shapes on M9 (only the straps' wires are compared with
the pins), the models at a port slew other than zero, their clock pin's own
arcs, leakage and area, and the abstract in any reader but OpenROAD's. At
nonzero slews the model moves less than the routed top does. For
``fence_valid``'s falling setup at SS, where no adder is involved, the model
is 2.0 ps under the routed figure at 20 ps, 3.2 ps at 40 ps and 3.8 ps at 80
and 160 ps. The GDS, DEF, netlist and SPEF are copied as signed off.

Metal-only fixes
----------------

Both levels carry spare cells for a fix after tape-out: 21 groups in each
slice and 32 in the spine, each with two inverters, a buffer, NAND2, NOR2,
AND2, OR2, XOR2, XNOR2, AO22, AOI22, OAI22, AO21, a plain flop and its own
tie cells (doc/specification.rst, Spare cells). Every cell of a level is
within 30 um of a complete group. Spares are named ``spare_gNN_ROLE``, and a
group's tie nets ``spare_gNN_low`` and ``spare_gNN_high``.

A fix is asked for as a change file of a few lines, which names the spares
by function and the nets and pins by name. For example, a buffer of two
inverters on a net, as in eco/riu_slice_buffer.txt:

::

   spare first inv
   spare second inv
   net eco_buffer_middle
   net eco_buffer_out
   connect first/A _01585_
   connect first/Y eco_buffer_middle
   connect second/A eco_buffer_middle
   connect second/Y eco_buffer_out
   loads _01585_ eco_buffer_out

``spare`` takes the nearest free spare of a function within 30 um of the
pins of the nets that the change names, ``net`` makes a net, ``connect``
puts a spare's pin on a net, lifting it from its tie, and ``loads`` moves
every load of a net to another. The stage refuses a change that needs a
function with no free spare within reach, or that names a net the layout
does not have, and changes nothing then.

``make eco-metal-slice`` and ``make eco-metal-top`` (flow/common/eco_metal.mk)
make the change on the level's routed database in build/eco_metal/, route
the touched nets in a session where every other net is held as it is, and
run the level's last stages to a new GDS. No cell is added, moved or
resized, and fill stays. The new wiring may use every routing layer of the
level: M1 to M5 in the slice and M1 to M7 at the top. A fix therefore
changes metal and via masks only. A slice fix changes all four copies of the
slice, since they are one block, and the top must be timed again with the
slice's new views. ``make eco-metal-signoff-slice`` and
``eco-metal-signoff-top`` then run the sign-off command's ``frozen`` check
against the level's release layout, with ``base_layers``, ``pins`` and
``outline`` kept, and the checks named in ``ECO_METAL_CHECKS``. ``make
signoff`` asks for ``frozen``, ``equiv``, ``rtl``, ``slack``, ``routing``,
``drc`` and ``lvs``, because a change of metal alone is judged first by its
wiring and the decks. CI asks for the first four on the slice, since ``drc``
takes about seven minutes there. The buffer changes keep the function, so
``equiv`` compares with the level's own synthesized netlist.

Changes of function
~~~~~~~~~~~~~~~~~~~

The RTL, the model and the testbench cases of the release stay as they are,
so that make still rebuilds the release layout. A fix that changes the
function comes as two files in eco/: the change file for the spares, as
above, and a unified diff against the project's root (``diff -u``, paths
``a/rtl/...`` and ``b/rtl/...``) that makes the same change in the RTL. The
testbench takes its expected results from the cases that model/riu_model.py
writes into tests/cases, so a fix that changes what the ports show patches
the model in the same diff. The diff may touch rtl/, model/ and tests/cases
only. The stage refuses one that reaches anything else, the locked
testbench in particular, and one whose hunks do not apply.

The stage's test is eco/riu_slice_counter_bit.txt with
eco/riu_slice_counter_bit.patch. One spare inverter goes between the port
buffer and the hold buffer of ``rb_rdata[31]``, so every counter read of
the slice returns bit 31 inverted. The diff inverts the same bit where
rtl/riu_slice.sv drives ``rb_rdata``, and where the model gives a counter's
value. No case counts to 2\ :sup:`31`, so bit 31 reads as 1 in every case,
and the changes of ``LOGGED`` that the testbench measures stay as they
were.

``make eco-metal-func-signoff-slice`` does the following, all in
build/eco_metal/riu_slice_func/:

#. It makes the layout from the change file, as ``eco-metal-slice`` does
   (layout/).
#. It copies rtl/, model/ and tests/cases into tree/, applies the diff
   there, and runs the patched model to write the cases again. The rest of
   the tree links to the project.
#. It synthesizes the patched RTL with the same synthesis as
   ``make synth-slice`` (synth/).
#. It writes the change's configuration and design json, with the changed
   layout as ``def`` and ``gds``, the new netlist as ``synth``, and a
   ``[frozen]`` table as above, and runs the sign-off command from tree/
   with ``design``, ``bench`` and the checks in ``ECO_METAL_CHECKS``.

The sign-off runs from tree/ because the testbench opens its cases under
tests/cases of the folder that it runs in. ``bench`` and ``rtl`` then see
the patched RTL and cases, and ``equiv`` the new netlist.
``make eco-metal-func-slice-unpatched`` runs ``rtl`` on the same layout
against the project's own RTL, and passes only when exactly the output
``rb_rdata[31]`` differs. It shows that the layout really carries the new
function. Another fix runs the same targets with ``ECO_METAL_FUNC_CHANGE``
and ``ECO_METAL_FUNC_PATCH`` set to its files. A fix that is to be released
needs the level's whole sign-off run on the new layout, and the top's run
with the slice's new views.

Results
-------

Every measured figure of the layout stands here, with the run that made it.
They are from release 1.6's layout: the top built from its own synthesis of
the RTL against the slice's own views, with 32 spare groups placed in the
flow, and release 1.5's slice (runs/top_1.6.rst). The sign-off runs and
``make check-targets`` were made on commit e9ac823. The rows on paths
through the SRAMs were read from release 1.4's slice runs on b2b20fe and
were not read again, and say so.
Figures marked as estimates rest on the SRAMs' typical-only timing view or
on the 1.8 mW counted for each SRAM.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
     - run
   * - setup slack, ``func`` at SS
     - 0
     - +111.0 ps (``u_slice0/scan_out[0]`` to its port), +162.1 ps on
       other paths
     - sign-off of ``riu_top`` at commit e9ac823 (runs/signoff_riu_top.txt)
   * - hold slack, both modes at FF
     - 0
     - +21.5 ps
     - sign-off of ``riu_top`` at commit e9ac823 (runs/signoff_riu_top.txt)
   * - output paths against their budgets
     - 0
     - setup +111.0 ps at SS, hold +69.5 ps at FF
     - sign-off of ``riu_top`` at commit e9ac823 (runs/signoff_riu_top.txt)
   * - flat setup at SS and hold at FF, both levels
     - 0
     - +86.5 ps (+149.1 ps functional) and +25.1 ps (+13.0 ps on scan)
     - ``make check-targets`` on the layout of commit e9ac823
       (runs/check_targets.txt)
   * - slice ports against the slice's budgets, all four placements
     - 0
     - least margin +29.4 ps (input hold of ``u_slice1`` ``in_entry[19]``
       at FF)
     - ``make check-targets`` on the layout of commit e9ac823
       (runs/check_targets.txt)
   * - paths through the SRAMs, inside a slice
     - 0
     - setup +364.1 ps into an SRAM and +670.1 ps out of one at SS, hold
       +26.9 ps into one at FF (estimates)
     - sign-off of ``riu_slice`` at commit b2b20fe, release 1.4, from its timing tables (not read again)
       (``timing/func/SS`` and ``FF``, ``sta.tsv``)
   * - t_mean, the mean clock arrival at the spine's registers
     -
     - 402.0 ps at SS, 293.6 ps at TT, 230.2 ps at FF
     - sign-off of ``riu_top`` at commit e9ac823 (runs/signoff_riu_top.txt), read from its clocks check
   * - spread of the port registers' clock arrival about t_mean
     - 62.5 ps
     - 22.6 ps at SS, 19.3 ps at TT, 17.1 ps at FF
     - sign-off of ``riu_top`` at commit e9ac823 (runs/signoff_riu_top.txt), read from its clocks check
   * - insertion delay across both levels, SS
     - 595 ps
     - 482.9 ps
     - ``make check-targets`` on the layout of commit e9ac823
       (runs/check_targets.txt)
   * - skew across both levels, SS
     - 100 ps
     - 60.8 ps
     - ``make check-targets`` on the layout of commit e9ac823
       (runs/check_targets.txt)
   * - tap-to-tap skew, SS
     - 25 ps
     - 0.3 ps
     - ``make check-targets`` on the layout of commit e9ac823
       (runs/check_targets.txt)
   * - power at SS, sign-off workload
     -
     - 57.7 mW, of which 55.0 mW in the four slices at 13.7 mW each
       (estimate; release 1.3: 107.6 mW)
     - sign-off of ``riu_top`` and of ``riu_slice`` at commit e9ac823
       (runs/signoff_riu_top.txt, runs/signoff_riu_slice.txt)
   * - static drop in the top's grid, SS
     - 2% a rail
     - 1.47% (9.24 mV) on the worse rail (estimate)
     - sign-off of ``riu_top`` at commit e9ac823 (runs/signoff_riu_top.txt)
   * - static drop inside a slice, SS
     - 1% a rail
     - 0.20% (1.27 mV) on the worse rail (estimate)
     - sign-off of ``riu_slice`` at commit e9ac823
       (runs/signoff_riu_slice.txt)
   * - timing models against the routed levels, every port, SS, TT and FF
     - 5 ps
     - every item of both levels within, the top's 8,739 at worst 0.27 ps
       optimistic (``cmpl_data``) and the slice's 5,556 at worst 0.10 ps
       (``flit_credit``). On release 1.2's layout 9 of the top's items were
       outside, through full adders, and on release 1.6's 20 were with the
       models written with the router's default, through gates with two
       pins on one net, at worst ``reg_we`` hold 15.18 ps
     - ``make handoff`` on the layout of release 1.6, commit bce4b8c
       (runs/handoff.txt)
   * - longest scan chain
     - 300 flops
     - 284 flops in the spine, 281 in a slice
     - the scan flush of both levels in the release run of commit d9e7432
       (runs/release_1.5.txt)
