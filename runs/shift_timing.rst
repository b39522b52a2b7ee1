Scan shift: what the timers check
=================================

Both shift SDCs hold ``scan_en`` at 1 by case analysis, which also holds the
SE pin of every clock gate (``ICGx1``) at 1. Until release 1.1 their note
said that the timer then drops the gates' CLK to GCLK arcs, so that the
registers behind a gate go untimed in shift. The sign-off records of the
release run said the opposite. The counts below settle it at both levels and
both corners.

Sign-off
--------

Counted from the timing records of the sign-off runs with ``--record`` of
the layout of 9f7f106 (build/signoff/LEVEL)
(``timing/MODE/CORNER/sta.tsv``: the ``sink`` rows are registers reached by
``core_clk``, the ``slack`` rows with check ``hold`` are the timed hold
endpoints, and those on an ``SI`` pin are the scan inputs).

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - clock sinks
     - hold endpoints
     - of them scan inputs
     - least hold slack on a scan input
   * - ``riu_slice``
     - func
     - SS
     - 3,933
     - 8,306
     - 3,933
     - +44.3 ps
   * - ``riu_slice``
     - func
     - FF
     - 3,933
     - 8,306
     - 3,933
     - +13.4 ps
   * - ``riu_slice``
     - shift
     - SS
     - 3,933
     - 8,306
     - 3,933
     - +44.3 ps
   * - ``riu_slice``
     - shift
     - FF
     - 3,933
     - 8,306
     - 3,933
     - +13.4 ps
   * - ``riu_top``
     - func
     - SS
     - 7,365
     - 15,175
     - 7,363
     - +54.5 ps
   * - ``riu_top``
     - func
     - FF
     - 7,365
     - 15,175
     - 7,363
     - +21.5 ps
   * - ``riu_top``
     - shift
     - SS
     - 7,365
     - 15,175
     - 7,363
     - +54.5 ps
   * - ``riu_top``
     - shift
     - FF
     - 7,365
     - 15,175
     - 7,363
     - +21.5 ps

Every register is a clock sink in shift as in func, and every scan input has
a hold check in shift, the 6,072 merge FIFO entries and the slices' gated
registers included. No scan input goes untimed in sign-off, so the shift
constraints are unchanged and only their note was wrong.

The flow's timer and OpenSTA
----------------------------

``make shift-timing`` (``scripts/shift_timing.tcl``, ``tests/targets.mk``)
reads each level's routed netlist with one corner's libraries and the
sign-off SDC of each mode, and counts the scan inputs that have a hold slack.
It fails when any has none. In the router's timer every count is complete:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - registers
     - scan inputs
     - with a hold check
   * - ``riu_slice``
     - func
     - SS
     - 3,939
     - 3,933
     - 3,933
   * - ``riu_slice``
     - func
     - FF
     - 3,939
     - 3,933
     - 3,933
   * - ``riu_slice``
     - shift
     - SS
     - 3,939
     - 3,933
     - 3,933
   * - ``riu_slice``
     - shift
     - FF
     - 3,939
     - 3,933
     - 3,933
   * - ``riu_top``
     - func
     - SS
     - 7,369
     - 7,363
     - 7,363
   * - ``riu_top``
     - func
     - FF
     - 7,369
     - 7,363
     - 7,363
   * - ``riu_top``
     - shift
     - SS
     - 7,369
     - 7,363
     - 7,363
   * - ``riu_top``
     - shift
     - FF
     - 7,369
     - 7,363
     - 7,363

OpenSTA 3.1.0 passes no edge through a gate whose SE pin is held at 1. On
the same top netlist in shift at SS it leaves 6,072 of 7,363 scan
inputs without a hold check, exactly the merge FIFO's entries, which sit
behind their gates (``make shift-timing-bad-input``, which expects that
failure)::

    Error: shift_timing.tcl, 32 shift timing: 6072 of 7363 scan inputs have no hold check
    shift-timing-bad-input: rejected

On the slice alone OpenSTA times 1,140 of 3,933 scan inputs in shift (a
scratch run on the layout of 2290dac). The shift note in both SDCs now says
what is timed, and doc/integration.rst tells an integrator who times shift
in OpenSTA to take shift hold from a run with ``scan_en`` free, as the flow
SDC does.
