..
   ==============================================================================
   r78_readback_mutant.rst : mutant 15 and the read-back register
   ==============================================================================

==========================================================
Run r78: mutant 15 caught by the weight access sweep
==========================================================

Mutant 15 of the base and metal fix 1 draws inverts the scan enable at the
read-back clock gate of the weight store. The gate is then open in every
functional cycle, and the read-back register follows the macro's output
instead of holding the word of the access. Sign-off's bench lets it
survive (run r70, section 3). This run finds the input that shows it,
tries it in a copy of the bench, and adds it to the weight access sweep of
run r77, which is the project's own check.

1. Cause
========

A ``WEIGHT_LO`` read takes its macro in cycle c, the word is registered at
edge c + 2, and the AXI4-Lite side takes it at the first ``axil_clk`` edge
after that. The mutant differs only if the update unit reads the same
macro in cycle c + 1 and that edge is c + 4, since the register then holds
the update's word. With the handshake at edge H this needs the macro free
in cycle H and an update run starting in cycle H + 1, an odd number of
cycles after an ``axil_clk`` edge. In back-to-back pairs the runs of one
macro start 32 cycles apart, so the phase of the admissions against
``axil_clk`` decides whether a run can meet a read-back at all. A probe of
the macro's enables in the simulator found no such cycle in the
weights_live, registers and backpressure runs of the bench. Writes meet
the same limit there: the weights_live run reports its timed ``WEIGHT_HI``
writes answered within 4 cycles (limit 23), so none of them waited more
than two cycles for its macro.

2. Trials
=========

- A copy of the bench raised a ``WEIGHT_LO`` read every 34 cycles during
  the traffic of the workload, pairing, banks, invalid, weights_live and
  backpressure runs, so 16 reads in a row step across the 32-cycle
  pattern. Each run keeps one admission phase, which differs between runs.
  Sign-off's ``--only lock,design,bench,coverage,mutants`` on that copy
  (outside the record, build folder ``fn``) passed every bench run in the
  five revisions and caught mutant 15 in the base (by backpressure) and in
  metal fix 1 (by invalid). The survivors left were 96 and 111 in the base,
  96 in metal fix 1, the final revision and the fast grade, and 97 in the
  wide-memory derivative. The lock check failed, since the bench is a
  locked file, so the copy was not kept.
- The weight access sweep drives the update reads itself at every phase.
  It now writes a second word at the address that the update reads take,
  and checks every read word, the response bounds of the interface
  specification, section 5.2, and the number of trials.

3. Results
==========

=========================================  ===============  ========================
``make weight-reset-sweep`` (reads)        RTL              RTL with mutant 15
=========================================  ===============  ========================
trials                                     14,817           14,817
reads returning another word               0                369
verdict                                    PASS             FAIL
=========================================  ===============  ========================

``make weight-reset-sweep-fails`` runs the sweep on a copy of the RTL with
``tests/mutants/15.patch`` and requires the failure on the read words, and
runs it on the RTL against release 1.7's read bound (20 cycles plus the
reset length rounded up to even) and requires the failure on the read
times. Both failed as required, and CI runs both targets.

4. What stays open
==================

Sign-off's mutant check runs the locked bench, so mutant 15 still survives
there in the base and metal fix 1 draws (29 of 30), and the README's
figures stay those of the release 1.7 build. A bench change like the trial
of section 2 would catch it in sign-off; it is left to the owner of the
bench.
