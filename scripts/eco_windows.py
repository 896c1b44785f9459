#!/usr/bin/env python3
import re
import sys

from drc_windows import windows

GRID_UM = 10


def read_def(path):
    components = {}
    nets = {}
    units = 1000
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                if line.startswith("    - "):
                    current = line.split()[1]
                    text = [line]
                elif current is not None:
                    text.append(line)
                if current is not None and line.rstrip().endswith(";"):
                    nets[current] = "".join(text)
                    current = None
    return components, nets, units


def segments(route):
    found = []
    for wire in re.findall(r"(?:ROUTED|NEW) \S+((?: \( [^)]*\))+)", route):
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            found.append((last or (x, y), (x, y)))
            last = (x, y)
    return found


def window(x, y, units):
    return (int(x / units // GRID_UM), int(y / units // GRID_UM))


def main():
    if len(sys.argv) < 3:
        print("FAIL usage: eco_windows.py START.def ECO.def [DRC_FOLDER ...]")
        return 1
    start_components, start_nets, units = read_def(sys.argv[1])
    eco_components, eco_nets, _ = read_def(sys.argv[2])
    if not start_components or not eco_nets:
        print("FAIL no components or nets read")
        return 1

    touched = set()
    changed_components = 0
    for name in set(start_components) | set(eco_components):
        before = start_components.get(name)
        after = eco_components.get(name)
        if before == after:
            continue
        changed_components += 1
        for entry in (before, after):
            if entry:
                touched.add(window(entry[1], entry[2], units))
    changed_nets = 0
    for name in set(start_nets) | set(eco_nets):
        before = start_nets.get(name, "")
        after = eco_nets.get(name, "")
        if before == after:
            continue
        changed_nets += 1
        for route in (before, after):
            for (x0, y0), (x1, y1) in segments(route):
                first = window(min(x0, x1), min(y0, y1), units)
                last = window(max(x0, x1), max(y0, y1), units)
                for column in range(first[0], last[0] + 1):
                    for row in range(first[1], last[1] + 1):
                        touched.add((column, row))
    print(f"{changed_components} components and {changed_nets} nets differ, in {len(touched)} windows: "
          + " ".join(f"{column},{row}" for column, row in sorted(touched)))

    read = set()
    for folder in sys.argv[3:]:
        read |= windows(folder)
    if len(sys.argv) > 3:
        missed = sorted(touched - read)
        print(f"{len(touched) - len(missed)} of {len(touched)} touched windows read by {len(sys.argv) - 3} runs")
        if missed:
            print("FAIL windows not read: " + " ".join(f"{column},{row}" for column, row in missed))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
