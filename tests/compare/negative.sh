#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tests/compare/negative.sh BASE.def BASE.gds [WORK_DIR]" >&2
    exit 2
fi
BASE_DEF=$(realpath "$1")
BASE_GDS=$(realpath "$2")
WORK=${3:-$(mktemp -d)}
SCRIPTS=$(cd "$(dirname "$0")/../../scripts" && pwd)
PYTHON=${PYTHON_EXE:-python3}
TOP=darter_rsp

for file in "$BASE_DEF" "$BASE_GDS"; do
    [ -s "$file" ] || { echo "negative: $file is missing or empty" >&2; exit 2; }
done
"$PYTHON" -c "import klayout.db" || { echo "negative: $PYTHON has no klayout module" >&2; exit 2; }
mkdir -p "$WORK"
WORK=$(realpath "$WORK")

failed=0
passed=0

# Runs one comparison and checks its exit code and a line of its output.
expect() {
    local name=$1 code=$2 pattern=$3
    shift 3
    "$@" > "$WORK/$name.log" 2>&1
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

# Stops when a mutation left the copy unchanged.
changed() {
    if [ -z "$2" ] || cmp -s "$1" "$3"; then
        echo "negative: could not make $3" >&2
        exit 2
    fi
}

compare_def() {
    "$PYTHON" "$SCRIPTS/compare_def.py" --base "$BASE_DEF" --new "$1" --out "$WORK/$2.txt"
}

compare_gds() {
    "$PYTHON" "$SCRIPTS/compare_gds.py" --base "$BASE_GDS" --new "$1" --top "${3:-$TOP}" --out "$WORK/$2.csv"
}

# DEF COPIES
site=$(awk '$1 == "ROW" { for (i = 1; i < NF; i++) if ($i == "STEP") { print $(i + 1); exit } }' "$BASE_DEF")
victim=$(awk '/^COMPONENTS /,/^END COMPONENTS/ {
    if ($1 == "-" && $3 ~ /^sky130_fd_sc_hd__/ && $3 !~ /__(fill|decap|tapvpwrvgnd|diode)_/ && $3 ~ /_1$/ &&
        / \+ PLACED \( [0-9]+ [0-9]+ \) [A-Z]+ ;$/) { print $2; exit }
}' "$BASE_DEF")
[ -n "$site" ] && [ -n "$victim" ] || { echo "negative: no site width or placed cell found in $BASE_DEF" >&2; exit 2; }
victim_pattern=$(printf '%s' "$victim" | sed 's/[][\\.*^$+?(){}|]/\\&/g')

awk -v name="$victim" -v step="$site" '
    $1 == "-" && $2 == name && !done { for (i = 1; i <= NF; i++) if ($i == "PLACED") { $(i + 2) += step; done = 1 }; $0 = "    " $0 }
    { print }' "$BASE_DEF" > "$WORK/moved.def"
changed "$BASE_DEF" "$victim" "$WORK/moved.def"

awk -v name="$victim" '
    $1 == "-" && $2 == name && !done { sub(/_1$/, "_2", $3); done = 1; $0 = "    " $0 }
    { print }' "$BASE_DEF" > "$WORK/master.def"
changed "$BASE_DEF" "$victim" "$WORK/master.def"

awk -v name="$victim" '
    $1 == "COMPONENTS" && $3 == ";" { $2 -= 1 }
    $1 == "-" && $2 == name && !done { done = 1; next }
    { print }' "$BASE_DEF" > "$WORK/removed.def"
changed "$BASE_DEF" "$victim" "$WORK/removed.def"

head -n 1000 "$BASE_DEF" > "$WORK/truncated.def"

# GDS COPIES
"$PYTHON" - "$BASE_GDS" "$WORK" "$TOP" <<'EOF' || { echo "negative: could not make the GDS copies" >&2; exit 2; }
import re
import sys

import klayout.db as db

source, work, top_name = sys.argv[1:]


def load():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.cell(top_name)


def free_box(layout, top, layer, size):
    # A box that the layer does not already cover, near the lower left corner of the block.
    index = layout.layer(layer[0], layer[1])
    step = int(size / layout.dbu)
    corner = top.bbox().p1
    for offset in range(1, 200):
        box = db.Box(corner.x + offset * step, corner.y + offset * step,
                     corner.x + (offset + 1) * step, corner.y + (offset + 1) * step)
        covered = db.Region(top.begin_shapes_rec_overlapping(index, box))
        if not (db.Region(box) - covered).is_empty():
            return index, box
    sys.exit("no free place for a test box")


# one poly rectangle added to the top cell
layout, top = load()
index, box = free_box(layout, top, (66, 20), 0.5)
top.shapes(index).insert(box)
layout.write(f"{work}/poly_added.gds")
print(f"poly box {box} added")

# one li1 shape moved in the cell of a single logic instance
layout, top = load()
li1 = layout.layer(67, 20)
for instance in top.each_inst():
    master = instance.cell
    if instance.is_regular_array() or master.child_instances() or master.shapes(li1).is_empty():
        continue
    if not master.name.startswith("sky130_fd_sc_hd__") or re.search(r"__(fill|decap|tapvpwrvgnd)", master.name):
        continue
    copy = layout.create_cell(master.name + "_li1_moved")
    copy.copy_shapes(master)
    shape = next(iter(copy.shapes(li1).each()))
    before = db.Region(copy.shapes(li1))
    shape.transform(db.Trans(int(0.17 / layout.dbu), 0))
    if (db.Region(copy.shapes(li1)) ^ before).is_empty():
        continue
    instance.cell_index = copy.cell_index()
    print(f"li1 shape of {master.name} at {instance.trans} moved by 0.17 um")
    break
else:
    sys.exit("no instance with an li1 shape found")
layout.write(f"{work}/li1_moved.gds")

# one met2 rectangle added, which a metal-only change may do
layout, top = load()
index, box = free_box(layout, top, (69, 20), 0.5)
top.shapes(index).insert(box)
layout.write(f"{work}/met2_added.gds")
print(f"met2 box {box} added")
EOF

# DEF CHECKS
expect def_self 0 "^compare_def: PASS" compare_def "$BASE_DEF" def_self
if grep -Eq "added|removed|changed|moved|re-oriented|differs" "$WORK/def_self.log"; then
    echo "FAIL def_self: a difference is reported on identical files"
    failed=$((failed + 1))
fi
expect def_moved 1 "^    $victim_pattern \(" compare_def "$WORK/moved.def" def_moved
expect def_master 1 "^    $victim_pattern sky130_fd_sc_hd__.*_1 -> .*_2$" compare_def "$WORK/master.def" def_master
expect def_removed 1 "^    $victim_pattern sky130_fd_sc_hd__" compare_def "$WORK/removed.def" def_removed
expect def_truncated 2 "^compare_def: ERROR" compare_def "$WORK/truncated.def" def_truncated
expect def_missing 2 "^compare_def: ERROR" compare_def "$WORK/no_such_file.def" def_missing

# GDS CHECKS
expect gds_self 0 "^compare_gds: PASS base layers identical, 0 metal layers changed" compare_gds "$BASE_GDS" gds_self
expect gds_poly 1 "^compare_gds: FAIL base layers differ: poly.drawing \(66/20, XOR [0-9.]+ um2, 0 labels, present in both\)$" compare_gds "$WORK/poly_added.gds" gds_poly
expect gds_li1 1 "^compare_gds: FAIL base layers differ: li1.drawing \(67/20, XOR [0-9.]+ um2, 0 labels, present in both\)$" compare_gds "$WORK/li1_moved.gds" gds_li1
expect gds_met2 0 "^compare_gds: metal change on met2.drawing \(69/20\)" compare_gds "$WORK/met2_added.gds" gds_met2
expect gds_top 2 "^compare_gds: ERROR" compare_gds "$BASE_GDS" gds_top no_such_cell
expect gds_missing 2 "^compare_gds: ERROR" compare_gds "$WORK/no_such_file.gds" gds_missing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
