#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: tools/xcheck.sh [--replace FILE]... [--build DIR] [--seed N]" >&2
    exit 2
}

# A FILE given with --replace stands in for the design file of the same name.
REPLACE=()
BUILD=build/xcheck
SEED=1
while [ $# -gt 0 ]; do
    case "$1" in
        --replace) REPLACE+=("$2"); shift 2 ;;
        --build) BUILD="$2"; shift 2 ;;
        --seed) SEED="$2"; shift 2 ;;
        *) usage ;;
    esac
done
mkdir -p "$BUILD"
start=$SECONDS

fail() {
    echo "$1" >&2
    echo "0 passed, 1 failed"
    exit 1
}

# DESIGN FILES
# The files, defines and SRAM of the configuration come from its design description.
DESIGN=${DESIGN:-design.json}
config=$(scripts/design_config.py "$DESIGN") || fail "no configuration from $DESIGN"
eval "$config"
read -r -a RTL <<< "$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")"
[ ${#RTL[@]} -gt 0 ] || fail "$DESIGN lists no files"
for file in "${REPLACE[@]}"; do
    [ -f "$file" ] || fail "no file $file"
    found=0
    for index in "${!RTL[@]}"; do
        if [ "$(basename "${RTL[$index]}")" = "$(basename "$file")" ]; then
            echo "replaced ${RTL[$index]} by $file"
            RTL[$index]="$file"
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$file replaces no design file"
done

# MODELS AND FILE LIST
# The SRAM model prints every access unless VERBOSE is 0, and it has no timescale of its own.
SRAM_MODEL="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$DESIGN_SRAM.v"
CELLS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
{
    echo '`timescale 1ns/1ps'
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SRAM_MODEL"
} > "$BUILD/$DESIGN_SRAM.v"
grep -q 'parameter VERBOSE = 0 ;' "$BUILD/$DESIGN_SRAM.v" \
    || fail "the SRAM model's VERBOSE parameter was not found"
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
    printf '%s\n' "${RTL[@]}"
    echo tests/xcheck/xcheck_tb.sv
} > "$BUILD/files.f"

# RUN
# Four states, every register unknown at the start.
poppy sim -f "$BUILD/files.f" --top xcheck_tb --seed "$SEED" --cache "$BUILD/cache" --threads 4 \
    > "$BUILD/run.log" 2>&1
code=$?

# VERDICT
passed=$(grep -c '^CHECK .* pass ' "$BUILD/run.log")
failed=$(grep -c '^CHECK .* FAIL ' "$BUILD/run.log")
grep '^CHECK .* FAIL ' "$BUILD/run.log" | sed 's/^CHECK //'
if [ $((passed + failed)) -eq 0 ] || ! grep -q '^BENCH ' "$BUILD/run.log" \
    || { [ $code -ne 0 ] && [ $failed -eq 0 ]; }; then
    grep -m 5 -i 'error' "$BUILD/run.log" >&2
    echo "the simulation did not finish (exit $code); see $BUILD/run.log"
    failed=$((failed + 1))
fi
grep '^BENCH ' "$BUILD/run.log"
echo "total $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
