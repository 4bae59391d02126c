#!/bin/sh
# ==============================================================================
# weight_reset_sweep.sh : weight access sweep across a core reset
# ==============================================================================

set -u

work=$1
rtl_dir=$2
shift 2

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
models=$platform/verilog/stdcell
mkdir -p "$work"

# The clock and reset unit and the clock gates instantiate kit cells
: > "$work/cells.v"
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
    cat "$models/$file" >> "$work/cells.v" || exit 1
done

timeout 600 ${POPPY:-poppy} sim -nospecify --top weight_reset_sweep --seed 1 --threads 1 \
    tests/weight_reset/weight_reset_sweep.sv "$rtl_dir/clock_reset.sv" "$rtl_dir/axil_regs.sv" \
    "$rtl_dir/weight_store.sv" "$rtl_dir/sram_256x64.sv" "$rtl_dir/clock_gate.sv" "$rtl_dir/clock_mux.sv" \
    "$rtl_dir/sync_2ff.sv" models/fakeram_256x64.sv \
    "$work/cells.v" "$@" > "$work/sim.log" 2>&1
status=$?

grep -E '^SWEEP SUMMARY|^WEIGHT SWEEP' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^WEIGHT SWEEP PASS' "$work/sim.log" || grep -q 'WEIGHT SWEEP FAIL' "$work/sim.log"; then
    echo "weight reset sweep: FAIL (exit $status), see $work/sim.log"
    exit 1
fi
echo "weight reset sweep: pass, trials in $work/sim.log"
