#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# CONFIGURATION
# The defines come from the design description, as for the bench, and each top has its own folder.
DESIGN=${DESIGN:-design.json}
config=$(scripts/design_config.py "$DESIGN") || exit 2
eval "$config"
OUT=${FORMAL_BUILD:-build/formal/$DESIGN_TOP}
mkdir -p "$OUT/src"
OUT=$(cd "$OUT" && pwd)
export FORMAL_SOURCES=$OUT/src

{
    for define in $DESIGN_DEFINES; do
        echo "verilog_defines $define"
    done
} > "$FORMAL_SOURCES/defines.ys"

# CHANGED MODULES
# Each one is written from the current RTL, and a text that is not found exactly once stops the script.
python3 - "$FORMAL_SOURCES" <<'PYTHON'
import sys

out = sys.argv[1]

def variant(source, module, name, edits, module_name=None):
    text = open(source).read()
    edits = [(f"module {module} ", f"module {module_name or name} ")] + edits
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{source}: '{old.strip()}' found {text.count(old)} times, not once")
        text = text.replace(old, new)
    open(f"{out}/{name}.v", "w").write(text)

beat_probe = [
    ("  output [31:0] ing_next_data1\n);",
     "  output [31:0] ing_next_data1,\n  output [RANGE_LOG2+3:0] probe_beat_count\n);"),
    ("  reg  [BEAT_BITS-1:0] beat_count;  // index of the next beat in ACQUIRE\n",
     "  reg  [BEAT_BITS-1:0] beat_count;  // index of the next beat in ACQUIRE\n"
     "  assign probe_beat_count = beat_count;\n"),
]
beat_kept = ("      beat_count <= {BEAT_BITS{1'b0}};\n    end else if (consume & take) begin",
             "      beat_count <= beat_count;\n    end else if (consume & take) begin")
stage_probe = [
    ("  output reg         cfar_clk_en\n);", "  output reg         cfar_clk_en,\n  output wire        probe_stage_running\n);"),
    ("  reg         stage_running;\n", "  reg         stage_running;\n  assign probe_stage_running = stage_running;\n"),
]
acquire_stuck = ("assign in_acquire = state == STATE_ACQUIRE;", "assign in_acquire = 1'b1;")

# Mutants of the sign-off draw.
variant("rtl/darter_ingress.v", "darter_ingress", "darter_ingress_m93", [acquire_stuck])
variant("rtl/darter_xbar.v", "darter_xbar", "darter_xbar_m91",
        [("        delay_last[step] <= 1'b0;\n", "        if (step != DELAY) delay_last[step] <= 1'b0;\n")])
variant("rtl/darter_xbar.v", "darter_xbar", "darter_xbar_m25",
        [("slot_bank[3*slot +: 3] = 3'd0;", "slot_bank[3*slot +: 3] = slot == 0 ? 3'd4 : 3'd0;")])

# Copies with one more output, for the invariants.
variant("rtl/darter_ingress.v", "darter_ingress", "darter_ingress_probe", beat_probe)
variant("rtl/darter_seq.v", "darter_seq", "darter_seq_probe", stage_probe)

# The same copies with a change that breaks the invariant, to see each invariant proof fail.
variant("rtl/darter_ingress.v", "darter_ingress", "darter_ingress_probe_wrong", beat_probe + [beat_kept],
        module_name="darter_ingress_probe")
variant("rtl/darter_seq.v", "darter_seq", "darter_seq_probe_wrong",
        stage_probe + [("      stage_pending <= 1'b0;\n      stage_running <= 1'b0;\n      cfar_start <= 1'b0;\n",
                        "      stage_pending <= 1'b0;\n      cfar_start <= 1'b0;\n")],
        module_name="darter_seq_probe")

variant("rtl/darter_ingress.v", "darter_ingress", "darter_ingress_probe_wrong10",
        beat_probe + [("      beat_count <= beat_index + 1'b1;\n",
                       "      beat_count <= beat_first ? beat_count : beat_index + 1'b1;\n")],
        module_name="darter_ingress_probe")

# Changes that do reach the outputs, to see each proof fail.
variant("rtl/darter_ingress.v", "darter_ingress", "darter_ingress_v93", [acquire_stuck, beat_kept])
variant("rtl/darter_xbar.v", "darter_xbar", "darter_xbar_v91",
        [("        delay_last[step] <= delay_last[step-1];\n",
          "        delay_last[step] <= step == DELAY ? 1'b1 : delay_last[step-1];\n")])
PYTHON

cd formal
sby --prefix "$OUT/mutants" -f mutants.sby "$@"
