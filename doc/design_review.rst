.. ==============================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ==============================================================================

===========================
Mullion-MDET design review
===========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan followed. Each finding
below gives its failing case, its severity, the fix taken into the
specification (or the reason for none), and the test or run that covers it.
Findings R1 to R10 are from the first review and S1 to S4 from the second.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Row 0 of A in layer 1 has x[7] in lane 0 in cycle 23 and its update
       is needed there in cycle 32. Eight registers counted with the operand
       register give seven edges, so every update lands on the slot of
       another element.
     - high
     - Nine register stages after lane k's operand register: the broadcast
       register is the eighth, lane 0's operand register the ninth.
     - Loop assertion in the RTL on every element; every bench run against
       the model.
   * - R2
     - If the multiplier reads G[k][j] one cycle after x[j] reaches lane k,
       lane 7 reads column j after the next pair's column was written, so
       row 7 of B in layer 5 uses the next pair's matrix when pairs run back
       to back.
     - high
     - G[k][j] is read in the cycle in which x[j] is in lane k's operand
       register, and column j is written at the end of cycle s-1+j.
     - Bench run ``workload`` (back-to-back pairs of different bundles,
       every result checked).
   * - R3
     - With the weight macro chosen by modulation, uniform modulation keeps
       one macro busy in every cycle, so a weight commit never happens and
       the AXI4-Lite write hangs.
     - high
     - The macro is chosen by layer[0], so each macro is idle 16 of every 32
       cycles and a commit waits at most 16 cycles.
     - Bench run ``weights_live`` (commit bound, read-back, 48-cycle figure).
   * - R4
     - A vector without TLAST followed by another bundle is never admitted,
       and two vectors of one bundle in different banks are paired.
     - high
     - A pair closes on TLAST or when the next vector differs in bundle or
       bank; a lone vector runs with the B slot idle.
     - Bench run ``pairing``.
   * - R5
     - A divider reset by ``core_rst_n`` stops ``axil_clk`` or runs it at the
       core rate during a core-only reset, and shifts its phase on release.
     - high
     - The divider is touched only by the joint reset, so a reset of either
       domain alone keeps ``axil_clk`` and ``axil_phase`` with their phase.
       Core-side addresses are held during a core-only reset.
     - Bench runs ``core_reset`` and ``axil_reset``.
   * - R6
     - ``core_rst_n`` falls shortly after an edge while ``s_vec_tready`` is
       high; the registers reset at the next edge with TREADY still high,
       and the vector is taken and lost.
     - medium
     - Superseded by S2: assertion is synchronized, and each READY and VALID
       output is forced low by a register on the edge at which its domain
       enters reset, so no port completes a transfer while the logic behind
       it is in reset. A transfer before that edge is taken by running logic
       and lost with the rest of the data in flight.
     - Bench run ``reset_sweep`` (each reset in each cycle of a transfer on
       every port).
   * - R7
     - Counting macros in the utilization gives a 31,340 um2 core in which
       the final revision lands at 52.6%, not 55%; counting standard cells
       over the core less macros gives a 37 um band too short for two lane
       arms around the update unit.
     - high
     - Utilization is standard-cell area over the core less macros and
       halos; the lanes run as a folded chain along the band.
     - Design specification section 7.1; the floorplan check in CI; the
       placement runs.
   * - R8
     - M6 and M8 both run horizontally, so without M7 straps no M8 strap
       reaches the M5 and M6 grid and the cells are unfed.
     - high
     - Vertical M7 straps join M6 and M8, and their signal tracks are
       counted.
     - Grid and IR checks of every whole sign-off run from r06 on (1.01%
       in r11); the floorplan check of grid layers in CI.
   * - R9
     - An SRAM clock pin of 25 fF behind a weak clock gate, after an LVT tree
       and a logic-cell multiplexer, lands at 407 to 504 ps, past the 350 ps
       cap and 80 ps of skew.
     - high
     - Each SRAM has its own ICGx8DC-class gate one level above the
       flip-flop leaves; multiplexer, tree and gates are low threshold.
     - The clock script (insertion and skew at every corner, SRAM pins
       included) on every routed run from r06 on (SRAM pins 215.0 to
       241.5 ps against a 241.5 ps insertion at SS in r11).
   * - R10
     - With 115 ps clock to output, 33 ps setup, 28 ps uncertainty and 5%
       derate a stage has about 715 ps, not 800 ps, and 595 ps after an SRAM
       read; a stage filled to 800 ps loses 50 to 85 ps in layout.
     - medium
     - The plan carries 715 ps and 595 ps as stage budgets.
     - Placed timing at SS, loop stage by stage, with the SLVT share.
   * - S1
     - Nothing ties a bank's contents to a slot: a vector of the next slot
       is admitted with the previous slot's matrix, or a refill overwrites
       the matrix of vectors still waiting in the vector buffer.
     - high
     - Each bank has a state (fillable, filling, readable). Fills are
       numbered in the order of their last beats, a readable bank keeps its
       fill's number, and every vector names the fill that holds its
       matrices. A head vector whose fill is still to come releases the
       readable banks and waits; one whose fill is completed runs if its
       bank holds it and is discarded with ``missing_gram`` if not. Fills
       wait for a fillable bank (interface specification, section 5.1).
     - Bench run ``banks`` (third run of bank 0 uses its second fill with
       different matrices); bench run ``invalid`` (missing bundle, stale
       vectors); the slot cases of section 8 (findings L1 and L2).
   * - S2
     - An asynchronously asserted reset forces READY and VALID low in
       mid-cycle, which neighbours that are still running sample as they
       change, and the AXI4-Lite logic sees the core reset asynchronously.
     - high
     - Assertion is synchronized as well as release; port gating, resets
       and the core reset status seen by the AXI4-Lite side come from that
       clocked reset, and the minimum reset length includes its latency.
     - Bench runs ``reset_sweep`` and ``core_reset``; the timing of the reset
       pins into their synchronizers.
   * - S3
     - A joint reset that holds the divider stops ``axil_clk`` (or runs it
       at the core rate against its constraint when held open), so no reset
       length clears the AXI4-Lite registers, and stale requests survive.
     - high
     - The divider runs on for four edges after the joint reset begins, so
       the AXI4-Lite registers enter reset on an ``axil_clk`` edge and their
       outputs are low for a whole ``axil_clk`` cycle. The clock gate is
       then held open, so ``axil_clk`` runs at the core rate and clears
       them, until four edges after the joint reset ends. The registers
       take the joint reset and its four-stage delay line, paths timed at
       one ``core_clk`` period, so they stay in reset through every edge at
       the core rate, and every edge at which they act or at which a master
       samples an output that they changed is a whole ``axil_clk`` period
       after the one before. The divider then restarts with a fixed phase.
       A one-cycle reset pulse of the divider was not taken, because from
       an unknown start state a pulse cannot be formed in synchronous
       logic.
     - Bench runs ``joint_reset``, ``axil_exit`` and ``axil_entry``
       (findings L3 and L4); the four-state simulation after reset.
   * - S4
     - The scan clock multiplexer gives a rising edge when ``scan_en`` rises
       while ``scan_clk`` is high, so some flip-flops capture again while
       others shift.
     - medium
     - Both ``core_clk`` and ``scan_clk`` are low from before ``scan_en``
       changes until it has settled; stated in the interface specification
       and the integration notes.
     - The clock multiplexer test in CI: no extra edge when ``scan_en``
       changes with both clocks low, and a run with ``scan_clk`` parked
       high that must fail on the extra edge. The scan shift simulation
       follows the same rule.

2 Final revision
================

The final revision changes the architecture, so its plan (design
specification, section 11, and interface specification, section 6.3) was
reviewed in the same way. Findings F1 to F5 are from a first reading of the
plan, and F6 to F12 from a review of the written specification by a reviewer
who had no part in it and read only the requirements and the specification.
Each finding is listed below with its cover.

.. list-table:: Final revision findings
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A previous-estimate store written at the broadcast is overwritten
       before it is read: vector A's x(2)[2] is written in cycle 33 (pair
       start 0), but row 2 of layer 2 needs x(1)[2] in cycle 45, so the
       term is 0 in every layer. A value must live 28 cycles and an entry
       is rewritten every 16.
     - high
     - Each entry is read and rewritten in the same cycle at the row's
       accumulator select stage, from estimate chain tap 2, so every value
       lives exactly 16 cycles.
     - Bench run ``momentum`` (beta at both extremes, every element against
       the model, a store read one layer late fails it); every final run.
   * - F2
     - Clearing the store when a pair starts leaks the previous pair: the
       old pair's layer 5 rows write after the new start, so layer 0 of the
       new pair reads an old final value (beta -1024 and an old 200 give
       +100 LSB where 0 is required).
     - high
     - Nothing is cleared. The change is taken against 0 in layers 0 and 1,
       selected by the row's layer number.
     - Bench run ``momentum`` (back-to-back pairs of different bundles with
       nonzero beta in layers 0 and 1).
   * - F3
     - The weight word reaches a register only at the end of the stage after
       its read, which leaves one stage for a 12 x 11 product, the change and
       the add of x, beside a base stage that already needs most of the
       period.
     - high
     - The word is read one cycle earlier and registered at the macro
       output. The change, the product with x added in its tree, and the
       estimate add each have a stage of their own.
     - Final revision's sign-off, setup at SS; the loop assertion.
   * - F4
     - Every base layout stage after the floorplan reads only the previous
       database, so a final flow that starts from the base grid database
       places and routes the base logic, and equivalence with the final
       synthesis fails.
     - high
     - An entry stage links the final netlist and takes outline, rows,
       tracks, pins, macros, keep-outs, taps and grid from the base grid
       DEF without its netlist.
     - The layout comparison of both routed revisions; the equivalence
       checks of the final revision's sign-off.
   * - F5
     - The floorplan check reads the cell area from the base floorplan's
       settings and holds it to 51% within 1.5 points, so the final fails,
       or reports the base figure.
     - medium
     - Each revision writes its own floorplan settings, and the final is
       held to 55% with the same tolerance.
     - The floorplan check on the final revision's layout.
   * - F6
     - The first row of a pair is addressed in cycle s+9, but the pair's
       tags are loaded with its vectors at the end of s+9, so row 0 reads
       the word of the previous pair's user 0 (wrong mu, knots and beta)
       whenever the two users differ, in every pair.
     - high
     - The tags are registered at the end of s+8 by a register of their
       own, while y keeps its load at the end of s+9.
     - Every final bench run (each fails with the tags loaded with the
       vectors); bench run ``momentum``.
   * - F7
     - The new plan's schedule puts the step product and the estimate add
       in one stage while the loop's stage table lists them apart, so two
       pipelines can be built, and the merged stage had no budget.
     - medium
     - The stage table gives the stages as built (one adder tree), and the
       momentum budget lists the stage from e and v to z.
     - Final revision's sign-off, setup at SS; the loop assertion.
   * - F8
     - The layout comparison passes with another cell name, LEF origin,
       foreign offset, symmetry, site, GDS top cell or Liberty pin list, so
       the integrator could still have to edit the floorplan.
     - medium
     - The comparison also holds the abstract's header, the timing views'
       cell, pins, buses and directions, and the GDS top cell and outline.
       Both revisions' views are named ``mdet``.
     - The layout comparison in the final revision's sign-off and its
       failing inputs in CI (renamed cell, header, obstruction layer, pin
       direction, bus, GDS top cell and outline, moved pin, moved macro).
   * - F9
     - The change in layer 1 is forced to 0, but layer 0 writes the store
       with x = 0, so forcing layer 0 alone gives the same results for every
       input, and a mutant of the condition survives any test.
     - low
     - None. The forcing in layers 0 and 1 is kept as planned, and such a
       mutant is recorded as equivalent with this argument.
     - Mutant record of the final revision.
   * - F10
     - The port budgets of the timing budget do not follow their own
       formulas (430 against 424 ps, 400 against 384 ps, 880 against
       825 ps).
     - low
     - The budgets are recomputed with the same derates.
     - Sign-off's port budgets on both revisions.
   * - F11
     - The floorplan check's tolerance is not stated, and the 55% is taken
       from the 8% estimate, not worked out.
     - low
     - The tolerance (1.5 points) is stated, and the measured utilization
       is reported with the final revision's runs.
     - The floorplan check on the final revision's layout, which reads 53.4%
       in run r13 and fails; the item is listed as open.
   * - F12
     - A pair decided before the write response and started after the
       commit is neither admitted after the response nor running during the
       commit, so the commit rule gives it no outcome.
     - low
     - Every pair admitted before the write response may use the old or the
       new word in each row.
     - Bench runs ``weights_live`` and ``momentum`` (commits between and
       during pairs).

The reviewer also found the middle band and the pin spacing still given
for the first estimate's core height; both now use the frozen outline. Not
checked by the review: the base stage delays, local congestion around the
update unit, and the address path of the weight read.

3 Spare cells and metal fix 1
=============================

The plan for spare cells and the first metal fix of the base revision
(design specification, sections 11.6 and 12, and interface specification,
section 4.5) was reviewed in the same way. Findings E1 to E3 are listed
below with their cover.

.. list-table:: Spare cell and metal fix findings
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every bench case ends its bursts with TLAST, results and their order
       are the same whether an open vector closes at 128 cycles or waits,
       and VERSION is compared under a mask of bits [11:0]. A timer that
       never fires, or fires at 127 or 255 cycles, passes every run, and
       the final revision's bench already has the twelve runs that sign-off
       allows.
     - high
     - Each revision that takes the change gets a bench patch that ends a
       burst without TLAST and bounds when its result leaves, offers
       successors at 127, 128 and 129 counted cycles, holds ``m_det`` back
       past the limit with a pair open, and compares VERSION bits [15:0].
       In the final revision the cases join an existing run.
     - Bench run ``bounded_wait`` of metal fix 1 and the same cases in run
       ``pairing`` of the final revision, on RTL and netlists; ``make
       bounded-wait-fails`` in CI (the fix bench on the base RTL); the
       timer mutant of sign-off's draw and three wrong timers, each caught
       (runs/bounded_wait_bench.rst).
   * - E2
     - With ``m_det_tready`` low for 300 cycles the vector buffer fills as
       lone, A, B, A'. B waits at the port with TREADY low, A' closes 128
       cycles after its acceptance, and after the stall A' and B run as two
       lone vectors in 192 cycles where one pair takes 96, though the
       source did nothing wrong.
     - high
     - Only cycles in which ``s_vec_tready`` is high count, from the open
       vector's acceptance, and the specification states the limit as 128
       such cycles.
     - The stall cases of the same runs, which hold ``m_det`` back for 300
       cycles with the buffer full and fail unless the pair forms and the
       cycles with ``s_vec_tready`` low were skipped.
   * - E3
     - The cluster asked for a MUX2, which the kit does not have, and with
       every input tied, a spare scan flip-flop with SE tied low captures
       its D in shift and breaks its chain, since the chain stage
       reconnects SI only.
     - high
     - AO22 and an inverter stand in for a multiplexer. A spare flip-flop
       has its clock on an ungated ``core_clk`` leaf, SI in a chain and SE
       on ``scan_en``, and only D is tied.
     - ``make spare-check`` on each revision's routed layout (mix, ties,
       clock leaf, SE, chain), its failing case in CI, and the scan shift
       simulation through every chain with the 62 spare flip-flops in
       (runs r22 and r23, and the release run).

The review also checked, and found no fault in, the wait bound with the
array busy (an open newest vector waits at most about 97 cycles), the limit
and a successor in the same cycle, core and AXI4-Lite resets, discards
during a wait, the timer and ``VERSION`` field built from spares (about 8
flip-flops and 30 gates), the spare density at 2% of the cell area, and
hold on the new paths.

4 Speed grade
=============

The plan for the fast grade (design specification, section 13) has review
findings G1 to G4, listed below with their cover and what of each fix was
built.

.. list-table:: Speed grade findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The eight computing loop stages have +28 to +57 ps at 941 ps, about
       470 ps in all, while 833 ps takes 8 x 108 = 864 ps from them, so
       moving work between stages cannot close the loop; a carry-save
       accumulator resolved in the select stage would not fit.
     - high
     - Faster cells, not moved work: the fast grade is synthesized and
       repaired at 833 ps with all three thresholds (SLVT 13.3% of cells,
       limit 35%); no stage was changed and no carry-save accumulator was
       built.
     - The census of the routed final revision at 833 ps by loop stage
       (run r30: every stage -51 to -80 ps); placed timing of the fast
       grade by stage (its place stage's loop record) and routed timing by
       class at sign-off's extraction (run r32: worst loop class +38.2 ps);
       the loop assertion in the locked bench, which sign-off's bench runs
       on the fast RTL and netlists.
   * - G2
     - Port budgets scaled with the period (372, 337 and 833 ps) pass
       ``s_vec_tready`` inside the block while it misses by 25 ps against
       the neighbour's 380 ps.
     - high
     - The locked limits keep 420, 380 and 940 ps; inside the block that
       leaves about 321 ps in and 281 ps out (section 13.1).
     - Sign-off's port budget and slack checks on the fast grade (runs r31
       and r32).
   * - G3
     - The draft census subtracted 108 ps from every endpoint, left out the
       momentum addend stage and proposed a select registered a cycle
       earlier for ``m_det_tready``, which AXI4-Stream does not allow.
     - medium
     - The census times the routed final database with the fast
       constraints, by class. The port structure asked for (``m_det_tready``
       only picking between enables computed from registers, stream
       outputs straight from a register) was not built: after synthesis
       and repair at 833 ps those paths meet the absolute budgets
       (``m_det_tready`` into the det_out entries +51.7 ps), so no path
       called for an RTL change. This part stays open.
     - Census run r30 (momentum addend -76.2 ps, det_out entries -57.2 ps,
       ``s_vec_tready`` -28.4 ps); the bench's back-pressure cases, which
       sign-off's bench runs on the fast RTL (the final revision's RTL)
       and netlists.
   * - G4
     - A planned size of 64,000 cells gave a bar of 96,000, three times the
       design, and the final revision's 53.4% of the rows within 1.5 points
       would not hold the fast grade.
     - medium
     - Every limits file plans 42,700 cells (bar 64,050); the fast grade's
       utilization is planned from its own netlist, 55.0% (section 13.3),
       and congestion was judged at global route.
     - Sign-off's size check on all four configurations; the floorplan
       check of the fast grade at 55.0% within 1.5 points (own checks of
       the fast grade).

The review also checked, and found no fault in, the budget arithmetic, the
AXI4-Lite and ``core_clk`` to ``axil_clk`` paths, the weight address into
the macros, scan shift at 10 ns, reset lengths in cycles, the bench's period
argument, patch selection by explicit lists, IR drop at 3.4 mW per SRAM
(about 1.5% expected; the first fast layout gave 2.08% on one weak rail,
section 13.3) and the SLVT headroom.

5 Wide-memory derivative
========================

The plan for the derivative (design specification, section 14) has review
findings H1 to H5, listed below with their cover and what of each fix was
built.

.. list-table:: Derivative findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The draft gave about 9,900 um2 of rows and 49% utilization, counting
       the band, channels and east gap with no keep-outs.
     - high
     - Rows counted with the base's keep-out rule (905.4 um2 of keep-outs,
       9,168.2 um2 of rows) and utilization planned from the derivative's
       own netlist: 4,880.5 um2 of synthesized cells, 53.0% (section 14.5).
     - The floorplan check of the derivative (53.2% measured against 53.0%
       within 1.5 points, own checks); congestion at global route (section
       14.7, run r43).
   * - H2
     - The integration notes promised the chip 1.025% and 0.989% of the 2%
       from an early layout while the released base reaches 1.28%, and a
       derivative could take up to 2% and leave the chip's grid over.
     - high
     - The derivative's locked limits hold static IR drop within 1.3% per
       rail; its grid joins every rail to the M5 straps (section 14.6); the
       integration notes give each revision's drop per rail and what is
       left for the chip, from the release runs.
     - Sign-off's IR check on the derivative; the integration notes' IR
       table (``scripts/ir_rails.py`` on each revision's sign-off report);
       ``scripts/rail_vias.py`` on the derivative's grid (every crossing
       joined) and on the base's (fails on the band's top VDD rail, 7 of 32
       stacks).
   * - H3
     - The draft took the odd column from the macro's output a cycle after
       the read, relying on a held output that the kit's model does not
       give on a clock edge with the enable low, and the project's holding
       model would hide it.
     - medium
     - The odd column is taken from the held output only because the
       wrapper's clock gate gives the macro no edge in that cycle
       (section 14.3); assertion ``odd_column_held`` checks the idle bank
       and the pairing; the project's wide model drives unknown outputs
       after an edge with the enable low and writes the whole word.
     - The locked bench on the derivative's RTL and netlists with that
       model (sign-off's bench, coverage and gate-level runs); sign-off's
       equivalence against the derivative's RTL; ``make wide-model-check``,
       where the kit's model and a model that holds its output fail.
   * - H4
     - Each channel mouth passes about 406 nets against the base's 214,
       about 91% of its vertical tracks.
     - medium
     - The write data and far-end pins leave over the macros on M5 to M7,
       of which global routing holds back 20% instead of 25% in the
       derivative (section 14.7).
     - Global route of run r43: no overflow at any mouth, one track over on
       one M6 gcell edge over the far end of the west pair, which stays
       listed; detailed routing with no violation.
   * - H5
     - A Gram macro's clock gate left in the band would drive about 85 um
       of wire, adding 37 to 68 ps and a slew of 117 to 215 ps at the
       macro.
     - medium
     - Each Gram macro's clock gate stands beside its clock pin at the
       channel's south end (2.8 to 3.9 um away, section 14.8).
     - The floorplan check of the derivative (each gate within 12 um of its
       pin); sign-off's clock slew check; the own clock report's SRAM clock
       pin spread.

The review also checked, and found no fault in, fill, load and the
interleaved pair cycle by cycle, a fill that ends early, an invalid bundle,
a core reset in mid-fill, a fill and a load in one cycle, bank release,
weight access and scan, the pins past the macro row, the after-read wire,
IR density per macro and hold buffer area in the channels. The derivative
departs from requirement 1's twelve 256 x 64 Gram SRAMs by design.

6 Square-outline derivative
===========================

The plan for the square-outline derivative (design specification, section
15) has review findings J1 to J3, listed below with their cover and what of
each fix was built.

.. list-table:: Square-outline findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - With the weight pair at the band's east end, part 0's two channel
       mouths open on corridors about 7.6 um tall instead of the band, and
       the draft also gave the corridors to the result buffer: about 330
       nets against about 207 tracks, on the cones of the requirement 2
       loop.
     - high
     - The plan's arrangement was built (section 15.3). The result buffer
       stands in the east fields by placement alone; holding its registers
       there by a region pulled them from their logic (-24.8 ps, 10,316
       tracks over) and was dropped. Global routing holds back 15% of M6
       in the square, the north port buffers stand below their pins, and
       the flow stops when the global route ends with overflow (section
       15.6).
     - Global route of run r53: no overflow at the end in either corridor,
       at any mouth or elsewhere; the congestion map of the router's own
       first-round report and the requirement 2 loop and Gram read paths
       at placement (runs/r50_square_derivative.rst); sign-off's slack
       check.
   * - J2
     - The base's pin rule (M6 along the edge, M4 in the band) moves pins
       to the other layer on the square's band; base layers would put east
       M4 pins in front of the weight macro's M4 obstruction; the north
       run has no gap free of SRAM straps.
     - medium
     - Each pin's edge, layer and order are taken from the base by query;
       the east pins split into two runs beside the east fields with the
       M4 run halved between them; the north run keeps the base order over
       x = 85 to 141.8 um, and its nets descend over the macros on M5 and
       M7 from buffers below the pins (section 15.2).
     - Sign-off's frozen check (ports, pin order) against the base;
       ``make square-identity-check`` (ports, pin order per edge and pin
       layers identical to the final revision's) and its failing case
       with two swapped west pins (``make square-identity-check-fails``).
   * - J3
     - A 6 x 6 spare grid at 23.5 um leaves only two clusters (four spare
       flip-flops) within 25 um of the vector input logic, against the
       spare check's eight.
     - medium
     - The grid is derived for the square, and one cluster is added at the
       vector input's median point, which the first placement put at
       (19.9, 92.8) um rather than near (10, 70) um; with the grid points
       over the west macros moved into the band, five clusters (ten spare
       flip-flops) lie within 25 um of it (section 15.8).
     - The spare check of the square (runs/spares_square.txt) and its
       failing case.

The review also checked, and found no fault in, the outline arithmetic,
the row, band, field and pair widths, rows and utilization, the west pins
over the macros, the port budgets, the requirement 2 loop, weight reads to
the update unit, IR density per area, hold buffer area in the channels,
scan shift and resets. The derivative departs from requirement 4's 3:2
outline by design. The review's correction of the clock distances (the
south row's clock pins about 140 um further than the north row's) is used
in section 15.7.

7 Recovery of hold padding and flip-flop thresholds
===================================================

The plan for the recovery of release 1.6 (design specification, section
16) has review findings K1 to K4, listed below with their cover and what of
each fix was built.

.. list-table:: Recovery findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The base runs the same placement, tree, global route, ECO and
       spare stage scripts as the four other revisions. Edited as the
       draft read, they move the base's cells and spare sites, and metal
       fix 1's base layers and its 54 spares no longer match.
     - high
     - Every changed input is selected by ``RECOVERY`` and
       ``SETUP_RECOVERY``, which only the final, fast, wide and square
       builds set; with both empty the stage scripts run the released
       commands. No spare site changed in any revision (section 16.1).
     - The release build (runs r64 to r69, runs/release.rst): the base's
       and metal fix 1's DEF and netlist byte-identical to release 1.5's,
       GDS layers and views compared by ``make release-compare``; the CI
       cases on the base's spares and metal fix 1's map, unchanged.
   * - K2
     - OpenROAD's hold repair has no option to turn padding off; the
       option is the router's own, and written into the stage scripts it
       puts a tool's option outside the tools folder.
     - medium
     - ``tools/tools.mk`` sets ``HOLD_OPTIONS`` (and the final revision's
       ``TREE_REPAIR_OPTIONS``) from the make variables; the stage scripts
       pass the lists on with ``layout_options`` and keep to OpenROAD's
       commands (tools/README.rst, section 3).
     - A reading of flow/ for the router's options (none found: they
       appear in ``tools/`` only); ``recovery.txt`` and the stage logs of
       the four revisions in the release build, and the base's without
       it.
   * - K3
     - The ECO stage ran its round only on a functional-mode miss (hold
       under 5 ps, setup under 0, a slew or load limit missed) and timed
       functional mode only. Without padding a revision can sign off at
       4 to 5 ps, and an AXI4-Lite input at 8 to 12 ps in functional mode
       can read 0 to 4 ps in shift.
     - high
     - The ECO stage of the four revisions runs one session per mode,
       functional then shift, each repairing its mode to 8 ps, and a last
       session records the functional slacks at the end (section 16.3).
       Each session runs its round whatever it reads, which covers the
       6 ps rule: a functional session that read 7.0 ps and kept the
       database signed off at +4.0 ps (run r63), and the round's repairs
       now work on the extracted wires.
     - Sign-off hold at FF in both modes of each of the four revisions,
       at least +5 ps (runs r65, r67 to r69); the ECO logs' lines per
       mode (worst hold before and after, cells added).
   * - K4
     - The floorplan check divides the synthesized cell area by the rows;
       a planned figure from the recovered layouts would sit more than 10
       points from the check's figure and fail it.
     - medium
     - The planned figures and floorplan scripts stay as released; the
       routed share of the rows is reported beside release 1.5's.
     - The floorplan check passing unchanged on the four revisions in
       the release build; the routed row share in the run record of the
       recovery (runs/r63_recovery.rst).

Checked without a fault: the abstract stays identical (written with
occupied layers bloated, not from the cells); the SLVT share; the spare
share; hold does not depend on the fast grade's period.

8 Gram fill numbers and the joint reset
=======================================

Two faults of the RTL that every revision shared were found after release
1.6 and repaired in release 1.7 (run r70). They are listed below with the
repair and its cover. Each test failed on the RTL before the repair and
passes after it.

.. list-table:: Release 1.7 findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A bank was released only by a pair of the other bank admitted
       after a pair of its own. A vector stream that starts on the bank
       filled second (a first slot without users) ran the next bank 0
       pair with slot 0's matrices, and the last vector then waited for
       good: ``s_gram_tready`` stayed low and no sticky bit was set.
     - high
     - Fill numbers (interface specification, section 5.1; design
       specification, section 4.2): the vector names its fill, and a head
       vector whose fill is still to come releases every readable bank.
     - Bench run ``gram_a``: four fills, bank 1 pair first, every vector
       answered with its own slot's matrices.
   * - L2
     - A slot with no vectors, or only discarded ones, between two others
       left its bank readable, so every later slot ran with its bank's
       previous fill and nothing reported it.
     - high
     - As L1; a vector whose completed fill its bank no longer holds is
       discarded with ``missing_gram`` rather than run on another slot's
       matrices.
     - Bench runs ``gram_b`` (six slots, slot 1 with no vector and with two
       discarded ones) and ``gram_variant`` (two fills of bank 0 in a row);
       bench run ``invalid`` (stale vectors).
   * - L3
     - After a joint reset the AXI4-Lite registers left reset while the
       gate still gave ``axil_clk`` edges one ``core_clk`` period apart,
       so a write offered in the first cycle after the reset was taken
       with 941 ps for a path timed at 1882 ps.
     - high
     - The registers take the joint reset and a four-stage delay line of
       it, and stay in reset through the last edge at the core rate
       (design specification, section 5.2; interface specification,
       section 8.2).
     - Bench run ``axil_exit``: pins together and ``axil_rst_n`` first, a
       write offered in the first cycle after the reset and during it,
       with a monitor of every ``axil_clk`` edge at which the slave acts.
   * - L4
     - On entry into a joint reset the registers dropped RVALID, READY and
       BVALID on an edge that the open gate followed one ``core_clk``
       period later, where a master samples them.
     - high
     - The gate opens only from the fifth edge after the joint reset
       begins, after the registers have entered reset on an edge of the
       running divider.
     - Bench run ``axil_entry``: a read answered and held, then both pins
       together and ``core_rst_n`` first.
