# ==============================================================================
# backend_tools.mk : simulator commands of the back-end checks
# ==============================================================================

POPPY ?= poppy

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

SCAN_NETLIST ?= $(FLOW)/final.v
SCAN_SIM_DIR ?= $(BUILD)/scan_sim

SCAN_SIM_RECIPE = SRAM_MASTERS="$(strip $(SRAM_MASTERS))" PLATFORM_DIR=$(PLATFORM_DIR) POPPY=$(POPPY) $(PINNED) sh tools/scan_sim.sh $(SCAN_NETLIST) $(SCAN_SIM_DIR) $(FLOW)/scan_chains.txt

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

XCHECK_DIR ?= $(BUILD)/xcheck

XCHECK_RECIPE = DESIGN=$(DESIGN) SRAM_MASTERS="$(strip $(SRAM_MASTERS))" PLATFORM_DIR=$(PLATFORM_DIR) POPPY=$(POPPY) $(PINNED) sh tools/xcheck.sh $(FLOW)/final.v $(XCHECK_DIR)

# ------------------------------------------------------------------------------
# Checks on inputs that must fail
# ------------------------------------------------------------------------------

OWN_CHECKS_FAIL_RECIPE = PLATFORM_DIR=$(PLATFORM_DIR) POPPY=$(POPPY) $(PINNED) sh tools/own_checks_fail.sh $(FLOW) $(BUILD)/own_checks_fail

# ------------------------------------------------------------------------------
# Scan clock multiplexer
# ------------------------------------------------------------------------------

CLOCK_MUX_DIR ?= $(BUILD)/clock_mux

CLOCK_MUX_RECIPE = PLATFORM_DIR=$(PLATFORM_DIR) POPPY=$(POPPY) $(PINNED) sh tools/clock_mux_sim.sh

# ------------------------------------------------------------------------------
# Bench run on other sources
# ------------------------------------------------------------------------------

# BENCH_SIM_RECIPE WORK RTL_DIR BENCH PLUSARGS...
BENCH_SIM_RECIPE = PLATFORM_DIR=$(PLATFORM_DIR) POPPY=$(POPPY) $(PINNED) sh tools/bench_sim.sh

# Weight access response times across a core reset (run r77)
WEIGHT_RESET_RECIPE = PLATFORM_DIR=$(PLATFORM_DIR) POPPY=$(POPPY) $(PINNED) sh tools/weight_reset_sweep.sh

# Lone pairs on unwritten vector buffer entries, four states
LOOP_X_RECIPE = PLATFORM_DIR=$(PLATFORM_DIR) POPPY=$(POPPY) $(PINNED) sh tools/loop_x_trace.sh
