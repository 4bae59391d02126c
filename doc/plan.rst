.. ==============================================================================
.. plan.rst : design specification, floorplan and clocking
.. ==============================================================================

=================================
Mullion-MDET design specification
=================================

1 Design
========

Mullion-MDET is an eight-user projected-gradient MIMO uplink detector for one
20 MHz carrier at 15 kHz spacing. It is built in ASAP7 as one flat block,
``mdet``, clocked at 1.0625 GHz (941 ps) and timed at the SS corner (0.63 V,
100 C). The channel estimator on its west edge delivers matched-filter
vectors and Gram matrices, and the soft demapper on its east edge takes the
detected estimates. The ports, words and registers are specified in the
interface specification, and the arithmetic in its section 6.

Each vector runs six unfolded layers. Layer l computes
z = x + mu(l) (y - G x) and x' = P(z), where P is a learned piecewise-linear
function applied to I and Q separately and chosen by the user's modulation
and SNR bin. The estimate width W sets the size of the design. It was planned
at 8 bits I/Q, with 6 to 10 accepted, and is set to 10, the widest accepted
width (29,409 cells, against 26,554 at 8 bits and 23,224 at 6, in the width
sweep of the run records). The size was first planned at about 50,000 cells
and is corrected from the first synthesis to about 30,000 cells at W = 10
for the base revision and about 32,000 for the final revision.

Two vectors A and B of one bundle form a pair. The pair shares one load of its
Gram matrix and runs its 12 vector-layers back to back in 96 cycles, which
gives one vector per 48 cycles. At 1.0625 GHz this is 22.1 M vectors/s,
against the 17.8 M vectors/s of the carrier (1200 subcarriers, 14 symbols in
each 1 ms subframe, one vector per subcarrier and symbol, 16.8 M/s, plus the
pilot and guard overhead that the estimator adds).

2 Units
=======

The RTL is divided into the units listed below, one module per file. SRAMs,
clock gates, the scan clock multiplexer and synchronizers stand behind
wrappers.

================  ===============================================================
Unit              Function
================  ===============================================================
``vec_in``        256-bit input, skid buffer, four-entry vector buffer, pairs
``gram_fill``     192-bit Gram fill, one column per beat, fill numbers, bank states
``gram_store``    12 SRAM wrappers in two banks, column load bus
``mac_lane``      Gram row register, complex multiply-accumulate, estimate chain
``mac_array``     eight lanes and the accumulator select
``update_unit``   residual, step multiply, estimate add, projector, broadcast
``weight_store``  two SRAM wrappers, update reads, AXI4-Lite commits
``det_out``       four-entry result buffer and 192-bit output
``sequencer``     pair admission, layer and step counters, load timing, credits
``axil_regs``     AXI4-Lite slave, control and status registers, weight window
``clock_reset``   axil_clk divider and gate, scan clock multiplexer, synchronizers
================  ===============================================================

The hardest unit is the lane together with the update unit, because the
requirement 2 loop closes through both.

3 Schedule
==========

3.1 Array
---------

The array has eight lanes, one for each Gram row. Lane k holds row k of the
pair's Gram matrix in a local 8 x 24-bit row register and runs k cycles
behind lane 0. The estimate element x[j] leaves the broadcast register of the
update unit, enters the operand register of lane 0 and moves one lane per
cycle along the estimate chain, together with its column index and vector
select. Lane k multiplies G[k][j] from its row register by x[j] and
accumulates eight products. G[k][j] is read from the row register in the
cycle in which x[j] is in the operand register of lane k. Since lane k lags
lane k - 1 by one cycle, the eight rows of one vector complete on eight
consecutive cycles, and the serial update unit takes one row per cycle
through an 8:1 accumulator select.

The steady-state schedule at lane 0 is listed below, with cycles counted
from the start s of a pair.

====================  ===========================================
Cycles at lane 0      Work
====================  ===========================================
s+16l to s+16l+7      vector A, layer l, columns 0 to 7
s+16l+8 to s+16l+15   vector B, layer l, columns 0 to 7
s+96                  next pair, vector A, layer 0, column 0
====================  ===========================================

In layer 0 the operands are x = 0 and come from no update. The final
estimates of layer 5 leave the broadcast register for the result buffer
instead of the lanes.

3.2 Requirement 2 loop
----------------------

Row k of vector A in layer l has its last operand x[7] in the operand
register of lane k in cycle t = s+16l+7+k. Its update x'[k] is the operand of
column k in layer l+1 and must be in the operand register of lane 0 in
cycle s+16(l+1)+k = t+9. The loop is therefore nine register stages after the
operand register of lane k. The eighth is the broadcast register, loaded at
the end of cycle t+7, which meets requirement 2 (at most 8 cycles after the
row's last product enters the array). The ninth is the operand register of
lane 0, a copy that carries the element from the update unit to lane 0.

The planned stages are listed below. Work may move between stages, but the
latency is fixed, and an assertion in the RTL checks both counts on every
element.

=====  ============================  ======================================
Stage  Register loaded at end of     Contents
=====  ============================  ======================================
1      t                             partial products
2      t+1                           complex product
3      t+2                           accumulator
4      t+3                           accumulator select
5      t+4                           residual, scaled and saturated
6      t+5                           step product and estimate add, one
                                     adder tree
7      t+6                           magnitude and knot distances
8      t+7                           projector output, broadcast register
9      t+8                           operand register of lane 0
=====  ============================  ======================================

3.3 Gram load
-------------

The next pair's Gram matrix is loaded column by column. Column j is written
into the row registers of all lanes at the end of cycle s-1+j, where s is the
next pair's start (96 cycles or more after the current one). Lane 7 reads
the old G[7][j] in that same cycle (the last row of vector B in layer 5), and
lane 0 reads the new one in cycle s+j. The SRAM reads for the load take place
in the last cycles of the current pair, one column per cycle, alternating
between the two groups of the bank.

3.4 Admission
-------------

A pair is admitted when its vectors, its Gram matrix and two result slots
are available (interface specification, section 4.4). The admission
decision is taken in cycle D, and the pair starts at s = D + 5. Column j of
its Gram matrix is addressed in cycle D+1+j, read at the end of D+2+j, driven
on the load bus in D+3+j and written into the row registers at the end of
s-1+j. The next pair is decided when the running pair reaches its cycle 92,
so s is exactly 96 cycles after the previous start when the next pair is
waiting. The pair's vectors leave the vector buffer at the end of s+9, and
its first row reaches the update unit at s+10. In the final revision the
weight word of a row is addressed one cycle earlier (section 11.1), so the
pair's tags (each user's modulation and SNR bin) are taken into a tag
register of their own at the end of s+8, one cycle ahead of its vectors. A pair takes two result
credits, and a lone vector returns one at its idle B slot.
The array never stalls in mid-pair, and the design has no global stall
signal.

4 Memories
==========

4.1 Macro
---------

All 14 macros are ``fakeram_256x64``: 256 words of 64 bits, 16.72 x 42 um,
single port, pins on M4 along one edge, obstruction on M1 to M4. Its only
timing view is typical (218 ps clock to output, 50 ps setup and hold), so
every figure that rests on it is an estimate and carries a 10% derate. The
kit's behavioural model ORs each write into the old word, so the project
simulates with its own model, which writes the word.

4.2 Gram store
--------------

The Gram store has two banks of six macros. A Gram column of eight 24-bit
entries is one 192-bit word across three macros (part p holds bits
[64p+63:64p]), so each bank is two groups of three. The memory map is listed
below.

===============  ===============================================
Item             Value
===============  ===============================================
macro            bank b, group g = j mod 2, part p = 0 to 2
address          4 bundle + (j >> 1)
words used       212 of 256 (53 bundles)
fill             one column per beat
load             eight columns, groups alternate
===============  ===============================================

Each group is read every other cycle during a load. A fill is written only
into a fillable or filling bank, and a readable bank is released only while
a closed vector that has not been admitted stands at the head of the vector
buffer. The pair before it left the head at its transfer, 14 cycles after its
admission and after its load, so a fill write and a load read never meet on
one macro.

``gram_fill`` counts completed fills modulo 256 and keeps the number of each
readable bank's fill. The vector buffer stores each vector's fill field with
it, and the head vector's field is compared with both banks and with the
count in the cycle in which the sequencer decides admission, so the decision
takes no extra cycle. The 8-bit count, two 8-bit bank numbers, the buffer's
four 8-bit fields and the newest vector's copy for pairing add 64 flip-flops.

4.3 Weight store
----------------

The weight store has two macros. Macro l mod 2 holds layer l, at address
{modulation[1:0], snr[3:0], l[2:1]}, which uses 192 of 256 words in each.
The update unit reads one word for each row, and the 16 rows of a layer go
to one macro. Each macro is therefore idle for at least 16 of every 32
cycles under any traffic, and an AXI4-Lite commit or read-back waits at most
16 cycles for an idle one.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

The clocks are listed below. No asynchronous crossing exists except the two
reset pins.

============  =======================================================  =======  =====
Clock         Source                                                   Period   Mode
============  =======================================================  =======  =====
``core_clk``  port, from the chip clock spine                          941 ps   func
``axil_clk``  ``core_clk`` through a clock gate enabled on alternate   1882 ps  func
              cycles, generated clock with edges 1 2 5
``scan_clk``  port, selected by the scan clock multiplexer             10 ns    shift
============  =======================================================  =======  =====

Paths between ``core_clk`` and ``axil_clk`` have one ``core_clk`` period,
since both start from the same source. The phase of ``axil_clk`` is driven
out on ``axil_phase`` from a ``core_clk`` register.

5.2 Resets
----------

Each domain has its own reset pin, ``core_rst_n`` and ``axil_rst_n``, active
low. Each is synchronized to its clock by a two-stage synchronizer in
assertion and in release, and every other register is reset synchronously,
since no ASAP7 scan flip-flop has an asynchronous reset. Synchronizing the
assertion keeps the port handshakes free of mid-cycle changes: every READY
and VALID output is forced low by a register on the same edge at which its
domain enters reset. The divider has its own synchronizer of the joint
reset (both pins low) and a four-stage delay line of it. The third stage
holds the clock gate open, so ``axil_clk`` runs at the ``core_clk`` rate and
clears the AXI4-Lite registers, and the joint reset with all four stages
holds those registers in reset. The gate therefore opens only after the
registers have entered reset on an edge of the running divider and their
outputs have been low for a whole ``axil_clk`` cycle, and the registers
leave reset only after the last edge at the ``core_clk`` rate, so every edge
at which they act, or at which a master samples an output that they
changed, is a whole ``axil_clk`` period after the one before. A reset of
either domain alone leaves the divider running with its phase. The behaviour at the ports is specified in the
interface specification, section 8.

5.3 Scan
--------

Every flip-flop except the synchronizer stages is a scan flip-flop (SDFH,
inverting), in 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location after the first global placement and stitched again
once the clock tree is built, before any hold repair: the flip-flops are
grouped by the clock leaf that drives them, the groups are walked in
sixteen columns down and back up (both chain ends at the north edge, near
the scan pins), and the walk is cut into sixteen chains of equal length
within one flip-flop, so that a chain changes leaf only between groups.
Neighbours on one leaf share their whole clock path but its last wire, so
the derates add almost nothing to their hold check and they need no hold
buffer (release 1.1, run record r16). Clock gates are ICG
cells with their test enable on ``scan_en``. The scan clock multiplexer is
built from logic cells, because ASAP7 has no multiplexer cell. The modes are
``func`` (``scan_en`` = 0, also used for capture) and ``shift``
(``scan_en`` = 1, ``scan_clk``).

6 Ports and pins
================

The pins are placed by interface on the edge that faces their partner. The
count on each edge is listed below.

=======  ==================================================  =====
Edge     Interfaces                                          Pins
=======  ==================================================  =====
west     ``s_vec_`` (256 + 3), ``s_gram_`` (192 + 10 + 3)    464
east     ``m_det_`` (192 + 55 + 3)                           250
north    ``s_axil_`` (106), clocks, resets, ``axil_phase``   144
         (4), scan (34)
south    none                                                0
=======  ==================================================  =====

The west and east pins need horizontal layers. ASAP7 has them on M4 (48 nm
pitch) and M6 (64 nm pitch). 464 pins along the frozen core height of 115.29
um are 0.248 um apart on average, or about 0.5 um on each of the two layers,
which leaves the router several tracks between pins. The north pins use the
vertical layers M5 and M7.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall. Utilization is the
standard-cell area over the core area less the macros and their halos, and
the outline is set from the base netlist at 51%. The requirements estimate
that the final revision adds about 8% of logic and lands near 55% in the
same outline; the planned figure of the final revision is derived below
from its own synthesized netlist. The first estimate, made before any RTL
existed, is listed below.

================================  ==============  ===================================
Item                              Value           Derivation
================================  ==============  ===================================
standard cells                    6,150 um2       50,000 cells of 0.10 to 0.13 um2
macros                            9,831 um2       14 x 16.72 x 42 um
free area at 51%                  12,060 um2      6,150 / 0.51
core                              21,890 um2      macros + free area (halos small)
outline                           181 x 121 um    3:2 at that area
final revision                    55%             6,640 / 12,060
================================  ==============  ===================================

The outline was frozen at RTL freeze from the base netlist at W = 10. The
arithmetic is listed below, and the outline holds for both revisions.

================================  ==============  ===================================
Item                              Value           Derivation
================================  ==============  ===================================
standard cells                    4,577.9 um2     base netlist, before scan
macros                            9,831.4 um2     14 x 16.72 x 42 um
keep-outs                         1,046.2 um2     1.08 um halos and channel sides
free area at 51%                  8,976.4 um2     4,577.9 / 0.51
core                              19,853.9 um2    free area + macros + keep-outs
core height                       115.290 um      427 rows of 0.27 um, rounded up
core width                        172.962 um      3,203 sites of 0.054 um, 3:2
================================  ==============  ===================================

The synthesized netlist has about 30,000 cells, against the 50,000 of the
first estimate, so the outline is smaller than that estimate.

The rows of that core, less the macros and keep-outs and counted site by
site as the floorplan check counts them, hold 9,051.3 um2, so the base
netlist fills 50.6% of them. The final revision keeps the outline and rows
(section 11.4), and its planned utilization is derived the same way from
its own synthesized netlist (run r13, section 11.5):

================================  ==============  ===================================
Item                              Value           Derivation
================================  ==============  ===================================
rows                              9,051.3 um2     sites of the frozen core
base revision                     50.6%           4,577.9 / 9,051.3, target 51%
final revision cells              4,830.4 um2     final netlist, before scan (+5.5%)
final revision                    53.4%           4,830.4 / 9,051.3, target 53.4%
================================  ==============  ===================================

The requirements' "near 55%" follows from their estimate of about 8% more
logic; the drop as specified adds 5.5% of synthesized cell area, so 53.4%
is the final revision's planned figure. No logic is added to reach a size.

7.2 Macros
----------

The twelve Gram macros stand in two rows along the north and south edges in
the western part, bank 0 south and bank 1 north, in pairs mirrored so that
their pin edges face a shared channel. The two weight macros stand at the
east end of those rows, beside the update unit. A row is 42 um tall and
keeps a 1.08 um keep-out on its band side, so the middle band between the
rows is 115.29 - 84 - 2 x 1.08 = 29.13 um tall (44.16 to 73.29 um, as the
floorplan stage of run r11 recorded it) and carries the data path from west
to east: the input buffers at the west pins, the lanes as
a folded chain with lane 0 and the accumulator select next to the update
unit, and the result buffer at the east pins. Placing the lanes as one
straight chain would need two arms of about 22 um around the update unit,
which the band cannot hold beside the macros, so the chain folds.

Back-to-back pairs stand two placement sites (0.108 um) apart. The macros'
M4 obstructions reach their edges, and two abutting macros break the M4
spacing rule. The gaps add 0.5 um2 of keep-out, well inside the frozen
outline.

Each macro input needs 50 ps of hold at every corner, which takes up to five
delay buffers per pin at the fast corner. The pin channels between mirrored
pairs are sized for those buffers and for the 64 + 64 + 10 signals of each
macro.


.. figure:: layout.png
   :width: 100%

   Routed layout of the base revision, run r24 (signal routing, supply
   straps hidden).

7.3 Power grid
--------------

The grid has M1 and M2 rails, vertical M5 straps over the macros (whose
supply pins are horizontal on M4), horizontal M6, vertical M7, and an M8 and
M9 mesh whose top straps are the block's supply pins. ASAP7 alternates
direction from M1 (vertical) to M9 (vertical), so M6 and M8 run the same way
and never cross: the vertical M7 straps join them. The M7 straps take signal
tracks, which the routing plan counts. Static IR drop is held within 2% per
rail with each SRAM taken at 3 mW. The block is one level of a chip whose
drops add, so the block keeps its own share well under the limit.

7.4 Placement by unit
---------------------

The picture below shows the placed cells of the signed-off layout of run
r18 (release 1.1, whose placement before the clock tree is run r11's),
coloured by unit, with the 14 macros outlined and named by bank, group
and part. ``make unit-picture`` draws it from the layout's DEF. A cell whose
name carries the RTL hierarchy takes its unit from the name. A cell that
synthesis or repair named (gates, hold and repair buffers) takes the unit
of most of its loads, or of its drivers where no load has a unit, with clock
and scan enable pins left out of the count. The clock tree buffers, the
clock gates and the scan enable tree belong to no unit and are grey.

.. figure:: placement.png
   :width: 100%

   Placed cells of run r18 by unit.

The lanes fold through the middle band from the update unit westwards to
the input buffers, and cells of lanes 0, 3, 4, 5 and 7 also fill pin
channels between the Gram macros. Lane 1 borders the update unit, and most
of lane 0 stands south of it, in the corner between macro b0 g1 p0 and
weight macro 0, so the chain does not start beside the update unit as
section 7.2 planned. The accumulator select sits in the middle of the band,
about 24 um west of the update unit.

8 Timing budget
===============

8.1 Stage budgets
-----------------

The register-to-register budget at SS with RVT flip-flops is derived below.

====================================  ========
Item                                  ps
====================================  ========
period                                941
setup uncertainty                     -28
clock derate (5% of about 300 ps)     -15
clock to output (SDFH, RVT)           -115
setup                                 -33
remaining, before the 5% data derate  750
logic and wire per stage              715
====================================  ========

A stage that starts at an SRAM output has 218 ps clock to output plus its
10% derate in place of the flip-flop's 115 ps, which leaves about 595 ps.

8.2 Binding paths
-----------------

The paths expected to bind, and their budgets, are listed below.

=========================================  ========  ==================================
Path                                       Budget    Note
=========================================  ========  ==================================
requirement 2 loop, each of 8 stages       715 ps    latency fixed, work may move
weight read into the update unit           595 ps    SRAM output to register
accumulator select across the lanes        715 ps    eight lanes to one register
Gram load bus to the row registers         715 ps    pipelined, no pressure
stream inputs to the first register        424 ps    (941 - 420 - 28 - 33 - 15) / 1.05
last register to stream outputs            384 ps    (941 - 380 - 28 - 115 - 15) / 1.05
AXI4-Lite in and out                       825 ps    (1882 - 940 - 28 - 33 - 15) / 1.05
core_clk to axil_clk and back              715 ps    one core_clk period
=========================================  ========  ==================================

9 Clock tree
============

The clock enters at the north edge, passes the scan clock multiplexer and is
balanced to the flip-flops and the 14 SRAM clock pins. Insertion is at most
350 ps on ``core_clk`` and 420 ps on ``axil_clk``, and skew is within 80 ps,
because the chip's clock spine balances this block with its neighbours. An
SRAM clock pin loads 25 fF against 0.46 fF for a flip-flop, so each SRAM is
clocked by its own strong clock gate (ICGx8DC class), taken one buffer
level above the flip-flop leaves. The multiplexer, the tree buffers and the
clock gates are low or super-low threshold, within the SLVT share of 35% of
cells.

9.1 Tree settings
-----------------

The tree is built at the slow corner from the output of the scan clock
multiplexer. In run r11 ``core_clk`` has 7,356 clock pins: 7,342 registers and the 14
SRAM pins, each SRAM behind its own ICGx8DC gate. ``axil_clk`` has 188,
behind one clock gate at the first levels of the tree. The settings are
derived below.

===========================  ================  ==========================================================
Setting                      Value             Derivation
===========================  ================  ==========================================================
clock wire estimate          M5                19 ohm/um, against the platform's 51 ohm/um for clock wires
leaf cluster                 24 pins in 20 um  24 x 0.46 fF of pins and about 40 um of wire, 18 fF a leaf
leaf count                   about 600         7,356 / 24 = 307 at least; clusters also end at 20 um
levels                       6 to 7            leaves, three levels of fanout 8, root buffer, multiplexer
tree cells                   SLVT BUFx4f to    about 30 ps a stage at SS, so 7 stages give some 240 ps,
                             BUFx16f           under the 350 ps limit
slew aim at SS               60 ps             SS is 1.4 times TT, so about 43 ps at TT against 60 ps
skew bound                   50 ps             80 ps less 30 ps for routing and for the spread of corners
SRAM gate                    one level above   its CLK pin takes the place of a leaf buffer's input, and it
                             the leaves        drives 25 fF as a leaf buffer drives 18 fF
non-default rules            none              a rule on the root nets can stop repair after the tree
===========================  ================  ==========================================================

In run r11 the tree stage swapped 38 cells to their SLVT twins before the
tree was built: the two cells of the multiplexer and the 36 clock gates.
Timing repair later took 7 of the gates to other sizes in LVT or RVT. With
the 629 tree buffers of the routed layout (549 of them leaf buffers) the
clock cells are 1.8% of the 37,754 cells, within the SLVT share of 35%. The
insertion and skew that the tree reached are in the run records, the
integration notes and the release history.

10 Sign-off
===========

The level is ``mdet``. The base revision is signed off under
``signoff/mdet.toml`` and the final revision under
``signoff/mdet_final.toml``. The clocks are ``core_clk``, ``axil_clk`` and
``scan_clk``, and the modes are ``func`` and ``shift``. The workload run of
the testbench prints ``FIGURE cycles_per_vector N``, which is held to 48.
The derived revisions are signed off under configurations of their own
(sections 12 to 15).

10.1 Build
----------

``make`` synthesizes the base RTL of ``rtl/`` with the constraints
``constraints/mdet_func.sdc`` and ``constraints/mdet_shift.sdc`` and lays
it out in ``build/flow``, one database a stage from the floorplan to the
ECO stage and the GDS. Each stage is redone when the content of its inputs
changes. The other revisions build in folders of their own from the base
sources, as each section below describes. From release 1.6 the final,
fast, wide and square builds also set the recovery's make variables
(section 16.1), which the base and metal fix 1 leave empty. The build
folders are listed below.

================  ==================  =============================  =========================
Revision          Build folder        Layout target                  Sign-off configuration
================  ==================  =============================  =========================
base              ``build/flow``      ``make gds``                   ``signoff/mdet.toml``
final             ``build/final``     ``make final-layout``          ``signoff/mdet_final.toml``
metal fix 1       ``build/fix1``      ``make fix1-layout``           ``signoff/mdet_fix1.toml``
fast grade        ``build/fast``      ``make fast-layout``           ``signoff/mdet_fast.toml``
wide-memory       ``build/wide``      ``make wide-layout``           ``signoff/mdet_wide.toml``
square-outline    ``build/square``    ``make square-layout``         ``signoff/mdet_square.toml``
================  ==================  =============================  =========================

``make signoff`` rebuilds the six revisions from a clean checkout to GDS,
the ECO stages and metal fix 1 included, runs the six sign-off
configurations and every own check, writes the hand-off views, compares
the final revision, metal fix 1, the fast grade and the wide-memory
derivative with the base and the square with the final revision, and exits
non-zero on any failure. ``make signoff SIGNOFF_FLAGS=--release`` holds
every configuration to the release bars in the same pass.

The layout pictures are drawn from a routed DEF by ``make layout-picture``
and the unit pictures by ``make unit-picture``. The README's picture is the
final revision of the release 1.7 build (run r72), drawn with
``FLOW=build/final/flow LAYOUT_PNG=doc/layout_final.png PICTURE_WIDTH=600``.

10.2 Test command
-----------------

``make test`` is what CI runs on every landing. It takes about 6 to 9
minutes and runs the checks listed below, each of which fails the command.

- The model's self-check.
- The fast grade's and the wide-memory derivative's constraints against
  what their generator writes, and an edited copy that must fail.
- The wide macro model's self-test against the kit's model, and four
  spoiled copies that must fail.
- The layout comparison with the wide-memory derivative's allowances (a
  moved macro passes as a change, a moved pin fails) and with the square's
  (two swapped west pins of the small reference layout fail on their
  order).
- The square's sign-off configuration against the final revision's (the
  same design file, sources, modes, constraints, models, scan and
  crossings, so the final revision's function checks stand for the
  square's), and a copy naming another design file that must fail.
- Sign-off's function checks (lock, design, bench, coverage and mutants) of
  the base, final, metal fix 1, fast and wide-memory revisions, side by side
  with three jobs each.
- The base flow through global placement with its constraint checks, the
  equivalence proof of that netlist against the RTL, the early sign-off of
  the placed DEF and the floorplan checks.
- The failing inputs of the own checks: the layout comparison's altered
  layouts and views, the scan clock multiplexer with the clock parked high,
  the fix 1 bench on the base RTL, the layer comparison on a small
  generated GDS, and, on the base layout routed to the ECO stage, the spare
  check on an altered layout and fix 1's patch with no spare flip-flop
  free.
- The rail check, which must fail on the base grid's weak rail and pass on
  the square's grid, drawn from the square's floorplan stage.
- The lone-pair trace in four states (run r61): two traces that must show
  the unknown value only where no output reads it, two preloaded controls
  with no assertion failure, and five spoiled runs that must fail.
- The weight access sweep (runs r77 and r78): WEIGHT_HI writes and
  WEIGHT_LO reads beside update reads of every phase and across core reset
  pulses, against the response bounds of the interface specification,
  section 5.2, and the word written. It must fail on mutant 15 and against
  release 1.7's read bound.
- The document check: every document builds without a warning, and every
  section, file and run that the documents and the README cite exists. A
  copy of a document with a broken section reference must fail it.

10.3 Limits of the checks
-------------------------

The checks leave the points below open. Each is also listed in the
README's open items.

- Equivalence. Sign-off's RTL check settles some compare points by random
  simulation only: 633 of 23,619 in the base revision, 657 of 24,941 in the
  final revision, 654 of 24,943 in the fast grade, 656 of 24,944 in the
  square, 632 of 23,636 in metal fix 1 and 655 of 25,447 in the
  wide-memory derivative (release 1.7 build). The proof that CI runs
  on the placed netlist treats unknown values as don't-care.
- Mutants. In the release 1.7 draws one or two control mutants survive in
  each revision, in the sequencer's load control (96 and 111 of the base
  draw, 96 in the final revision, metal fix 1 and the fast grade, 97 in the
  wide-memory derivative), within the bars, and none is proved equivalent
  (runs/bench_mutants.rst). Mutant 15 of the base and metal fix 1 (the
  read-back clock gate's scan enable inverted) survives too. It changes a
  read-back only when an update run of the same macro starts in the cycle
  after the handshake, which no run of the locked bench lines up. The
  weight access sweep catches it, and a trial copy of the bench with
  read-backs during traffic caught it in sign-off (run r78). In the final revision a
  change of the momentum layer condition from layer 2 to layer 1 would also
  survive, since layer 0 writes zeros (design review, finding F9).
- Fill numbers. No bench case wraps the fill number past 255 or reaches
  the 128-fill window, which the reference model's self-check covers; no
  case has a core reset while a vector waits for a fill still to come; the
  renumbering after a core reset is exercised with single-fill cases only;
  and the AXI4-Lite monitor sees the ports, not the registers'
  own edges (runs/fill_number_bench.rst).
- Weight access across a core reset. No bench case times a weight write
  or read response across a core reset. The bounds of the interface
  specification, section 5.2, are checked by the weight access sweep of
  the RTL's AXI4-Lite slave, clock and reset unit and weight store, with
  one reset per access, pulses up to 13 cycles and the update reads of
  back-to-back pairs, and rest on reasoning beyond that (run r77).
- Bounded wait. A discard during a wait, a core reset during a wait and
  bank 1 are not in the bench's cases. Four hand-made changes of the wait
  logic pass the bench and are taken as unable to change an output by
  reasoning only (runs/bounded_wait_bench.rst).
- Loop assertion in four states. The four-state simulator fires
  ``loop_to_lane`` at all eight lanes while lone pairs run before four
  vectors since power-up have written the vector buffer, on the base RTL
  too; Verilator, which sign-off uses, does not show it. A lone pair's B
  slot reads the buffer entry after its vector, which has no reset and has
  never been written, and its unknown value runs through the update unit to
  the lanes' operands. No valid output, handshake, control output or state
  that a later vector reads takes it, and ``m_det_tdata``, ``m_det_tuser``
  and ``m_det_tlast`` carry it only while ``m_det_tvalid`` is low (run r61,
  ``make loop-x-trace``).
- Start-up of the Gram store assertions. ``odd_column_held`` waits three
  cycles out of reset, since Verilator's random start state gives arbitrary
  history in the first cycles; ``fill_meets_load`` has no such wait and
  has not failed at start-up in any run.
- Wide macro model in two states. Verilator turns the model's unknown
  output into a random value, so a design that leans on a held output is
  caught by the four-state runs (the model's self-test and the four-state
  checks), not by sign-off's two-state bench.

11 Final revision
=================

The final revision is the base revision with a learned momentum term, built
as an engineering change on the frozen base design. Its function is
specified in section 6.3 of the interface specification. The ports, the
outline, the pins, the macro placement and the power grid are those of the
base revision, and so are the targets. ``VERSION`` reads 2.

11.1 Momentum path
------------------

The momentum term is formed off the requirement 2 loop. The estimate x[k]
that row k of a layer uses is known from the estimate chain long before the
row's products are summed, so the term is computed from the chain tap beside
the residual and the step product, and only the sum v = x + p enters the
loop at the estimate add. The estimate add stays a two-operand add, as in
the base revision, and the loop keeps its 8 register stages to the broadcast
and 9 to lane 0. The RTL assertion of section 3.2 is unchanged.

The schedule of one row is listed below, with t as in section 3.2 (row k of
a vector has its last operand in lane k in cycle t).

=======  ==========================================  ===========================================
Cycle    Loop (base revision)                        Momentum path
=======  ==========================================  ===========================================
t+2      accumulator                                 weight word addressed (one cycle earlier
                                                     than in the base revision)
t+3      accumulator select, row step held           weight word registered at the macro output;
                                                     store entry read and rewritten; d registered
t+4      residual, scaled and saturated              v = x + ((beta d) >> 11) registered
t+5      step product and estimate add, one adder    (v is the addend in place of x)
         tree, z = v + m
t+6      magnitude and knot distances
t+7      projector output, broadcast register
=======  ==========================================  ===========================================

The weight address depends only on the row's step and the pair's tags, so
the sequencer gives the update unit the step one cycle ahead, and the whole
word takes one more register. The tags of a pair are registered at the end
of s+8 (section 3.4), because the first row of a pair is addressed in cycle
s+9, while the row's y is still taken from the register loaded at the end
of s+9. The last row of the previous pair is addressed in cycle s+8 and
reads its y in s+9, so the tags and y change on different edges. Each weight macro is still read in 16
consecutive cycles of every 32, shifted by one cycle, so the register
accesses of section 5.2 of the interface specification keep their bound.

11.2 Previous-estimate store
----------------------------

The store has 16 entries, one for each vector and element of a pair, of 2W
bits (320 flip-flops at W = 10), and sits in the update unit. In cycle t+3
of row k of vector v the entry (v, k) is read and rewritten in the same
cycle. The old value is x_prev, the estimate at the input of the previous
layer. The new value is x[k] from estimate chain tap 2. Row k of vector v in
the next layer comes exactly 16 cycles later, so every value is read once,
16 cycles after it was written, and never overwritten before. The entry index
is the low four bits of the row's step.

Nothing is cleared between pairs. In layers 0 and 1 the difference is taken
against 0, selected by the layer number of the row's step, so no value of an
earlier pair, a reset or a scan load can reach a result. In back-to-back
pairs the last pair's layer 5 rows write their entries 16 cycles before the
new pair's layer 0 rows read them, and those reads are discarded. A lone
vector leaves its B entries to values that no result reads.

A store written at the broadcast instead would hold x(l+1) from cycle t+8,
12 cycles before row k of layer l+1 reads x_prev, so the term would always
be 0. The read-and-rewrite at one fixed stage avoids that by construction.

11.3 Timing of the momentum path
--------------------------------

Every stage of the momentum path starts at a register. The paths are listed
below against the stage budgets of section 8.1.

==========================================  ========  =========================================
Path                                        Budget    Content
==========================================  ========  =========================================
weight macro to the word register           595 ps    macro output, 2:1 macro select
store and chain tap to d                    715 ps    16:1 entry select, W + 1 bit subtract
beta and d to v                             715 ps    12 x 11 signed product with x added in
                                                      its adder tree, at W = 10
e and v to z                                715 ps    8 x (W + 4) bit product with v 2^7 added
                                                      in its adder tree, as in the base revision
==========================================  ========  =========================================

The worst stage of the base revision in run r11 is a lane's partial
product, a 12 x 10 product behind the 8:1 column select of the row register,
with 33.0 ps of setup slack at SS. The momentum product is 12 x 11 with one
more addend row but starts at registers with no select in front of it, so
it is expected to be no longer. The stage from e and v to z has the width of
the base revision's stage, two bits wider in v. The address path of the
weight read (step, tag select, address select and hold buffers into the
macro) is as long as in the base revision, one cycle earlier.

11.4 Build on the frozen design
-------------------------------

The base RTL, testbench, constraints and scripts stay as they are, and make
rebuilds the base database from them. The drop is a set of patches in
``eco/`` (momentum RTL and bench, bounded-wait RTL and its bench cases),
applied in name order by ``make final-src`` to a copy of the RTL, the
testbench and the test cases under ``build/final/src``. ``make
final-layout`` synthesizes that copy and lays it out in ``build/final``. The model and the test cases carry
both revisions' results, since the momentum option of the model is off for
the base revision.

The final flow synthesizes the patched copy with the base synthesis script
and constraints. Its floorplan stage links the final netlist and takes the
die, core, rows, tracks, pin shapes, macro placement and orientation,
keep-outs, tap cells and power grid from the base revision's grid database,
in place of the base floorplan and grid scripts, and applies the supply
rules to every cell of the final netlist. Scan stitching, placement,
the clock tree, routing, the ECO stage and the GDS then run with the base
scripts on the final netlist, each stage saved under the final build folder.
The floorplan settings are written for each revision. The floorplan check
holds each revision's synthesized cell area over the rows to its own target
within 1.5 points: 51% for the base revision and 53.4% for the final
revision, the planned figures of section 7.1. The final revision's target
is fixed in its floorplan stage, so that a later change of its logic that
moves its cell area by more than about 135 um2 fails the check.

Both revisions' views carry the cell name ``mdet``, and ``make handoff``
writes the final revision's GDS, abstract, Liberty views at SS, TT and FF,
netlist, SPEF and the SDC of each mode into a folder of its own, as for the
base revision.

A script compares the two routed layouts and their views, and fails on any
difference in the die and core, the layer, shape and edge of every pin, the
name, place and orientation of every macro and the power grid's special
wiring. Of the two abstracts it compares the MACRO name, which must be
``mdet`` in both, the CLASS, ORIGIN, FOREIGN, SIZE, SYMMETRY and SITE
lines, the pins and supply pins, and the obstruction layers with the extent
of each routing layer. The implant and threshold layers are compared by
presence only, because their extent follows the placed cells. Note that
signal wires between the core and the die edge set most of the M2 to M7
obstruction extents of the base abstract, so a final revision routed afresh
can fail there with its floorplan unchanged. Of the timing views it
compares the cell name (``mdet``) and the pins and buses with their
direction, bus range and clock attribute, but no timing. Each GDS must hold
the top cell ``mdet`` alone, with a bounding box within 1 nm of the die. The
script runs in the sign-off of the final revision, and its failing inputs
run in CI: a moved pin, a moved macro, a renamed abstract, changed header
lines and obstructions, a turned pin and a changed interface in the timing
view, a GDS with another top cell, one with a shape outside the die, and a
file that is not a GDS.

11.5 Size and routing
---------------------

The requirements estimate the drop (320 store flip-flops, two 12 x 11
multipliers and the adders and registers of the path, per I and Q) at
about 8% of logic, which would land near 55% of the frozen outline on the
synthesized basis. The routed
base revision has about 63% of the row area in cells once scan, the tree
and hold buffers are in, so the final revision routes near 68%. Its
congestion is judged at global routing before detailed routing starts.

The first synthesis of the final revision (run r13) gave 31,390 cells and
4,830.4 um2 of cells, 5.5% more area than the base revision rather than 8%,
which is 53.4% of the rows. The store was built as 16 gated registers with
a one-hot select, and the base revision's last chain tap stage fell away.
Release 1.0 held the final revision to 55%, the requirements' estimate,
and its floorplan check missed that by 0.1 point beyond the tolerance.
Section 7.1 now derives the planned figure, 53.4%, from this netlist, as it
derives the base revision's; no logic is added to reach a size. After
routing, release 1.0's final revision had 5,847.9 um2 of cells, 64.6% of
the rows, and global routing ended without overflow that detailed routing
could not clear (0 markers).

11.6 Spare cells
----------------

Both revisions carry clusters of spare cells, so that a later change of
logic can be made in metal alone. The placement stage inserts them on the
globally placed database, before the legal placement, on a regular grid
over the rows. Each cluster is a block of four rows whose cells are placed
FIRM, so every later legal placement moves other cells around it. The
clusters depend only on the rows, taps and SRAMs, so they stand in the same
places in both revisions.

Every cluster contains the cells listed below, all RVT with whole drive
strengths (3.60 um2, 247 sites).

==================  =====  ==================================================
Cell                Count  Use in a change
==================  =====  ==================================================
``SDFHx1``          2      state bit of a counter or register, in a chain
``NAND2x1``         5      AND with an inverter, decode and compare trees
``NOR2x1``          5      OR with an inverter, compare trees
``INVx1``           6      polarity, select of an AO22, AND and OR
``AO22x1``          2      2:1 select with an inverter (the kit has no mux)
``AOI21x1``         2      carry, enable and set-reset terms
``OAI21x1``         2      the same in the other polarity
``XOR2x1``          2      counter bit
``XNOR2x1``         2      compare bit
``BUFx2``           3      hold delay, drive of a longer wire
``TIELOx1``         1      constant 0, ties every spare input
``TIEHIx1``         1      constant 1 for unused inputs of a used spare
==================  =====  ==================================================

Every gate input and flip-flop D is tied to the cluster's TIELO, and every
gate output is left open. Each spare flip-flop is connected to the ungated
``core_clk`` net (the output of the scan clock multiplexer) before the tree
is built, so the tree builder hangs it on a ``core_clk`` leaf and no clock
gate stands in front of it. Its SE pin takes the scan enable net of the
nearest scan flip-flop, and its SI pin is stitched when the chains are
stitched again on the tree's leaves (section 5.3), so the chains stay equal
within one flip-flop. The spare gates, the tie cells and the tie nets are
``dont_touch`` from insertion, and the flip-flops from the restitch on,
since the tree builder and the restitch must reconnect their pins. The
threshold recovery of the ECO stage skips every spare. The names are listed
below, with ``<col>`` and ``<row>`` counted from the south-west corner of
the grid and ``<n>`` from 0 for each kind.

==================  ============================================
Object              Name
==================  ============================================
cluster             ``c<col>_r<row>``
spare cell          ``spare_c<col>_r<row>_<kind><n>``, kind one of
                    ``nand2``, ``nor2``, ``inv``, ``ao22``, ``aoi21``,
                    ``oai21``, ``xor2``, ``xnor2``, ``buf``, ``dff``,
                    ``tielo``, ``tiehi``
tie nets            ``spare_c<col>_r<row>_lo``, ``spare_c<col>_r<row>_hi``
==================  ============================================

The placement stage writes every spare with its master, place, orientation
and pin connections to ``spares.txt`` in the layout's build folder, and
``make spare-check`` (``make final-spare-check`` for the final revision)
holds the routed layout to that record and to the figures derived below.

The mix follows from the base netlist of release 1.1 and from the changes
that a metal fix usually makes. Its 29,839 synthesized cells are listed
below by function.

=============================  ======  =====
Function                       Cells   Share
=============================  ======  =====
flip-flops                     7,342   24.6%
AO, OA                         7,790   26.1%
inverters and buffers          6,457   21.6%
AND, OR, NAND, NOR             3,979   13.3%
full adders, majority          2,369   7.9%
XOR, XNOR                      1,244   4.2%
AOI, OAI                       621     2.1%
clock gates, tie               37      0.1%
=============================  ======  =====

A fix is built from two-input gates rather than from the wide AO and OA
cells of synthesis. A counter bit takes a flip-flop, an XOR2 and an AND
(NAND2 and INV), a compare bit an XNOR2 and a share of a NAND2 and NOR2
tree, a select an AO22 and an INV, and a hold repair a buffer. The 29 gates
of a cluster therefore hold 10 NAND2 and NOR2, 9 inverters and buffers, 6
AO22, AOI21 and OAI21 and 4 XOR2 and XNOR2, against the netlist's larger
share of wide cells and adders. The planned metal fix of the vector input
(``vec_in``) needs about 8 flip-flops and 30 gates. At two flip-flops a
cluster, four clusters must lie within reach of that unit, which the grid
below gives with 116 gates to spare.

The spacing is derived below. Distances are straight lines from a cell's
centre to the centre of its nearest cluster.

===============================  ===============  ==========================================
Item                             Value            Derivation
===============================  ===============  ==========================================
distance to a cluster            at most 25 um    longest wire planned from a fix to its spares
grid                             7 x 5 points     pitch at most 25 um over the 172.962 x 115.290 um core
pitch                            24.71 x 23.06    core width / 7, core height / 5
farthest point on a free grid    16.9 um          half the cell diagonal
grid points on free rows         19               within 2 um of their free footprint
grid points moved                12               over an SRAM or keep-out, to the nearest free footprint
                                                  (pin channels, band edges, the gaps east of the rows)
grid points dropped              4                their nearest free footprint lies within half a pitch of
                                                  a cluster already placed (c1_r0, c1_r4, c3_r0, c3_r4)
clusters                         31               35 - 4
spare area                       111.6 um2        31 x 3.60 um2
spare share target               1.7% to 2.3%     about 2% of the standard-cell area of the routed layout
===============================  ===============  ==========================================

The figures measured on the routed layouts of runs r22 (base) and r23
(final) are listed below.
The spare check fails where a share or distance leaves these bounds, or
fewer than 8 flip-flops and 30 gates lie within 25 um of the median point
of the vector input's cells.

===========================================  ===============  ===============
Figure                                       Base (r22)       Final (r23)
===========================================  ===============  ===============
standard cells, spares included              35,967           38,249
standard-cell area, spares included          5,629.9 um2      5,980.3 um2
spare share                                  1.98%            1.87%
farthest standard cell from a cluster        18.9 um          19.0 um
farthest row point from a cluster            19.1 um          19.1 um
clusters within 25 um of ``vec_in``          4                4
spare flip-flops and gates there             8 and 116        8 and 116
scan chains                                  462 to 463       489 to 490
===========================================  ===============  ===============

Note that the clusters near the vector input give exactly the 8 flip-flops
that its planned fix needs, so a larger fix there must also take spares from
the next ring of clusters, 30 to 35 um away.

12 Metal fix 1
==============

Metal fix 1 (revision ``fix1``) is a change of the base revision in the
metal and via masks alone. It adds the bounded wait for a partner of the
interface specification, section 4.5, and gives ``VERSION`` bits [15:12]
the value 1. The final revision takes the same bounded wait in its RTL and
keeps bits [15:12] at 0.

12.1 Sources and bench
----------------------

The base RTL, bench and scripts stay as they are. ``make fix1-src`` copies
them to ``build/fix1/src`` and applies the bounded-wait patch, the
fix-number patch and the fix bench patch, which adds the run
``bounded_wait``. The final revision applies the same bounded-wait patch
after its momentum patches, and its bench patch adds the same cases to its
run ``pairing``, since sign-off allows twelve runs and the final revision
has twelve. The RTL change is a seven-bit count of the cycles in which
``s_vec_tready`` is high while the newest vector is open, and one more
condition that closes it.

12.2 Patch
----------

``make fix1-layout`` works in ``build/fix1`` from the base revision's
routed database of the same build. The stages are listed below.

==============  ===========================================================
Stage           Work
==============  ===========================================================
synthesis       the fix sources, with the base revision's script; this
                netlist is the reference of the fix's equivalence check
arrivals        arrival and setup slack of every net of the routed base
find            random simulation of the fix netlist and the routed base
                netlist (65,536 patterns, scan enable low, register
                outputs, SRAM outputs and inputs shared by name), and a
                second one with the reset synchronizers and the joint
                reset's delay line out of reset; registers whose next
                state differs in either, and new registers, are the
                targets, and each target's cone is cut at the nearest
                nets whose values equal a base net's or its complement's
map             the cone mapped onto the spare kinds only, with the base
                arrivals at its inputs
assign          each patch gate and flip-flop laid on the nearest free
                spare of its kind, within 60 um of its connections
fix stage       pins moved from the tie nets to the patch nets, the
                changed nets' wires destroyed and routed again, extraction,
                hold mended by free BUFx2 spares only
timing, GDS     each mode timed alone; GDS written as for the base
==============  ===========================================================

The reach of 60 um follows from the seven new flip-flops, which need four
clusters at two flip-flops each; the fourth cluster nearest the logic is
51.5 um away. A change that needs a kind or a number of spares that is not
free within reach stops the assign stage with a message naming the kind.
A changed register keeps its old D logic. Where one early input of that
logic, within three gates of D and at most 450 ps after the clock, gives
the new next state once it is ANDed or ORed with one literal of the fix,
the patch drives that input and the late inputs keep their base paths
(``newest_open``: input A3 of its OA33, which carries the register's own
output). Otherwise the old D is gated by a small term at a last gate
beside the register. Both simulations must agree with the substitution or
the term, and a register whose change shows on fewer than 32 patterns has
its own cone patched instead (``VERSION`` bit 12, whose change needs a
read of that address). A patch net matches a base net only where their
values agree in both simulations. The signals from the ``s_vec`` ports arrive about 650 to 690 ps
after the clock, so every late net enters the patch at its last gate, that
gate is laid beside its register, and a late net reaches each cluster of
its readers through a tap of its own (an inverter, or a spare buffer for a
net with little slack), the first beside the driver and the others where
they add the least wire on the way.

No cell is added, removed, moved or resized. Logic whose only load was a
changed D pin stays in place without load. The spare flip-flops keep SI,
SE and their clock leaf, so the chains and the tree are those of the base.
``runs/fix1_patch.txt`` is the generated record of the patch, and
``runs/fix1_eco.rst`` the record of its first run.

12.3 Sign-off
-------------

The fix has its own configuration, ``signoff/mdet_fix1.toml``, with the
base revision's limits and a ``[frozen]`` table against the routed base
layout that keeps ports, base layers, pins, pin order and outline.
Sign-off's frozen figures ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` must all be 0. Its equivalence check
compares the fixed layout with the synthesized fix RTL. ``make
fix1-gds-compare`` compares the fix's GDS with the base GDS layer by layer:
every layer below M1 must be identical, and the metal and via layers that
changed are listed. ``make fix1-identity-check`` compares its views with
the base views.

12.4 Open points
----------------

- Method. The differing logic is found by random simulation (65,536
  patterns in each of the two simulations) and proved only by sign-off's
  equivalence check of the fixed layout. The patch's timing scales the routed base's times by 6, a ratio
  read off the first routed trials of this layout. Hold mending by spare
  buffers ran only outside the committed flow (five buffers with the floor
  at 12 ps, runs/fix1_eco.rst), and the message for "no free buffer for
  hold" has no failing test.
- Spare record. The spares that the fix uses are not held to the spare
  record by the spare check on fix 1; sign-off's frozen check holds every
  cell's master and place instead.
- Spares near the vector input. The four clusters within 25 um of the
  vector input logic hold exactly the eight flip-flops that the fix needed,
  and its patch reached clusters up to 48.6 um away. A larger fix there
  would need spares 30 to 60 um away.

13 Speed grade
==============

The fast grade is the final revision with ``core_clk`` at 833 ps
(1.2 GHz) and ``axil_clk`` at 1,666 ps, at the same corners, on the same
footprint: the same function, bench, latency (48 cycles a vector, so 25.0 M
vectors/s), outline, pins, pin order, macros, keep-outs, taps and power
grid. It is signed off under ``signoff/mdet_fast.toml`` with the locked
limits of the fast grade. Release 1.2's three revisions are unchanged: every
fast-grade step of the flow is switched by the fast grade's own build
(``FLOW_GRADE = fast``).

13.1 Budgets
------------

Every budget of the specification stays absolute: uncertainty (28 ps setup,
8 ps hold), the hold margin of +5 ps, insertion (350 ps ``core_clk``,
420 ps ``axil_clk``), skew (80 ps) and the port budgets (420 ps in and
380 ps out on the streams and ``axil_phase``, 940 ps on AXI4-Lite), which
are the neighbours' clock to output, logic and wire and do not shrink with
this block's period. The whole 108 ps therefore comes out of the block's
side. The stage budgets follow section 8.1 with the new period.

==============================================  ===========  ===========
Budget at SS, logic and wire                     941 ps       833 ps
==============================================  ===========  ===========
register to register, RVT flip-flops            715 ps       611 ps
after an SRAM read (218 ps plus 10%)            595 ps       492 ps
stream input to the first register              424 ps       321 ps
last register to a stream output                384 ps       281 ps
AXI4-Lite input to the first register           825 ps       619 ps
SRAM power for IR drop                          3.0 mW       3.4 mW
==============================================  ===========  ===========

The register to register row is (833 - 28 - 15 - 115 - 33) / 1.05; the
others replace the flip-flop's clock to output or the setup by the port
budget as in section 8.2. The constraints of the fast grade,
``constraints/mdet_fast_func.sdc`` and ``constraints/mdet_fast_shift.sdc``,
are written by ``scripts/derived_sdc.py`` from the final revision's, one file
per mode with the period given once; the scan ports in the functional mode
keep half a period (416 ps), and the shift mode's bound from the reset pins
is one core period (833 ps). ``make fast-sdc-check`` (in CI) fails when
they differ from what the script writes.

13.2 Census
-----------

Before any change, the routed final revision of release 1.2 (its layout of
run r25, sign-off's own extraction) was timed with the fast constraints
(``scripts/slack_census.tcl``, run r30, runs/r30_fast_census.rst). 1,205
endpoints lie below zero at SS in the functional mode; none lies below
+5 ps of hold at FF in either mode, and the shift mode has no setup miss.

=================  =========  ==========================================
Class              Below 0    Worst at 833 ps, ps
=================  =========  ==========================================
products           372        -79.8
complex products   48         -74.9
accumulators       81         -69.5
residual           19         -51.3
z                  20         -61.0
momentum addend    23         -76.2
knot distances     18         -55.9
broadcast          18         -73.4
other update unit  5          -52.9
det_out entries    465        -57.2 (from ``m_det_tready``)
stream outputs     1          -28.4 (``s_vec_tready``)
Gram availability  96         -42.3
other Gram fill    3          -20.0
vec_in             19         -61.5
AXI4-Lite          14         -53.9
sequencer          3          -53.5
=================  =========  ==========================================

Each of the eight computing loop stages misses by 51 to 80 ps, so, as the
review found (finding G1), no move of work between stages can close them:
faster cells must. The worst paths already ran mostly on LVT and SLVT
cells at 941 ps (products: 17 LVT and 6 SLVT of 25 cells), sized for a
941 ps period; the accumulator select stage keeps more than 400 ps.

13.3 Means
----------

- Threshold and size. The fast grade's netlist is synthesized at 833 ps,
  with all three thresholds offered as for the other revisions, and the
  flow's repair at placement, after the tree and at global route works
  against 833 ps. That alone closed every loop stage (run r31): the
  products path that called for it went from -79.8 ps to +40.7 ps at
  sign-off's extraction, on 13 SLVT, 6 LVT and 2 RVT cells. No region-wide
  LVT assignment was made; the threshold recovery of release 1.1 runs at the
  end of the ECO stage as for the other revisions. SLVT ends at 13.3% of
  cells, LVT at 19.4% (final revision 7.9% and 20.0%), against the limit of
  35%; in release 1.6 at 12.4% and 23.2% (final revision 7.5% and 19.6%,
  section 16).
- Port logic. The stream outputs and the ``m_det_tready`` paths meet the
  absolute budgets with margin after synthesis and repair at 833 ps
  (``m_det_tready`` into the det_out entries +51.7 ps, ``s_vec_tready``
  within its 380 ps at sign-off), so the RTL was not changed: ``s_vec_tready``
  and ``m_det_tvalid`` still leave through one gate after two registers
  (ready or valid, and the core reset state), and ``m_det_tready`` still
  reaches the entries' enables through logic. The structure that the
  review asked for (finding G3) is not built; it stays open.
- Structure inside the latency. No RTL change: the fast grade's RTL is the
  final revision's, so the locked bench and the loop assertion apply
  unchanged and equivalence is against the same RTL.
- Placement. Macros, keep-outs and grid are the base's; no unit was moved.
  The planned utilization is derived from the fast grade's own netlist as
  in section 11.5: 4,982.5 um2 of synthesized cells over the 9,051.3 um2 of
  rows, 55.0%, which the floorplan check holds within 1.5 points.
- Rail of the band's top row. The first fast layout (run r31) failed
  sign-off's IR check at 2.08% (14.6 mV at a clock leaf buffer at
  39.96, 73.17 um). The middle band's M5 straps end at the band's top edge,
  0.022 um above the top row's VDD rail, and only 7 via stacks join that
  rail to M5 (at x = 23.2, 66.4, 109.6 and four points beyond 136 um),
  against 32 on the next VDD rail down, so between x = 23 and 66 um it is
  fed along M1 and M2 only; the final revision drew less current from it
  (its worst drop 6.2 mV elsewhere). The grid is frozen, so the fast grade
  keeps logic off the rows on that rail (218 um of rows in 11 to 13
  keep-outs between the fixed taps and spares, ``flow/rail_row.tcl``) from
  global placement to the ECO stage, which takes the keep-outs off again
  and fails if a logic cell stands there; the keep-outs of the base stay
  as they are. Drop then fell to 1.16% (run r32).
- Spares. The 31 clusters of the final revision, inserted the same way.

13.4 Results
------------

The fast grade is compared with the final revision in the release history,
section 5, and the runs that give the figures are recorded in the release
build records (runs/release.rst), Release 1.3 sign-off.

The global route of the fast grade ends with 7 tracks over on 7 gcell
edges, against 2 in the final revision and 15 in the base revision (the
router's last report in each layout's global route stage, release 1.5
build), and detailed routing then reports 0 violations in each. The
released layouts were not changed for it.


.. figure:: layout_fast.png
   :width: 100%

   Routed layout of the fast grade, run r33 (run r32's layout with the
   kept-out rows filled).

13.5 Build
----------

The fast grade is the final revision's sources (``make fast-src``, the same
patches and no RTL patch of its own) built at 833 ps in ``build/fast`` by
``make fast-layout``, on the base revision's grid database like the final
revision. Its constraints ``constraints/mdet_fast_func.sdc`` and
``constraints/mdet_fast_shift.sdc`` are written from the final revision's
by ``scripts/derived_sdc.py`` (``make fast-sdc``; ``make fast-sdc-check``
compares). Its own steps in the shared flow scripts run only with
``FLOW_GRADE = fast``, which only its build sets. ``make fast-own-checks``
runs its own checks and ``make fast-identity-check`` compares its layout
and views with the base.

14 Wide-memory derivative
=========================

The derivative (revision ``wide``) is the final revision with its Gram
store on six ``fakeram_256x128`` macros, three in each bank, in place of
twelve ``fakeram_256x64``. The weight store keeps its two 256 x 64 macros.
The block then has eight SRAM instances instead of fourteen: eight SRAM
clock pins under the insertion budget, half the Gram macros to test, and
three Gram pin channels instead of six. Function, bench, latency (48 cycles
a vector), clocks (941 ps and 1,882 ps), every budget of the specification,
full scan in 16 chains, clock gating and spare clusters are the final
revision's. The outline, ports, pin shapes and places and the pin order are
the base's, so the integrator drops the derivative's views into the same
slot. Requirement 1 of the customer's requirements names a Gram store of
twelve 256 x 64 SRAMs and 14 macros in all. The derivative departs from
that by design, as a product variant; the base, final, metal fix 1 and fast
revisions keep it and rebuild unchanged.

The derivative is built from the final revision's sources and patches with
one more patch, ``eco/50_wide_rtl.patch`` (``make wide-src``), in
``build/wide`` with ``FLOW_GRADE = wide``, which only its build sets. It is
signed off under ``signoff/mdet_wide.toml`` with the locked limits of the
derivative, which hold static IR drop within 1.3% per rail.
No behaviour seen at the ports changes, so the interface specification
applies to the derivative as it stands.

14.1 Memory map
---------------

The wide macro is 16.72 x 84 um, with its 128 read outputs, 128 write data
inputs, address, enables and clock on M4 along one long edge. It has no
write mask, so a write sets all 128 bits. Part p (0 to 2) of bank b is one
wide macro, ``u_gram_store.g_bank[b].g_part[p].u_sram``. Column j of bundle
k is stored at address 4k + (j >> 1), as in the base, in half g = j mod 2 of
the word: bits [64g+63:64g] of part p hold bits [64p+63:64p] of the 192-bit
column. 212 of the 256 words are used.

14.2 Fill
---------

The port still takes one column a beat, at most one beat every two cycles,
under the fill rules of the interface specification. The write register of
the fill logic is unchanged. An even column is not written: a 192-bit
register in the Gram store (``even_data``, behind its own clock gate) holds
it. The odd column then writes both halves of the word in each of the
bank's three macros, four writes per bundle. A bundle becomes available
when its column 7 is written, as before. A fill that stops after an even
column leaves that pair unwritten, and its bundle is not available, so no
load reads it. A beat with an invalid bundle writes nothing and leaves the
held column as it was. Fills go only to a bank that is not readable, so a
fill write and a load never meet in one bank (assertion
``fill_meets_load``).

14.3 Load
---------

The sequencer loads columns 0 to 7 of a bundle in eight consecutive cycles,
as before, and each column reaches the lanes' row registers in the same
cycle as in the final revision, so latency, the loop assertion and the
locked bench hold unchanged. Each macro is read once for each pair: the
even column's read enables the bank's three macros and gives both columns,
and the odd column's cycle enables none of them. The load bus takes the low
half of each part in the cycle after the read and the high half one cycle
later.

The macro's output holds only while the macro sees no clock edge: the kit's
behavioural model drives unknown outputs on a rising edge with the enable
low. The SRAM wrapper gates the macro's clock with its enable (as the
narrow wrapper does), so in the odd column's cycle the bank's macros get no
edge and their outputs hold. Two ways were weighed:

=====================================  ==========================  ==========================
Way                                    Power and area              After-read timing
=====================================  ==========================  ==========================
odd column from the held output        no register; each macro      macro clock to the load
(taken)                                clocked once a pair          bus, one cycle, as the base
odd column from a 192-bit register     192 more flip-flops and a   macro clock to the register,
                                       gate, clocked every pair    then register to the bus
=====================================  ==========================  ==========================

The held output needs no register and clocks each macro once a pair, and
its read path is the base's single-cycle path from the macro clock to the
load bus (595 ps budget), which the tools time as a single cycle although
the odd column has two; no exception is declared. The register would add
192 flip-flops and their clock power for no timing gain, so the held output
is taken. Assertion ``odd_column_held`` in the Gram store checks in every
odd column's cycle that the bank's macros are not enabled and that the
even read of the same bank and address came in the cycle before. The
project's model of the wide macro (``models/fakeram_256x128.sv``) writes
the whole word and drives unknown outputs after an edge with the enable
low, like the kit's, so a design that leaned on a held output without the
gate fails the bench in four states. ``make wide-model-check`` runs its
self-test and shows the kit's model (which ORs a write into the old word)
and four spoiled copies failing it.

14.4 Floorplan
--------------

The six Gram macros stand in one row along the south edge, which has no
pins, in three mirrored pairs whose pin edges face a 9.72 um channel (the
base's channel width). Pair p holds part p of both banks, bank 0 west of
the channel, and stands beside the lanes that part p feeds: part 0 (lanes 0
to 2) at the east end next to the update unit, part 2 (lanes 5 to 7) at
the west end. Both macros of a pair are flipped so that their read outputs
face the band above and their clock, enables and address lie at the south
end of the channel. The weight macros keep their base places in the east
corners beside the update unit, so the east pins between them reach the
band as in the base. The macro places are given below, in um, from run r43.

========================  ====================  ===========
Macro                     Lower left            Orientation
========================  ====================  ===========
Gram bank 0, part 2       (1.080, 1.080)        S
Gram bank 1, part 2       (27.540, 1.080)       FS
Gram bank 0, part 1       (44.388, 1.080)       S
Gram bank 1, part 1       (70.794, 1.080)       FS
Gram bank 0, part 0       (87.642, 1.080)       S
Gram bank 1, part 0       (114.102, 1.080)      FS
weight 0                  (157.302, 1.104)      N
weight 1                  (157.302, 74.328)     FS
========================  ====================  ===========

The band of logic above the row is 30.2 um tall, under the north pins, with
a 26.5 um wide field east of the row for the update unit and the result
buffer. The base's outline, rows, tracks and pins are taken from the base's
routed database by query (``flow/pin_query.tcl``), the macros are placed
and the keep-outs drawn by ``flow/wide_floorplan.tcl``, and the grid is
drawn anew by ``flow/grid.tcl``. The unit picture of the first placement
(run r38) showed each part's lanes over and beside its pair and the Gram
store's clock gates and address logic at the channels' south ends.


.. figure:: layout_wide.png
   :width: 100%

   Routed layout of the wide-memory derivative, run r43, six Gram macros in
   the south row.

.. figure:: placement_wide.png
   :width: 100%

   Placed cells of run r43 by unit.

14.5 Rows and utilization
-------------------------

The macro area is the base's: six wide and two narrow macros make
9,831.4 um2, as fourteen narrow ones do. With the base's keep-out rule
(1.08 um on the band side, both channel sides and the row's east end, and
the weight macros' west and band sides) the single row has 905.4 um2 of
keep-outs against the base's 1,046 um2, and the rows of the frozen core
hold 9,168.2 um2 (base 9,051.3 um2). The derivative's synthesized netlist
has 4,880.5 um2 of cells, so it is planned at 53.0% of the rows
(``flow/wide_floorplan.tcl``), which the floorplan check holds within
1.5 points (53.2% measured on the rows of the layout). The 192-bit column
register that the plan allowed for was not needed (section 14.3), so the
share is below the 53.5% first estimated.

14.6 Power grid
---------------

The grid keeps the base's layers, widths and pitches (section 7.4): M1 and
M2 rails, M5 straps at 5.4 um, M6 at 5.4 um, M7 at 10.8 um, M8 and M9 at
21.6 um, and M5 straps at 2.16 um over every macro. The SRAM grid now
reaches 0.54 um (half the keep-out) past each macro instead of 1.08 um, so
the core's M5 straps run over the outermost rail of every band and join
it. In the base the middle band's M5 straps stop 0.022 um above the band's
top VDD rail (y = 73.17 um), which is joined to M5 by only 7 via stacks
against 32 on every other rail of that band. ``scripts/rail_vias.py``
counts, for each M2 rail, the M5 straps of its net that cross it and the
via stacks that join them, and fails on a crossing without a stack. On the
derivative's grid (run r39) every crossing has its stack, and on the base's
grid it fails on exactly that rail. Stacks per rail by region are given
below.

==========================================  =======  ===============  ==============
Region (x span, um)                         Rails    Stacks a rail    Base
==========================================  =======  ===============  ==============
band above the row (1.08 to 156.22)         112      29               n/a
channels (three, 7.56 wide)                 948      1                1
east field (131.92 to 156.22)               208      4                4
between the weight macros (to 174.04)       108      7                7 to 32 (a)
==========================================  =======  ===============  ==============

(a) In the base this is the middle band, 32 stacks a rail, and its top VDD
rail has 7.

Each wide macro is taken at 6 mW for IR drop, twice the specification's
3 mW for the narrow macro, since it has twice the bits, and each weight
macro at 3 mW. The derivative's static drop is held within 1.3% per rail,
no more than the released revisions' worst rail (1.28%, base), so that a
drop-in variant takes no more of the 2% than the revisions it replaces; the
integration notes give each revision's drop per rail and what is left for
the chip.

14.7 Routing
------------

Each Gram channel mouth at the band passes about twice the nets of a base
channel. The write data and the far-end pins leave over the macros on M5
to M7, the layers that cross a macro without pin access, so global routing
holds back 20% of those layers' tracks in the derivative instead of 25%
(``flow/groute.tcl``). M6 is the only horizontal layer over a macro, and
the west and east pins beside the row cross the macros on it. Global
routing of run r43 ended with one track over on one gcell edge of M6 over
the far end of bank 1, part 2 (27.4 to 29.6 um, 4.6 to 6.8 um), none at a
channel mouth, and detailed routing ended with no violation.


.. figure:: ../runs/r43_groute_congestion.png
   :width: 100%

   Global route congestion of run r43's clock tree database, from
   OpenROAD's own global route with the flow's layer reserve, not from the
   flow's router (runs/r38_wide_derivative.rst).

14.8 Clock
----------

Each Gram macro's clock gate stands beside its clock pin at the south end
of its channel (2.8 to 3.9 um away in run r43, which the floorplan check
holds within 12 um), not in the band, since 85 um of clock wire after the
gate would add 37 to 68 ps and a clock slew of 117 to 215 ps at the macro.
The eight SRAM clock pins hang on the register tree as in the base.

14.9 Build
----------

The derivative's sources are the final revision's with one more patch,
``eco/50_wide_rtl.patch`` (the wide SRAM wrapper with its clock gate, and
the Gram store's pair fill and load), applied by ``make wide-src``. It is
built in ``build/wide`` by ``make wide-layout`` with the constraints
``constraints/mdet_wide_func.sdc`` and ``constraints/mdet_wide_shift.sdc``
(``make wide-sdc``, which adds the wide macro to the SRAM derate). Its
floorplan stage queries the outline and pins from the base revision's
routed database of the same build, places its own macro row and draws its
grid. Its own steps in the shared flow scripts run only with
``FLOW_GRADE = wide``. ``models/fakeram_256x128.sv`` is the project's model
of the wide macro (whole-word write, unknown output after an edge with the
enable low). ``make wide-own-checks`` runs its own checks and ``make
wide-identity-check`` compares its layout and views with the base's.

15 Square-outline derivative
============================

The derivative (revision ``square``) is the final revision laid out afresh
in a square outline, for a chip whose slot between the channel estimator
and the soft demapper is square. Its sources are the final revision's as
``make final-src`` makes them, with no patch, and its netlist is the final
revision's, byte for byte (``make square-synth-check``). Function, bench,
the fourteen ``fakeram_256x64`` macros, latency (48 cycles a vector),
clocks (941 ps and 1,882 ps), every budget of the specification, full scan
in 16 chains, clock gating and spare clusters are the final revision's.
What is new is physical: outline, pin places, macro places, rows, grid,
clock tree, scan order and spares. Requirement 4 of the customer's
requirements asks for an outline of about 3:2; the derivative departs from
it by design, as a product variant, and the base, final, metal fix 1, fast
and wide-memory revisions keep it and rebuild unchanged.

The derivative is laid out in ``build/square`` with ``FLOW_GRADE =
square``, which only its build sets, and signed off under
``signoff/mdet_square.toml`` with its locked limits: the final revision's
clocks and port budgets, 3 mW per SRAM, static IR drop within 1.3% per
rail, die area at most the base's 20,569 um2, and the base's ports and the
order of the pins along each edge frozen against the base's routed layout.
No behaviour seen at the ports changes, so the interface specification
applies to it as it stands.

15.1 Outline
------------

The die keeps the base's area. Utilization is planned from the final
revision's netlist (4,836.0 um2 of cells) on the square's rows, with the
base's keep-out rule: 1.08 um along the band side and the east end of each
Gram row and on both sides of its three channels (458.8 um2 a row), and
round the weight pair its west side, both channel sides and its north and
south sides (231.6 um2), 1,149.2 um2 in all. With 9,831.4 um2 of macros and
54.0% of the rows planned, the core needs

    4,836.0 / 0.540 + 9,831.4 + 1,149.2 = 19,936 um2,

whose side, 141.20 um, rounds to 523 rows of 0.27 um, or 141.21 um, which
is 2,615 sites of 0.054 um. With the base's 1.08 um margin the die is
143.37 um square (20,555 um2). ``flow/square_floorplan.tcl`` freezes the
side at 141.21 um and derives it again when cleared; the floorplan check
holds the outline square, in whole rows and sites.

15.2 Pins
---------

Every port keeps its base edge, its base layer and its base order along the
edge, read from the base's routed database by query (``flow/pin_query.tcl``).
The base's rule of M6 along the whole edge and M4 only inside the band
would move pins to the other layer on the square's taller band, so each
pin's layer is the base's, and the pins are spread in runs that keep M4
pins where rows lie behind them. Spans are given below, in um along the
edge, from run r53.

===========  =====  ========================================================
Edge         Pins   Place
===========  =====  ========================================================
west         464    139 M6 pins over 1.23 to 44.0 (south Gram row); the
                    base's mixed run of 94 M4 and 92 M6 pins over the band,
                    44.6 to 98.9; 139 M6 pins to 142.2 (north Gram row)
east         250    125 pins from 1.3 to 49.2 and 125 from 94.4 to 142.1,
                    the base's M4 run halved between them (M4 from 30.3 to
                    49.2 and 94.4 to 113.2); none in front of the weight
                    pair, whose M4 obstruction fills 49.6 to 93.8
north        144    ``core_clk`` at 85.01 and ``scan_clk`` at 85.65, as
                    first in the base's order, then the other 142 on M5
                    and M7 over 86.5 to 141.8, above the north part 0 pair
                    and the north-east field
===========  =====  ========================================================

Each north port's buffer stands on the first row straight below its pin,
so its net leaves the die margin at once: over the part 0 pair it drops
over the macros on M5 and M7 to the north corridor, over the channel and
the field it drops into the rows below (section 15.6). The clock ports'
buffers are left beside the scan clock multiplexer.

15.3 Macros
-----------

The macros keep their base shape and pin edge. Bank 0 stands in a row
along the south edge and bank 1 along the north, each of three mirrored
pairs with 9.72 um channels (a row of 129.74 um), part 2 at the west end
and part 0 at the east, with a field 10.43 um wide east of each row. Each
Gram macro is turned so that its read outputs lie at the band end of its
channel and its address, enables and clock at the far end. The two weight
macros stand as a mirrored pair (43.16 um with its channel) at the band's
east end, 0.1 um off the band's centre, with the update unit west of them.
The band between the rows is 55.05 um tall. Above and below the weight
pair are corridors of 5.54 and 5.35 um of rows (7.7 and 7.5 um from macro
to macro), onto which part 0's channel mouths open. Macro places are given
below, in um, from run r53.

========================  ====================  ===========
Macro                     Lower left            Orientation
========================  ====================  ===========
Gram bank 0, part 2, g0   (1.080, 1.080)        S
Gram bank 0, part 2, g1   (27.540, 1.080)       FS
Gram bank 0, part 1, g0   (44.388, 1.080)       S
Gram bank 0, part 1, g1   (70.794, 1.080)       FS
Gram bank 0, part 0, g0   (87.642, 1.080)       S
Gram bank 0, part 0, g1   (114.102, 1.080)      FS
Gram bank 1, part 2, g0   (1.080, 100.272)      FN
Gram bank 1, part 2, g1   (27.540, 100.272)     N
Gram bank 1, part 1, g0   (44.388, 100.272)     FN
Gram bank 1, part 1, g1   (70.794, 100.272)     N
Gram bank 1, part 0, g0   (87.642, 100.272)     FN
Gram bank 1, part 0, g1   (114.102, 100.272)    N
weight 0                  (99.090, 50.784)      FN
weight 1                  (125.550, 50.784)     N
========================  ====================  ===========

The placer put vec_in and the Gram fill at the west end by the input pins,
the result buffer in the east fields by the output pins, the AXI4-Lite
registers in the north part 0 channel under their pins, the update unit
west of the weight pair and along the north corridor, and the lanes across
the band, lanes 5 to 7 west and lanes 0 to 2 east with lane 0 down the
south part 0 channel beside the update unit. It did not unfold the lanes
in one row in part order as first drawn; each requirement 2 loop stage
meets with at least 41.5 ps at placement (product sum; the final
revision's worst stage has 39.2 ps), and the Gram read paths with 362 to
569 ps, so the
placer's arrangement was kept (runs/r50_square_derivative.rst).


.. figure:: layout_square.png
   :width: 100%

   Routed layout of the square-outline derivative, run r53, two Gram rows
   and the weight pair at the band's east end.

.. figure:: placement_square.png
   :width: 100%

   Placed cells of run r53 by unit.

15.4 Rows and utilization
-------------------------

The rows hold 8,959.7 um2 (core 19,940.3 um2 less macros and keep-outs),
against 9,051.3 um2 in the base outline, so the final netlist is planned
at 54.0% (53.97%) instead of 53.4%. The floorplan check measures 53.9% on
the rows of the layout and holds it within 1.5 points.

15.5 Power grid
---------------

The grid keeps the base's layers, widths and pitches (section 7.4), with
the M9 straps as the block's supply pins, and is drawn for the square by
``flow/grid.tcl``. As in the wide-memory derivative, the SRAM grid reaches
0.54 um (half the keep-out) past each macro, so the core's M5 straps run
over the outermost rail of every band, the rows round the weight pair
included. ``scripts/rail_vias.py`` finds every crossing of an M2 rail and
an M5 strap of its net joined (1,647 rails, 5,804 via stacks, run r53;
``make square-rail-check``). Stacks per rail by region are given below.

==========================================  =======  ===============
Region (x span, um)                         Rails    Stacks a rail
==========================================  =======  ===============
corridors and band rows above and below     41       27
the weight pair (1.08 to 142.29)
band west of the weight pair (1.08 to       163      18
98.01)
Gram channels (three a row, 7.56 wide)      960      1
weight channel (116.91 to 124.47)           163      1
east fields (131.92 to 142.29)              320      2
==========================================  =======  ===============

Each SRAM is taken at 3 mW. The square is not a drop-in for the base's
slot, but the chip's grid and the block's drop still add, so its static
drop is held within 1.3% per rail, no more than the released revisions'
worst rail; the integration notes give its drop per rail and what is left
for the chip.

Sign-off of run r54 finds 1.16% on VDD and 1.10% on VSS, against 0.88% and
0.95% in the final revision. The grid has the base's pitches on a narrower
die, so seven M9 straps of each net feed rails 141 um long where the base
has eight straps over 115 um. That is the likely cause of the higher drop;
it was not analysed further.

15.6 Routing
------------

Signal routing uses M2 to M7. M6 is the only horizontal layer over a macro
(the macros block M1 to M4), and with the far ends of the Gram channels at
the die's north and south edges the address and control nets of each bank
run along those edges on it. In the first layout (run r50) the congestion
rounds left three to four gcell edges over their adjusted capacity at the
last gcell column over the north part 0 pair's west macro, where the
AXI4-Lite pins' nets, that macro's far-end nets and the result buffer's
tag nets all crossed into the channel's top. Two changes cleared it: the
north port buffers stand below their pins (section 15.2), which takes the
port nets out of the die margin, and global routing holds back 15% of M6
instead of 25% in the square, since M6 carries no cell pins. The
congestion rounds of run r53 go from 36,923 tracks over after the first
routes to 86, 18, 7 and 1, then none, at the corridors, the channel mouths
and the north pins' descent alike, and the repair's routes leave none.
The flow stops the square's layout when the global route ends with
overflow, so detailed routing starts only from a clean global route.

The routed nets across the corridors' west ends (x = 99.09 um, the weight
pair's west edge), the channel mouths (the band ends of the channels) and
the north pins' descent (y = 121 um over x = 85 to 142.3 um) are given
below, counted by ``scripts/crossing_counts.py`` on the layout of run r53
(``make square-crossings``). Tracks are those of the crossing layers (M2,
M4 and M6 across a vertical cut, M3, M5 and M7 across a horizontal one)
over the cut's length, before any reserve.

=====================================  ======  ======  =====
Cut                                    Nets    Tracks  Share
=====================================  ======  ======  =====
south corridor, 43.08 to 50.78 um      92      477     19%
north corridor, 92.78 to 100.27 um     99      465     21%
part 0 mouth, south and north          206,    624     33%,
                                       285             46%
part 1 mouth, south and north          235,    620     38%,
                                       233             38%
part 2 mouth, south and north          253,    624     41%,
                                       253             41%
weight channel mouth, south and north  60,     624     10%,
                                       169             27%
north pins' descent                    467     3,679   13%
=====================================  ======  ======  =====

Each corridor's west end carries about 95 nets, far fewer than the about
330 that the plan counted for a corridor (part 0's mouth nets, half the
weight channel's and the result buffer's); the result buffer stands in the
east fields, and the rest of the difference was not traced net by net.
The north part 0 mouth is the busiest, with the AXI4-Lite registers and
the north port buffers in and under that channel.


.. figure:: ../runs/r53_groute_congestion.png
   :width: 100%

   Congestion of the first global route round of run r53, from the flow's
   router's own report (``make square-congestion-map``).

15.7 Clock
----------

Each SRAM's clock gate stands beside its clock pin at the far end of its
channel, each weight macro's beside its own (2.1 to 5.5 um away in run
r53, held within 12 um by the floorplan check). The clock pins stand at
x = 85 um on the north edge, so the south row's clock pins lie about
140 um further than the north row's. The tree balances them with the
flip-flops: ``core_clk`` insertion 235.8 ps and skew 23.5 ps at SS, the 14
SRAM clock pins at 221.7 to 233.8 ps, ``axil_clk`` 233.8 ps (limits
350 ps, 420 ps and 80 ps).

15.8 Spares
-----------

The spare grid is derived for the square: 6 by 6 points at 23.5 um, of
which four over the Gram rows are dropped beside clusters already placed,
and one more cluster at the median point of the vector input
logic, which the placement puts at (20.0, 92.7) um. The grid points over
the west macros move into the band beside them, so four grid clusters lie
within 25 um of that point as well, five with the added one (ten spare
flip-flops against the spare check's eight). 33 clusters hold 1,089 cells
(118.8 um2, 2.00% of the standard-cell area), and every cell lies within
19.5 um of a cluster (runs/spares_square.txt).

15.9 Build
----------

The square is the final revision's sources (``make final-src``, no patch of
its own) laid out in ``build/square`` by ``make square-layout`` with the
final revision's constraints. Its floorplan stage queries the pins from the
base revision's routed database of the same build and lays them on the
square outline in their base order and layers (``flow/square_floorplan.tcl``),
with its own macro rows, weight pair and grid. Its own steps in the shared
flow scripts run only with ``FLOW_GRADE = square``.

The square's own targets are listed below.

=====================================  =======================================================
Target                                 Work
=====================================  =======================================================
``make square-own-checks``             its own checks, as for the other revisions
``make square-identity-check``         layout and views against the final revision's
``make square-identity-check-fails``   the same with two west pins swapped, which must fail
``make square-floorplan-check-fails``  a turned macro and a moved clock gate, which must fail
``make square-synth-check``            its netlist against the final revision's, byte for byte
``make square-rail-check``             via stacks between every rail and the M5 straps
``make square-congestion-map``         the congestion picture of run r53
``make square-gram-paths``             the Gram path table of run r53
``make square-crossings``              the routed nets across corridors and channel mouths
=====================================  =======================================================

16 Recovery of hold padding and flip-flop thresholds
====================================================

Release 1.6 lays the final revision, the fast grade and the wide and square
derivatives out again to take back area and leakage that the flow spent
without need (runs r62 and r63). Their function, RTL, patches, netlists,
constraints, the locked bench and limits, the floorplan scripts and each
floorplan (outline, pins and their layers and order, macro places,
keep-outs, taps, grid, rows), the standard-cell placement and the spare
clusters stay as released. What changes is the clock tree and the scan
order on it (final revision), the setup, hold and threshold repairs and,
from them, the cells. The base revision and metal fix 1 keep their
released layouts.

16.1 Selection
--------------

Every changed layout input is selected per revision by make variables that
the base and metal fix 1 leave empty (review finding K1). ``RECOVERY=1`` is
set by the final, fast, wide and square builds (``FINAL_MAKE``,
``FAST_MAKE``, ``WIDE_MAKE``, ``SQUARE_MAKE``), and ``SETUP_RECOVERY=1`` by
the final revision's alone. The stage scripts ask ``recovery`` and
``setup_recovery`` (``flow/libraries.tcl``). The router's own options come
in from the tools folder as option lists that the stage scripts pass on,
so the scripts keep to OpenROAD's commands (finding K2; the options are
named in tools/README.rst, section 3). A record of the settings,
``recovery.txt`` in the revision's flow folder, is hashed with the inputs
of every stage from placement on, so a change of setting redoes them. The
base revision's stages run the same scripts with the variables empty.

16.2 Hold repair
----------------

The margins stay as released: 8 ps in the tree stage, on global routes and
in the ECO stage, and 18 ps on ``axil_clk`` in the tree stage for scan
shift's tighter AXI4-Lite inputs. With the recovery only endpoints under
the margin are repaired; the router's default also padded endpoints that
met it, which made 1,717 of the final revision's 2,500 hold buffers
(run r62).

The padding had also stood in for the scan inputs' port buffers: in the
final revision and the fast grade each ``scan_in`` pin meets its chain's
first flip-flop with no cell between, and without the padding sign-off's
port buffer rule failed on ``scan_in[5]`` (run r63). With the recovery the
tree stage gives a port buffer to each scan input that has none, after the
restitch (``flow/cts.tcl``); the derivatives' scan inputs have theirs from
global placement, as released.

16.3 ECO stage in both modes
----------------------------

The ECO stage of the four revisions runs one session per mode (finding K3;
``flow/backend.mk``, ``flow/eco.tcl``): the functional mode first on the
routed database, saved as ``10_eco_func``, with the threshold recovery of
release 1.1; then scan shift on its result with the shift constraints,
saved as ``10_eco``; then a session that reads the result with the
functional constraints and records its slacks (``flow/mode_hold.tcl``).
Each session's log gives its mode's worst setup and hold before and after
the round and the cells its hold repair added.

Each session runs its round whatever it reads, which covers the rule that
it runs when either mode reads under 6 ps, and with the recovery the round
differs from the released one in two more ways. Each comes from run r63:

- A functional session that read +7.0 ps kept the database, and sign-off
  read +4.0 ps at FF on a port-fed register of the vector input, by a
  lighter load on its port buffer than the flow's extraction gives (6.32
  against 6.79 fF). With the round forced it signed off at +5.8 ps.
- Once the incremental route starts, the round's repairs time the
  router's estimates, not the extraction: ``repair_design -slew_margin 10``
  left a net at 310.6 ps against its 320 ps limit, which sign-off read at
  333 ps. The round now reads the extraction again after the incremental
  route starts.
- The square, whose placement and tree stay as released, signed off at
  +32.9 ps with the released 5 ps setup aim, against release 1.5's
  +33.4 ps on the same path. The functional session's setup repair aims
  at 30 ps on the extracted wires (sign-off reads 6.6 to 10.8 ps above
  this stage).

16.4 The tree stage's setup miss
--------------------------------

Release 1.1's final revision started the tree stage's repair at +5.2 ps,
release 1.5's at -19.0 ps. Before the repair both have their worst paths
inside the lanes, from a column entry to a product register, with the same
logic and wire; the difference is the clock (run r63, section 2):

- The column entries are clocked behind their row clock gates and arrive
  40 to 50 ps after the product registers, which are not. This holds in
  both releases and in every revision, and the placement stage, which
  repairs under ideal clocks, cannot see it.
- From release 1.2 the tree builder copied the scan clock multiplexer in
  the final revision. A lane's entries sat under the original and its
  product registers under the copy, which share only the root buffer, so
  the common path credit fell from 19.8 to 6.3 ps on the tree stage's
  worst path. Release 1.5's worst path at sign-off runs the same way, with
  5.8 ps of credit. This is the cause found for the setup fall from
  +32.7 ps (release 1.1) to +28.2 ps (release 1.2); the hold buffers and
  the spare clusters do not stand on these paths.

A placement margin of 20 or 40 ps, the layout input that covers the gated
launch, brought the tree stage to -5.6 or up to +22.8 ps, but the placement
stage then moved 10,500 cells and more in threshold and left more SLVT
cells and leakage than release 1.5; in the square it made the global route
end with overflow. It is not kept. With the setup recovery the final
revision instead

- builds the tree without copies of gates (sign-off setup +31.7 against
  +29.8 ps with the copy, workload power 62.109 against 62.228 mW);
- has the tree stage's setup repair change only the cells of paths under
  its margin: it resizes 249 cells (205 to another threshold) against
  10,123 (8,431) in release 1.5, and 46 flip-flops leave the stage at
  another threshold than placement gave them, against 1,425, though the
  stage starts at -25.2 ps;
- aims the global route stage's setup repair at 12 ps rather than 5, since
  that repair spends what a path has above its aim on area (5 ps left the
  ECO stage at +12.9 ps, 20 ps at +39.9 ps with more SLVT cells).

The fast grade, wide and square revisions keep the released tree and
global route repair: their trees started at -7.4, +5.3 and -1.9 ps as
released, and the fast grade's threshold plan is its own.

16.5 Results
------------

The release 1.6 build (runs r64 to r69) signed the six revisions off with
the release bars. Against release 1.5 the four recovered revisions read as
below (run r63, section 5, gives every figure of the recovery's targets and
the hold buffers by endpoint class).

=============================  =======================  =========================  ========================  =========================
Figure                         Final 1.5 / 1.6          Fast 1.5 / 1.6             Wide 1.5 / 1.6            Square 1.5 / 1.6
=============================  =======================  =========================  ========================  =========================
Setup, SS (ps)                 +28.2 / +31.7            +29.8 / +35.6              +37.3 / +37.7             +33.4 / +38.4
Hold, FF, func and shift (ps)  +9.8, +9.8 / +5.4, +7.4  +10.0, +10.0 / +5.2, +5.2  +11.0, +9.8 / +5.3, +6.6  +10.0, +10.0 / +7.0, +6.5
Hold buffers                   2,500 / 789              2,428 / 1,232              2,415 / 1,293             1,973 / 834
Placed cells                   38,249 / 36,537          39,259 / 38,073            38,293 / 37,171           37,637 / 36,499
Leakage, TT (mW)               1.8637 / 1.8560          1.8815 / 1.8771            1.0840 / 1.0838           1.8565 / 1.8566
Workload power, TT (mW)        62.129 / 62.109          71.090 / 71.051            60.999 / 60.992           62.091 / 62.083
=============================  =======================  =========================  ========================  =========================

Setup at SS is above release 1.5's in all four and hold at FF at least
+5 ps in both modes. Placed cells, cell area and workload power fell in
all four, and leakage in three. Two targets are missed (run r63, section
6): the wide derivative's global route ends with 3 gcell edges over their
adjusted capacity against 1, and the square's leakage is 0.029 uW above
release 1.5's. The base revision's and metal fix 1's layouts are
byte-identical to release 1.5's.

16.6 Build
----------

The four revisions build as before (``make final-layout``,
``make fast-layout``, ``make wide-layout``, ``make square-layout``), each
with its make variables; ``make signoff`` rebuilds all six. Their ECO
stage writes ``10_eco_func`` (functional session), ``10_eco`` (shift
session, the database of the hand-off) and ``10_eco_func_hold.txt`` (the
functional slacks at the end, which the make target prints).

17 Gram fill numbers and the joint reset
========================================

Release 1.7 repairs two faults of the RTL that every revision shared and
lays all six revisions out again (design review, section 8; run r70).

17.1 Change
-----------

Each vector names the Gram fill that holds its matrices, and the bank
states follow the fill numbers (interface specification, section 5.1;
section 4.2 above). The AXI4-Lite registers stay in reset through every
``axil_clk`` edge at the ``core_clk`` rate around a joint reset, and the
gate opens only after they have entered reset on an edge of the running
divider (interface specification, section 8.2; section 5.2 above). The
ports, the floorplans, the constraints and the flow of every revision are
release 1.6's, but for the square's M5 adjustment in global routing
(section 15.6 and run r70, section 4) and the metal fix 1 patch method
(section 12.2).

17.2 Results
------------

The release 1.7 build (runs r71 to r76) signed the six revisions off with
the release bars. Their sign-off figures against release 1.6's (runs r64
to r69) are listed below.

=============================  ===============  ===============  ===============  ===============  ===============  ===============
Figure, release 1.6 / 1.7      Base             Final            Fix 1            Fast             Wide             Square
=============================  ===============  ===============  ===============  ===============  ===============  ===============
Setup, SS (ps)                 +37.3 / +38.2    +31.7 / +35.3    +24.2 / +12.6    +35.6 / +35.3    +37.7 / +38.1    +38.4 / +33.0
Hold, FF, func (ps)            +10.0 / +7.8     +5.4 / +5.7      +10.0 / +7.5     +5.2 / +5.8      +5.3 / +4.4      +7.0 / +5.2
Synthesized cells              29,839 / 29,337  31,402 / 31,651  29,407 / 29,266  32,646 / 32,875  31,755 / 32,333  31,402 / 31,651
Placed cells                   35,967 / 35,040  36,537 / 36,876  35,967 / 35,040  38,073 / 37,967  37,171 / 37,489  36,499 / 37,037
Cell area (um2)                5,629.9 /        5,872.8 /        5,629.9 /        6,054.2 /        5,944.9 /        5,878.6 /
                               5,590.5          5,919.0          5,590.5          6,051.5          6,004.2          5,946.1
Workload power, TT (mW)        61.42 / 61.36    62.11 / 62.32    61.42 / 61.36    71.05 / 71.05    60.99 / 61.10    62.08 / 62.35
=============================  ===============  ===============  ===============  ===============  ===============  ===============

Two targets of the project are missed. The wide derivative's hold at FF is
+4.4 ps against the block margin of +5 ps (sign-off's bar of 0 passes):
the worst path runs from ``u_gram_store.even_data[4]`` to a write data
pin of a Gram macro, whose view asks 50 ps of hold, and the flow, which
repairs to 8 ps on its own extraction, reads it higher than sign-off does.
The global routes of the final revision, the fast grade and the wide
derivative end with one gcell edge one track over its adjusted capacity,
with free tracks; detailed routing left no violation (run r70, section 4).
Metal fix 1's setup fell from +24.2 to +12.6 ps: its patch now has 73
spares on the new base, and the bounded wait's counter reaches clusters up
to 69 um apart (run r70, section 5).

18 Weight access bounds and the Gram write-data hold
====================================================

Release 1.8 corrects the response bounds of a weight access across a core
reset, adds the weight access sweep to the checks and lays the wide-memory
derivative out again from its ECO stage (runs r77 to r79). The RTL is
release 1.7's.

18.1 Change
-----------

The interface specification, section 5.2, gives the bounds that the RTL
meets. With ``core_rst_n`` low for L cycles in the time of the access, a
write answers within 18 cycles and L rounded up to an even number, and a
read within 20 cycles and L + 1 rounded up to an even number, because a
read whose done flag the reset clears reads its macro again after the reset
(run r77). The weight access sweep checks these bounds and the read words
beside update reads of every phase, and it catches mutant 15, which the
locked bench lets survive (section 10.3; run r78).

In the wide-memory derivative the ECO stage gives the six Gram macros'
clock pins a hold uncertainty of 12 ps, 4 ps over the clock's, for its
hold repair, since sign-off read their write-data hold 4 ps under the stage
(run r79). The other revisions' flow is unchanged, and their layouts are
release 1.7's byte for byte.

18.2 Results
------------

The release 1.8 build (runs r80 to r85) signed the six revisions off with
the release bars. The base, final, metal fix 1, fast and square layouts
are release 1.7's, and so are their figures. The wide derivative's moved
as listed below.

=============================  ===============  ===============
Wide derivative                Release 1.7      Release 1.8
=============================  ===============  ===============
ECO hold repair (cells)        50               58
Placed cells                   37,489           37,497
Cell area (um2)                6,004.2          6,004.6
Setup, SS (ps)                 +38.1            +38.1
Hold, FF, func / shift (ps)    +4.4 / +4.4      +5.5 / +6.9
Workload power, TT (mW)        61.10            61.10
=============================  ===============  ===============

Hold at FF now meets the block margin of +5 ps in every revision, from
+5.2 ps (square) to +7.8 ps (base). The wide derivative's worst hold path
is a port-fed register of the vector input. The global routes of the
final revision, the fast grade and the wide derivative still end with one
gcell edge one track over its adjusted capacity, and metal fix 1's setup
stays at +12.6 ps (section 17.2).
