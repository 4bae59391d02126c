# Mullion-MDET

Mullion-MDET (`mdet`) is an eight-user projected-gradient MIMO uplink detector for one 20 MHz carrier, delivered as one flat hard block in the ASAP7 kit at 1.0625 GHz (941 ps), timed at SS (0.63 V, 100 C). Each matched-filter vector runs six unfolded layers of z = x + mu (y - G x), x' = P(z) on eight complex multiply-accumulate lanes and a serial update unit, with its Gram matrix from twelve 256 x 64 SRAMs and its learned weights from two more, at one vector per 48 cycles (22.1 M vectors/s). The block is 175.1 x 117.5 um (20,568 um2) with 31,651 synthesized cells in the final revision. Six revisions are signed off: the base revision, its metal fix 1, the final revision with a learned momentum term (the one the chip takes), the final revision's 1.2 GHz fast grade, and two derivatives of the final revision, one with a wide-memory Gram store and one in a square outline.

![Routed layout of the final revision, release 1.7 build (run r72), which release 1.8 rebuilt byte for byte (run r81)](doc/layout_final.png)

## Targets

Each target of the specification is given below against the six revisions, as measured in the release 1.8 build (runs r80 to r85), in which five revisions rebuilt release 1.7's layouts byte for byte and the wide derivative was laid out again from its ECO stage (run r79). Rows marked *own* come from the project's scripts.

| Target | Specification | Base r80 | Final r81 | Fix 1 r82 | Fast r83 | Wide r84 | Square r85 | Source |
|---|---|---|---|---|---|---|---|---|
| Function, RTL and netlists | every bench run passes | 11 pass | 12 pass | 12 pass | 12 pass | 12 pass | 12 pass | bench, gatesim |
| Throughput | 48 cycles a vector at most | 48 | 48 | 48 | 48 | 48 | 48 | bench `workload` |
| Requirement 2 loop | 8 cycles to the broadcast | holds | holds | holds | holds | holds | holds | RTL assertion |
| Setup, SS | >= 0 at 941 ps (fast 833 ps) | +38.2 ps | +35.3 ps | +12.6 ps | +35.3 ps | +38.1 ps | +33.0 ps | sign-off |
| Hold, FF, both modes | >= 0, block margin +5 ps | +7.8 ps | +5.7 ps | +7.5 ps | +5.8 ps | +5.5 ps | +5.2 ps | sign-off |
| core_clk insertion, SS | 350 ps at most | 247.1 ps | 242.7 ps | 247.4 ps | 252.4 ps | 237.1 ps | 235.8 ps | *own* clock report |
| axil_clk insertion, SS | 420 ps at most | 235.3 ps | 233.0 ps | 235.5 ps | 241.9 ps | 229.4 ps | 224.9 ps | *own* clock report |
| Skew core_clk / axil_clk, SS | 80 ps at most | 20.6 / 3.4 | 28.4 / 2.8 | 20.5 / 3.3 | 27.5 / 2.6 | 20.9 / 2.6 | 29.5 / 9.8 | *own* clock report |
| SRAM clock pins, SS (ps) | balanced with the flip-flops | 229.4-247.1 | 219.7-242.7 | 229.7-247.4 | 232.8-252.4 | 217.7-235.9 | 213.0-232.3 | *own* clock report |
| Port budgets | 420 ps in, 380 ps out, 940 ps AXI4-Lite | met | met | met | met | met | met | sign-off |
| SLVT share of cells | 35% at most | 10.2% | 10.1% | 10.2% | 17.1% | 7.1% | 8.8% | *own* threshold count |
| Die | 20,569 um2 at most, 3:2 | 20,568 um2 | same | same | same | same | 20,555 um2, square by design | sign-off goals, frozen |
| Rows used (planned) | plan within 1.5 points | 50.3% (51.0) | 53.8% (53.4) | 50.3% (51.0) | 55.2% (55.0) | 54.1% (53.0) | 54.4% (54.0) | *own* floorplan check |
| Spare cells, farthest cell | about 2% of cell area, 25 um | 2.00%, 19.0 um | 1.89%, 19.0 um | 73 of 1,023 used | 1.84%, 18.8 um | 1.74%, 19.0 um | 2.00%, 19.5 um | *own* spare check |
| Metal-only change | no cell changed, below M1 identical |  |  | met |  |  |  | frozen, *own* layer comparison |
| Pins and macros | identical across revisions and releases | = release 1.7 | = base, = 1.7 | = base, = 1.7 | = base, = 1.7 | pins = base, = 1.7 | pin order = final, = 1.7 | *own* layout comparison |
| Signal routing | M1 to M7 | M2-M7 | M2-M7 | M2-M7 | M2-M7 | M2-M7 | M2-M7 | sign-off routing |
| Static IR drop, worse rail | 2% (derivatives 1.3%) | 1.17% | 1.12% | 1.17% | 1.09% | 1.00% | 1.07% | sign-off ir |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Scan, bits per chain | 16 chains shift | 466-467 | 494-495 | 466-467 | 494-495 | 505-506 | 494-495 | *own* scan simulation |
| Four-state reset | no unknown control output | pass | pass | pass | pass | pass | pass | *own* four-state check |
| Coverage, lines and branches | 90% | 100% | 100% | 100% | 100% | 100% | 100% | sign-off coverage |
| Mutants killed | 26 of 30, 14 of 20 | 29, 18 | 30, 19 | 29, 19 | 30, 19 | 30, 19 | 30, 19 | sign-off mutants |
| Synthesized cells | at most 64,050 | 29,337 | 31,651 | 29,266 | 32,875 | 32,333 | 31,651 | sign-off size |
| Workload power, TT | no target | 61.36 mW | 62.32 mW | 61.36 mW | 71.05 mW | 61.10 mW | 62.35 mW | sign-off power |

Hold meets the block margin of +5 ps in every revision. Of the power, 46.2 to 53.6 mW is the SRAMs', an estimate from their typical views. Cell area, placed cells and each release against the one before are in the design specification, sections 17.2 and 18.2, and the release history.

## Status

The block is at release 1.8, commit `0bda381`. It keeps release 1.7's RTL, gives the response bounds of a weight access across a core reset that the RTL meets (interface specification, section 5.2; run r77), checks them with the weight access sweep, which also catches mutant 15 (run r78), and lifts the wide derivative's hold above the block margin (run r79; design specification, section 18). Its clean build ran `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"` in a clean clone of `bb5528e` beside the locked limits, with an empty build folder (runs r80 to r85). It gave SIGNOFF PASS with the release bars on all six configurations (29, 30, 30, 30, 30 and 30 checks), passed every own check, and exited 0 after 153 minutes; `make release-compare` found all six identical to release 1.7's in die, pins, macros, keep-outs, supply shapes, abstract, view interfaces and GDS outline. `signoff/pending` is empty. The figures of this README come from that build, and later commits change documents and run records only, never an input of a layout stage. No ECO script or patch became unneeded: metal fix 1 is made again on the base by its own stages, and the derived revisions' patches in `eco/` apply to the RTL. The revisions are listed below.

| Revision | What it is | Sign-off configuration | Layout target | Build folder | Sign-off (run) | Added |
|---|---|---|---|---|---|---|
| base | the block as first specified | `signoff/mdet.toml` | `make gds` | `build/flow` | PASS, 29 (r80) | 1.0 |
| final | base with momentum and the bounded wait, on the base floorplan | `signoff/mdet_final.toml` | `make final-layout` | `build/final` | PASS, 30 (r81) | 1.0 |
| fix1 | bounded wait in metal and vias of the base | `signoff/mdet_fix1.toml` | `make fix1-layout` | `build/fix1` | PASS, 30 (r82) | 1.2 |
| fast | final at 1.2 GHz (833 ps) | `signoff/mdet_fast.toml` | `make fast-layout` | `build/fast` | PASS, 30 (r83) | 1.3 |
| wide | final with six 256 x 128 Gram SRAMs | `signoff/mdet_wide.toml` | `make wide-layout` | `build/wide` | PASS, 30 (r84) | 1.4 |
| square | final in a square outline of the base's area | `signoff/mdet_square.toml` | `make square-layout` | `build/square` | PASS, 30 (r85) | 1.5 |

## Open items

- Global route of the final revision, fast grade and wide derivative ends with one gcell edge one track over its adjusted capacity, with free tracks and no violation after detailed routing (run r70, section 4).
- Metal fix 1's setup fell to +12.6 ps (release 1.6: +24.2 ps); its patch takes 73 spares, and the bounded wait's counter spans clusters up to 69 um apart (run r70, section 5).
- Mutant 15 of the base and metal fix 1 (read-back clock gate's scan enable inverted) survives sign-off's locked bench; the weight access sweep catches it, and a trial copy of the bench with read-backs during traffic caught it in sign-off but could not be kept (run r78).
- Weight access across a core reset: no bench case times the response; the bounds of the interface specification, section 5.2 (corrected in release 1.8), are checked by the weight access sweep of the RTL units, with one reset per access, and rest on reasoning beyond it (run r77).
- Fill numbers: no bench case wraps the number past 255, reaches the 128-fill window or resets the core while a vector waits for its fill (design specification, section 10.3).
- Fast grade port structure of review finding G3 not built; `m_det_tready` met by +51.7 ps in the release 1.3 analysis (design specification, section 13.3).
- Fast grade thresholds chosen by synthesis and repair, no region-wide LVT plan (design specification, section 13.3).
- Weak VDD rail of the frozen base grid, 7 of 32 via stacks (design specification, section 13.3; integration notes, section 7.4).
- Final revision's tree stage starts at -19.7 ps, behind the row clock gates' late launch (run r63, section 2).
- Square's lanes not unfolded in part order; worst loop stage +41.5 ps at placement in release 1.5 (design specification, section 15.3).
- Square's north port buffers in the north corridor; a result buffer region failed at -24.8 ps (design specification, section 15.6; runs/r50_square_derivative.rst).
- Square's vector input spare cluster at (20.0, 92.7) um, where the plan's estimate was off (design specification, section 15.8).
- Port nets held from global placement in the two derivatives only; scan inputs buffered at the tree stage in the final revision and fast grade (run r63, section 4).
- `loop_to_lane` fails in four-state simulation for lone pairs on vector buffer entries never written (80 failures in the trace); cause known, no valid output or later vector reads the value (run r61).
- Bounded wait bench: one seed, one pair; discard, core reset during a wait and bank 1 not covered (design specification, section 10.3).
- `odd_column_held` waits three cycles out of reset (design specification, section 10.3).
- Wide macro model's unknown output seen only in four-state runs (design specification, section 10.3).
- One or two control mutants survive in each revision, none proved equivalent (design specification, section 10.3).
- Equivalence settles 632 to 657 of 23,619 to 25,447 compare points per revision by random simulation (design specification, section 10.3).
- Metal fix 1's method: 65,536 random patterns in each of two simulations, a timing ratio of 6, hold mending outside the flow (design specification, section 12.4).
- Eight spare flip-flops within 25 um of the vector input (design specification, section 12.4).
- Scan: 1,536 bits shifted through 16 chains; capture and pattern generation not run (integration notes, section 5).
- Flat chip timing not run; hold in the block +5.2 to +7.8 ps, the flow's 8 ps margin read lower at sign-off on port-fed registers and SRAM inputs (integration notes, section 16).
- IR drop static (worst 1.17%), no bump map, SRAM power an estimate (integration notes, section 7.4).
- SRAM typical timing view only, 10% derate (integration notes, section 7.5).
- Repeated code left as it is: ten places (release history, sections 6 and 7), the lone-pair driver's port list (run r61), and the weight access sweep's instance connections, signal declarations and kit cell model list, which follow the block top, the other benches and the bench run script (run r77).

## Test command

```
make test
```

`.ci/run` calls it on every landing. It runs the model's self-check, sign-off's function checks of five revisions, the base flow through global placement with its equivalence proof and early sign-off, the weight access sweep, the failing inputs of every own check and the document check (design specification, section 10.2). It passed in a clean clone of `8057a59` with an empty home folder in 8.7 minutes (39 checks); in a clean clone of `9b3218b` it took 18.7 minutes while the release build ran on the other cores.

## Sign-off, hand-off and tools

`make signoff` rebuilds the six revisions from a clean checkout, runs the six sign-off configurations, every own check and the layout comparisons, and writes the hand-off views; it exits non-zero on any failure (design specification, section 10.1). `SIGNOFF_FLAGS=--release` holds every configuration to the release bars. Only the `signoff` command's SIGNOFF PASS signs the block off; it must be installed.

`make handoff` writes each revision's GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC into its own folder and checks each SDC against sign-off (integration notes, section 15). An earlier release is rebuilt in a worktree of its own (release history, section 1).

Synthesis, the router, the simulator and the equivalence checker are named with their versions in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog of the block, one module per file; models of the two SRAM macros |
| `model/` | bit-accurate reference model, its self-check and the case generator |
| `tb/`, `tests/` | testbench and its cases; scan, four-state and failing-input cases; the weight access sweep (runs r77 and r78) |
| `constraints/` | SDC of the modes `func` and `shift`, and the derived revisions' |
| `flow/`, `eco/` | layout stages from floorplan to GDS and ECO; patches of the derived revisions |
| `scripts/`, `tools/` | the project's own checks; all that names the tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | [interface specification](doc/interface.rst), [design specification](doc/plan.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [release history](doc/release_history.rst) |
| `runs/` | run table, release build records and a record of each run that decided something |
