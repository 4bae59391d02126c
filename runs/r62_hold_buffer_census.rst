..
   ==============================================================================
   r62_hold_buffer_census.rst : hold buffers of the final revision and the square
   ==============================================================================

==========================================================
Run r62: hold buffers of the final revision and the square
==========================================================

The final revision and the square-outline derivative are laid out from the
same netlist of 31,402 cells under the same constraints
(``constraints/mdet_func.sdc``). In release 1.5 the final revision holds
2,500 hold buffers and the square 1,973. Every other buffer that the flow
adds (port, rebuffer, scan hop and slew buffers) comes to 953 and 877, so
the added buffers total 3,453 and 2,850. Of the difference of 603, 527 are
hold buffers and 76 are the other kinds. Release 1.1's final revision has
1,978 hold buffers. Release 1.2's final layout is byte-identical to
release 1.5's, so this record speaks of both as release 1.2.

1. What was run
===============

Nothing was built in the release folders, and nothing of the released flow
was changed. Every output of this run lies in a run folder outside the repository.

- ``make hold-census`` with ``FLOW`` on each release 1.5 build and
  ``CLOCK_FIGURES`` in the run folder (clock figures at SS, TT and FF, then
  ``scripts/hold_census.py``), and ``scripts/hold_units.py`` on the two
  ECO layouts. The final revision's census is identical to release 1.2's
  (run r30). No script needed a change.
- The stage logs and the ``*_before_*`` reports of both builds and of
  release 1.1's.
- OpenROAD's timer at FF on the hold path of every endpoint under +40 ps,
  in three views: the ECO stage's input (``9_final.def`` with
  ``10_eco_before.spef``, exact), the tree stage's output with its hold
  buffers taken out and wires estimated from placement (close to the input
  of that stage's repair), and the same view of the final revision with
  1,588 flip-flops given back the threshold they had before the tree stage.
  The port budgets' reference pin was set to the one that the router's own
  session chose, where that was known.
- Trials with copies of the stage scripts. Each stage was run again from the
  released input of that stage, once as released and once with the hold
  repair's padding off (the router's own option that keeps nothing in hand
  at endpoints that already meet the margin, with the 8 ps margin kept). The
  copies reproduce the released stages: the tree stage's DEF of the final
  revision and of release 1.1 came out byte-identical. One trial ran the
  whole flow from placement to ECO with the padding off. These trial
  layouts are not released.

2. Result
=========

2.1 Census
----------

The census by endpoint class and inserting stage is given below (tree stage
/ global route / ECO).

================  =================  =================  ==========
Endpoint          Final              Square             Difference
================  =================  =================  ==========
scan input SI     185 / 189 / 110    82 / 182 / 94      +126
functional D      342 / 651 / 202    499 / 759 / 11     -74
SRAM input        61 / 215 / 38      88 / 111 / 33      +82
logic input       282 / 181 / 43     42 / 55 / 14       +395
mixed             0 / 1 / 0          0 / 3 / 0          -2
all               870 / 1,237 / 393  711 / 1,110 / 152  +527
================  =================  =================  ==========

The same buffers by the start in front of them, and the endpoint classes
that count most, are:

===============================  =====  ======  ==========
Start or pair                    Final  Square  Difference
===============================  =====  ======  ==========
flip-flop                        628    435     +193
input port                       1,287  1,202   +85
logic                            585    336     +249
SI from a flip-flop              441    339     +102
functional D from an input port  938    1,200   -262
functional D from logic          255    67      +188
logic input from an input port   320    0       +320
===============================  =====  ======  ==========

The 320 "logic input" buffers from input ports sit between a pin and its
port buffer (287 on ``s_vec_tdata``, 31 on ``s_axil_wdata``). In the square
the repair put the delay at the registers instead, so the port paths move
between the classes. By unit, ``hold_units.py`` gives logic only +394 and
``u_vec_in`` -317 for the same reason, then ``u_gram_store`` +95,
``u_det_out`` +90, ``u_gram_fill`` +79, ``u_mac_array`` +66 and the scan
inputs of ``u_mac_array`` +51, ``u_vec_in`` +43 and ``u_det_out`` +28.
Counted by start, the port-fed buffers differ by only 85.

2.2 Stages, with and without padding
------------------------------------

The hold repair of the router buffers two kinds of endpoint: those under the
8 ps margin and, beyond them, endpoints that meet the margin narrowly. The
trials count each kind. Each stage ran from its released input.

================  ===============  ===============  ===============
Stage             Release 1.1      Final (1.2)      Square
================  ===============  ===============  ===============
worst hold        -57.8 / +1.1     -52.6 / -7.9     -36.2 / -3.8
before repair     / -1.2 ps        / +8.5 ps        / +8.4 ps
tree stage        744 (623)        870 (714)        711 (632)
global route      970 (51)         1,237 (69)       1,110 (136)
ECO               264 (1)          393 (0)          152 (0)
all               1,978 (675)      2,500 (783)      1,973 (768)
padding           1,303            1,717            1,205
================  ===============  ===============  ===============

Figures in brackets are the trials with the padding off. Worst hold is read
from the tree stage's report before its repair, then global route's and the
ECO's before reports, at FF. The tree stage's repair found 1,083 endpoints
under the margin in the final revision and 1,184 in the square. The ECO
stage found none in either, and still added 393 and 152 buffers.

Of the 527 extra hold buffers of the final revision, 512 are padding and 15
are repair of endpoints under the margin. Of release 1.2's growth of 522
over release 1.1, 414 are padding and 108 repair.

2.3 Hold need before repair
---------------------------

The timer on the tree stage's output with its hold buffers taken out gives
1,089 endpoints under 8 ps for the final revision and 1,277 for the square,
near the repair's own 1,083 and 1,184. The table counts, for each class, the
endpoints under the margin, their deficit (the sum of margin minus slack),
the endpoints from 8 to 16 ps, and the mean clock term (capture less
credit less launch) and data delay of those under the margin.

.. code-block:: text

                       final                             final, flop thresholds restored   square
   class           under deficit narrow clock data    under deficit narrow clock data     under deficit narrow clock data
   D from port       849   18390    107  32.1 28.6      847   18362    105  32.1 28.5      1060   20847     71  30.6 28.9
   scan input SI     176    1410    668  18.5 32.2      121     965    296  21.8 35.4       101     583    352  19.5 36.2
   SRAM input         62     214     67   8.4 70.9       64     217     67   8.7 71.4       110     799     66  14.6 73.4
   D from flip-flop    2       6     19  10.3 37.9        1       6     18   0.2 33.4         6       8     27  17.1 42.7
   all              1089   20020    861  28.5 31.6     1033   19549    486  29.4 32.0      1277   22237    516  28.3 33.4

The square needs more hold delay than the final revision before repair, not
less. The final revision's excess lies in the band just above the margin:
861 endpoints against 516, of them 668 scan inputs against 352. The same
holds at the ECO stage's input, on extracted wires: 522 endpoints from 8 to
16 ps in the final revision (517 of them scan inputs fed by a flip-flop)
against 145 in the square. The router padded 548 and 164 endpoints there.

2.4 Flip-flop thresholds
------------------------

The tree stage's setup repair sizes every cell together before routing.
Where the stage starts with a setup miss, it moves many flip-flops to a
lower threshold, and a faster clock-to-Q shortens every scan path from that
flip-flop to the next SI pin.

=================================  ============  ============  ============
Figure                             Release 1.1   Final (1.2)   Square
=================================  ============  ============  ============
setup before the tree's repair     +5.2 ps       -19.0 ps      -94.7 ps
cells moved in threshold           3,211         8,431         2,979
LVT / SLVT flip-flops, placement   837 / 113     543 / 107     431 / 111
LVT / SLVT flip-flops, after tree  1,047 / 123   1,619 / 236   430 / 175
=================================  ============  ============  ============

In the final revision 1,588 flip-flops changed threshold at the tree stage,
1,423 of them in the lanes of ``u_mac_array``, and in the square 384. At the ECO
stage's input, 490 of the 517 narrow scan inputs of the final revision are
fed by an LVT or SLVT flip-flop, whose scan paths take 29.6 ps on average
against 32.5 ps in the square. Given back their earlier thresholds in the
timer view, the final revision's narrow band falls from 861 to 486
endpoints (scan inputs from 668 to 296), at the square's level.

2.5 Hypotheses
--------------

Each hypothesis was tested with the views above.

===============================  =====================================================  ==========
Hypothesis                       Figures, final against square                          Verdict
===============================  =====================================================  ==========
clock arrival at the capture     port-fed D under the margin 849 / 1,060, clock term    not the
registers (SRAM spread 22.5 /    32.1 / 30.6 ps, SRAM inputs 62 / 110, clock term       cause
12.1 ps at SS)                   8.4 / 14.6 ps
distance of port-fed registers   data delay of port-fed D under the margin 28.6 /       not the
from their pins                  28.9 ps, port-fed buffers by start 1,287 / 1,202       cause
repair settings                  same margins in both and in release 1.1 (8 ps per      the cause,
                                 stage, 18 ps on axil_clk at the tree stage, ECO floor  through the
                                 5 ps), padding 1,717 / 1,205 buffers                   padding
clock tree                       leaves 582 / 577, cross-leaf scan pairs 493 / 511,     not the
                                 58.0% / 56.0% of them buffered                         cause
===============================  =====================================================  ==========

2.6 Setup
---------

The worst setup path at sign-off (SS, functional mode) runs inside the
lanes in both releases, and neither holds a hold buffer:

.. code-block:: text

   1.1  u_mac_array.g_lane[3].u_lane.product_qq[0]$_DFF_P_ -> complex_i[21]$_DFF_P_/D                    0.0327 slack (MET)
   1.2  u_mac_array.g_lane[2].u_lane.g_column[6].entry[6]$_DFF_P_ -> product_ii[16]$_DFF_P_/D           0.0282 slack (MET)

No D pin of the 121 (release 1.1) and 181 (release 1.2) endpoints under
+50 ps is driven by a hold buffer, and the ECO stage's 23 reported paths
hold none in either. The near-critical endpoints are 8.2 ps worse on
average in release 1.2 (452 endpoints under +60 ps in either). Hold buffers
do not explain the fall from +32.7 to +28.2 ps.

2.7 Whole flow with the padding off
-----------------------------------

From the released placement to the ECO stage, the trial gave the figures
below (the ECO stage's own slack, the final revision's first):

.. code-block:: text

   eco: setup 19.9 ps, hold 1.6 ps, 17 slew and 0 capacitance misses
   eco: after the round, setup 20.3 ps, hold 8.1 ps, 0 slew misses
   eco: setup 26.0 ps, hold 1.7 ps, 21 slew and 0 capacitance misses
   eco: after the round, setup 26.3 ps, hold 8.1 ps, 0 slew misses

====================  ==================  ==================
Figure                Final, released     Final, trial
====================  ==================  ==================
hold buffers          2,500               900
placed cells          38,249              36,650
setup / hold at ECO   +18.6 / +9.9 ps     +20.3 / +8.1 ps
route violations      0                   0
====================  ==================  ==================

The square's trial ended with 834 hold buffers against 1,973, 36,499 cells,
and +26.3 / +8.1 ps.

3. What it decided
==================

The final revision's extra hold buffers come from the router's padding of
endpoints that already meet the 8 ps hold margin, which makes 512 of the
527. The padding is larger because more endpoints lie just above the
margin, mostly scan inputs behind flip-flops of the lanes that the tree
stage's setup repair moved to LVT or SLVT. The tree stage starts with a
setup miss of -19.0 ps in the final revision, and 1,588 flip-flops change
threshold there (384 in the square). Clock arrival, pin distance and the
tree's leaves do not explain it: before repair the square needs more hold
delay than the final revision.

Release 1.2's growth over release 1.1 has the same cause: 414 of its 522
buffers are padding, and the tree stage, which met setup by +5.2 ps in
release 1.1, misses by -19.0 ps in release 1.2 and leaves 1,855 low-threshold
flip-flops against 1,170. The port-fed growth that run r30 reported is in
part the repair placing the delay at the pins rather than the registers.
The setup fall is not caused by hold buffers.

The setting is the hold repair of the tree stage, global route and ECO
(``repair_timing -hold -hold_margin 8`` in ``flow/cts.tcl``,
``flow/groute.tcl`` and ``flow/eco.tcl``) together with the router's
padding, which is its default. With the padding off a later layout would
save about 1,600 hold buffers in the final revision and about 1,140 in the
square, and would end hold at the margin (+8.1 ps at the ECO stage) rather
than near +10 ps. The router's own option for this is named with its other
settings in tools/README.rst, section 3. Keeping the lanes' flip-flops at their threshold
in the tree stage's setup repair is the other lever, which was not tried.

4. Not checked
==============

- Sign-off was not run on the trial layouts, so their hold at sign-off, in
  shift mode and at each corner is unknown. They are not released.
- The router's rule for which endpoints it pads is not documented. The
  count of endpoints from 8 to 16 ps matches its count at the ECO stage
  (522 and 145 against 548 and 164) but not exactly. In the final revision
  168 of its ECO buffers went behind port buffers, most of them to
  registers with 20 to 30 ps of slack in OpenROAD's view.
- The timer view of the tree stage is an estimate: its input to the repair
  was not saved, the wires are estimated from placement and the reference
  pin of the port budgets was the timer's own choice. In a session with two
  corners OpenROAD times ``axil_clk``'s source path at the slow corner, so
  each view holds one corner.
- The cause of the setup fall from +32.7 to +28.2 ps was not established.
- Release 1.1's padding was counted with release 1.1's own stage scripts.
  No trial ran its whole flow with the padding off.
