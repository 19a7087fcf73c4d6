#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# Layers that a metal-only ECO may change. Every other layer of the kit must stay identical.
METAL_LAYERS = re.compile(r"(mcon|met[1-5]|via[2-4]?)")
SHARED = 0.9  # share of top-level instances for deep mode
TILE = 100.0  # um

LAYOUTS = {}


class CompareError(Exception):
    pass


def layer_names():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CompareError("PDK_ROOT is not set")
    found = glob.glob(os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "**", "*.lyp"), recursive=True)
    if len(found) > 1:
        found = [path for path in found if os.path.basename(path) == "sky130A.lyp"]
    if len(found) != 1:
        raise CompareError(f"expected one layer properties file under {pdk_root}/sky130A/libs.tech/klayout, "
                           f"found {len(found)}")

    try:
        tree = ElementTree.parse(found[0])
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read {found[0]}: {error}")

    names = {}
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        numbers = re.search(r"(\d+)/(\d+)", source)
        name = re.sub(r"\s+-\s+\d+/\d+\s*$", "", name).strip()
        if not numbers or not name:
            continue
        key = (int(numbers.group(1)), int(numbers.group(2)))
        if names.get(key, name) != name:
            raise CompareError(f"{found[0]} gives {key[0]}/{key[1]} two names, {names[key]} and {name}")
        names[key] = name
    if not names:
        raise CompareError(f"{found[0]} holds no layer names")
    return found[0], names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = sum(cell.shapes(index).size() for cell in layout.each_cell())
    return layers


def layer_shapes(side, key):
    layout, top = LAYOUTS[side]
    index = layout.find_layer(key[0], key[1])
    return top.begin_shapes_rec(layout.layer() if index is None else index)


def flat_area(side, key):
    return db.Region(layer_shapes(side, key)).area()


def compare_labels(key):
    labels = {}
    for side in ("base", "new"):
        shapes = layer_shapes(side, key)
        shapes.shape_flags = db.Shapes.STexts
        found = collections.Counter()
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
        labels[side] = found
    difference = sum((labels["base"] - labels["new"]).values()) + sum((labels["new"] - labels["base"]).values())
    return key, sum(labels["base"].values()), sum(labels["new"].values()), difference


# Deep mode finds a difference exactly, but its area counts overlaps between instances twice, as in the SRAM's
# shared contacts. Areas are therefore taken from the flat layers, and the XOR is flattened before its area is
# taken. Identical layers have one area, which is computed once.
def compare_deep(key):
    store = db.DeepShapeStore()
    regions = [db.Region(layer_shapes(side, key), store) for side in ("base", "new")]
    xor = regions[0] ^ regions[1]
    difference = 0
    if not xor.is_empty():
        xor.flatten()
        difference = xor.area()
    area_base = flat_area("base", key)
    area_new = area_base if difference == 0 else flat_area("new", key)
    return (key, area_base, area_new, difference) + compare_labels(key)[1:]


class TileSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def compare_tiled(keys, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.frame = LAYOUTS["base"][1].dbbox() + LAYOUTS["new"][1].dbbox()
    sums = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", layer_shapes("base", key))
        processor.input(f"b{number}", layer_shapes("new", key))
        sums[key] = [TileSum(), TileSum(), TileSum()]
        for output, receiver in zip(("area_a", "area_b", "xor"), sums[key]):
            processor.output(f"{output}{number}", receiver)
        # A layout that fits in one tile is processed without a tile box.
        processor.queue(f"var t = _tile ? _tile.bbox : _frame.bbox; "
                        f"var change = (a{number} ^ b{number}).area(t); var area = a{number}.area(t); "
                        f"_output(xor{number}, change); _output(area_a{number}, area); "
                        f"_output(area_b{number}, (change == 0 ? area : b{number}.area(t)))")
    processor.execute("layer XOR")
    return {key: [receiver.total for receiver in receivers] for key, receivers in sums.items()}


def shared_instances():
    placements = {}
    for side in ("base", "new"):
        top = LAYOUTS[side][1]
        placements[side] = collections.Counter(instance.to_s(True) for instance in top.each_inst())
    shared = sum((placements["base"] & placements["new"]).values())
    return shared / max(1, sum(placements["base"].values()), sum(placements["new"].values()))


def main():
    parser = argparse.ArgumentParser(description="Compares two layouts of a block layer by layer and fails when "
                                                 "any layer other than mcon, metal and via differs.")
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the ECO layout")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", help="CSV report")
    parser.add_argument("--jobs", type=int, default=4, help="processes or threads")
    parser.add_argument("--mode", choices=("auto", "deep", "tiled"), default="auto",
                        help="hierarchical or flat comparison, chosen from the shared placement by default")
    args = parser.parse_args()
    start = time.time()

    try:
        properties, names = layer_names()
        LAYOUTS["base"] = read_layout(args.base, args.top)
        LAYOUTS["new"] = read_layout(args.new, args.top)
    except CompareError as error:
        print(f"compare_gds: ERROR {error}")
        return 2

    if LAYOUTS["base"][0].dbu != LAYOUTS["new"][0].dbu:
        print(f"compare_gds: ERROR database units differ ({LAYOUTS['base'][0].dbu} and {LAYOUTS['new'][0].dbu})")
        return 2
    dbu = LAYOUTS["base"][0].dbu

    # LAYER NAMES
    present = {side: used_layers(*LAYOUTS[side]) for side in ("base", "new")}
    keys = set(present["base"]) | set(present["new"])
    unnamed = sorted(key for key in keys if key not in names)
    if unnamed:
        print(f"compare_gds: ERROR layers without a name in {properties}: "
              + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
        return 2
    if not keys:
        print(f"compare_gds: ERROR cell {args.top} holds no shapes")
        return 2

    # COMPARISON
    # Deep mode is fast while the two layouts share their placement, as an ECO does, and slow when they do not.
    # Layouts that share less than SHARED of their top-level instances are therefore compared flat in tiles.
    # The workers are forked, so they share the layouts read above, and the biggest layers go first.
    order = sorted(keys, key=lambda key: -(present["base"].get(key, 0) + present["new"].get(key, 0)))
    shared = shared_instances()
    mode = args.mode if args.mode != "auto" else ("deep" if shared >= SHARED else "tiled")
    jobs = max(1, args.jobs)
    try:
        with ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            if mode == "deep":
                results = list(pool.map(compare_deep, order))
            else:
                labels = list(pool.map(compare_labels, order))
        if mode == "tiled":
            areas = compare_tiled(order, jobs)
            results = [(key,) + tuple(areas[key]) + tuple(rest) for key, *rest in labels]
    except Exception as error:
        print(f"compare_gds: ERROR layer comparison failed: {error}")
        return 2

    # REPORT
    rows = []
    for key, area_base, area_new, difference, labels_base, labels_new, label_difference in sorted(results):
        name = names[key]
        group = "metal" if METAL_LAYERS.fullmatch(name.split(".")[0]) else "base"
        in_base = key in present["base"]
        in_new = key in present["new"]
        changed = difference != 0 or label_difference != 0 or in_base != in_new
        rows.append({
            "name": name,
            "layer": f"{key[0]}/{key[1]}",
            "class": group,
            "present": "both" if in_base and in_new else ("base" if in_base else "new"),
            "area_base_um2": f"{area_base * dbu * dbu:.6f}",
            "area_new_um2": f"{area_new * dbu * dbu:.6f}",
            "xor_area_um2": f"{difference * dbu * dbu:.6f}",
            "labels_base": labels_base,
            "labels_new": labels_new,
            "labels_differing": label_difference,
            "status": "changed" if changed else "identical",
        })

    columns = list(rows[0].keys())
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
    print("  ".join(column.ljust(widths[column]) for column in columns))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in columns))

    if args.out:
        with open(args.out, "w", newline="") as stream:
            stream.write(f"# generated by scripts/compare_gds.py from {args.base} and {args.new}, cell {args.top}\n")
            writer = csv.DictWriter(stream, fieldnames=columns)
            writer.writeheader()
            writer.writerows(rows)

    # VERDICT
    print(f"compare_gds: {len(rows)} layers compared in {time.time() - start:.0f} s in {mode} mode, "
          f"{100 * shared:.1f}% of the top-level instances shared")
    metal = [row for row in rows if row["status"] == "changed" and row["class"] == "metal"]
    for row in metal:
        print(f"compare_gds: metal change on {row['name']} ({row['layer']}), XOR area {row['xor_area_um2']} um2, "
              f"{row['labels_differing']} labels differing, present in {row['present']}")
    base = [row for row in rows if row["status"] == "changed" and row["class"] == "base"]
    if base:
        print("compare_gds: FAIL base layers differ: "
              + ", ".join(f"{row['name']} ({row['layer']}, XOR {row['xor_area_um2']} um2, "
                          f"{row['labels_differing']} labels, present in {row['present']})" for row in base))
        return 1
    print(f"compare_gds: PASS base layers identical, {len(metal)} metal layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
