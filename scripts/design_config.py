#!/usr/bin/env python3
import json
import shlex
import sys

if len(sys.argv) != 2:
    sys.exit("usage: scripts/design_config.py DESIGN_JSON")
try:
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    macros = design["macros"]
    runs = []
    for entry in bench["plusargs"]:
        words = [word for word in entry.split() if word.startswith("+test=")]
        if len(words) != 1:
            sys.exit(f"{sys.argv[1]}: bench run '{entry}' has no single +test=")
        runs.append(words[0][len("+test="):])
except (OSError, KeyError, TypeError, ValueError) as error:
    sys.exit(f"{sys.argv[1]}: {error}")
if len(macros) != 1:
    sys.exit(f"{sys.argv[1]}: {len(macros)} macros, expected the one SRAM")

defines = sorted(set(design.get("defines") or []) | set(bench.get("defines") or []))
values = {
    "DESIGN_TOP": design["top"],
    "DESIGN_DEFINES": " ".join(f"-D{name}" for name in defines),
    "DESIGN_SRAM": macros[0],
    "BENCH_TOP": bench["top"],
    "BENCH_RUNS": " ".join(runs),
}
for name, value in values.items():
    print(f"{name}={shlex.quote(value)}")
