#!/bin/sh
# ==============================================================================
# eqcheck_job.sh : equivalence of the last CI netlist with the RTL
# ==============================================================================

set -e

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
build=${BUILD:-build}
sram_masters=${SRAM_MASTERS:-fakeram_256x64}
work=$(realpath "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

libraries=""
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib; do
        libraries="$libraries $lib_dir/asap7sc7p5t_$group"
    done
done
blackboxes=""
for master in $sram_masters; do
    libraries="$libraries $lib_dir/$master.lib"
    blackboxes="$blackboxes --blackbox $master"
done
lib_list=$(printf "'%s', " $libraries | sed 's/, $//')
lib_flags=$(printf -- "--lib %s " $libraries)

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------

# The scan outputs are tied low in the RTL and stitched in layout, so they
# leave both designs.
$GATESYN ref --top mdet $lib_flags $blackboxes --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$build/synth/rtl_files.txt")

# Netlist copy without the scan output ports
NETLIST_IN="$build/flow/4_global_place.odb" NETLIST_COPY="$work/in/net.v" PLATFORM_DIR=$platform \
    $LAYPNR -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1
cp -r "$build/synth/stages" "$work/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Where the reference holds an x (a read past the end of an array, say),
# synthesis may take any value, so such an x must count as a don't-care.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/eqcheck: reference finding: /'
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mdet'
verilog_design2_top: 'mdet'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'scan_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 1800
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck: exit $status, see $work/run.log"
    exit 1
fi
echo "eqcheck: equivalent"
