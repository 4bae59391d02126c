# Mullion-MDET

Mullion-MDET (`mdet`) is an eight-user projected-gradient MIMO uplink detector for one 20 MHz carrier at 15 kHz spacing, built as one flat ASAP7 block at 1.0625 GHz (941 ps, SS 0.63 V 100 C). Each matched-filter vector runs six unfolded layers of z = x + mu (y - G x), x' = P(z) on an array of eight complex multiply-accumulate lanes and a serial update unit, with its Gram matrix from twelve SRAMs in two slot banks and its learned weights from two more. Two vectors of a bundle share each Gram load, which gives one vector per 48 cycles (22.1 M vectors/s). Two revisions are delivered: the base revision, and the final revision, which adds a learned momentum term as an engineering change on the frozen base floorplan. The ports, words, registers and arithmetic are specified in [doc/interface.rst](doc/interface.rst), and the plan, floorplan, clocking, budgets and the final revision in [doc/plan.rst](doc/plan.rst).

![Routed layout of mdet, base revision of release 1.1 (run r18)](doc/layout.png)

## Status: release 1.1

Release 1.1 holds both revisions with the scan chains stitched again on the clock tree's leaves and a power recovery by threshold voltage on the routed database (runs/r16_scan_restitch.rst). Each revision gives SIGNOFF PASS on its sign-off configuration: the base revision under `signoff/mdet.toml` (layout of run r18, 28 checks passed) and the final revision under `signoff/mdet_final.toml` (layout of run r19, 29 checks passed, its frozen check included), both with `--record`. A `make signoff` from a clean checkout of commit `b5f2dff` rebuilt both revisions to routed layouts byte-identical to r18 and r19, passed both sign-offs with their record checks and every own check, and exited 0 in 70 minutes (runs r20 and r21); sign-off's release bars then passed on both (29 and 30 checks, lock, record and frozen included; runs/signoff_excerpt_1_1.txt). Nothing is pending (`signoff/pending` is empty). Every own check passes on both revisions, the layout comparison finds the two revisions identical in outline, pins, macros, grid, abstract, view interfaces and GDS outline, and each revision is identical in the same respects to its release 1.0 layout (section 6 of the run record). RTL freeze is declared at commit `c02d3c7`, and the outline was derived from that netlist (design specification, section 7.1). The release runs and the commits they come from are given in runs/release.rst.

Release 1.0 against release 1.1, from sign-off's figures of runs r11, r13 (release 1.0, rebuilt byte-identical from its commit `875afa6`), r18 and r19 (release 1.1, sources of commit `b5f2dff`), hold buffers from `make hold-census` and insertion from `make clock-report` on the same layouts:

| Figure | Base 1.0 (r11) | Base 1.1 (r18) | Final 1.0 (r13) | Final 1.1 (r19) |
|---|---|---|---|---|
| Hold buffers on scan inputs | 3,785 | 432 | 1,822 | 349 |
| Hold buffers on functional D, SRAM and logic inputs | 1,428 | 1,680 | 1,098 | 1,626 |
| Hold buffers with more than one kind of endpoint | 25 | 5 | 6 | 3 |
| Hold buffers, all | 5,238 | 2,117 | 2,926 | 1,978 |
| Other buffers on scan connections (hop buffers; scan output port buffers) | 16 (ports) | 146 (130; 16) | 16 (ports) | 157 (141; 16) |
| Placed cells | 37,754 | 34,756 | 37,078 | 36,339 |
| Cell area | 5,685.2 um2 | 5,511.2 um2 | 5,847.9 um2 | 5,810.3 um2 |
| Workload power at TT | 61.356 mW | 61.264 mW | 62.226 mW | 62.054 mW |
| Setup, SS | +33.0 ps | +34.3 ps | +35.4 ps | +32.7 ps |
| Hold, FF (func and shift) | +11.0 ps | +10.8 ps | +6.6 ps | +10.0 ps |
| core_clk insertion, SS | 241.5 ps | 243.2 ps | 247.6 ps | 248.0 ps |
| SLVT share | 8.3% | 8.1% | 12.1% | 7.2% |

The targets of the job are met on both revisions: hold buffers on scan inputs at most a quarter of release 1.0's (432 of at most 946, 349 of at most 455), and placed cells, cell area and power at TT each lower. The other hold buffer classes grew (see Open items).

The table below gives each target of the specification with the figures measured on each revision of release 1.1. Figures marked *own* come from the project's scripts beside sign-off, the rest from sign-off.

| Target | Specification | Base (r18) | Final (r19) | Source |
|---|---|---|---|---|
| Function, every output word against the model | every bench run passes | 11 runs pass, RTL and netlists | 12 runs pass (run `momentum` added), RTL and netlists | sign-off bench, gatesim |
| Throughput | at most 48 cycles a vector | 48 | 48 | bench run `workload` |
| Update loop (requirement 2) | 8 cycles to the broadcast | assertion holds | assertion holds | loop assertion in the RTL |
| Setup, core_clk 941 ps | slack >= 0 | +34.3 ps SS (TT +175.2, FF +241.7) | +32.7 ps SS (TT +189.0, FF +251.1) | sign-off, func |
| Hold, FF | slack >= 0, block margin +5 ps | +10.8 ps func and shift | +10.0 ps func and shift | sign-off |
| core_clk insertion | at most 350 ps | 243.2 ps SS, 154.1 ps FF | 248.0 ps SS, 156.6 ps FF | *own* clock report |
| axil_clk insertion | at most 420 ps | 239.0 ps SS | 239.7 ps SS | *own* clock report |
| Skew | within 80 ps | 25.8 ps core_clk, 2.7 ps axil_clk, SS | 19.9 ps core_clk, 1.6 ps axil_clk, SS | *own* clock report |
| SRAM clock pins | balanced with the flip-flops | 217.4 to 243.2 ps SS | 236.5 to 247.0 ps SS | *own* clock report |
| Port budgets | 420 ps in, 380 ps out; 940 ps AXI4-Lite | met | met | sign-off slack, constrained |
| SLVT share | at most 35% of cells | 8.1% of 34,756 | 7.2% of 36,339 | *own* threshold count |
| Outline | 3:2 at 51% from the base netlist, frozen | 172.962 x 115.290 um core, die 20,568 um2 (at most 20,569) | the same, frozen check passes | sign-off goals, frozen |
| Utilization of the rows | base 51%, final 53.4% (planned from its netlist; the requirements' estimate was near 55%), within 1.5 points | 50.6% | 53.4% | *own* floorplan check |
| Pins and macros identical across revisions and releases | identical | identical to release 1.0 | identical to the base and to release 1.0 | *own* layout comparison |
| Signal routing | M1 to M7 | M2 to M7, 0 router markers | M2 to M7, 0 router markers | sign-off routing |
| Static IR drop | within 2% per rail, SRAM at 3 mW | 0.96% VDD, 0.98% VSS | 1.29% VDD, 0.96% VSS | sign-off ir |
| DRC, LVS | clean | 0 violations; LVS passed | 0 violations; LVS passed | sign-off drc, lvs |
| Scan | 16 chains, shift through each | 1,536 bits through 16 chains of 458 to 459 | 1,536 bits through 16 chains of 485 to 486 | *own* scan shift simulation |
| Four-state reset | no unknown control output | passes | passes | *own* four-state check |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 17 of 20 | 30 of 30 and 17 of 20 | sign-off mutants |
| Size | about 30,000 cells at W = 10, at most 64,000 | 29,839 synthesized | 31,390 synthesized | sign-off size |

The requirements expected the final revision near 55% of the rows, from their estimate of about 8% more logic. The drop as specified adds 5.5% of synthesized cell area, so the specification now plans the final revision at 53.4% of the rows, derived from its own netlist as the base's 51% is (design specification, section 7.1), and the floorplan check holds it there within 1.5 points. No logic is added to reach a size.

LVS traces the metal to the cells' pins, since the kit has no device deck. Of the power at TT, 47.5 mW is in the SRAMs. The SRAMs have a typical timing view only, so every path through a macro, the power and the IR drop are estimates (the macro carries a 10% derate either way).

### Rebuilding release 1.0

Release 1.0 is commit `875afa6` (its sources equal those of `dec7ce1`, where its clean build ran). Rebuild it in a worktree of its own, with its own build folder: `git worktree add ../mdet-1.0 875afa6`, then `make signoff` (or `make gds` and `make final-layout`) inside `../mdet-1.0`. `make release-compare RELEASE_BUILD=../mdet-1.0/build` in this checkout then compares each revision with release 1.0's.

## Open items

- **Other hold buffers grew.** Hold buffers on functional D, SRAM and logic inputs rose from 1,428 to 1,680 (base) and from 1,098 to 1,626 (final), most of the D buffers at the stream input ports. The tree, placement and margins are release 1.0's; no cause was established (runs/r16_scan_restitch.rst, section 3). Total hold buffers still fell by 60% and 32%.
- **Remaining SI buffers.** 306 (base) and 272 (final) neighbour pairs where a chain moves to the next clock leaf still need hold buffers (the derates on the unshared clock path, 11.0 and 9.8 ps), and 22 and 28 buffers sit behind the `scan_in` ports. Ordering consecutive leaves under one parent buffer was not tried.
- **Wire length** rose by 0.5% (base) and 2.3% (final) with the new chains and their buffers.
- **Mutants.** Three control mutants survive in each revision (92, 96 and 109 of the draw), within the bars, and none is proved equivalent. `make mutant-proofs` finds 92 and 109 making Gram reads that the RTL does not make and 96 changing the address of an idle Gram macro, and with idle macro pins left out it finds no answer for 96 in 1,800 s. By reading the RTL none of them changes a port, so no directed test was added (runs/bench_mutants.rst). In the final revision a change of the momentum layer condition from layer 2 to layer 1 would also survive, since layer 0 writes zeros (design review, F9).
- **Equivalence.** Sign-off's RTL check settles 631 of 23,383 compare points of the base and 654 of 24,685 of the final by random simulation only. The CI proof treats unknown values as don't-care.
- **Scan.** The shift simulation checks shift only; capture and pattern generation are not run. Shift hold is repaired through 10 ps of extra axil_clk hold uncertainty in the tree stage; the flow's hold margins were not revisited.
- **Flat chip timing** is not run here; hold inside the block is +10.8 and +10.0 ps at FF.
- **IR drop** is static, fed from the supply pins on M9; no bump map exists yet.

## Test command

```
make test
```

This is what `.ci/run` calls on every landing: the model's self-check, sign-off's function checks (lock, design, bench, coverage and mutants) of both revisions, the flow through global placement with its constraint checks, the equivalence proof of that netlist against the RTL, the early sign-off of the placed DEF, the floorplan checks, the layout comparison's failing cases and the scan clock multiplexer test. `make signoff` rebuilds both revisions from a clean checkout to GDS (the ECO stage included), runs both sign-off configurations and every own check, writes the hand-off views and compares the two revisions; it exits non-zero on any failure.

## Revisions

The final revision is built from the base sources with the patches in `eco/` (momentum RTL, final testbench), applied by `make final-src` to a copy under `build/final/src`. `make final-layout` synthesizes that copy and lays it on the base revision's grid database, taking outline, pins, macros, keep-outs, taps and grid from it, and then runs the base stages in `build/final`. The base sources, testbench and scripts stay as they were, so `make` still rebuilds the base database.

Metal fix 1 of the base revision (the bounded wait and fix number 1 in `VERSION`) is made on the base revision's routed database by `make fix1-layout` in `build/fix1`. It synthesizes the fix sources, finds the differing logic by random simulation against the routed base netlist, maps it onto the spare kinds, lays it on free spare cells within 60 um and routes the changed nets again; no cell is added, removed, moved or resized. `runs/fix1_patch.txt` is its generated record and `runs/fix1_eco.rst` its first run.

## Hand-off

`make handoff` writes each revision's views, the base revision's to `build/handoff/` and the final revision's to `build/final/handoff/`: GDS, abstract LEF, a Liberty timing view for each of SS, TT and FF (each written with only its own corner loaded), the netlist, sign-off's SPEF and the SDC of both modes at each corner, with every port delay written as a number (integration notes, section 3). It then reads each SDC in a fresh timer session and compares its port slacks with the flow's SDC and with sign-off's, which needs sign-off's reports of the same layout (`make signoff` first). Both revisions' SDC matched sign-off within 0.005 ps and the flow's SDC within 1.6 ps. The integration notes say how the final views replace the base views (section 8).

Metal fix 1 changes only metal and vias of the base revision's routed layout. `make fix1-handoff`, which `make handoff` also runs, writes its views to `build/fix1/handoff/` in the same way, from the layout in `build/fix1/flow/`. `make fix1-gds-compare` compares its GDS with the base GDS layer by layer and fails if any layer below M1 differs, and its report lists the metal and via layers that changed. `make fix1-identity-check` compares its views with the base views (integration notes, section 10).

## Tools

The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs the block off. Synthesis, the router, the simulator and the equivalence checker are named, with their versions and the steps that each runs, in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `models/` | behavioural model of the SRAM macro for every simulation |
| `model/` | bit-accurate reference model, its self-check and the case generator |
| `tb/`, `tests/` | top-level testbench, its cases, the scan and four-state checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to GDS and ECO, and the final revision's entry stage |
| `eco/` | patches that make the final revision from the base sources |
| `tools/` | synthesis script and everything that names the tools |
| `scripts/` | floorplan, clock, threshold and CI checks of the project's own |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, design review and integration notes |
| `runs/` | run table and a record of each run that decided something |
