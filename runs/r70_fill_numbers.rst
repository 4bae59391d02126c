..
   ==============================================================================
   r70_fill_numbers.rst : Gram fill numbers and the joint reset, release 1.7
   ==============================================================================

======================================================================
Run r70: Gram fill numbers and the AXI4-Lite joint reset (release 1.7)
======================================================================

Two faults of the RTL that all six revisions shared were repaired in
release 1.7, and every revision was laid out again (design review, section
8). This record gives the cause of each, the repair, the tests and what the
new layouts needed: a new metal fix 1 patch on the new base, and one global
route setting of the square. The release build of the result is runs r71
to r76 (runs/release.rst).

1. Gram bank release
====================

A readable bank became fillable only when a pair of the other bank was
admitted after a pair of its own (``used`` and ``release_here`` in
``gram_fill``). The release was therefore inferred from the order of
admitted pairs, and nothing in a vector said which fill of its bank it
needed. A stream that began on the bank filled second ran the bank 0 pair
with slot 0's matrices while slot 2's fill waited at ``s_gram``, and the
next bank 1 vector then waited for good behind that held fill. A slot with
no admitted pair shifted every later slot onto its bank's previous fill
without any report.

The repair numbers the fills modulo 256 in the order of their last beats,
keeps each readable bank's number, and takes the number of the needed fill
from the vector word's bits [206:199] (interface specification, section
5.1). The closed head vector decides: its fill still to come releases every
readable bank and it waits; a completed fill that its bank holds runs it;
a completed fill that its bank no longer holds discards it with
``missing_gram``. A pair now also needs one fill. The change adds 64
flip-flops (count, two bank numbers, the buffer's four fields and the
newest vector's copy) and an 8-bit compare beside the admission decision.

2. AXI4-Lite cycles around a joint reset
========================================

``axil_phase <= joint_reset || !axil_phase`` held the gate open from the
cycle after the joint reset began to the cycle after it ended, while the
AXI4-Lite registers left reset at the edge at which the joint reset ended.
The next ``axil_clk`` edge came one ``core_clk`` period later, so a write
offered just after the reset was taken with 941 ps on paths that the
constraints time at 1882 ps. On entry the registers dropped their outputs
on an edge that the open gate followed one core period later.

``clock_reset`` now keeps a four-stage delay line of the joint reset. Its
third stage forces the gate open, so the divider runs on for four edges
after the joint reset begins and the registers enter reset on an edge of
the running divider. The joint reset and all four stages hold the
registers in reset, so they stay in reset through the last edge at the core
rate and first act at the sixth edge after the joint reset ends
(interface specification, section 8.2).

3. Tests
========

The testbench, its cases and the reference model follow the new
specification (runs/fill_number_bench.rst). The new tests ``gram_a``,
``gram_b``, ``gram_variant``, ``axil_exit`` and ``axil_entry`` run inside
the bench runs ``banks`` and ``joint_reset``, since sign-off allows twelve
runs and four configurations have twelve; each also runs alone by its
name. Each failed on the RTL before the repair and passes after it, and
the function checks of sign-off passed on all five configurations with
coverage of 100% of lines and branches.

Mutants: the base and metal fix 1 kill 29 of 30 and 18 or 19 of 20, the
others 30 of 30 and 19 of 20. Mutant 15 of the base and fix 1 (the
read-back clock gate's scan enable inverted, so the read-back word is
taken in every cycle) survives. A burst of 144 read-backs under traffic did
not kill it, and the equivalence checker, run on a copy of the RTL with
that change, found a difference at ``s_axil_rdata[1]`` 52 cycles after a
joint reset, with no read-back pending; that trace was not made into a
bench test, and the mutant stays open. The control survivors (96 and 111
in the base) are mutants 96 and 109 of the earlier draws, which ``make
mutant-proofs`` does not prove equivalent (runs/bench_mutants.rst); they
stay listed.

4. Layouts
==========

Every revision was laid out again at 8 threads with the released flow.
The layout stages' own figures, at the end of the ECO stage (metal fix 1:
its fix stage), are listed below.

==========  ===========  ========  =======================================
Revision    Setup, SS    Hold, FF  Global route at its end
==========  ===========  ========  =======================================
base        +34.1 ps     +7.7 ps   no edge over
final       +30.9 ps     +8.2 ps   1 edge 1 track over, free tracks
fix 1       +9.8 ps      +7.9 ps   (the base's)
fast        +30.8 ps     +7.9 ps   1 edge 1 track over, free tracks
wide        +31.3 ps     +8.1 ps   1 edge 1 track over, free tracks
square      +30.5 ps     +8.1 ps   no edge over
==========  ===========  ========  =======================================

The square's flow stops when its global route ends with overflow. Its
first layout ended with one vertical M5 edge over by one track at
(125.4, 98.6) um, just south of bank 1's Gram macros, on ``s_axil_wdata``
nets that come from the north pins over those macros and turn down into
the rows there. M5 is now held back 20% in the square, as in the wide
derivative, and the square's global route ends with no edge over.

One more trial routed the whole design again whenever the incremental
route after the groute stage's repair left an edge over. In the final
revision it ended with 2 edges 2 tracks over instead of 1, and it was not
kept. The single edges of the final revision, fast grade and wide
derivative stay open; all have free tracks, and detailed routing left no
violation.

5. Metal fix 1 on the new base
==============================

The released patch method, run on the new base layout, missed setup by
115.3 ps and did not patch the ``VERSION`` bit. The trials are listed
below (stage setup at SS, functional mode).

=====  ================================================================  ==========
Trial  Change                                                            Setup, SS
=====  ================================================================  ==========
F1     released method                                                   -115.3 ps
F2     registers compared again with the reset synchronizers and the     -111.0 ps
       joint reset's delay line held out of reset
F3     F2, term searched over 400 nets of the cone (not kept)            -111.0 ps
F4     F2, buffer taps for each cluster of readers, changed register's   -167.0 ps
       D gate beside it (taps took the buffers beside a tight net's
       driver; not kept in this form)
F5     F2, changed register's D gate and its feeding gates beside it,    -24.7 ps
       the first tap of every net laid first
F6     F5, further taps laid where they add the least wire               -15.6 ps
F7     F6, an early input of the changed register's D logic rewired      +9.0 ps
F8     F7, terms, rewired inputs, cofactors and base-net signatures      +9.8 ps
       judged on both simulations; a register that changes on fewer
       than 32 patterns patched by its own cone
=====  ================================================================  ==========

F1's worst path ran from ``s_vec_tdata[194]`` through ``push`` (arriving
about 657 ps after the clock) into one spare BUFx2 that drove eight loads
over 115 um (140 ps), then an AOI21 and a NOR2 at the cluster beside the
driver, and 40 um back to ``u_vec_in.newest_open`` (124 ps). F5 and F6 put
the D gate beside the register and gave each far cluster a buffer of its
own. The rest of the miss (-15.6 ps) was the old D path itself: the base's
OA33 drives the register through an inverter with 37.9 ps of slack, and a
spare NOR2 in its place cost about 54 ps. In F7 the patch drives input A3
of that OA33, which carries the register's own output, with ``~q | wl``
(``wl`` the wait limit), so the late inputs keep their base path.

The random states of the first simulation hold one of the two reset
synchronizers or the delay line in reset in all but 1 in 32 patterns, so
the ``VERSION`` bit's change was not seen in F1 (the released layout's
patch had it). The second simulation, with those registers out of reset,
finds it. F7's term for that bit passed the random patterns and failed
sign-off's equivalence check (``u_axil_regs.s_axil_rdata[12]``); F8 judges
every term, rewire and match on both simulations and patches that bit's
own cone, and equivalence, the rtl check and the frozen check then passed.
The patch uses 73 spares; the record is runs/fix1_patch.txt.

6. Not checked here
===================

The fix stage's timing of F8 is the flow's; sign-off figures are those of
the release build. Hold buffers, flip-flop thresholds and cell counts of
the new layouts are in the release build records only.
