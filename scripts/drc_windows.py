#!/usr/bin/env python3
import glob
import re
import sys

import klayout.db as kdb


def windows(folder):
    found = set()
    for path in glob.glob(f"{folder}/window*.gds"):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        window = None
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox()
            if box.width() * layout.dbu <= 12 and box.height() * layout.dbu <= 12:
                window = box if window is None else window + box
        if window is None or window.empty():
            raise SystemExit(f"FAIL no window found in {path}")
        centre = window.center()
        found.add((int(centre.x * layout.dbu // 10), int(centre.y * layout.dbu // 10)))
    return found


def markers(folder):
    try:
        text = open(f"{folder}/violations.txt").read()
    except FileNotFoundError:
        return "no violations.txt"
    lines = [line for line in text.splitlines() if line.strip()]
    return f"{len(lines)} lines in violations.txt"


# group centres in um from the die origin, from the spare map
def spare_groups(path):
    groups = {}
    for entry in open(path).read().split("\n   * - ")[1:]:
        fields = [field.strip() for field in entry.split("\n     - ")]
        if fields[0] != "group":
            groups[fields[0]] = (float(fields[2]), float(fields[3]))
    if not groups:
        raise SystemExit(f"FAIL no spare group in {path}")
    return groups


def main():
    folders = sys.argv[1:]
    spares = None
    if folders[:1] == ["--spares"]:
        spares = spare_groups(folders[1])
        folders = folders[2:]
    every = set()
    for folder in folders:
        read = windows(folder)
        if not read:
            print(f"FAIL no window GDS in {folder}")
            return 1
        print(f"{folder}: {len(read)} windows, {len(read - every)} not read by an earlier run; {markers(folder)}")
        every |= read
    print(f"{len(every)} distinct windows read in all")
    if spares is not None:
        inside = sorted(name for name, (x, y) in spares.items() if (int(x // 10), int(y // 10)) in every)
        print(f"{len(inside)} of {len(spares)} spare group centres in windows read: {' '.join(inside)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
