# ==============================================================================
# backend.mk : clock tree, routing, GDS, ECO and sign-off targets
# ==============================================================================

include tools/backend_tools.mk

BACKEND_COMMON = flow/corners.tcl flow/libraries.tcl $(FUNC_SDC)
SIGNOFF_CONFIG ?= signoff/mdet.toml
CLOCK_SPEF     ?= $(FLOW)/10_eco.spef

# A run that leaves no GDS fails, whatever KLayout's exit code.
GDS_RECIPE = { rm -f $(FLOW)/final.gds; PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(FLOW)/final.def GDS_OUT=$(FLOW)/final.gds \
             $(PINNED) klayout -zz -r flow/gds.py && test -s $(FLOW)/final.gds; }

.PHONY: cts route final gds eco handoff handoff-one fix1-handoff handoff-sdc handoff-sdc-check handoff-sdc-check-fails \
        signoff signoff-one own-checks own-checks-fail clock-report slvt-share scan-sim xcheck \
        final-floorplan-check layout-picture unit-picture clock-figures clock-figures-fails hold-census \
        spare-check final-spare-check spare-check-fails

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

cts: place
	$(call stage,6_cts,$(FLOW)/6_cts.odb,$(FLOW)/5_place.odb.hash flow/cts.tcl flow/scan_restitch.tcl $(BACKEND_COMMON) $(RECOVERY_INPUT),$(call layout_recipe,cts,$(FLOW)/5_place.odb))

route: cts
	$(call stage,7_groute,$(FLOW)/7_groute.odb,$(FLOW)/6_cts.odb.hash flow/groute.tcl $(BACKEND_COMMON) $(RECOVERY_INPUT),$(call layout_recipe,groute,$(FLOW)/6_cts.odb))
	$(call stage,8_droute,$(FLOW)/8_droute.odb,$(FLOW)/7_groute.odb.hash flow/droute.tcl $(BACKEND_COMMON),$(call layout_recipe,droute,$(FLOW)/7_groute.odb))

final: route
	$(call stage,9_final,$(FLOW)/9_final.odb,$(FLOW)/8_droute.odb.hash flow/final.tcl $(BACKEND_COMMON),$(call layout_recipe,final,$(FLOW)/8_droute.odb))

# The ECO stage leaves the database as it is when nothing misses, so the
# hand-off files always come from it. An unchanged copy is not rewritten,
# since sign-off may be reading it.
# With the recovery the stage runs in the functional mode first, then in
# scan shift on that result, and a last session records the functional
# mode's slacks at the end (flow/eco.tcl, flow/mode_hold.tcl).
ifneq ($(RECOVERY),)
eco: final
	$(call stage,10_eco_func,$(FLOW)/10_eco_func.odb,$(FLOW)/9_final.odb.hash flow/eco.tcl flow/vt_recovery.tcl flow/rail_row.tcl $(BACKEND_COMMON) $(RECOVERY_INPUT),ECO_STAGE=10_eco_func $(call layout_recipe,eco,$(FLOW)/9_final.odb))
	$(call stage,10_eco,$(FLOW)/10_eco.odb,$(FLOW)/10_eco_func.odb.hash flow/eco.tcl $(SHIFT_SDC) $(BACKEND_COMMON) $(RECOVERY_INPUT),$(call mode_recipe,eco,$(FLOW)/10_eco_func.odb,$(SHIFT_SDC),shift))
	$(call stage,10_eco_mode,$(FLOW)/10_eco_func_hold.txt,$(FLOW)/10_eco.odb.hash flow/mode_hold.tcl $(BACKEND_COMMON),$(call mode_recipe,mode_hold,$(FLOW)/10_eco.odb,$(FUNC_SDC),func))
	@cat $(FLOW)/10_eco_func_hold.txt
else
eco: final
	$(call stage,10_eco,$(FLOW)/10_eco.odb,$(FLOW)/9_final.odb.hash flow/eco.tcl flow/vt_recovery.tcl flow/rail_row.tcl $(BACKEND_COMMON),$(call layout_recipe,eco,$(FLOW)/9_final.odb))
endif
	@for kind in def odb v; do \
	    cmp -s $(FLOW)/10_eco.$$kind $(FLOW)/final.$$kind || cp $(FLOW)/10_eco.$$kind $(FLOW)/final.$$kind; \
	done

gds: eco
	$(call stage,gds,$(FLOW)/final.gds,$(FLOW)/10_eco.odb.hash flow/gds.py,$(GDS_RECIPE))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CHECK   ?= $(HANDOFF)_sdc_check
HANDOFF_CORNERS ?= SS TT FF
SHIFT_SDC       ?= constraints/mdet_shift.sdc
# Sign-off writes its reports under build/signoff of the project, whatever
# the build folder of the revision.
SIGNOFF_OUT     ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
HANDOFF_MODES    = func:$(FUNC_SDC) shift:$(SHIFT_SDC)

# One session a corner writes each timing view; the slow one also writes
# the abstract. The SPEF is sign-off's own extraction, which sets the via
# resistances that the ECO stage's extraction leaves out, so the integrator
# times what was signed off. The constraints and their check come last.
# The layout target ahead of the views. Metal fix 1 leaves it empty, since
# its layout is made from the base database by a target of its own.
HANDOFF_LAYOUT ?= gds

handoff-one: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	@for corner in SS TT FF; do \
	    echo "views $$corner: running"; \
	    { VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(CLOCK_SPEF) CORNER=$$corner $(call layout_recipe,views,$(FLOW)/final.odb) \
	        > $(HANDOFF)/views_$$corner.log 2>&1; echo $$? > $(HANDOFF)/views_$$corner.status; } & \
	done; wait; \
	for corner in SS TT FF; do \
	    test "$$(cat $(HANDOFF)/views_$$corner.status)" = 0 || { echo "views $$corner: failed, see $(HANDOFF)/views_$$corner.log"; exit 1; }; \
	    test -s $(HANDOFF)/mdet_$$corner.lib || { echo "views $$corner: no timing view"; exit 1; }; \
	done
	@test -s $(HANDOFF)/mdet.lef || { echo "handoff: no abstract"; exit 1; }
	@rm -f $(HANDOFF)/mdet_views_*.sdc
	@cp $(FLOW)/final.gds $(HANDOFF)/mdet.gds
	@cp $(FLOW)/final.v $(HANDOFF)/mdet.v
	@test -s $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "handoff: no sign-off extraction in $(SIGNOFF_OUT)"; exit 1; }
	@cp $(SIGNOFF_OUT)/parasitics/SS.spef $(HANDOFF)/mdet.spef
	@$(MAKE) --no-print-directory handoff-sdc
	@ls $(HANDOFF)
	@$(MAKE) --no-print-directory handoff-sdc-check

# Metal fix 1's views are written from its build folder alone, with its
# design file and sign-off configuration, the way the final revision's are.
FIX1_MAKE   = $(MAKE) --no-print-directory DESIGN=design_fix1.json BUILD=$(FIX1_BUILD) BASE_FLOW=$(abspath $(FLOW)) \
              SIGNOFF_CONFIG=signoff/mdet_fix1.toml HANDOFF_LAYOUT= CLOCK_SPEF=$(FIX1_BUILD)/flow/11_fix1.spef \
              OWN_CHECKS="$(FIX1_OWN_CHECKS)"

# The spare check holds every spare to its insertion record, which the
# patch changes on purpose. In metal fix 1, sign-off's frozen check holds
# every cell's master and place, and the patch record lists the spares used.
FIX1_OWN_CHECKS = clock-report slvt-share scan-sim xcheck final-floorplan-check handoff-sdc-check-fails
FIX1_LAYOUT = final.gds final.def final.odb final.v 11_fix1.spef

fix1-handoff:
	@for file in $(FIX1_LAYOUT); do \
	    test -s $(FIX1_BUILD)/flow/$$file || { echo "fix1-handoff: no $(FIX1_BUILD)/flow/$$file, make fix1-layout first"; exit 1; }; \
	done
	@$(FIX1_MAKE) handoff-one

# All six, the base into build/handoff and the final revision, metal fix 1,
# the fast grade and the two derivatives into their own build folders'
# handoff
handoff:
	@$(MAKE) --no-print-directory handoff-one
	@$(MAKE) --no-print-directory final-src
	@$(FINAL_MAKE) handoff-one
	@$(MAKE) --no-print-directory fix1-handoff
	@$(MAKE) --no-print-directory fast-src
	@$(FAST_MAKE) handoff-one
	@$(MAKE) --no-print-directory wide-src
	@$(WIDE_MAKE) handoff-one
	@$(SQUARE_MAKE) handoff-one

# The fast grade's views into its own build folder's handoff, and its own
# checks
.PHONY: fast-handoff fast-own-checks
fast-handoff:
	@$(MAKE) --no-print-directory fast-src
	@$(FAST_MAKE) handoff-one

fast-own-checks:
	@$(FAST_MAKE) own-checks

# Each mode's constraints at each corner, with every port delay a number,
# so that the integrator needs none of the sign-off command's procedures.
# The six sessions run side by side, each with its own copy of the kit's
# libraries with open clock gates.
HANDOFF_SDC_RECIPE = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(FLOW)/final.def SPEF=$(HANDOFF)/mdet.spef THREADS=$(THREADS) \
                     $(PINNED) openroad -no_splash -exit flow/handoff_sdc.tcl

handoff-sdc:
	@rm -f $(HANDOFF)/mdet_*.sdc
	@for view in $(HANDOFF_MODES); do \
	    mode=$${view%%:*}; sdc=$${view#*:}; \
	    for corner in $(HANDOFF_CORNERS); do \
	        echo "sdc $$mode $$corner: running"; \
	        { CORNER=$$corner SDC=$$sdc HANDOFF_SDC=$(HANDOFF)/mdet_$${mode}_$$corner.sdc \
	            OPEN_GATES_DIR=$(HANDOFF_CHECK)/liberty_$${mode}_$$corner $(HANDOFF_SDC_RECIPE) \
	            > $(HANDOFF)/sdc_$${mode}_$$corner.log 2>&1; echo $$? > $(HANDOFF)/sdc_$${mode}_$$corner.status; } & \
	    done; \
	done; wait; \
	for view in $(HANDOFF_MODES); do \
	    mode=$${view%%:*}; \
	    for corner in $(HANDOFF_CORNERS); do \
	        test "$$(cat $(HANDOFF)/sdc_$${mode}_$$corner.status)" = 0 || { echo "sdc $$mode $$corner: failed, see $(HANDOFF)/sdc_$${mode}_$$corner.log"; exit 1; }; \
	    done; \
	done

# handoff_sdc_check MODE CORNER SDC FLOW_SDC NETLIST SPEF WORK: the SDC in a
# fresh timer session with the netlist, the SPEF and the Liberty of the kit,
# with its clock gates open, and the SRAM alone, against the flow's SDC and
# sign-off's port slacks.
handoff_sdc_check = PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) python3 scripts/check_handoff_sdc.py \
                    --mode $(1) --corner $(2) --handoff-sdc $(3) --flow-sdc $(4) --netlist $(5) --spef $(6) \
                    --layout $(FLOW)/final.def --signoff $(SIGNOFF_OUT) --work $(7)

handoff-sdc-check:
	@mkdir -p $(HANDOFF_CHECK)
	@for view in $(HANDOFF_MODES); do \
	    mode=$${view%%:*}; sdc=$${view#*:}; \
	    for corner in $(HANDOFF_CORNERS); do \
	        { $(call handoff_sdc_check,$$mode,$$corner,$(HANDOFF)/mdet_$${mode}_$$corner.sdc,$$sdc,$(HANDOFF)/mdet.v,$(HANDOFF)/mdet.spef,$(HANDOFF_CHECK)/$${mode}_$$corner) \
	            > $(HANDOFF_CHECK)/$${mode}_$$corner.log 2>&1; echo $$? > $(HANDOFF_CHECK)/$${mode}_$$corner.status; } & \
	    done; \
	done; wait; \
	status=0; for view in $(HANDOFF_MODES); do \
	    mode=$${view%%:*}; \
	    for corner in $(HANDOFF_CORNERS); do \
	        cat $(HANDOFF_CHECK)/$${mode}_$$corner.log; \
	        test "$$(cat $(HANDOFF_CHECK)/$${mode}_$$corner.status)" = 0 || status=1; \
	    done; \
	done; exit $$status

# The altered copy names s_vec_last, which is no port. The check must fail
# on it, and for that reason.
handoff-sdc-check-fails:
	@mkdir -p $(HANDOFF_CHECK)
	@if $(call handoff_sdc_check,func,SS,tests/cases/handoff_unknown_port.sdc,$(FUNC_SDC),$(FLOW)/final.v,$(CLOCK_SPEF),$(HANDOFF_CHECK)/unknown_port) \
	        > $(HANDOFF_CHECK)/unknown_port.log 2>&1; then \
	    echo "handoff-sdc-check-fails: the altered SDC passed"; exit 1; \
	fi
	@grep "^FAIL hand-off SDC: .*'s_vec_last'" $(HANDOFF_CHECK)/unknown_port.log
	@grep -q "^FAIL hand-off SDC: Warning [0-9]*: handoff_unknown_port.sdc line [0-9]*, port 's_vec_last' not found" $(HANDOFF_CHECK)/unknown_port.log || \
	    { echo "handoff-sdc-check-fails: failed, but not on the unknown port"; exit 1; }
	@echo "handoff-sdc-check-fails: failed as expected"

# ------------------------------------------------------------------------------
# Own checks beside sign-off
# ------------------------------------------------------------------------------

# The kit has one set of wire rules, so the extraction of the ECO stage
# serves every corner.
clock-report:
	@test -f $(CLOCK_SPEF) || { echo "clock-report: no parasitics in $(CLOCK_SPEF)"; exit 1; }
	@status=0; for corner in SS TT FF; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner LAYOUT=$(FLOW)/final.def SPEF=$(CLOCK_SPEF) SDC=$(FUNC_SDC) \
	        $(PINNED) openroad -no_splash -exit scripts/clock_report.tcl > $(BUILD)/clock_report_$$corner.log 2>&1 || status=1; \
	    grep -E '^(corner|clock|         |CLOCK)' $(BUILD)/clock_report_$$corner.log || status=1; \
	done; exit $$status

slvt-share:
	python3 scripts/slvt_share.py --def $(FLOW)/final.def --limit 35

scan-sim:
	$(SCAN_SIM_RECIPE)

xcheck:
	$(XCHECK_RECIPE)

# Outline, utilization, pins, macros, chains and layers of the final layout
final-floorplan-check:
	@$(MAKE) --no-print-directory floorplan-check PLACED_DEF=$(FLOW)/final.def

# Spare clusters of the routed layout against their insertion record. The
# figures go to the revision's committed record under runs/.
SPARE_RECORD ?= runs/spares_$(if $(FROZEN_GRID),final,base).txt
SPARE_FAILS  ?= $(BUILD)/spare_check_fails
CHECK_SPARES  = python3 scripts/check_spares.py --lef-dir $(PLATFORM_DIR)/lef --record $(FLOW)/spares.txt

spare-check:
	$(CHECK_SPARES) --def $(FLOW)/final.def --out $(SPARE_RECORD)

final-spare-check:
	@$(FINAL_MAKE) spare-check

# A copy of the layout with one spare NAND moved 0.54 um east and one input
# of a spare NOR taken off its tie net must fail on exactly those two.
spare-check-fails:
	@mkdir -p $(SPARE_FAILS)
	@awk '$$2 == "spare_c2_r2_nand20" && $$5 == "FIXED" { $$7 += 540 } { print }' $(FLOW)/final.def | \
	    sed 's/ ( spare_c2_r2_nor20 A )//' > $(SPARE_FAILS)/altered.def
	@test $$(diff $(FLOW)/final.def $(SPARE_FAILS)/altered.def | grep -c '^>') = 2 || \
	    { echo "spare-check-fails: the copy was not altered in two lines"; exit 1; }
	@if $(CHECK_SPARES) --def $(SPARE_FAILS)/altered.def > $(SPARE_FAILS)/altered.log 2>&1; then \
	    echo "spare-check-fails: the altered layout passed"; exit 1; \
	fi
	@grep '^FAIL' $(SPARE_FAILS)/altered.log
	@grep -q '^FAIL spare_c2_r2_nand20 is at .*, inserted at ' $(SPARE_FAILS)/altered.log && \
	    grep -q '^FAIL spare_c2_r2_nor20/A is on no net, expected spare_c2_r2_lo' $(SPARE_FAILS)/altered.log && \
	    test $$(grep -c '^FAIL' $(SPARE_FAILS)/altered.log) = 2 || \
	    { echo "spare-check-fails: failed, but not exactly on the moved spare and the open input"; exit 1; }
	@echo "spare-check-fails: failed as expected"

OWN_CHECKS ?= clock-report slvt-share scan-sim xcheck final-floorplan-check handoff-sdc-check-fails spare-check spare-check-fails

own-checks: $(OWN_CHECKS)

# Each own check on an input that must fail
own-checks-fail:
	$(OWN_CHECKS_FAIL_RECIPE)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# One revision: sign-off and the own checks both run, and the target fails
# if either fails.
# SIGNOFF_FLAGS passes options such as --release to every revision's run.
SIGNOFF_FLAGS ?=

signoff-one: $(HANDOFF_LAYOUT)
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.status; \
	    tail -40 $(BUILD)/signoff.log
	$(MAKE) --no-print-directory own-checks
	@test "$$(cat $(BUILD)/signoff.status)" = 0 || { echo "signoff: sign-off failed, see $(BUILD)/signoff.log"; exit 1; }

# The base revision, the final revision, metal fix 1, the fast grade, the
# wide-memory derivative and the square-outline derivative, one after the
# other, then their hand-off views and the comparison of their layouts and
# views with the base or the final revision. Every part runs, and the
# target fails if any part failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-one || status=1; \
	$(MAKE) --no-print-directory final-src || status=1; \
	$(FINAL_MAKE) signoff-one || status=1; \
	$(MAKE) --no-print-directory fix1-layout || status=1; \
	$(FIX1_MAKE) signoff-one || status=1; \
	$(MAKE) --no-print-directory fast-src floorplan || status=1; \
	$(FAST_MAKE) signoff-one || status=1; \
	$(MAKE) --no-print-directory wide-src eco || status=1; \
	$(WIDE_MAKE) signoff-one || status=1; \
	$(MAKE) --no-print-directory final-src eco || status=1; \
	$(SQUARE_MAKE) signoff-one || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory identity-check || status=1; \
	$(MAKE) --no-print-directory fix1-identity-check || status=1; \
	$(MAKE) --no-print-directory fix1-gds-compare || status=1; \
	$(MAKE) --no-print-directory fast-identity-check || status=1; \
	$(MAKE) --no-print-directory wide-identity-check || status=1; \
	$(MAKE) --no-print-directory square-identity-check || status=1; \
	if [ $$status = 0 ]; then echo "signoff: six revisions signed off"; else echo "signoff: a part failed"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

LAYOUT_PNG    ?= doc/layout.png
PICTURE_WIDTH ?= 800

layout-picture:
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW)/final.def PICTURE=$(LAYOUT_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1

# Run that made the layout in $(FLOW), named on the unit picture
LAYOUT_RUN ?= r11

UNIT_PNG   ?= doc/placement.png

unit-picture:
	$(PINNED) python3 scripts/unit_picture.py --def $(FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef \
	    --run $(LAYOUT_RUN) --out $(UNIT_PNG)

# ------------------------------------------------------------------------------
# Clock figures and hold census
# ------------------------------------------------------------------------------

CLOCK_FIGURES ?= $(BUILD)/clock_figures

# Arrival at the port registers and SRAM clock pins at each corner; the fast
# corner also writes the hold paths into the scan inputs.
clock-figures:
	@test -f $(CLOCK_SPEF) || { echo "clock-figures: no parasitics in $(CLOCK_SPEF)"; exit 1; }
	@mkdir -p $(CLOCK_FIGURES)
	@status=0; for corner in SS TT FF; do \
	    paths=""; [ $$corner = FF ] && paths=$(CLOCK_FIGURES)/hold_paths_FF.json; \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner LAYOUT=$(FLOW)/final.def SPEF=$(CLOCK_SPEF) SDC=$(FUNC_SDC) \
	        ARRIVALS=$(CLOCK_FIGURES)/arrivals_$$corner.txt HOLD_PATHS=$$paths \
	        $(PINNED) openroad -no_splash -exit scripts/clock_figures.tcl > $(CLOCK_FIGURES)/clock_figures_$$corner.log 2>&1 || status=1; \
	    grep -E '^(corner|all|stream|AXI|SRAM|hold|FAIL|     |CLOCK)' $(CLOCK_FIGURES)/clock_figures_$$corner.log || status=1; \
	done; exit $$status

# The same layout with the clock pin of one weight SRAM cut off must fail.
clock-figures-fails:
	@mkdir -p $(CLOCK_FIGURES)
	@sed 's/( u_weight_store\.g_macro\\\[1\\\]\.u_sram\.u_macro clk ) //' $(FLOW)/final.def > $(CLOCK_FIGURES)/cut_clock.def
	@if cmp -s $(FLOW)/final.def $(CLOCK_FIGURES)/cut_clock.def; then echo "clock-figures-fails: the clock pin was not cut"; exit 1; fi
	@if PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS LAYOUT=$(CLOCK_FIGURES)/cut_clock.def SPEF=$(CLOCK_SPEF) SDC=$(FUNC_SDC) \
	        $(PINNED) openroad -no_splash -exit scripts/clock_figures.tcl > $(CLOCK_FIGURES)/cut_clock.log 2>&1; then \
	    echo "clock-figures-fails: the cut clock pin passed"; exit 1; \
	fi
	@grep -q 'FAIL an SRAM clock pin is no core_clk sink' $(CLOCK_FIGURES)/cut_clock.log || \
	    { echo "clock-figures-fails: failed, but not on the cut pin"; exit 1; }
	@echo "clock-figures-fails: failed as expected"

# Hold buffers of the final layout by endpoint, start and inserting stage
hold-census: clock-figures
	python3 scripts/hold_census.py --layout $(FLOW)/10_eco.def \
	    --stages $(FLOW)/5_place.def $(FLOW)/6_cts.def $(FLOW)/7_groute.def $(FLOW)/9_final.def \
	    --lef-dir $(PLATFORM_DIR)/lef --arrivals $(CLOCK_FIGURES)/arrivals_FF.txt \
	    --hold-paths $(CLOCK_FIGURES)/hold_paths_FF.json

# ------------------------------------------------------------------------------
# Metal fix 1
# ------------------------------------------------------------------------------

# Metal fix 1 is made on the base revision's routed database of this build.
# The fix RTL is synthesized in its own build folder, the differing logic is
# found by simulation against the routed base netlist, mapped onto the spare
# kinds and laid on free spares, and the changed nets are routed again. No
# cell is added, removed, moved or resized.
FIX1_REACH ?= 60
FIX1_PATCH  = $(BUILD)/patch
FIX1_RECORD = runs/fix1_patch.txt
PATCH_SCRIPTS = scripts/fix1_patch.py scripts/netlist_sim.py

.PHONY: fix1-layout fix1-stages fix1-patch fix1-patch-stages fix1-map-fails

fix1-layout: fix1-src gds
	$(FIX1_MAKE) fix1-stages

# The patch alone, laid on spares but not yet wired, for the mapping's
# failing case
fix1-patch: fix1-src eco
	$(FIX1_MAKE) fix1-patch-stages

fix1-patch-stages: synth
	@mkdir -p $(FLOW)
	$(call stage,fix1_arrivals,$(FIX1_PATCH)/base_arrivals.txt,$(BASE_FLOW)/final.odb $(BASE_FLOW)/10_eco.spef flow/fix1_arrivals.tcl,\
	    ARRIVALS=$(FIX1_PATCH)/base_arrivals.txt BASE_SPEF=$(BASE_FLOW)/10_eco.spef $(call layout_recipe,fix1_arrivals,$(BASE_FLOW)/final.odb))
	$(call stage,fix1_find,$(FIX1_PATCH)/patch.v,$(SYNTH)/mdet.v.hash $(FIX1_PATCH)/base_arrivals.txt.hash $(BASE_FLOW)/final.v $(PATCH_SCRIPTS),\
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) python3 scripts/fix1_patch.py find --base-netlist $(BASE_FLOW)/final.v \
	    --base-def $(BASE_FLOW)/final.def --fix-netlist $(SYNTH)/mdet.v --arrivals $(FIX1_PATCH)/base_arrivals.txt --out $(FIX1_PATCH))
	$(call stage,fix1_map,$(FIX1_PATCH)/mapped.v,$(FIX1_PATCH)/patch.v.hash tools/fix1_map.tcl,$(call fix1_map_recipe,$(FIX1_PATCH)))
	$(call stage,fix1_assign,$(FIX1_PATCH)/edits.tsv,$(FIX1_PATCH)/mapped.v.hash $(BASE_FLOW)/final.def $(PATCH_SCRIPTS),\
	    $(PINNED) python3 scripts/fix1_patch.py assign --patch $(FIX1_PATCH)/patch.json --mapped $(FIX1_PATCH)/mapped.v \
	    --base-netlist $(BASE_FLOW)/final.v --base-def $(BASE_FLOW)/final.def --arrivals $(FIX1_PATCH)/base_arrivals.txt \
	    --reach $(FIX1_REACH) --out $(FIX1_PATCH))
	@grep -h '^fix1' $(FIX1_PATCH)/patch.log $(FIX1_PATCH)/edits.log

fix1-stages: fix1-patch-stages
	$(call stage,11_fix1,$(FLOW)/11_fix1.odb,$(FIX1_PATCH)/edits.tsv.hash $(BASE_FLOW)/final.odb flow/fix1_eco.tcl $(BACKEND_COMMON),\
	    FIX1_EDITS=$(FIX1_PATCH)/edits.tsv $(call layout_recipe,fix1_eco,$(BASE_FLOW)/final.odb))
	@grep '^fix1:' $(FLOW)/11_fix1.log
	@for view in $(HANDOFF_MODES); do \
	    mode=$${view%%:*}; sdc=$${view#*:}; \
	    MODE=$$mode MODE_SDC=$$sdc $(call layout_recipe,fix1_timing,$(FLOW)/11_fix1.odb) > $(FLOW)/fix1_timing_$$mode.log 2>&1 || \
	        { echo "fix1 timing $$mode: failed, see $(FLOW)/fix1_timing_$$mode.log"; exit 1; }; \
	    cat $(FLOW)/fix1_timing_$$mode.txt; \
	done
	@for kind in def odb v; do \
	    cmp -s $(FLOW)/11_fix1.$$kind $(FLOW)/final.$$kind || cp $(FLOW)/11_fix1.$$kind $(FLOW)/final.$$kind; \
	done
	@for file in scan_chains.txt 1_floorplan.json; do \
	    cmp -s $(BASE_FLOW)/$$file $(FLOW)/$$file || cp $(BASE_FLOW)/$$file $(FLOW)/$$file; \
	done
	$(call stage,gds,$(FLOW)/final.gds,$(FLOW)/11_fix1.odb.hash flow/gds.py,$(GDS_RECIPE))
	python3 scripts/fix1_patch.py record --patch $(FIX1_PATCH) --flow $(FLOW) --out $(FIX1_RECORD)

# With every spare flip-flop taken, the real patch must stop on the first
# new register, with the message that names the kind.
fix1-map-fails:
	@if $(PINNED) python3 scripts/fix1_patch.py assign --patch $(FIX1_BUILD)/patch/patch.json --mapped $(FIX1_BUILD)/patch/mapped.v \
	        --base-netlist $(FLOW)/final.v --base-def $(FLOW)/final.def --arrivals $(FIX1_BUILD)/patch/base_arrivals.txt \
	        --reach $(FIX1_REACH) --mark-used dff \
	        --out $(FIX1_BUILD)/patch_fails > $(FIX1_BUILD)/fix1_map_fails.log 2>&1; then \
	    echo "fix1-map-fails: the patch was laid with no spare flip-flop free"; exit 1; \
	fi
	@grep 'FAIL' $(FIX1_BUILD)/fix1_map_fails.log
	@grep -q 'FAIL no free dff spare within $(FIX1_REACH).0 um' $(FIX1_BUILD)/fix1_map_fails.log || \
	    { echo "fix1-map-fails: failed, but not on the missing flip-flop"; exit 1; }
	@echo "fix1-map-fails: failed as expected"
