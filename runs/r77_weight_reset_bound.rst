..
   ==============================================================================
   r77_weight_reset_bound.rst : weight access response across a core reset
   ==============================================================================

===========================================================
Run r77: weight access response bound across a core reset
===========================================================

The interface specification, section 5.2, gave the response bounds of a
weight access (``s_axil_bvalid`` at most 18 and ``s_axil_rvalid`` at most
20 cycles of ``core_clk`` after the edge of the handshake) and said that a
core reset falling in that time adds its length, rounded up to an even
number of cycles. A ``WEIGHT_LO`` read with ``core_rst_n`` low for 8 cycles,
from 16 cycles after the handshake, answered after 30 cycles against 28
allowed. This run derives the bounds across a core reset from the RTL and
measures them; section 5.2 now gives the derived bounds. The RTL, the bench,
the layouts and the sign-off of release 1.7 are unchanged.

1. What was read and run
========================

- Read: the AXI4-Lite transaction sequence, weight access request and
  response registers of ``axil_regs``; the access arbitration and read-back
  register of ``weight_store``; the core reset synchronizer of
  ``clock_reset``; the weight read schedule of the update unit and the
  sequencer in the base RTL and in the momentum patch of the final revision;
  the metal fix 1 and wide-memory patches, to see which of these units they
  change.
- Run: ``make weight-reset-sweep`` (build folder ``weight_reset``, 20 s),
  a simulation of the RTL's ``clock_reset``, ``axil_regs`` and
  ``weight_store`` with the kit's cell models and the macro model. It makes
  14,817 ``WEIGHT_HI`` writes and as many ``WEIGHT_LO`` reads: for each of
  33 update patterns (the accessed macro idle, or read as in back-to-back
  pairs, 16 cycles on and 16 off, at each of 32 phases from the handshake),
  one access without a reset and one with each ``core_rst_n`` pulse of 8,
  8.5, 9, 9.5, 10, 11, 12 and 13 cycles falling 0 to 27 cycles after the
  access is offered, at 0.2 or 0.7 of a cycle after an edge. The update
  reads stop at the first edge in reset, as the update unit's do. It prints
  each trial and the largest excess over the candidate bounds.
- A probe in a copy of the RTL outside the repository, with the reset term
  of the access-done register of ``weight_store`` removed, ran the same
  sweep once, to see that the measurement follows the mechanism found in
  section 2.
- Not run: no bench test, layout or sign-off (the RTL is unchanged); no
  proof. The sweep has one reset per access and the update reads of
  back-to-back pairs; section 2 gives the argument for the rest.

2. Derivation
=============

The weight store, the AXI4-Lite slave and the clock and reset unit are the
same in every revision: the momentum patch and the metal fix 1 patch change
only the ``VERSION`` value in ``axil_regs``, the wide-memory patch only the
Gram store, and the momentum patch moves the update unit's weight reads one
cycle earlier, which changes only their phase against an access. The
figures below therefore hold in every revision.

Cycles are counted from the handshake edge H; ``axil_clk`` edges are H + 2k.
At H the slave enters its wait state and raises the access request. In a
cycle c in which the request stands, the access is not done and not already
read, the accessed macro is free and the core logic is not in reset, the
access takes its macro:

==========================  ==================================  =====================================
Step                        Write (``WEIGHT_HI``)               Read (``WEIGHT_LO``)
==========================  ==================================  =====================================
macro taken in cycle c      commit at edge c + 1, done after    read at edge c + 1; word and done
                            it                                  registered at edge c + 2
AXI4-Lite side sees done    first ``axil_clk`` edge after the   first ``axil_clk`` edge after edge
                            edge c + 1, VALID rises there       c + 2, VALID rises there
without a reset             c at most 16 (16 cycles of update   c at most 16: VALID at H + 20
                            reads): VALID at H + 18
==========================  ==================================  =====================================

A core reset clears the access-done register and the read-back flag of the
weight store and keeps the access from its macro, but leaves the AXI4-Lite
slave waiting with its request. Let the core logic be in reset at K
consecutive edges, from the edge after H + R; with ``core_rst_n`` low for L
cycles, K is at most L rounded up to a whole number. A reset that begins
after the access took its macro but before the ``axil_clk`` edge that would
see it done clears the done flag, so the access takes its macro again in
the first cycle after the reset, cycle H + R + K. The update unit is reset
at the first edge in reset and reads no weight for at least 14 cycles after
a core reset ends, since a pair needs a fill and a vector accepted after the
reset and its weight reads start 14 cycles after its admission; so the
access always finds its macro free then. The latest such start is R = 16
for a write and R = 18 for a read (the ``axil_clk`` edges at H + 18 and
H + 20):

- write: VALID at the first ``axil_clk`` edge after H + R + K + 1, at most
  H + 18 + K rounded up to even, that is 18 cycles plus L rounded up to an
  even number;
- read: VALID at the first ``axil_clk`` edge after H + R + K + 2, at most
  H + 21 + K rounded up to even, that is 20 cycles plus L + 1 rounded up to
  an even number.

A reset that begins earlier ends earlier, and one that begins later finds
the response sent. The read's extra cycle comes from the macro read taking
two edges before done: the time the access waited before the reset is not
kept, and the access starts from the beginning after it. For an even L the
read exceeds the former sentence by 2 cycles (L = 8: 30 against 28; L = 10:
32 against 30), and for an odd L it meets it. The write meets it for every
L. A write made twice commits the same word, since the staging register is
on the AXI4-Lite side and a core reset leaves it.

3. Results
==========

=====================================  ===========  ===========
``make weight-reset-sweep``            Write        Read
=====================================  ===========  ===========
trials                                 14,817       14,817
longest response without a reset       18 cycles    20 cycles
largest excess over bound + even(L)    0            2
largest excess over bound + even(L+1)  0            0
read words not as written              none         none
=====================================  ===========  ===========

The bound is 18 cycles for the write and 20 for the read. The largest read
excess, 2 cycles, came in 7 trials, all with the macro read in cycles 0 to
15 and the core logic in reset from H + 18 (L = 8: VALID at H + 30; L = 9.5
and 10: H + 32). The derived bounds are reached: the write reaches
18 + even(L) in 44 trials, with the core logic in reset from H + 15 or
H + 16, and the read reaches 20 + even(L + 1) in 22 trials, from H + 17 or
H + 18. The probe without the reset term of
the done register read a largest read excess of 0 over 20 + even(L), so the
measurement follows the cleared done flag.

4. Outcome
==========

The interface specification, section 5.2, now says that a core reset with
``core_rst_n`` low for L cycles adds L rounded up to an even number of
cycles to the write's bound and L + 1 rounded up to an even number of
cycles to the read's (26 and 30 cycles for L = 8), and that an access whose
completion the AXI4-Lite side has not seen when the reset begins takes its
macro again after it.

Run r78 made the sweep a check of these bounds and of the read words, which
CI runs. Limits: the sweep measures one reset per access, the update reads of
back-to-back pairs or none, and pulse lengths up to 13 cycles; longer
pulses and the update unit's idle time after a reset rest on the argument
of section 2. The bench does not check a response across a core reset.

The sweep's instance connections follow the block top, its signal
declarations those of the other benches, and its script's list of kit cell
models that of the bench run script; the repeated lines were left as they
are.
