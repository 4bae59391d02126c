#!/bin/sh
# ==============================================================================
# loop_x_trace.sh : lone-pair unknown-value trace in poppy
# ==============================================================================

set -u

work=$1
final_src=$2

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
models=$platform/verilog/stdcell
mkdir -p "$work"
failed=0

# The wrappers of the RTL instantiate kit cells, which the models give.
: > "$work/cells.v"
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
    cat "$models/$file" >> "$work/cells.v"
done

base_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
final_rtl=$(echo "$base_rtl" | sed "s#rtl/#$final_src/rtl/#g")

# run NAME RTL_FILES OPTIONS...
run() {
    name=$1
    files=$2
    shift 2
    ${POPPY:-poppy} sim -nospecify --top loop_x_tb --seed 1 --threads 1 \
        tests/loop_x/loop_x_tb.sv $files models/fakeram_256x64.sv "$work/cells.v" "$@" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
}

# Every assertion failure must be loop_to_lane, and the driver's replica
# of it must count the same failures at the same edges.
assertion_count() {
    grep -c 'ProcAssertFail' "$1"
}

foreign_assertions() {
    grep -A1 'ProcAssertFail' "$1" | grep 'Scope:' | grep -vc '\.loop_to_lane$'
}

same_edges() {
    grep -A1 'ProcAssertFail' "$1" | grep 'Scope:' | awk '{print $2}' | sort -n > "$1.tool_edges"
    grep '^LOOP ' "$1" | awk '{print $2}' | sort -n > "$1.driver_edges"
    cmp -s "$1.tool_edges" "$1.driver_edges"
}

# judge_trace NAME: loop_to_lane fires, results and monitors pass
judge_trace() {
    log=$work/$1.log
    count=$(assertion_count "$log")
    driver=$(sed -n 's/^LOOPX loop_to_lane failures seen by the driver: //p' "$log")
    grep -E '^(LOOPX|XMON)' "$log" | tail -8
    if ! grep -q '^LOOPX PASS' "$log" || [ "$count" -eq 0 ] || [ "$(foreign_assertions "$log")" -ne 0 ] ||
       [ "$driver" != "$count" ] || ! same_edges "$log"; then
        echo "loop-x $1: FAIL ($count loop_to_lane failures, $driver seen by the driver), see $log"
        failed=1
    else
        echo "loop-x $1: pass ($count loop_to_lane failures, the driver's at the same edges)"
    fi
}

# judge_clean NAME: exit 0, no assertion failure, monitors pass
judge_clean() {
    log=$work/$1.log
    status=$(cat "$work/$1.status")
    grep -E '^(LOOPX|XMON)' "$log" | tail -6
    if [ "$status" -ne 0 ] || ! grep -q '^LOOPX PASS' "$log" || [ "$(assertion_count "$log")" -ne 0 ]; then
        echo "loop-x $1: FAIL (exit $status), see $log"
        failed=1
    else
        echo "loop-x $1: pass"
    fi
}

# judge_spoiled NAME LINE: the driver must fail, on LINE
judge_spoiled() {
    log=$work/$1.log
    grep -E '^XMON FAIL' "$log" | head -3
    if grep -q '^LOOPX PASS' "$log" || ! grep -q "$2" "$log"; then
        echo "loop-x $1: the spoiled run was not caught, see $log"
        failed=1
    else
        echo "loop-x $1: caught as expected"
    fi
}

# ------------------------------------------------------------------------------
# Trace runs
# ------------------------------------------------------------------------------

run base "$base_rtl"
judge_trace base

run final "$final_rtl" +define+FINAL_REVISION +expected=expected_final.hex
judge_trace final

# ------------------------------------------------------------------------------
# Known vector buffer before reset
# ------------------------------------------------------------------------------

run base_preload "$base_rtl" +preload
judge_clean base_preload

run final_preload "$final_rtl" +define+FINAL_REVISION +expected=expected_final.hex +preload
judge_clean final_preload

# ------------------------------------------------------------------------------
# Monitors on spoiled runs
# ------------------------------------------------------------------------------

run spoil_tdata "$base_rtl" +spoil=tdata
judge_spoiled spoil_tdata '^XMON FAIL .*: m_det_tdata is unknown'

run spoil_lone "$base_rtl" +spoil=lone
judge_spoiled spoil_lone '^XMON FAIL .*: broadcast_estimate of a result row'

run spoil_buffer "$base_rtl" +spoil=buffer
judge_spoiled spoil_buffer '^XMON FAIL .*: result buffer entry written is unknown'

run spoil_count "$base_rtl" +spoil=count
judge_spoiled spoil_count '^XMON FAIL .*: a sequencing or count register is unknown'

run spoil_lone_final "$final_rtl" +define+FINAL_REVISION +expected=expected_final.hex +spoil=lone
judge_spoiled spoil_lone_final '^XMON FAIL .*: previous_estimate of a result row'

exit $failed
