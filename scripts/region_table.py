import argparse
import os
import re
import sys

import numpy
import odb

HALO_UM = 1.08
REGIONS = ("west strip", "north strip", "gap", "pair channels", "journal corner", "array rows")
# a single row of ring macros has one band over it where two rows have the gap and the north strip, so the
# cells of both count into the band
ROW_REGIONS = ("west strip", "band", "pair channels", "journal corner", "array rows")
MERGED = {"band": ("north strip", "gap")}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CHANNEL = re.compile(r"^channel_(r[0-3]_b[01]|r[0-3]|journal)$")


def load(platform, def_path):
    db = odb.dbDatabase.create()
    lef = os.path.join(platform, "lef")
    odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef",
                 "fakeram_256x128.lef"):
        odb.read_lef(db, os.path.join(lef, name))
    if odb.read_def(db.getTech(), def_path) is None:
        raise RuntimeError(f"cannot read {def_path}")
    return db.getChip().getBlock()


class Floorplan:

    def __init__(self, block):
        self.block = block
        dbu = block.getDbUnitsPerMicron()
        self.dbu = dbu
        core = block.getCoreArea()
        site = block.getRows()[0].getSite()
        self.step_x = site.getWidth()
        self.step_y = site.getHeight()
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        halo = round(HALO_UM * dbu)

        rings = []
        journal = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                boxes = journal if "u_journal" in inst.getName() else rings
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if len(rings) not in (8, 16) or len(journal) != 2:
            raise RuntimeError(f"{len(rings)} ring and {len(journal)} journal macros")
        single = len(rings) == 8
        self.regions = ROW_REGIONS if single else REGIONS
        array_lx = min(box[0] for box in rings)
        array_uy = max(box[3] for box in rings)
        lower_uy = min(box[3] for box in rings)
        upper_ly = max(box[1] for box in rings)
        journal_ly = min(box[1] for box in journal)
        journal_ux = max(box[2] for box in journal)
        channels = []
        for group in block.getGroups():
            region = group.getRegion()
            if region is not None and CHANNEL.match(group.getName()):
                box = region.getBoundaries()[0]
                channels.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if len(channels) != (5 if single else 9):
            raise RuntimeError(f"{len(channels)} channel fences, not {5 if single else 9}")

        self.figures = {
            "array width": (self.core[2] - array_lx) / dbu,
            "array height": (array_uy - self.core[1]) / dbu,
            "gap": 0.0 if single else (upper_ly - lower_uy) / dbu,
            "west strip width": (array_lx - self.core[0]) / dbu,
            "journal above array": (journal_ly - array_uy) / dbu,
            "journal under north edge": (self.core[3] - max(box[3] for box in journal)) / dbu,
        }

        # rules in order: the first that holds names the region
        self.rules = [("pair channels", lambda x, y: self.inside_any(x, y, channels)),
                      ("gap", lambda x, y: (x >= array_lx - halo) & (y >= lower_uy) & (y < upper_ly)),
                      ("journal corner", lambda x, y: (y >= journal_ly - halo) & (x < journal_ux + halo)),
                      ("west strip", lambda x, y: x < array_lx - halo),
                      ("north strip", lambda x, y: y >= array_uy + halo),
                      ("array rows", lambda x, y: x >= array_lx - halo)]
        if single:
            self.rules = [(("band" if name == "north strip" else name), rule) for name, rule in self.rules
                          if name != "gap"]
        self.keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in rings + journal]

        xs = numpy.arange(self.core[0] + self.step_x // 2, self.core[2], self.step_x)
        ys = numpy.arange(self.core[1] + self.step_y // 2, self.core[3], self.step_y)
        self.grid_x, self.grid_y = numpy.meshgrid(xs, ys)
        free = ~self.inside_any(self.grid_x, self.grid_y, self.keepouts)
        labels = self.label(self.grid_x, self.grid_y)
        sample = self.step_x * self.step_y / dbu / dbu
        self.area = {name: float((labels == index).sum()) * sample for index, name in enumerate(self.regions)}
        self.free = {name: float(((labels == index) & free).sum()) * sample for index, name in enumerate(self.regions)}

    @staticmethod
    def inside_any(x, y, boxes):
        hit = numpy.zeros(numpy.shape(x), dtype=bool)
        for lx, ly, ux, uy in boxes:
            hit |= (x >= lx) & (x < ux) & (y >= ly) & (y < uy)
        return hit

    def label(self, x, y):
        labels = numpy.full(numpy.shape(x), -1)
        for name, rule in self.rules:
            labels = numpy.where((labels < 0) & rule(x, y), self.regions.index(name), labels)
        return labels

    def cell_area(self):
        dbu = self.dbu
        areas = dict.fromkeys(self.regions, 0.0)
        unplaced = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or PHYSICAL.match(master.getName()):
                continue
            if not inst.isPlaced():
                unplaced += 1
                continue
            box = inst.getBBox()
            x = numpy.array([(box.xMin() + box.xMax()) // 2])
            y = numpy.array([(box.yMin() + box.yMax()) // 2])
            index = int(self.label(x, y)[0])
            if index < 0:
                raise RuntimeError(f"{inst.getName()} lies in no region")
            areas[self.regions[index]] += master.getWidth() * master.getHeight() / dbu / dbu
        return areas, unplaced


def overflow(floorplan, report):
    counts = {name: {"Horizontal": 0, "Vertical": 0, "tracks": 0} for name in floorplan.regions + ("outside",)}
    marker = re.compile(r"violation type: (Horizontal|Vertical) congestion\n(?:.*\n)*?\s*comment: .*congestion:(\d+)\n"
                        r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(report) as text:
        content = text.read()
    found = marker.findall(content)
    if len(found) != content.count("violation type:"):
        raise RuntimeError(f"read {len(found)} of {content.count('violation type:')} markers in {report}")
    dbu = floorplan.dbu
    for direction, over, lx, ly, ux, uy in found:
        x = numpy.array([round((float(lx) + float(ux)) / 2 * dbu)])
        y = numpy.array([round((float(ly) + float(uy)) / 2 * dbu)])
        index = int(floorplan.label(x, y)[0])
        name = floorplan.regions[index] if index >= 0 else "outside"
        counts[name][direction] += 1
        counts[name]["tracks"] = max(counts[name]["tracks"], int(over))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--reference", required=True, help="routed layout whose cells fill the table")
    parser.add_argument("--candidate", action="append", default=[], metavar="NAME=DEF",
                        help="floorplan of the derivative; with cells placed, their own density is given too")
    parser.add_argument("--overflow", action="append", default=[], metavar="NAME=DEF,REPORT",
                        help="global-route congestion report of a layout, counted by region")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference = Floorplan(load(args.platform, args.reference))
    cells, unplaced = reference.cell_area()
    if unplaced:
        raise RuntimeError(f"{unplaced} cells of {args.reference} are not placed")
    candidates = []
    for entry in args.candidate:
        name, path = entry.split("=", 1)
        floorplan = Floorplan(load(args.platform, path))
        own, unplaced = floorplan.cell_area()
        if unplaced:
            own = None
        candidates.append((name, floorplan, own))

    lines = ["region," + ",".join(["reference_area_um2", "reference_free_um2", "reference_cells_um2",
                                   "reference_density_pct"]
                                  + [f"{name}_{column}" for name, _, own in candidates
                                     for column in ["area_um2", "free_um2", "density_pct"]
                                     + (["own_cells_um2", "own_density_pct"] if own else [])])]
    # the table's regions are the candidates', and the reference's cells are summed into them
    kinds = {floorplan.regions for _, floorplan, _ in candidates}
    if len(kinds) > 1:
        raise RuntimeError("the candidates do not share one set of regions")
    regions = kinds.pop() if kinds else reference.regions

    def summed(values, region):
        return sum(values[part] for part in (MERGED.get(region, ()) if region not in values else (region,)))

    for region in regions:
        reference_area = summed(reference.area, region)
        reference_free = summed(reference.free, region)
        reference_cells = summed(cells, region)
        row = [region, f"{reference_area:.1f}", f"{reference_free:.1f}", f"{reference_cells:.1f}",
               f"{100 * reference_cells / reference_free:.1f}"]
        for name, floorplan, own in candidates:
            free = floorplan.free[region]
            row += [f"{floorplan.area[region]:.1f}", f"{free:.1f}", f"{100 * reference_cells / free:.1f}" if free else "n/a"]
            if own:
                row += [f"{own[region]:.1f}", f"{100 * own[region] / free:.1f}" if free else "n/a"]
        lines.append(",".join(row))
    figures = ["figure,reference," + ",".join(name for name, _, _ in candidates)]
    for key in reference.figures:
        figures.append(",".join([key, f"{reference.figures[key]:.3f}"]
                                + [f"{floorplan.figures[key]:.3f}" for _, floorplan, _ in candidates]))
    edges = []
    if args.overflow:
        edges = ["", "layout,region,horizontal_markers,vertical_markers,max_tracks_over"]
        for entry in args.overflow:
            name, paths = entry.split("=", 1)
            def_path, report = paths.split(",", 1)
            counts = overflow(Floorplan(load(args.platform, def_path)), report)
            for region, count in counts.items():
                edges.append(f"{name},{region},{count['Horizontal']},{count['Vertical']},{count['tracks']}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines + [""] + figures + edges) + "\n")
    print("\n".join(lines + [""] + figures + edges))
    return 0


if __name__ == "__main__":
    sys.exit(main())
