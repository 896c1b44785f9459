import argparse
import os
import re
import sys
from collections import Counter

import odb

SPARE = re.compile(r"^spare_(r|g|cr|cj)([0-9a-z]*)_([a-z0-9]+)$")
KIND_ORDER = {"r": 0, "g": 1, "cr": 2, "cj": 3}
LIBRARY = "_ASAP7_75t_L"
BUFFER = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")


def plain(name):
    return name.replace("\\", "")


def load(platform, def_path):
    db = odb.dbDatabase.create()
    lef = os.path.join(platform, "lef")
    odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef",
                 "fakeram_256x128.lef"):
        odb.read_lef(db, os.path.join(lef, name))
    if odb.read_def(db.getTech(), def_path) is None:
        raise RuntimeError(f"cannot read {def_path}")
    return db, db.getChip().getBlock()


def clock_port(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return plain(ports[0].getName())
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            break
    raise RuntimeError(f"{plain(flop.getName())} has no clock port behind its clock pin")


def inside(box, outer):
    return outer[0] <= box[0] and box[2] <= outer[2] and outer[1] <= box[1] and box[3] <= outer[3]


def read_taken(path, groups):
    # one spare a line, its instance name first and then its use
    taken = {}
    with open(path) as listed:
        for line in listed:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            name = plain(fields[0])
            match = SPARE.match(name)
            key = match and (KIND_ORDER[match.group(1)], match.group(2), match.group(1))
            if match is None or key not in groups or match.group(3) not in groups[key]:
                raise RuntimeError(f"{path} names {name}, which is not a spare cell of the layout")
            if name in taken:
                raise RuntimeError(f"{path} names {name} twice")
            if len(fields) < 2 or not fields[1].strip():
                raise RuntimeError(f"{path} gives {name} no use")
            taken[name] = fields[1].strip()
    if not taken:
        raise RuntimeError(f"{path} names no spare cell")
    return taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken", help="list of the spare cells that a metal-only change takes into use")
    parser.add_argument("--title", default="Orrville-HMB spare cell map")
    parser.add_argument("--target", default="spare-map", help="the make target that writes the map")
    arguments = parser.parse_args()

    db, block = load(arguments.platform, arguments.def_file)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # the gap between the macro rows and the channel fences
    rings = [inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().isBlock() and "u_journal" not in inst.getName()]
    if not rings:
        raise RuntimeError("no ring macros")
    gap = (min(box.xMin() for box in rings), min(box.yMax() for box in rings),
           max(box.xMax() for box in rings), max(box.yMin() for box in rings))
    channels = {}
    for region in block.getRegions():
        if region.getName().startswith("channel_"):
            box = region.getBoundaries()[0]
            channels[region.getName()[len("channel_"):]] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    groups = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None:
            raise RuntimeError(f"{name} does not name its group")
        groups.setdefault((KIND_ORDER[match.group(1)], match.group(2), match.group(1)), {})[match.group(3)] = inst
    if not groups:
        raise RuntimeError(f"{arguments.def_file} holds no spare cell")
    taken = read_taken(arguments.taken, groups) if arguments.taken else None

    rows = []
    for key in sorted(groups):
        cells = groups[key]
        tag = key[2] + key[1]
        boxes = [inst.getBBox() for inst in cells.values()]
        box = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
               max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        region = next((f"channel {name}" for name, fence in sorted(channels.items()) if inside(box, fence)), None)
        if region is None:
            region = "gap" if inside((x, y, x, y), gap) else "row"
        clocks = [clock_port(inst) for role, inst in sorted(cells.items())
                  if inst.getMaster().getName().startswith("SDFH")]
        counts = Counter(inst.getMaster().getName().replace(LIBRARY, "") for inst in cells.values())
        listed = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
        row = (tag, region, f"{(x - die.xMin()) / dbu:.2f}", f"{(y - die.yMin()) / dbu:.2f}",
               ", ".join(clocks) or "none", listed)
        if taken is not None:
            used = [role for role, inst in sorted(cells.items()) if plain(inst.getName()) in taken]
            row += (", ".join(used) or "none",)
        rows.append(row)

    lines = [
        f".. This file is generated by scripts/spare_map.py from the routed layout (make {arguments.target})"
        " and must not be edited by hand.",
        "",
        arguments.title,
        "=" * len(arguments.title),
        "",
        f"The routed layout holds {len(rows)} spare cell groups, listed below with the centre of each group's "
        "cells in um from the die origin, the clocks of its flops and its cells.",
    ]
    header = ("group", "region", "x (um)", "y (um)", "flop clocks", "cells")
    widths = "8 16 9 9 14 44"
    if taken is not None:
        lines[-1] += (f" A metal-only change takes {len(taken)} of the cells into use. The last column "
                      "names them by their role in the group, and the table after the map gives the use of each.")
        header += ("taken",)
        widths = "7 12 8 8 12 39 14"
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        f"   :widths: {widths}",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {field}" for field in row[1:])

    if taken is not None:
        lines += [
            "",
            "Taken cells",
            "-----------",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "   :widths: 22 16 62",
            "",
            "   * - cell",
            "     - type",
            "     - use",
        ]
        masters = {plain(inst.getName()): inst.getMaster().getName().replace(LIBRARY, "")
                   for cells in groups.values() for inst in cells.values()}
        for name, use in taken.items():
            lines += [f"   * - ``{name}``", f"     - {masters[name]}", f"     - {use}"]
    with open(arguments.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    marked = f", {len(taken)} marked as taken" if taken is not None else ""
    print(f"spare map: {len(rows)} groups, {sum(len(cells) for cells in groups.values())} cells{marked} "
          f"written to {arguments.out}")
    return 0


sys.exit(main())
