#!/bin/sh
# ==============================================================================
# xcheck.sh : four-state reset check in poppy, RTL and netlist
# ==============================================================================

set -u

netlist=$1
work=$2

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
models=$platform/verilog/stdcell
sram_models=$(for master in ${SRAM_MASTERS:-fakeram_256x64}; do printf "models/%s.sv " $master; done)
mkdir -p "$work"
failed=0

# One run: exit 0, XCHECK PASS and no XCHECK FAIL
judge() {
    name=$1
    status=$2
    log=$3
    grep -E '^XCHECK' "$log" | head -10
    if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log" || grep -q 'XCHECK FAIL' "$log"; then
        echo "xcheck $name: FAIL (exit $status), see $log"
        failed=1
    else
        echo "xcheck $name: pass"
    fi
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# functions, so run-time copies under their names serve them.
: > "$work/cells.v"
for vt in R L SL; do
    for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$models/$file" >> "$work/cells.v"
    done
done

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# The wrappers of the RTL instantiate kit cells, which the models give.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("'"${DESIGN:-design.json}"'"))["files"]))')
${POPPY:-poppy} sim -nospecify --top mdet_xcheck_tb --seed 1 \
    tests/xcheck/mdet_xcheck_tb.sv $rtl $sram_models "$work/cells.v" > "$work/rtl.log" 2>&1
judge rtl $? "$work/rtl.log"

# ------------------------------------------------------------------------------
# Final netlist
# ------------------------------------------------------------------------------

${POPPY:-poppy} sim -nospecify --top mdet_xcheck_tb --seed 1 \
    tests/xcheck/mdet_xcheck_tb.sv "$netlist" $sram_models "$work/cells.v" > "$work/netlist.log" 2>&1
judge netlist $? "$work/netlist.log"

exit $failed
