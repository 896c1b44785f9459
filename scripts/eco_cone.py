#!/usr/bin/env python3

import argparse
import gzip
import re
import sys


def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = directions.setdefault(name, {})
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = bus.group(2)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                    "clock_gating_integrated_cell" in body or re.search(r"\bmemory\s*\(", body):
                sequential.add(name)
    return directions, sequential


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports by direction and cells with their pin connections, from a flat gate-level module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        sys.exit(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            for name in declaration.group(5).split(","):
                name = clean(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            sys.exit(f"{path}: assign statements are not handled: {statement[:60]}")
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                if re.match(r"\d+'[bh]", net.strip()):
                    sys.exit(f"{path}: constant on {name}/{pin} is not handled")
                pins[pin] = clean(net)
        cells[name] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="+", required=True, help="instance names of the changed registers")
    parser.add_argument("--port", nargs="*", default=[], help="output ports that the changed registers drive")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    ports, cells = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"{name}: no Liberty view of {master}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"{name}: {master} has no pin {pin}")
            if direction == "output":
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    for register in args.register:
        if register not in cells:
            sys.exit(f"register {register} is not in {args.netlist}")
        if cells[register][0] not in sequential:
            sys.exit(f"{register} is a {cells[register][0]}, not a register")

    for port in args.port:
        if ports.get(port) != "output":
            sys.exit(f"{port} is not an output port of {args.netlist}")

    # backward walk from the register inputs and the changed ports to register outputs, input ports and the
    # new registers
    changed = set(args.register)
    cone = []
    sources = {}
    seen = set()
    frontier = []
    for register in args.register:
        master, pins = cells[register]
        for pin, net in pins.items():
            if directions[master][pin] == "input" and pin not in ("CLK", "clk"):
                frontier.append(net)
    frontier.extend(args.port)
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            cell, pin = drivers[net]
            if cell in changed:
                sources[net] = ("new", cell, pin)
            elif cells[cell][0] in sequential:
                sources[net] = ("register", cell, pin)
            else:
                sources[net] = ("cone", cell, pin)
                cone.append(cell)
                master, pins = cells[cell]
                for input_pin, input_net in pins.items():
                    if directions[master][input_pin] == "input":
                        frontier.append(input_net)
        elif ports.get(net) == "input":
            sources[net] = ("port", net, "")
        else:
            sys.exit(f"net {net} has no driver")

    # clock nets of the new registers are joined in the database, not copied
    clocks = {}
    for register in args.register:
        master, pins = cells[register]
        for pin in ("CLK", "clk"):
            if pin in pins:
                clocks[register] = (pin, pins[pin])

    # the changed ports must be driven by new logic
    for port in args.port:
        kind, cell, pin = sources[port]
        if kind not in ("cone", "new"):
            sys.exit(f"{port} is driven by {cell}, which is not new")

    cone = sorted(set(cone), key=lambda name: (cells[name][0], name))
    with open(args.output, "w") as table:
        table.write("# kind name master or source\n")
        for register in args.register:
            table.write(f"register {register} {cells[register][0]}\n")
        for cell in cone:
            table.write(f"gate {cell} {cells[cell][0]}\n")
        for cell in list(args.register) + cone:
            master, pins = cells[cell]
            for pin, net in sorted(pins.items()):
                if cell in changed and pin == clocks.get(cell, ("", ""))[0]:
                    table.write(f"pin {cell} {pin} clock {net}\n")
                    continue
                table.write(f"pin {cell} {pin} {directions[master][pin]} {net}\n")
        for net in sorted(sources):
            kind, cell, pin = sources[net]
            if kind == "register":
                table.write(f"start {net} register {cell} {pin}\n")
            elif kind == "port":
                table.write(f"start {net} port {cell}\n")
        for port in args.port:
            table.write(f"output {port}\n")

    registers = sum(1 for net, source in sources.items() if source[0] == "register")
    inputs = sum(1 for net, source in sources.items() if source[0] == "port")
    print(f"cone: {len(args.register)} registers, {len(cone)} gates, {registers} register outputs and "
          f"{inputs} input ports as start points, {len(args.port)} changed output ports")


if __name__ == "__main__":
    main()
