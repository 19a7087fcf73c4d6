#!/usr/bin/env bash
# The cone extractor on a small pair of netlists, and on damaged inputs, each of which must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_cones
out=${1:-build/eco_cones}
mkdir -p "$out"
failures=0

# GOOD PAIR
# r2 is new; its cone is the XOR of r1 and the AND of the ports, with the buffer passed through, and
# open_gate's cone is the NOR of r2 and port b. Against old.v as the layout the AND is found there as n1,
# with its inputs the other way round, and is not copied.
LIBERTY=${LIBERTY:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
if python3 scripts/eco_cones.py --new $cases/new.v --old $cases/old.v --net open_gate --out "$out/good.tcl" \
        > "$out/good.log" 2>&1 \
    && grep -q '{{r2$_DFF_P_} sky130_fd_sc_hd__dfxtp_1 {q2}}' "$out/good.tcl" \
    && grep -q '{A register {r1$_DFF_P_}} {B cone {n4}} {X cone {n2}}' "$out/good.tcl" \
    && grep -q '{A port {b}} {B port {a}} {X cone {n4}}' "$out/good.tcl" \
    && grep -q '{register {r2$_DFF_P_} cone {n2}}' "$out/good.tcl" \
    && grep -q '{A register {r2$_DFF_P_}} {B port {b}} {Y cone {open_gate}}' "$out/good.tcl" \
    && ! grep -q 'buf_4' "$out/good.tcl"; then
    echo "pass  good pair: r2's cone and open_gate's cone"
else
    echo "FAIL  good pair; see $out/good.log and $out/good.tcl"
    failures=$((failures + 1))
fi
if python3 scripts/eco_cones.py --new $cases/new.v --old $cases/old.v --layout $cases/old.v --liberty "$LIBERTY" \
        --out "$out/shared.tcl" > "$out/shared.log" 2>&1 \
    && grep -q '{A register {r1$_DFF_P_}} {B net {n1}} {X cone {n2}}' "$out/shared.tcl" \
    && ! grep -q 'and2_1' "$out/shared.tcl"; then
    echo "pass  shared logic: the AND is read from the layout's n1"
else
    echo "FAIL  shared logic; see $out/shared.log and $out/shared.tcl"
    failures=$((failures + 1))
fi

# DAMAGED INPUTS
expect_failure() {
    local name=$1
    shift
    if python3 scripts/eco_cones.py "$@" --out "$out/$name.tcl" > "$out/$name.log" 2>&1; then
        echo "FAIL  $name: the extractor passed"
        failures=$((failures + 1))
    else
        echo "pass  $name: $(tail -1 "$out/$name.log")"
    fi
}
expect_failure no_new_register --new $cases/old.v --old $cases/old.v
expect_failure missing_kept_net --new $cases/new.v --old $cases/old.v --net no_such_net
expect_failure layout_without_liberty --new $cases/new.v --old $cases/old.v --layout $cases/old.v
sed '/_12_ (/,/);/d' $cases/new.v > "$out/undriven.v"
expect_failure undriven_cone --new "$out/undriven.v" --old $cases/old.v
sed 's/sky130_fd_sc_hd__xor2_1 _8_/sram_macro _8_/' $cases/new.v > "$out/macro.v"
expect_failure unknown_cell --new "$out/macro.v" --old $cases/old.v
[ $failures -eq 0 ]
