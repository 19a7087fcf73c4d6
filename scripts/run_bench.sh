#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The runs, defines and SRAM of the configuration come from its design description.
DESIGN=${DESIGN:-design.json}
config=$(scripts/design_config.py "$DESIGN") || exit 2
eval "$config"
TESTS=$BENCH_RUNS
ONLY=""
SEED=1
while [ $# -gt 0 ]; do
    case "$1" in
        --seed) SEED="$2"; shift 2 ;;
        --seed=*) SEED="${1#--seed=}"; shift ;;
        -*) echo "usage: scripts/run_bench.sh [TEST] [--seed N]" >&2; exit 2 ;;
        *) ONLY="$1"; shift ;;
    esac
done
if [ -n "$ONLY" ]; then
    case " $TESTS " in
        *" $ONLY "*) TESTS="$ONLY" ;;
        *) echo "unknown test $ONLY" >&2; exit 2 ;;
    esac
fi

# BUTTERFLIES
# NUM_BFLY sets the RTL's butterfly count. Netlist benches leave the define out.
NUM_BFLY=${NUM_BFLY:-2}
case "$NUM_BFLY" in
    2|3) ;;
    *) echo "NUM_BFLY is 2 or 3, not '$NUM_BFLY'" >&2; exit 2 ;;
esac

# PENDING
# A row of signoff/pending names a bench check that fails in one configuration, as bench/TOP/bflyN:TEST:CHECK and its
# reason. A run whose every error is a pending row's check is reported as pending. A row of a test that ran and
# failed nowhere is an error.
PENDING_FILE=${PENDING_FILE:-signoff/pending}
PENDING_PREFIX="bench/$DESIGN_TOP/bfly$NUM_BFLY:"
declare -A pending_reason=()
declare -A pending_seen=()
if [ -e "$PENDING_FILE" ]; then
    while read -r key reason; do
        case "$key" in
            "$PENDING_PREFIX"*) ;;
            *) continue ;;
        esac
        rest=${key#"$PENDING_PREFIX"}
        if ! [[ "$rest" =~ ^[a-z_0-9]+:[a-z_0-9]+$ ]] || [ -z "$reason" ]; then
            echo "$PENDING_FILE: row '$key' is not bench/TOP/bflyN:TEST:CHECK with a reason" >&2
            exit 2
        fi
        pending_reason[$rest]=$reason
    done < "$PENDING_FILE"
fi

# Sets pending_checks to the checks of a failed run whose every error is pending, and fails otherwise.
pending_verdict() {
    local log=$1 test=$2 counts bench_errors ahb_errors det_errors listed check
    pending_checks=""
    counts=$(sed -n "s/^NOTE $test: \([0-9]*\) bench errors, \([0-9]*\) AHB protocol errors, \([0-9]*\) detection protocol errors, .*/\1 \2 \3/p" "$log")
    [ "$(wc -l <<< "$counts")" -eq 1 ] && [ -n "$counts" ] || return 1
    read -r bench_errors ahb_errors det_errors <<< "$counts"
    [ "$ahb_errors" -eq 0 ] && [ "$det_errors" -eq 0 ] && [ "$bench_errors" -gt 0 ] && [ "$bench_errors" -le 40 ] ||
        return 1
    [ "$(grep -c '^ERROR' "$log")" -eq "$bench_errors" ] || return 1
    listed=$(sed -n "s/^ERROR [0-9.]* ns $test \([a-z_0-9]*\) \[.*/\1/p" "$log")
    [ "$(wc -l <<< "$listed")" -eq "$bench_errors" ] || return 1
    for check in $(sort -u <<< "$listed"); do
        [ -n "${pending_reason[$test:$check]:-}" ] || return 1
    done
    for check in $(sort -u <<< "$listed"); do
        pending_seen[$test:$check]=1
        pending_checks="$pending_checks${pending_checks:+, }$check"
    done
}

BUILD=${BENCH_BUILD:-build/bench}
RTL_DIR=${RTL_DIR:-rtl}
TB_DIR=${TB_DIR:-tb}
CELLS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$DESIGN_SRAM.v"
mkdir -p "$BUILD"

# MODELS
# The SRAM model prints every access unless VERBOSE is 0, and it has no timescale of its own.
{
    echo '`timescale 1ns/1ps'
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SRAM"
} > "$BUILD/$DESIGN_SRAM.v"
if ! grep -q 'parameter VERBOSE = 0 ;' "$BUILD/$DESIGN_SRAM.v"; then
    echo "the SRAM model's VERBOSE parameter was not found" >&2
    exit 1
fi

# BUILD
# GATE_PROBES lets the bench watch the gated clock branches inside the RTL, and the port gate probes are bound
# into the design. Builds on the flat netlists leave both out.
RTL=$(ls "$RTL_DIR"/*.v)
PROBES=tests/probes/darter_port_gate_probes.sv
verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -DGATE_PROBES -DDARTER_NUM_BFLY=$NUM_BFLY $DESIGN_DEFINES \
    --x-initial unique --x-assign unique \
    --top-module "$BENCH_TOP" -I"$RTL_DIR" -I"$TB_DIR" --Mdir "$BUILD/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/$DESIGN_SRAM.v" \
    $RTL "$PROBES" "$TB_DIR"/darter_tb_ahb_check.sv "$TB_DIR"/darter_tb_det_check.sv "$TB_DIR"/darter_rsp_tb.sv \
    > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$BUILD/obj/bench" ]; then
    grep -m 5 '%Error' "$BUILD/build.log" >&2
    echo "the bench does not build; see $BUILD/build.log" >&2
    exit 1
fi

# RUNS
# Each run goes at the 100 MHz grade's clk_core period and at the required 80 MHz, with clk_fab at twice the
# period. PERIODS picks others.
PERIODS=${PERIODS:-10 12.5}
echo "$DESIGN_TOP with NUM_BFLY $NUM_BFLY"
passed=0
failed=0
pending=0
total_cpu=0
for period in $PERIODS; do
    mkdir -p "$BUILD/$period"
    for test in $TESTS; do
        log="$BUILD/$period/run.$test.log"
        "$BUILD/obj/bench" +verilator+seed+1 +test="$test" +seed="$SEED" +period_ns="$period" > "$log" 2>&1
        code=$?
        cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
        cpu=${cpu:-0}
        total_cpu=$(awk -v a="$total_cpu" -v b="$cpu" 'BEGIN { print a + b }')
        verdict=$(sed -n '/^- .*Verilog \$finish/q; /^BENCH /p' "$log" | tail -1)
        collisions=$(grep -c 'WARNING: Writing and reading' "$log")
        probes=$(grep -c '^PORT GATES 8 banks, [1-9][0-9]* checks, .*, 0 errors$' "$log")
        if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$collisions" -eq 0 ] && [ "$probes" -eq 1 ] &&
            ! grep -q '%Error' "$log"; then
            passed=$((passed + 1))
            printf '%-14s %5s ns  pass  %6.1f s\n' "$test" "$period" "$cpu"
        elif [ $code -eq 0 ] && [[ "$verdict" == "BENCH FAIL $test: "* ]] && [ "$collisions" -eq 0 ] &&
            [ "$probes" -eq 1 ] && ! grep -q '%Error' "$log" && pending_verdict "$log" "$test"; then
            pending=$((pending + 1))
            printf '%-14s %5s ns  FAIL  %6.1f s  pending in %s: %s\n' "$test" "$period" "$cpu" "$PENDING_FILE" \
                "$pending_checks"
            grep '^ERROR' "$log" | sed 's/^/    /'
        else
            failed=$((failed + 1))
            reason=$(grep -m 1 'ERROR\|%Error' "$log")
            [ "$collisions" -ne 0 ] && reason="$collisions SRAM read and write collisions; $reason"
            [ "$probes" -ne 1 ] && reason="no port gate summary without errors; $reason"
            printf '%-14s %5s ns  FAIL  %6.1f s  %s\n' "$test" "$period" "$cpu" "${reason:-${verdict:-no verdict}}"
        fi
    done
    case " $TESTS " in
        *" workload "*) grep -h '^FIGURE' "$BUILD/$period/run.workload.log" | sed "s/^/  $period ns  /" ;;
    esac
done
for row in "${!pending_reason[@]}"; do
    case " $TESTS " in
        *" ${row%%:*} "*) ;;
        *) continue ;;
    esac
    if [ -z "${pending_seen[$row]:-}" ]; then
        echo "$PENDING_FILE: row $PENDING_PREFIX$row: nothing fails under it" >&2
        failed=$((failed + 1))
    fi
done
echo "total cpu ${total_cpu} s"
if [ $pending -eq 0 ]; then
    echo "$passed passed, $failed failed"
else
    echo "$passed passed, $failed failed, $pending pending"
fi
[ $failed -eq 0 ] && [ $((passed + pending)) -gt 0 ]
