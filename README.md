# Mullion-MDET

Mullion-MDET (`mdet`) is an eight-user projected-gradient MIMO uplink detector for one 20 MHz carrier at 15 kHz spacing, built as one flat ASAP7 block at 1.0625 GHz (941 ps, SS 0.63 V 100 C). Each matched-filter vector runs six unfolded layers of z = x + mu (y - G x), x' = P(z) on an array of eight complex multiply-accumulate lanes and a serial update unit, with its Gram matrix from twelve SRAMs in two slot banks and its learned weights from two more. Two vectors of a bundle share each Gram load, which gives one vector per 48 cycles (22.1 M vectors/s). Six revisions are delivered: the base revision; metal fix 1 of the base revision, a change in metal and vias alone that bounds the wait of a vector for its partner; the final revision, which adds a learned momentum term and the same bounded wait as an engineering change on the frozen base floorplan; the fast grade, the final revision at 1.2 GHz (833 ps, 25.0 M vectors/s) on the same footprint; the wide-memory derivative, the final revision with its Gram store on six 256 x 128 SRAMs instead of twelve 256 x 64, pin-compatible with the others; and the square-outline derivative, the final revision laid out afresh in a square outline of the base's area with the same ports and pin order. The base and final revisions, the fast grade and both derivatives carry clusters of spare cells for later metal fixes. The ports, words, registers and arithmetic are specified in [doc/interface.rst](doc/interface.rst), and the plan, floorplan, clocking, budgets, the final revision, the fast grade and the derivatives in [doc/plan.rst](doc/plan.rst).

![Routed layout of mdet, base revision of release 1.2 (run r24)](doc/layout.png)

![Routed layout of the fast grade (run r32's layout with the rail rows filled, r33)](doc/layout_fast.png)

![Routed layout of the wide-memory derivative, six Gram macros in the south row (run r43)](doc/layout_wide.png)

![Routed layout of the square-outline derivative, two Gram rows and the weight pair at the band's east end (run r53)](doc/layout_square.png)

## Status: release 1.5

Release 1.5 adds the square-outline derivative (revision `square`): the final revision laid out afresh in a square outline for a square slot (design specification, section 15; integration notes, section 14). Its sources are the final revision's, unpatched, and its netlist is the final revision's byte for byte; its function, bench (locked, unchanged), fourteen `fakeram_256x64`, clocks and every budget are the final revision's. Its outline, pin places, macro places, rows, grid, clock tree, scan order and spares are its own, while its ports, pin edges, pin layers and the order of the pins along each edge are the base's (sign-off's frozen check of ports and pin order; `make square-identity-check` against the final revision). It departs by design from the 3:2 outline of requirement 4 of the customer's requirements, as a product variant; the five revisions of release 1.4 keep it and rebuild byte-identical. It is signed off under `signoff/mdet_square.toml` against its locked limits: static IR drop within 1.3% per rail, 3 mW per SRAM, die area at most the base's.

The square's layout (run r53, `make square-layout` at 8 pinned threads) was signed off with `--record` (run r54: SIGNOFF PASS, 29 checks, its record row written to runs/signoff.csv). A `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"` from a clean clone of commit `eb05300` beside the locked files, with an empty build folder (runs r55 to r60), then rebuilt the six revisions: the base, final, fix 1, fast grade and wide-memory derivative layouts byte-identical to release 1.4's and the square's to run r53. Every sign-off in it ran with the release bars: SIGNOFF PASS with record and lock on all six (`signoff/mdet.toml` 29 checks, `signoff/mdet_final.toml` 30, `signoff/mdet_fix1.toml` 30, `signoff/mdet_fast.toml` 30, `signoff/mdet_wide.toml` 30, `signoff/mdet_square.toml` 30; runs/signoff_excerpt_1_5.txt), every own check passed, the views of all six were written with their hand-off SDC checks, the final revision, fix 1, the fast grade and the wide-memory derivative were identical to the base (the derivative but for its rows, macros, keep-outs and grid) and the square identical to the final revision but for its outline, pin places, rows, macros, keep-outs and grid, and the target exited 0 after 143.6 minutes, with a CI run sharing the machine in its first 9 minutes (runs/release.rst). `make release-compare` against release 1.4's clean build found the base and final revisions identical. Later commits change documents, run records, a CI failing case and a net-count target, none of them an input of a layout stage. Nothing is pending (`signoff/pending` is empty).

The final revision (r35, rebuilt unchanged since) against the square (r53, signed off with record in r54), from sign-off's figures, `make clock-report`, the threshold count, the floorplan check and the spare check on the same layouts:

| Figure | Final (r35) | Square (r54) |
|---|---|---|
| Outline and die | 172.962 x 115.290 um core, die 175.122 x 117.450 um (20,568 um2) | 141.210 x 141.210 um core, die 143.370 x 143.370 um (20,555 um2) |
| Pin spans (um along the edge) | west 464 pins over 1.2 to 116.2; east 250 over 1.4 to 116.1; north 144 over 87.6 to 156.1 | west 1.2 to 142.2 (M4 run 44.6 to 98.7); east 1.3 to 49.2 and 94.4 to 142.1; north 85.0 to 141.8 |
| Rows and utilization (planned from the netlist) | 9,051.3 um2, 53.4% | 8,959.7 um2, 54.0% (53.9% measured) |
| Synthesized cells | 31,402 | 31,402 (the same netlist) |
| Placed cells | 38,249 (3,453 hold buffers) | 37,637 (2,850 hold buffers) |
| Cell area | 5,980.3 um2 | 5,944.6 um2 |
| Wire length | 279,321 um | 279,122 um |
| Global route, last overflow | 2 tracks | none (36,923 tracks after the first routes, then 86, 18, 7, 1 and 0) |
| Workload power at TT (SRAMs an estimate) | 62.129 mW | 62.091 mW |
| Leakage at TT | 1.864 mW | 1.857 mW |
| Setup, SS | +28.2 ps | +33.4 ps |
| Hold, FF (func and shift) | +9.8 ps | +10.0 ps |
| Requirement 2 loop, worst stage at placement (ideal clocks, SS) | +39.2 ps (products) | +41.5 ps (product sum) |
| core_clk insertion, SS | 243.4 ps | 235.8 ps |
| core_clk skew, SS | 26.7 ps | 23.5 ps |
| SRAM clock pins, SS | 220.9 to 243.4 ps (22.5 ps spread) | 221.7 to 233.8 ps (12.1 ps spread) |
| SLVT and LVT shares of cells | 7.9%, 20.0% | 7.7%, 16.7% |
| Static IR drop, VDD and VSS (3 mW per SRAM) | 0.88%, 0.95% | 1.16%, 1.10% (limit 1.3%) |
| Spare cells | 1,023 cells, 111.6 um2 (1.87%), 31 clusters, farthest cell 19.0 um | 1,089 cells, 118.8 um2 (2.00%), 33 clusters, farthest cell 19.5 um |

The square is the same netlist on a new floorplan, so its power and leakage are the final revision's within 0.1%; it places 603 fewer hold buffers, with the SRAM clock pins spread over 12.1 ps instead of 22.5 ps, and its wire length is within 0.1%. Its IR drop is higher than the final revision's but within its 1.3%; the grid has the base's pitches on a narrower die, so seven M9 straps of each net feed rails 141 um long where the base has eight straps over 115 um, which is the likely cause (not analysed further). Every rail of its grid meets the M5 straps (`make square-rail-check`), and each of its fourteen SRAM clock gates stands 2.1 to 5.5 um from its clock pin.

How the square closed (runs/r50_square_derivative.rst): the first layout (r50) met timing at placement (+23.8 ps) and in detailed routing, but its global route ended with 1 to 4 tracks over on M6, the only horizontal layer over a macro, at the top of the north part 0 channel, where the AXI4-Lite pins' nets ran along the die margin into the channel. Of the trials on that tree (r51), holding back less of M6 alone moved the overflow from gcell to gcell, and holding the result buffer's registers in the east fields pulled them from their logic and was dropped; each north port's buffer on the first row straight below its pin, with 15% of M6 held back in the square, ended the global route clean (r52). That layout failed shift-mode hold at sign-off (-36 ps at SS), since it had also moved the `scan_clk` port's buffer 43 um from the clock multiplexer; the clock ports' buffers are now left where placement puts them (r53). The square's flow stops when its global route ends with overflow, and its congestion map is drawn from the router's own report (runs/r53_groute_congestion.png).

### Release 1.4

Release 1.4 added the wide-memory derivative (revision `wide`): the final revision with its Gram store on six `fakeram_256x128` macros, three in each bank, in place of twelve `fakeram_256x64`, and the weight store on its two `fakeram_256x64` (design specification, section 14; integration notes, section 13). It departs by design from the Gram store of twelve 256 x 64 SRAMs in requirement 1 of the customer's requirements, as a product variant; the four revisions of release 1.3 keep it and are unchanged. Its function, bench (locked, unchanged), latency, clocks and budgets are the final revision's; its outline, ports, pin shapes and places, pin order, abstract pins and view interfaces are the base's (`make wide-identity-check`), while its macros, rows, keep-outs and grid are its own. It is signed off under `signoff/mdet_wide.toml` against its locked limits, which hold static IR drop within 1.3% per rail with 6 mW per wide macro.

A `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"` from a clean clone of commit `010f20a` beside the locked files, with an empty build folder (runs r45 to r49), rebuilt the five revisions: the base, final, fix 1 and fast grade layouts byte-identical to release 1.3's and the derivative's to run r43. Every sign-off in it ran with the release bars, so the release runs were part of the rebuild and none overlapped it: SIGNOFF PASS with record and lock on all five (`signoff/mdet.toml` 29 checks, `signoff/mdet_final.toml` 30, `signoff/mdet_fix1.toml` 30, `signoff/mdet_fast.toml` 30, `signoff/mdet_wide.toml` 30; runs/signoff_excerpt_1_4.txt), every own check passed, the views of all five were written with their hand-off SDC checks, the final revision, fix 1 and the fast grade were identical to the base and the derivative identical but for its rows, macros, keep-outs and grid, and it exited 0 after 132.6 minutes (runs/release.rst). `make release-compare` against release 1.3's clean build found the base and final revisions identical. Later commits change only documents, run records and two targets that draw the run record's congestion picture and Gram path table. Nothing is pending (`signoff/pending` is empty).

The final revision (release 1.2's layout, r25, rebuilt in r35) against the derivative (r43, signed off with record in r44), from sign-off's figures, `make clock-report`, the threshold count, the floorplan check and the spare check on the same layouts:

| Figure | Final (r35) | Derivative (r44) |
|---|---|---|
| SRAM macros and SRAM clock pins | 14 fakeram_256x64, 14 pins | 6 fakeram_256x128 and 2 fakeram_256x64, 8 pins |
| Synthesized cells | 31,402 | 31,755 |
| Placed cells | 38,249 | 38,293 |
| Cell area | 5,980.3 um2 | 6,010.6 um2 |
| Rows and utilization (planned from the netlist) | 9,051.3 um2, 53.4% | 9,168.2 um2, 53.0% (53.2% measured) |
| Global route, last overflow | 2 tracks | 1 track on one M6 gcell edge over the west pair's far end, none at a channel mouth |
| Workload power at TT (SRAMs an estimate) | 62.129 mW (SRAMs 47.50) | 60.999 mW (SRAMs 46.24) |
| Leakage at TT | 1.864 mW | 1.084 mW |
| Setup, SS | +28.2 ps | +37.3 ps |
| Hold, FF (func and shift) | +9.8 ps | +11.0 ps func, +9.8 ps shift |
| core_clk insertion, SS | 243.4 ps | 238.3 ps |
| core_clk skew, SS | 26.7 ps | 20.9 ps |
| SRAM clock pins, SS | 220.9 to 243.4 ps (22.5 ps spread) | 226.6 to 238.3 ps (11.7 ps spread) |
| SLVT and LVT shares of cells | 7.9%, 20.0% | 7.8%, 17.5% |
| Static IR drop, VDD and VSS | 0.88%, 0.95% (3 mW per SRAM) | 0.98%, 0.95% (6 mW per wide macro, 3 mW per narrow) |
| Spare cells | 1,023 cells, 111.6 um2 (1.87%), 31 clusters | 957 cells, 104.4 um2 (1.74%), 29 clusters, farthest cell 19.0 um |

The kit's timing views give both macros the same energy per access and the same leakage (128.9 uW), so the derivative's lower SRAM power and leakage come from six fewer instances in those views, not from a measured difference. The derivative takes the odd column of each pair from the held output of the even column's read, which the macro's own clock gate keeps by giving the macro no edge in that cycle, so it needs no column register (design specification, section 14.3; assertion `odd_column_held`). Its grid joins every rail to the M5 straps (`scripts/rail_vias.py`; the base grid's middle band has a VDD rail with 7 of 32 stacks), and each Gram macro's clock gate stands within 4 um of its clock pin.

How the derivative closed (runs/r38_wide_derivative.rst): the first grid left the top VDD rail of the east band joined at 4 of 7 straps, so the SRAM grid now reaches half the keep-out past each macro (r39); M6, the only horizontal layer over a macro, overflowed by 6 tracks over the west pair's far end, so global routing holds back 20% of M5 to M7 instead of 25% in the derivative (r40); timing repair took the buffers off four ports and one chain started at its pin unbuffered, so the port nets are held from global placement and each scan input gets a buffer (r41, r43). The GDS stage had passed without writing a GDS (KLayout's exit code ignores the script's exit); it now fails without one.

### Release 1.3

Release 1.3 added the fast grade, the final revision at 1.2 GHz (833 ps, `axil_clk` 1,666 ps) on the same footprint, signed off under `signoff/mdet_fast.toml` against the locked limits of the fast grade (design specification, section 13; integration notes, section 12). A `make signoff` from a clean clone of commit `5f02905` (runs r34 to r37) rebuilt the four revisions and gave SIGNOFF PASS on all four; it took 151 minutes with the release runs sharing the machine, and a later rebuild of the landed head with nothing else running took 153 minutes, so the overlap did not lengthen it. Sign-off's release bars then passed on all four (runs/signoff_excerpt_1_3.txt).

The final revision of release 1.2 against the fast grade, from sign-off's figures (r25 and r33), `make clock-report`, the threshold count and the spare check on the same layouts:

| Figure | Final 1.2 (r25) | Fast grade (r33) |
|---|---|---|
| Period, core_clk / axil_clk | 941 / 1,882 ps | 833 / 1,666 ps |
| Vectors per second (48 cycles a vector) | 22.1 M | 25.0 M |
| Synthesized cells | 31,402 | 32,646 |
| Placed cells | 38,249 | 39,259 |
| Cell area | 5,980.3 um2 | 6,124.6 um2 |
| Utilization of the rows (planned from the netlist) | 53.4% | 55.0% |
| Workload power at TT | 62.129 mW | 71.090 mW |
| Leakage at TT | 1.864 mW | 1.881 mW |
| Setup, SS | +28.2 ps | +29.8 ps |
| Hold, FF (func and shift) | +9.8 ps | +10.0 ps |
| core_clk insertion, SS | 243.4 ps | 245.9 ps |
| core_clk skew, SS | 26.7 ps | 33.5 ps |
| axil_clk insertion, SS | 228.9 ps | 227.9 ps |
| SLVT share of cells | 7.9% | 13.3% |
| LVT share of cells | 20.0% | 19.4% |
| Spare cells | 1,023 cells, 111.6 um2 (1.87%) | 1,023 cells, 111.6 um2 (1.82%), farthest cell 18.8 um |
| Static IR drop, worse rail | 0.95% at 3.0 mW per SRAM | 1.16% at 3.4 mW per SRAM |

How the fast grade closed (design specification, section 13; runs/r30_fast_census.rst): timed with the fast constraints, the routed final revision missed 833 ps on 1,205 endpoints, every loop stage by 51 to 80 ps, so no work was moved between stages; the final revision's RTL was synthesized and repaired at 833 ps with all three thresholds, which closed every class (SLVT 13.3%, limit 35%; run r31). The first fast layout failed IR at 2.08% on the middle band's top VDD rail, which the frozen grid feeds through only 7 via stacks; the fast grade keeps logic off the rows on that rail and fills them at the end (1.16%, run r32). No RTL was changed: the port structure of review finding G3 (TREADY picking between enables computed from registers, stream outputs straight from a register) was not built, since the paths met the absolute port budgets.

### Release 1.2

Release 1.2 adds 31 clusters of spare cells to the base and final revisions (design specification, section 11.6; runs/r22_spares.rst) and proves them with metal fix 1 of the base revision, laid on the spares of the routed base database (design specification, section 12; runs/fix1_eco.rst). The final revision takes the bounded wait in its RTL. Each revision gives SIGNOFF PASS on its own configuration with `--record`: the base revision under `signoff/mdet.toml` (run r24, 28 checks passed), the final revision under `signoff/mdet_final.toml` (run r25, 29 checks, its frozen check against the base included) and metal fix 1 under `signoff/mdet_fix1.toml` (run r26, 29 checks, its frozen check with base layers included). A `make signoff` from a clean checkout of commit `a1dd670` rebuilt the three revisions to routed layouts byte-identical to r24, r25 and r26, passed the three sign-offs with their record checks (29, 30 and 30 checks, lock included) and every own check, wrote the views of all three, found the final revision's and fix 1's layouts and views identical to the base's and fix 1's GDS identical below M1, and exited 0 (runs r27 to r29). Sign-off's release bars then passed on all three (29, 30 and 30 checks; runs/signoff_excerpt_1_2.txt), and `make release-compare` found the base and final revisions identical to release 1.1's in outline, pins, macros, grid, abstract, view interfaces and GDS outline (release 1.1 rebuilt from its commit in a worktree of its own). Nothing is pending (`signoff/pending` is empty). The release runs and the commits that they come from are given in runs/release.rst.

Release 1.1 against release 1.2, from sign-off's figures of runs r18 and r19 (release 1.1) and r24 and r25 (release 1.2), with insertion from `make clock-report` on the same layouts:

| Figure | Base 1.1 (r18) | Base 1.2 (r24) | Final 1.1 (r19) | Final 1.2 (r25) |
|---|---|---|---|---|
| Placed cells | 34,756 | 35,967 | 36,339 | 38,249 |
| Cell area | 5,511.2 um2 | 5,629.9 um2 | 5,810.3 um2 | 5,980.3 um2 |
| Workload power at TT | 61.264 mW | 61.421 mW | 62.054 mW | 62.129 mW |
| Setup, SS | +34.3 ps | +37.3 ps | +32.7 ps | +28.2 ps |
| Hold, FF (func and shift) | +10.8 ps | +10.0 ps | +10.0 ps | +9.8 ps |
| core_clk insertion, SS | 243.2 ps | 249.9 ps | 248.0 ps | 243.4 ps |
| Spare cells | none | 1,023 cells, 111.6 um2 (1.98%) | none | 1,023 cells, 111.6 um2 (1.87%) |

The spares take 1.98% and 1.87% of the standard-cell area, and every standard cell lies within 19.0 um of a cluster (at most 25 um; `make spare-check`, runs/spares_base.txt and runs/spares_final.txt). The final revision also holds the bounded wait (seven flip-flops and their logic), so its growth is not the spares' alone.

Metal fix 1 (run r26), from sign-off's figures, the patch record (runs/fix1_patch.txt) and the layer comparison (integration notes, section 10.2):

| Figure | Metal fix 1 (r26) |
|---|---|
| Sign-off | SIGNOFF PASS, 29 checks, with record |
| Frozen against the base (ports, base layers, pins, pin order, outline) | cells added 0, removed 0, moved 0, resized 0; 73 nets rerouted |
| Equivalence | the fixed layout against the synthesized fix RTL, passes |
| Setup, SS | +24.2 ps (func), +869.7 ps (shift) |
| Hold, FF (func and shift) | +10.0 ps |
| Workload power at TT | 61.423 mW |
| Throughput | 48 cycles a vector |
| Spares used | 54: 7 flip-flops, 16 NOR2, 12 INV, 8 NAND2, 3 OAI21, 3 XNOR2, 2 AO22, 2 BUF, 1 AOI21 |
| Longest connection added | 48.6 um (reach 60 um) |
| Masks changed | 12: M2 to M7 and V1 to V6; every layer below M1, M1 and M8, M9 identical |
| Hold mended | no spare buffer needed |

The table below gives each target of the specification with the figures measured on each revision of release 1.2, on the fast grade of release 1.3, on the wide-memory derivative of release 1.4 and on the square-outline derivative of release 1.5. Figures marked *own* come from the project's scripts beside sign-off, the rest from sign-off.

| Target | Specification | Base (r24) | Final (r25) | Metal fix 1 (r26) | Fast grade (r33) | Wide-memory derivative (r44) | Square (r54) | Source |
|---|---|---|---|---|---|---|---|---|
| Function, every output word against the model | every bench run passes | 11 runs pass, RTL and netlists | 12 runs pass (bounded wait in run `pairing`) | 12 runs pass (run `bounded_wait` added) | 12 runs pass (the final revision's bench, at 833 ps) | 12 runs pass (the final revision's bench, unchanged), RTL and netlists | 12 runs pass (the final revision's bench, unchanged), RTL and netlists | sign-off bench, gatesim |
| Throughput | at most 48 cycles a vector | 48 | 48 | 48 | 48 (25.0 M vectors/s at 833 ps) | 48 | 48 | bench run `workload` |
| Update loop (requirement 2) | 8 cycles to the broadcast | assertion holds | assertion holds | assertion holds | assertion holds | assertion holds | assertion holds | loop assertion in the RTL |
| Setup, core_clk 941 ps (fast grade 833 ps) | slack >= 0 | +37.3 ps SS (TT +183.8, FF +249.4) | +28.2 ps SS (TT +174.9, FF +246.3) | +24.2 ps SS (TT +175.4, FF +244.8) | at 833 ps: +29.8 ps SS (TT +136.0, FF +188.4) | +37.3 ps SS (TT +175.8, FF +243.0) | +33.4 ps SS (TT +174.0, FF +241.8) | sign-off, func |
| Hold, FF | slack >= 0, block margin +5 ps | +10.0 ps func and shift | +9.8 ps func and shift | +10.0 ps func and shift | +10.0 ps func and shift | +11.0 ps func, +9.8 ps shift | +10.0 ps func and shift | sign-off |
| core_clk insertion | at most 350 ps | 249.9 ps SS, 163.6 ps FF | 243.4 ps SS, 151.4 ps FF | 249.7 ps SS | 245.9 ps SS, 159.2 ps FF | 238.3 ps SS, 153.3 ps FF | 235.8 ps SS, 153.5 ps FF | *own* clock report |
| axil_clk insertion | at most 420 ps | 244.3 ps SS | 228.9 ps SS | 244.0 ps SS | 227.9 ps SS | 237.8 ps SS | 233.8 ps SS | *own* clock report |
| Skew | within 80 ps | 26.6 ps core_clk, 2.9 ps axil_clk, SS | 26.7 ps core_clk, 1.9 ps axil_clk, SS | 26.1 ps core_clk, 2.9 ps axil_clk, SS | 33.5 ps core_clk, 3.2 ps axil_clk, SS | 20.9 ps core_clk, 2.6 ps axil_clk, SS | 23.5 ps core_clk, 13.0 ps axil_clk, SS | *own* clock report |
| SRAM clock pins | balanced with the flip-flops | 226.5 to 249.8 ps SS | 220.9 to 243.4 ps SS | 226.3 to 249.5 ps SS | 225.7 to 245.9 ps SS | 226.6 to 238.3 ps SS, 8 pins | 221.7 to 233.8 ps SS, 14 pins | *own* clock report |
| Port budgets | 420 ps in, 380 ps out; 940 ps AXI4-Lite | met | met | met | met, not scaled with the period | met | met | sign-off slack, constrained |
| SLVT share | at most 35% of cells | 8.3% of 35,967 | 7.9% of 38,249 | 8.3% of 35,967 | 13.3% of 39,259 | 7.8% of 38,293 | 7.7% of 37,637 | *own* threshold count |
| Outline | 3:2 at 51% from the base netlist, frozen | 172.962 x 115.290 um core, die 20,568 um2 (at most 20,569) | the same, frozen check passes | the same, frozen check passes | the same, frozen check passes | the same, frozen check passes | 141.210 x 141.210 um core, die 20,555 um2 (at most 20,569); square by design, frozen check of ports and pin order passes | sign-off goals, frozen |
| Utilization of the rows | base 51%, final 53.4% and fast grade 55.0% (each planned from its netlist; the requirements' estimate for the final revision was near 55%), within 1.5 points | 50.6% | 53.4% | 50.6% (the base floorplan) | 55.0% (planned from its netlist) | 53.2% (planned 53.0% from its netlist and rows) | 53.9% (planned 54.0% from its netlist and rows) | *own* floorplan check |
| Spare cells | about 2% of the standard-cell area, every cell within 25 um of a cluster | 1.98%, 18.9 um | 1.87%, 19.0 um | 54 of 1,023 used | 1.82%, 18.8 um | 1.74%, 19.0 um | 2.00%, 19.5 um | *own* spare check, patch record |
| Metal-only change | cells unchanged, layers below M1 identical | | | 0 cells added, removed, moved or resized; below M1 identical |  | |  | sign-off frozen, *own* layer comparison |
| Pins and macros identical across revisions and releases | identical | identical to release 1.1 | identical to the base and to release 1.1 | identical to the base | identical to the base | pins, pin order, abstract pins and view interfaces identical to the base; macros, rows, keep-outs and grid changed by design | ports, pin edges, layers and order, macro set and view interfaces identical to the final revision; outline, pin places, rows, macros, keep-outs and grid changed by design | *own* layout comparison |
| Signal routing | M1 to M7 | M2 to M7, 0 router markers | M2 to M7, 0 router markers | M2 to M7, 0 router markers | M2 to M7, 0 router markers | M2 to M7, 0 router markers | M2 to M7, 0 router markers | sign-off routing |
| Static IR drop | within 2% per rail, SRAM at 3 mW (fast grade 3.4 mW); derivatives within 1.3% per rail, wide macro at 6 mW | 1.28% worst rail | 0.95% worst rail | 1.28% worst rail | 1.16% worst rail at 3.4 mW per SRAM | 0.98% worst rail, within its 1.3%, 6 mW per wide macro | 1.16% worst rail, within its 1.3% | sign-off ir |
| DRC, LVS | clean | 0 violations; LVS passed | 0 violations; LVS passed | 0 violations; LVS passed | 0 violations; LVS passed | 0 violations; LVS passed | 0 violations; LVS passed | sign-off drc, lvs |
| Scan | 16 chains, shift through each | 1,536 bits through 16 chains of 462 to 463 | 1,536 bits through 16 chains of 489 to 490 | 1,536 bits through 16 chains of 462 to 463 | 1,536 bits through 16 chains of 489 to 490 | 1,536 bits through 16 chains of 501 to 502 | 1,536 bits through 16 chains of 490 to 491 | *own* scan shift simulation |
| Four-state reset | no unknown control output | passes | passes | passes | passes | passes | passes | *own* four-state check |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 17 of 20 | 30 of 30 and 17 of 20 | 30 of 30 and 17 of 20 | 30 of 30 and 17 of 20 | 30 of 30 and 17 of 20 | 30 of 30 and 17 of 20 | sign-off mutants |
| Size | about 30,000 cells at W = 10, at most 64,050 (1.5 times the planned 42,700) | 29,839 synthesized | 31,402 synthesized | 29,407 synthesized (fix RTL) | 32,646 synthesized | 31,755 synthesized | 31,402 synthesized (the final revision's netlist) | sign-off size |

The requirements expected the final revision near 55% of the rows, from their estimate of about 8% more logic. The drop as specified adds 5.5% of synthesized cell area, so the specification plans the final revision at 53.4% of the rows, derived from its own netlist as the base's 51% is (design specification, section 7.1), and the floorplan check holds it there within 1.5 points. No logic is added to reach a size; the spare cells are the only cells that serve no function yet, as the requirements ask.

LVS traces the metal to the cells' pins, since the kit has no device deck. Of the power at TT, 47.5 mW is in the SRAMs. The SRAMs have a typical timing view only, so every path through a macro, the power and the IR drop are estimates (the macro carries a 10% derate either way).

### Rebuilding earlier releases

Release 1.4 is commit `bba78b7` (its clean build ran at `010f20a`), release 1.3 is commit `9a099c2` (its clean build ran at `5f02905`), release 1.2's clean build ran at `a1dd670`, release 1.1 is commit `774ea20` (its sources equal those of `b5f2dff`, where its clean build ran), and release 1.0 is commit `875afa6`. Rebuild one in a worktree of its own, with its own build folder: `git worktree add ../mdet-1.1 774ea20`, then `make signoff` inside `../mdet-1.1`. `make release-compare RELEASE_BUILD=../mdet-1.1/build` in this checkout then compares the base and final revisions with that release's.

## Open items

- **Fast grade port structure (review finding G3).** `m_det_tready` still reaches the det_out entries' enables through logic, and `s_vec_tready` and `m_det_tvalid` leave through one gate after two registers. The fast grade meets the absolute port budgets without the change (`m_det_tready` into the entries +51.7 ps at sign-off's extraction), so no path called for it; the structure that the review asked for is not built.
- **Fast grade thresholds.** No region-wide LVT assignment was planned for the lane and update cones: synthesis and repair at 833 ps chose each cell's threshold (SLVT 13.3%, LVT 19.4%), and the release 1.1 threshold recovery ran after them. Leakage at TT rose only from 1.864 to 1.881 mW.
- **Weak rail in the base grid.** The middle band's top VDD rail is joined to the M5 straps by only 7 of 32 via stacks (`scripts/rail_vias.py` fails on the base grid for that rail). The fast grade keeps logic off its rows; the base and final revisions (1.28% and 0.88% on VDD) still place cells there, and the grid, frozen since release 1.0, was not changed. The derivative's redrawn grid joins every rail.
- **Global route overflow in the released revisions.** The fast grade's global route ends with 7 overflowing tracks on 7 gcell edges (final revision 2, base 15), and the wide-memory derivative's with 1 track on one M6 gcell edge over the far end of the west macro pair (27.4 to 29.6 um, 4.6 to 6.8 um), none at a channel mouth; detailed routing then reports 0 violations in each. Their layouts are released and were not changed; only the square's flow stops on overflow, and its global route ends with none. The wide-memory derivative's congestion picture (runs/r43_groute_congestion.png) comes from OpenROAD's own global route of the same tree, not from the flow's router, as its run record says; the square's is drawn from the flow's router's own report.
- **Square's lane order.** The plan drew the lanes unfolded along the band in part order; the placer put lanes 5 to 7 west and 0 to 2 east but not in one row (lane 3 and lane 0 run down south channels), and no region forced the plan's order, since every requirement 2 loop stage met at placement (worst +41.5 ps). The plan's 70 um broadcast is therefore not the layout's.
- **Square's north pins.** The north port buffers stand on the first row below their pins, so the buffers of the pins over the north part 0 pair's west macro sit in the north corridor and their AXI4-Lite nets come back up to the registers in the channel (slack on those paths is large). The result buffer stands in the east fields by placement alone; a region that held its registers there failed (runs/r50_square_derivative.rst).
- **Square's IR drop.** 1.16% on VDD and 1.10% on VSS against 0.88% and 0.95% in the final revision, within the square's 1.3%; the fewer and longer M9 straps are the likely cause, not analysed further.
- **Square's spare cluster at the vector input.** The plan's estimate of the vector input's median (near 10, 70 um) was off; the placement put it at (20.0, 92.7) um, where the grid alone gave four clusters, and the added cluster makes five. The cluster's place follows the placement, so a later placement moves it with the logic.
- **Final revision hold buffers.** Release 1.2's final revision has 2,500 flow hold buffers against 1,978 in release 1.1 (runs/r30_fast_census.rst): 135 more on scan inputs, from the 62 spare flip-flops in the chains, and the rest on functional D pins fed from the stream input ports (Gram fill +125, det_out +104, vector buffer +60, Gram store +45) and from logic. Why the port-fed classes grew is not established. The final revision's setup fell from +32.7 to +28.2 ps in release 1.2, likewise without an established cause.
- **Derivative's port buffers.** Timing repair had taken the buffers off four ports and one scan chain started at its pin; the derivative holds its port nets from global placement and buffers each scan input. The released revisions keep their flow unchanged: their scan inputs start their chains as before, and a restitch rule that also takes a scan input buffer sized to a hold buffer is applied to the derivative only, because it changed the base layout.
- **Start-up of the Gram store assertions.** `odd_column_held` waits three cycles out of reset, since Verilator's random start state gives arbitrary history in the first cycles; `fill_meets_load` has no such wait and has not failed at start-up in any run.
- **Wide macro model in two states.** Verilator turns the model's unknown output into a random value, so a design leaning on a held output is caught by the four-state runs (the model self-test and the four-state checks), not by sign-off's two-state bench.
- **Derivative utilization.** The plan estimated about 53.5% with a 192-bit column register; the derivative takes the odd column from the held output, so it is planned at 53.0% from its own netlist.
- **Repeated code.** Against release 1.3 the duplicate finder listed five places, left as they are: the two SRAM models share their structure, the two floorplan scripts' macro loops share their weight branch, the derivative's layout comparison target repeats the fast grade's, the floorplan check's macro checks of the base and the derivative share a loop, and the CI script counts side-by-side steps as it counts the others. Against release 1.4 it lists five more: the square's floorplan script repeats the base's Gram row loop and the wide-memory derivative's weight lines (the base's script, frozen with its layout, was not changed to share them), the square's place, route and layout targets repeat the fast grade's in shape, the floorplan check's square reading repeats the shape of its LEF reading, and the congestion picture's outline set-up repeats the unit picture's in shape.
- **Spares near the vector input.** The four clusters within 25 um of the vector input logic hold exactly the eight flip-flops that metal fix 1 needed; its patch reached clusters up to 48.6 um away. A larger fix there would need spares 30 to 60 um away.
- **Metal fix 1's method.** The differing logic is found by random simulation (65,536 patterns) and proved only by sign-off's equivalence check of the fixed layout. The mapping scales the routed base's times by 6, a ratio read off this layout's first routed trials. The patch's hold mending by spare buffers ran only outside the committed flow (five buffers with the floor at 12 ps), and the message for "no free buffer for hold" has no failing test. Spares used by the fix are not held to the spare record by the spare check on fix 1; sign-off's frozen check holds every cell's master and place instead.
- **Bench of the bounded wait.** A discard during a wait, a core reset during a wait and bank 1 are not in the cases. Four hand-made changes of the wait logic pass the bench and are taken as unable to change an output by reasoning only (runs/bounded_wait_bench.rst). In the four-state simulator the loop assertion fails at all lanes while lone pairs run before any pair since power-up has used the B slot, on the base RTL too; Verilator does not show it.
- **Hold buffers** on functional D, SRAM and logic inputs grew in release 1.1 (runs/r16_scan_restitch.rst, section 3); remaining SI buffers sit at leaf-group boundaries and behind `scan_in`. Not revisited.
- **Mutants.** Three control mutants survive in each revision (92, 96 and 109 of the base draw, 110 in fix 1 and the final, 92, 97 and 111 of the wide-memory derivative's draw, 92, 96 and 110 of the square's, all in the sequencer's load control), within the bars, and none is proved equivalent (runs/bench_mutants.rst). In the final revision a change of the momentum layer condition from layer 2 to layer 1 would also survive, since layer 0 writes zeros (design review, F9).
- **Equivalence.** Sign-off's RTL check settles 632 of 23,419 compare points of the base, 656 of 24,749 of the final revision, 655 of 24,747 of the square, 631 of 23,437 of metal fix 1 and 657 of 25,246 of the derivative by random simulation only. The CI proof treats unknown values as don't-care.
- **Scan.** The shift simulation checks shift only; capture and pattern generation are not run. Shift hold is repaired through 10 ps of extra axil_clk hold uncertainty in the tree stage; the flow's hold margins were not revisited.
- **Flat chip timing** is not run here; hold inside the block is +10.0, +9.8, +10.0, +10.0, +9.8 and +10.0 ps at FF (base, final, fix 1, fast grade, wide-memory derivative, square).
- **IR drop** is static, fed from the supply pins on M9; no bump map exists yet. The SRAMs' power, and so their share of the drop, is an estimate from their typical views and the specification's figures per macro.

## Test command

```
make test
```

This is what `.ci/run` calls on every landing: the model's self-check; the fast grade's and the derivative's constraints against what their generator writes, and an edited copy that must fail; the wide macro model's self-test with the kit's model and four spoiled copies that must fail; the layout comparison with the derivative's allowances (a moved macro passes as a change, a moved pin fails) and with the square's (two swapped west pins of the small reference layout fail on their order); the square's sign-off configuration against the final revision's (the same design file, sources, modes, constraints, models, scan and crossings, so the final revision's function checks stand for the square's, which are not run a second time) and a copy naming another design file that must fail; sign-off's function checks (lock, design, bench, coverage and mutants) of the five revisions of release 1.4, side by side with three jobs each; the flow through global placement with its constraint checks, the equivalence proof of that netlist against the RTL, the early sign-off of the placed DEF and the floorplan checks; and the failing inputs of the own checks: the layout comparison's altered layouts and views, the scan clock multiplexer with the clock parked high, the fix 1 bench on the base RTL, the layer comparison on a small generated GDS, and, on the base layout routed to the ECO stage, the spare check on an altered layout and fix 1's patch with no spare flip-flop free; and the rail check, which must fail on the base grid's weak rail and pass on the square's grid, which CI draws from the square's floorplan stage. It passed in a clean clone of commit `d59bee8` in 5.8 minutes (34 checks) with nothing else running, and in a clone of `eb05300` in 8.8 minutes (33 checks; the square's case on the small reference layout came later) beside the start of the release rebuild; later commits change only the README. `make signoff` rebuilds the six revisions from a clean checkout to GDS (the ECO stages and fix 1 included), runs the six sign-off configurations and every own check, writes the hand-off views, compares the final revision, fix 1, the fast grade and the wide-memory derivative with the base and the square with the final revision; it exits non-zero on any failure. `make signoff SIGNOFF_FLAGS=--release` holds every configuration to the release bars in the same pass.

## Revisions

The square-outline derivative is the final revision's sources (`make final-src`, no patch of its own) laid out in `build/square` by `make square-layout` with the final revision's constraints. Its floorplan stage queries the pins from the base revision's routed database of the same build and lays them on a square outline in their base order and layers (`flow/square_floorplan.tcl`), with its own macro rows, weight pair and grid; its own steps in the shared flow scripts run only with `FLOW_GRADE = square`, so the other five revisions build as before. `make square-own-checks` runs its own checks, `make square-identity-check` compares its layout and views with the final revision's (`make square-identity-check-fails` swaps two west pins), `make square-floorplan-check-fails` turns a macro and moves a clock gate, `make square-synth-check` compares its netlist with the final revision's, `make square-rail-check` counts its grid's via stacks, and `make square-congestion-map` and `make square-gram-paths` give the run record's congestion picture and Gram path table.

The wide-memory derivative is the final revision's sources and patches with one more, `eco/50_wide_rtl.patch` (the wide SRAM wrapper with its clock gate and the Gram store's pair fill and load), applied by `make wide-src`, and is built in `build/wide` by `make wide-layout` with the constraints `constraints/mdet_wide_func.sdc` and `constraints/mdet_wide_shift.sdc` (`make wide-sdc`, which adds the wide macro to the SRAM derate). Its floorplan stage queries the outline and pins from the base revision's routed database of the same build, places its own macro row and draws its grid; its own steps in the shared flow scripts run only with `FLOW_GRADE = wide`, so the other four revisions build as before. `models/fakeram_256x128.sv` is the project's model of the wide macro (whole-word write, unknown output after an edge with the enable low). `make wide-own-checks` runs its own checks and `make wide-identity-check` compares its layout and views with the base.

The fast grade is the final revision's sources (`make fast-src`, the same patches and no RTL patch of its own) built at 833 ps in `build/fast` by `make fast-layout`, on the base revision's grid database like the final revision, with the constraints `constraints/mdet_fast_func.sdc` and `constraints/mdet_fast_shift.sdc`, which `scripts/derived_sdc.py` writes from the final revision's (`make fast-sdc`; `make fast-sdc-check` compares). Its own steps in the shared flow scripts run only with `FLOW_GRADE = fast`, which only its build sets, so the other three revisions build as before. `make fast-own-checks` runs its own checks and `make fast-identity-check` compares its layout and views with the base.

The final revision is built from the base sources with the patches in `eco/` (momentum RTL and testbench, bounded-wait RTL and its testbench cases), applied by `make final-src` to a copy under `build/final/src`. `make final-layout` synthesizes that copy and lays it on the base revision's grid database, taking outline, pins, macros, keep-outs, taps and grid from it, and then runs the base stages in `build/final`. The base sources, testbench and scripts stay as they were, so `make` still rebuilds the base database.

Metal fix 1 of the base revision (the bounded wait and fix number 1 in `VERSION`) takes the bounded-wait, fix-number and fix testbench patches (`make fix1-src`) and is made on the base revision's routed database by `make fix1-layout` in `build/fix1`. It synthesizes the fix sources, finds the differing logic by random simulation against the routed base netlist, maps it onto the spare kinds, lays it on free spare cells within 60 um and routes the changed nets again; no cell is added, removed, moved or resized. `runs/fix1_patch.txt` is its generated record and `runs/fix1_eco.rst` its first run.

## Hand-off

`make handoff` writes each revision's views, the base revision's to `build/handoff/`, the final revision's to `build/final/handoff/`, metal fix 1's to `build/fix1/handoff/` the fast grade's to `build/fast/handoff/` (`make fast-handoff` for it alone) the wide-memory derivative's to `build/wide/handoff/` (`make wide-handoff`) and the square's to `build/square/handoff/` (`make square-handoff`): GDS, abstract LEF, a Liberty timing view for each of SS, TT and FF (each written with only its own corner loaded), the netlist, sign-off's SPEF and the SDC of both modes at each corner, with every port delay written as a number (integration notes, section 3). It then reads each SDC in a fresh timer session and compares its port slacks with the flow's SDC and with sign-off's, which needs sign-off's reports of the same layout (`make signoff` first). In the release 1.2 build (runs r27 to r29) the SDC of each of the three revisions matched sign-off within 0.005 ps and the flow's SDC within 1.2 ps. The integration notes say how the final views replace the base views (section 8), what the fast grade changes for the integrator (section 12), what the wide-memory derivative changes (section 13: macros, memory test list, IR share, power), what the square changes (section 14: outline, pin places per edge, supply straps, IR share; its views replace none of the released ones) and, in section 7.4, each revision's IR drop per rail and what is left for the chip. The views of each corner are written in sessions of their own, side by side.

Metal fix 1 changes only metal and vias of the base revision's routed layout. `make fix1-handoff`, which `make handoff` also runs, writes its views to `build/fix1/handoff/` in the same way, from the layout in `build/fix1/flow/`. `make fix1-gds-compare` compares its GDS with the base GDS layer by layer and fails if any layer below M1 differs, and its report lists the metal and via layers that changed. `make fix1-identity-check` compares its views with the base views (integration notes, section 10).

## Tools

The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block off. Synthesis, the router, the simulator and the equivalence checker are named, with their versions and the steps that each runs, in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | behavioural models of the two SRAM macros for every simulation |
| `model/` | bit-accurate reference model, its self-check and the case generator |
| `tb/`, `tests/` | top-level testbench, its cases, the scan and four-state checks |
| `constraints/` | SDC of the modes `func` and `shift`, and the fast grade's and the derivative's, written from them |
| `flow/` | layout stages from floorplan to GDS and ECO, the final revision's entry stage and the derivatives' floorplans |
| `eco/` | patches that make the final revision, metal fix 1 and the derivative from the base sources |
| `tools/` | synthesis script and everything that names the tools |
| `scripts/` | floorplan, clock, threshold and CI checks of the project's own |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, design review and integration notes |
| `runs/` | run table and a record of each run that decided something |
