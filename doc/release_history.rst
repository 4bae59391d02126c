.. ==============================================================================
.. release_history.rst : releases of the block and how to rebuild them
.. ==============================================================================

============================
Mullion-MDET release history
============================

1 Releases
==========

The block has been released eight times. Each release is one commit of this
repository, which records its runs, and each was rebuilt from a clean clone
of an earlier commit with the same layout inputs by ``make signoff``. The
commits after the clean build change documents, run records and checks
that read the layouts, never an input of a layout stage. No tag is relied
on, so a release is named by its commit. The releases are listed below.

=======  ===========  ===========  ==========  ===========================================
Release  Commit       Clean build  Runs        Revisions added or changed
=======  ===========  ===========  ==========  ===========================================
1.0      ``875afa6``  ``dec7ce1``  r01 to r15  base and final revisions
1.1      ``774ea20``  ``b5f2dff``  r16 to r21  both revisions: scan chains restitched,
                                               power recovery by threshold
1.2      ``5c7493c``  ``a1dd670``  r22 to r29  spare cells in both revisions, bounded
                                               wait in the final revision, metal fix 1
1.3      ``9a099c2``  ``5f02905``  r30 to r37  fast grade
1.4      ``bba78b7``  ``010f20a``  r38 to r49  wide-memory derivative
1.5      ``534ac27``  ``eb05300``  r50 to r60  square-outline derivative
1.6      ``36d65b4``  ``08e97bb``  r61 to r69  final, fast, wide and square: hold padding
                                               and flip-flop thresholds recovered
1.7      ``e40a35c``  ``8bd7eae``  r70 to r76  all six: Gram fill numbers and the
                                               AXI4-Lite reset repaired, laid out again
1.8      ``0bda381``  ``bb5528e``  r77 to r85  wide: Gram write-data hold; weight access
                                               bounds corrected and checked
=======  ===========  ===========  ==========  ===========================================

The runs of each release build are recorded in the release build records
(runs/release.rst), one part per release, and every run in the run table
(runs/runs.csv). From release 1.3 to 1.5, each release build rebuilt the
layouts of the release before it byte for byte; release 1.6 rebuilt the
base's and metal fix 1's so and laid the other four out again by design,
release 1.7 laid all six out again after a change of the RTL, and
release 1.8 rebuilt five byte for byte and laid the wide derivative out
again from its ECO stage.
From release 1.2 on, ``make release-compare`` has found the base and final
revisions (from release 1.6, all six) identical to the earlier release's in
die, core, pins, macros, keep-outs, supply shapes, abstract, timing view
interfaces and GDS outline.

A release is rebuilt in a worktree of its own with its own build folder,
beside the locked limits of the project:

.. code-block:: sh

   git worktree add ../mdet-1.4 bba78b7
   cd ../mdet-1.4 && make signoff THREADS=8 CPUS=0-7

``make release-compare RELEASE_BUILD=../mdet-1.4/build`` in a checkout of a
later release then compares each revision that the earlier release has
with that release's (the base and final revisions alone before
release 1.6). The release builds of this history took 70 to 187 minutes on 8
pinned threads. Each section below gives its release's own command. Note
that sign-off's lock check compares a release's copy of the limits with the
locked limits beside the worktree, and the limits were synced again in
release 1.3 (fast grade limits and the planned size), so that check can
fail on releases 1.0 to 1.2 while their layouts rebuild. Release 1.1 was
rebuilt this way for release 1.2's comparison and gave its released
figures.

2 Release 1.0
=============

Release 1.0 delivered the base revision and the final revision, which adds
the learned momentum term as an engineering change on the frozen base
floorplan (design specification, section 11). RTL freeze was declared at
commit ``c02d3c7``, and the outline was derived from that netlist (design
specification, section 7.1). The base layout is run r11's and the final
layout run r13's. ``make signoff`` in a clean clone of ``dec7ce1`` rebuilt
both layouts byte-identical (runs r14 and r15) in 72 minutes, and the
release bars then passed on both configurations (29 and 30 checks).

One own check was open in release 1.0. The final revision's floorplan check
read 53.4% of the rows against a target of 55% within 1.5 points, since the
drop added 5.5% of cell area and not the 8% of the estimate. It stood in
``signoff/pending``, and ``make signoff`` exited non-zero because of it.
Release 1.1 planned the final revision at 53.4% from its own netlist and
closed the item. The release figures are given in the release build
records, Release 1.0 sign-off, section 3.
Release 1.0 is rebuilt by ``git worktree add ../mdet-1.0 875afa6`` and
``make signoff THREADS=8 CPUS=0-7`` in that worktree, which exits non-zero
on the pending floorplan check as it did at the release.

3 Release 1.1
=============

Release 1.1 restitched the scan chains of both revisions on the clock
tree's leaves and added a power recovery by threshold voltage on the routed
database (runs/r16_scan_restitch.rst). The layouts are runs r18 and r19,
signed off with ``--record`` (28 and 29 checks). ``make signoff`` in a
clean clone of ``b5f2dff`` rebuilt both byte-identical (runs r20 and r21)
and exited 0 after 70 minutes, and the release bars passed on both (29 and
30 checks, runs/signoff_excerpt_1_1.txt). Each revision was identical to
its release 1.0 layout in outline, pins, macros, grid, abstract and view
interfaces (run record r16, section 6).
Release 1.1 is rebuilt by ``git worktree add ../mdet-1.1 774ea20`` and
``make signoff CPUS=0-7`` in that worktree.

Release 1.0 is compared with release 1.1 in the table below. The figures
are sign-off's of runs r11 and r13 (release 1.0, rebuilt from ``875afa6``)
and r18 and r19, with the hold buffers from ``make hold-census`` and the
insertion from ``make clock-report`` on the same layouts.

=========================================================================  ==============  ==============  ===============  ===============
Figure                                                                     Base 1.0 (r11)  Base 1.1 (r18)  Final 1.0 (r13)  Final 1.1 (r19)
=========================================================================  ==============  ==============  ===============  ===============
Hold buffers on scan inputs                                                3,785           432             1,822            349
Hold buffers on functional D, SRAM and logic inputs                        1,428           1,680           1,098            1,626
Hold buffers with more than one kind of endpoint                           25              5               6                3
Hold buffers, all                                                          5,238           2,117           2,926            1,978
Other buffers on scan connections (hop buffers; scan output port buffers)  16 (ports)      146 (130; 16)   16 (ports)       157 (141; 16)
Placed cells                                                               37,754          34,756          37,078           36,339
Cell area                                                                  5,685.2 um2     5,511.2 um2     5,847.9 um2      5,810.3 um2
Workload power at TT                                                       61.356 mW       61.264 mW       62.226 mW        62.054 mW
Setup, SS                                                                  +33.0 ps        +34.3 ps        +35.4 ps         +32.7 ps
Hold, FF (func and shift)                                                  +11.0 ps        +10.8 ps        +6.6 ps          +10.0 ps
core_clk insertion, SS                                                     241.5 ps        243.2 ps        247.6 ps         248.0 ps
=========================================================================  ==============  ==============  ===============  ===============

The hold buffers on scan inputs fell to at most a quarter of release
1.0's, and placed cells, cell area and power at TT fell in both revisions.
The hold buffers of the other classes grew (runs/r16_scan_restitch.rst,
section 3).

4 Release 1.2
=============

Release 1.2 added 31 clusters of spare cells to the base and final
revisions (design specification, section 11.6; runs/r22_spares.rst) and
proved them with metal fix 1 of the base revision, laid on the spares of the
routed base database (design specification, section 12;
runs/fix1_eco.rst). The final revision took the bounded wait for a partner
in its RTL. The record runs were r24 (base, 28 checks), r25 (final, 29
checks, frozen included) and r26 (metal fix 1, 29 checks, frozen with base
layers included). ``make signoff`` in a clean clone of ``a1dd670`` rebuilt
the three layouts byte-identical (runs r27 to r29), passed the three
sign-offs with their record checks and every own check, and exited 0 after
97 minutes. The release bars then passed on all three (29, 30 and 30
checks; runs/signoff_excerpt_1_2.txt). ``make release-compare`` against
release 1.1, rebuilt from ``774ea20`` in a worktree of its own, found both
revisions identical (release build records, Release 1.2 sign-off,
section 4).
Release 1.2 is rebuilt by ``git worktree add ../mdet-1.2 5c7493c`` and
``make signoff THREADS=8 CPUS=0-7`` in that worktree.

Release 1.1 is compared with release 1.2 in the table below, from
sign-off's figures of runs r18, r19, r24 and r25, with the insertion from
``make clock-report`` on the same layouts.

=========================  ==============  ====================  ===============  ====================
Figure                     Base 1.1 (r18)  Base 1.2 (r24)        Final 1.1 (r19)  Final 1.2 (r25)
=========================  ==============  ====================  ===============  ====================
Placed cells               34,756          35,967                36,339           38,249
Cell area                  5,511.2 um2     5,629.9 um2           5,810.3 um2      5,980.3 um2
Workload power at TT       61.264 mW       61.421 mW             62.054 mW        62.129 mW
Setup, SS                  +34.3 ps        +37.3 ps              +32.7 ps         +28.2 ps
Hold, FF (func and shift)  +10.8 ps        +10.0 ps              +10.0 ps         +9.8 ps
core_clk insertion, SS     243.2 ps        249.9 ps              248.0 ps         243.4 ps
Spare cells                none            1,023 cells, 111.6    none             1,023 cells, 111.6
                                           um2 (1.98%)                            um2 (1.87%)
=========================  ==============  ====================  ===============  ====================

The spares take 1.98% and 1.87% of the standard-cell area, and every
standard cell lies within 19.0 um of a cluster (``make spare-check``,
runs/spares_base.txt and runs/spares_final.txt). The final revision also
holds the bounded wait (seven flip-flops and their logic), so its growth is
not the spares' alone. Its hold buffers grew from 1,978 to 2,500, 414 of them
the router's padding of endpoints that already meet the margin, behind
lane flip-flops that the tree stage's setup repair moved to a lower
threshold (run r62). Its setup fall from +32.7 to +28.2 ps is not
explained by hold buffers, and its cause was not established.

Metal fix 1 is summarized in the table below, from sign-off's figures of
run r26, the patch record (runs/fix1_patch.txt) and the layer comparison
(integration notes, section 10.2).

======================================================================  ========================================
Figure                                                                  Metal fix 1 (r26)
======================================================================  ========================================
Sign-off                                                                SIGNOFF PASS, 29 checks, with record
Frozen against the base (ports, base layers, pins, pin order, outline)  cells added 0, removed 0, moved 0,
                                                                        resized 0; 73 nets rerouted
Equivalence                                                             the fixed layout against the synthesized
                                                                        fix RTL, passes
Setup, SS                                                               +24.2 ps (func), +869.7 ps (shift)
Hold, FF (func and shift)                                               +10.0 ps
Workload power at TT                                                    61.423 mW
Throughput                                                              48 cycles a vector
Spares used                                                             54: 7 flip-flops, 16 NOR2, 12 INV, 8
                                                                        NAND2, 3 OAI21, 3 XNOR2, 2 AO22, 2 BUF,
                                                                        1 AOI21
Longest connection added                                                48.6 um (reach 60 um)
Masks changed                                                           12: M2 to M7 and V1 to V6; every layer
                                                                        below M1, M1 and M8, M9 identical
Hold mended                                                             no spare buffer needed
======================================================================  ========================================

5 Release 1.3
=============

Release 1.3 added the fast grade, the final revision at 1.2 GHz (833 ps,
``axil_clk`` 1,666 ps) on the same footprint, signed off under
``signoff/mdet_fast.toml`` (design specification, section 13; integration
notes, section 12). The fast layout is run r33, signed off with
``--record`` in run r32 before its kept-out rows were filled. ``make
signoff`` in a clean clone of ``5f02905`` rebuilt the four revisions, the
base, final and fix 1 layouts byte-identical to release 1.2's (runs r34 to
r37), and gave SIGNOFF PASS on all four. It took 151 minutes with the
release runs sharing the machine; a later rebuild of the landed head with
nothing else running took 153 minutes. The release bars then passed on all
four (runs/signoff_excerpt_1_3.txt), and ``make release-compare`` found the
base and final revisions identical to release 1.2's.
Release 1.3 is rebuilt by ``git worktree add ../mdet-1.3 9a099c2`` and
``make signoff THREADS=8 CPUS=0-7`` in that worktree.

The final revision of release 1.2 is compared with the fast grade in the
table below, from sign-off's figures of runs r25 and r33, ``make
clock-report``, the threshold count and the spare check on the same
layouts.

==================================================  ==========================  ==========================
Figure                                              Final 1.2 (r25)             Fast grade (r33)
==================================================  ==========================  ==========================
Period, core_clk / axil_clk                         941 / 1,882 ps              833 / 1,666 ps
Vectors per second (48 cycles a vector)             22.1 M                      25.0 M
Synthesized cells                                   31,402                      32,646
Placed cells                                        38,249                      39,259
Cell area                                           5,980.3 um2                 6,124.6 um2
Utilization of the rows (planned from the netlist)  53.4%                       55.0%
Workload power at TT                                62.129 mW                   71.090 mW
Leakage at TT                                       1.864 mW                    1.881 mW
Setup, SS                                           +28.2 ps                    +29.8 ps
Hold, FF (func and shift)                           +9.8 ps                     +10.0 ps
core_clk insertion, SS                              243.4 ps                    245.9 ps
core_clk skew, SS                                   26.7 ps                     33.5 ps
axil_clk insertion, SS                              228.9 ps                    227.9 ps
SLVT share of cells                                 7.9%                        13.3%
LVT share of cells                                  20.0%                       19.4%
Spare cells                                         1,023 cells, 111.6 um2      1,023 cells, 111.6 um2
                                                    (1.87%)                     (1.82%), farthest cell
                                                                                18.8 um
==================================================  ==========================  ==========================

The routed final revision, timed with the fast constraints, missed 833 ps
on 1,205 endpoints, every loop stage by 51 to 80 ps, so the fast grade was
synthesized and repaired at 833 ps with all three thresholds (run r31). Its
first layout failed IR at 2.08% on the middle band's weak VDD rail, and the
fast grade keeps logic off the rows of that rail (run r32). The census of
run r30 and the means are given in the design specification, sections 13.2
and 13.3.

6 Release 1.4
=============

Release 1.4 added the wide-memory derivative, the final revision with its
Gram store on six ``fakeram_256x128`` in place of twelve
``fakeram_256x64`` (design specification, section 14; integration notes,
section 13). The derivative's layout is run r43, signed off with
``--record`` in run r44 (29 checks). ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS="--release -j 8"`` in a clean clone of ``010f20a`` rebuilt
the five revisions (runs r45 to r49), the base, final, fix 1 and fast
layouts byte-identical to release 1.3's and the derivative's to run r43,
with every sign-off under the release bars (29 and four times 30 checks,
runs/signoff_excerpt_1_4.txt), and exited 0 after 132.6 minutes. ``make
release-compare`` found the base and final revisions identical to release
1.3's.
Release 1.4 is rebuilt by ``git worktree add ../mdet-1.4 bba78b7`` and
``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` in
that worktree.

The final revision is compared with the derivative in the table below,
from sign-off's figures of runs r35 and r44, ``make clock-report``, the
threshold count, the floorplan check and the spare check on the same
layouts.

===============================================  ==========================  ==========================
Figure                                           Final (r35)                 Derivative (r44)
===============================================  ==========================  ==========================
SRAM macros and SRAM clock pins                  14 fakeram_256x64, 14 pins  6 fakeram_256x128 and 2
                                                                             fakeram_256x64, 8 pins
Synthesized cells                                31,402                      31,755
Placed cells                                     38,249                      38,293
Cell area                                        5,980.3 um2                 6,010.6 um2
Rows and utilization (planned from the netlist)  9,051.3 um2, 53.4%          9,168.2 um2, 53.0% (53.2%
                                                                             measured)
Global route, last overflow                      2 tracks                    1 track on one M6 gcell
                                                                             edge over the west pair's
                                                                             far end, none at a channel
                                                                             mouth
Workload power at TT (SRAMs an estimate)         62.129 mW (SRAMs 47.50)     60.999 mW (SRAMs 46.24)
Leakage at TT                                    1.864 mW                    1.084 mW
Setup, SS                                        +28.2 ps                    +37.3 ps
Hold, FF (func and shift)                        +9.8 ps                     +11.0 ps func, +9.8 ps
                                                                             shift
core_clk insertion, SS                           243.4 ps                    238.3 ps
core_clk skew, SS                                26.7 ps                     20.9 ps
SRAM clock pins, SS                              220.9 to 243.4 ps (22.5 ps  226.6 to 238.3 ps (11.7 ps
                                                 spread)                     spread)
SLVT and LVT shares of cells                     7.9%, 20.0%                 7.8%, 17.5%
===============================================  ==========================  ==========================

The kit's timing views give both macros the same energy per access and the
same leakage (128.9 uW), so the derivative's lower SRAM power and leakage
come from six fewer instances in those views, not from a measured
difference. How the derivative closed (the grid, the M6 reserve over the
west pair, the port and scan input buffers) is recorded in
runs/r38_wide_derivative.rst.

Against release 1.3 the duplicate finder listed five places of repeated
code, which were left as they are: the two SRAM models share their
structure, the two floorplan scripts' macro loops share their weight
branch, the derivative's layout comparison target repeats the fast
grade's, the floorplan check's macro checks of the base and the derivative
share a loop, and the CI script counts side-by-side steps as it counts the
others.

7 Release 1.5
=============

Release 1.5 added the square-outline derivative, the final revision laid
out afresh in a square outline of the base's area with the same ports and
pin order (design specification, section 15; integration notes,
section 14). Its layout is run r53, signed off with ``--record`` in run r54
(29 checks). ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j
8"`` in a clean clone of ``eb05300`` rebuilt the six revisions (runs r55 to
r60), the base, final, fix 1, fast and wide layouts byte-identical to
release 1.4's and the square's to run r53, with every sign-off under the
release bars (29 and five times 30 checks, runs/signoff_excerpt_1_5.txt),
and exited 0 after 143.6 minutes. ``make release-compare`` found the base
and final revisions identical to release 1.4's (release build records,
Release 1.5 sign-off, section 3).
Release 1.5 is rebuilt by ``git worktree add ../mdet-1.5 534ac27`` and
``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` in
that worktree.

The final revision is compared with the square in the table below, from
sign-off's figures of runs r35 and r54, ``make clock-report``, the
threshold count, the floorplan check and the spare check on the same
layouts.

===============================================================  ==========================  ==========================
Figure                                                           Final (r35)                 Square (r54)
===============================================================  ==========================  ==========================
Outline and die                                                  172.962 x 115.290 um core,  141.210 x 141.210 um core,
                                                                 die 175.122 x 117.450 um    die 143.370 x 143.370 um
                                                                 (20,568 um2)                (20,555 um2)
Pin spans (um along the edge)                                    west 464 pins over 1.2 to   west 1.2 to 142.2 (M4 run
                                                                 116.2; east 250 over 1.4    44.6 to 98.7); east 1.3 to
                                                                 to 116.1; north 144 over    49.2 and 94.4 to 142.1;
                                                                 87.6 to 156.1               north 85.0 to 141.8
Rows, utilization (floorplan check)                              9,051.3 um2, 53.4%          8,964.4 um2, 53.9%
                                                                 (planned 53.4%)             (planned 54.0%; the
                                                                                             floorplan script gives
                                                                                             8,959.7 um2)
Synthesized cells                                                31,402                      31,402 (the same netlist)
Placed cells                                                     38,249 (2,500 hold          37,637 (1,973 hold
                                                                 buffers)                    buffers)
Cell area                                                        5,980.3 um2                 5,944.6 um2
Wire length                                                      279,321 um                  279,122 um
Global route, last overflow                                      2 tracks                    none (36,923 tracks after
                                                                                             the first routes, then 86,
                                                                                             18, 7, 1 and 0)
Workload power at TT (SRAMs an estimate)                         62.129 mW                   62.091 mW
Leakage at TT                                                    1.864 mW                    1.857 mW
Setup, SS                                                        +28.2 ps                    +33.4 ps
Hold, FF (func and shift)                                        +9.8 ps                     +10.0 ps
Requirement 2 loop, worst stage at placement (ideal clocks, SS)  +39.2 ps (products)         +41.5 ps (product sum)
core_clk insertion, SS                                           243.4 ps                    235.8 ps
core_clk skew, SS                                                26.7 ps                     23.5 ps
SRAM clock pins, SS                                              220.9 to 243.4 ps (22.5 ps  221.7 to 233.8 ps (12.1 ps
                                                                 spread)                     spread)
SLVT and LVT shares of cells                                     7.9%, 20.0%                 7.7%, 16.7%
Static IR drop, VDD and VSS (3 mW per SRAM)                      0.88%, 0.95%                1.16%, 1.10% (limit 1.3%)
===============================================================  ==========================  ==========================

The square is the same netlist on a new floorplan, so its power and
leakage are the final revision's within 0.1%, and so is its wire length. It
places 612 fewer cells, 527 of them hold buffers, most of which are the
router's padding of endpoints that already meet the hold margin (run r62). Its IR drop is within its 1.3%
but higher than the final revision's (design specification, section 15.5).
How the square closed (the M6 overflow at the north part 0 channel, the
north port buffers, the scan clock buffer) is recorded in
runs/r50_square_derivative.rst.

Against release 1.4 the duplicate finder listed five more places, left as
they are: the square's floorplan script repeats the base's Gram row loop
and the wide-memory derivative's weight lines (the base's script, frozen
with its layout, was not changed to share them), the square's place, route
and layout targets repeat the fast grade's in shape, the floorplan check's
square reading repeats the shape of its LEF reading, and the congestion
picture's outline set-up repeats the unit picture's in shape.

8 Release 1.6
=============

Release 1.6 laid the final revision, the fast grade and the wide and square
derivatives out again to take back hold padding and low-threshold
flip-flops that release 1.5 spent without need (design specification,
section 16; design review, section 7; runs r62 and r63). Only endpoints
under the hold margin are repaired, the ECO stage repairs both modes on
the extracted wires, and the final revision's tree is built without copies
of gates and repairs only its failing paths. The base revision and metal
fix 1 keep their layouts. ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS="--release -j 8"`` in a clean clone of ``08e97bb`` rebuilt
the six revisions (runs r64 to r69), the base's and fix 1's layouts
byte-identical to release 1.5's, with every sign-off under the release bars
(29 and five times 30 checks, runs/signoff_excerpt_1_6.txt), and exited 0
after 156.2 minutes. ``make release-compare`` found all six revisions
identical to release 1.5's in die, pins, macros, grid, abstract and view
interfaces (release build records, Release 1.6 sign-off, section 3).
Release 1.6 is rebuilt by ``git worktree add ../mdet-1.6 36d65b4`` and
``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` in
that worktree.

The four recovered revisions are compared with release 1.5 in the table
below (sign-off of runs r56 and r58 to r60 and of runs r65 and r67 to r69;
hold buffers, flip-flop thresholds and the SLVT share counted from the
DEFs).

===============================  =======================  =========================  ========================  =========================
Figure                           Final 1.5 / 1.6          Fast 1.5 / 1.6             Wide 1.5 / 1.6            Square 1.5 / 1.6
===============================  =======================  =========================  ========================  =========================
Setup, SS (ps)                   +28.2 / +31.7            +29.8 / +35.6              +37.3 / +37.7             +33.4 / +38.4
Hold, FF, func and shift (ps)    +9.8, +9.8 / +5.4, +7.4  +10.0, +10.0 / +5.2, +5.2  +11.0, +9.8 / +5.3, +6.6  +10.0, +10.0 / +7.0, +6.5
Hold buffers                     2,500 / 789              2,428 / 1,232              2,415 / 1,293             1,973 / 834
Placed cells                     38,249 / 36,537          39,259 / 38,073            38,293 / 37,171           37,637 / 36,499
Cell area (um2)                  5,980.3 / 5,872.8        6,124.6 / 6,054.2          6,010.6 / 5,944.9         5,944.6 / 5,878.6
Leakage, TT (mW)                 1.8637 / 1.8560          1.8815 / 1.8771            1.0840 / 1.0838           1.8565 / 1.8566
Workload power, TT (mW)          62.129 / 62.109          71.090 / 71.051            60.999 / 60.992           62.091 / 62.083
LVT, SLVT flip-flops             1,619, 236 / 595, 108    1,687, 222 / 1,778, 170    1,113, 116 / 1,113, 116   430, 175 / 431, 175
SLVT share of cells              7.9% / 7.5%              13.3% / 12.4%              7.8% / 8.0%               7.7% / 7.9%
Global route, edges over at end  0 / 0                    0 / 0                      1 / 3                     0 / 0
===============================  =======================  =========================  ========================  =========================

The final revision keeps 789 hold buffers against 2,500, and its tree
stage moves 46 flip-flops to another threshold against 1,425. Its setup
rose from +28.2 to +31.7 ps: the tree builder's copy of the scan clock
multiplexer, made since release 1.2, split the lanes' clock so that the
common path credit on the worst paths fell to about 6 ps, and release 1.6
builds the tree without it (run r63, section 2). Hold inside the block at
FF is now +5.2 to +7.0 ps in the functional mode of the four revisions
(+5.2 to +7.4 ps in scan shift), against about +10 ps with the padding (integration notes, section 16).
Two targets of the recovery are missed and left open: the wide
derivative's global route ends with 3 gcell edges over their adjusted
capacity against 1, and the square's leakage is 0.029 uW above release
1.5's (run r63, section 6).

Against release 1.5 the duplicate finder listed no repeated code that the
recovery added.

9 Release 1.7
=============

Release 1.7 repairs two faults of the RTL that all six revisions shared:
the Gram bank release, which followed the order of admitted pairs and lost
the slot's matrices or stopped both input streams on legal input, and the
AXI4-Lite logic, which acted on ``axil_clk`` edges one ``core_clk`` period
apart around a joint reset (design review, section 8; run r70). Vectors
now name their Gram fill, and the AXI4-Lite registers stay in reset through
the divider's fast edges. The testbench, its cases and the reference model
follow the new specification (runs/fill_number_bench.rst). All six
revisions were laid out again with release 1.6's flow, but for the
square's M5 adjustment in global routing and a new metal fix 1 patch
method on the new base (design specification, sections 12.2 and 17).
``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` in a
clean clone of ``8bd7eae`` rebuilt the six revisions (runs r71 to r76)
with every sign-off under the release bars
(runs/signoff_excerpt_1_7.txt), and exited 0 after 187.1 minutes. ``make release-compare``
against release 1.6's layouts rebuilt from ``36d65b4`` found all six
revisions identical in die, pins, macros, keep-outs, supply shapes,
abstract, view interfaces and GDS outline
(release build records, Release 1.7 sign-off, section 3). Release 1.7 is
rebuilt by ``git worktree add ../mdet-1.7 e40a35c`` and ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` in that worktree.

The six revisions are compared with release 1.6 in the design
specification, section 17.2. Setup rose in four revisions and fell in metal
fix 1 (+24.2 to +12.6 ps, its patch now 73 spares) and the square (+38.4 to
+33.0 ps); hold at FF is +4.4 to +7.8 ps, the wide derivative's +4.4 ps
below the block margin of +5 ps.

10 Release 1.8
==============

Release 1.8 keeps release 1.7's RTL. Run r77 derived from it the response
bounds of a weight access across a core reset, which the interface
specification, section 5.2, had given too short for reads. With
``core_rst_n`` low for L cycles a write answers within 18 cycles and L
rounded up to an even number, and a read within 20 cycles and L + 1
rounded up to an even number. The weight access sweep checks these bounds
and the read words, and catches mutant 15, which the locked bench lets
survive (run r78). The wide derivative's ECO stage gives the Gram macros'
clock pins 4 ps more hold uncertainty, which lifts its hold at FF from
+4.4 to +5.5 ps (run r79).

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"`` in a
clean clone of ``bb5528e`` rebuilt the six revisions (runs r80 to r85)
with every sign-off under the release bars (runs/signoff_excerpt_1_8.txt)
and exited 0 after 153 minutes. Five routed DEFs were release 1.7's byte
for byte, and ``make release-compare`` against release 1.7's build found
all six identical in die, pins, macros, keep-outs, supply shapes,
abstract, view interfaces and GDS outline (release build records,
Release 1.8 sign-off, section 3). Release 1.8 is rebuilt by ``git worktree
add ../mdet-1.8 0bda381`` and ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS="--release -j 8"`` in that worktree.

Only the wide derivative's figures moved: 58 hold cells against 50 in its
ECO stage, 37,497 placed cells against 37,489, 6,004.6 against 6,004.2 um2
of cell area, and hold at FF +5.5 against +4.4 ps, with setup at +38.1 ps
and power at 61.10 mW as before.
