..
   ==============================================================================
   r10_pair_gap.rst : two-site gap between back-to-back SRAMs
   ==============================================================================

==================================================
r10: gap between back-to-back SRAMs, clean rebuild
==================================================

1. Cause
========

Since run r06 the router's own checker had marked four M4 spacings of 20 nm
in every layout, at the two seams of each Gram row where the west edges of
one pair meet the east edges of the next (x = 44.26 to 44.28 um and
87.41 um, in both rows). The SRAM obstructions on M4 reach the macro edge,
so two abutting macros break the M4 spacing rule. Sign-off's routing check
does not count obstruction markers, but the spacing is real.

2. Fix
======

Each back-to-back pair of a Gram row stands two placement sites (0.108 um)
from the next. The row grows by 0.216 um, and the keep-out arithmetic of the
floorplan counts the gaps. The frozen outline (172.962 x 115.290 um) is
unchanged, since the rows had room to the east edge.

3. Result
=========

``make signoff THREADS=8`` rebuilt the block from an empty build folder to
GDS in 15 minutes and gave SIGNOFF PASS with 29 checks passed. The router
ended detailed routing with 0 violations, and global routing with no
overflow. The figures below compare the whole sign-off of run r09 with
this one. Clock figures are from the project's clock report at SS.

==================================  ==========================  ==========================
Figure                              r09                         r10
==================================  ==========================  ==========================
router markers after routing        4 (M4 spacing)              0
setup WNS SS / TT / FF              +30.7 / +194.3 / +253.4 ps  +33.2 / +188.9 / +248.3 ps
hold WNS func SS / TT / FF          +23.0 / +14.9 / +8.3 ps     +22.2 / +12.8 / +1.8 ps
hold WNS shift FF                   +8.3 ps                     +3.2 ps
core_clk insertion / skew, SS       248.1 / 29.3 ps             241.5 / 27.7 ps
SRAM clock pins SS                  223.3 to 248.1 ps           215.1 to 241.5 ps
axil_clk insertion, SS              242.4 ps                    236.0 ps
placed cells                        37,245                      36,233
cell area                           5,647.1 um2                 5,596.5 um2
SLVT share                          13.1%                       8.6%
IR drop                             0.97%                       1.01%
power (TT, sustained workload)      61.46 mW                    61.34 mW
==================================  ==========================  ==========================

4. What is left
===============

The worst hold slack fell to +1.8 ps, on the fast corner's input paths from
``s_gram_tdata`` to the fill register:

.. code-block:: text

   slack min hold  0.001755  u_gram_fill.fill_data[37]$_DFF_P_/D   s_gram_tdata[37]
   slack min hold  0.003461  u_gram_fill.fill_data[111]$_DFF_P_/D  s_gram_tdata[111]
   slack min hold  0.003772  u_update_unit.y_4[22]$_DFF_P_/SI      scan_in[6]

The ECO stage read +7.3 ps on the same database and left it as it was. It
took its figures with the port budgets computed before the extraction was
read, while those budgets follow the extracted tree's mean arrival. Read
again after the extraction, the flow gives +2.8 ps. Run r11 reads the
constraints again after extraction and treats hold under 5 ps as a miss.
