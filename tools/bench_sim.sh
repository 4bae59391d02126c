#!/bin/sh
# ==============================================================================
# bench_sim.sh : one run of the block's bench in poppy
# ==============================================================================

set -u

work=$1
rtl_dir=$2
bench=$3
shift 3

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
models=$platform/verilog/stdcell
mkdir -p "$work"

# The wrappers of the RTL instantiate kit cells, which the models give.
: > "$work/cells.v"
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
    cat "$models/$file" >> "$work/cells.v"
done

# design.json's RTL, taken from RTL_DIR
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl_dir/#g")

${POPPY:-poppy} sim -nospecify --top mdet_tb --seed 1 --threads 1 \
    "$bench" $rtl models/fakeram_256x64.sv "$work/cells.v" "$@" > "$work/sim.log" 2>&1
status=$?

grep -E '^BENCH' "$work/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/sim.log" || grep -q 'BENCH FAIL' "$work/sim.log"; then
    echo "bench sim: FAIL (exit $status), see $work/sim.log"
    exit 1
fi
echo "bench sim: pass"
