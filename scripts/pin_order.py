#!/usr/bin/env python3

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")

# Orientation as a matrix (xx, xy, yx, yy) from shape to die coordinates
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

SHAPE = re.compile(r"\+ LAYER \S+ (?:MASK \d+ )?(?:(?:SPACING|DESIGNRULEWIDTH) \d+ )?"
                   r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class LayoutError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise LayoutError("cannot read %s: %s" % (path, error.strerror))


def pin_boxes(entry):
    shapes = SHAPE.findall(entry)
    places = PLACE.findall(entry)
    if not shapes or len(shapes) != entry.count(" LAYER ") or len(places) != 1 or places[0][2] not in ORIENTATIONS:
        return None
    x, y = int(places[0][0]), int(places[0][1])
    xx, xy, yx, yy = ORIENTATIONS[places[0][2]]
    boxes = []
    for left, bottom, right, top in ((int(value) for value in shape) for shape in shapes):
        xs = (x + xx * left + xy * bottom, x + xx * right + xy * top)
        ys = (y + yx * left + yy * bottom, y + yx * right + yy * top)
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def edge_order(path):
    text = read(path)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise LayoutError("%s: no DIEAREA rectangle" % path)
    die_left, die_bottom, die_right, die_top = (int(value) for value in die.groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise LayoutError("%s: no PINS section" % path)

    places = {edge: [] for edge in EDGES}
    for chunk in section.group(1).split(";"):
        words = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2 or "-" in words[2:]:
            raise LayoutError("%s: unparsed pin entry %s" % (path, " ".join(words)[:80]))
        name = words[1]
        uses = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "USE"]
        if "SPECIAL" in words or "POWER" in uses or "GROUND" in uses:
            continue
        boxes = pin_boxes(" ".join(words))
        if not boxes:
            raise LayoutError("%s: unparsed pin entry of %s" % (path, name))

        # Die edges touched
        touched = set()
        for left, bottom, right, top in boxes:
            touched.update(edge for edge, hit in (("west", left == die_left), ("east", right == die_right),
                                                  ("south", bottom == die_bottom), ("north", top == die_top)) if hit)
        if len(touched) != 1:
            raise LayoutError("%s: pin %s touches %s" % (path, name, " and ".join(sorted(touched)) or "no die edge"))
        edge = touched.pop()
        along = 1 if edge in ("west", "east") else 0
        places[edge].append((min(box[along] + box[along + 2] for box in boxes), name))

    if not any(places.values()):
        raise LayoutError("%s: no signal pins" % path)
    return [(edge, name) for edge in EDGES for place, name in sorted(places[edge])]


def read_reference(path):
    pins = []
    for line in read(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in EDGES:
            raise LayoutError("%s: unparsed line %s" % (path, line[:80]))
        pins.append(tuple(words))
    if not pins:
        raise LayoutError("%s: no pins" % path)
    return pins


def compare(layout, reference):
    layout_edge = {name: edge for edge, name in layout}
    reference_edge = {name: edge for edge, name in reference}
    missing = [name for name in reference_edge if name not in layout_edge]
    extra = [name for name in layout_edge if name not in reference_edge]
    results = [(not missing, "present: %d reference pins, %d missing %s" %
                (len(reference), len(missing), " ".join(missing[:8]))),
               (not extra, "extra: %d signal pins, %d not in the reference %s" %
                (len(layout), len(extra), " ".join(extra[:8])))]

    for edge in EDGES:
        moved = ["%s on %s" % (name, layout_edge[name]) for edge_name, name in reference
                 if edge_name == edge and layout_edge.get(name, edge) != edge]
        moved += ["%s from %s" % (name, reference_edge[name]) for edge_name, name in layout
                  if edge_name == edge and reference_edge.get(name, edge) != edge]
        count = sum(1 for edge_name, name in layout if edge_name == edge)
        results.append((not moved, "%s edge: %d pins, %d on another edge %s" %
                        (edge, count, len(moved), ", ".join(moved[:4]))))

        # Order of the pins that both hold on this edge
        ours = [name for edge_name, name in layout if edge_name == edge and reference_edge.get(name) == edge]
        theirs = [name for edge_name, name in reference if edge_name == edge and layout_edge.get(name) == edge]
        departs = [index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]]
        if departs:
            results.append((False, "%s order: position %d holds %s, reference %s, %d positions differ" %
                            (edge, departs[0] + 1, ours[departs[0]], theirs[departs[0]], len(departs))))
        else:
            results.append((True, "%s order: %d pins as in the reference" % (edge, len(ours))))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("reference", "check"))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--source", default="")
    options = parser.parse_args()
    if options.action == "check" and not options.reference:
        parser.error("check needs --reference")

    try:
        layout = edge_order(options.layout)
        reference = read_reference(options.reference) if options.action == "check" else []
    except LayoutError as error:
        print("FAIL  %s" % error, file=sys.stderr)
        return 2

    if options.action == "reference":
        print("# generated by scripts/pin_order.py from %s" % options.source)
        print("\n".join("%s %s" % pin for pin in layout))
        return 0

    results = compare(layout, reference)
    for passed, text in results:
        print("%s  %s" % ("pass" if passed else "FAIL", text.rstrip()))
    failed = sum(1 for passed, text in results if not passed)
    print("%d checks, %d failed" % (len(results), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
