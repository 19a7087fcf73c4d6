#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/scan_shift.sh [NETLIST] [--placed ODB] [--chains REPORT] [--build DIR] [--seed N]" >&2
    exit 2
}

NETLIST=""
PLACED=build/flow/db/6_detail_place.odb
CHAINS=build/flow/reports/scan_chains.txt
BUILD=build/scan
SEED=1
while [ $# -gt 0 ]; do
    case "$1" in
        --placed) PLACED="$2"; shift 2 ;;
        --chains) CHAINS="$2"; shift 2 ;;
        --build) BUILD="$2"; shift 2 ;;
        --seed) SEED="$2"; shift 2 ;;
        -*) usage ;;
        *) [ -z "$NETLIST" ] || usage; NETLIST="$1"; shift ;;
    esac
done
mkdir -p "$BUILD"
start=$SECONDS

fail() {
    echo "$1" >&2
    echo "0 passed, 8 failed"
    exit 1
}

# CONFIGURATION
# Top, defines and SRAM come from the design description, as for the bench.
DESIGN=${DESIGN:-design.json}
config=$(scripts/design_config.py "$DESIGN") || fail "no configuration from $DESIGN"
eval "$config"
echo "configuration $DESIGN: top $DESIGN_TOP, SRAM $DESIGN_SRAM${DESIGN_DEFINES:+, $DESIGN_DEFINES}"

# NETLIST
# Without an argument the netlist is written from the placed database by the layout tool of tools/flow.mk.
if [ -z "$NETLIST" ]; then
    [ -f "$PLACED" ] || fail "no placed database $PLACED"
    LAYOUT=${LAYOUT:-$(sed -n 's/^LAYOUT *= *//p' tools/flow.mk)}
    [ -n "$LAYOUT" ] || fail "no LAYOUT command in tools/flow.mk"
    NETLIST="$BUILD/${DESIGN_TOP}_placed.v"
    cat > "$BUILD/write_netlist.tcl" <<EOF
read_db $PLACED
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $NETLIST
EOF
    rm -f "$NETLIST"
    $LAYOUT "$BUILD/write_netlist.tcl" > "$BUILD/write_netlist.log" 2>&1
    [ -s "$NETLIST" ] || fail "the netlist was not written; see $BUILD/write_netlist.log"
fi
[ -s "$NETLIST" ] || fail "no netlist $NETLIST"
echo "netlist $NETLIST"

# CHAIN LENGTHS
[ -f "$CHAINS" ] || fail "no chain report $CHAINS"
read -r -a LENGTHS <<< "$(awk '/^[0-9]+ +[0-9]+ +[0-9]+/ { printf "%s ", $2 }' "$CHAINS")"
read -r -a LOCKUPS <<< "$(awk '/^[0-9]+ +[0-9]+ +[0-9]+/ { printf "%s ", $3 }' "$CHAINS")"
[ ${#LENGTHS[@]} -eq 8 ] || fail "$CHAINS lists ${#LENGTHS[@]} chains, not 8"

# STRUCTURE
# Each chain is followed from scan_in through buffers, SCD pins and lockup latches to scan_out, which gives
# its flip-flops and latches independently of the simulation.
python3 - "$NETLIST" > "$BUILD/trace.txt" <<'EOF'
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
instance_pattern = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)')
assign_pattern = re.compile(r'^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;', re.M)
outputs = {'Q', 'Q_N', 'X', 'Y', 'GCLK'}
repeater = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv|bufinv)_\d+$')


def net_name(name):
    return name.strip().lstrip('\\')


cells = {}
sinks = defaultdict(list)
for cell, name, body in instance_pattern.findall(text):
    name = net_name(name)
    pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin not in outputs:
            sinks[net].append((name, pin))
ends = {}
for left, right in assign_pattern.findall(text):
    match = re.fullmatch(r'scan_out\[(\d)\]', net_name(left))
    if match:
        ends[net_name(right)] = int(match.group(1))


def next_elements(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.fullmatch(r'scan_out\[(\d)\]', net)
        if match:
            found.append(('end', int(match.group(1))))
        if net in ends:
            found.append(('end', ends[net]))
        for name, pin in sinks.get(net, []):
            cell, pins = cells[name]
            if pin == 'SCD' and '__sdf' in cell:
                found.append(('flop', name))
            elif pin == 'D' and '__dlxtn' in cell:
                found.append(('latch', name))
            elif pin == 'A' and repeater.match(cell):
                pending.extend(pins[output] for output in ('X', 'Y') if output in pins)
    return found


on_chains = set()
for chain in range(8):
    net = f'scan_in[{chain}]'
    flops = 0
    latches = 0
    visited = set()
    verdict = 'broken'
    while True:
        found = next_elements(net)
        if len(found) != 1:
            verdict = f'{len(found)} scan loads after {flops} flip-flops'
            break
        kind, item = found[0]
        if kind == 'end':
            verdict = 'ok' if item == chain else f'reaches scan_out[{item}]'
            break
        if item in visited:
            verdict = f'loops at {item}'
            break
        visited.add(item)
        if kind == 'flop':
            flops += 1
        else:
            latches += 1
        net = cells[item][1].get('Q', '')
    print(chain, flops, latches, verdict)
    on_chains.update(visited)
scan_flops = [name for name, (cell, pins) in cells.items() if '__sdf' in cell]
off_chains = sorted(set(scan_flops) - on_chains)
print('off', len(off_chains), ' '.join(off_chains[:5]))
EOF
[ -s "$BUILD/trace.txt" ] || fail "the chain trace did not run"

# MODELS
SRAM_MODEL="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$DESIGN_SRAM.v"
CELLS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
{
    echo '`timescale 1ns/1ps'
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SRAM_MODEL"
} > "$BUILD/$DESIGN_SRAM.v"
grep -q 'parameter VERBOSE = 0 ;' "$BUILD/$DESIGN_SRAM.v" \
    || fail "the SRAM model's VERBOSE parameter was not found"

# BUILD
# Every flip-flop's Q moves one time unit after its clock edge, and the clock trees and gates have no delay,
# so each edge reaches all flip-flops of all trees before any of them changes. Without the DFG optimizer the
# flat netlist builds in about two thirds of the time.
SOURCES=("$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BUILD/$DESIGN_SRAM.v"
    "$NETLIST" tests/scan/scan_shift_tb.sv)
FLAGS=(--binary --timing -j "${SCAN_THREADS:-8}" -fno-dfg --timescale 1ns/1ps -DFUNCTIONAL '-DUNIT_DELAY=#1' $DESIGN_DEFINES
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
    --x-initial unique --x-assign unique --top-module scan_shift_tb)
digest=$( (cat "${SOURCES[@]}"; echo "${FLAGS[*]}") | sha256sum | cut -d' ' -f1)
if [ -x "$BUILD/obj/shift" ] && [ "$(cat "$BUILD/obj/inputs.sha256" 2>/dev/null)" = "$digest" ]; then
    echo "build unchanged"
else
    rm -rf "$BUILD/obj"
    verilator "${FLAGS[@]}" --Mdir "$BUILD/obj" -o shift -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "${SOURCES[@]}" > "$BUILD/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$BUILD/obj/shift" ]; then
        grep -m 5 '%Error' "$BUILD/build.log" >&2
        fail "the bench does not build; see $BUILD/build.log"
    fi
    echo "$digest" > "$BUILD/obj/inputs.sha256"
    echo "build $((SECONDS - start)) s"
fi

# RUN
ARGS=()
for chain in "${!LENGTHS[@]}"; do
    ARGS+=("+length$chain=${LENGTHS[$chain]}")
done
"$BUILD/obj/shift" +verilator+rand+reset+2 +verilator+seed+"$SEED" "${ARGS[@]}" > "$BUILD/run.log" 2>&1
code=$?

# VERDICT
# A chain passes when its trace and its simulation both give the report's length and lockup count.
passed=0
failed=0
for chain in "${!LENGTHS[@]}"; do
    read -r _ flops latches verdict <<< "$(sed -n "$((chain + 1))p" "$BUILD/trace.txt")"
    shifted=$(grep "^CHAIN $chain " "$BUILD/run.log")
    problems=()
    [ "$verdict" = "ok" ] || problems+=("trace: $verdict")
    [ "$flops" = "${LENGTHS[$chain]}" ] || problems+=("traced $flops flip-flops")
    [ "$latches" = "${LOCKUPS[$chain]}" ] || problems+=("traced $latches lockup latches")
    case "$shifted" in
        "CHAIN $chain pass "*) ;;
        "") problems+=("no simulation result") ;;
        *) problems+=("shift: ${shifted#CHAIN $chain FAIL }") ;;
    esac
    if [ ${#problems[@]} -eq 0 ]; then
        passed=$((passed + 1))
        read -r latency bits <<< "$(sed 's/.* latency \([0-9]*\) bits \([0-9]*\)/\1 \2/' <<< "$shifted")"
        printf 'chain %d  pass  %5d flip-flops  %d lockup latches  latency %d cycles, %d bits compared\n' \
            "$chain" "$flops" "$latches" "$latency" "$bits"
    else
        failed=$((failed + 1))
        printf 'chain %d  FAIL  %s\n' "$chain" "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
    fi
done

# A bank selected during shift, or a bench that did not finish, fails every chain.
grep '^SRAM ' "$BUILD/run.log"
if ! grep -q '^SRAM pass' "$BUILD/run.log" || ! grep -q '^BENCH ' "$BUILD/run.log" \
    || { [ $code -ne 0 ] && [ $failed -eq 0 ]; }; then
    echo "the shift simulation failed (exit $code); see $BUILD/run.log"
    passed=0
    failed=8
fi
# Every scan flip-flop of the netlist must be on one of the chains, those added by a later change too.
read -r _ off_count off_names <<< "$(grep '^off ' "$BUILD/trace.txt")"
if [ "${off_count:-x}" != "0" ]; then
    echo "FAIL  ${off_count:-no count of} scan flip-flops on no chain: ${off_names:-}"
    failed=$((failed + 1))
else
    echo "every scan flip-flop is on a chain"
fi
echo "total $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
