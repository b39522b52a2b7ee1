Proof of the routed top against the RTL (release 1.6)
======================================================

Sign-off's ``rtl`` check passes on release 1.6's routed top, but its note
says that it is not a full proof::

    note: not a full proof: 3 of 22894 compare points rest on 20000 random cycles
    (u_flit_merge.sent_sharers[1], u_flit_merge.sent_sharers[2], u_flit_merge.sent_sharers[3])

Release 1.5's top left two of them open, ``sent_sharers[1]`` and
``sent_sharers[2]`` (``runs/signoff_riu_top.txt``). We ran our own
equivalence check on the same netlist to close them, and looked for the
reason why sign-off leaves them open. Nothing in the RTL, the synthesis
settings or the layout was changed.

Run
---

The netlist is the top's routed netlist (``6_final.v``) at commit 9d04d79,
with the four slices as black boxes, and the hints come from the top's
synthesis of that commit, whose input checksums match the RTL. Both sides
hold ``scan_en`` at 0, and the scan outputs are not compared. With the
netlist and the synthesis stages copied into ``build/``, the command was::

    make equivalence-top -o $PWD/build/riu_top/final/riu_top.gds

The ``-o`` keeps make from rebuilding the layout that the netlist came
from. The target runs the check twice. The first run starts from a reset
of 16 cycles with registers free to be matched by behaviour. The second
pairs every register by name and compares its next state from any start,
which is the form of sign-off's check. The tool's verdict lines are in
``tools/log/equivalence.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
     - exit code
     - time
   * - from a reset, registers free
     - as routed
     - equivalent
     - 0
     - 5 s
   * - register by register
     - as routed, 32 spare flops left out
     - equivalent
     - 0
     - 44 s
   * - from a reset, registers free
     - ``sent_sharers[2]`` data pin moved to the net of ``sent_sharers[1]``
     - not equivalent, at ``cmpl_valid`` after 60 cycles
     - 1
     - 51 s
   * - register by register
     - the same change
     - no answer, with ``sent_sharers[2]``'s data pin as the suspect
     - 2
     - 47 s

Both runs compare 871 points: 359 outputs, 440 inputs of the slices and 72
register inputs of the reference. In the second run all 7,389 registers
(7,365 flip-flops and 24 clock gates) are paired one to one, so each bit of
``sent_sharers`` is proved on its own. The changed copies show that both
runs see a fault in that register. Neither passes it.

Why sign-off leaves sent_sharers open
-------------------------------------

``sent_sharers`` is the number of sharers of the flit that the merge sends,
and the fence unit adds it to the epoch's outstanding count. In
``rtl/riu_flit_merge.sv`` each slice's head is an AND-OR of its six FIFO
entries under the one-hot read pointer, the head's 16-bit sharer mask is
counted (``popcount``), and the arbiter's one-hot grant selects one of the
four counts. The register has no reset.

Synthesis joins no register in this design. Its register report lists all
7,365 registers as kept under their own names, and none as joined, constant
or dropped, because ``tools/synth.tcl`` keeps every register. The data cone
of each ``sent_sharers`` bit in the routed netlist reads exactly the
registers of the RTL's cone:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
   * - ``u_flit_merge.g_fifo[*].g_entry[*].stored``, sharer mask (bits 8 to 23)
     - 384
   * - ``u_flit_merge.g_fifo[*].read_pointer``
     - 24
   * - ``u_flit_merge.head_flit``, ``eligible``, ``credits``
     - 12

What differs is the arithmetic. Each slice's count is still formed on its
own (all 44 majority and 75 XOR or XNOR cells of the cones read one slice's
FIFO and nothing of the arbiter), but 9 of the 20 per-slice count bits exist
as no net, because the last step of their sums is merged with the slice
select. For bit 2 of slices 0 and 1, for example, only the count bit ANDed
with the slice's grant is a net. Bits 1 to 3 depend on carries, and the
netlist forms them in 532 to 558 gates for each bit, in steps that do not
match the RTL's. That is the restructured arithmetic that the ``rtl``
check, by its own description, leaves to random cycles. Bit 0 is a
parity, and bit 4 is set only when all 16 mask bits are, and both are
proved there. Which middle bits stay open depends on the netlist's
structure, so release 1.5 left two and release 1.6 three.

The equality does not rest on a property of reachable states. The second
run compares next states from any start, with read pointers and grants that
need not be one-hot, and an evaluation of the five cones on 4,096 random
register states (read pointers not one-hot) against the RTL's expression
found no mismatch.

Result and what was not checked
-------------------------------

The routed top of release 1.6 is proved equal to the RTL by our own check,
with the slices as black boxes and ``scan_en`` held 0. Sign-off's ``rtl``
check is unchanged, and by itself it stays a partial proof for the three
bits. Nothing is listed under ``[[retimed]]``, since no register moved and
the check passes.

- The shift mode and the scan outputs are not compared.
- The slices are compared at their pins only. Each slice's layout is
  proved by the slice's own sign-off.
- The second run does not look for glitches on clocks and resets, and lets
  a register hold the complement of its partner, because every flop of the
  netlist is read at its inverted output. The first run keeps the glitch
  rule, as a best-effort guard.
- Neither run checks clock-domain crossings.
- Sign-off was not run again for this record. Its note is quoted from the
  ``rtl`` check of the release 1.6 top.
- ``make equivalence-top`` is not part of CI.
