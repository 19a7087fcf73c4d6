#!/usr/bin/env python3
"""Write the logic cones that a functional ECO copies from a new netlist into a routed layout.

The cones of the new registers' data pins and of the named kept nets are traced back through the new
netlist to the registers, ports and constants that both designs share, and written as Tcl lists for the
ECO script. Gate and net names of the two syntheses differ, so a net of the new netlist is matched to a
net of the layout by simulation from the registers and ports that both share. A matched net is used
where it stands, and only the rest is copied.
The run fails on an unknown cell, an undriven net and a kept net that the new netlist lacks.
"""

import argparse
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?buf_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "HI", "LO", "SUM", "COUT", "GCLK", "dout0", "dout1"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        name = clean(name)
        if high == "":
            ports[name] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[clean(name)] = {"master": master,
                              "pins": {pin: clean(net) for pin, net in PIN.findall(body)}}
    return cells, ports


def is_register(cell):
    return "CLK" in cell["pins"] and "Q" in cell["pins"]


def drivers_of(cells):
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def cell_functions(liberty):
    """The Boolean function of every output pin of the library, as a Python expression on its input pins."""
    functions = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def simulate(cells, ports, functions, words, seed):
    """Values of every net under random values of the registers, ports and macro outputs.

    Registers are keyed by instance and pin, and ports by name, so that the same start takes the same value
    in every netlist; logic is evaluated in words of bits."""
    mask = (1 << words) - 1
    drivers = drivers_of(cells)

    def free(key):
        return random.Random(f"{seed}:{key}").getrandbits(words)

    values = {"1'b0": 0, "1'b1": mask}
    for net, direction in ports.items():
        if direction == "input":
            values[net] = free(("port", net))
    for net in drivers:
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = free(("open", current))
                stack.pop()
                continue
            name, output = driver
            cell = cells[name]
            function = functions.get(cell["master"], {}).get(output)
            if function is None or is_register(cell):
                values[current] = free(("start", name, output))
                stack.pop()
                continue
            inputs = [net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS]
            missing = [net for net in inputs if net not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            scope = {pin: values[net] for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS}
            try:
                values[current] = eval(function, {}, scope) & mask
            except NameError:
                # latches and clock gates hold a state of their own
                values[current] = free(("start", name, output))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--layout", help="netlist of the layout that the ECO changes")
    parser.add_argument("--liberty", help="Liberty view whose functions simulate both netlists")
    parser.add_argument("--net", action="append", default=[], help="kept net whose cone is copied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new_cells, new_ports = read_netlist(args.new)
    old_cells, _ = read_netlist(args.old)
    if not new_cells or not old_cells:
        sys.exit("eco_cones: a netlist holds no cells")

    drivers = {net: name for net, (name, _) in drivers_of(new_cells).items()}

    # SHARED LOGIC
    # A net of the new netlist that takes the same values as a net of the layout, under 512 random values
    # of the registers and ports that both share, is read from the layout where it stands, and only the
    # rest is copied. Sign-off's equivalence check proves the result.
    shared = {}
    if args.layout:
        if not args.liberty:
            sys.exit("eco_cones: --layout needs --liberty for the cells' functions")
        functions = cell_functions(args.liberty)
        layout_cells, layout_ports = read_netlist(args.layout)
        if not layout_cells or not functions:
            sys.exit("eco_cones: the layout's netlist or the library holds no cells")
        layout_drivers = drivers_of(layout_cells)
        new_values = simulate(new_cells, new_ports, functions, 512, 1)
        layout_values = simulate(layout_cells, layout_ports, functions, 512, 1)
        mask = (1 << 512) - 1
        by_value = {}
        for net, value in layout_values.items():
            if net not in layout_drivers or value in (0, mask):
                continue
            name, _ = layout_drivers[net]
            master = layout_cells[name]["master"]
            if is_register(layout_cells[name]) or master not in functions:
                continue
            # The net nearest its logic is taken, ahead of buffers and delay cells that repair added.
            repeater = bool(re.search(r"__(clk)?(buf|dlygate|dlymetal)", master))
            if value not in by_value or (by_value[value][0] and not repeater):
                by_value[value] = (repeater, net)
        for net, value in new_values.items():
            if value in by_value and net in drivers and not is_register(new_cells[drivers[net]]):
                shared[net] = by_value[value][1]
    old_registers = {name for name, cell in old_cells.items() if is_register(cell)}
    added = sorted(name for name, cell in new_cells.items() if is_register(cell) and name not in old_registers)
    if not added:
        sys.exit("eco_cones: the new netlist adds no register")

    # Each net is a start (a register output, a port or a constant) or is driven by a copied gate.
    starts = {}
    copied = {}
    aliases = {}
    seen = set()
    order = []

    def visit(net):
        if net in starts or net in copied or net in aliases:
            return
        if net in ("1'b0", "1'b1"):
            starts[net] = ("const", net[-1])
            return
        if net in shared:
            starts[net] = ("net", shared[net])
            return
        if new_ports.get(net) == "input":
            starts[net] = ("port", net)
            return
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} has no driver in the new netlist")
        cell = new_cells[driver]
        if is_register(cell):
            if driver not in old_registers and driver not in added:
                sys.exit(f"eco_cones: register {driver} is in neither design")
            starts[net] = ("register", driver)
            return
        if not cell["master"].startswith("sky130_fd_sc_hd__"):
            sys.exit(f"eco_cones: cone reaches {cell['master']} {driver}")
        # A buffer passes its input on, so the copy reads that net and leaves the drive to repair.
        if BUFFER.match(cell["master"]):
            visit(cell["pins"]["A"])
            aliases[net] = cell["pins"]["A"]
            return
        copied[net] = driver
        if driver in seen:
            return
        seen.add(driver)
        for pin, source in sorted(cell["pins"].items()):
            if pin not in OUTPUT_PINS:
                visit(source)
        order.append(driver)

    targets = []
    for register in added:
        data = new_cells[register]["pins"].get("D")
        if data is None:
            sys.exit(f"eco_cones: register {register} has no data pin")
        targets.append(("register", register, data))
        visit(data)
    for net in args.net:
        if net not in drivers:
            sys.exit(f"eco_cones: kept net {net} is not in the new netlist")
        targets.append(("net", net, net))
        visit(net)

    def reference(net):
        while net in aliases:
            net = aliases[net]
        if net in starts:
            kind, name = starts[net]
            return f"{kind} {{{name}}}"
        return f"cone {{{net}}}"

    lines = [
        f"# Written by scripts/eco_cones.py from {args.new} against {args.old}.",
        f"# {len(added)} new registers, {len(order)} gates, {len(starts)} starts.",
        "set eco_registers {",
    ]
    for register in added:
        cell = new_cells[register]
        lines.append(f"    {{{{{register}}} {cell['master']} {{{cell['pins']['Q']}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in order:
        cell = new_cells[name]
        pins = " ".join(
            f"{{{pin} {reference(net)}}}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"    {{{{{name}}} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_targets {")
    for kind, name, net in targets:
        lines.append(f"    {{{kind} {{{name}}} {reference(net)}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(added)} registers, {len(order)} gates, {len(starts)} starts, "
          f"{len(targets)} targets")


if __name__ == "__main__":
    main()
