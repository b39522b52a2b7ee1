Flit checker on the slice-to-spine interface
============================================

The top's bench sees flits only at the ``flit_`` port, after the spine has
merged them, and done markers not at all. ``tb/riu_flit_checker.sv`` watches
the ports of every ``riu_slice`` instead, bound to the module by name, so the
same file serves the slice's RTL, its netlist and all four slices inside
``riu_top``. It reads only the slice's ports and was written from the
slice-to-spine interface and the flit format in doc/interface.rst.

What it checks
--------------

The checker starts after ``rst_n`` has been low for two rising edges, since
the slice registers its reset before using it, and it judges nothing while
``rst_n`` is low. A violation is an ``$error`` that names the slice, the
cycle (rising edges since the start of the run) and the field, for example::

    flit checker: riu_tb.dut.u_slice0 cycle 7423 (9278.125 ns): page slot 5: 'h0000100000 beyond a page count of 1

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - credits
     - six after reset, one spent for each flit or done marker, none sent
       without one; a credit pulse can be spent two cycles after it arrives,
       because both ends are registered
   * - credit pulses
     - never more returned than flits and markers sent
   * - epoch (bits 2 to 1)
     - the epochs in order from 0 after reset, moving on after each flit
       marked last and each done marker
   * - fence order
     - no flit or marker for an epoch before its fence marker has entered
       the slice (``in_kind`` 1)
   * - slice (bits 4 to 3)
     - equal to ``slice_id``
   * - page count (bits 7 to 5)
     - 1 to 6 in a page list, 0 in an invalidate-all
   * - page slots
     - a used slot holds a page of this slice (the XOR fold), an unused slot
       is zero, and an invalidate-all has no pages
   * - bits 255 to 252
     - zero
   * - invalidate-all
     - the slice's only flit of its epoch, so it is marked last
   * - done marker
     - only for an epoch in which nothing was sent
   * - control
     - ``flit_valid``, ``flit_done``, ``flit_credit`` and ``in_valid`` known

The interface leaves two things open, and the checker takes the RTL's
reading of neither. It does not say whether ``flit_valid`` is high with a
done marker (the RTL raises both, and the spine accepts either), so a cycle
with ``flit_done`` high is taken as a marker whatever ``flit_valid`` is. It
gives a done marker no field but the epoch, so the other 254 bits of
``flit_data`` are not judged in a marker.

Where it runs
-------------

The sign-off command's design check refuses a ``bind`` in the bench. With
the checker added to the bench's files of both designs, both levels report::

    FAIL  design       13 of 14 items passed
            fail bench/inside: 1 places where the bench reaches inside the design: tb/riu_flit_checker.sv:203 bind riu_slice

So the checker stays out of ``designs/*.json``. ``make flit-checker`` runs
the top's bench in the simulator with the checker bound to the four slices,
once for each run listed in ``designs/riu_top.json``, and passes when each
ends in ``BENCH PASS`` with no message from the checker. On commit 549105e
all 12 runs pass in 8 s. Both targets are in ``make ci``.

Bad input
---------

``make flit-checker-bad-input`` builds two faulty copies of
``rtl/riu_drain.sv``. The first sets bit 234 (page slot 5) in every
page-list flit, and the second sends whether or not the slice holds a credit.
Both fail with the checker's message, on commit 549105e::

    flit checker: riu_tb.dut.u_slice0 cycle 7423 (9278.125 ns): page slot 5: 'h0000100000 beyond a page count of 1
    flit checker: riu_tb.dut.u_slice0 cycle 2388 (2984.375 ns): flit_valid: sent without a credit
    flit-checker-bad-input: a stray bit in an unused page slot and a flit sent without a credit were both rejected

Mutants and coverage
--------------------

Both levels were run with ``--only lock,design,bench,coverage,mutants -j 6``
on ab24dc1, and again on 549105e with the checker added to both benches'
files (the two lines that the design check refuses, not committed). Every
bench run passed in both. Coverage is that of the RTL under the same
stimulus, so it did not move.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``riu_top``, before and after
     - 99.664% (593 of 595)
     - 99.561% (227 of 228)
     - 29 of 30, survivor 19
     - 20 of 20
   * - ``riu_slice``, before and after
     - 99.365% (313 of 315)
     - 99.237% (130 of 131)
     - 30 of 30
     - 20 of 20

Every mutant has the same verdict in both runs, and there is no new
survivor. At the slice level the checker reports in 16 of the 53 mutant runs
(page counts of 0 and 7, pages of the wrong slice, a flit sent without a
credit, markers with no closed epoch), all of them mutants that the bench
already caught.

Survivor 19 of the top (``rtl/riu_drain.sv:405``) still survives. The
mutated bit is pin A of the 247-bit multiplexer that fills ``next_data``
bits 251 to 5, which is the value taken when the drain sends neither a
page list nor an invalidate-all. Since ``flit_data`` loads only when
something is sent, the change reaches the port only in a done marker, as bit
234 (5 + 229). The spine reads nothing of a marker but its epoch, so the
bit never leaves the unit, and the interface gives a marker's other bits no
value, so the checker cannot call it wrong. With the change copied into the
drain by hand, the 986 done markers of the 12 runs (none in the packer run)
all carried bit 234, and all 12 runs passed, checker included. The top's mutant runs could not show it anyway:
the sign-off command flattens ``riu_top`` into one module for them, so no
``riu_slice`` is left for the checker to bind to, and no checker message
appears in any of the top's mutant logs. The proof of the mutant ran out of
time as before (``mutants/proofs/proof19.log``). If the interface stated a
done marker's remaining bits, the checker could judge them at the slice
level, where the netlist keeps the module.

What was not run
----------------

The sign-off command's gatesim was not run. The checker was bound to the
slice's synthesized netlist in the simulator (``make synth-slice``, all four
slices replaced) for five runs (packer, credits, reset, overflow and fences,
and reset again from a random start of the slices): all passed, with the
checker seeing every flit. A build in Verilator of the same netlist compiled
the bound checker, but the bench itself timed out in that run for want of
the sign-off command's cell model fixes, so it shows nothing about the
checker.
