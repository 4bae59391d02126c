..
   ==============================================================================
   r79_wide_gram_hold.rst : Gram macro write-data hold of the wide derivative
   ==============================================================================

===============================================================
Run r79: Gram macro write-data hold of the wide derivative
===============================================================

In release 1.7 the wide-memory derivative signed off with hold +4.4 ps at
FF, under the block margin of +5 ps (run r75). The worst path ran from
``u_gram_store.even_data[4]`` to ``wd_in[4]`` of the Gram macro of bank 0,
part 0, whose view asks 50 ps of hold. The ECO stage, which repairs hold to
8 ps on its own extraction, read the same path at +8.4 ps, so it had no
reason to pad it.

1. Cause
========

The stage's timer and sign-off's were set side by side on the released
database. Sign-off's own extraction gives the capture clock 2.6 ps more
delay to the macro's clock pin (the last leaf buffer and the macro's clock
gate) and the data 1.8 ps less, so the slack is 4 ps lower:

============================================  =============  ==============
Path to ``wd_in[4]``, FF, functional mode     ECO stage      Sign-off (r75)
============================================  =============  ==============
data arrival (ps)                             197.4          195.6
capture clock at the macro's ``clk`` (ps)     143.9          146.5
reconvergence pessimism (ps)                  -12.9          -13.3
slack (ps)                                    +8.4           +4.4
============================================  =============  ==============

The next Gram write-data paths read +5.5 and +5.8 ps at sign-off. No other
kind of endpoint was under +5 ps.

2. Fix
======

The ECO stage now gives the six Gram macros' clock pins of the wide
derivative a hold uncertainty of 12 ps, 4 ps over the clock's 8 ps, while
its hold repair runs. The repair then pads their write-data paths to the
sign-off figure plus the margin, and no other endpoint sees a change. The
other revisions run the stage as before, and the base's ECO database was
byte-identical when the stage ran again.

``make wide-layout THREADS=8 CPUS=0-7`` ran the wide derivative again from
its ECO stage in the project's build folder, and the derivative's
``signoff-one`` target ran whole sign-off and the own checks on it.

3. Results
==========

===============================  ============  ====================
Wide derivative                  r75 (1.7)     r79
===============================  ============  ====================
ECO hold repair, cells added     50            58
placed cells                     37,489        37,497
cell area (um2)                  6,004.2       6,004.6
setup, SS (ps)                   +38.1         +38.1
hold, FF (ps)                    +4.4          +5.5
worst hold endpoint              ``wd_in[4]``  ``s_vec_tdata[46]``
                                               to a vector register
workload power, TT (mW)          61.10         61.10
sign-off                         PASS, 30      PASS, 30
===============================  ============  ====================

The worst hold path is now a port-fed register of the vector input, at
+5.5 ps. No Gram write-data path is among the ten paths of sign-off's hold
report at FF. The figures of the release build that
followed are in the release build records.
