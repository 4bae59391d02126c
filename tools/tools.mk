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

# Recovery of release 1.6 (design specification, section 16): the final,
# fast, wide and square revisions set RECOVERY=1, and the final revision
# also SETUP_RECOVERY=1; the base and metal fix 1 leave both empty and run
# as released. laypnr's own options, which the stage scripts pass on:
# -no_gate_clones has the tree builder copy no clock gate or multiplexer,
# -few_cells has the tree stage's setup repair change only cells of the
# paths under its margin (its default sizes every cell together),
# -hold_missed_only has hold repair add nothing at endpoints that meet the
# margin (its default pads them).
TREE_OPTIONS        = $(if $(SETUP_RECOVERY),-no_gate_clones)
TREE_REPAIR_OPTIONS = $(if $(SETUP_RECOVERY),-few_cells)
HOLD_OPTIONS        = $(if $(RECOVERY),-hold_missed_only)

LAYOUT_ENV    = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) THREADS=$(THREADS) FUNC_SDC=$(FUNC_SDC) FLOW_GRADE=$(FLOW_GRADE) \
                RECOVERY=$(RECOVERY) SETUP_RECOVERY=$(SETUP_RECOVERY) TREE_OPTIONS="$(TREE_OPTIONS)" TREE_REPAIR_OPTIONS="$(TREE_REPAIR_OPTIONS)" HOLD_OPTIONS="$(HOLD_OPTIONS)"

# The stages that the recovery changes also hash a record of its settings,
# which the placement target writes.
RECOVERY_INPUT  = $(if $(RECOVERY),$(FLOW)/recovery.txt)
RECOVERY_RECORD = $(if $(RECOVERY),mkdir -p $(FLOW) && \
                  printf '%s\n' 'RECOVERY=$(RECOVERY)' 'SETUP_RECOVERY=$(SETUP_RECOVERY)' 'TREE_OPTIONS=$(TREE_OPTIONS)' 'TREE_REPAIR_OPTIONS=$(TREE_REPAIR_OPTIONS)' 'HOLD_OPTIONS=$(HOLD_OPTIONS)' > $(FLOW)/recovery.txt,true)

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

# mode_recipe STAGE INPUT SDC MODE: a session on one mode's constraints
mode_recipe = $(LAYOUT_ENV) FUNC_SDC=$(3) ECO_MODE=$(4) STAGE_INPUT=$(2) $(PINNED) $(LAYPNR) -exit flow/$(1).tcl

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
