Flat timing across both levels and the target checks
=====================================================

The sign-off command times ``riu_top`` with the slice as a Liberty macro, so
nothing it reports follows a path through a slice or sees the slices' own
registers. We therefore time the routed unit flat, with both levels'
netlists and their extracted parasitics, and check from those reports and the
netlists the targets that the command does not measure.

This run is ``make check-targets`` on 2026-12-23, which runs ``make
flat-timing`` first. Its inputs were the routed top of ``make gds-top``
(``build/riu_top/final``) and the slice's views and final DEF
(``build/riu_slice/views``, ``build/riu_slice/final``). Their checksums are in
``inputs.sha256`` beside the reports. The eight sessions took 51 s at four
threads.

How the flat run is set up
--------------------------

``scripts/flat_timing.tcl`` links ``riu_top`` over the slice's netlist, reads
the top's SPEF, and reads the slice's SPEF once for each of ``u_slice0`` to
``u_slice3`` under the instance's path. It then reads the top's SDC of the
mode (``constraints/riu_top.func.sdc`` or ``.shift.sdc``) with the tree
built, so the slices' internal paths are timed by the same ``core_clk`` with
the 5% derates and the 10% on the SRAMs. Each session loads one corner, SS or
FF. Every loaded net has parasitics. The 350 drivers without them are unused
SRAM data bits and unused adder outputs, none of which drives a load.

A second session for each mode and corner times ``riu_slice`` alone on its
own SDC and SPEF, which is how the slice was signed off. Its port times are
the reference for the slice budget check below.

Note that in the flat run the top's port budgets count from the mean clock
arrival of both levels' registers, since the SDC measures every register it
finds. That mean lies 9.4 ps (SS) and 19.3 ps (FF) after the spine's own, which
the sign-off run of the top uses. This accounts for the small differences
between the two on top port paths.

Flat timing
-----------

Nothing fails, in either mode or at either corner, and TNS is zero
everywhere. Scan paths are those that start at a ``scan_`` port, end at one,
or end at a scan flop's ``SI``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, functional (ps)
     - setup, scan (ps)
     - hold, functional (ps)
     - hold, scan (ps)
   * - func, SS
     - +64.6
     - +103.7
     - +49.8
     - +38.2
   * - func, FF
     - +327.1
     - +329.8
     - +14.2
     - +12.0
   * - shift, SS
     - +516.6
     - +4,478.8
     - +49.8
     - +38.2
   * - shift, FF
     - +570.2
     - +4,704.8
     - +14.2
     - +12.0

The worst setup path is the same one that the top's own final report gives
on the slice's Liberty view, ``wr0_data[25]`` into
``u_ingress.slot_slice[5]``, at +64.6 ps flat against +77.4 ps there (the
difference is the port reference above). The worst hold path at SS is also
the same, from ``u_slice1/u_drain.flit_data_q[7]`` into the merge FIFO, at
+49.8 ps against +49.7 ps. At FF the worst functional hold is the
``cmpl_data[28]`` output at +14.2 ps, which the later port reference moves
by about 19 ps.

Paths across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst functional paths through each slice's ports, in func mode:

.. list-table::
   :header-rows: 1

   * - slice
     - into, setup SS
     - out of, setup SS
     - into, hold SS / FF
     - out of, hold SS / FF
   * - ``u_slice0`` (north-west)
     - +309.0
     - +269.5
     - +128.5 / +28.5
     - +55.4 / +33.0
   * - ``u_slice1`` (north-east)
     - +208.1
     - +465.9
     - +143.1 / +28.7
     - +49.8 / +30.8
   * - ``u_slice2`` (south-west)
     - +247.2
     - +328.8
     - +148.5 / +35.1
     - +61.6 / +42.5
   * - ``u_slice3`` (south-east)
     - +177.6
     - +348.9
     - +159.3 / +36.4
     - +63.7 / +43.9

Hold is met on every slice-to-spine and spine-to-slice path. Into every
slice the worst setup path is the E1 path of DR-8, from the ingress read
slot through grant and steering to ``e2_page_q``. It is longest to the east
slices, as expected::

    475.5 ^ u_ingress.read_slot[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    604.6 v u_ingress.read_slot[0]$_DFF_P_/QN
   1171.3 ^ _16560_/Y (AO332x2_ASAP7_75t_R)
   1272.2 ^ rebuffer3920/Y (BUFx2_ASAP7_75t_R)
   1342.1 ^ u_slice3/input72/Y (BUFx4_ASAP7_75t_R)
   1410.2 ^ u_slice3/hold1338/Y (BUFx4_ASAP7_75t_R)
   1587.9   data required time
    177.6   slack (MET)

Two of the slice's own hold buffers sit on that input, 68 ps at SS. The
tightest hold out of a slice is a flit bit into the merge FIFO at FF, where
the FIFO register is clocked 20 ps after the slice register::

    249.7 ^ u_slice1/u_drain.flit_data_q[36]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    312.6 v u_flit_merge.g_fifo[1].g_entry[4].stored[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    269.6   clock network delay (propagated)
    281.7   data required time
     30.8   slack (MET)

Clock
-----

Insertion and skew count every register of both levels, without the SRAMs
and clock gates. Skew is the spread of each register's arrival taken midway
between early and late. Taps are read at the first cell inside each slice.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion delay (latest late arrival)
     - 498.5 ps
     - 307.3 ps
   * - skew across both levels
     - 45.1 ps
     - 49.4 ps
   * - tap-to-tap skew
     - 0.4 ps
     - 0.2 ps
   * - mean arrival, spine and slices
     - 433.3 ps, 446.9 to 447.4 ps
     - 247.8 ps, 276.0 to 276.2 ps

The spine's branch is balanced at SS. At FF the spine's registers come 28 ps
ahead of the slices' registers.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - result
   * - insertion delay, both levels, SS
     - 595 ps
     - 498.5 ps
     - pass
   * - skew, both levels, SS
     - 100 ps
     - 45.1 ps
     - pass
   * - tap-to-tap skew, SS
     - 25 ps
     - 0.4 ps
     - pass
   * - hold on slice-to-spine and spine-to-slice paths
     - met
     - +28.5 ps at worst (FF)
     - pass
   * - hold buffers, slice / spine / both levels
     - under 10% of cell area
     - 3.5% / 3.2% / 3.4% (6,055 buffers in 482.1 um2)
     - pass
   * - SLVT cells, slice / spine
     - 25%
     - 0 / 0 of 13,688 and 20,247 cells
     - pass
   * - slice utilization
     - 54%, within 3 points
     - 56.0% (55.6% without taps)
     - pass
   * - scan chains
     - each in one slice or the spine, at most 300 flops
     - 82 chains, 56 in the slices of 280 or 281 flops, 26 in the spine of
       283 or 284, all 23,095 scan flops on one
     - pass
   * - slice port budgets at all four placements
     - the slice's own port times
     - scan ports and output hold missed
     - fail

Slice port budgets
------------------

Each slice port is read just inside the slice (an input at its buffer, an
output at its driver's input), against the mean clock arrival at that
slice's registers. The flat run gives the time that the top actually
delivers or demands there, and the slice's own run gives the time its
budgets promised. The margin is the difference, positive where the top
leaves the slice at least its budget. The least margins, over all four
placements:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
   * - functional inputs
     - +35.8 (``in_page``, ``u_slice3``)
     - +480.0
     - +95.5
     - +17.3 (``in_entry``, ``u_slice1``)
   * - functional outputs
     - +103.8 (``flit_done``, ``u_slice0``)
     - +436.6
     - -30.6 (``flit_data``, ``u_slice1``)
     - +0.8 (``flit_data``, ``u_slice1``)
   * - ``scan_in``
     - -48.6 (``u_slice0``)
     - +81.1
     - +86.8
     - +40.2
   * - ``scan_out``
     - -39.6 (``u_slice1``)
     - +78.7
     - +107.2
     - +81.8
   * - ``scan_in`` and ``scan_out`` in shift
     - -273.6 (``scan_in``, ``u_slice0``)
     - -146.3
     - as in func
     - as in func

So the functional setup budgets hold at every placement. The E1 inputs of the
east slices have the least room (``in_page`` +35.8 ps at ``u_slice3``, +46.9
ps at ``u_slice1``), and ``flit_done`` and ``flit_valid`` are the tightest
outputs. The budgets fail in two places:

* The scan ports. The top gives its own scan ports half the period, and the
  slice assumes the same half for the outside, so nothing is left for the
  route from the leg's south edge to the west slices. That route takes up
  to 274 ps at SS in both modes, so ``scan_in`` of ``u_slice0`` takes the
  equivalent of 899 ps of input delay in func, against 850.
* Output hold at SS. The merge FIFO registers that capture ``flit_data`` are
  clocked up to 20 ps after the slice's register mean, and with their hold
  time they ask for the data 31 ps later than ``set_output_delay -min 0``
  promised. At FF the gap closes to +0.8 ps.

Flat timing still passes on both, because the slice has room behind those
ports (its own scan setup slack is 173.9 ps in and 186.4 ps out, and its
output hold slack 82.3 ps at SS). The check holds the budgets to the slice's
own sign-off, so it fails until the budgets are set again.

Proposed budgets
~~~~~~~~~~~~~~~~

One set for all four placements, from the figures above. Only the slice's
constraints (``constraints/riu_slice.ports.sdc``) would change. The
slice's sign-off configuration already allows every value here, because it
bounds the input and output delays from one side only.

.. list-table::
   :header-rows: 1

   * - ports
     - now
     - proposed
     - reason
   * - functional inputs, ``-max``
     - 850 ps
     - 900 ps
     - The east slices' E1 inputs need 814 ps, so 900 leaves the top 86 ps.
       The slice's own input slack at SS falls from 170.5 to 120.5 ps.
   * - functional outputs, ``-max``
     - 850 ps
     - 850 ps
     - The top needs at most 746 ps and the slice keeps 151.9 ps, which is
       already balanced.
   * - outputs, ``-min``
     - 0 ps
     - -35 ps
     - Covers the merge FIFO's later capture clock (31 ps at SS) with a few
       ps to spare. The slice's output hold slack at FF falls from 35.1 ps to
       about 0, so its hold repair will add delay to the ``flit_data`` bits
       with the least slack.
   * - inputs, ``-min``
     - 0 ps
     - 0 ps
     - The least margin is +17.3 ps at FF.
   * - ``scan_in``, ``scan_out``, ``-max``
     - half the period in shift, 850 ps in func
     - half the period plus 325 ps (950 ps in func, 5,325 ps in shift)
     - The route from the leg takes 274 ps at SS. The slice's scan paths keep
       73.9 ps (in) and 86.4 ps (out) in func.

After the change the slice is repaired again from its clock tree, its views
are written again, and this run is repeated on the new top. The early
abstract (``flow/riu_top/slice_estimate.py``) carries the 850 ps figure too.
Rather than lower the output hold budget, the spine's FIFO branch could be
moved 20 to 30 ps earlier, but that would take setup from the same flit
paths.

Not checked
-----------

* Both corners use the top's one SPEF from the flow's extraction, because
  ASAP7 has one set of RC rules. The slice's SS and FF SPEFs differ only in
  node numbering.
* Every path through an SRAM rests on its typical-only view with the 10%
  derate, so its figures are estimates.
* Hold buffers are found by their instance names (``hold*``), which every one
  of them carries in both netlists. The netlists before and after hold repair
  were not compared.
* The clock targets are judged at SS only, as the specification states
  them. The FF figures above are for information.
* There is no second, independent flat timing. OpenROAD's own binary, given
  the same script and inputs, reported 2,786 drivers without parasitics, 580
  of them on nets with a load, and took 2.6 minutes for one session. These
  sessions run in the router's timer, where every loaded net is annotated.
