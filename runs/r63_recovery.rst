..
   ==============================================================================
   r63_recovery.rst : recovery of hold padding and flip-flop thresholds
   ==============================================================================

========================================================================
Run r63: recovery of hold padding and flip-flop thresholds (release 1.6)
========================================================================

Run r62 found that 1,717 of the final revision's 2,500 hold buffers pad
endpoints that already meet the 8 ps hold margin, and that its tree stage
starts 19.0 ps short of setup and moves 1,588 flip-flops to a lower
threshold. This run lays the final revision, the fast grade and the wide and
square derivatives out again without the padding, looks for the cause of
the tree stage's miss and of the setup fall from +32.7 ps (release 1.1) to
+28.2 ps (release 1.2), and chooses the flow of release 1.6 (design
specification, section 16). The release build of that flow is runs r64 to
r69 (runs/release.rst); the figures of section 5 are read from its
sign-off.

1. What was run
===============

Every trial ran the flow's own stages at 8 threads, in the project's build
folder or in copies of the project, all in run folders outside the
repository; nothing of the release 1.5 build was changed.

- The tree stage's state before its repair, rebuilt from the placement
  databases of release 1.1's and release 1.5's final revisions (the tree
  stage's script up to its first report), with the router's failing path
  report per endpoint and the full clock paths of the worst paths.
- Layouts of the final revision with each candidate setting (section 3),
  and of the four revisions with the chosen flow.
- Sign-off with ``--only slack,electrical`` (and ``power`` on the last
  trials) on the trial layouts; whole sign-off only in the release build.
- A cell leakage sum of our own, from the typical corner's libraries (the
  mean of each cell's state leakages), to compare trials before sign-off's
  power check. It is a comparison only; the figures of section 5 are
  sign-off's.
- ``make hold-census`` on the four chosen layouts.

2. The tree stage's setup miss
==============================

Before its repair the tree stage read +5.2 ps in release 1.1's final
revision and -19.0 ps in release 1.5's (83 endpoints). In both, the worst
paths run inside a lane from a column entry to a product register:

==========================  ===================  ===================
Worst path before repair    Release 1.1          Release 1.5
==========================  ===================  ===================
start, end                  lane 4 entry[19] to  lane 5 entry[13] to
                            product_qq[16]       product_qq[21]
slack                       +5.2 ps              -19.0 ps
logic, wire                 696.9, 41.7 ps       702.0, 43.0 ps
launch clock (entry)        249.7 ps             246.8 ps
capture clock (product)     209.2 ps             201.2 ps
common path credit          19.8 ps              6.3 ps
skew as the timer counts    -20.7 ps             -39.3 ps
==========================  ===================  ===================

Logic and wire are alike; the clock is not. The column entries are clocked
behind their row clock gates (``u_mac_array.g_row_gate[r]``) and arrive 40
to 50 ps after the product registers, which are not, in both releases and
in every revision. In release 1.5's final revision the tree builder also
copied the scan clock multiplexer
(``clone_1_u_clock_reset_u_clock_mux_u_select``, one copy, in the final
revision alone): the entries stand under the original and the product
registers under the copy, which share only the root buffer, so the common
path credit falls from 19.8 to 6.3 ps.

The setup fall of release 1.2. Release 1.5's worst path at sign-off (SS,
functional) is ``lane[2].g_column[6].entry[6]`` to ``product_ii[16]``,
launched under the multiplexer and captured under its copy, with 5.8 ps
of common path credit; release 1.1's worst path (``lane[3].product_qq[0]``
to ``complex_i[21]``) has no copy on it. In the recovered final revision,
the copy kept (trial T11) or taken away (T14), with nothing else changed,
gives sign-off setup of +29.8 and +31.7 ps, power of 62.228 and
62.109 mW and leakage of 1.8722 and 1.8560 mW. The copy is the cause
found for the fall; the hold buffers (run r62) and the spare clusters do
not stand on these paths, and the bounded wait's logic is not on them.
Without the copy the tree stage starts lower (-25.2 ps against -20.3 ps):
the product registers' clock arrives earlier, and the gated entries stay
late.

The placement stage repairs under ideal clocks, so it sees neither the
gated launch nor the copy. Release 1.5's placement ended at +20.7 ps and
spent the rest on area (3,004 cells to another threshold); release 1.1's,
which started at -12.0 ps, moved 368 lane flip-flops to LVT and left the
tree stage +5.2 ps. The gated launch is a property of the clock gating
and the tree, not of a layout input that the recovery may change; the
placement margin that covers it is trial T1 below.

3. Trials
=========

All on the final revision. Tree start: the tree stage's worst setup slack
before its repair; tree cells: cells that its setup repair resized, by
its log; ECO: the ECO stage's setup at its end; leakage: the sum of
section 1. The padding is off in every trial.

=====  ===================================  ==========  ==========  ========  =========  =====================
Trial  Setting                              Tree start  Tree cells  ECO       Leakage    Sign-off: setup,
                                                                              (own sum)  hold FF, power
=====  ===================================  ==========  ==========  ========  =========  =====================
rel.   release 1.5                          -19.0 ps    10,123      +18.6 ps  0.0763 mW  +28.2, +9.8, 62.129
T1     placement margin 40 ps               +22.8 ps    9           +31.0 ps  0.0840 mW  +37.7, +5.8; port
                                                                                         buffer rule failed
T2     placement margin 20 ps, scan-input   -5.6 ps     4,036       +32.7 ps  not read   not run
       buffers at global placement
T3     T1 with scan-input buffers at        +19.8 ps    26          +22.0 ps  0.0840 mW  not run
       global placement
T4     no placement margin, scan-input      -20.3 ps    5,798       +21.0 ps  0.0795 mW  not run
       buffers at global placement
T5     T4, tree repair of failing paths     -20.3 ps    248         +12.9 ps  0.0726 mW  not run
       only
T6     T5, global route setup aim 20 ps     -20.3 ps    248         +39.9 ps  0.0774 mW  not run
T7     T5, tree setup margin 25 ps          -20.3 ps    508         +19.2 ps  0.0729 mW  not run
T8     T6, threshold recovery from 45 ps    -20.3 ps    248         +29.4 ps  0.0733 mW  not run
       keeping 30 ps
T9     T5, global route setup aim 12 ps     -20.3 ps    248         +30.0 ps  0.0727 mW  +35.9, +4.0; two
                                                                                         slews failed
T10    T9, ECO rounds in both modes on the  -20.3 ps    248         +31.3 ps  0.0727 mW  +36.2, +5.8, 62.175
       extracted wires, setup aim 30 ps
T11    T10 with the released global         -20.3 ps    249         +19.0 ps  not read   +29.8, +6.8, 62.228
       placement, port buffers at the tree
       stage (multiplexer copied)
T14    T11 without the copy (chosen)        -25.2 ps    249         +29.6 ps  0.0727 mW  +31.7, +5.4, 62.109
=====  ===================================  ==========  ==========  ========  =========  =====================

T12 and T13 are the square's ECO setup aims (section 4). What the trials
show:

- A placement margin (T1 to T3) brings the tree stage near or above zero,
  and its repair then changes almost nothing, but the placement stage
  moves 10,530 to 12,469 cells in threshold: more SLVT cells and more
  leakage than release 1.5. In the square a 40 ps margin moved 12,845
  cells (1,323 lane flip-flops at LVT against 355) and 20 ps made its
  global route end with overflow, which stops the square's flow; in the
  fast grade 40 ps left the tree stage at -26.7 ps. It is not kept.
- Repairing only the failing paths in the tree stage (T5) moves 213 cells
  in threshold instead of 8,431, and gives the
  lowest leakage, but the global route stage then spends what each path
  has above its 5 ps aim on area and the ECO stage ends at +12.9 ps. An
  aim of 12 ps there (T9) ends it at +30.0 ps; 20 ps (T6) at +39.9 ps with
  more SLVT cells; a higher tree margin (T7) is spent the same way.
- Scan-input buffers at global placement (T2 to T10) change the
  placement; in T10 the tree then drew 0.090 mW more clock power (2.188
  against 2.098 mW) and the workload power rose above release 1.5's. Added
  in the tree stage (T11, T14) they leave the placement as released.
- The multiplexer copy (T11 against T14): see section 2.

The chosen flow for the final revision is T14. The fast grade, wide and
square keep the released placement, tree and global route repair (their
trees started at -7.4, +5.3 and -1.9 ps in release 1.5, and the fast
grade's threshold plan is its own), with the hold and ECO changes of
section 4.

4. Hold and the ECO stage
=========================

Without the padding the ECO stage of T9 read +7.0 ps, above its floor, and
kept the database; sign-off then read +4.0 ps at FF on ``s_vec_tdata[177]``
to ``u_vec_in.g_entry[2].stored[177]``, where the stage read +6.4 ps: the
port buffer drove 6.32 fF at sign-off against 6.79 fF in the flow's
extraction (30.9 against 33.0 ps) and the library hold time differed by
0.7 ps. Sign-off also failed two slews (333 and 330 ps against 320 ps) on a
net that the flow read at 310.6 ps, inside the round's 10% slew margin,
which ``repair_design -slew_margin 10`` left alone: once the incremental
route starts, the round's repairs time the router's estimates, not the
extraction. With the extraction read again after the incremental route
starts, ``repair_design`` found and resized the three nets.

With the round forced (T10) the port-fed hold signed off at +5.8 ps. The
chosen ECO stage of the four revisions therefore runs its round in each
mode whatever it reads, on the extracted wires, functional mode first
(with the threshold recovery) and scan shift last, and a last session
records the functional slacks at the end. In the release build the shift
round repaired nothing in any of the four.

The square, whose placement and tree stay as released, signed off at
+32.9 ps with the released 5 ps setup aim in the ECO round (T12), against
release 1.5's +33.4 ps on the same path (``u_update_unit.slope_7[10]`` to
``broadcast_estimate[17]``). With an aim of 30 ps it signs off at +38.4 ps,
and with 28 ps (T13) at +38.3 ps; both leave its leakage 0.025 to 0.029 uW
above release 1.5's (section 6). The chosen aim is 30 ps in the functional
session of all four.

The scan inputs: without the padding, ``scan_in[5]`` of T1 met its first
flip-flop with no cell between and sign-off's port buffer rule failed. In
the final revision and the fast grade no scan input has a port buffer of
its own; the tree stage now gives one to each scan input that has none (16
in the final revision, 14 in the fast grade, none in the derivatives, which
have theirs from global placement).

5. Results
==========

The release build (runs r64 to r69; runs/release.rst, Release 1.6
sign-off) gave the figures below for the four revisions. Release 1.5's
layouts were rebuilt from its release commit (``534ac27``) at 8 threads in
a run folder outside the repository, for the release comparison and the
counts from the DEFs, and gave the placed cells and hold buffers of its
release build (runs r56 and r58 to r60) again. Sign-off's power and slack
checks (``--only power,slack``, each in a folder of its own) on those four
layouts gave that build's setup, hold, power and leakage again, and the
hold of each mode; cell area is that build's. Hold buffers, flip-flop thresholds
and the SLVT share are counted from each routed DEF (a hold buffer is a
cell named ``hold`` and a number, as the router names them), and the rest
is sign-off's but the overflow. The overflow is read from the global route
stage's log: the gcell edges that the router reports over their adjusted
capacity when it stops, after the incremental route of the stage's
repairs; where it stops clean it reports none and writes no congestion
report. The counts of the router's last extra iteration that earlier
records give (base 15, final 2, fast 7 tracks in release 1.5) come before
one more iteration, after which the router reports no edge over. In the
final revision of release 1.6 the first route stopped with one edge over
by one track, which the incremental route after the repairs cleared.

===============================  =================  =======================  =========================  ========================  =========================
Figure                           Target             Final 1.5 / 1.6          Fast 1.5 / 1.6             Wide 1.5 / 1.6            Square 1.5 / 1.6
===============================  =================  =======================  =========================  ========================  =========================
Setup, SS (ps)                   no worse than 1.5  +28.2 / +31.7            +29.8 / +35.6              +37.3 / +37.7             +33.4 / +38.4
Hold, FF, func and shift (ps)    +5 at least        +9.8, +9.8 / +5.4, +7.4  +10.0, +10.0 / +5.2, +5.2  +11.0, +9.8 / +5.3, +6.6  +10.0, +10.0 / +7.0, +6.5
Hold buffers                     final about 1,000  2,500 / 789              2,428 / 1,232              2,415 / 1,293             1,973 / 834
Placed cells                     below 1.5          38,249 / 36,537          39,259 / 38,073            38,293 / 37,171           37,637 / 36,499
Cell area (um2)                  below 1.5          5,980.3 / 5,872.8        6,124.6 / 6,054.2          6,010.6 / 5,944.9         5,944.6 / 5,878.6
Leakage, TT (mW)                 below 1.5          1.8637 / 1.8560          1.8815 / 1.8771            1.0840 / 1.0838           1.8565 / 1.8566
Workload power, TT (mW)          below 1.5          62.129 / 62.109          71.090 / 71.051            60.999 / 60.992           62.091 / 62.083
LVT, SLVT flip-flops             given              1,619, 236 / 595, 108    1,687, 222 / 1,778, 170    1,113, 116 / 1,113, 116   430, 175 / 431, 175
SLVT share of cells              35% at most        7.9% / 7.5%              13.3% / 12.4%              7.8% / 8.0%               7.7% / 7.9%
Global route, edges over at end  no more than 1.5   0 / 0                    0 / 0                      1 / 3                     0 / 0
===============================  =================  =======================  =========================  ========================  =========================

Sign-off passed with the release bars on all six configurations. Setup at
SS is above release 1.5's in each of the four, and hold at FF at least
+5 ps in both modes. The final revision keeps 789 hold buffers, within the
target of about 1,000, and every revision keeps fewer than release 1.5.
Placed cells, cell area and workload power fell in all four, and leakage
in three; the square's is the miss of section 6.

The tree stage of the final revision, against release 1.5's (the stage's
log, and the flip-flops whose threshold differs between the placement
stage's DEF and the tree stage's):

==========================================================  ==============  ==============
Final revision, tree stage                                  Release 1.5     Release 1.6
==========================================================  ==============  ==============
setup before the repair                                     -19.0 ps        -25.2 ps
cells resized by the setup repair (to another threshold)    10,123 (8,431)  249 (205)
setup at the end of the stage                               +26.5 ps        +27.3 ps
flip-flops at another threshold than after placement        1,425           46
LVT, SLVT flip-flops after the stage                        1,619, 236      588, 108
hold buffers inserted                                       870             641
==========================================================  ==============  ==============

The stage starts lower than in release 1.5 (section 2: without the
multiplexer copy the product registers' clock arrives earlier and the
gated entries stay late), but its repair now changes only the cells of
failing paths, and 46 flip-flops end at another threshold instead of
1,425. The fast grade, wide and square run the released tree repair on the
released placement (their placement DEFs are byte-identical to release
1.5's), and their stages start where release 1.5's did (-7.4, +5.3 and
-1.9 ps). The wide's and square's repairs change the same cells as in
release 1.5; the fast grade's, with its 14 scan-input port buffers added
before it, resizes 16,379 cells against 10,495, and 362 flip-flops end at
another threshold against 478.

The routed share of the rows (review finding K4), sign-off's cell area over
the rows that the floorplan check counts, beside release 1.5's; the
floorplan check's planned figures rest on the synthesized netlists and
stay as released:

=============================  ===========  ==============  ==============
Revision                       Rows (um2)   Release 1.5     Release 1.6
=============================  ===========  ==============  ==============
final                          9,051.3      66.1%           64.9%
fast grade                     9,051.3      67.7%           66.9%
wide-memory derivative         9,168.2      65.6%           64.8%
square-outline derivative      8,964.4      66.3%           65.6%
=============================  ===========  ==============  ==============

6. Targets missed
=================

The targets of section 4 of the recovery's plan that the release build
misses are listed below with the best figure and what limits it. None is a
failing sign-off check: sign-off passes on all four with the release bars.
The plan asks that such a target stay in signoff/pending; sign-off takes a
row there only if it names one of its checks of the configuration (in a
copy of the project, a row keyed ``mdet:recovery:overflow`` made
``signoff run`` stop with "must name one check of this configuration"),
and a row under a check that passes must be removed. The misses therefore
stand here, in the design specification (section 16.5) and among the
README's open items.

- Wide derivative, global route overflow: the stage ends with 3 gcell
  edges over their adjusted capacity by one track each, against 1 in
  release 1.5, all with free tracks (the adjusted capacity keeps the
  flow's track reserve), and detailed routing ends with no violation. Two
  edges stand at (60.4, 9.7) um, under the south Gram row, and one at
  (27.4, 1.1) um on the south edge, among ``s_gram_tdata`` nets; the
  last report follows the incremental route after the stage's hold
  repair, which inserted 360 hold buffers (release 1.5: 1,262), so fewer
  buffers did not make fewer edges over. The derivative keeps its
  released placement, tree and global route repair; only the hold repair
  and the ECO stage changed. No attempt at it was made: any change to the
  derivative's flow needs another release build.
- Square derivative, leakage at TT: 1.856557 mW against 1.856528 mW
  (+0.029 uW, or 0.002%), with cell area, placed cells and workload power
  below release 1.5's. Three ECO setup aims were tried (section 4): 5 ps
  left setup at +32.9 ps, below release 1.5's +33.4 ps; 28 and 30 ps
  meet setup and leave leakage 0.025 and 0.029 uW above. As far as these
  trials show, what limits it is the setup that the square's released
  tree and global route repair leave to the ECO stage, which that stage
  buys with lower thresholds; the hold buffers saved do not quite make up
  for them in leakage.
- Final revision, tree stage near or above zero: it starts at -25.2 ps
  (release 1.5: -19.0 ps). The cause, the gated launch of the column
  entries, is not a layout input that the recovery may change (section
  2); the placement margins that cover it (trials T1 to T3) cost more
  leakage than they save. The stage now moves 46 flip-flops in threshold,
  against 1,425.

7. Hold buffers by class
========================

Hold buffers of the routed layouts by the endpoint they feed
(``make hold-census``; release 1.5 from its layouts rebuilt for section
5, release 1.6 from the release build's, runs r65 and r67 to r69).
"Logic input" is a buffer in front of a gate, mostly behind input ports;
"mixed" feeds endpoints of more than one class.

==============  ===============  ==============  ==============  ================
Endpoint class  final 1.5 / 1.6  fast 1.5 / 1.6  wide 1.5 / 1.6  square 1.5 / 1.6
==============  ===============  ==============  ==============  ================
scan input SI   484 / 126        546 / 230       350 / 101       358 / 96
functional D    1,195 / 432      929 / 497       1,258 / 780     1,269 / 627
SRAM input      314 / 74         340 / 200       105 / 65        232 / 106
logic input     506 / 157        609 / 305       702 / 347       111 / 4
mixed           1 / 0            4 / 0           0 / 0           3 / 1
all             2,500 / 789      2,428 / 1,232   2,415 / 1,293   1,973 / 834
==============  ===============  ==============  ==============  ================

Every class falls. The final revision keeps 789 hold buffers, within the
target of about 1,000; in it 545 stand behind input ports, 117 behind
flip-flops and 127 behind other logic, and 641 come from the tree stage,
135 from global route and 13 from the ECO stage. The fast grade and the
wide derivative keep 1,232 and 1,293, most of them on port-fed registers,
SRAM inputs and logic inputs; why they keep more than the final revision
was not traced endpoint by endpoint.

8. What was not checked
=======================

- The trials' cell leakage sum is our own and ignores state probabilities;
  only sign-off's power check (release build, and trials T10, T11, T13 and
  T14) gives figures of record.
- Placement margins, tree margins and global route aims were tried on the
  final revision only (and a placement margin on the square and the fast
  grade); no other value than those in the tables was tried for the
  chosen 12 ps and 30 ps aims.
- The port-fed hold offset between the flow and sign-off was read on one
  path. The chosen ECO stage repairs to the 8 ps margin on the flow's
  extraction, and sign-off reads +5.2 to +7.0 ps at FF.
- The wide derivative's overflow was located (section 6) but not traced
  to the nets that the hold buffers added.
- Cell density in the lane rows was not compared between release 1.1's
  and release 1.5's placements; the comparison of section 2 went by path
  and clock, and found the same logic and wire on the worst paths.
- Release 1.5's rebuild (section 5) ran its layouts, views and sign-off's
  power and slack checks only, not a whole sign-off.
