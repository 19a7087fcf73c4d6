#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
REQUIRED = ["DIEAREA", "ROW", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
PLACEMENT = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+')
LISTED = 20


class DefError(Exception):
    pass


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


def statements(path):
    buffer = []
    first = 0
    extension = False
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            if extension:
                extension = "ENDEXT" not in line
                continue
            if "#" in line:
                line = re.sub(r'(^|\s)#.*', "", line) if '"' not in line else line
            if '"' in line:
                tokens = TOKEN.findall(line)
            else:
                tokens = line.replace(";", " ; ").split() if ";" in line else line.split()
            if not tokens:
                continue

            if not buffer:
                first = number
                if tokens[0] == "END" or tokens == ["PROPERTYDEFINITIONS"]:
                    yield number, tokens
                    continue
                if tokens[0] == "BEGINEXT":
                    extension = "ENDEXT" not in line
                    continue
            elif tokens[0] == "END" and len(tokens) == 2 and (tokens[1] in SECTIONS or tokens[1] == "DESIGN"):
                raise DefError(f"line {first}: statement not closed by ';' before line {number}")

            buffer.extend(tokens)
            if ";" not in tokens:
                continue
            if tokens[-1] == ";" and tokens.count(";") == 1:
                yield first, buffer[:-1]
                buffer = []
                continue
            while ";" in buffer:
                end = buffer.index(";")
                yield first, buffer[:end]
                buffer = buffer[end + 1:]
                first = number
    if buffer:
        raise DefError(f"line {first}: statement not closed by ';' at the end of the file")


def component(line, tokens):
    if len(tokens) < 3:
        raise DefError(f"line {line}: component without a master")
    status, x, y, orient = "NONE", None, None, None
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in PLACEMENT:
            status = tokens[index + 1]
            if status != "UNPLACED":
                point = tokens[index + 2:index + 7]
                if len(point) != 5 or point[0] != "(" or point[3] != ")":
                    raise DefError(f"line {line}: cannot read the placement of {tokens[1]}")
                try:
                    x, y = int(point[1]), int(point[2])
                except ValueError:
                    raise DefError(f"line {line}: cannot read the location of {tokens[1]}")
                orient = point[4]
                index += 7
                continue
        index += 1
    return tokens[1], (tokens[2], status, x, y, orient)


def net(line, tokens):
    if len(tokens) < 2:
        raise DefError(f"line {line}: net without a name")
    connections = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        try:
            end = tokens.index(")", index)
        except ValueError:
            raise DefError(f"line {line}: connection of {tokens[1]} not closed")
        if end - index < 3:
            raise DefError(f"line {line}: short connection in {tokens[1]}")
        connections.add((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    if index < len(tokens) and tokens[index] != "+":
        raise DefError(f"line {line}: unexpected '{tokens[index]}' in net {tokens[1]}")

    # Wiring is split into its segments, each led by its status (ROUTED, FIXED), and compared as a sorted list
    # because their order carries no meaning. Every other net option is kept apart.
    wires = []
    options = []
    current = None
    wiring = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            current = [tokens[index + 1]]
            wiring = tokens[index + 1] in WIRING
            (wires if wiring else options).append(current)
            index += 2
            continue
        if token == "NEW" and wiring:
            current = [wires[-1][0]]
            wires.append(current)
            index += 1
            continue
        if current is None:
            raise DefError(f"line {line}: unexpected '{token}' in net {tokens[1]}")
        current.append(token)
        index += 1

    wire_text = "\n".join(sorted(" ".join(wire) for wire in wires))
    option_text = "\n".join(sorted(" ".join(option) for option in options))

    # TAPER on a segment that is a single via point changes no shape, since the via's shapes come from its
    # definition. The router's pin access may add or drop it on nets that it does not route.
    via_text = wire_text
    if any("TAPER" in wire and wire.count("(") == 1 for wire in wires):
        plain = [[token for token in wire if token != "TAPER"] if wire.count("(") == 1 else wire for wire in wires]
        via_text = "\n".join(sorted(" ".join(wire) for wire in plain))
    return tokens[1], (frozenset(connections), digest(wire_text), len(wires), digest(option_text), digest(via_text))


class Design:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.rows = {}
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}
        self.other = {}
        self.seen = set()

    def read(self):
        source = statements(self.path)
        complete = False
        for line, tokens in source:
            keyword = tokens[0]
            if keyword == "END":
                if tokens[1:] == ["DESIGN"]:
                    complete = True
                    break
                raise DefError(f"line {line}: unexpected {' '.join(tokens)}")
            if keyword in SECTIONS:
                self.section(source, line, tokens)
            elif keyword == "ROW":
                if len(tokens) < 2:
                    raise DefError(f"line {line}: row without a name")
                self.rows[tokens[1]] = " ".join(tokens[2:])
                self.seen.add("ROW")
            elif keyword in STATEMENTS:
                text = " ".join(tokens[1:])
                if keyword in ("TRACKS", "GCELLGRID"):
                    self.other[keyword] = self.other.get(keyword, "") + text + "\n"
                else:
                    self.header[keyword] = text
                self.seen.add(keyword)
            else:
                raise DefError(f"line {line}: unknown statement {keyword}")
        if not complete:
            raise DefError("no END DESIGN, the file is truncated")
        missing = [name for name in REQUIRED if name not in self.seen]
        if missing:
            raise DefError(f"missing {', '.join(missing)}")
        return self

    def section(self, source, line, header):
        name = header[0]
        declared = None
        if name != "PROPERTYDEFINITIONS":
            try:
                declared = int(header[1])
            except (IndexError, ValueError):
                raise DefError(f"line {line}: {name} without a count")
        self.seen.add(name)

        count = 0
        lines = []
        for line, tokens in source:
            if tokens[0] == "END":
                if tokens[1:] != [name]:
                    raise DefError(f"line {line}: {' '.join(tokens)} inside {name}")
                break
            if tokens[0] == "-":
                count += 1
            elif name != "PROPERTYDEFINITIONS":
                raise DefError(f"line {line}: statement in {name} does not begin with '-'")
            if name == "COMPONENTS":
                key, value = component(line, tokens)
                self.components[key] = value
            elif name == "NETS":
                key, value = net(line, tokens)
                self.nets[key] = value
            elif name == "PINS":
                self.pins[tokens[1]] = " ".join(tokens[2:])
            elif name == "SPECIALNETS":
                self.special_nets[tokens[1]] = digest(" ".join(tokens[2:]))
            else:
                lines.append(" ".join(tokens))
        else:
            raise DefError(f"no END {name}")

        if declared is not None and declared != count:
            raise DefError(f"{name} declares {declared} items and holds {count}")
        if lines:
            self.other[name] = "\n".join(lines)


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text):
        self.lines.append((text, True))

    def detail(self, text):
        self.lines.append((text, False))

    def items(self, title, names, fail):
        names = sorted(names)
        if not names:
            return
        self.add(f"{title}: {len(names)}")
        for name in names:
            self.detail(f"    {name}")
        if fail:
            self.failures.append(f"{len(names)} {title}")

    def keyed(self, title, base, new, fail):
        added = set(new) - set(base)
        removed = set(base) - set(new)
        changed = [name for name in set(base) & set(new) if base[name] != new[name]]
        if not (added or removed or changed):
            self.add(f"{title}: identical ({len(base)})")
            return
        self.items(f"{title} added", added, fail)
        self.items(f"{title} removed", removed, fail)
        self.items(f"{title} changed", changed, fail)


def compare(base, new, report, touched=None):
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if base.header.get(keyword) != new.header.get(keyword):
            report.add(f"{keyword} differs: {base.header.get(keyword)} / {new.header.get(keyword)}")
            report.failures.append(keyword)
        else:
            report.add(f"{keyword}: identical ({base.header.get(keyword)})")
    report.keyed("rows", base.rows, new.rows, True)
    report.keyed("pins", base.pins, new.pins, True)
    report.keyed("special nets", base.special_nets, new.special_nets, True)

    # COMPONENTS
    added = set(new.components) - set(base.components)
    removed = set(base.components) - set(new.components)
    kept = set(base.components) & set(new.components)
    master, status, moved, turned = [], [], [], []
    for name in kept:
        old, now = base.components[name], new.components[name]
        if old == now:
            continue
        if old[0] != now[0]:
            master.append(f"{name} {old[0]} -> {now[0]}")
        if old[1] != now[1]:
            status.append(f"{name} {old[1]} -> {now[1]}")
        if old[2:4] != now[2:4]:
            moved.append(f"{name} ({old[2]} {old[3]}) -> ({now[2]} {now[3]})")
        if old[4] != now[4]:
            turned.append(f"{name} {old[4]} -> {now[4]}")
    if not (added or removed or master or status or moved or turned):
        report.add(f"components: identical ({len(base.components)})")
    report.items("components added", [f"{name} {new.components[name][0]}" for name in added], True)
    report.items("components removed", [f"{name} {base.components[name][0]}" for name in removed], True)
    report.items("components with another master", master, True)
    report.items("components with another placement status", status, True)
    report.items("components moved", moved, True)
    report.items("components re-oriented", turned, True)

    # NETS
    report.add(f"nets: {len(base.nets)} in base, {len(new.nets)} in new")
    report.items("nets added", set(new.nets) - set(base.nets), False)
    report.items("nets removed", set(base.nets) - set(new.nets), False)
    connections, wiring, options, tapers, changed = [], [], [], [], set()
    for name in set(base.nets) & set(new.nets):
        old, now = base.nets[name], new.nets[name]
        if old[0] != now[0]:
            connections.append(f"{name} +{len(now[0] - old[0])} -{len(old[0] - now[0])} pins")
            changed.add(name)
        if old[1] != now[1] and old[4] == now[4]:
            tapers.append(name)
        elif old[1] != now[1]:
            wiring.append(f"{name} {old[2]} -> {now[2]} wire segments")
            changed.add(name)
        if old[3] != now[3]:
            options.append(name)
            changed.add(name)
    report.items("nets with changed connections", connections, False)
    report.items("nets with changed routing", wiring, False)
    report.items("nets whose routing differs only in TAPER on a via point (no shape changes)", tapers, False)
    report.items("nets with changed options", options, False)
    if not (connections or wiring or options or tapers or set(base.nets) ^ set(new.nets)):
        report.add("nets: connections and routing identical")

    # With the list of nets that an ECO touched, every other net must keep its pins, wires and options.
    if touched is not None:
        stray = sorted(name for name in changed | (set(base.nets) - set(new.nets)) if name not in touched)
        report.items("nets changed that the ECO did not touch", stray, True)
        missing = sorted(name for name in set(new.nets) - set(base.nets) if name not in touched)
        report.items("nets added that the ECO did not list", missing, True)
        if not (stray or missing):
            report.add(f"nets: only the {len(touched)} touched nets changed or were added")

    # Sections that do not reach the masks, or that the ECO may extend, are reported without failing.
    for name in sorted(set(base.other) | set(new.other)):
        if base.other.get(name) != new.other.get(name):
            report.add(f"{name} differs (not checked)")


def main():
    parser = argparse.ArgumentParser(description="Compares two DEF files of a block and fails when the die, rows, "
                                                 "pins, special nets or any component differ.")
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--new", required=True, help="DEF of the ECO layout")
    parser.add_argument("--out", help="full text report")
    parser.add_argument("--touched", help="file of the nets that an ECO touched, one a line; every other net must "
                                          "be unchanged")
    args = parser.parse_args()
    start = time.time()

    touched = None
    if args.touched:
        try:
            with open(args.touched) as stream:
                touched = {line.strip() for line in stream if line.strip()}
        except OSError as error:
            print(f"compare_def: ERROR {args.touched}: {error}")
            return 2
        if not touched:
            print(f"compare_def: ERROR {args.touched} lists no net")
            return 2

    designs = []
    for path in (args.base, args.new):
        try:
            designs.append(Design(path).read())
        except (OSError, UnicodeDecodeError, DefError) as error:
            print(f"compare_def: ERROR {path}: {error}")
            return 2

    report = Report()
    compare(designs[0], designs[1], report, touched)
    verdict = ("compare_def: FAIL " + ", ".join(report.failures)) if report.failures else \
        "compare_def: PASS die, rows, pins, special nets and components identical" + \
        ("; only the touched nets changed" if touched is not None else "")

    shown = 0
    for text, summary in report.lines:
        shown = 0 if summary else shown + 1
        if summary:
            print(text)
        elif shown <= LISTED:
            print(text)
        elif shown == LISTED + 1:
            print("    ... (full list in the report file)" if args.out else "    ... (use --out for the full list)")
    print(f"compare_def: {args.base} and {args.new} compared in {time.time() - start:.0f} s")
    print(verdict)

    if args.out:
        with open(args.out, "w") as stream:
            stream.write(f"generated by scripts/compare_def.py from {args.base} and {args.new}\n")
            for text, _ in report.lines:
                stream.write(text + "\n")
            stream.write(verdict + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
