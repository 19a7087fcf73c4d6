#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${POWER_BUILD:-build/power}
FINAL=${POWER_FINAL:-build/flow/final}
THREADS=${POWER_THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd"
SRAM_KIT="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros"
WRAPPER=tests/power/darter_power_top.sv
CORE_PERIOD_NS=10
mkdir -p "$BUILD"

fail() {
    echo "FAIL  $1"
    exit 1
}

# CONFIGURATION
# Top, defines and SRAM come from the design description, as for the bench.
DESIGN=${DESIGN:-design.json}
config=$(scripts/design_config.py "$DESIGN") || fail "no configuration from $DESIGN"
eval "$config"
[ "$BENCH_TOP" = darter_rsp_tb ] || fail "$WRAPPER holds darter_rsp_tb, but $DESIGN names the bench $BENCH_TOP"
SRAM_MODEL="$SRAM_KIT/verilog/$DESIGN_SRAM.v"
SRAM_LEF=${SRAM_LEF:-$SRAM_KIT/lef/$DESIGN_SRAM.lef}
[ "$(basename "$SRAM_LEF")" = "$DESIGN_SRAM.lef" ] ||
    fail "SRAM_LEF is $SRAM_LEF, but $DESIGN names the SRAM $DESIGN_SRAM"
echo "configuration $DESIGN: top $DESIGN_TOP, SRAM $DESIGN_SRAM${DESIGN_DEFINES:+, $DESIGN_DEFINES}"

# INPUTS
[ -n "${POWER_SETTINGS:-}" ] && [ -r "$POWER_SETTINGS" ] ||
    fail "POWER_SETTINGS names no readable settings file of the outline (${POWER_SETTINGS:-unset})"
export POWER_SETTINGS
export POWER_LEFS="${TECH_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef} \
${CELL_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef} \
$SRAM_LEF"
export POWER_CELL_LIB="$CELLS/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
export POWER_SRAM_LIB="$SRAM_KIT/lib/${DESIGN_SRAM}_TT_1p8V_25C.lib"
export POWER_SDC=${SDC:-constraints/func.sdc}
export POWER_DEF="$FINAL/$DESIGN_TOP.def"
export POWER_SPEF="$FINAL/${DESIGN_TOP}_tt.spef"
NETLIST="$FINAL/$DESIGN_TOP.v"
for path in $POWER_LEFS "$POWER_CELL_LIB" "$POWER_SRAM_LIB" "$POWER_SDC" "$POWER_DEF" "$POWER_SPEF" "$NETLIST" \
        "$CELLS/verilog/primitives.v" "$CELLS/verilog/sky130_fd_sc_hd.v" "$SRAM_MODEL" "$WRAPPER" tb/*.sv; do
    [ -r "$path" ] || fail "missing input $path"
done
echo "netlist $NETLIST of $(date -r "$NETLIST" '+%Y-%m-%d %H:%M'), tt parasitics $POWER_SPEF of $(date -r "$POWER_SPEF" '+%Y-%m-%d %H:%M')"
layout_dates=$(stat -c %Y "$NETLIST" "$POWER_DEF" "$POWER_SPEF")

# SCAN FLIP-FLOPS
# The simulator may update two plain flip-flops on one clock net writer first, so that the second takes the
# first one's new value. Only the scan-stitched netlist, where each D passes a scan mux, is simulated here.
scan_flops=$(grep -cE '^\s*sky130_fd_sc_hd__sdf\w+\s' "$NETLIST")
plain_flops=$(grep -cE '^\s*sky130_fd_sc_hd__(df|edf)\w+\s' "$NETLIST")
[ "$scan_flops" -gt 0 ] ||
    fail "$NETLIST has no scan flip-flops ($plain_flops plain ones); only a scan-stitched netlist simulates soundly"
echo "$scan_flops scan flip-flops, $plain_flops plain ones"

# MODELS
# The SRAM model prints every access unless VERBOSE is 0, and it has no timescale of its own.
{
    echo '`timescale 1ns/1ps'
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SRAM_MODEL"
} > "$BUILD/$DESIGN_SRAM.v"
grep -q 'parameter VERBOSE = 0 ;' "$BUILD/$DESIGN_SRAM.v" ||
    fail "the SRAM model's VERBOSE parameter was not found"

# BUILD
# The final netlist stands in for the RTL under the unchanged testbench. Signals that start with an
# underscore are traced too, since most netlist nets are named that way. Trace depth 4 reaches the cell
# ports below dut and leaves out the primitives inside the cells. Verilating the netlist takes several
# minutes, so the build is redone only when a source or an option changes.
SOURCES=("$CELLS/verilog/primitives.v" "$CELLS/verilog/sky130_fd_sc_hd.v" "$BUILD/$DESIGN_SRAM.v"
    "$NETLIST" tb/*.sv "$WRAPPER")
OPTIONS=(--binary --timing -j "$THREADS" --timescale 1ns/1ps
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
    -DFUNCTIONAL -DUNIT_DELAY= $DESIGN_DEFINES --x-initial unique --x-assign unique
    --trace-saif --trace-underscore --trace-depth 4
    --top-module darter_power_top -Itb --Mdir "$BUILD/obj" -o power_bench
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
BENCH="$BUILD/obj/power_bench"
sources_sum=$({ sha256sum "${SOURCES[@]}"; echo "${OPTIONS[*]}"; verilator --version; } | sha256sum | cut -d' ' -f1)
if [ ! -x "$BENCH" ] || [ "$(cat "$BUILD/build.sum" 2>/dev/null)" != "$sources_sum" ]; then
    rm -f "$BUILD/build.sum"
    echo "building the testbench on $NETLIST"
    verilator "${OPTIONS[@]}" "${SOURCES[@]}" > "$BUILD/build.log" 2>&1 && [ -x "$BENCH" ] ||
        fail "the testbench does not build on the netlist; see $BUILD/build.log"
    echo "$sources_sum" > "$BUILD/build.sum"
fi

# WORKLOAD
RUN_ARGS=(+verilator+seed+1 +test=workload +seed=1 +period_ns=$CORE_PERIOD_NS)
"$BENCH" "${RUN_ARGS[@]}" > "$BUILD/workload.log" 2>&1
code=$?
verdict=$(grep '^BENCH ' "$BUILD/workload.log" | tail -1)
[ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] ||
    fail "the workload does not pass on the netlist (exit $code, ${verdict:-no verdict}); see $BUILD/workload.log"
figure() {
    sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$BUILD/workload.log" | tail -1
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
[ -n "$idle_start" ] && [ -n "$idle_end" ] && [ -n "$load_start" ] && [ -n "$load_end" ] ||
    fail "the workload printed no idle_start_ns, idle_end_ns, load_start_ns and load_end_ns figures"
echo "workload passes on the netlist: ARMED $idle_start to $idle_end ns, full load $load_start to $load_end ns"

# ACTIVITY
# One run for each window, side by side, each ending at the end of its window.
rm -f "$BUILD"/idle.saif "$BUILD"/load.saif
"$BENCH" "${RUN_ARGS[@]}" +dump_file="$BUILD/idle.saif" +dump_from_ns="$idle_start" +dump_to_ns="$idle_end" \
    > "$BUILD/idle.log" 2>&1 &
idle_pid=$!
"$BENCH" "${RUN_ARGS[@]}" +dump_file="$BUILD/load.saif" +dump_from_ns="$load_start" +dump_to_ns="$load_end" \
    > "$BUILD/load.log" 2>&1 &
load_pid=$!
wait $idle_pid
idle_code=$?
wait $load_pid
load_code=$?

# Verilator's SAIF counts transitions and high time from the dump's start, but gives the time from zero as
# its DURATION. The DURATION is set to the window, and the core clock port must then toggle at its period.
for window in idle load; do
    code=${window}_code
    start=${window}_start
    end=${window}_end
    saif="$BUILD/$window.saif"
    [ "${!code}" -eq 0 ] && grep -q '^POWER window' "$BUILD/$window.log" && [ -s "$saif" ] ||
        fail "the $window activity run did not finish; see $BUILD/$window.log"
    grep -q '^(TIMESCALE 1ps)$' "$saif" || fail "$saif: the TIMESCALE is not 1ps"
    duration_ps=$(( (${!end} - ${!start}) * 1000 ))
    sed -i "0,/^(DURATION [0-9]*)\$/s//(DURATION $duration_ps)/" "$saif"
    grep -q "^(DURATION $duration_ps)\$" "$saif" || fail "$saif: the DURATION could not be set"
    toggles=$(awk '/^ *\(INSTANCE dut$/ { inside = 1; next }
        inside && /^ *\(clk_core \(/ { match($0, /\(TC [0-9]+\)/); print substr($0, RSTART + 4, RLENGTH - 5); exit }' "$saif")
    [ -n "$toggles" ] || fail "$saif: no clk_core entry at the design's top"
    expected=$(awk -v ns=$((${!end} - ${!start})) -v period=$CORE_PERIOD_NS 'BEGIN { printf "%d", 2 * ns / period }')
    awk -v got="$toggles" -v want="$expected" 'BEGIN { exit !(got > 0.99 * want && got < 1.01 * want) }' ||
        fail "$saif: clk_core toggles $toggles times in the window, expected $expected"
done

# POWER
export POWER_IDLE_SAIF="$BUILD/idle.saif" POWER_LOAD_SAIF="$BUILD/load.saif" POWER_REPORT_DIR="$BUILD"
export POWER_SCOPE=darter_power_top/bench/dut POWER_THREADS="$THREADS"
openroad -exit -no_init -no_splash scripts/idle_power.tcl > "$BUILD/power.log" 2>&1
code=$?
[ "$(stat -c %Y "$NETLIST" "$POWER_DEF" "$POWER_SPEF")" = "$layout_dates" ] ||
    fail "the netlist, DEF or SPEF in $FINAL was rewritten during the run"
grep -E '^(FAIL|PASS|idle|load|window)[ :]' "$BUILD/power.log"
grep -qE '^(FAIL|PASS) ' "$BUILD/power.log" || fail "no verdict from the power analysis; see $BUILD/power.log"
exit $code
