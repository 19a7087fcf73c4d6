#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The runs, defines and SRAM of the configuration come from its design description, as for the Verilator bench.
DESIGN=${DESIGN:-design.json}
config=$(scripts/design_config.py "$DESIGN") || exit 2
eval "$config"
TESTS=$BENCH_RUNS
ONLY=""
SEED=1
START=()
while [ $# -gt 0 ]; do
    case "$1" in
        --seed) SEED="$2"; shift 2 ;;
        --seed=*) SEED="${1#--seed=}"; shift ;;
        --random-start) START=(--two-state=random:"$2" --two-state-module "$DESIGN_TOP"); shift 2 ;;
        -*) echo "usage: tools/sim_bench.sh [TEST] [--seed N] [--random-start N]" >&2; exit 2 ;;
        *) ONLY="$1"; shift ;;
    esac
done
if [ -n "$ONLY" ]; then
    case " $TESTS " in
        *" $ONLY "*) TESTS="$ONLY" ;;
        *) echo "unknown test $ONLY" >&2; exit 2 ;;
    esac
fi

BUILD=build/sim
CELLS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$DESIGN_SRAM.v"
mkdir -p "$BUILD"

# MODELS AND FILE LIST
{
    echo '`timescale 1ns/1ps'
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SRAM"
} > "$BUILD/$DESIGN_SRAM.v"
if ! grep -q 'parameter VERBOSE = 0 ;' "$BUILD/$DESIGN_SRAM.v"; then
    echo "the SRAM model's VERBOSE parameter was not found" >&2
    exit 1
fi
{
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    for define in $DESIGN_DEFINES; do
        echo "$define"
    done
    echo "--timescale 1ns/1ps"
    echo "$CELLS/primitives.v"
    echo "$CELLS/sky130_fd_sc_hd.v"
    echo "$BUILD/$DESIGN_SRAM.v"
    ls rtl/*.v
    echo tb/darter_tb_ahb_check.sv
    echo tb/darter_tb_det_check.sv
    echo tb/darter_rsp_tb.sv
} > "$BUILD/files.f"

# RUNS
# At the 100 MHz grade's clk_core period and at the required 80 MHz, unless PERIODS names others.
PERIODS=${PERIODS:-10 12.5}
passed=0
failed=0
for period in $PERIODS; do
    mkdir -p "$BUILD/$period"
    for test in $TESTS; do
        log="$BUILD/$period/run.$test.log"
        poppy sim -f "$BUILD/files.f" --top "$BENCH_TOP" --seed "$SEED" --cache "$BUILD/cache" --threads 4 "${START[@]}" \
            +test="$test" +seed="$SEED" +period_ns="$period" > "$log" 2>&1
        code=$?
        verdict=$(grep '^BENCH ' "$log" | tail -1)
        collisions=$(grep -c 'WARNING: Writing and reading' "$log")
        if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$collisions" -eq 0 ]; then
            passed=$((passed + 1))
            printf '%-14s %5s ns  pass\n' "$test" "$period"
        else
            failed=$((failed + 1))
            reason=$(grep -m 1 '^ERROR' "$log")
            [ "$collisions" -ne 0 ] && reason="$collisions SRAM read and write collisions; $reason"
            printf '%-14s %5s ns  FAIL  %s\n' "$test" "$period" "${reason:-${verdict:-exit code $code}}"
        fi
    done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
