#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

TESTS="core_reset_beats held_inputs first_access_armed core_reset_pass window_gate_closed window_meets_ingress"
TESTS="$TESTS engine_write_gap window_write_armed ingress_window_adjacent core_reset_write_pending shift_gates_closed"
TESTS="$TESTS ingress_spare_fill"
# A patched copy of the extra bench may bring runs of its own.
TESTS="$TESTS ${EXTRA_TESTS:-}"
if [ $# -gt 0 ]; then
    case " $TESTS " in
        *" $1 "*) TESTS="$1" ;;
        *) echo "unknown test $1" >&2; exit 2 ;;
    esac
fi

# The defines and SRAM of the configuration come from its design description.
DESIGN=${DESIGN:-design.json}
config=$(scripts/design_config.py "$DESIGN") || exit 2
eval "$config"

BUILD=${EXTRA_BUILD:-build/extra}
RTL_DIR=${RTL_DIR:-rtl}
EXTRA_DIR=${EXTRA_DIR:-tests/extra}
CELLS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$DESIGN_SRAM.v"
mkdir -p "$BUILD"

# MODELS
{
    echo '`timescale 1ns/1ps'
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SRAM"
} > "$BUILD/$DESIGN_SRAM.v"
if ! grep -q 'parameter VERBOSE = 0 ;' "$BUILD/$DESIGN_SRAM.v"; then
    echo "the SRAM model's VERBOSE parameter was not found" >&2
    exit 1
fi

# BUILDS
# The probed build binds the port gate probes into the design, as make bench does, and the spare register probe
# into ingress, and GATE_PROBES turns on the checks of the extra bench that read them. The plain build is the one
# that sign-off's coverage and mutant runs make, and every run must pass in both. The negative runs build the
# probed one alone.
RTL=$(ls "$RTL_DIR"/*.v)
PROBES="tests/probes/darter_port_gate_probes.sv tests/probes/darter_ingress_spare_probe.sv"
VARIANTS=${EXTRA_VARIANTS:-probed plain}
case "$VARIANTS" in
    "probed plain" | probed | plain) ;;
    *) echo "EXTRA_VARIANTS is 'probed plain', probed or plain, not '$VARIANTS'" >&2; exit 2 ;;
esac
for variant in $VARIANTS; do
    if [ $variant = probed ]; then
        options="-DGATE_PROBES"
        probe_file=$PROBES
    else
        options=""
        probe_file=""
    fi
    rm -f "$BUILD/$variant/extra"
    verilator --binary --timing -j 4 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= $options $DESIGN_DEFINES \
        --x-initial unique --x-assign unique \
        --top-module darter_extra_tb -I"$RTL_DIR" --Mdir "$BUILD/$variant" -o extra \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/$DESIGN_SRAM.v" \
        $RTL $probe_file "$EXTRA_DIR"/darter_extra_tb.sv \
        > "$BUILD/build.$variant.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$BUILD/$variant/extra" ]; then
        grep -m 5 '%Error' "$BUILD/build.$variant.log" >&2
        echo "the $variant extra bench does not build; see $BUILD/build.$variant.log" >&2
        exit 1
    fi
done

# RUNS
# Each run goes at the 100 MHz grade's clk_core period and at the required 80 MHz. A plain run has no probe
# summary.
PERIODS=${PERIODS:-10 12.5}
passed=0
failed=0
for period in $PERIODS; do
    mkdir -p "$BUILD/$period"
    for test in $TESTS; do
        reason=""
        cpu=0
        for variant in $VARIANTS; do
            log="$BUILD/$period/run.$test.$variant.log"
            "$BUILD/$variant/extra" +verilator+seed+1 +test="$test" +period_ns="$period" ${RUN_ARGS:-} > "$log" 2>&1
            code=$?
            seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
            cpu=$(awk -v a="$cpu" -v b="${seconds:-0}" 'BEGIN { print a + b }')
            verdict=$(sed -n '/^- .*Verilog \$finish/q; /^BENCH /p' "$log" | tail -1)
            collisions=$(grep -c 'WARNING: Writing and reading' "$log")
            probes=$(grep -c '^PORT GATES 8 banks, [1-9][0-9]* checks, .*, 0 errors$' "$log")
            [ $variant = plain ] && probes=1
            if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$collisions" -ne 0 ] || [ "$probes" -ne 1 ] ||
                grep -q '%Error\|BENCH FAIL' "$log"; then
                reason="$variant: $(grep -m 1 'BENCH FAIL\|%Error' "$log")"
                [ "$collisions" -ne 0 ] && reason="$reason; $collisions SRAM read and write collisions"
                [ "$probes" -ne 1 ] && reason="$reason; no port gate summary without errors"
                [ -z "$verdict" ] && reason="$reason; no verdict"
                break
            fi
        done
        if [ -z "$reason" ]; then
            passed=$((passed + 1))
            printf '%-24s %5s ns  pass  %6.2f s\n' "$test" "$period" "$cpu"
        else
            failed=$((failed + 1))
            printf '%-24s %5s ns  FAIL  %6.2f s  %s\n' "$test" "$period" "$cpu" "$reason"
        fi
    done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
