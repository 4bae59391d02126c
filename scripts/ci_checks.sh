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

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

step "model self-check" python3 model/check_model.py
step "sign-off function, base revision" signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci_function" -j 4
step "final revision sources" make final-src
step "sign-off function, final revision" signoff run signoff/mdet_final.toml --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci_function_final" -j 4
step "metal fix 1 sources" make fix1-src
step "sign-off function, metal fix 1" signoff run signoff/mdet_fix1.toml --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci_function_fix1" -j 4
step "fast grade constraints current" make fast-sdc-check
step "fast grade constraints, edited copy" make fast-sdc-check-fails
step "fast grade sources" make fast-src
step "sign-off function, fast grade" signoff run signoff/mdet_fast.toml --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci_function_fast" -j 4
step "wide-memory derivative constraints current" make wide-sdc-check
step "wide macro model and its spoiled copies" make wide-model-check
step "wide-memory derivative sources" make wide-src
step "sign-off function, wide-memory derivative" signoff run signoff/mdet_wide.toml --only lock,design,bench,coverage,mutants \
    --out "$BUILD/ci_function_wide" -j 4
step "layout comparison with the derivative's allowances" make wide-identity-check-fails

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

echo
echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
