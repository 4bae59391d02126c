#!/bin/sh
# ==============================================================================
# model_check.sh : self-test of the 256 x 128 macro model
# ==============================================================================

set -u

bench=tests/models/fakeram_256x128_check.sv
top=fakeram_256x128_check
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# ------------------------------------------------------------------------------
# Spoiled models
# ------------------------------------------------------------------------------

# The model must pass, and the kit's stub and each sed copy of the model must
# fail with the reason named.
if [ "${1:-}" = "--spoiled" ]; then
    good=${2:-models/fakeram_256x128.sv}
    work=${3:-build/model_check}
    spoiled=$work/spoiled
    mkdir -p "$spoiled"
    status=0

    # expect NAME MODEL VERDICT: the last line of the check must hold VERDICT
    expect() {
        sh "$0" "$2" "$work/$1" > "$work/$1.log" 2>&1
        outcome=$?
        verdict=$(tail -1 "$work/$1.log")
        echo "$1: $verdict"
        case "$3:$outcome:$verdict" in
            "MODEL PASS:0:MODEL PASS") ;;
            "MODEL PASS:"*) echo "$1: the model failed, see $work/$1.log"; status=1 ;;
            *:0:*) echo "$1: PASSED a spoiled model, see $work/$1.log"; status=1 ;;
            *"$3"*) echo "$1: failed as it must" ;;
            *) echo "$1: failed, but not on '$3', see $work/$1.log"; status=1 ;;
        esac
    }

    # spoil NAME EXPRESSION: sed copy of the model, which must differ from it
    spoil() {
        sed "$2" "$good" > "$spoiled/$1.sv"
        if cmp -s "$good" "$spoiled/$1.sv"; then
            echo "$1: the edit left the model unchanged"
            status=1
        fi
    }

    spoil held_output "s/rd_out <= 'x;/rd_out <= rd_out;/"
    spoil write_first 's/rd_out <= memory\[addr_in\];/rd_out <= we_in ? wd_in : memory[addr_in];/'
    spoil follows_address 's/always_ff @(posedge clk)/always @(posedge clk, addr_in)/'
    spoil disabled_write 's/if (ce_in) begin/if (ce_in || we_in) begin/'

    expect model "$good" "MODEL PASS"
    expect kit_stub "$platform/verilog/fakeram_256x128.v" "whole-word write"
    expect held_output "$spoiled/held_output.sv" "unknown output after an edge with ce_in low"
    expect write_first "$spoiled/write_first.sv" "read before write"
    expect follows_address "$spoiled/follows_address.sv" "output held between edges"
    expect disabled_write "$spoiled/disabled_write.sv" "write with ce_in low"
    exit $status
fi

# ------------------------------------------------------------------------------
# One model
# ------------------------------------------------------------------------------

model=${1:?usage: model_check.sh MODEL [WORK] | --spoiled [MODEL] [WORK]}
work=${2:-build/model_check/$(basename "$model" | sed 's/\.s\?v$//')}
mkdir -p "$work"
reasons=""

if [ ! -f "$model" ]; then
    echo "MODEL FAIL no file $model"
    exit 1
fi

# judge NAME STATUS LOG: a run passes on exit 0 and MODEL PASS alone
judge() {
    grep -E '^MODEL' "$3" | sed "s/^/$1: /"
    verdict=$(grep -E '^MODEL (PASS|FAIL)' "$3" | tail -1)
    if [ "$2" -eq 0 ] && [ "$verdict" = "MODEL PASS" ]; then
        return
    fi
    case "$verdict" in
        "MODEL FAIL "*) reason="$1: ${verdict#MODEL FAIL }" ;;
        *) reason="$1: exit $2 without a failed check, see $3" ;;
    esac
    reasons="${reasons:+$reasons; }$reason"
}

# Four-state run
${POPPY:-poppy} sim -nospecify --timescale 1ns/1ps --top $top --seed 1 \
    "$bench" "$model" > "$work/four_state.log" 2>&1
judge "four states" $? "$work/four_state.log"

# Two-state run with the x settings of sign-off
rm -rf "$work/obj"
if verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module $top --Mdir "$work/obj" -o check \
        "$bench" "$model" > "$work/two_state_build.log" 2>&1; then
    "$work/obj/check" +verilator+rand+reset+2 +verilator+seed+1 > "$work/two_state.log" 2>&1
    judge "two states" $? "$work/two_state.log"
else
    reasons="${reasons:+$reasons; }two states: the bench does not build, see $work/two_state_build.log"
fi

if [ -n "$reasons" ]; then
    echo "MODEL FAIL $reasons"
    exit 1
fi
echo "MODEL PASS"
