#!/bin/sh
# ==============================================================================
# scan_sim.sh : scan shift simulation of a netlist in poppy
# ==============================================================================

set -u

netlist=$1
work=$2
chains=$3

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
models=$platform/verilog/stdcell
sram_models=$(for master in ${SRAM_MASTERS:-fakeram_256x64}; do printf "models/%s.sv " $master; done)
mkdir -p "$work"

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
# Chain lengths
# ------------------------------------------------------------------------------

lengths=$(awk '/^chain/ { printf "+chain%d=%d ", $2, $3 }' "$chains")
count=$(echo "$lengths" | wc -w)
if [ "$count" -ne 16 ]; then
    echo "scan sim: $chains lists $count chains, expected 16"
    exit 1
fi

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

${POPPY:-poppy} sim -nospecify --top scan_shift_tb --seed 1 \
    tests/scan/scan_shift_tb.sv "$netlist" $sram_models "$work/cells.v" \
    $lengths +seed=7 > "$work/sim.log" 2>&1
status=$?

grep -E '^SCAN|Error|error' "$work/sim.log" | head -30
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log" || grep -q 'SCAN FAIL' "$work/sim.log"; then
    echo "scan sim: FAIL (exit $status), see $work/sim.log"
    exit 1
fi
echo "scan sim: pass"
