#!/bin/sh
# ==============================================================================
# clock_mux_sim.sh : scan clock multiplexer test in poppy
# ==============================================================================

set -u

work=$1
shift

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
models=$platform/verilog/stdcell
mkdir -p "$work"

${POPPY:-poppy} sim -nospecify --top clock_mux_tb --seed 1 \
    tests/scan/clock_mux_tb.sv rtl/clock_mux.sv \
    "$models/asap7sc7p5t_AO_RVT_TT_201020.v" "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$@" > "$work/sim.log" 2>&1
status=$?

grep -E '^CLOCK MUX|Error|error' "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^CLOCK MUX PASS' "$work/sim.log" || grep -q 'CLOCK MUX FAIL' "$work/sim.log"; then
    echo "clock mux sim: FAIL (exit $status), see $work/sim.log"
    exit 1
fi
echo "clock mux sim: pass"
