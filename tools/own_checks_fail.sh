#!/bin/sh
# ==============================================================================
# own_checks_fail.sh : each own check on a spoiled copy of the layout
# ==============================================================================

set -u

flow=$1
work=$2
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"
passed=0

# expect_fail NAME COMMAND...: the check must fail on its spoiled input
expect_fail() {
    name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "$name: PASSED on a spoiled input, see $work/$name.log"
        passed=1
    else
        grep -E 'FAIL' "$work/$name.log" | head -3
        echo "$name: failed as it must"
    fi
}

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Every tree buffer becomes the weakest plain buffer.
sed -E '/^ *- clkbuf/ s/ BUF[A-Za-z0-9]+_ASAP7_75t_(R|L|SL) / BUFx2_ASAP7_75t_R /' \
    "$flow/final.def" > "$work/weak_tree.def"
expect_fail clock_report env PLATFORM_DIR="$platform" CORNER=SS LAYOUT="$work/weak_tree.def" \
    SDC=constraints/mdet_func.sdc openroad -no_splash -exit scripts/clock_report.tcl

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Every RVT cell becomes its SLVT twin.
sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$flow/final.def" > "$work/all_slvt.def"
expect_fail slvt_share python3 scripts/slvt_share.py --def "$work/all_slvt.def" --limit 35

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# One flip-flop takes its scan input from the net of another one's, which
# cuts its chain there.
python3 - "$flow/final.v" "$work/broken_chain.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
inputs = list(re.finditer(r"\.SI\(([^)]*)\)", text))
first, other = inputs[0], inputs[len(inputs) // 2]
text = text[:first.start()] + ".SI(%s)" % other.group(1) + text[first.end():]
open(sys.argv[2], "w").write(text)
PYTHON
expect_fail scan_sim sh tools/scan_sim.sh "$work/broken_chain.v" "$work/scan" "$flow/scan_chains.txt"

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# The output buffer of s_vec_tready reads a net that nothing drives.
python3 - "$flow/final.v" "$work/open_ready.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"\(\.A\(([^)]*)\),\s*\.Y\(s_vec_tready\)\)", text)
if match is None:
    sys.exit("no buffer drives s_vec_tready")
text = text[:match.start(1)] + "xcheck_open" + text[match.end(1):]
open(sys.argv[2], "w").write(text)
PYTHON
expect_fail xcheck sh tools/xcheck.sh "$work/open_ready.v" "$work/xcheck"

exit $passed
