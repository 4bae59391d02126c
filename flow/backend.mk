# ==============================================================================
# backend.mk : clock tree, routing, GDS, ECO and sign-off targets
# ==============================================================================

include tools/backend_tools.mk

BACKEND_COMMON = flow/corners.tcl $(FUNC_SDC)
SIGNOFF_CONFIG ?= signoff/mdet.toml
SPEF_DIR       ?= $(BUILD)/signoff/mdet/parasitics

.PHONY: cts route final gds eco signoff own-checks own-checks-fail \
        clock-report slvt-share scan-sim xcheck layout-picture

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

cts: place
	$(call stage,6_cts,$(FLOW)/6_cts.odb,$(FLOW)/5_place.odb.hash flow/cts.tcl $(BACKEND_COMMON),$(call layout_recipe,cts,$(FLOW)/5_place.odb))

route: cts
	$(call stage,7_groute,$(FLOW)/7_groute.odb,$(FLOW)/6_cts.odb.hash flow/groute.tcl $(BACKEND_COMMON),$(call layout_recipe,groute,$(FLOW)/6_cts.odb))
	$(call stage,8_droute,$(FLOW)/8_droute.odb,$(FLOW)/7_groute.odb.hash flow/droute.tcl $(BACKEND_COMMON),$(call layout_recipe,droute,$(FLOW)/7_groute.odb))

final: route
	$(call stage,9_final,$(FLOW)/9_final.odb,$(FLOW)/8_droute.odb.hash flow/final.tcl $(BACKEND_COMMON),$(call layout_recipe,final,$(FLOW)/8_droute.odb))

# The ECO stage leaves the database as it is when nothing misses, so the
# hand-off files always come from it.
eco: final
	$(call stage,10_eco,$(FLOW)/10_eco.odb,$(FLOW)/9_final.odb.hash flow/eco.tcl $(BACKEND_COMMON),$(call layout_recipe,eco,$(FLOW)/9_final.odb))
	@cp $(FLOW)/10_eco.def $(FLOW)/final.def
	@cp $(FLOW)/10_eco.odb $(FLOW)/final.odb
	@cp $(FLOW)/10_eco.v   $(FLOW)/final.v

gds: eco
	$(call stage,gds,$(FLOW)/final.gds,$(FLOW)/10_eco.odb.hash flow/gds.py,$(GDS_RECIPE))

# ------------------------------------------------------------------------------
# Own checks beside sign-off
# ------------------------------------------------------------------------------

clock-report:
	$(CLOCK_REPORT_RECIPE) > $(BUILD)/clock_report.log 2>&1 || { tail -20 $(BUILD)/clock_report.log; exit 1; }
	@grep -E '^(clock|CLOCK)' $(BUILD)/clock_report.log

slvt-share:
	python3 scripts/slvt_share.py --def $(FLOW)/final.def --limit 35

scan-sim:
	$(SCAN_SIM_RECIPE)

xcheck:
	$(XCHECK_RECIPE)

own-checks: clock-report slvt-share scan-sim xcheck

# Each own check on an input that must fail
own-checks-fail:
	$(OWN_CHECKS_FAIL_RECIPE)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff: gds
	signoff run $(SIGNOFF_CONFIG) > $(BUILD)/signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

layout-picture:
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW)/final.def PICTURE=doc/layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1
