# ==============================================================================
# tools.mk : tool commands and stage recipes of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
EQCHECK      ?= eqcheck
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff

# Every run is held to the cores named here, one thread each.
CPUS         ?= 0-$(shell expr $(THREADS) - 1)
PINNED        = taskset -c $(CPUS)

# SRAM macros of the revision; the wide-memory derivative adds the wide one
SRAM_MASTERS  = fakeram_256x64 $(if $(filter wide,$(FLOW_GRADE)),fakeram_256x128)

LAYOUT_ENV    = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) THREADS=$(THREADS) FUNC_SDC=$(FUNC_SDC) FLOW_GRADE=$(FLOW_GRADE)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_RECIPE = SRAM_MASTERS="$(strip $(SRAM_MASTERS))" SYNTH_DIR=$(SYNTH) SYNTH_FILE_LIST=$(SYNTH)/rtl_files.txt SYNTH_SDC=$(FUNC_SDC) \
               THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
               $(PINNED) $(GATESYN) tools/synth.tcl

# Messages that stop the flow: an SDC line that synthesis could not apply.
SYNTH_LOG_CHECK = ! grep -E '\[SDC-0' $(SYNTH)/mdet.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# layout_recipe STAGE INPUT
layout_recipe = $(LAYOUT_ENV) STAGE_INPUT=$(2) $(PINNED) $(LAYPNR) -exit flow/$(1).tcl

# A stage log with a constraint that matched nothing, or a check_setup
# report with unconstrained endpoints or unclocked registers, fails the
# flow. Only scan_clk may lack an input delay, since it is no clock in the
# functional mode.
LAYOUT_LOG_CHECK = ! grep -E '\[(WARNING|ERROR) STA-' $(FLOW)/[0-9]_*.log
SETUP_CHECK = awk ' \
    /input ports? missing set_input_delay/ { listing = 1; next } \
    listing && /^  / { if ($$1 !~ /^scan_clk$$/) { print "no input delay: " $$1; bad = 1 } next } \
    { listing = 0 } \
    /^Warning/ { print; bad = 1 } \
    END { exit bad }' $(FLOW)/4_check_setup.rpt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIVALENCE_RECIPE = BUILD=$(BUILD) SRAM_MASTERS="$(strip $(SRAM_MASTERS))" THREADS=$(THREADS) GATESYN="$(PINNED) $(GATESYN)" EQCHECK="$(PINNED) $(EQCHECK)" LAYPNR="$(PINNED) $(LAYPNR)" \
                 PLATFORM_DIR=$(PLATFORM_DIR) sh tools/eqcheck_job.sh

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------

# mutant_proof_recipe MUTANT PINS
mutant_proof_recipe = THREADS=$(THREADS) GATESYN="$(PINNED) $(GATESYN)" EQCHECK="$(PINNED) $(EQCHECK)" \
                      PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) sh tools/mutant_proof.sh $(1) $(2)

# ------------------------------------------------------------------------------
# Metal fix 1 patch mapping
# ------------------------------------------------------------------------------

# fix1_map_recipe PATCH_DIR: the patch module onto the spare kinds
fix1_map_recipe = PATCH_DIR=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                  $(PINNED) $(GATESYN) tools/fix1_map.tcl
