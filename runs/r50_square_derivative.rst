Runs r50 to r54: the square-outline derivative from first placement to sign-off
================================================================================

What was run
------------

The final revision's sources (``make final-src``, no patch) were
synthesized and laid out in ``build/square`` at 8 pinned threads with
``FLOW_GRADE = square``: the base's pins queried from the base's routed
database of the same build, placed in their base order and layers on a
square outline by ``flow/square_floorplan.tcl``, the macros in two rows of
mirrored pairs with the weight pair in the band's east end, and the grid
drawn anew. Each idea below was judged at placement or global route before
detailed routing was trusted, and whole sign-off ran on layouts that looked
closed (r52, r53, and r54 with ``--record`` on r53's layout). The synthesized
netlist is byte-identical to the final revision's (31,402 cells).

Runs
----

====  ===========================================  ==========  ==========  =======================  ===================================
Run   Change                                       Setup, ps   Hold, ps    Global route, end        Result
====  ===========================================  ==========  ==========  =======================  ===================================
r50   first floorplan, grid and layout             +23.8 (a)   +15.4 (a)   1 track after repair     north part 0 channel's top over
                                                   +21.6 (b)   +8.5 (b)    (4 before it)            capacity on M6; detailed route clean
r51   global route trials on r50 (table below)     n/a         n/a         0 to 44 tracks           port buffers below the north pins
                                                                                                    and M6 held back 15% taken
r52   north port buffers below their pins,         +18.7 (c)   +8.2 (c)    0                        sign-off: hold misses in shift mode
      M6 held back 15%                                                                              (-36 ps SS, -22 ps FF)
r53   clock ports' buffers left free               +26.4 (c)   +10.1 (c)   0                        sign-off: 29 checks pass, record
                                                                                                    row missing
r54   sign-off of r53 with ``--record``            +33.4 (d)   +10.0 (d)   0                        SIGNOFF PASS
====  ===========================================  ==========  ==========  =======================  ===================================

(a) At placement with ideal clocks. (b) At global route after repair.
(c) The ECO stage's own slack at SS and FF. (d) Sign-off's slack at SS
(setup) and FF (hold, both modes).

Floorplan and placement (r50)
-----------------------------

The outline came out as planned: 523 rows by 2,615 sites, 141.21 um square,
die 143.37 um square (20,555 um2), 8,959.7 um2 of rows and 54.0% planned
(53.97% from the final netlist's 4,836.0 um2). The corridors above and
below the weight pair are 5.54 and 5.35 um of rows (7.7 and 7.5 um from
macro to macro) and the east fields 10.43 um wide. The rail check found
every rail joined to the M5 straps (1,647 rails, 0 crossings without a
stack). Pins kept their base edge, layer and order on every edge.

The unit picture (doc/placement_square.png, r53) shows vec_in and the Gram
fill at the west end beside the input pins, the lanes across the band with
lanes 5 to 7 west, lane 4 and 3 in the middle (lane 3 running down the
south part 1 channel) and lanes 2, 1 and 0 east, lane 0 down the south part
0 channel beside the update unit, whose cells spread along the north
corridor and into the weight channel. The placer did not unfold the lanes
in a single row as the plan drew them; the requirement 2 loop stages still
meet with margin at placement, so no region was forced on them. The
result buffer stands in the east fields, the AXI4-Lite registers in the
north part 0 channel under their pins.

================  ======================  =====================
Loop stage (a)    Square, r53             Final revision, r25
================  ======================  =====================
products          +52.6 ps                +39.2 ps
product_sum       +41.5 ps                +40.9 ps
accumulate        +93.0 ps                +82.5 ps
select            +511.7 ps               +432.1 ps
residual          +116.1 ps               +99.7 ps
step_add          +45.6 ps                +64.2 ps
projector         +136.3 ps               +123.3 ps
broadcast         +44.0 ps                +42.5 ps
lane 0 operand    +626.5 ps               +681.0 ps
================  ======================  =====================

(a) Worst setup slack of each stage at placement, ideal clocks, SS
(``5_loop.txt`` of each build).

The Gram read paths (``make square-gram-paths``, r53 placement) have 362 to
569 ps of slack at SS through the read outputs and 458 to 567 ps into the
write data; part 0 (362 to 451 ps) is the tightest, whose read outputs
leave through the corridors to the group select and first load register.

The vector input's median point lies at (19.9, 92.8) um, not near (10, 70)
as the plan estimated. Four grid clusters already lay within 25 um of it,
since the grid points over the west macros move into the band; one more
cluster (``vec``) is now inserted at the median itself, which the spare
check counts with the others (five within 25 um in r53).

Global route (r50, r51)
-----------------------

r50's global route ended the congestion rounds with 3 to 4 gcell edges
over their adjusted capacity and the repair's incremental route with 1, all
horizontal, at x = 103.7 to 104.3 um, y = 137 to 143.4 um: the last gcell
column over Gram macro bank 1, part 0, group 0 before the north part 0
channel, and the die margin above it. Over a macro M6 is the only
horizontal layer, and there the AXI4-Lite pins' nets (their logic sits in
the channel's top), the macros' address and control nets at the channel's
far end and the result buffer's tag nets from the north part 1 channel all
crossed into the channel. Trials at global route on the same tree:

=============================================  ===========================================  =====================
Trial                                          Reason                                       Gcell edges over
=============================================  ===========================================  =====================
r50 as laid                                    none                                         3 to 4, 1 after repair
M6 held back 15% (whole flow)                  M6 carries no cell pins                      2
M6 held back 10% (whole flow)                  as above                                     1
M5 to M7 held back 20%                         the wide-memory derivative's rule            4
macro extension 1 or 0 gcells                  free M2 and M4 in the die margin             4 or 1 (a)
north pins over the part 0 channel and the     every north pin over rows                    1, in the margin at
north-east field only (whole flow)                                                          the field's west edge
north run from x = 95 um (whole flow)          fewer pins west of the channel               9
result buffer registers held to the east       keep its nets off the north edge (J1)        10,316 tracks, setup
fields (whole flow)                                                                         -24.8 ps at placement
north port buffers on the first row below      port nets leave the margin at once           1 (60.4, 137.4 um)
their pins (whole flow)
the last two together (r52)                    both causes                                  0
=============================================  ===========================================  =====================

(a) On r50's tree; with the pins of the channel-and-field trial, 2 and 44.

Lower reserves alone moved the overflow from gcell to gcell. The result
buffer region pulled its registers away from their logic and was dropped
at once. Moving each north port's buffer to the first row straight below
its pin takes the held port nets out of the die margin: over the part 0
pair they now drop over the macros on M5 and M7 into the north corridor,
as the plan drew the north pins' descent, and over the channel and the
field they drop into the rows below. With M6 held back 15% as well, the
congestion rounds end clean (r53: 36,923 tracks over after the first
routes, then 86, 18, 7 and 1, then none) and the repair's routes leave
none. The congestion map (r53_groute_congestion.png) is drawn by
``make square-congestion-map`` from the router's own report of its first
round; the remaining spots sit at the west edge of weight macro 0 and at
the north part 0 channel's mouth, and none is left at the end.

.. image:: r53_groute_congestion.png

``flow/groute.tcl`` now stops the square's flow when the global route ends
with overflow. On r53's flow without the port buffer move it stopped with
"the global route ends with overflow" and two gcell edges in its report
(x = 103.7 to 104.3 um, y = 140.8 to 141.9 um).

Shift-mode hold (r52)
---------------------

r52 also moved the buffer of ``scan_clk``, a north port, to the band
(y = 99 um), 43 um from the clock multiplexer. Repair then split the
multiplexer into 45 copies behind a buffer on that net, and in shift mode
some branches arrived 87 ps later than others: sign-off failed hold in
shift mode at every corner (-36.0 ps SS, -23.2 ps TT, -21.6 ps FF; 68 to
302 endpoints). The clock ports' buffers are left where placement puts
them (r53): no multiplexer copy, and hold at FF is +10.0 ps in both modes.

Sign-off (r53, r54)
-------------------

r53's whole sign-off passed 29 checks and stopped only on the missing
record row. r54 ran it again with ``--record`` on the same layout:

::

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_cycles_per_vector=48 synth_cells=31402 die_area_um2=20555 core_area_um2=19940
             cell_area_um2=5944.6 wire_length_um=2.7912e+05 power_mw=62.091 setup_slack_ns=0.033408
             hold_slack_ns=0.010031

Own checks on r53's layout (``make square-own-checks``): clock report
(core_clk 235.8 ps insertion and 23.5 ps skew at SS, axil_clk 233.8 ps),
SLVT 7.7%, scan shift through 16 chains of at most 491 flip-flops, both
four-state checks, the floorplan check (14 clock gates 2.1 to 5.5 um from
their clock pins), the spare check and the failing cases all pass. The
hand-off views were written with their six SDC checks, and
``make square-identity-check`` found the ports, pin order per edge, pin
layers, macro set and view interfaces identical to the final revision's,
with outline, pin places, rows, macros, keep-outs and grid changed.

Not checked
-----------

The lanes were not forced into the plan's unfolded order, so the plan's
70 um broadcast is not what the layout has; the loop met with the
placer's own arrangement. The congestion map shows the router's first
round, not its first routes (the router writes no report for those).
