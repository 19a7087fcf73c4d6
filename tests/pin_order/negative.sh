#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tests/pin_order/negative.sh LAYOUT.def REFERENCE WORK_DIR" >&2
    exit 2
fi
LAYOUT=$(realpath "$1")
REFERENCE=$(realpath "$2")
WORK=$3
CHECK="python3 $(cd "$(dirname "$0")/../../scripts" && pwd)/pin_order.py check"

[ -s "$LAYOUT" ] || { echo "negative: $LAYOUT is missing or empty" >&2; exit 2; }
[ -s "$REFERENCE" ] || { echo "negative: $REFERENCE is missing or empty" >&2; exit 2; }
mkdir -p "$WORK"

failed=0
passed=0

# Runs the check on one copy and looks for its exit code and a fixed string in its output.
expect() {
    local name=$1 code=$2 text=$3 layout=$4
    $CHECK --def "$layout" --reference "$REFERENCE" > "$WORK/$name.log" 2>&1
    local result=$?
    if [ "$result" -ne "$code" ]; then
        echo "FAIL $name: exit $result, expected $code (see $WORK/$name.log)"
        failed=$((failed + 1))
    elif ! grep -Fq -- "$text" "$WORK/$name.log"; then
        echo "FAIL $name: exit $result but no line holds '$text' (see $WORK/$name.log)"
        failed=$((failed + 1))
    else
        echo "ok   $name: exit $result, $(grep -F -m1 -- "$text" "$WORK/$name.log" | cut -c1-150)"
        passed=$((passed + 1))
    fi
}

# Stops when an edit left the copy unchanged.
changed() {
    if cmp -s "$LAYOUT" "$1"; then
        echo "negative: could not make $1" >&2
        exit 2
    fi
}

# Pin at a place along one edge of the reference, counted from 1.
reference_pin() {
    awk -v edge="$1" -v place="$2" '$1 == edge && ++count == place { print $2 }' "$REFERENCE"
}

# Copy of the layout with the placements of two pins exchanged.
swap_pins() {
    awk -v first="$2" -v second="$3" '
        FNR == 1 { pass++ }
        /^PINS /{ pins = 1 } /^END PINS/{ pins = 0 }
        pins && /^    - / { name = $2 }
        pins && /\+ (PLACED|FIXED) \(/ {
            if (pass == 1) { place[name] = $0; next }
            if (name == first) $0 = place[second]
            else if (name == second) $0 = place[first]
        }
        pass == 2 { print }' "$1" "$1" > "$4"
}

# COPIES
north_first=$(reference_pin north 40)
north_second=$(reference_pin north 41)
swap_pins "$LAYOUT" "$north_first" "$north_second" "$WORK/north_swap.def"
changed "$WORK/north_swap.def"

west_first=$(reference_pin west 10)
west_second=$(reference_pin west 30)
swap_pins "$LAYOUT" "$west_first" "$west_second" "$WORK/west_swap.def"
changed "$WORK/west_swap.def"

# det_valid keeps its met3 shape and goes to the middle of the north edge.
awk '/^DIEAREA/{ middle = int($7 / 2); top = $8 }
     /^PINS /{ pins = 1 } /^END PINS/{ pins = 0 }
     pins && /^    - / { name = $2 }
     pins && name == "det_valid" && /\+ (PLACED|FIXED) \(/ { $0 = "        + PLACED ( " middle " " top - 150 " ) N ;" }
     { print }' "$LAYOUT" > "$WORK/other_edge.def"
changed "$WORK/other_edge.def"

awk '/^PINS /{ pins = 1; $2 = $2 - 1 } /^END PINS/{ pins = 0 }
     pins && /^    - / { drop = ($2 == "irq") }
     !(pins && drop) { print }' "$LAYOUT" > "$WORK/no_irq.def"
changed "$WORK/no_irq.def"

sed '/^PINS /,/^END PINS/d' "$LAYOUT" > "$WORK/no_pins.def"
changed "$WORK/no_pins.def"

awk '/^PINS /{ pins = 1 } /^END PINS/{ pins = 0 }
     pins && /^    - / { signal = /USE SIGNAL/ }
     pins && signal && !done && /\+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ { sub(/ [0-9]+ \)/, " )"); done = 1 }
     { print }' "$LAYOUT" > "$WORK/unparsed.def"
changed "$WORK/unparsed.def"

# CHECKS
expect unchanged 0 "checks, 0 failed" "$LAYOUT"
expect north_swap 1 "FAIL  north order: position 40 holds $north_second, reference $north_first" "$WORK/north_swap.def"
expect west_swap 1 "FAIL  west order: position 10 holds $west_second, reference $west_first" "$WORK/west_swap.def"
expect other_edge 1 "det_valid on north" "$WORK/other_edge.def"
expect no_irq 1 "1 missing irq" "$WORK/no_irq.def"
expect no_pins 2 "no PINS section" "$WORK/no_pins.def"
expect unparsed 2 "unparsed pin entry" "$WORK/unparsed.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
