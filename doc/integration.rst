.. ==============================================================================
.. integration.rst : notes for the chip integrator
.. ==============================================================================

=========================
Mullion-MDET integration
=========================

1 Block
=======

``mdet`` is a flat hard block with 14 SRAM macros inside. It is delivered for
each revision as GDS, LEF, Liberty (SS, TT and FF), a netlist, SPEF and the
SDC of each mode at each corner. The base and final revisions share the outline, the pin
placement, the macro placement and the power grid, so the final views drop
into the base floorplan unchanged. The square-outline derivative has an
outline and pin places of its own for a square slot (section 14).

2 Clocks
========

``core_clk`` comes from the chip clock spine at 941 ps. The block's tree
has an insertion delay of at most 350 ps on ``core_clk`` and 420 ps on the
internal ``axil_clk``, with skew within 80 ps, so the spine balances it
against its neighbours with those figures. The AXI4-Lite master runs on
``core_clk`` and uses ``axil_phase`` to find the edges of ``axil_clk``
(interface specification, section 8.1). Its inputs to the block are timed
against ``axil_clk`` with 940 ps outside the block in each direction.

3 Constraints
=============

3.1 Files
---------

The SDC of the modes ``func`` and ``shift`` is delivered once for each of
the corners SS, TT and FF, as ``mdet_func_SS.sdc`` and so on. Each file is
written from the routed layout and reads with the delivered netlist alone.
It holds the clocks, the generated clock, the uncertainties, derates, case
analysis and exceptions that the block was signed off with, each with its
reason, and it sets every clock as propagated. The generated clock's gate
is found by a query that uses ``get_full_name``, which OpenSTA provides.
Another timer may need its own command there.

3.2 Port delays
---------------

The port budgets of the block count from the mean clock arrival at its
registers. In the delivered files that arrival is already part of each port
delay, so every delay is a plain number. It is taken at the register nearest
the mean, late for ``-max`` and early for ``-min``, and it differs by corner,
which is why each corner has its own file. An input delay is the budget plus
the arrival, and an output delay is the budget less the arrival. A comment
above the delays of each clock names the register and gives both arrivals.

Each delay is measured against the clock edge listed in the table below.

==========  ===============================  ==============================================
Clock       Ports                            Delays count from
==========  ===============================  ==============================================
core_clk    streams, scan ports in func      the ideal ``core_clk`` edge at its port
axil_clk    AXI4-Lite                        the ``axil_clk`` edge at the clock gate output
                                             ``u_clock_reset.u_axil_gate.g_normal.u_cell/GCLK``
scan_clk    every port in shift              the ideal ``scan_clk`` edge at its port
==========  ===============================  ==============================================

The edge of ``axil_clk`` at the gate output is where the timer starts the
generated clock. It lies after the ``core_clk`` insertion up to the gate,
which the timer counts as the source latency of ``axil_clk``, 172 ps early
and 206 ps late at SS on the layout of run r11. A timer that gives a
propagated generated clock no such latency must add it to the AXI4-Lite
delays.

3.3 Timing the shift mode
-------------------------

The kit's clock gates carry the condition ``ENA + !ENA*SE`` on their CLK to
GCLK delay arc. With ``scan_en`` held high, OpenSTA then gives the registers
behind a gate no rising ``scan_clk`` edge, and on the layout of run r11 it
found no path for all but about 170 of the 5,160 port slacks and port paths
of the shift mode. The delays of the shift files were measured, and the
files were checked, with that condition taken off the arc in a copy of each
library. An integrator who times the block flat in shift mode must do the
same.

3.4 Checks
----------

``make handoff`` reads each file in a fresh OpenSTA session with the
delivered netlist and SPEF and the kit's Liberty, with the clock gate arcs
opened as in section 3.3, and fails on any warning of the timer. It compares
the slack at every port, and of every port path that sign-off lists, with
the same figure from the flow's own SDC in the same setup, and with
sign-off's. Every comparison allows 5 ps.

The results on the signed-off layouts are given in the table below (base
revision: run r11, with sign-off's reports of run r12; final revision: run
r13). Each figure is the largest difference over about 5,000 port slacks
and port paths against the flow's SDC and about 4,000 against sign-off.
Every comparison passed.

=====  ======  ==================  ==================  ==================  ==================
Mode   Corner  Base, flow's SDC    Base, sign-off      Final, flow's SDC   Final, sign-off
=====  ======  ==================  ==================  ==================  ==================
func   SS      0.005 ps            0.005 ps            1.594 ps            0.005 ps
func   TT      0.004 ps            0.004 ps            0.254 ps            0.005 ps
func   FF      0.917 ps            0.005 ps            0.253 ps            0.005 ps
shift  SS      0.003 ps            0.003 ps            0.123 ps            0.004 ps
shift  TT      0.003 ps            0.003 ps            0.422 ps            0.005 ps
shift  FF      0.461 ps            0.005 ps            0.022 ps            0.005 ps
=====  ======  ==================  ==================  ==================  ==================

The delivered SPEF is sign-off's own extraction of the layout. The ECO
stage's extraction, which the first version of the check read, leaves out
the via resistances that sign-off sets and gave port path slacks up to
23.5 ps away from sign-off's. ``make handoff-sdc-check-fails`` runs the
check on an SDC that names a port which does not exist and must see it fail
for that reason.

4 Resets
========

Both reset pins are asynchronous and synchronized inside the block, in
assertion and release. Each pin must be held low for at least 8 cycles of
``core_clk``, and both together at power-up. A reset of one domain alone
leaves the other running (interface specification, section 8.2). After a
joint reset the AXI4-Lite slave first acts at the sixth ``core_clk`` edge
after the joint reset ends, so the boot access that loads the weights gets
its READY at the eighth and its handshake at the tenth ``core_clk`` edge
after both pins rise together. ``axil_phase`` stays high up to the sixth
of those edges, is low for one cycle and then alternates.

The vector buffer and the result buffer hold data without reset. In a
four-state simulation of the chip, ``m_det_tdata``, ``m_det_tuser`` and
``m_det_tlast`` are therefore unknown while ``m_det_tvalid`` is low, and
lone pairs run before four vectors have been received carry unknown values
in their idle B slot inside the block. No valid beat is affected (run r61).

5 Scan
======

Scan shift uses ``scan_clk`` with ``scan_en`` high, through 16 chains. The
scan clock multiplexer is made of logic gates, so both ``core_clk`` and
``scan_clk`` must be held low from before ``scan_en`` changes until it has
settled throughout the block. A change of ``scan_en`` while either clock is
high can give an extra clock edge, which destroys a captured response.
Every chain inverts.

The project's scan check shifts a pattern through each chain of each
revision's routed netlist. Capture and pattern generation are not run, so
the chip's test flow must generate the patterns and check capture itself.
Shift hold is repaired through 10 ps of extra ``axil_clk`` hold uncertainty
in the tree stage; the flow's hold margins were not revisited.

6 Power
=======

The supply pins are the top straps of the M8 and M9 mesh. Signal routing
stays on M1 to M7. Static IR drop inside the block is held within 2% of each
rail with each SRAM taken at 3 mW, and the chip's own drop comes on top.

7 Measured figures
==================

The figures of this section are those of the base revision, taken from the
signed-off layout of run r11
with the parasitics extracted in its ECO stage. ``make clock-figures``
gives the clock figures.

7.1 Clock insertion
-------------------

Insertion is the late rising arrival at a clock pin, counted from the
``core_clk`` port, with the driving cell and the 5% late derate of the
functional constraints. The port registers are the flip-flops that capture
a stream or AXI4-Lite input through logic and those that launch a stream
or AXI4-Lite output. Clock gates are left out. The mean insertion at each
corner is listed below, with the spread (latest less earliest) in
parentheses, in ps.

============================  ========  =====  ============  ============  ============
Clock pins                    Clock     Count  SS            TT            FF
============================  ========  =====  ============  ============  ============
stream input registers        core_clk  1,877  228.6 (22.0)  172.2 (18.7)  143.0 (17.5)
stream output registers       core_clk  221    230.9 (17.4)  174.1 (13.9)  144.8 (12.4)
AXI4-Lite input registers     axil_clk  152    234.8 (2.7)   176.5 (2.6)   146.0 (2.6)
AXI4-Lite output registers    axil_clk  41     234.6 (2.0)   176.4 (1.9)   145.9 (2.1)
SRAM clock pins               core_clk  14     225.6 (26.4)  169.2 (16.0)  140.3 (12.2)
all ``core_clk`` sinks        core_clk  7,168  226.8 (27.7)  170.5 (22.0)  141.4 (20.3)
all ``axil_clk`` sinks        axil_clk  188    234.8 (2.7)   176.6 (2.6)   146.1 (2.7)
============================  ========  =====  ============  ============  ============

The ``core_clk`` sinks are 7,154 flip-flops and the 14 SRAM clock pins. The
188 ``axil_clk`` registers sit behind the axil gate and arrive about 8 ps
after the ``core_clk`` mean at SS. The early arrivals, with the 5% early
derate, average 187.9, 142.4 and 118.7 ps over the ``core_clk`` sinks at
SS, TT and FF. The port budgets of the interface specification count from
the clock at a register near the mean arrival of the tree, so the mean is
the figure that the spine balances.

7.2 Timing views
----------------

The Liberty views carry the insertion. Every arc of a signal port is
related to the ``core_clk`` pin, so the clock to output arcs include the
tree to the launching register and the setup and hold arcs include it on
the capture side. The ``core_clk`` pin also has min and max clock tree path
arcs. A chip-level analysis must therefore take the clock at the block's
pin and add no latency for the block's tree. The views have no pin for
``axil_clk``, so the AXI4-Lite arcs are related to ``core_clk`` as well,
and the edge relation of ``axil_clk`` (section 2) is not in them.

Sample arcs are listed below, rising, at the smallest input slew and load of
their tables, in ps. The views were written without the port driving
cells, so their clock tree paths are below the insertion of section 7.1.

=======================================  ======  ======  ======
Arc                                      SS      TT      FF
=======================================  ======  ======  ======
``core_clk`` max clock tree path         212.4   162.1   136.8
``core_clk`` min clock tree path         170.9   130.8   109.6
``m_det_tvalid`` clock to output, late   477.9   349.9   278.4
``m_det_tvalid`` clock to output, early  354.2   253.0   197.5
``s_vec_tvalid`` setup                   182.0   120.1   90.8
``s_vec_tvalid`` hold                    96.0    78.7    70.4
=======================================  ======  ======  ======

A hold of 96 ps at an input is possible only because the capture side
carries the tree. The views read for this table were written from the
layout of run r10, before run r11's ECO added its hold buffers. The views
written again from the r11 layout give the same clock tree paths within
0.1 ps.

7.3 Supply pins
---------------

The supply pins are vertical straps on M9 that run the height of the
block, and the chip grid must land on them. Their geometry is listed below
in um, from the block's origin (die 175.122 x 117.450 um).

=====  =====  ======  =====  =====  =====================  ================
Net    Layer  Straps  Width  Pitch  Strap centres, x       Extent, y
=====  =====  ======  =====  =====  =====================  ================
VDD    M9     8       1.60   21.60  8.28 + 21.60 k         1.071 to 117.080
VSS    M9     8       1.60   21.60  5.08 + 21.60 k         1.071 to 116.379
=====  =====  ======  =====  =====  =====================  ================

k runs from 0 to 7, so each VSS strap stands 3.20 um west of a VDD strap,
with 1.60 um between their edges. The M8 straps below them are horizontal,
of the same width and pitch, and are not pins.

7.4 IR drop
-----------

The drops of the block and of the chip's grid and package add, so the chip
may drop only what is left of the 2% of section 6 above each block. The
table below gives each revision's worst static drop per rail from sign-off's
analysis of its released layout, with ideal supplies at the M9 pins, the
0.70 V supply of the analysis and each narrow SRAM at 3 mW (3.4 mW in the
fast grade, 6 mW for each wide macro of the derivative). It is written by
``scripts/ir_rails.py`` from the sign-off reports of the release 1.6
build, runs r64 to r69. An earlier version of these notes
gave 1.025% (VDD) and 0.989% (VSS) as left for the chip, from the early
layout of run r11; the released base revision leaves 0.72% on VDD, since
the middle band's top VDD rail has only 7 via stacks to the M5 straps
(design specification, section 14.6). A chip grid planned for the block
must leave its worst rail within what is left here for the revision that
it holds, and a chip that may take any of the revisions must plan for the
smallest figure of each rail.

The drop is static, fed from the supply pins on M9, and no bump map of the
chip exists yet. The SRAMs' power, and so their share of the drop, is an
estimate from their typical views and the specification's figure per
macro.

7.5 Limits of the figures
-------------------------

The SRAMs have a typical timing view only. Every path through a macro is
therefore timed from that view at every corner with a 10% derate either
way, and the SRAMs' share of the power (47.5 mW of the final revision's
62.1 mW at TT) is an estimate. Flat chip timing is not run here. The hold
slack inside the block at FF is given below for each revision, from
sign-off of its released layout (the worse of the two modes), and the
chip's flat analysis may read a few ps less.

========================  ============================  ===========================
Revision                  Hold, FF                      Run
========================  ============================  ===========================
base                      +10.0 ps                      r24 (rebuilt in r64)
final                     +5.4 ps (shift +7.4 ps)       r65 (release 1.6)
metal fix 1               +10.0 ps                      r26 (rebuilt in r66)
fast grade                +5.2 ps (both modes)          r67 (release 1.6)
wide-memory derivative    +5.3 ps (shift +6.6 ps)       r68 (release 1.6)
square-outline            +6.5 ps shift (func +7.0 ps)  r69 (release 1.6)
========================  ============================  ===========================

Release 1.6 took back the hold padding of the four revisions laid out
from a netlist, which had held them at +9.8 to +10.0 ps (section 16).

LVS traces the metal to the cells' pins, since the kit has no device deck.

==========  ====  ==================  ===========  ==================
Revision    Rail  Drop in the block   Share of 2%  Left for the chip
==========  ====  ==================  ===========  ==================
base        VDD   1.28% (8.98 mV)     64%          0.72% (5.04 mV)
base        VSS   0.95% (6.66 mV)     48%          1.05% (7.35 mV)
final       VDD   0.90% (6.33 mV)     45%          1.10% (7.70 mV)
final       VSS   0.95% (6.65 mV)     48%          1.05% (7.35 mV)
fix 1       VDD   1.28% (8.98 mV)     64%          0.72% (5.04 mV)
fix 1       VSS   0.95% (6.66 mV)     48%          1.05% (7.35 mV)
fast        VDD   1.13% (7.92 mV)     56%          0.87% (6.09 mV)
fast        VSS   1.17% (8.18 mV)     58%          0.83% (5.81 mV)
wide        VDD   0.97% (6.80 mV)     48%          1.03% (7.21 mV)
wide        VSS   0.95% (6.63 mV)     48%          1.05% (7.35 mV)
square      VDD   1.16% (8.15 mV)     58%          0.84% (5.88 mV)
square      VSS   1.11% (7.74 mV)     56%          0.89% (6.23 mV)
==========  ====  ==================  ===========  ==================

8 Final revision
================

The final revision adds the momentum term (interface specification,
section 6.3) and is built on the frozen base floorplan. Its views keep the
cell name ``mdet``, the die, the pins, the macro placement, the supply
straps and the abstract of the base revision, so they replace the base
views file for file: the chip floorplan keeps its instance, its placement
and its grid, and only the GDS, netlist, Liberty, SPEF and SDC are read
from the final revision's hand-off folder. The layout comparison of the
project (``make identity-check``) reads both revisions' DEF, abstract,
three timing views and GDS, and found them identical in die, rows, pins,
macros, keep-outs, supply wiring, abstract (header, pins, obstruction
layers and extent), view interfaces and GDS outline (run r13 against run
r11).

The chip must be timed again with the final views. The figures that
change are listed below against the base revision, from the own clock
report and sign-off of each revision (base run r11, final run r13).

=========================================  ================  ================
Figure                                     Base              Final
=========================================  ================  ================
``core_clk`` insertion, latest, SS         241.5 ps          247.6 ps
``core_clk`` insertion, latest, TT         181.7 ps          187.9 ps
``core_clk`` insertion, latest, FF         151.7 ps          156.1 ps
``core_clk`` skew, SS                      27.7 ps           21.1 ps
SRAM clock pins, SS                        215.0 to 241.5    233.9 to 245.1
``axil_clk`` insertion, latest, SS         236.0 ps          237.2 ps
``core_clk`` max clock tree path, SS       212.4 ps          217.9 ps
``core_clk`` min clock tree path, SS       170.9 ps          182.9 ps
``core_clk`` min clock tree path, FF       109.6 ps          118.6 ps
setup slack in the block, SS               +33.0 ps          +35.4 ps
hold slack in the block, FF                +11.0 ps          +6.6 ps
IR drop VDD, VSS                           0.98%, 1.01%      1.28%, 0.96%
power, sustained workload at TT            61.36 mW          62.23 mW
=========================================  ================  ================

The final revision's hold slack inside the block is 4.4 ps smaller than the
base revision's. Hold inside a block can read a few ps worse in flat chip
timing than in the block alone, so the chip's analysis of the final
revision should be flat or keep that margin in mind.

9 Release 1.1
=============

Release 1.1 stitches the scan chains again once the clock tree is built,
so that chain neighbours share a clock leaf, and ends the layout with a
power recovery by threshold voltage (run record r16 to r19). The die, the
pins, the macros, the supply grid, the abstract and the interfaces of the
timing views are those of release 1.0: ``make release-compare`` found each
revision identical to its release 1.0 layout in these (run record r16,
section 6). The views of release 1.1 replace those of release 1.0 file for
file. The scan chains keep their ports and their number; their lengths are
458 or 459 flip-flops (base) and 485 or 486 (final), and each still
inverts, so a chip-level scan test must take the new lengths and order
from the hand-off netlist.

The clock tree is release 1.0's, built before the chains are stitched
again; the insertion moved by the routing and extraction around it. The
figures below are from ``make clock-report`` (latest arrival) and ``make
clock-figures`` (mean over the sinks, spread in parentheses) on the
signed-off layouts, in ps: release 1.0 is run r11 (base) and r13 (final),
release 1.1 run r18 (base) and r19 (final).

==================================  ============  ============  ============  ============
Figure                              Base 1.0      Base 1.1      Final 1.0     Final 1.1
==================================  ============  ============  ============  ============
``core_clk`` latest, SS             241.5         243.2         247.6         248.0
``core_clk`` latest, TT             181.7         183.8         187.9         187.8
``core_clk`` latest, FF             151.7         154.1         156.1         156.6
``core_clk`` mean, SS               226.8 (27.7)  229.2 (25.8)  238.8 (21.1)  240.7 (19.9)
``core_clk`` mean, TT               170.5 (22.0)  171.7 (21.8)  179.8 (17.4)  180.9 (16.6)
``core_clk`` mean, FF               141.4 (20.3)  142.2 (20.8)  148.2 (16.2)  149.0 (16.4)
stream input registers, mean, SS    228.6 (22.0)  231.2 (23.3)  240.3 (20.4)  242.3 (18.8)
stream output registers, mean, SS   230.9 (17.4)  233.6 (17.5)  240.6 (11.7)  243.6 (12.2)
SRAM clock pins, mean, SS           225.6 (26.4)  227.3 (25.8)  240.1 (11.2)  242.2 (10.5)
``axil_clk`` mean, SS               234.8 (2.7)   237.6 (2.7)   236.4 (1.7)   239.0 (1.6)
``axil_clk`` mean, TT               176.6 (2.6)   178.2 (2.6)   177.8 (1.6)   179.5 (1.6)
``axil_clk`` mean, FF               146.1 (2.7)   147.2 (2.6)   146.1 (1.8)   147.5 (1.8)
setup slack in the block, SS        +33.0         +34.3         +35.4         +32.7
hold slack in the block, FF         +11.0         +10.8         +6.6          +10.0
==================================  ============  ============  ============  ============

The power over the sustained workload at TT is 61.26 mW (base) and
62.05 mW (final), against 61.36 and 62.23 mW in release 1.0; static IR
drop is 0.96% and 0.98% (base) and 1.29% and 0.96% (final) of VDD and VSS.


10 Metal fix 1
==============

10.1 Change
-----------

Metal fix 1 is the base revision with the bounded wait for a partner
(interface specification, section 4.5). A vector without TLAST that finds
no successor within 128 counted cycles closes as a lone vector, where the
base revision waits without limit. ``VERSION`` reads 1 in bits [15:12]
(interface specification, section 7.2). Every other register, port and
budget is that of the base revision.

The fix is made on the routed database of the base revision and changes
metal and vias only. Every cell keeps its master and its placement, so the
masks of the front end and the contacts are those of the base revision.

10.2 Mask layers
----------------

``make fix1-gds-compare`` compares the GDS of metal fix 1 with the base
revision's layer by layer, each layer flattened and compared by an exact
XOR, and writes its report to ``build/fix1/gds_compare.rpt``. The layers of
the kit's layer map fall into the classes below. A difference on a layer
below M1 or on a marker fails the comparison, and so does a layer that the
map does not name, another top cell or another die.

========  =========================================================  ============
Class     Layers                                                     A difference
========  =========================================================  ============
below M1  well, fin, Active, Gate, Dummy, GCut, Nselect, Pselect,    fails
          P_SUB, SDT, LVT, SLVT, SRAMVT, LIG, LISD, V0
metal     M1 to M9, with their pin and label datatypes               is listed
via       V1 to V9                                                   is listed
marker    BOUNDARY, TEXT, die area, placement keep-outs, SRAMDRC     fails
========  =========================================================  ============

The comparison also fails on the final revision's GDS, whose cells differ
(``make fix1-gds-compare-fails``), and ``make gds-compare-cases`` runs it on
altered copies of the base GDS. A moved M3 wire passes with M3 listed,
while a moved cell, a layer outside the map, a renamed top cell and a wider
die each fail.

The metal and via layers of metal fix 1 are listed below with the area of
their XOR against the base revision, as the report gives it. The last row
names the run that made the fix 1 layout. Twelve masks change (M2 to M7 and
V1 to V6). M1, which signal routing does not use, and the layers above M7 are
identical, as is every layer below M1.

=====  =========  ======================================
Layer  GDS layer  XOR area, um2
=====  =========  ======================================
M1     19/0       0 (unchanged)
M2     20/0       2.184
M3     30/0       2.316
M4     40/0       4.462
M5     50/0       4.311
M6     60/0       17.945
M7     70/0       2.418
M8     80/0       0 (unchanged)
M9     90/0       0 (unchanged)
V1     21/0       0.118
V2     25/0       0.128
V3     35/0       0.057
V4     45/0       0.051
V5     55/0       0.067
V6     65/0       0.031
V7     75/0       0 (unchanged)
V8     85/0       0 (unchanged)
Run    r26        layout of ``make fix1-layout``
=====  =========  ======================================

10.3 Views
----------

``make fix1-handoff`` writes the views of metal fix 1 to
``build/fix1/handoff/`` from the fix 1 layout, with the same names and in
the same way as the base views (section 3), and checks its SDC against
sign-off of metal fix 1. The views replace the base views file for file, as
listed below.

==============================  =======================================  ===========
File                            Contents                                 Metal fix 1
==============================  =======================================  ===========
``mdet.lef``                    abstract                                 unchanged
``mdet.gds``                    layout                                   new
``mdet.v``                      netlist                                  new
``mdet.spef``                   sign-off's extraction                    new
``mdet_SS.lib`` and so on       timing view of each corner               new
``mdet_func_SS.sdc`` and so on  constraints of each mode at each corner  new
==============================  =======================================  ===========

The outline, pins, macro placement, supply straps and abstract are those
of the base revision, so the chip floorplan keeps its instance, its
placement and its grid. ``make fix1-identity-check`` compares the base
views with those of metal fix 1 and must find them identical in die, rows,
pins, macros, keep-outs, supply wiring, abstract and timing view
interfaces. The chip must be timed again with the new netlist, SPEF,
Liberty and SDC.

11 Release 1.2
==============

Release 1.2 adds 31 clusters of spare cells to the base and final revisions
(design specification, section 11.6) and delivers metal fix 1 beside them
(section 10). The die, the pins, the macros, the supply grid, the abstract
and the interfaces of the timing views are those of release 1.1: ``make
release-compare`` found both revisions identical to their release 1.1
layouts in these (runs/release.rst, section 4). The views of release 1.2
replace those of release 1.1 file for file. The spare flip-flops sit in the
scan chains, which keep their ports and their number; their lengths are now
462 or 463 flip-flops (base and metal fix 1) and 489 or 490 (final), so a
chip-level scan test must take the new lengths and order from the hand-off
netlist. The spare cells are fixed and tied; they add 1,023 cells and
111.6 um2 to each revision and about 0.16 mW (base) and 0.08 mW (final) to
the workload power at TT.

The figures below are from ``make clock-report`` (latest arrival) and
sign-off on the signed-off layouts of runs r24 (base), r25 (final) and r26
(metal fix 1), in ps. The final revision's figures also include the bounded
wait, which its RTL takes in this release.

==================================  ============  ============  ============
Figure                              Base 1.2      Final 1.2     Fix 1
==================================  ============  ============  ============
``core_clk`` latest, SS             249.9         243.4         249.7
``core_clk`` latest, TT             191.0         181.4         190.8
``core_clk`` latest, FF             163.6         151.4         163.5
``axil_clk`` latest, SS             244.3         228.9         244.0
setup slack in the block, SS        +37.3         +28.2         +24.2
hold slack in the block, FF         +10.0         +9.8          +10.0
==================================  ============  ============  ============

The power over the sustained workload at TT is 61.42 mW (base), 62.13 mW
(final) and 61.42 mW (metal fix 1). Static IR drop on the worse rail is
1.28% (base and metal fix 1) and 0.95% (final).

12 Fast grade
=============

The fast grade (design specification, section 13) is the final revision at
1.2 GHz: ``core_clk`` at 833 ps and ``axil_clk`` (``core_clk`` divided by
two by the axil gate, as before) at 1,666 ps, at the same corners. Its
function, registers, latency (48 cycles a vector, 25.0 M vectors/s), ports,
pins, pin order, outline, macros, keep-outs, taps, supply grid and supply
pins are those of the final revision, so its views drop into the base
floorplan unchanged and replace the final revision's file for file, from
``build/fast/handoff/`` of ``make handoff``.

What changes for the integrator:

- Clock. ``core_clk`` is 833 ps with the same uncertainty (28 ps setup,
  8 ps hold). The chip's spine must deliver it within the same insertion
  (350 ps) and skew (80 ps) budgets; the block's own insertion and skew are
  below, from ``make clock-report`` on the layout of run r33 (the rows of
  the fast grade are that layout; ps).
- Port timing. The port budgets are those of the specification, not scaled:
  420 ps in and 380 ps out on the streams and ``axil_phase``, 940 ps on
  AXI4-Lite, so the neighbours' clock to output, logic and chip wire stay
  as they are. The fast grade's Liberty views give each port's arcs at each
  corner; the hand-off SDC of each mode and corner gives the budgets as
  numbers against the fast grade's tree, as in section 3.
- Power. The workload power at TT rises with the clock, and the SRAMs are
  taken at 3.4 mW each for IR drop (3 mW at 1.0625 GHz scaled to
  1.2 GHz).
- IR drop. Static drop stays within 2%. The fast grade leaves the logic off
  the rows on the middle band's top VDD rail, which the grid feeds through
  only 7 via stacks (design specification, section 13.3); the supply grid
  itself is the base's.
- Scan. 16 chains on the same ports; the shift period stays 10 ns. The
  chain lengths come from the fast grade's hand-off netlist.

==================================  =====================  =====================
Figure                              Final 1.2, 941 ps      Fast grade, 833 ps
==================================  =====================  =====================
``core_clk`` latest, SS             243.4                  245.9
``core_clk`` latest, TT             181.4                  187.6
``core_clk`` latest, FF             151.4                  159.2
``core_clk`` skew, SS               26.7                   33.5
``axil_clk`` latest, SS             228.9                  227.9
SRAM clock pins, SS                 220.9 to 243.4         225.7 to 245.9
setup slack in the block, SS        +28.2                  +29.8
hold slack in the block, FF         +9.8                   +10.0
workload power at TT                62.13 mW               71.09 mW
leakage at TT                       1.86 mW                1.88 mW
static IR drop, worse rail          0.95%                  1.16%
==================================  =====================  =====================

The hold margin inside the block (+10.0 ps at FF) is the same as the final
revision's; flat chip timing is not run here.

13 Wide-memory derivative
=========================

The derivative (design specification, section 14) is the final revision
with its Gram store on six 256 x 128 macros in place of twelve 256 x 64
ones. Its function, registers, latency (48 cycles a vector), clocks
(941 ps and 1,882 ps), port budgets, ports, pins, pin order and outline are
those of the final revision, so its views drop into the base floorplan's
slot and replace the final revision's file for file, from
``build/wide/handoff/`` of ``make handoff``. ``make wide-identity-check``
compares its DEF, abstract, three timing views and GDS with the base's and
finds the die, core, tracks, pins, abstract pins and obstruction layers,
view interfaces and GDS outline identical, while rows, macros, keep-outs
and supply wiring are reported as changed by design.

What changes for the integrator:

- Macros. Eight SRAM instances instead of fourteen: six
  ``fakeram_256x128`` in one row along the south edge
  (``u_gram_store.g_bank[b].g_part[p].u_sram.u_macro``) and the two
  ``fakeram_256x64`` weight macros in their base places. The block stays
  a hard macro with its own abstract; no macro pin reaches the block's
  edge.
- Memory test. The memory test list has eight instances: six 256 x 128
  Gram macros (part p of bank b, every 128-bit word written at once, 212
  of 256 words in use) and the two 256 x 64 weight macros. The block adds
  no memory test logic, as before.
- Supply grid. The block's M9 supply pins are the base's, at the same
  places; the grid below them is redrawn for the new macro row and joins
  every rail to the M5 straps, so the chip's grid lands on the same pins.
- IR drop. Section 7.4 gives the derivative's drop per rail. The
  derivative takes no more of the 2% than the released base revision
  (1.3% per rail at most, by its locked limits), so a chip grid planned
  for the base's figures holds it.
- Power. Workload power and leakage at TT are given below against the
  final revision's. The kit's timing views give the wide and narrow macros
  the same energy per access, so the SRAMs' share of the derivative's
  workload power is an estimate, and the comparison holds for the logic
  only.
- Timing and clock. The chip must be timed again with the derivative's
  views; its clock figures are below.

The derivative's figures are given below against the final revision's,
from sign-off and ``make clock-report`` on the released layouts (final
revision run r35, derivative run r44 on the layout of run r43; ps unless
given).

==================================  =====================  =====================
Figure                              Final revision         Derivative
==================================  =====================  =====================
SRAM instances and clock pins       14                     8
``core_clk`` latest, SS             243.4                  238.3
``core_clk`` latest, TT             181.4                  182.5
``core_clk`` latest, FF             151.4                  153.3
``core_clk`` skew, SS               26.7                   20.9
``axil_clk`` latest, SS             228.9                  237.8
SRAM clock pins, SS                 220.9 to 243.4         226.6 to 238.3
setup slack in the block, SS        +28.2                  +37.3
hold slack in the block, FF         +9.8                   +9.8
workload power at TT                62.13 mW               61.00 mW
SRAM share of it (estimate)         47.50 mW               46.24 mW
leakage at TT                       1.86 mW                1.08 mW
static IR drop, VDD and VSS         0.88%, 0.95%           0.98%, 0.95%
==================================  =====================  =====================

The kit's views give the wide and narrow macros the same energy per access
and the same leakage (128.9 uW each at TT), so the lower SRAM power and
leakage of the derivative come from six fewer instances in those views,
not from a measured difference; the logic's power is comparable. The
derivative's hold margin inside the block (+9.8 ps at FF in the shift
mode, +11.0 ps in the functional mode) is the final revision's; flat chip
timing is not run here.

14 Square-outline derivative
============================

The square-outline derivative (design specification, section 15) is the
final revision laid out afresh in a square outline of the base's area, for
a square slot. Its function, registers, latency (48 cycles a vector),
clocks (941 ps and 1,882 ps), port budgets, ports, port directions, pin
layers and the order of the pins along each edge are those of the final
revision; its outline, pin places, macro places, rows, grid, tree, scan
order and spares are its own. Its views come from ``build/square/handoff/``
of ``make handoff`` and replace none of the released ones: the base slot's
views stay those of the base, final, metal fix 1, fast and wide-memory
revisions. ``make square-identity-check`` compares its DEF, abstract, three
timing views and GDS with the final revision's and finds the ports, pin
edges, layers and order, the 14 macros by name and master, the abstract's
pins and the timing views' interfaces identical, with outline, pin places,
rows, macros, keep-outs and grid reported as changed by design.

What changes for the integrator:

- Outline. The die is 143.37 x 143.37 um (20,555 um2, the base's area
  within 14 um2), the core 141.21 um square with a 1.08 um margin. The
  block is a hard macro with its own abstract; no macro pin reaches its
  edge.
- Pins. Each edge holds the base's pins in the base's order and layers,
  at new places, given below (um along the edge, from the south or west
  end, run r53). No pin stands on the south edge.
- Supply straps. The M9 straps are the block's supply pins, 1.6 um wide
  and running the core's full height: VDD at x = 8.28, 29.88, 51.48,
  73.08, 94.68, 116.28 and 137.88 um, VSS 3.2 um west of each (5.08 to
  134.68 um).
- IR drop. The block drops at most 1.3% per rail by its locked limits;
  section 7.4 gives its measured drop per rail and what is left for the
  chip.
- Memory test. The same fourteen ``fakeram_256x64`` instances, under the
  same names, as in the final revision.
- Timing and clock. The chip must be timed with the square's own views.
  The clock pins stand on the north edge at x = 85.0 um; clock figures are
  below.

=========  =====  ===========  ============================================
Edge       Pins   Layers       Places
=========  =====  ===========  ============================================
west       464    M6 370,      M6 over 1.23 to 44.0 and 99.5 to 142.2,
                  M4 94        M4 and M6 alternating over 44.6 to 98.9
east       250    M6 200,      1.30 to 49.23 and 94.38 to 142.10; M4 at
                  M4 50        30.25 to 49.23 and 94.38 to 113.24
north      144    M7 73,       ``core_clk`` 85.01, ``scan_clk`` 85.65,
                  M5 71        the rest 86.46 to 141.80
=========  =====  ===========  ============================================

The square's figures are given below against the final revision's, from
sign-off and ``make clock-report`` on the released layouts (final revision
run r35, square run r54 on the layout of run r53; ps unless given).

==================================  =====================  =====================
Figure                              Final revision         Square
==================================  =====================  =====================
die                                 175.12 x 117.45 um     143.37 x 143.37 um
``core_clk`` latest, SS             243.4                  235.8
``core_clk`` latest, TT             181.4                  181.3
``core_clk`` latest, FF             151.4                  153.5
``core_clk`` skew, SS               26.7                   23.5
``axil_clk`` latest, SS             228.9                  233.8
SRAM clock pins, SS                 220.9 to 243.4         221.7 to 233.8
setup slack in the block, SS        +28.2                  +33.4
hold slack in the block, FF         +9.8                   +10.0
workload power at TT                62.13 mW               62.09 mW
leakage at TT                       1.86 mW                1.86 mW
==================================  =====================  =====================

The power and leakage are the final revision's within 0.1%: the same
netlist, with 0.6% less cell area after repair and 279,122 um of wire. The
hold margin inside the block (+10.0 ps at FF in both modes) is the final
revision's; flat chip timing is not run here.

15 Views of the revisions
=========================

``make handoff`` writes each revision's views into a folder of its own, as
listed below. Each folder holds the GDS, the abstract LEF, a Liberty view
for each of SS, TT and FF (each written with only its own corner loaded,
in a session of its own), the netlist, sign-off's SPEF and the SDC of both
modes at each corner, with every port delay written as a number
(section 3).

========================  ==========================  =========================
Revision                  Folder                      Target for it alone
========================  ==========================  =========================
base                      ``build/handoff/``          ``make handoff``
final                     ``build/final/handoff/``    ``make handoff``
metal fix 1               ``build/fix1/handoff/``     ``make fix1-handoff``
fast grade                ``build/fast/handoff/``     ``make fast-handoff``
wide-memory derivative    ``build/wide/handoff/``     ``make wide-handoff``
square-outline            ``build/square/handoff/``   ``make square-handoff``
========================  ==========================  =========================

The hand-off then reads each SDC in a fresh timer session and compares its
port slacks with the flow's SDC and with sign-off's (section 3.4), which
needs sign-off's reports of the same layout, so ``make signoff`` comes
first. In the release 1.2 build (runs r27 to r29) the SDC of each revision
matched sign-off within 0.005 ps and the flow's SDC within 1.2 ps; in the
release 1.5 build (runs r55 to r60) and the release 1.6 build (runs r64
to r69) all six revisions passed their six comparisons each.

Metal fix 1 changes only metal and vias of the base revision's routed
layout. ``make fix1-gds-compare`` compares its GDS with the base GDS layer
by layer and fails if any layer below M1 differs, and its report lists the
metal and via layers that changed. ``make fix1-identity-check`` compares
its views with the base views (section 10).

16 Release 1.6
==============

Release 1.6 lays out the final revision, the fast grade and the wide and
square derivatives again with less hold padding and fewer low-threshold
flip-flops (design specification, section 16; run r63). Their function,
netlists, constraints and floorplans are release 1.5's. For the chip:

- Unchanged: the base revision and metal fix 1, whose layouts are
  byte-identical to release 1.5's; and in all four recovered revisions the
  die, the pins with their layers and order, the macros and keep-outs, the
  supply pins, the abstract and the interfaces of the timing views (pins,
  directions, arcs' related pins). ``make release-compare`` found each of
  the six revisions identical to release 1.5's in these (release build
  records, Release 1.6 sign-off, section 3). A chip floorplan and grid that
  hold release 1.5's block hold release 1.6's.
- Changed in the four: the GDS, the netlist (cells, and the scan order in
  the final revision), the SPEF, the timing values of the Liberty views and
  the hand-off SDC's port delays, which count against the new trees. The
  chip must be timed again with release 1.6's views of the revision it
  takes.

The figures that change are given below, from sign-off and ``make
clock-report`` of the release build (runs r65, r67 to r69) against those of
release 1.5's build (runs r56, r58 to r60); ps unless given.

=====================================  =============================  ===============================  ===============================  =============================
Figure, release 1.5 / 1.6              Final                          Fast grade                       Wide                             Square
=====================================  =============================  ===============================  ===============================  =============================
Placed cells (hold buffers)            38,249 (2,500) / 36,537 (789)  39,259 (2,428) / 38,073 (1,232)  38,293 (2,415) / 37,171 (1,293)  37,637 (1,973) / 36,499 (834)
Setup in the block, SS                 +28.2 / +31.7                  +29.8 / +35.6                    +37.3 / +37.7                    +33.4 / +38.4
Hold in the block, FF, func and shift  +9.8, +9.8 / +5.4, +7.4        +10.0, +10.0 / +5.2, +5.2        +11.0, +9.8 / +5.3, +6.6         +10.0, +10.0 / +7.0, +6.5
``core_clk`` latest, SS                243.4 / 243.4                  245.9 / 248.1                    238.3 / 237.1                    235.8 / 237.9
``core_clk`` skew, SS                  26.7 / 27.1                    33.5 / 33.1                      20.9 / 20.7                      23.5 / 24.3
``axil_clk`` latest, SS                228.9 / 232.1                  227.9 / 230.2                    237.8 / 237.1                    233.8 / 235.6
SRAM clock pins, SS                    220.9-243.4 / 222.7-243.4      225.7-245.9 / 228.1-246.8        226.6-238.3 / 225.8-236.3        221.7-233.8 / 223.8-237.1
Workload power at TT (mW)              62.13 / 62.11                  71.09 / 71.05                    61.00 / 60.99                    62.09 / 62.08
Static IR drop, worse rail             0.95% / 0.95%                  1.16% / 1.17%                    0.98% / 0.97%                    1.16% / 1.16%
=====================================  =============================  ===============================  ===============================  =============================

The hold margin inside the block is smaller than in release 1.5: the hold
repair no longer pads endpoints that already meet its 8 ps margin, which
was the source of most of release 1.5's hold buffers (run r62). The flow
repairs every endpoint to 8 ps on its own extraction; sign-off reads
+5.2 to +7.0 ps at FF in the functional mode, lowest on registers fed from the
input ports, where sign-off's extraction gives the port buffers a lighter
load (run r63, section 4). A flat chip analysis, which may read a few ps
less than the block alone (section 7.5), should be run on these views
before the chip takes one of the four revisions.

17 Release 1.7
==============

Release 1.7 repairs the Gram bank release and the AXI4-Lite logic around a
joint reset in every revision and lays all six out again (design
specification, section 17; run r70). For the chip:

- The vector word changes. Bits [206:199] carry the number of the Gram
  fill that holds the vector's matrices, and the estimator numbers its
  fills modulo 256 in the order of their last beats, from 0 after each core
  reset (interface specification, sections 3.2 and 5.1). A source that
  leaves these bits at 0 has every vector run with the first fill's
  matrices or discarded with ``missing_gram``, and the first fill's bank is
  never released. Bit 207 stays reserved.
- The first AXI4-Lite access after a joint reset is accepted at the tenth
  ``core_clk`` edge after both pins rise, four cycles later than in
  release 1.6, and ``axil_phase`` stays high for four more cycles
  (section 4; interface specification, section 8.2). A boot sequence that
  waits for READY needs no change; one that counts cycles does.
- Unchanged: the ports, the die, the pins with their layers and order, the
  macros and keep-outs and the supply pins of every revision
  (release build records, Release 1.7 sign-off, section 3).
- Changed in all six: the GDS, the netlist, the SPEF, the Liberty views'
  timing values and the hand-off SDC's port delays. The chip must be timed
  again with release 1.7's views of the revision it takes. Hold inside the
  wide derivative at FF is +4.4 ps, below the block margin of +5 ps, on a
  Gram macro's write data pin (design specification, section 17.2).

18 Release 1.8
==============

Release 1.8 corrects the response bounds of a weight access across a core
reset and lays the wide-memory derivative out again with more hold on its
Gram macros' write data (design specification, section 18; runs r77 to
r79). The RTL is release 1.7's. For the chip:

- A core reset during a weight access lengthens the response more than
  release 1.7's documents said. With ``core_rst_n`` low for L cycles, a
  ``WEIGHT_HI`` write answers within 18 cycles and L rounded up to an even
  number, and a ``WEIGHT_LO`` read within 20 cycles and L + 1 rounded up to
  an even number (interface specification, section 5.2). A master whose
  time-out covers the older figure should allow 2 cycles more for reads.
- Changed in the wide-memory derivative only: the GDS, the netlist, the
  SPEF and the Liberty views' timing values. Its hold inside the block at
  FF is +5.5 ps (release 1.7: +4.4 ps), on a port-fed register of the
  vector input. The chip must time that revision again with release 1.8's
  views.
- Unchanged in the other five: the netlist, LEF and Liberty views are
  release 1.7's byte for byte, and the SPEF and GDS differ only in their
  dates (release build records, Release 1.8 sign-off, section 3).
