..
   ==============================================================================
   final_bench_mutants.rst : final bench, momentum run, coverage and mutants
   ==============================================================================

===================================================
Final bench: momentum run, coverage and mutants
===================================================

1. Run
======

The final sources were built with ``make final-src`` from the RTL patch
whose sha256 begins ``2533de21a70c3b9a`` and the bench patch whose sha256
begins ``ca1bb6d970735bef``. Sign-off's function checks were then run on the
final configuration, each with four cores:

.. code-block:: text

   signoff run signoff/mdet_final.toml --only lock,design,bench --out build/sf_bench -j 4
   signoff run signoff/mdet_final.toml --only coverage,mutants --out build/sf_mut -j 4

Every check that ran passed. The report lines are:

.. code-block:: text

   N/A   lock         (no locked files were present, so nothing was compared)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 28 s
   figures: bench_cycles_per_vector=48
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 180 s
   note: survivor 92 (control): .../rtl/sequencer.sv:91: the value after 'load_valid <= 1'b1;' inverted, in the logic of u_sequencer.load_valid
   note: survivor 96 (control): .../rtl/sequencer.sv:98: u_gram_fill.admit stuck at 1 as the condition of 'if (admit) begin', in the logic of u_sequencer.load_bundle
   note: survivor 109 (control): .../rtl/sequencer.sv:89: u_clock_reset.u_core_sync.data_out stuck at 1 in 'load_valid <= 1'b0;', in the logic of u_sequencer.load_valid

The figures of these two runs are listed below against the bars of the base
revision.

==========================  ==========================  ==============================
Figure                      Bar                         Final revision
==========================  ==========================  ==============================
bench runs                  every run passes            12 of 12 (BENCH PASS)
cycles per vector           at most 48                  48.00 (run ``workload``)
simulation, all runs        under 40 s                  0.49 s
lines                       100 %                       491 of 491
branches                    100 %                       200 of 200
mutants, all                30 of 30                    30 of 30 (1 proved equivalent)
mutants, control            17 of 20                    17 of 20 (2 proved equivalent)
==========================  ==========================  ==============================

2. Run momentum
===============

The twelfth run sends the case ``momentum``, whose expected results the
model computes with momentum on. Its sections are listed below in stream
order.

================  =============================================================
Section           Content and check
================  =============================================================
mid-fill          the first fill is paused after 8 beats and STATUS must
                  read bank 1 filling
back to back      19 pair starts of different bundles with lone vectors
                  between, each 96 cycles after the one before
held              two pairs admitted and two buffered under an ``m_det``
                  stall, then six beta words committed and read back
second fill       bank 1 pairs, then bank 0 pairs from a second fill that
                  waited behind the readable bank
idle              four lone vectors sent one at a time, each 110 cycles
                  from handshake to result
================  =============================================================

Beta is 2047 or -2048 in every layer for four of the seven tags. Edge users
have diagonal Gram entries and matched-filter values that the generator
searches, so their estimates go from one limit to the other, with 84 to 154
changes of +1022 or -1022 under each extreme beta and sign. The generator
recomputes every result with its own momentum term and fails unless each of
20 faults changes some result. The faults are a term lost in one of layers
1 to 5, x_prev two layers back or from the other vector of the pair, the
last pair's store in layer 0 or 1, the change, term or addend one bit too
narrow, rounding toward zero, beta read unsigned or from the wrong layer or
user, the wrong side of the commit, and a wrong saturation value of the
scaled residual. Each count stands in the case's ``meta.txt``.

3. Survivors of the sign-off draw
=================================

The three survivors are the drawn changes of survivors 92, 96 and 109 of
the base revision, four lines lower in the patched sequencer. They are
judged equivalent for the reasons given in "Bench: first mutant and
coverage run", sections 2 and 4. Mutant 92 moves the Gram load to every
other cycle, and column j still reaches the row registers before layer 1
first uses it with a nonzero operand. Mutant 96 takes the load bundle in
every cycle, while the head of the vector buffer holds the admitted pair
until the last column is read. Mutant 109 lets a load cut by a core reset
run on, and the next admission loads all eight columns again. Those
reasons rest on the load and array timing, which the final revision keeps
(design specification, section 11.1). The final sequencer was not read to
confirm it, and no proof was run.

4. Review draws
===============

The draws of seeds 2 and 3 (``--only mutants --seed N``) showed five
survivors that a better test could catch. The case and run momentum were
extended for them, and each now fails that run. The figures before and
after are listed below.

============  ===================  ===================  ===================  ===================
Draw          all, before          control, before      all, after           control, after
============  ===================  ===================  ===================  ===================
seed 2        29 of 30             16 of 20             30 of 30             18 of 20
seed 3        29 of 30             17 of 20             29 of 30             19 of 20
============  ===================  ===================  ===================  ===================

The caught survivors are listed below with the test that now fails them.

===========  ==============================================  ==========================================
Mutant       Change                                          Failed by
===========  ==============================================  ==========================================
seed 2, 2    low saturation value of the Q residual with     saturate pair, result of vector 12
             bit 10 set
seed 2, 94   fill beat of a bank taken just after that       second fill, result of vector 3
             bank's last beat
seed 2, 103  lane step never ends, so admission waits on     idle lone vectors, 163 against 200 cycles
             an idle array
seed 3, 103  byte strobe 0 stuck at 1 in the staging         commit read-back of weight 007
             register
seed 3, 107  a filled bank never reads FILLING               mid-fill STATUS
===========  ==============================================  ==========================================

Four survivors of these draws remain. Seed 2 mutant 92 sets ``s_axil_bresp``
in every cycle instead of at a write. While BVALID is high the write
address is held, so BRESP is right whenever it is valid, and the
specification says nothing of BRESP without BVALID. Seed 2 mutant 107 drops
``bank_state == READABLE`` from the release of bank 1. The ``used`` flag is
set only by an admission from a readable bank and cleared with every
release and reset, so it implies a readable bank and the term is redundant.
Seed 3 mutants 6 and 108 are the change of survivor 96 in ``load_bundle``
and ``load_bank``. All four are taken as equivalent by reading the base
revision's RTL, not by proof. The RTL patch leaves ``gram_fill`` as it was,
and its changes to the sequencer and the AXI4-Lite slave were not read.

5. Not checked
==============

The lock check had no lock file to compare: no locked files were present
in that working copy, so the report line above gives the check's verdict
and its reason in the project's words, not the command's own text. Gate-level simulation and every
layout check were not run. As a cross-check the twelve runs also passed in
the four-state simulator, and runs ``momentum`` and ``joint_reset`` passed
from random start states of seeds 1 to 3.

Three checks of run momentum rest on readings that the interface
specification does not state as numbers. The back-to-back check takes a
result interval of 96 cycles as evidence that the pairs started 96 cycles
apart, and the idle check expects the same latency for every lone vector on
an idle block, from the admission rule of section 4.4. The held section
expects exactly two pairs admitted under the stall, which follows from the
result credits of section 4.4 where section 5.4 says at most two.

The term p is specified W + 2 bits wide, but its magnitude is at most
2^W - 2, so a term one bit narrower gives the same results and no test can
tell it. In layer 1 the store returns what layer 0 wrote, which is 0 in the
planned store, so a design that forces 0 in layer 0 alone cannot be told
from one that forces it in both. A commit while a pair runs, where either
word is allowed, and a scan load into the store are not exercised.
