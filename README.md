# Mullion-MDET

Mullion-MDET (`mdet`) is an eight-user projected-gradient MIMO uplink detector for one 20 MHz carrier, delivered as one flat hard block in the ASAP7 kit at 1.0625 GHz (941 ps), timed at SS (0.63 V, 100 C). Each matched-filter vector runs six unfolded layers of z = x + mu (y - G x), x' = P(z) on eight complex multiply-accumulate lanes and a serial update unit, with its Gram matrix from twelve 256 x 64 SRAMs and its learned weights from two more, at one vector per 48 cycles (22.1 M vectors/s). The block is 175.1 x 117.5 um (20,568 um2) with 31,402 synthesized cells in the final revision. Six revisions are signed off: the base revision, its metal fix 1, the final revision with a learned momentum term (the one the chip takes), the final revision's 1.2 GHz fast grade, and two derivatives of the final revision, one with a wide-memory Gram store and one in a square outline.

![Routed layout of the final revision, release 1.6 build (run r65)](doc/layout_final.png)

## Targets

Each target of the specification is given below against the six revisions, as measured in the release 1.6 build (runs r64 to r69). The base's and fix 1's layouts are byte for byte those of release 1.5; the other four were laid out again in release 1.6 (run r63). Rows marked *own* come from the project's scripts.

| Target | Specification | Base r64 | Final r65 | Fix 1 r66 | Fast r67 | Wide r68 | Square r69 | Source |
|---|---|---|---|---|---|---|---|---|
| Function, RTL and netlists | every bench run passes | 11 pass | 12 pass | 12 pass | 12 pass | 12 pass | 12 pass | bench, gatesim |
| Throughput | 48 cycles a vector at most | 48 | 48 | 48 | 48 | 48 | 48 | bench `workload` |
| Requirement 2 loop | 8 cycles to the broadcast | holds | holds | holds | holds | holds | holds | RTL assertion |
| Setup, SS | >= 0 at 941 ps (fast 833 ps) | +37.3 ps | +31.7 ps | +24.2 ps | +35.6 ps | +37.7 ps | +38.4 ps | sign-off |
| Hold, FF, both modes | >= 0, block margin +5 ps | +10.0 ps | +5.4 ps | +10.0 ps | +5.2 ps | +5.3 ps | +6.5 ps | sign-off |
| core_clk insertion, SS | 350 ps at most | 249.9 ps | 243.4 ps | 249.7 ps | 248.1 ps | 237.1 ps | 237.9 ps | *own* clock report |
| axil_clk insertion, SS | 420 ps at most | 244.3 ps | 232.1 ps | 244.0 ps | 230.2 ps | 237.1 ps | 235.6 ps | *own* clock report |
| Skew core_clk / axil_clk, SS | 80 ps at most | 26.6 / 2.9 | 27.1 / 1.6 | 26.1 / 2.9 | 33.1 / 3.5 | 20.7 / 2.7 | 24.3 / 12.6 | *own* clock report |
| SRAM clock pins, SS (ps) | balanced with the flip-flops | 226.5-249.8 | 222.7-243.4 | 226.3-249.5 | 228.1-246.8 | 225.8-236.3 | 223.8-237.1 | *own* clock report |
| Port budgets | 420 ps in, 380 ps out, 940 ps AXI4-Lite | met | met | met | met | met | met | sign-off |
| SLVT share of cells | 35% at most | 8.3% | 7.5% | 8.3% | 12.4% | 8.0% | 7.9% | *own* threshold count |
| Die | 20,569 um2 at most, 3:2 | 20,568 um2 | same | same | same | same | 20,555 um2, square by design | sign-off goals, frozen |
| Rows used (planned) | plan within 1.5 points | 50.6% (51.0) | 53.4% (53.4) | 50.6% (51.0) | 55.0% (55.0) | 53.2% (53.0) | 53.9% (54.0) | *own* floorplan check |
| Spare cells, farthest cell | about 2% of cell area, 25 um | 1.98%, 18.9 um | 1.90%, 19.0 um | 54 of 1,023 used | 1.84%, 18.8 um | 1.76%, 19.0 um | 2.02%, 19.5 um | *own* spare check |
| Metal-only change | no cell changed, below M1 identical | | | met | | | | frozen, *own* layer comparison |
| Pins and macros | identical across revisions and releases | = release 1.5 | = base, = 1.5 | = base, = 1.5 | = base, = 1.5 | pins = base, = 1.5 | pin order = final, = 1.5 | *own* layout comparison |
| Signal routing | M1 to M7 | M2-M7 | M2-M7 | M2-M7 | M2-M7 | M2-M7 | M2-M7 | sign-off routing |
| Static IR drop, worse rail | 2% (derivatives 1.3%) | 1.28% | 0.95% | 1.28% | 1.17% | 0.97% | 1.16% | sign-off ir |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | sign-off drc, lvs |
| Scan, bits per chain | 16 chains shift | 462-463 | 489-490 | 462-463 | 489-490 | 501-502 | 490-491 | *own* scan simulation |
| Four-state reset | no unknown control output | pass | pass | pass | pass | pass | pass | *own* four-state check |
| Coverage, lines and branches | 90% | 100% | 100% | 100% | 100% | 100% | 100% | sign-off coverage |
| Mutants killed | 26 of 30, 14 of 20 | 30, 17 | 30, 17 | 30, 17 | 30, 17 | 30, 17 | 30, 17 | sign-off mutants |
| Synthesized cells | at most 64,050 | 29,839 | 31,402 | 29,407 | 32,646 | 31,755 | 31,402 | sign-off size |
| Workload power, TT | no target | 61.42 mW | 62.11 mW | 61.42 mW | 71.05 mW | 60.99 mW | 62.08 mW | sign-off power |

The square's rows are 8,964.4 um2 by the floorplan check on its routed DEF. Of the power, 46.2 to 53.6 mW is the SRAMs', an estimate from their typical views. Cell area, placed cells and each release against the one before are in the release history.

## Status

The block is at release 1.6, commit `36d65b4`, which took back hold padding and low-threshold flip-flops in the final, fast, wide and square revisions (design specification, section 16). Its clean build ran `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release -j 8"` in a clean clone of `08e97bb` beside the locked limits, with an empty build folder (runs r64 to r69). It gave SIGNOFF PASS with the release bars on all six configurations (29, 30, 30, 30, 30 and 30 checks), passed every own check, and exited 0 after 156.2 minutes. `signoff/pending` is empty. The figures of this README come from that build, and later commits change documents, run records, pictures and scripts only, never an input of a layout stage. The revisions are listed below.

| Revision | What it is | Sign-off configuration | Layout target | Build folder | Sign-off (run) | Added |
|---|---|---|---|---|---|---|
| base | the block as first specified | `signoff/mdet.toml` | `make gds` | `build/flow` | PASS, 29 (r64) | 1.0 |
| final | base with momentum and the bounded wait, on the base floorplan | `signoff/mdet_final.toml` | `make final-layout` | `build/final` | PASS, 30 (r65) | 1.0 |
| fix1 | bounded wait in metal and vias of the base | `signoff/mdet_fix1.toml` | `make fix1-layout` | `build/fix1` | PASS, 30 (r66) | 1.2 |
| fast | final at 1.2 GHz (833 ps) | `signoff/mdet_fast.toml` | `make fast-layout` | `build/fast` | PASS, 30 (r67) | 1.3 |
| wide | final with six 256 x 128 Gram SRAMs | `signoff/mdet_wide.toml` | `make wide-layout` | `build/wide` | PASS, 30 (r68) | 1.4 |
| square | final in a square outline of the base's area | `signoff/mdet_square.toml` | `make square-layout` | `build/square` | PASS, 30 (r69) | 1.5 |

## Open items

- Fast grade port structure of review finding G3 not built; `m_det_tready` meets by +51.7 ps (design specification, section 13.3).
- Fast grade thresholds chosen by synthesis and repair, no region-wide LVT plan: SLVT 12.4%, LVT 23.2% (design specification, section 13.3).
- Weak VDD rail of the frozen base grid, 7 of 32 via stacks: base 1.28%, final 0.90% on VDD (design specification, section 13.3; integration notes, section 7.4).
- Wide's global route ends with 3 gcell edges over the adjusted capacity (release 1.5: 1), with free tracks and 0 violations after detailed routing; not attempted (run r63, section 6).
- Square's leakage 0.029 uW above release 1.5's after three ECO setup aims (run r63, section 6).
- Final revision's tree stage starts at -25.2 ps, behind the row clock gates' late launch (run r63, section 2).
- Square's lanes not unfolded in part order; worst loop stage +41.5 ps at placement (design specification, section 15.3).
- Square's north port buffers in the north corridor; a result buffer region failed at -24.8 ps (design specification, section 15.6; runs/r50_square_derivative.rst).
- Square's IR drop 1.16% / 1.11% against the final revision's 0.90% / 0.95%, likely cause not analysed (design specification, section 15.5).
- Square's vector input spare cluster at (20.0, 92.7) um, where the plan's estimate was off (design specification, section 15.8).
- Port nets held from global placement in the two derivatives only; scan inputs buffered at the tree stage in the final revision and fast grade (run r63, section 4).
- `loop_to_lane` fails in four-state simulation for lone pairs on vector buffer entries never written (80 failures in the trace); cause known, no valid output or later vector reads the value (run r61).
- Bounded wait bench: one seed, one pair; discard, core reset during a wait and bank 1 not covered (design specification, section 10.3).
- `odd_column_held` waits three cycles out of reset (design specification, section 10.3).
- Wide macro model's unknown output seen only in four-state runs (design specification, section 10.3).
- Three control mutants survive in each revision, none proved equivalent (design specification, section 10.3).
- Equivalence settles 655 of 24,747 compare points of the square by random simulation (design specification, section 10.3).
- Metal fix 1's method: 65,536 random patterns, a timing ratio of 6, hold mending outside the flow (design specification, section 12.4).
- Eight spare flip-flops within 25 um of the vector input (design specification, section 12.4).
- Scan: 1,536 bits shifted through 16 chains; capture and pattern generation not run (integration notes, section 5).
- Flat chip timing not run; hold in the block +5.2 to +10.0 ps, the flow's 8 ps margin read lower at sign-off on port-fed registers (integration notes, section 16).
- IR drop static (worst 1.28%), no bump map, SRAM power an estimate (integration notes, section 7.4).
- SRAM typical timing view only, 10% derate (integration notes, section 7.5).
- Repeated code left as it is: ten places (release history, sections 6 and 7) and the lone-pair driver's port list (run r61).

## Test command

```
make test
```

`.ci/run` calls it on every landing. It runs the model's self-check, sign-off's function checks of five revisions, the base flow through global placement with its equivalence proof and early sign-off, the failing inputs of every own check and the document check (design specification, section 10.2). It passed in a clean clone of `b9b4018` with an empty home folder in 7.2 minutes (37 checks).

## Sign-off, hand-off and tools

`make signoff` rebuilds the six revisions from a clean checkout, runs the six sign-off configurations, every own check and the layout comparisons, and writes the hand-off views; it exits non-zero on any failure (design specification, section 10.1). `SIGNOFF_FLAGS=--release` holds every configuration to the release bars. Only the `signoff` command's SIGNOFF PASS signs the block off; it must be installed.

`make handoff` writes each revision's GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC into its own folder and checks each SDC against sign-off (integration notes, section 15). An earlier release is rebuilt in a worktree of its own (release history, section 1).

Synthesis, the router, the simulator and the equivalence checker are named with their versions in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog of the block, one module per file; models of the two SRAM macros |
| `model/` | bit-accurate reference model, its self-check and the case generator |
| `tb/`, `tests/` | testbench and its cases; scan, four-state and failing-input cases |
| `constraints/` | SDC of the modes `func` and `shift`, and the derived revisions' |
| `flow/`, `eco/` | layout stages from floorplan to GDS and ECO; patches of the derived revisions |
| `scripts/`, `tools/` | the project's own checks; all that names the tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | [interface specification](doc/interface.rst), [design specification](doc/plan.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [release history](doc/release_history.rst) |
| `runs/` | run table, release build records and a record of each run that decided something |
