..
   ==============================================================================
   r16_scan_restitch.rst : scan chains on the clock leaves and power recovery
   ==============================================================================

=================================================================
r16 to r19: scan chains on the clock leaves and power recovery
=================================================================

Runs r16 and r18 are the base revision, r17 and r19 the final revision.
Every layout run started from release 1.0's placement (stages up to
``5_place`` unchanged and not rerun) on 7 or 8 pinned cores at 8 threads;
each revision took 45 to 110 s from the tree to the GDS. Release 1.0's
layouts, for reference, were rebuilt from commit ``875afa6`` in a worktree
of their own (section 6).

1. Reference: release 1.0's hold buffers
========================================

``make hold-census`` on release 1.0's layouts (r11 base, r13 final, both
rebuilt byte-identical from ``875afa6``) gives:

=====================  ===========  ===========
Hold buffers           r11 base     r13 final
=====================  ===========  ===========
scan input (SI)        3,785        1,822
functional D           794          517
SRAM input             314          226
logic input            320          355
more than one kind     25           6
all                    5,238        2,926
=====================  ===========  ===========

The final revision's ECO stage found nothing to mend in r13, so its layout
has no ECO-stage buffers; the base's ECO round added 1,521. The targets of
this job are therefore at most 946 (base) and 455 (final) hold buffers on
scan inputs. In both layouts 0.1% of the neighbour pairs on one clock leaf
and 64% (base) and 34% (final) of those on different leaves are buffered.

2. The new order
================

The tree stage (``flow/cts.tcl``) now calls ``flow/scan_restitch.tcl``
right after the tree is built and before any repair. Its log line on the
released layouts:

.. code-block:: text

   base   scan restitch: 7336 flip-flops on 540 leaves in 16 chains of 458 to 459, 536 leaf crossings,
          15141 um between neighbours, 16 buffers removed, 130 hops over 8 um buffered
   final  scan restitch: 7770 flip-flops on 545 leaves in 16 chains of 485 to 486, 543 leaf crossings,
          15406 um between neighbours, 10 buffers removed, 141 hops over 8 um buffered

Three versions of the stitching were run on the base; each change had a
cause that the run before showed.

- r16a, nearest first inside each leaf group, no hop buffers: 16,752 um
  between neighbours, and the worst setup slack after the tree fell from
  +2.0 ps (release 1.0) to -32.2 ps. The worst path started at a
  multiplier operand register whose output also drove a scan neighbour far
  away (6.41 fF, 128 ps clock to output against 92 ps). Setup repair then
  swapped 7,828 cells' thresholds.
- r16b, 2-opt inside each group towards the next group, and a buffer beside
  the flip-flop for every hop over 8 um (141): 15,141 um, and -2.7 ps after
  the tree. 420 SI hold buffers. Sign-off then failed ``equiv``, ``rtl``,
  ``gatesim`` and ``power``: 10 registers of ``u_vec_in`` and one output
  differed from the RTL. The scan output port's net, behind the port
  buffer of the tree stage, also carried the old last flip-flop's
  functional loads, and moving that buffer's input to the new last
  flip-flop moved them too. Each scan output now gets a net and a port
  buffer of its own beside its chain's last flip-flop; the old buffer is
  removed only where it fed nothing else.
- r16 (released order): with that fix, sign-off's ``equiv``, ``rtl`` and
  ``gatesim`` passed (``--only``, then the whole run, section 4).

The chain record ``build/flow/scan_chains.txt`` (lengths, read by the scan
shift simulation) is written again by the tree stage, and
``6_scan_order.txt`` lists each chain's flip-flops with their leaves.
``make scan-sim`` passed on r18 and r19 (1,536 bits through 16 chains of
459 and 486 flip-flops at most). The longest chain differs from the
shortest by one flip-flop, every chain keeps its ``scan_in`` and
``scan_out`` port, and no synchronizer stage is in a chain (they stay
plain flip-flops); sign-off's crossings check passed.

Scan wiring: the sum over SI pins of the distance from the flip-flop that
drives them is 14,294 um in release 1.0's base and 14,440 um in r18
(cell origins, through buffers). Sign-off's total wire length is 267,792
um against 266,410 (+0.5%) on the base and 276,240 um against 269,934
(+2.3%) on the final revision.

3. Remaining hold buffers
=========================

``make hold-census`` on r18 (base) and r19 (final):

=====================  ====================  ====================
Hold buffers           r18 base (r11)        r19 final (r13)
=====================  ====================  ====================
scan input (SI)        432 (3,785)           349 (1,822)
functional D           872 (794)             827 (517)
SRAM input             385 (314)             313 (226)
logic input            423 (320)             486 (355)
more than one kind     5 (25)                3 (6)
all                    2,117 (5,238)         1,978 (2,926)
=====================  ====================  ====================

The SI targets are met: 432 of at most 946 and 349 of at most 455. The
130 and 141 hop buffers and the 16 scan output port buffers are not named
``hold`` and are not in these counts; with them the base has 578 and the
final 506 buffers on scan connections. Release 1.0 had 16 port buffers on
its scan outputs too (11 inserted by the tree stage, 5 left by repair). Of
the tree stage's old port buffers, 5 (base) and 6 (final) stay in release
1.1, now driving only the functional loads that shared the old port net.

What the remaining SI buffers stand for, from the census of r18 (r19 in
parentheses):

- Neighbours on different leaves: 465 (467) pairs remain where the walk
  moves to the next leaf group, and 306 (272) of them are buffered. Their
  clock term is 11.0 (9.8) ps on average, the same cause as in release
  1.0: only the shared part of the two clock paths is credited back under
  the 5% derates. They carry 402 (316) of the SI buffers, 1.3 (1.2) a
  buffered pair. Ordering the groups so that consecutive leaves hang on one
  parent buffer would shorten the unshared part; it was not tried.
- First flip-flop of a chain: 22 (28) buffers start at a ``scan_in`` port.
  Its minimum input delay is 0 from the tree's mean arrival, so a first
  flip-flop that is clocked after the mean needs delay, as the stream
  inputs do.
- Neighbours on one leaf: 4 (6) pairs are buffered, with a clock term of
  0.5 (0.0) ps; their wires are short and their launch fast.
- Other: 4 (1) buffers start at logic (a hop or port buffer).

The other classes grew: functional D by 78 (310) buffers, SRAM inputs by
71 (87) and logic inputs by 103 (131). Nearly all functional D buffers
start at the stream input ports (812 and 789 against 753 and 496), whose
hold is set by the port budgets and the tree, neither of which changed.
The final revision's ECO stage ran a repair round in r19 (hold -1.2 ps at
its start, against +6.8 ps in r13) and added 264 buffers, 101 of them on
D; the base's ECO round added 505 against 1,521. No cause of the growth of
these classes was established: the tree, the placement and the flow's
margins are release 1.0's, and the difference enters with the setup and
hold repairs of the tree and global-route stages on a netlist whose SI
loads changed. It is listed as open.

The flow's hold margins (8 ps repair margin; 10 ps extra ``axil_clk`` hold
uncertainty for shift in the tree stage) were not changed. No record
comparing the flow's hold slack with sign-off's was made for them.

4. Power recovery
=================

r16 gave SIGNOFF checks all passing on the base, but the workload's power
at TT was 61.406 mW against release 1.0's 61.356 mW, although 3,121 fewer
hold buffers stood in it. Sign-off's per-cell power of both layouts shows
why: the hold buffers of release 1.0 drew 0.050 mW in all (they switch
only with the scan neighbour before them), while the cells present in both
layouts with another threshold drew 0.064 mW more, mostly from 885 LVT to
SLVT and 1,302 RVT to LVT swaps (+0.057 and +0.032 mW). The setup repair
of the tree stage sizes all cells together and, starting from -2.7 ps
instead of +2.0 ps, took more off-path cells to lower thresholds.

A first attempt, power recovery by the repair command in the tree stage
(r18a), was taken back by the repair itself (it saved no area) and left
the layout as it was. It is not in the flow.

The ECO stage now ends with ``flow/vt_recovery.tcl`` on its own
extraction: every logic cell (no flip-flop, clock gate or cell on a clock
net) with more than 60 ps of setup slack at SS steps one threshold up, and
keeps the step only where its slack stays at 40 ps or more; two passes.
The three thresholds' cells share one layout but for the implant layer
(compared in the kit's LEF), so no wire moves. The recovery is undone if
setup ends under 20 ps or hold under 8 ps where it was above, or if a
slew or capacitance limit breaks.

.. code-block:: text

   base  (r18) vt recovery: pass 1, 4096 cells one threshold up, 103 taken back
               vt recovery: pass 2, 382 cells one threshold up, 41 taken back
               vt recovery: setup 27.6 to 27.6 ps, hold 11.1 to 11.1 ps, slew misses 0 to 0, capacitance misses 0 to 0
   final (r19) vt recovery: pass 1, 2927 cells one threshold up, 117 taken back
               vt recovery: pass 2, 328 cells one threshold up, 35 taken back
               vt recovery: setup 24.9 to 23.7 ps, hold 10.5 to 10.5 ps, slew misses 0 to 0, capacitance misses 0 to 0

The first version undid the whole recovery on any fall of the worst setup
slack, which the final revision's 1.2 ps fall triggered: a stepped cell's
input capacitance loads the worst path where it shares a net. The floor
of 20 ps was set then; sign-off read 6.7 ps (r16) and 7.8 ps (r17) more
setup slack than the flow's ECO stage on these layouts.

5. Sign-off
===========

.. code-block:: text

   signoff run signoff/mdet.toml --record            (r18, base)
   SIGNOFF PASS mdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/mdet_final.toml --record      (r19, final)
   SIGNOFF PASS mdet_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0 against these runs (sign-off's figures; hold buffers from the
census; insertion from ``make clock-report``):

==============================  ==================  ==================  ==================  ==================
Figure                          base 1.0 (r11)      base 1.1 (r18)      final 1.0 (r13)     final 1.1 (r19)
==============================  ==================  ==================  ==================  ==================
hold buffers on SI              3,785               432                 1,822               349
hold buffers, all               5,238               2,117               2,926               1,978
placed cells                    37,754              34,756              37,078              36,339
cell area, um2                  5,685.2             5,511.2             5,847.9             5,810.3
power at TT, mW                 61.356              61.264              62.226              62.054
setup SS, ps                    +33.0               +34.3               +35.4               +32.7
hold FF, ps                     +11.0               +10.8               +6.6                +10.0
core_clk insertion SS, ps       241.5               243.2               247.6               248.0
core_clk skew SS, ps            27.7                25.8                21.1                19.9
SLVT share                      8.3%                8.1%                12.1%               7.2%
IR drop VDD                     0.98%               0.96%               1.28%               1.29%
==============================  ==================  ==================  ==================  ==================

The tree is built before the chains are stitched again, so it is release
1.0's tree; the insertion moved by 0.4 to 1.7 ps with the routing around
it.

6. Release 1.0 rebuilt and compared
===================================

``git worktree add`` of ``875afa6`` with its own build folder, then
``make gds`` and ``make final-layout`` (2 min 41 s at 8 threads), rebuilt
both of release 1.0's routed layouts byte-identical to r11 and r13 (DEF;
the GDS differs only in its time stamp), and its views were written by
the same view stage for each corner. ``make release-compare
RELEASE_BUILD=<that build>`` compares them with release 1.1's:

.. code-block:: text

   release-compare: base revision
   IDENTICAL die, core of 1387 rows, 860 pins, 14 macros, 14 keep-outs, 42184 supply shapes, abstract of 860 pins
             and 15 obstruction layers, 3 timing views of 858 pins, GDS outline
   release-compare: final revision
   IDENTICAL die, core of 1387 rows, 860 pins, 14 macros, 14 keep-outs, 42184 supply shapes, abstract of 860 pins
             and 15 obstruction layers, 3 timing views of 858 pins, GDS outline

The comparison reads the threshold implant layers of the abstracts by
presence only, the timing views by cell name and interface only, and the
GDS by top cell and outline only, as its notes say. The release 1.0 build
is not committed.
