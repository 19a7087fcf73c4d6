#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tests/dropin/negative.sh LAYOUT.def REFERENCE [WORK_DIR]" >&2
    exit 2
fi
LAYOUT=$(realpath "$1")
REFERENCE=$(realpath "$2")
WORK=${3:-$(mktemp -d)}
CHECK="python3 $(cd "$(dirname "$0")/../../scripts" && pwd)/dropin.py check"

[ -s "$LAYOUT" ] || { echo "negative: $LAYOUT is missing or empty" >&2; exit 2; }
mkdir -p "$WORK"

failed=0
passed=0

# Runs the check on one copy and compares its exit code and a line of its output.
expect() {
    local name=$1 code=$2 pattern=$3 layout=$4
    $CHECK --def "$layout" --reference "$REFERENCE" > "$WORK/$name.log" 2>&1
    local result=$?
    if [ "$result" -ne "$code" ]; then
        echo "FAIL $name: exit $result, expected $code (see $WORK/$name.log)"
        failed=$((failed + 1))
    elif ! grep -Eq -- "$pattern" "$WORK/$name.log"; then
        echo "FAIL $name: exit $result but no line matches '$pattern' (see $WORK/$name.log)"
        failed=$((failed + 1))
    else
        echo "ok   $name: exit $result, $(grep -E -m1 -- "$pattern" "$WORK/$name.log" | cut -c1-150)"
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

# COPIES
# One pin moved by one track, two pins swapped in the file, the die one site wider, a bank moved, a spare
# cell moved, and a copy without its pins.
awk '/^    - det_valid \+ NET/ { pin = 1 }
     pin && /\+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ { $6 = $6 + 340; pin = 0 }
     { print }' "$LAYOUT" \
    > "$WORK/moved_pin.def"
changed "$WORK/moved_pin.def"

awk '/^PINS /{ pins = 1 } /^END PINS/{ pins = 0 }
     pins && /^    - / { block++ }
     pins && block == 3 { second = second $0 "\n"; next }
     pins && block == 4 { third = third $0 "\n"; next }
     pins && block == 5 && !done { printf "%s%s", third, second; done = 1 }
     { print }' "$LAYOUT" > "$WORK/pin_order.def"
changed "$WORK/pin_order.def"

awk '/^DIEAREA/{ $7 = $7 + 460 } { print }' "$LAYOUT" > "$WORK/wider_die.def"
changed "$WORK/wider_die.def"

awk '!done && /^    - u_cube\.u_bank3\.u_sram sky130_sram/ { bank = 1 }
     bank && /\( [0-9]+ [0-9]+ \)/ { match($0, /\( [0-9]+/); x = substr($0, RSTART + 2, RLENGTH - 2) + 460;
         $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH); bank = 0; done = 1 }
     { print }' "$LAYOUT" > "$WORK/moved_bank.def"
changed "$WORK/moved_bank.def"

awk '!done && /^    - spare_x01_y01_/ { spare = 1 }
     spare && /\( [0-9]+ [0-9]+ \)/ { match($0, /\( [0-9]+/); x = substr($0, RSTART + 2, RLENGTH - 2) + 460;
         $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH); spare = 0; done = 1 }
     { print }' "$LAYOUT" > "$WORK/moved_spare.def"
changed "$WORK/moved_spare.def"

sed '/^PINS /,/^END PINS/d' "$LAYOUT" > "$WORK/no_pins.def"
changed "$WORK/no_pins.def"

# CHECKS
expect unchanged 0 "DROPIN PASS" "$LAYOUT"
expect moved_pin 1 "only in layout: +pin [0-9]+ det_valid " "$WORK/moved_pin.def"
expect pin_order 1 "DROPIN FAIL" "$WORK/pin_order.def"
expect wider_die 1 "only in layout: +die " "$WORK/wider_die.def"
expect moved_bank 1 "only in layout: +bank u_cube.u_bank3.u_sram " "$WORK/moved_bank.def"
expect moved_spare 1 "only in layout: +spare spare_x01_y01_" "$WORK/moved_spare.def"
expect no_pins 2 "no PINS section" "$WORK/no_pins.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
