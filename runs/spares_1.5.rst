Spare cells and the metal-only change stage (release 1.5)
==========================================================

Release 1.5 puts groups of spare cells into both levels and adds a scripted
stage that makes a metal-only change with them. The plan is in
doc/specification.rst (Spare cells). A group holds two inverters, a buffer,
NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AO22, AOI22, OAI22, AO21 and a plain
flop (DFFHQNx1), with a TIELOx1 and a TIEHIx1 whose nets tie every input.

Count, area and reach
---------------------

The figures come from ``make spares-check`` (scripts/check_spares.tcl) on
the routed layouts of the working build at d9e7432, the same layouts that
sign-off was run on with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``riu_slice``
     - ``riu_top`` (spine)
   * - groups, all complete
     - 21 (18 on a 3 x 6 grid, 3 at the packer, the drain queue and the
       write-set control)
     - 32 (29 on an 11 x 7 grid over the spine, 3 at the fence's counters, the fence logic and the flit merge)
   * - spare logic cells, tie cells
     - 294, 42
     - 448, 64
   * - spare area
     - 37.35 um² (logic 35.52, ties 1.84)
     - 56.92 um² (logic 54.12, ties 2.80)
   * - the level's own cells, and spares among them
     - 14,563 cells, 2.02%
     - 20,927 cells, 2.14%
   * - largest distance from a cell to its nearest complete group (limit 30 um)
     - 23.30 um (``u_writeset.g_epoch[2].u_sram.u_gate.u_icg`` to ``g15``)
     - 26.41 um (``bus_driver_u_slice0_flit_data_57205`` to ``g20``)
   * - cells within 10, 20 and 30 um
     - 5,531, 8,822 and 210 (none beyond)
     - 6,065, 13,243 and 1,619 (none beyond)
   * - leakage at SS from Liberty, all groups
     - 0.30 uW
     - 0.46 uW (and 0.30 uW in each slice)

The leakage is the mean of each cell's state leakage in the RVT SS Liberty
files, 14.3 nW a group. It is too small to show in sign-off's power figures
at three decimals of a milliwatt. Spare flops have their clock tied and cost
no clock power.

``make spares-check-bad-input`` runs the check on the placed slice without
its corner group ``g01``, and it fails as it must:

::

   spares-check-bad-input: without group g01, largest 37.66 um (limit 30 um), cell input88, group g02

Pictures of the routed levels with the spare cells marked are
runs/spares_slice_1.5.png and runs/spares_top_1.5.png (``make
spares-pictures``).

Slice
-----

The slice's spares go in after global placement
(flow/riu_slice/post_global_place.tcl), before legalization, the clock tree
and routing. The first grid was drawn over the cells of the global
placement, which end 19 um below the core's top edge. The clock gates of the
SRAMs and the tree's buffers that come later were then up to 53.8 um from a
group, and 134 cells were beyond 30 um. A grid over every row of the core
put groups in the channels between the SRAMs, where no logic goes, and the
slice then took 1,713 hold buffers. The grid used covers the logic column,
as wide as the placed cells and as tall as the rows: 3 x 6 squares of 19.0 x
22.1 um.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (b2b20fe)
     - release 1.5
   * - setup at SS
     - +73.6 ps
     - +61.1 ps (``scan_in[5]`` into ``rb_rdata_q[16]``)
   * - hold at FF
     - +12.9 ps
     - +12.6 ps
   * - hold buffers (guard 1,708)
     - 1,698
     - 1,649
   * - cell area
     - 2,542.1 um²
     - 2,580.1 um²
   * - power at SS
     - 13.748 mW
     - 13.744 mW
   * - LEF
     -
     - byte-identical to release 1.4's and 1.3's

The setup figure is a port path on the scan input's budget, which moved with
the placement. The slice's sign-off with ``--record`` is in
runs/signoff_riu_slice.txt.

Top
---

The top's layout is kept. It is rebuilt from flow/riu_top/base with release
1.3's ECO, and its ECO'd DEF is byte-identical to release 1.4's. The stage
``spares-top`` (flow/riu_top/spares.tcl) then puts the groups into it: fill
is taken out, the 512 spare cells are legalized into free sites with every
other cell locked, at most 7.0 um from their planned places, and fill is put
back. No cell of the layout moved. The check of the stage found no register
without a clock but the 32 spare flops.

The tie nets are routed by scripts/route_held.tcl in a session of its own.
Every other net is held there as special wiring, and the clock trunks keep
their double spacing as blockages. A first try held every other net, and
three spare cells had pins that no access point could reach under the held
M1 and M2 wires (``spare_g14_aoi22``, ``spare_g14_nand2``,
``spare_g21_ao21``). Freeing only the nets over those three cells left two
spacing faults between a held M2 wire and a spare flop. The stage therefore
routes again every signal net with a wire on M1 or M2 within 0.04 um of a
spare cell: 400 nets, of which 352 came out with new wiring. No clock net is
freed, so the H-tree and every clock net are unchanged. The session's global
route ended with no gcell edge over capacity, and its detailed route with no
violation. scripts/def_compare_nets.py lists the 416 nets whose wiring
differs from the placed layout's (build/riu_top/spares/nets_changed.txt):
the 64 tie nets and those 352.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (b2b20fe)
     - release 1.5
   * - setup at SS
     - +107.3 ps
     - +105.4 ps
   * - hold at FF
     - +21.5 ps
     - +21.5 ps
   * - power at SS
     - 57.73 mW
     - 57.71 mW
   * - static IR drop
     - 1.57% (``VSS``)
     - 1.55%
   * - ``frozen`` against release 1.2's placement
     - pass; 70 cells added, 33 removed
     - pass; 582 cells added (release 1.3's 70 and the 512 spares), 33
       removed, none moved, 642 nets routed again since release 1.2
   * - flat setup at SS, flat hold at FF
     - +90.2 ps, +25.3 ps (+13.1 ps on scan)
     - +89.8 ps, +25.1 ps (+13.0 ps on scan)
   * - least slice budget margin, all four placements
     - +30.6 ps
     - +31.7 ps (``u_slice3`` ``dir_entry[27]``, output hold)
   * - hold buffers, both levels
     - 9,382 (5.0% of cell area)
     - 9,186 (4.8%)

The top's sign-off with ``--record`` is in runs/signoff_riu_top.txt, and
``make check-targets`` (12 of 12) in runs/check_targets.txt.

Metal-only change stage
-----------------------

``make eco-metal-slice`` and ``make eco-metal-top`` (flow/common/eco_metal.mk,
scripts/eco_metal.tcl) read a change file, take the nearest free spares of
each function within 30 um of the pins of the nets that it names, clear
their ``dont_touch``, lift their ties, connect them, set ``dont_touch``
again, route the touched nets with every other net held, and run the level's
last stages to a GDS in build/eco_metal/. Each test change puts two spare
inverters as a buffer into one functional net. The nets were chosen by query
among register outputs with two logic loads and no scan load, for the
largest setup slack, so that the change keeps the function and every
constraint: ``_01585_`` (``u_drain.queue_page_q[46]``, about 960 ps of setup
slack) in the slice and ``_07274_`` (``u_flit_merge.sent_from[1]``, about
980 ps) at the top. These are the stage's own tests, not release layouts.

Each test layout is judged by sign-off with a configuration made from the
level's own (scripts/eco_config.py), whose ``[frozen]`` starts from the
level's routed layout of this release and keeps ``base_layers``, ``pins``
and ``outline``, run with ``--only frozen,equiv,rtl,slack``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - spares used
     - ``spare_g20_inv_b``, ``spare_g20_inv_a`` (5.5 and 6.1 um away)
     - ``spare_g17_inv_a``, ``spare_g17_inv_b`` (12.9 and 13.6 um away)
   * - frozen, equiv, rtl, slack
     - pass, pass, pass, pass
     - pass, pass, pass, pass
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 4 (``_01585_``, the two new nets, ``spare_g20_low``)
     - 4 (``_07274_``, the two new nets, ``spare_g17_low``)
   * - setup at SS, hold at FF
     - +61.0 ps, +12.6 ps
     - +105.4 ps, +21.5 ps

The stage refuses a change that it cannot make, and changes nothing then
(``make eco-metal-slice-refusals``, ``eco-metal-top-refusals``):

::

   eco-metal: tests/eco_metal/beyond_reach.txt refused, no free spare of the function xnor2 within 30 um
   eco-metal: tests/eco_metal/no_net.txt refused, net _9999999_ does not exist

The first asks for twelve XNOR2 gates around one net, and six groups lie
within reach of it. ``make signoff`` runs both tests, their sign-off and the
refusals, and CI runs the slice's.

Not checked
-----------

The held route is not timing driven and keeps no net's layer setting, so a
net routed again there (a tie net, a change's net, or a neighbour freed for
a new cell's pins) is timed only afterwards by sign-off. The test layouts
were run through the four checks named above, not through DRC, LVS or the
rest of sign-off.
