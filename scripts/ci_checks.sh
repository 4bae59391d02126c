#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh : the checks of every landing, counted
# ==============================================================================
set -u -o pipefail

THREADS="${THREADS:-8}"
BUILD="${BUILD:-build}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL"
    fi
}

# Side-by-side steps: each writes its log, and finish_steps counts them in
# the order they were started.
started=()

start_step() {
    local name="$1"
    shift
    local log="$BUILD/ci_logs/${#started[@]}.log"
    mkdir -p "$BUILD/ci_logs"
    started+=("$name")
    ( "$@" > "$log" 2>&1; echo $? > "$log.status" ) &
}

finish_steps() {
    wait
    local index
    for index in "${!started[@]}"; do
        local name="${started[$index]}"
        local log="$BUILD/ci_logs/$index.log"
        echo "=== $name"
        cat "$log"
        if [ "$(cat "$log.status" 2>/dev/null)" = 0 ]; then
            passed=$((passed + 1))
            echo "--- $name: pass"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "--- $name: FAIL"
        fi
    done
    started=()
}

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

step "model self-check" python3 model/check_model.py
step "documents build and their references resolve" make doc-check
step "document check on a broken reference and a short underline" make doc-check-fails
step "final revision sources" make final-src
step "metal fix 1 sources" make fix1-src
step "fast grade constraints current" make fast-sdc-check
step "fast grade constraints, edited copy" make fast-sdc-check-fails
step "fast grade sources" make fast-src
step "wide-memory derivative constraints current" make wide-sdc-check
step "wide macro model and its spoiled copies" make wide-model-check
step "wide-memory derivative sources" make wide-src
step "layout comparison with the derivative's allowances" make wide-identity-check-fails
step "layout comparison with the square's allowances, two pins swapped" make square-identity-cases-fails
step "square-outline derivative names the final revision's function" make square-sources-check
step "same-function check on an altered configuration" make square-sources-check-fails

# The five revisions' function checks run side by side, three jobs each,
# and beside the first flow steps below.
for config in mdet:base mdet_final:final mdet_fix1:fix1 mdet_fast:fast mdet_wide:wide; do
    start_step "sign-off function, ${config#*:}" signoff run "signoff/${config%%:*}.toml" \
        --only lock,design,bench,coverage,mutants --out "$BUILD/ci_function_${config#*:}" -j 3
done

# ------------------------------------------------------------------------------
# Flow through global placement
# ------------------------------------------------------------------------------

step "flow to global placement" make ci-flow THREADS="$THREADS"
step "equivalence with the RTL" make equivalence THREADS="$THREADS"
step "early sign-off" make early
step "floorplan check" make floorplan-check
step "floorplan check on a bad floorplan" make floorplan-check-fails
step "identity check on altered layouts and views" make identity-check-fails
step "scan clock multiplexer" make clock-mux-check
step "scan clock multiplexer, clock parked high" make clock-mux-check-fails
step "weight accesses beside update reads and across core resets" make weight-reset-sweep
step "weight access sweep on mutant 15 and on the former read bound" make weight-reset-sweep-fails
step "lone pairs on unwritten vector buffer entries, four states" make loop-x-trace

# The steps below make the metal fix 1 sources again, which its function
# check reads, so the side-by-side checks end here.
finish_steps

step "bench of metal fix 1 on the base RTL" make bounded-wait-fails
step "layer comparison on a small generated GDS" make gds-compare-small

# ------------------------------------------------------------------------------
# Spares and the metal fix patch
# ------------------------------------------------------------------------------

# Both need the spares, which the placement stage inserts, so the base flow
# runs on to the routed ECO stage here.
step "base layout to the ECO stage" make eco THREADS="$THREADS"
step "spare check on an altered layout" make spare-check-fails
step "metal fix 1 patch" make fix1-patch THREADS="$THREADS"
step "metal fix 1 patch with no spare flip-flop free" make fix1-map-fails

# ------------------------------------------------------------------------------
# Square-outline derivative's floorplan and grid
# ------------------------------------------------------------------------------

step "rail check on the base grid" make rail-check-fails
step "square-outline derivative's grid joins every rail" make square-rail-check THREADS="$THREADS"

echo
echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
