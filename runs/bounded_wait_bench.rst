..
   ==============================================================================
   bounded_wait_bench.rst : bench cases of the bounded wait and their mutants
   ==============================================================================

=======================================
Bounded wait: bench cases and mutants
=======================================

The bounded wait of the interface specification, section 4.5, is tested by
the run ``bounded_wait`` of metal fix 1 and by the same cases in the run
``pairing`` of the final revision (bench patches
``eco/41_bounded_wait_fix1_bench.patch`` and
``eco/40_bounded_wait_final_bench.patch``). The cases were written from the specification and run on both revisions' RTL
with sign-off's bench (``--only bench``: 16 of 16 items passed on each).

1. Cases
========

Every case uses the vectors of the pairing case, and the model checks
every result's data and order.

==========================================  ==================================================
Case                                        Checked at the ports
==========================================  ==================================================
lone vector, with TLAST and then without    ``m_det_tvalid`` at edge 109 and at edge 237
successor at counted cycle 1, 127, 128      result 8 cycles after A's (paired)
successor at counted cycle 129              result 96 cycles after A's (new pair)
other bundle at counted cycle 100 and 128   it closes A and starts its own count; its own
                                            partner at its count 128 still pairs
``m_det_tready`` low for 300 cycles         buffer lone, A, B, A'; B held at the port;
(finding E2), three variants                A' and B still pair; the run fails unless cycles
                                            with ``s_vec_tready`` low were skipped (318 were)
``VERSION``                                 bits [15:0]: 0x1A01 in fix 1, 0x0A02 in the final
==========================================  ==================================================

The momentum run of the final revision needed no change: its spaced
vectors all carry TLAST.

2. The bench on wrong timers
============================

``make bounded-wait-fails`` (in CI) runs the fix 1 bench on the base RTL,
whose open vector waits without limit, and passes only if the run fails
with ``BENCH FAIL lone vector without TLAST: 1 results not sent within 448
cycles``. Three hand-made variants of the timer were run in the simulator
and not committed. Each was caught, as listed below.

==========================================  ==============================================
Variant                                     Caught by
==========================================  ==============================================
fires at count 126 (one counted cycle       lone vector at edge 236; successor at 128 not
early)                                      paired; other-bundle and stall cases
eight-bit count, fires at 128 (one late)    lone vector at edge 238; successor at 129 paired
counts cycles with ``s_vec_tready`` low     the stall cases only
==========================================  ==============================================

3. Mutants
==========

Sign-off's draw gave the same scores in both revisions: 30 of 30 mutants
and 17 of 20 control mutants killed. One mutant of the draw touches the
timer (105, ``wait_count`` bit 6 stuck at 1), and the bounded-wait cases
kill it in both. The survivors 92, 96 and 110 lie in the sequencer and are
the base revision's known survivors (110 is the base's 109, renumbered);
see runs/bench_mutants.rst. A second draw on fix 1 (seed 2) gave two timer
mutants (91 and 99), both killed.

Thirteen further changes of the wait logic were made by hand. Nine were
caught, among them one that gives the limit priority over an acceptance at
the same edge, which led to the other-bundle case at count 128. The four
that pass are believed unable to change an output, since while a vector
waits ``s_vec_tready`` can only rise, so the count never stands at 127
with TREADY low: counting while no vector is open, a limit that ignores
``s_vec_tready``, a limit that ignores both ``s_vec_tready`` and the open
state, and a discarded vector that restarts the count. This is reasoned,
not proved.

4. Not covered
==============

A discard (bundle 53 to 63) during a wait, a core reset during a wait and
bank 1 are not in the cases, which use one seed and one vector pair. In the
four-state simulator, the ``loop_to_lane`` assertion of ``mac_array`` fails
at all eight lanes while lone pairs run before any pair since power-up has
used the B slot, on the base RTL too; the results are correct, Verilator
(which sign-off uses) does not show it. Run r61 traced it to the vector
buffer entry that the lone pair's B slot reads, which has never been
written since power-up, and found that no valid output reads the value.
