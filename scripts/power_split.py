#!/usr/bin/env python3
"""Split sign-off's per-instance power on the workload into the SRAMs' parts and standard cells by class."""
import argparse
import csv
import re
import sys
from collections import defaultdict

def cell_class(name, cell):
    if cell.startswith("sky130_sram_"):
        return "SRAM"
    kind = cell.replace("sky130_fd_sc_hd__", "")
    if re.match(r"(fill|tapvpwrvgnd|decap|diode)_", kind):
        return "physical"
    if re.match(r"s?dlclkp_", kind):
        return "clock gates"
    if re.match(r"(clk_|clock_delay|routed_clock_delay)", name) or re.search(r"_(root|leaf|middle|trunk|ungated|enable|sce|gate)\d*$", name):
        return "clock buffers"
    if re.match(r"(s?e?df|s?dfx|dfr|dfs|sdf|edf|dlx|dlr)", kind):
        return "registers"
    if re.match(r"(rebuffer|max_cap|load_slew|split|hold|remap|antbuf|antload|sram_pin_buffer|input|output|spare_)", name):
        return "pin, repair and spare cells"
    if kind.startswith("conb_"):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power added to each SRAM (power.macro_mw)")
    parser.add_argument("--total-mw", type=float, required=True, help="sign-off's power_mw, which the parts must add up to")
    args = parser.parse_args()

    by_class = defaultdict(float)
    counts = defaultdict(int)
    sram = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    macros = 0
    rows = 0
    with open(args.instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not expected <= set(reader.fieldnames):
            sys.exit(f"FAIL  {args.instances}: columns {reader.fieldnames}, expected {sorted(expected)}")
        for row in reader:
            rows += 1
            try:
                parts = {key: float(row[f"{key}_w"]) * 1000 for key in ("internal", "switching", "leakage")}
                total = float(row["total_w"]) * 1000
            except (TypeError, ValueError):
                sys.exit(f"FAIL  {args.instances}: line {rows + 1} not understood: {row}")
            kind = cell_class(row["instance"], row["cell"])
            if kind == "SRAM":
                macros += 1
                for key in sram:
                    sram[key] += parts[key]
                continue
            by_class[kind] += total
            counts[kind] += 1
    if rows == 0 or macros == 0:
        sys.exit(f"FAIL  {args.instances}: {rows} instances, {macros} SRAMs")

    cells = sum(by_class.values())
    fixed = macros * args.macro_mw
    liberty = sum(sram.values())
    total = fixed + liberty + cells
    if abs(total - args.total_mw) > 0.01 * args.total_mw:
        sys.exit(f"FAIL  the parts add up to {total:.3f} mW, sign-off gives {args.total_mw:.3f} mW")

    print(f"{'part':44s} {'mW':>9s} {'share':>7s}")
    print(f"{'SRAM, fixed (%d x %.1f mW)' % (macros, args.macro_mw):44s} {fixed:9.3f} {100 * fixed / total:6.1f}%")
    print(f"{'SRAM, clock edges (Liberty internal)':44s} {sram['internal']:9.3f} {100 * sram['internal'] / total:6.1f}%")
    other = sram["switching"] + sram["leakage"]
    print(f"{'SRAM, output switching and leakage':44s} {other:9.3f} {100 * other / total:6.1f}%")
    print(f"{'standard cells':44s} {cells:9.3f} {100 * cells / total:6.1f}%")
    print(f"{'block':44s} {total:9.3f}")
    print()
    print(f"{'standard cells by class':44s} {'cells':>7s} {'mW':>9s}")
    for kind, value in sorted(by_class.items(), key=lambda item: -item[1]):
        print(f"{kind:44s} {counts[kind]:7d} {value:9.3f}")
    print(f"PASS  {rows} instances, parts add up to {total:.3f} mW against sign-off's {args.total_mw:.3f} mW")


if __name__ == "__main__":
    main()
