import re

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
CLOCKS = ("clk", "cfg_clk")


def read_ports(path):
    """Ports of the module's header as (direction, name, width), clocks left out."""
    with open(path) as source:
        text = source.read()
    header = text[:text.index(");")]
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if name in CLOCKS:
            continue
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, name, width))
    if not ports:
        raise SystemExit("no ports found in %s" % path)
    return ports


def inputs(ports):
    return [(name, width) for direction, name, width in ports if direction == "input"]


def outputs(ports):
    return [(name, width) for direction, name, width in ports if direction == "output"]
