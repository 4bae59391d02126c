..
   ==============================================================================
   r11_eco_hold_floor.rst : ECO on extracted port budgets with a hold floor
   ==============================================================================

==============================================
r11: ECO on extracted port budgets, hold floor
==============================================

1. Cause
========

In run r10 sign-off read +1.8 ps of hold at the fast corner, on the input
paths from ``s_gram_tdata`` to the fill register, where the ECO stage had
read +7.3 ps and left the database as it was. The port budgets follow the
mean clock arrival of the extracted tree, but the stage computed them when
it read the constraints, before the extraction. Read again on the
extracted tree, the flow gives +2.8 ps, within 1 ps of sign-off.

2. Fix
======

The ECO stage reads the constraints and the extraction again before it
takes its figures, and counts hold under 5 ps as a miss. Its repair round
then runs with a hold margin of 8 ps. Only the ECO stage and the GDS were
rebuilt, from the routed database of run r10.

.. code-block:: text

   eco: setup 23.8 ps, hold 2.8 ps, 0 slew and 0 capacitance misses
   eco: after the round, setup 23.6 ps, hold 11.2 ps, 0 slew misses

The round's detailed route ended with 0 violations.

3. Result
=========

``make signoff THREADS=8`` gave SIGNOFF PASS with 29 checks passed. The
figures below compare the whole sign-off of the two runs. Clock figures are
from the project's clock report at SS.

==================================  ==========================  ==========================
Figure                              r10                         r11
==================================  ==========================  ==========================
setup WNS SS / TT / FF              +33.2 / +188.9 / +248.3 ps  +33.0 / +189.0 / +249.7 ps
hold WNS func SS / TT / FF          +22.2 / +12.8 / +1.8 ps     +28.1 / +16.1 / +11.0 ps
hold WNS shift FF                   +3.2 ps                     +11.0 ps
core_clk insertion / skew, SS       241.5 / 27.7 ps             241.5 / 27.7 ps
axil_clk insertion, SS              236.0 ps                    236.0 ps
placed cells                        36,233                      37,754
cell area                           5,596.5 um2                 5,685.2 um2
SLVT share                          8.6%                        8.3%
IR drop                             1.01%                       1.01%
power (TT, sustained workload)      61.34 mW                    61.36 mW
router markers                      0                           0
==================================  ==========================  ==========================

The repair inserted 1,521 hold buffers and resized one cell, for 88.7 um2.
Its log names scan inputs (SI) of update and lane registers as the worst
endpoints before and after. Where the other buffers went was not counted.
Setup and the tree did not move.
