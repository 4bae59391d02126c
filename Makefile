# ==============================================================================
# Makefile : synthesis, layout and checks of mdet
# ==============================================================================

THREADS    ?= 8
DESIGN     ?= design.json
BUILD      ?= build
SYNTH      ?= $(BUILD)/synth
FLOW       ?= $(BUILD)/flow
FUNC_SDC   ?= constraints/mdet_func.sdc
PLACED_DEF ?= $(FLOW)/4_global_place.def

include tools/tools.mk
-include flow/backend.mk

# RTL for synthesis: design.json's files, less the behavioural SRAM model
RTL_FILES := $(filter-out models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null))
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# stage NAME OUTPUT INPUTS COMMAND: runs COMMAND unless OUTPUT exists and
# the content of INPUTS hashes as it did at its last run.
define stage
	@mkdir -p $(dir $(2))
	@hash=$$(cat $(3) | sha256sum | cut -c1-64); \
	if [ -f $(2) ] && [ "$$(cat $(2).hash 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(2).hash; echo "$(1): running"; \
	    if $(4) > $(basename $(2)).log 2>&1; then echo $$hash > $(2).hash; \
	    else echo "$(1): failed, see $(basename $(2)).log"; exit 1; fi; \
	fi
endef

# ------------------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------------------

DOCUMENTS = README.md doc/*.rst runs/*.rst tools/README.rst

doc-check:
	python3 scripts/doc_check.py $(DOCUMENTS)

# A copy of the integration notes citing a section of the design
# specification that does not exist, and one with a short title underline,
# must each fail for that reason.
doc-check-fails:
	@mkdir -p $(BUILD)/doc_check
	@sed 's/design specification, section 14.6/design specification, section 14.60/' doc/integration.rst \
	    > $(BUILD)/doc_check/integration.rst
	@if python3 scripts/doc_check.py $(BUILD)/doc_check/integration.rst > $(BUILD)/doc_check/reference.log 2>&1; then \
	    echo "doc-check-fails: the broken section reference passed"; exit 1; \
	fi
	@grep -q 'design specification, section 14.60 does not exist' $(BUILD)/doc_check/reference.log || \
	    { echo "doc-check-fails: failed, but not on the section reference"; exit 1; }
	@sed '0,/^1 Block$$/{n;s/^=======$$/=====/}' doc/integration.rst > $(BUILD)/doc_check/integration.rst
	@if python3 scripts/doc_check.py $(BUILD)/doc_check/integration.rst > $(BUILD)/doc_check/build.log 2>&1; then \
	    echo "doc-check-fails: the short underline passed"; exit 1; \
	fi
	@grep -q 'Title underline too short' $(BUILD)/doc_check/build.log || \
	    { echo "doc-check-fails: failed, but not on the underline"; exit 1; }
	@echo "doc-check-fails: failed as expected"

LAYOUT_COMMON = flow/load.tcl flow/libraries.tcl flow/plan.tcl $(FUNC_SDC)

.PHONY: ci test weight-reset-sweep weight-reset-sweep-fails synth floorplan global-place place ci-flow equivalence early floorplan-check floorplan-check-fails \
        identity-check identity-check-fails release-compare fix1-gds-compare fix1-gds-compare-fails gds-compare-cases gds-compare-small \
        fix1-identity-check clock-mux-check clock-mux-check-fails bounded-wait-fails mutant-proofs picture clean \
        doc-check doc-check-fails loop-x-trace

synth:
	@mkdir -p $(SYNTH)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH)/rtl_files.txt
	$(call stage,synth,$(SYNTH)/mdet.v,$(wildcard $(DESIGN)) $(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(SYNTH_RECIPE))
	@$(SYNTH_LOG_CHECK) > /dev/null || { echo "synth: constraints not applied, see $(SYNTH)/mdet.log"; exit 1; }

# With FROZEN_GRID naming a base grid DEF, the netlist is laid on that
# outline, pin, macro and grid instead (final revision). With PIN_SOURCE
# naming the base database, its pins are queried from it and PIN_FLOORPLAN
# lays them out with new macros and grid: on the base outline for the
# wide-memory derivative, on a square one for the square-outline derivative.
PIN_FLOORPLAN ?= wide_floorplan
ifneq ($(PIN_SOURCE),)
floorplan: synth
	$(call stage,0_pins,$(FLOW)/base_pins.txt,$(PIN_SOURCE) flow/pin_query.tcl flow/load.tcl flow/libraries.tcl,PIN_RECORD=$(FLOW)/base_pins.txt $(call layout_recipe,pin_query,$(PIN_SOURCE)))
	$(call stage,1_floorplan,$(FLOW)/1_floorplan.odb,$(SYNTH)/mdet.v.hash $(FLOW)/base_pins.txt.hash flow/$(PIN_FLOORPLAN).tcl flow/macro_place.tcl $(LAYOUT_COMMON),PIN_RECORD=$(FLOW)/base_pins.txt $(call layout_recipe,$(PIN_FLOORPLAN),$(SYNTH)/mdet.v))
	$(call stage,2_grid,$(FLOW)/2_grid.odb,$(FLOW)/1_floorplan.odb.hash flow/grid.tcl $(LAYOUT_COMMON),$(call layout_recipe,grid,$(FLOW)/1_floorplan.odb))
else ifeq ($(FROZEN_GRID),)
floorplan: synth
	$(call stage,1_floorplan,$(FLOW)/1_floorplan.odb,$(SYNTH)/mdet.v.hash flow/floorplan.tcl flow/macro_place.tcl $(LAYOUT_COMMON),$(call layout_recipe,floorplan,$(SYNTH)/mdet.v))
	$(call stage,2_grid,$(FLOW)/2_grid.odb,$(FLOW)/1_floorplan.odb.hash flow/grid.tcl $(LAYOUT_COMMON),$(call layout_recipe,grid,$(FLOW)/1_floorplan.odb))
else
floorplan: synth
	$(call stage,2_grid,$(FLOW)/2_grid.odb,$(SYNTH)/mdet.v.hash $(FROZEN_GRID) $(dir $(FROZEN_GRID))1_floorplan.json flow/frozen_grid.tcl $(LAYOUT_COMMON),FROZEN_GRID=$(FROZEN_GRID) $(call layout_recipe,frozen_grid,$(SYNTH)/mdet.v))
endif

global-place: floorplan
	@$(RECOVERY_RECORD)
	$(call stage,3_scan_swap,$(FLOW)/3_scan_swap.odb,$(FLOW)/2_grid.odb.hash flow/scan_swap.tcl $(LAYOUT_COMMON),$(call layout_recipe,scan_swap,$(FLOW)/2_grid.odb))
	$(call stage,4_global_place,$(FLOW)/4_global_place.odb,$(FLOW)/3_scan_swap.odb.hash flow/global_place.tcl flow/rail_row.tcl $(LAYOUT_COMMON),$(call layout_recipe,global_place,$(FLOW)/3_scan_swap.odb))

place: global-place
	$(call stage,5_place,$(FLOW)/5_place.odb,$(FLOW)/4_global_place.odb.hash flow/place.tcl flow/spares.tcl flow/rail_row.tcl $(LAYOUT_COMMON) $(RECOVERY_INPUT),$(call layout_recipe,place,$(FLOW)/4_global_place.odb))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every landing: function checks of the three revisions, flow to global
# placement, equivalence, early sign-off, floorplan checks, and the failing
# inputs of the own checks, the spare and patch ones on the base layout
# routed to the ECO stage
ci test:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/ci_checks.sh

ci-flow: global-place
	@$(LAYOUT_LOG_CHECK) || { echo "ci-flow: a constraint matched nothing or failed"; exit 1; }
	@$(SETUP_CHECK) || { echo "ci-flow: unconstrained endpoints, see $(FLOW)/4_check_setup.rpt"; exit 1; }
	@echo "ci-flow: constraints, macros and supplies clean"

equivalence: ci-flow
	$(EQUIVALENCE_RECIPE)

early:
	signoff run signoff/mdet.toml --early $(PLACED_DEF)

floorplan-check:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOW)/1_floorplan.json \
	    --flow flow

# The altered copy has one west pin moved to the north edge. The check must
# fail on it, and for that reason. The same floorplan (50.6% of its rows)
# held to the final revision's 53.4% must fail on the utilization.
floorplan-check-fails:
	@if python3 scripts/check_floorplan.py --def tests/cases/pin_on_wrong_edge.def \
	        --settings tests/cases/pin_on_wrong_edge.json \
	        --flow flow > $(BUILD)/floorplan_check_fails.log 2>&1; then \
	    echo "floorplan-check-fails: the altered floorplan passed"; exit 1; \
	fi
	@grep 'FAIL' $(BUILD)/floorplan_check_fails.log
	@grep -q 'FAIL pin s_vec_tdata\[0\] is on the north edge, expected west' $(BUILD)/floorplan_check_fails.log || \
	    { echo "floorplan-check-fails: failed, but not on the moved pin"; exit 1; }
	@if python3 scripts/check_floorplan.py --def tests/cases/pin_on_wrong_edge.def \
	        --settings tests/cases/utilization_off_target.json \
	        --flow flow > $(BUILD)/floorplan_check_fails_util.log 2>&1; then \
	    echo "floorplan-check-fails: the floorplan held to the wrong utilization passed"; exit 1; \
	fi
	@grep -q 'FAIL utilization 50.6% is off the target 53.4% by more than 1.5 points' $(BUILD)/floorplan_check_fails_util.log || \
	    { echo "floorplan-check-fails: failed, but not on the utilization"; exit 1; }
	@echo "floorplan-check-fails: failed as expected"

# Frozen floorplan, abstract, timing views and GDS of the final revision
# against the base
BASE_DEF        ?= $(FLOW)/final.def
BASE_LEF        ?= $(BUILD)/handoff/mdet.lef
BASE_LIB        ?= $(foreach corner,SS TT FF,$(BUILD)/handoff/mdet_$(corner).lib)
BASE_GDS        ?= $(FLOW)/final.gds
FINAL_DEF       ?= $(FINAL_BUILD)/flow/final.def
FINAL_LEF       ?= $(FINAL_BUILD)/handoff/mdet.lef
FINAL_LIB       ?= $(foreach corner,SS TT FF,$(FINAL_BUILD)/handoff/mdet_$(corner).lib)
FINAL_GDS       ?= $(FINAL_BUILD)/flow/final.gds
IDENTITY_CASES   = tests/cases/identity
COMPARE_LAYOUTS  = python3 scripts/compare_layouts.py

identity-check:
	$(COMPARE_LAYOUTS) --base-def $(BASE_DEF) --base-lef $(BASE_LEF) --base-lib $(BASE_LIB) --base-gds $(BASE_GDS) \
	    --final-def $(FINAL_DEF) --final-lef $(FINAL_LEF) --final-lib $(FINAL_LIB) --final-gds $(FINAL_GDS)

# The fast grade's layout and views against the base, as the final
# revision's are
FAST_HANDOFF ?= $(FAST_BUILD)/handoff

fast-identity-check:
	$(COMPARE_LAYOUTS) --base-def $(BASE_DEF) --base-lef $(BASE_LEF) --base-lib $(BASE_LIB) --base-gds $(BASE_GDS) \
	    --final-def $(FAST_BUILD)/flow/final.def --final-lef $(FAST_HANDOFF)/mdet.lef \
	    --final-lib $(foreach corner,SS TT FF,$(FAST_HANDOFF)/mdet_$(corner).lib) --final-gds $(FAST_BUILD)/flow/final.gds

# Each revision against its build from an earlier release (the release's
# commit checked out in a worktree of its own and built there with make
# signoff, or make gds, make final-layout and the views of make handoff):
# outline, pins, macros, grid, abstract, timing view interfaces and GDS
# outline must be identical. RELEASE_BUILD names that worktree's build
# folder; nothing of it is committed.
RELEASE_BUILD ?= ../mdet-1.0/build

# release_compare NAME SUBFOLDER BUILD OPTIONS: one revision against its
# build in the earlier release, where SUBFOLDER is its folder under
# RELEASE_BUILD (empty for the base) and BUILD its build folder here.
release_compare = echo "release-compare: $(1)"; \
	$(COMPARE_LAYOUTS) $(4) --base-def $(RELEASE_BUILD)/$(2)flow/final.def --base-lef $(RELEASE_BUILD)/$(2)handoff/mdet.lef \
	    --base-lib $(foreach corner,SS TT FF,$(RELEASE_BUILD)/$(2)handoff/mdet_$(corner).lib) --base-gds $(RELEASE_BUILD)/$(2)flow/final.gds \
	    --final-def $(3)/flow/final.def --final-lef $(3)/handoff/mdet.lef \
	    --final-lib $(foreach corner,SS TT FF,$(3)/handoff/mdet_$(corner).lib) --final-gds $(3)/flow/final.gds || status=1;

# The base and final revisions always; metal fix 1, the fast grade and the
# derivatives where the earlier release has them (release 1.2, 1.3, 1.4
# and 1.5 on).
release-compare:
	@test -d $(RELEASE_BUILD) || { echo "release-compare: no release build in $(RELEASE_BUILD)"; exit 1; }
	@status=0; \
	$(call release_compare,base revision,,$(BUILD),) \
	$(call release_compare,final revision,final/,$(FINAL_BUILD),) \
	if [ -d $(RELEASE_BUILD)/fix1/handoff ]; then $(call release_compare,metal fix 1,fix1/,$(FIX1_BUILD),) fi; \
	if [ -d $(RELEASE_BUILD)/fast/handoff ]; then $(call release_compare,fast grade,fast/,$(FAST_BUILD),) fi; \
	if [ -d $(RELEASE_BUILD)/wide/handoff ]; then $(call release_compare,wide-memory derivative,wide/,$(WIDE_BUILD),--macro-master fakeram_256x64 fakeram_256x128) fi; \
	if [ -d $(RELEASE_BUILD)/square/handoff ]; then $(call release_compare,square-outline derivative,square/,$(SQUARE_BUILD),) fi; \
	exit $$status

IDENTITY_REFERENCE = --base-def $(IDENTITY_CASES)/reference.def --base-lef $(IDENTITY_CASES)/reference.lef \
                     --base-lib $(IDENTITY_CASES)/reference.lib --base-gds $(IDENTITY_CASES)/reference.gds

# identity_case NAME DEF LEF LIB GDS: the reference against the altered
# files must fail with exactly the lines of NAME.expected, so a case that
# also fails on something else is caught.
define identity_case
	@if $(COMPARE_LAYOUTS) $(IDENTITY_REFERENCE) --final-def $(IDENTITY_CASES)/$(2) --final-lef $(IDENTITY_CASES)/$(3) \
	        --final-lib $(IDENTITY_CASES)/$(4) --final-gds $(IDENTITY_CASES)/$(5) > $(BUILD)/identity_$(1).log 2>&1; then \
	    echo "identity-check-fails: $(1) passed"; exit 1; \
	fi
	@grep -E '^(FAIL|DIFFERENT)' $(BUILD)/identity_$(1).log
	@grep -v '^#' $(IDENTITY_CASES)/$(1).expected > $(BUILD)/identity_$(1).expected
	@grep -E '^(FAIL|DIFFERENT)' $(BUILD)/identity_$(1).log | diff $(BUILD)/identity_$(1).expected - > /dev/null || \
	    { echo "identity-check-fails: $(1) failed, but not exactly as $(IDENTITY_CASES)/$(1).expected"; exit 1; }
endef

identity-check-fails:
	@mkdir -p $(BUILD)
	@$(COMPARE_LAYOUTS) $(IDENTITY_REFERENCE) \
	    --final-def $(IDENTITY_CASES)/reference.def --final-lef $(IDENTITY_CASES)/reference.lef \
	    --final-lib $(IDENTITY_CASES)/reference.lib --final-gds $(IDENTITY_CASES)/reference.gds \
	    > $(BUILD)/identity_reference.log 2>&1 || \
	    { echo "identity-check-fails: the reference differs from itself, see $(BUILD)/identity_reference.log"; exit 1; }
	$(call identity_case,moved_pin,moved_pin.def,moved_pin.lef,reference.lib,reference.gds)
	$(call identity_case,moved_macro,moved_macro.def,reference.lef,reference.lib,reference.gds)
	$(call identity_case,renamed,reference.def,renamed.lef,reference.lib,reference.gds)
	$(call identity_case,header,reference.def,header.lef,reference.lib,reference.gds)
	$(call identity_case,obstructions,reference.def,obstructions.lef,reference.lib,reference.gds)
	$(call identity_case,direction,reference.def,reference.lef,direction.lib,reference.gds)
	$(call identity_case,interface,reference.def,reference.lef,interface.lib,reference.gds)
	$(call identity_case,other_top,reference.def,reference.lef,reference.lib,other_top.gds)
	$(call identity_case,outside,reference.def,reference.lef,reference.lib,outside.gds)
	$(call identity_case,not_gds,reference.def,reference.lef,reference.lib,reference.lef)
	@echo "identity-check-fails: failed as expected"

# ------------------------------------------------------------------------------
# Metal fix 1 against the base
# ------------------------------------------------------------------------------

# Layer by layer XOR of two GDS files: every layer below M1 must be
# identical, and the metal and via layers that differ are listed.
GDS_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
COMPARE_GDS   = PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(GDS_PYTHON) scripts/compare_gds_layers.py --threads $(THREADS)
FIX1_GDS     ?= $(FIX1_BUILD)/flow/final.gds
FIX1_HANDOFF ?= $(FIX1_BUILD)/handoff
GDS_CASES    ?= $(BUILD)/gds_cases

fix1-gds-compare:
	$(COMPARE_GDS) --base $(BASE_GDS) --other $(FIX1_GDS) --report $(FIX1_BUILD)/gds_compare.rpt

# The final revision places other cells on the base floorplan. Its GDS must
# fail below M1, and on nothing but layers that follow the cells.
fix1-gds-compare-fails:
	@mkdir -p $(GDS_CASES)
	@if $(COMPARE_GDS) --base $(BASE_GDS) --other $(FINAL_GDS) --report $(GDS_CASES)/final_revision.rpt \
	        > $(GDS_CASES)/final_revision.log 2>&1; then \
	    echo "fix1-gds-compare-fails: the final revision passed"; exit 1; \
	fi
	@grep -E '^(FAIL|CHANGED|DIFFERENT)' $(GDS_CASES)/final_revision.log
	@grep -qF 'FAIL layer Gate 7/0 (below M1) differs' $(GDS_CASES)/final_revision.log || \
	    { echo "fix1-gds-compare-fails: failed, but not on the gates"; exit 1; }
	@! grep '^FAIL' $(GDS_CASES)/final_revision.log | grep -vE ' \((below M1|marker)\) differs' || \
	    { echo "fix1-gds-compare-fails: failed on more than the cells"; exit 1; }
	@echo "fix1-gds-compare-fails: failed as expected"

# gds_case NAME CHANGE STATUS LINE: the base GDS against a copy altered by
# CHANGE must exit with STATUS and print a line that matches LINE whole.
comma := ,

define gds_case
	@$(PINNED) $(GDS_PYTHON) scripts/alter_gds.py --input $(BASE_GDS) --output $(GDS_CASES)/$(1).gds $(2) \
	    > $(GDS_CASES)/$(1)_alter.log 2>&1 || { echo "gds-compare-cases: $(1) not made, see $(GDS_CASES)/$(1)_alter.log"; exit 1; }
	@$(COMPARE_GDS) --base $(BASE_GDS) --other $(GDS_CASES)/$(1).gds --report $(GDS_CASES)/$(1).rpt \
	    > $(GDS_CASES)/$(1).log 2>&1; status=$$?; \
	    test $$status = $(3) || { echo "gds-compare-cases: $(1) exited $$status, expected $(3)"; exit 1; }
	@grep -xE '$(4)' $(GDS_CASES)/$(1).log | sed 's/^/gds-compare-cases: $(1): /' | grep . || \
	    { echo "gds-compare-cases: $(1) printed no line like $(4)"; exit 1; }
endef

# The same cases on a small generated GDS, which takes seconds where the
# block's GDS takes minutes
gds-compare-small:
	@mkdir -p $(BUILD)/gds_case
	@$(GDS_PYTHON) scripts/gds_case.py --output $(BUILD)/gds_case/case.gds
	@$(MAKE) --no-print-directory gds-compare-cases BASE_GDS=$(BUILD)/gds_case/case.gds GDS_CASES=$(BUILD)/gds_case/cases

# The base against itself first, as the control, then one moved M3 wire,
# which passes, and four copies that must fail
gds-compare-cases:
	@mkdir -p $(GDS_CASES)
	@$(COMPARE_GDS) --base $(BASE_GDS) --other $(BASE_GDS) --report $(GDS_CASES)/same.rpt > $(GDS_CASES)/same.log 2>&1 || \
	    { echo "gds-compare-cases: the base differs from itself, see $(GDS_CASES)/same.log"; exit 1; }
	@grep -xF 'SAME BELOW M1: metal and via layers changed: none' $(GDS_CASES)/same.log | sed 's/^/gds-compare-cases: same: /' | grep . || \
	    { echo "gds-compare-cases: the base against itself lists changed layers"; exit 1; }
	$(call gds_case,moved_m3,--move-shape 30/0,0,SAME BELOW M1: metal and via layers changed: M3 30/0)
	$(call gds_case,moved_cell,--move-cell,1,FAIL layer Gate 7/0 \(below M1\) differs: .*)
	$(call gds_case,unknown_layer,--add-shape 4/0,1,FAIL unknown layer 4/0 .*)
	$(call gds_case,other_top,--rename-top mdet_other,1,FAIL .*/other_top.gds has top cell mdet_other$(comma) expected mdet)
	$(call gds_case,wider_die,--grow-die 235/0,1,FAIL die boxes differ: .*)
	@echo "gds-compare-cases: every case as expected"

# Metal fix 1's views against the base views: outline, pins, macros, grid,
# abstract and view interfaces must be identical.
fix1-identity-check:
	$(COMPARE_LAYOUTS) --base-def $(BASE_DEF) --base-lef $(BASE_LEF) --base-lib $(BASE_LIB) --base-gds $(BUILD)/handoff/mdet.gds \
	    --final-def $(FIX1_BUILD)/flow/final.def --final-lef $(FIX1_HANDOFF)/mdet.lef \
	    --final-lib $(foreach corner,SS TT FF,$(FIX1_HANDOFF)/mdet_$(corner).lib) --final-gds $(FIX1_HANDOFF)/mdet.gds

# Scan clock multiplexer across scan_en changes with both clocks low; with
# the scan clock parked high the run must fail on the extra edge.
clock-mux-check:
	$(CLOCK_MUX_RECIPE) $(BUILD)/clock_mux

# Lone pairs run on vector buffer entries never written since power-up, in
# four states, with preloaded controls and spoiled runs (run r61).
loop-x-trace: final-src
	$(LOOP_X_RECIPE) $(BUILD)/loop_x $(FINAL_SRC)

# WEIGHT_HI writes and WEIGHT_LO reads beside update reads of every phase,
# without a reset and across core reset pulses of every start and length in
# the sweep (run r77). Response times and read words are checked.
weight-reset-sweep:
	$(WEIGHT_RESET_RECIPE) $(BUILD)/weight_reset rtl

# Mutant 15 takes the read-back word in every cycle, which the locked bench
# does not catch, so the sweep must fail on the words it returns (run r78).
# Against release 1.7's read bound it must fail on the read times.
weight-reset-sweep-fails:
	@rm -rf $(BUILD)/weight_reset_fails && mkdir -p $(BUILD)/weight_reset_fails
	@cp -r rtl $(BUILD)/weight_reset_fails/
	@patch -s -p1 -d $(BUILD)/weight_reset_fails < tests/mutants/15.patch
	@if $(WEIGHT_RESET_RECIPE) $(BUILD)/weight_reset_fails/run $(BUILD)/weight_reset_fails/rtl \
	    > $(BUILD)/weight_reset_fails.log 2>&1; then \
	    echo "weight-reset-sweep-fails: the mutant passed"; exit 1; \
	fi
	@grep -q 'WEIGHT SWEEP FAIL: [0-9]* reads returned another word' $(BUILD)/weight_reset_fails/run/sim.log || \
	    { echo "weight-reset-sweep-fails: failed, but not on the read words"; exit 1; }
	@if $(WEIGHT_RESET_RECIPE) $(BUILD)/weight_reset_fails/bound rtl +former_read_bound \
	    > $(BUILD)/weight_reset_fails.log 2>&1; then \
	    echo "weight-reset-sweep-fails: the former read bound passed"; exit 1; \
	fi
	@grep -q 'WEIGHT SWEEP FAIL: a read answered later than 20 cycles plus even(length)$$' \
	    $(BUILD)/weight_reset_fails/bound/sim.log || \
	    { echo "weight-reset-sweep-fails: failed, but not on the read bound"; exit 1; }
	@echo "weight-reset-sweep-fails: failed as expected"

clock-mux-check-fails:
	@mkdir -p $(BUILD)
	@if $(CLOCK_MUX_RECIPE) $(BUILD)/clock_mux_fails +park_high > $(BUILD)/clock_mux_fails.log 2>&1; then \
	    echo "clock-mux-check-fails: the rule-breaking sequence passed"; exit 1; \
	fi
	@grep -q 'CLOCK MUX scan_en rising: 1 extra rising edges' $(BUILD)/clock_mux_fails.log || \
	    { echo "clock-mux-check-fails: failed, but not on the extra edge"; exit 1; }
	@echo "clock-mux-check-fails: failed as expected"

# The bench of metal fix 1 on the base RTL, whose vector without TLAST waits
# for its partner without limit, must fail on the bounded wait.
bounded-wait-fails: fix1-src
	@mkdir -p $(BUILD)
	@if $(BENCH_SIM_RECIPE) $(BUILD)/bounded_wait_fails rtl $(FIX1_SRC)/tb/mdet_tb.sv \
	        +test=bounded_wait +period_ns=0.941 > $(BUILD)/bounded_wait_fails.log 2>&1; then \
	    echo "bounded-wait-fails: the base RTL passed"; exit 1; \
	fi
	@grep 'BENCH FAIL' $(BUILD)/bounded_wait_fails.log
	@grep -q 'BENCH FAIL lone vector without TLAST: 1 results not sent' $(BUILD)/bounded_wait_fails.log || \
	    { echo "bounded-wait-fails: failed, but not on the lone vector without TLAST"; exit 1; }
	@echo "bounded-wait-fails: failed as expected"

# Surviving control mutants against the RTL, with the macros compared at all
# pins and then only at the pins that act. The unmutated RTL runs first in
# each set as the control, and the target fails while any proof is missing.
MUTANTS ?= 92 96 109

mutant-proofs:
	@failed=""; \
	for pins in all enabled; do \
	    for mutant in base $(MUTANTS); do \
	        $(call mutant_proof_recipe,$$mutant,$$pins) || failed="$$failed $${mutant}_$$pins"; \
	    done; \
	done; \
	echo; cat $(BUILD)/mutant_proofs/*/verdict.txt; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: not proved:$$failed"; exit 1; fi; \
	echo "mutant-proofs: every mutant proved equivalent"

# ------------------------------------------------------------------------------
# Final revision sources
# ------------------------------------------------------------------------------

# The final revision is the base sources with the momentum and bounded-wait
# patches of eco/ applied in this order; metal fix 1 is the base sources with
# the bounded-wait and fix-number patches. Each revision's bench patch comes
# last. The base sources stay untouched, so the base database is rebuilt
# from them alone.
FINAL_BUILD   ?= $(BUILD)/final
FINAL_SRC     ?= $(FINAL_BUILD)/src
FINAL_PATCHES := eco/10_momentum_rtl.patch eco/20_momentum_bench.patch eco/30_bounded_wait_rtl.patch \
                 eco/40_bounded_wait_final_bench.patch
FIX1_BUILD    ?= $(BUILD)/fix1
FIX1_SRC      ?= $(FIX1_BUILD)/src
FAST_RTL_PATCHES :=
FIX1_PATCHES  := eco/30_bounded_wait_rtl.patch eco/31_fix1_version_rtl.patch \
                 eco/41_bounded_wait_fix1_bench.patch

# patched_sources DIR PATCHES: the base RTL and bench with PATCHES applied
define patched_sources
	@rm -rf $(1).new && mkdir -p $(1).new
	@cp -r rtl tb $(1).new/
	@for patch in $(2); do \
	    patch -s -p1 -d $(1).new < $$patch || { echo "sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(1) && mv $(1).new $(1)
	@echo "sources: $(words $(2)) patches applied in $(1)"
endef

.PHONY: final-src fix1-src
final-src:
	$(call patched_sources,$(FINAL_SRC),$(FINAL_PATCHES))

fix1-src:
	$(call patched_sources,$(FIX1_SRC),$(FIX1_PATCHES))

# The final layout runs the base stages in its own build folder, from the
# base grid database on.
FINAL_MAKE = $(MAKE) --no-print-directory DESIGN=design_final.json BUILD=$(FINAL_BUILD) RECOVERY=1 SETUP_RECOVERY=1 \
             FROZEN_GRID=$(abspath $(FLOW))/2_grid.def SIGNOFF_CONFIG=signoff/mdet_final.toml

.PHONY: final-layout final-place
final-place: final-src floorplan
	$(FINAL_MAKE) place

final-layout: final-src floorplan
	$(FINAL_MAKE) gds

# ------------------------------------------------------------------------------
# Fast grade
# ------------------------------------------------------------------------------

# The fast grade is the final revision at 833 ps: the final revision's
# sources and patches, then the fast grade's own RTL patches, laid on the
# base grid database in its own build folder with the fast constraints,
# which scripts/derived_sdc.py writes from the final revision's. FLOW_GRADE
# switches the flow's fast-grade steps; the other revisions leave it empty.
FAST_BUILD   ?= $(BUILD)/fast
FAST_SRC     ?= $(FAST_BUILD)/src
FAST_PATCHES := $(FINAL_PATCHES) $(FAST_RTL_PATCHES)
FAST_MAKE = $(MAKE) --no-print-directory DESIGN=design_fast.json BUILD=$(FAST_BUILD) RECOVERY=1 \
            FROZEN_GRID=$(abspath $(FLOW))/2_grid.def SIGNOFF_CONFIG=signoff/mdet_fast.toml \
            FUNC_SDC=constraints/mdet_fast_func.sdc SHIFT_SDC=constraints/mdet_fast_shift.sdc FLOW_GRADE=fast \
            SPARE_RECORD=runs/spares_fast.txt

.PHONY: fast-src fast-sdc fast-sdc-check fast-sdc-check-fails fast-place fast-route fast-layout fast-identity-check
fast-src:
	$(call patched_sources,$(FAST_SRC),$(FAST_PATCHES))

fast-sdc:
	python3 scripts/derived_sdc.py --grade fast

fast-sdc-check:
	python3 scripts/derived_sdc.py --grade fast --check

# A copy of the constraints whose fast period was edited by hand must fail.
fast-sdc-check-fails:
	@rm -rf $(BUILD)/fast_sdc_fails && mkdir -p $(BUILD)/fast_sdc_fails && cp constraints/*.sdc $(BUILD)/fast_sdc_fails/
	@sed -i 's/^set core_period 833$$/set core_period 834/' $(BUILD)/fast_sdc_fails/mdet_fast_func.sdc
	@if python3 scripts/derived_sdc.py --grade fast --dir $(BUILD)/fast_sdc_fails --check > $(BUILD)/fast_sdc_fails/check.log 2>&1; then \
	    echo "fast-sdc-check-fails: the edited copy passed"; exit 1; \
	fi
	@grep -q '^FAIL $(BUILD)/fast_sdc_fails/mdet_fast_func.sdc differs' $(BUILD)/fast_sdc_fails/check.log || \
	    { echo "fast-sdc-check-fails: failed, but not on the edited file"; exit 1; }
	@echo "fast-sdc-check-fails: failed as expected"

fast-place: fast-src floorplan
	$(FAST_MAKE) place

fast-route: fast-src floorplan
	$(FAST_MAKE) route

fast-layout: fast-src floorplan
	$(FAST_MAKE) gds

# ------------------------------------------------------------------------------
# Wide-memory derivative
# ------------------------------------------------------------------------------

# The derivative is the final revision's sources and patches, then its own
# Gram store patch, laid in its own build folder on the base outline and
# pins, which are queried from the base's routed database, with its own
# macro row and grid. FLOW_GRADE switches the flow's derivative steps.
WIDE_BUILD   ?= $(BUILD)/wide
WIDE_SRC     ?= $(WIDE_BUILD)/src
WIDE_PATCHES := $(FINAL_PATCHES) eco/50_wide_rtl.patch
WIDE_MAKE = $(MAKE) --no-print-directory DESIGN=design_wide.json BUILD=$(WIDE_BUILD) RECOVERY=1 \
            PIN_SOURCE=$(abspath $(FLOW))/final.odb SIGNOFF_CONFIG=signoff/mdet_wide.toml \
            FUNC_SDC=constraints/mdet_wide_func.sdc SHIFT_SDC=constraints/mdet_wide_shift.sdc FLOW_GRADE=wide \
            SPARE_RECORD=runs/spares_wide.txt

.PHONY: wide-src wide-sdc wide-sdc-check wide-place wide-route wide-layout
wide-src:
	$(call patched_sources,$(WIDE_SRC),$(WIDE_PATCHES))

wide-sdc:
	python3 scripts/derived_sdc.py --grade wide

wide-sdc-check:
	python3 scripts/derived_sdc.py --grade wide --check

wide-place: wide-src eco
	$(WIDE_MAKE) place

wide-route: wide-src eco
	$(WIDE_MAKE) route

wide-layout: wide-src eco
	$(WIDE_MAKE) gds

# Congestion picture of the derivative's clock tree database, routed
# globally by OpenROAD with the flow's track reserve, for the run record;
# and the worst read and write path of each Gram macro at placement
.PHONY: wide-congestion-map wide-gram-paths
WIDE_CONGESTION_PNG ?= runs/r43_groute_congestion.png

wide-congestion-map:
	FLOW_GRADE=wide PLATFORM_DIR=$(PLATFORM_DIR) TREE_DEF=$(WIDE_BUILD)/flow/6_cts.def \
	    REPORT=$(WIDE_BUILD)/congestion_map.rpt PICTURE=$(WIDE_CONGESTION_PNG) QT_QPA_PLATFORM=offscreen \
	    $(PINNED) openroad -exit scripts/congestion_map.tcl > $(WIDE_BUILD)/congestion_map.log 2>&1
	@grep -A12 'Final congestion report' $(WIDE_BUILD)/congestion_map.log

wide-gram-paths:
	FLOW_GRADE=wide GRAM_MACROS=6 PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(WIDE_BUILD)/flow/5_place.def SDC=constraints/mdet_wide_func.sdc \
	    $(PINNED) openroad -no_splash -exit scripts/gram_paths.tcl > $(WIDE_BUILD)/gram_paths.log 2>&1
	@awk '/^macro/ { macro = $$2 " " $$3 } / \((MET|VIOLATED)\)/ { print macro, $$1, $$(NF - 1), $$NF }' $(WIDE_BUILD)/gram_paths.log

# The wide macro's model against its self-test, and the kit's stub and
# spoiled copies of the model, which must each fail for their own reason
.PHONY: wide-model-check
wide-model-check:
	sh tools/model_check.sh --spoiled models/fakeram_256x128.sv $(BUILD)/model_check

# The derivative's views into its own build folder's handoff, and its own
# checks
.PHONY: wide-handoff wide-own-checks wide-identity-check wide-identity-check-fails
wide-handoff:
	@$(MAKE) --no-print-directory wide-src
	@$(WIDE_MAKE) handoff-one

wide-own-checks:
	@$(WIDE_MAKE) own-checks

# The derivative's layout and views against the base: outline, pins, pin
# order, abstract and view interfaces must be identical, while rows, macros,
# keep-outs and grid are reported as changed by design.
WIDE_HANDOFF  ?= $(WIDE_BUILD)/handoff
WIDE_CHANGED   = --changed rows macros keep-outs grid --macro-master fakeram_256x64 fakeram_256x128

wide-identity-check:
	$(COMPARE_LAYOUTS) $(WIDE_CHANGED) \
	    --base-def $(BASE_DEF) --base-lef $(BASE_LEF) --base-lib $(BASE_LIB) --base-gds $(BASE_GDS) \
	    --final-def $(WIDE_BUILD)/flow/final.def --final-lef $(WIDE_HANDOFF)/mdet.lef \
	    --final-lib $(foreach corner,SS TT FF,$(WIDE_HANDOFF)/mdet_$(corner).lib) --final-gds $(WIDE_BUILD)/flow/final.gds

# With the derivative's allowances, a moved macro passes as a change, and a
# moved pin must still fail, on the pin and its abstract shape alone.
wide-identity-check-fails:
	@mkdir -p $(BUILD)
	@$(COMPARE_LAYOUTS) $(WIDE_CHANGED) $(IDENTITY_REFERENCE) \
	    --final-def $(IDENTITY_CASES)/moved_macro.def --final-lef $(IDENTITY_CASES)/reference.lef \
	    --final-lib $(IDENTITY_CASES)/reference.lib --final-gds $(IDENTITY_CASES)/reference.gds \
	    > $(BUILD)/wide_identity_moved_macro.log 2>&1 || \
	    { echo "wide-identity-check-fails: the moved macro failed, see $(BUILD)/wide_identity_moved_macro.log"; exit 1; }
	@grep -q '^CHANGED macros: 1 differences, as allowed' $(BUILD)/wide_identity_moved_macro.log || \
	    { echo "wide-identity-check-fails: the moved macro was not reported as a change"; exit 1; }
	@if $(COMPARE_LAYOUTS) $(WIDE_CHANGED) $(IDENTITY_REFERENCE) \
	        --final-def $(IDENTITY_CASES)/moved_pin.def --final-lef $(IDENTITY_CASES)/moved_pin.lef \
	        --final-lib $(IDENTITY_CASES)/reference.lib --final-gds $(IDENTITY_CASES)/reference.gds \
	        > $(BUILD)/wide_identity_moved_pin.log 2>&1; then \
	    echo "wide-identity-check-fails: the moved pin passed"; exit 1; \
	fi
	@grep -E '^(FAIL|DIFFERENT)' $(BUILD)/wide_identity_moved_pin.log
	@grep -v '^#' $(IDENTITY_CASES)/moved_pin.expected > $(BUILD)/wide_identity_moved_pin.expected
	@grep -E '^(FAIL|DIFFERENT)' $(BUILD)/wide_identity_moved_pin.log | diff $(BUILD)/wide_identity_moved_pin.expected - > /dev/null || \
	    { echo "wide-identity-check-fails: failed, but not exactly as $(IDENTITY_CASES)/moved_pin.expected"; exit 1; }
	@echo "wide-identity-check-fails: failed as expected"

# ------------------------------------------------------------------------------
# Square-outline derivative
# ------------------------------------------------------------------------------

# The derivative is the final revision's sources, unpatched, laid in its own
# build folder on a square outline with the base's pins queried from the
# base's routed database and its own macros, grid, tree, scan order and
# spares. FLOW_GRADE switches the flow's derivative steps.
SQUARE_BUILD ?= $(BUILD)/square
SQUARE_MAKE = $(MAKE) --no-print-directory DESIGN=design_final.json BUILD=$(SQUARE_BUILD) RECOVERY=1 \
              PIN_SOURCE=$(abspath $(FLOW))/final.odb PIN_FLOORPLAN=square_floorplan \
              SIGNOFF_CONFIG=signoff/mdet_square.toml FLOW_GRADE=square SPARE_RECORD=runs/spares_square.txt

.PHONY: square-place square-route square-layout
square-place: final-src eco
	$(SQUARE_MAKE) place

square-route: final-src eco
	$(SQUARE_MAKE) route

square-layout: final-src eco
	$(SQUARE_MAKE) gds

.PHONY: square-handoff square-own-checks square-synth-check square-sources-check square-sources-check-fails
square-handoff:
	@$(MAKE) --no-print-directory final-src
	@$(SQUARE_MAKE) handoff-one

square-own-checks:
	@$(SQUARE_MAKE) own-checks

# The derivative's netlist is the final revision's: synthesis sees the same
# sources, constraints and script, so the two netlists must be equal.
square-synth-check:
	@$(SQUARE_MAKE) synth
	@$(MAKE) --no-print-directory DESIGN=design_final.json BUILD=$(FINAL_BUILD) synth
	cmp $(SQUARE_BUILD)/synth/mdet.v $(FINAL_BUILD)/synth/mdet.v
	@echo "square-synth-check: the derivative's netlist is the final revision's"

# In place of a second run of the final revision's function checks, the
# derivative's sign-off configuration must name the same design, modes,
# constraints, models, scan and crossings as the final revision's.
SAME_FUNCTION = python3 scripts/same_function.py signoff/mdet_final.toml

square-sources-check:
	$(SAME_FUNCTION) signoff/mdet_square.toml

# A copy that names the fast grade's design file must fail on it.
square-sources-check-fails:
	@mkdir -p $(BUILD)
	@sed 's/^design  = "design_final.json"$$/design  = "design_fast.json"/' signoff/mdet_square.toml > $(BUILD)/mdet_square_other_design.toml
	@if $(SAME_FUNCTION) $(BUILD)/mdet_square_other_design.toml > $(BUILD)/square_sources_check_fails.log 2>&1; then \
	    echo "square-sources-check-fails: the altered configuration passed"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/square_sources_check_fails.log
	@grep -qx 'FAIL design: design_final.json in signoff/mdet_final.toml, design_fast.json in $(BUILD)/mdet_square_other_design.toml' \
	    $(BUILD)/square_sources_check_fails.log || \
	    { echo "square-sources-check-fails: failed, but not on the design file"; exit 1; }
	@echo "square-sources-check-fails: failed as expected"

# Nets across the corridors' west ends, the channel mouths and the north
# pins' descent, by layer, on the routed layout
.PHONY: square-crossings
square-crossings:
	python3 scripts/crossing_counts.py --def $(SQUARE_BUILD)/flow/final.def \
	    --cut south_corridor x 99.09 43.08 50.78 --cut north_corridor x 99.09 92.78 100.27 \
	    --cut south_part_0_mouth y 43.08 104.36 114.10 --cut north_part_0_mouth y 100.27 104.36 114.10 \
	    --cut south_part_1_mouth y 43.08 61.11 70.79 --cut north_part_1_mouth y 100.27 61.11 70.79 \
	    --cut south_part_2_mouth y 43.08 17.80 27.54 --cut north_part_2_mouth y 100.27 17.80 27.54 \
	    --cut weight_south_mouth y 50.78 115.81 125.55 --cut weight_north_mouth y 92.78 115.81 125.55 \
	    --cut north_descent y 121 85.0 142.29

# Every M1 and M2 rail of the derivative's grid meets the M5 straps where
# they cross it. The base grid, whose middle band's top VDD rail is joined
# by 7 of its 32 crossings, must fail on that rail.
.PHONY: square-rail-check rail-check-fails
square-rail-check: final-src
	@$(SQUARE_MAKE) floorplan
	@python3 scripts/rail_vias.py --def $(SQUARE_BUILD)/flow/2_grid.def > $(SQUARE_BUILD)/rail_check.log 2>&1; \
	    status=$$?; tail -n 1 $(SQUARE_BUILD)/rail_check.log; exit $$status

rail-check-fails: floorplan
	@if python3 scripts/rail_vias.py --def $(FLOW)/2_grid.def > $(BUILD)/rail_check_fails.log 2>&1; then \
	    echo "rail-check-fails: the base grid passed"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/rail_check_fails.log
	@grep -qx 'FAIL VDD rail at y 73.170, x 1.080 to 174.042: 7 of 32 strap crossings joined' $(BUILD)/rail_check_fails.log || \
	    { echo "rail-check-fails: failed, but not on the band's top VDD rail"; exit 1; }
	@echo "rail-check-fails: failed as expected"

# Congestion picture from the flow's own global route reports, and the
# worst read and write path of each Gram macro at placement
.PHONY: square-congestion-map square-gram-paths
SQUARE_CONGESTION_PNG ?= runs/r53_groute_congestion.png
SQUARE_RUN            ?= r53

square-congestion-map:
	$(PINNED) $(PYTHON_EXE) scripts/congestion_picture.py --def $(SQUARE_BUILD)/flow/6_cts.def \
	    --lef-dir $(PLATFORM_DIR)/lef --reports $(SQUARE_BUILD)/flow/7_first_congestion-1.rpt \
	    --final-report $(SQUARE_BUILD)/flow/7_congestion.rpt --log $(SQUARE_BUILD)/flow/7_groute.log \
	    --run $(SQUARE_RUN) --out $(SQUARE_CONGESTION_PNG)

square-gram-paths:
	FLOW_GRADE=square GRAM_MACROS=12 PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(SQUARE_BUILD)/flow/5_place.def SDC=$(FUNC_SDC) \
	    $(PINNED) openroad -no_splash -exit scripts/gram_paths.tcl > $(SQUARE_BUILD)/gram_paths.log 2>&1
	@awk '/^macro/ { macro = $$2 " " $$3 } / \((MET|VIOLATED)\)/ { print macro, $$1, $$(NF - 1), $$NF }' $(SQUARE_BUILD)/gram_paths.log

SQUARE_PLACED ?= $(SQUARE_BUILD)/flow/final.def
SQUARE_FAILS  ?= $(BUILD)/square_floorplan_fails
SQUARE_TURNED  = u_gram_store.g_bank[0].g_group[1].g_part[2].u_sram.u_macro
SQUARE_GATED   = u_gram_store.g_bank[0].g_group[0].g_part[0].u_sram.u_macro
CHECK_SQUARE   = python3 scripts/check_floorplan.py --settings $(SQUARE_BUILD)/flow/1_floorplan.json --flow flow

.PHONY: square-floorplan-check-fails

# A copy of the placed layout with one south Gram macro turned from FS to S
# and the clock gate of another moved 20 um north must fail on exactly
# those. Turning the macro puts its clock pin on the far side from its gate,
# so that gate fails as well. The layout's own failures, if any, show in
# both runs and are set aside by comparing the two.
square-floorplan-check-fails:
	@mkdir -p $(SQUARE_FAILS)
	@awk -v macro='$(SQUARE_TURNED)' -v gate='$(subst u_macro,u_clock_gate.g_strong.u_cell,$(SQUARE_GATED))' \
	    '{ name = $$2; gsub(/\\/, "", name) } \
	     name == macro && $$10 == "FS" { $$10 = "S" } \
	     name == gate && $$6 == "(" { $$8 += 20000 } \
	     { print }' $(SQUARE_PLACED) > $(SQUARE_FAILS)/altered.def
	@test $$(diff $(SQUARE_PLACED) $(SQUARE_FAILS)/altered.def | grep -c '^>') = 2 || \
	    { echo "square-floorplan-check-fails: the copy was not altered in two lines"; exit 1; }

	@$(CHECK_SQUARE) --def $(SQUARE_PLACED) > $(SQUARE_FAILS)/unaltered.log 2>&1; \
	    tail -n 1 $(SQUARE_FAILS)/unaltered.log | grep -Eq '^floorplan check: (pass|[0-9]+ failures)$$' || \
	    { echo "square-floorplan-check-fails: the check did not finish on the unaltered layout"; exit 1; }
	@if $(CHECK_SQUARE) --def $(SQUARE_FAILS)/altered.def > $(SQUARE_FAILS)/altered.log 2>&1; then \
	    echo "square-floorplan-check-fails: the altered layout passed"; exit 1; \
	fi

	@grep '^FAIL' $(SQUARE_FAILS)/unaltered.log | LC_ALL=C sort > $(SQUARE_FAILS)/unaltered.fails
	@grep '^FAIL' $(SQUARE_FAILS)/altered.log | LC_ALL=C sort > $(SQUARE_FAILS)/altered.fails
	@LC_ALL=C comm -13 $(SQUARE_FAILS)/unaltered.fails $(SQUARE_FAILS)/altered.fails > $(SQUARE_FAILS)/added.fails
	@LC_ALL=C comm -23 $(SQUARE_FAILS)/unaltered.fails $(SQUARE_FAILS)/altered.fails > $(SQUARE_FAILS)/removed.fails
	@cat $(SQUARE_FAILS)/added.fails
	@grep -qxF 'FAIL $(SQUARE_TURNED) has orientation S, expected FS' $(SQUARE_FAILS)/added.fails && \
	    grep -qF 'FAIL clock gate of $(SQUARE_TURNED) is ' $(SQUARE_FAILS)/added.fails && \
	    grep -qF 'FAIL clock gate of $(SQUARE_GATED) is ' $(SQUARE_FAILS)/added.fails && \
	    test $$(wc -l < $(SQUARE_FAILS)/added.fails) = 3 && test ! -s $(SQUARE_FAILS)/removed.fails || \
	    { echo "square-floorplan-check-fails: failed, but not exactly on the turned macro and the moved gate"; exit 1; }
	@echo "square-floorplan-check-fails: failed as expected"

# The derivative's layout and views against the final revision: ports, pin
# edges, layers and order along each edge, macro names and masters, abstract
# pins and view interfaces must be identical, while the outline, pin places,
# rows, macro places, keep-outs and grid are its own. The abstract's SIZE
# and each GDS outline are held to their own DEF's die.
SQUARE_HANDOFF  ?= $(SQUARE_BUILD)/handoff
SQUARE_CHANGED   = --changed outline pin-places rows macros keep-outs grid --same-macros
SQUARE_VIEWS     = --final-lef $(SQUARE_HANDOFF)/mdet.lef \
                   --final-lib $(foreach corner,SS TT FF,$(SQUARE_HANDOFF)/mdet_$(corner).lib) \
                   --final-gds $(SQUARE_BUILD)/flow/final.gds
FINAL_REFERENCE  = --base-def $(FINAL_DEF) --base-lef $(FINAL_LEF) --base-lib $(FINAL_LIB) --base-gds $(FINAL_GDS)
SQUARE_SWAPPED   = s_gram_tdata[0] s_gram_tdata[1]

.PHONY: square-identity-check square-identity-check-fails square-identity-cases-fails
square-identity-check:
	$(COMPARE_LAYOUTS) $(SQUARE_CHANGED) $(FINAL_REFERENCE) \
	    --final-def $(SQUARE_BUILD)/flow/final.def $(SQUARE_VIEWS)

# reordered_pin TARGET DEF CASE REFERENCE VIEWS FIRST SECOND: a copy of DEF
# with the places of the pins FIRST and SECOND of one edge swapped must fail
# against REFERENCE with the derivative's allowances, exactly as
# $(IDENTITY_CASES)/CASE.expected says.
define reordered_pin
	@mkdir -p $(BUILD)
	@awk -v first='$(6)' -v second='$(7)' ' \
	    $$1 == "PINS" { pins = 1 } \
	    $$1 == "END" && $$2 == "PINS" { pins = 0 } \
	    pins && $$1 == "-" { pin = $$2 } \
	    pins && (pin == first || pin == second) && ($$2 == "FIXED" || $$2 == "PLACED") { \
	        if (NR == FNR) { place[pin] = $$0; found++ } else $$0 = place[pin == first ? second : first] \
	    } \
	    NR > FNR { print } \
	    END { if (found != 2) exit 1 }' \
	    $(2) $(2) > $(BUILD)/$(3).def || \
	    { echo "$(1): $(6) and $(7) not both placed in $(2)"; exit 1; }
	@if $(COMPARE_LAYOUTS) $(SQUARE_CHANGED) $(4) --final-def $(BUILD)/$(3).def $(5) > $(BUILD)/$(3).log 2>&1; then \
	    echo "$(1): the reordered pins passed"; exit 1; \
	fi
	@grep -E '^(FAIL|DIFFERENT)' $(BUILD)/$(3).log
	@grep -v '^#' $(IDENTITY_CASES)/$(3).expected > $(BUILD)/$(3).expected
	@grep -E '^(FAIL|DIFFERENT)' $(BUILD)/$(3).log | diff $(BUILD)/$(3).expected - > /dev/null || \
	    { echo "$(1): failed, but not exactly as $(IDENTITY_CASES)/$(3).expected"; exit 1; }
	@echo "$(1): failed as expected"
endef

# The derivative's DEF with two adjacent west pins swapped, and in CI the
# small reference layout with two of its west pins swapped
square-identity-check-fails:
	$(call reordered_pin,$@,$(SQUARE_BUILD)/flow/final.def,reordered_pin,$(FINAL_REFERENCE),$(SQUARE_VIEWS),$(word 1,$(SQUARE_SWAPPED)),$(word 2,$(SQUARE_SWAPPED)))

square-identity-cases-fails:
	$(call reordered_pin,$@,$(IDENTITY_CASES)/reference.def,reordered_small,$(IDENTITY_REFERENCE),--final-lef $(IDENTITY_CASES)/reference.lef --final-lib $(IDENTITY_CASES)/reference.lib --final-gds $(IDENTITY_CASES)/reference.gds,s_gram_tdata[0],s_gram_tdata[35])
# Layout picture, drawn by OpenROAD from the DEF
picture:
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) PICTURE=$(basename $(PLACED_DEF)).png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(basename $(PLACED_DEF))_picture.log 2>&1

clean:
	rm -rf $(SYNTH) $(FLOW)
