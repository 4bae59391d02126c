..
   ==============================================================================
   fill_number_bench.rst : bench and cases for the Gram fill numbers and the
   AXI4-Lite logic around a joint reset
   ==============================================================================

=====================================================================
Gram fill numbers and the joint reset: bench, cases and their checks
=====================================================================

The interface specification now gives every vector the number of the Gram
fill that holds its matrices (section 3.2), decides the bank states by the
head vector's fill (section 5.1), discards a vector whose completed fill its
bank no longer holds (sections 5.3 and 7.3), and keeps the AXI4-Lite logic
in reset until the divider has run normally after a joint reset (section
8.2). This record lists what the model, the cases and the bench check for
these rules, and the outcome of the new tests on the RTL before the change
(commit 73ece93) and after it.

1. Model and cases
==================

The reference model numbers fills in the order of their last beats and
drives the two banks from the head vectors in stream order: a fill still to
come releases every readable bank, a completed fill releases each bank
whose number is 1 to 127 behind it, a vector runs when its bank holds its
fill, and a vector whose completed fill its bank does not hold is discarded
as stale (``missing_gram``). Pairs agree in bundle, bank and fill. The
generator writes each vector's fill number into bits [206:199] and leaves
bit 207 random. Every case was written again by the generator; the data and
expected results of the existing cases are unchanged apart from the
following.

- ``invalid`` gains two stale vectors in its third run: one names the first
  fill, which bank 0 no longer holds, and one names the second fill on bank
  0, where it never was (15 discarded, 2 of them stale).
- ``momentum`` sends its fills in the order of its vectors (bank 0, bank 1,
  bank 0); the second fill of bank 0 still waits behind the readable bank
  until the first vector of bank 1 releases it. Its expected results are
  unchanged.

The model's self-check gained the fill rules (883 checks). Each new check
was seen to fail once on a copy of the model with one change: the fill
field moved to bit 200, the pair key without the fill, no release by a
later completed fill, no release while a fill is still to come, and a fill
window of 256 in place of 128.

2. New slot cases
=================

A slot is one fill and the vectors that name it. In these runs the bench
offers every fill in order, each taken when its bank allows, and sends a
slot's vectors once its fill is taken or once the fill stream has stood
still for 200 cycles. Every result is compared with the model's, which
uses the matrices of the vector's own fill; the generator stops unless
each result differs from the one with the same bundle in every other fill.

==================  ==============================================  ======================================
Case                Slots (bank) and vectors                        Checked
==================  ==============================================  ======================================
``gram_a``          0 (0), 1 (1), 2 (0), 3 (1), bundles 1 and 2;    the first two fills are taken and the
                    400 cycles after the third fill is held, back   third held for 400 cycles; every
                    to back: bundle 1 of slot 1 without and with    result with its own slot's matrices;
                    TLAST, bundle 2 of slot 2 without and with      all four fills taken; no hang
                    TLAST, bundle 2 of slot 3 with TLAST
``gram_b1``         0 to 5 on banks 0, 1, 0, 1, 0, 1; each slot     each slot's results with its own
                    but 1 a pair of bundle 2; slot 1 none           matrices; all six fills taken; bank
                                                                    states and counters at the end
``gram_b2``         as ``gram_b1``; slot 1 sends bundles 7 and 8,   as above; both slot 1 vectors
                    which its fill lacks                            discarded, ``STATUS.missing_gram``
``gram_variant``    slots 0 (0), 2 (0), 3 (1); slot 1 has neither   slots 2 and 3 with their own
                    fill nor vectors; a pair of bundle 2 each       matrices; all three fills taken
==================  ==============================================  ======================================

3. Joint reset
==============

The edge monitor now checks ``axil_phase`` as section 8.2 states: with the
joint reset beginning at edge J and ending at edge L (each the edge after
the one at which the synchronizers take the pins), the divider runs on at
J + 1 to J + 4, ``axil_phase`` is high in the cycles that end on J + 5 to
L + 4, low in the one that ends on L + 5, and alternates from there. A
second check in the same monitor takes every change of an AXI4-Lite output
at the ports: it must be launched at an ``axil_clk`` edge with none in the
``core_clk`` cycle before it, and the next ``axil_clk`` edge must be a
whole ``axil_clk`` period after it. Both apply to every run.

====================  =================================================  ==================================
Trial                 Sequence                                           Checked
====================  =================================================  ==================================
exit, both pins       both pins low for 12 cycles and released           write accepted at the tenth
                      together; a SCRATCH write offered two cycles       ``core_clk`` edge after the pins
                      before the release, or in the first cycle after    rise; one write handshake and one
                                                                         OKAY response; SCRATCH reads the
                                                                         value; the edge monitor
exit, AXI4-Lite pin   the same with ``axil_rst_n`` released alone;       as above, and the write completes
first                 ``core_rst_n`` released after the write            while the core is still in reset
                      completes
entry, both pins      a SCRATCH read answered and RVALID held with       RVALID falls within the reset; the
                      RREADY low; both pins fall together                edge monitor; SCRATCH reads 0
                                                                         after the reset
entry, core first     the same with ``core_rst_n`` falling 3 to 6        as above
                      cycles before ``axil_rst_n``
====================  =================================================  ==================================

The monitor sees the ports only, since the bench may not reach inside the
block; a change of AXI4-Lite register state shows through the write's
handshakes, its response and the SCRATCH value read back, not at the edge
at which the register changes.

4. Where the tests run
======================

The sign-off bench allows twelve runs, and the final revision, metal fix 1,
the fast grade and the wide-memory derivative already have twelve. The new
tests therefore run inside two existing runs of every revision: the run
``banks`` goes on, after the banks case, with ``gram_a``, ``gram_b1``,
``gram_b2`` and ``gram_variant``, each from a core reset; the run
``joint_reset`` goes on, after its traffic, with the four exit trials and
the two entry trials. Each also runs alone by its own test name
(``+test=gram_a``, ``gram_b``, ``gram_variant``, ``axil_exit``,
``axil_entry``), which is how they were run on both RTL versions below;
these names are in no plusargs list.

5. Outcomes
===========

The bench was built as sign-off's bench check builds it, with the same
simulator options and cell models, once with the RTL of this commit and
once with the RTL of commit 73ece93, which ignores the fill field.

==================  ==============================  ====================================================
Test                RTL after the change            RTL of 73ece93
==================  ==============================  ====================================================
``gram_a``          BENCH PASS                      fails: vectors 2 and 3 (slot 2) run on slot 0's
                                                    matrices, and the slot 3 vector never leaves
``gram_b``          BENCH PASS                      fails: every pair from slot 2 on runs on another
                                                    slot's matrices; five of six fills taken
``gram_variant``    BENCH PASS                      fails: slot 2 runs on slot 0's matrices, and slot
                                                    3's vectors never leave
``axil_exit``       BENCH PASS                      fails: the slave acts one ``core_clk`` period
                                                    after the previous ``axil_clk`` edge and accepts the
                                                    write at edge 5
``axil_entry``      BENCH PASS                      fails: RVALID falls at an ``axil_clk`` edge that the
                                                    next follows one ``core_clk`` period later
==================  ==============================  ====================================================

The failing lines on the RTL of 73ece93 are listed below, without those
of the ``axil_phase`` check, which fails in every run of that RTL from the
power-up reset on (``axil_phase low at edge 20 of a joint reset, from edge
5 until edge 4 after its end it must be high``).

.. code-block:: text

   gram_a
   BENCH FAIL result of vector 2 differs (cycle 1184)
   BENCH FAIL result of vector 3 differs (cycle 1192)
   stuck: STATUS 0x00000002 (bank0_state 2, bank1_state 0), 1 results due, next vector 5 bank -1
   BENCH FAIL traffic stopped before every result arrived (cycle 5199)

   gram_b
   BENCH FAIL result of vector 2 differs (cycle 1160)
   ... vectors 3 to 9 likewise
   BENCH FAIL gram_b1: 5 of 6 fills taken (cycle 1710)
   BENCH FAIL end of traffic: STATUS bank0_state 2, expected 0 (cycle 1735)
   BENCH FAIL end of traffic: STATUS bank1_state 2, expected 0 (cycle 1735)
   BENCH FAIL result of vector 4 differs (cycle 2876)

   gram_variant
   BENCH FAIL result of vector 2 differs (cycle 617)
   BENCH FAIL result of vector 3 differs (cycle 625)
   stuck: STATUS 0x00000002 (bank0_state 2, bank1_state 0), 2 results due, next vector 6 bank -1
   BENCH FAIL traffic stopped before every result arrived (cycle 4633)

   axil_exit
   BENCH FAIL AXI4-Lite output changed at an axil_clk edge one core_clk period after the one before (cycle 34)
   BENCH FAIL AXI4-Lite exit from a joint reset, both pins released together, SCRATCH write offered
              in the first cycle after it: accepted at core_clk edge 5 after the pins rose, expected edge 10 (cycle 38)
   BENCH FAIL AXI4-Lite output that changed at an axil_clk edge is sampled at the next one,
              one core_clk period later (cycle 50)
   BENCH FAIL AXI4-Lite exit from a joint reset, both pins released together, SCRATCH write offered
              during the reset: accepted at core_clk edge 5 after the pins rose, expected edge 10 (cycle 67)
   BENCH FAIL axil_exit: stopped after 20 errors

   axil_entry
   BENCH FAIL AXI4-Lite output that changed at an axil_clk edge is sampled at the next one,
              one core_clk period later (cycle 38)
   BENCH FAIL AXI4-Lite output that changed at an axil_clk edge is sampled at the next one,
              one core_clk period later (cycle 82)
   BENCH FAIL axil_entry: 19 errors

The ``axil_exit`` run on the old RTL stops at its twentieth error, before
the two trials that release ``axil_rst_n`` alone. The failing run above is
the only time the new tests were seen to fail; no CI target repeats it.

6. Sign-off function checks
===========================

Each configuration was run with ``--only lock,design,bench,coverage,mutants``
and three jobs, after ``make final-src fix1-src fast-src wide-src``. Every
check passed; the verdict is PARTIAL, since the other checks were not run.

=============  ======  =====  ========  ==============  ====================  ==========================
Configuration  Design  Bench  Coverage  Mutants, all    Mutants, control      Survivors
=============  ======  =====  ========  ==============  ====================  ==========================
base           14/14   15/15  100/100   29 of 30        18 of 20              15, 96, 111
final          14/14   16/16  100/100   30 of 30        19 of 20              96
metal fix 1    14/14   16/16  100/100   29 of 30        19 of 20              15, 96
fast grade     14/14   16/16  100/100   30 of 30        19 of 20              96
wide           14/14   16/16  100/100   30 of 30        19 of 20              97 (96 of the others)
=============  ======  =====  ========  ==============  ====================  ==========================

Coverage is lines and branches in percent. Survivor 96 is ``admit`` stuck
at 1 as the enable of ``load_bundle``, and survivor 111 the core reset
stuck inactive for ``load_valid``: both are the survivors 96 and 109 of
"Bench: first mutant and coverage run", section 5, under new numbers. The
target ``mutant-proofs`` did not prove them equivalent there, and on this
RTL its proofs at all macro pins found the same differences at the Gram
macro pins (92 and 96 at frames 24 and 28, as before); they stay listed as
survivors. Survivor 15 inverts the scan enable of
the weight store's read-back clock gate, so the read-back register takes
the macro's output in every cycle. The register interface takes it at the
next ``axil_clk`` edge after the read-back, and the update unit reads one
macro in 16 consecutive cycles and then leaves it for 16, so the value
taken does not change. A burst of 144 read-backs during back-to-back
pairs did not catch it and was not kept. The equivalence checker, run on a
copy of the RTL with that change and every macro pin compared, found a
difference at ``s_axil_rdata[1]`` 52 cycles after a joint reset with no
read-back pending, so the reasoning above does not cover every order of
accesses; the trace was not made into a bench test, and the mutant stands
as a survivor.
