import argparse
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings

# the specification's outlines, each with the starting utilization that it was derived at: the block's own
# and the compact derivative's
OUTLINES = {"239.436 159.570": "0.54", "223.452 149.040": "0.62"}
# 0.5 points at the block's 54%, and the same share of any other target, so every level allows the same
# change of the netlist's area after its outline was fixed. growth past it is reported, and past twice it fails
UTILIZATION_TOLERANCE = 0.005 / 0.54
UTILIZATION_GROWTH = 0.010 / 0.54
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
# the floorplan script's own figures, which a level's settings may replace
CHANNEL_UM = 12.0
GAP_UM = 24.0
PLACEMENT_SLACK_UM = 0.3
HALO_UM = 1.0
SCAN_CHAINS = 26
SCAN_LIMIT = 500

# the floorplan script's macro arrangement, which a level's settings may replace: two rows of 256x64 pairs,
# each pair a bank's two halves, or one row in which each pair is a ring's two banks
RING_ROWS = 2
RING_TYPE = "fakeram_256x64"
JOURNAL_TYPE = "fakeram_256x64"
MACRO_LEFS = ("fakeram_256x64.lef", "fakeram_256x128.lef")

RING_MACRO = re.compile(r"^u_ring([0-3])[./]u_collar_b([01])(?:h([01]))?[./]u_sram[./]u_macro$")
JOURNAL_MACRO = re.compile(r"^u_journal[./]u_collar_([01])[./]u_sram[./]u_macro$")
# by row (0 upper, 1 lower) and column (0 west, 1 east) within a pair
RING_ORIENT = {(0, 0): "MY", (0, 1): "R0", (1, 0): "R180", (1, 1): "MX"}
JOURNAL_ORIENT = {0: "MY", 1: "R0"}
PIN_EDGES = [
    ("m_axi_", "north"),
    ("lkup_", "west"),
    ("upd_", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("s_axil_", "south"),
    ("scan_", "south"),
    ("bist_", "south"),
    ("cfg_clk", "south"),
    ("cfg_rst_n", "south"),
]
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, group, message):
        self.failures.append(f"{group}: {message}")
        print(f"FAIL {group}: {message}")

    def note(self, group, message):
        print(f"     {group}: {message}")


def plain(name):
    return name.replace("\\", "")


def netlist_masters(path):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def load(platform, def_path):
    db = odb.dbDatabase.create()
    lef = os.path.join(platform, "lef")
    odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef") + MACRO_LEFS:
        odb.read_lef(db, os.path.join(lef, name))
    if odb.read_def(db.getTech(), def_path) is None:
        raise RuntimeError(f"cannot read {def_path}")
    return db, db.getChip().getBlock()


def check_settings(report, settings):
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        report.fail("layers", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        report.fail("layers", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, below M1 or missing")
    outline = " ".join(settings.get("CORE_OUTLINE", "").split())
    if outline not in OUTLINES:
        report.fail("settings", f"CORE_OUTLINE is {settings.get('CORE_OUTLINE')}, not an outline of the specification")
    elif settings.get("CORE_UTILIZATION_TARGET") != OUTLINES[outline]:
        report.fail("settings", f"CORE_UTILIZATION_TARGET is {settings.get('CORE_UTILIZATION_TARGET')}")
    if settings.get("CORE_ASPECT") != str(ASPECT):
        report.fail("settings", f"CORE_ASPECT is {settings.get('CORE_ASPECT')}")
    if settings.get("SCAN_CHAINS") != str(SCAN_CHAINS) or settings.get("SCAN_CHAIN_LIMIT") != str(SCAN_LIMIT):
        report.fail("settings", "scan chain count or limit differs from the specification")
    report.note("layers", f"signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


def check_outline(report, db, block, netlist, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    for name, box in (("core", core), ("die", die)):
        aspect = box.dx() / box.dy()
        if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
            report.fail("outline", f"{name} is {box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um, aspect {aspect:.4f}")
    outline = [round(float(size) * dbu) for size in settings.get("CORE_OUTLINE", "").split()]
    if outline != [core.dx(), core.dy()]:
        report.fail("outline", f"core is {core_width:.3f} x {core_height:.3f} um, the settings fix {settings.get('CORE_OUTLINE')}")
    report.note("outline", f"core {core_width:.3f} x {core_height:.3f} um, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

    cells = 0.0
    macros = 0.0
    for master_name, count in netlist_masters(netlist).items():
        master = db.findMaster(master_name)
        if master is None:
            report.fail("utilization", f"netlist cell {master_name} has no LEF")
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu * count
        if master.isBlock():
            macros += area
        else:
            cells += area
    if cells == 0.0 or macros == 0.0:
        report.fail("utilization", "no cells or no macros read from the netlist")
        return
    utilization = (cells + macros) / (core_width * core_height)
    report.note("utilization", f"synthesized cells {cells:.1f} um2 and macros {macros:.1f} um2 fill {100 * utilization:.2f}% of the core")
    target = float(settings.get("CORE_UTILIZATION_TARGET", "nan"))
    over = utilization - target
    if not -UTILIZATION_TOLERANCE * target <= over <= UTILIZATION_GROWTH * target:
        report.fail("utilization", f"{100 * utilization:.2f}% at the floorplan, target {100 * target:.0f}%")
    elif over > UTILIZATION_TOLERANCE * target:
        report.note("utilization", f"{100 * over:.2f} points over the target of {100 * target:.0f}%, past the review "
                    f"threshold of {100 * UTILIZATION_TOLERANCE * target:.2f} and within the growth bound of "
                    f"{100 * UTILIZATION_GROWTH * target:.2f}")


def ring_label(key, rows):
    ring, row, column = key
    return f"ring {ring} bank {row} half {column}" if rows == 2 else f"ring {ring} bank {column}"


def pair_label(ring, row, rows):
    return f"ring {ring} bank {row}" if rows == 2 else f"ring {ring}"


def check_macros(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    row_site = block.getRows()[0].getSite()
    rows = int(settings.get("FLOORPLAN_RING_ROWS", RING_ROWS))
    ring_type = settings.get("FLOORPLAN_RING_MACRO", RING_TYPE)
    journal_type = settings.get("FLOORPLAN_JOURNAL_MACRO", JOURNAL_TYPE)
    rings = {}
    journal = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        ring = RING_MACRO.match(name)
        page = JOURNAL_MACRO.match(name)
        if ring and (ring.group(3) is None) == (rows == 1):
            key = (int(ring.group(1)), 1, int(ring.group(2))) if rows == 1 else tuple(int(group) for group in ring.groups())
            rings[key] = inst
            if master != ring_type:
                report.fail("macros", f"{name} is a {master}, not a {ring_type}")
        elif page:
            journal[int(page.group(1))] = inst
            if master != journal_type:
                report.fail("macros", f"{name} is a {master}, not a {journal_type}")
        else:
            report.fail("macros", f"{name} is not a ring or journal macro")
    if len(rings) != 8 * rows or len(journal) != 2:
        report.fail("macros", f"{len(rings)} ring and {len(journal)} journal macros, not {8 * rows} and 2")
        return
    rows_used = (0, 1) if rows == 2 else (1,)

    for inst in list(rings.values()) + list(journal.values()):
        x, y = inst.getLocation()
        if not inst.isFixed():
            report.fail("macros", f"{plain(inst.getName())} is {inst.getPlacementStatus()}, not fixed")
        if (x - core.xMin()) % row_site.getWidth() or (y - core.yMin()) % row_site.getHeight():
            report.fail("macros", f"{plain(inst.getName())} at ({x / dbu}, {y / dbu}) is off the placement grid")

    for (ring, row, column), inst in sorted(rings.items()):
        if inst.getOrient() != RING_ORIENT[(row, column)]:
            report.fail("macros", f"{ring_label((ring, row, column), rows)} is {inst.getOrient()}, "
                        f"not {RING_ORIENT[(row, column)]}")
    for half, inst in journal.items():
        if inst.getOrient() != JOURNAL_ORIENT[half]:
            report.fail("macros", f"journal half {half} is {inst.getOrient()}, not {JOURNAL_ORIENT[half]}")

    def box(inst):
        return inst.getBBox()

    slack = PLACEMENT_SLACK_UM * dbu
    channel_um = float(settings.get("FLOORPLAN_CHANNEL", CHANNEL_UM))
    top = rows_used[0]
    for ring in range(4):
        for row in rows_used:
            left = box(rings[(ring, row, 0)])
            right = box(rings[(ring, row, 1)])
            channel = (right.xMin() - left.xMax()) / dbu
            if abs(channel - channel_um) > PLACEMENT_SLACK_UM or left.yMin() != right.yMin():
                report.fail("macros", f"{pair_label(ring, row, rows)} channel is {channel:.3f} um, set to {channel_um:.2f} um")
        if ring < 3:
            nearest = box(rings[(ring, top, 1)]).xMax()
            following = box(rings[(ring + 1, top, 0)]).xMin()
            if following < nearest or following - nearest > slack:
                report.fail("macros", f"ring {ring + 1} does not follow ring {ring}")
    lower = box(rings[(0, 1, 0)])
    upper = box(rings[(0, top, 0)])
    gap = (upper.yMin() - lower.yMax()) / dbu
    if rows == 2:
        gap_um = float(settings.get("FLOORPLAN_GAP", GAP_UM))
        if abs(gap - gap_um) > PLACEMENT_SLACK_UM:
            report.fail("macros", f"gap between the rows is {gap:.3f} um, set to {gap_um:.2f} um")
    if any(box(inst).yMin() != lower.yMin() for key, inst in rings.items() if key[1] == 1):
        report.fail("macros", "lower row is not level")
    if any(box(inst).yMin() != upper.yMin() for key, inst in rings.items() if key[1] == 0):
        report.fail("macros", "upper row is not level")
    if lower.yMin() - core.yMin() > slack:
        report.fail("macros", "array is not flush with the south core edge")
    if core.xMax() - box(rings[(3, top, 1)]).xMax() > slack:
        report.fail("macros", "array is not flush with the east core edge")
    west = box(journal[0])
    if west.xMin() - core.xMin() > slack or core.yMax() - west.yMax() > 2.2 * dbu:
        report.fail("macros", "journal pair is not in the north-west corner")
    journal_channel = (box(journal[1]).xMin() - west.xMax()) / dbu
    if abs(journal_channel - channel_um) > PLACEMENT_SLACK_UM:
        report.fail("macros", f"journal channel is {journal_channel:.3f} um, set to {channel_um:.2f} um")
    array_width = (box(rings[(3, top, 1)]).xMax() - box(rings[(0, top, 0)]).xMin()) / dbu
    array_height = (upper.yMax() - lower.yMin()) / dbu
    west_strip = (box(rings[(0, top, 0)]).xMin() - core.xMin()) / dbu
    if rows == 2:
        report.note("macros", f"array {array_width:.3f} x {array_height:.3f} um, gap {gap:.3f} um, west strip {west_strip:.3f} um")
    else:
        report.note("macros", f"row {array_width:.3f} x {array_height:.3f} um, band {array_width:.3f} x "
                    f"{(core.yMax() - upper.yMax()) / dbu:.3f} um, west strip {west_strip:.3f} um")
    return rings, journal, rows


def repeater(inst):
    master = inst.getMaster().getName()
    return bool(BUFFER.match(master) or INVERTER.match(master))


def collar_loads(inst, prefixes):
    # every load of the cell's outputs, through repeaters, is a cell of one of the collars
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    seen = set()
    loads = 0
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getBTerms():
            return False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if any(plain(load.getName()).startswith(prefix) for prefix in prefixes):
                loads += 1
            elif repeater(load):
                nets.extend(other.getNet() for other in load.getITerms() if other.isOutputSignal() and other.getNet())
            else:
                return False
    return loads > 0


def check_keepouts(report, block, rings, journal, rows):
    dbu = block.getDbUnitsPerMicron()
    halo = int(HALO_UM * dbu)
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in list(rings.values()) + list(journal.values()):
        outline = inst.getBBox()
        covered = any(
            area.xMin() <= outline.xMin() - halo and area.yMin() <= outline.yMin() - halo
            and area.xMax() >= outline.xMax() + halo and area.yMax() >= outline.yMax() + halo
            for area in blockages)
        if not covered:
            report.fail("keep-outs", f"{plain(inst.getName())} has no placement blockage {HALO_UM} um around it")

    # a channel admits the spare groups of its own tag: crRbB_ with two rows, crRs_ and crRn_ with one
    channels = {}
    for ring in range(4):
        for row in ((0, 1) if rows == 2 else (1,)):
            left = rings[(ring, row, 0)].getBBox()
            right = rings[(ring, row, 1)].getBBox()
            prefixes = [re.sub(r"u_sram[./]u_macro$", "", plain(rings[(ring, row, column)].getName())) for column in (0, 1)]
            spares = (f"spare_cr{ring}b{row}_",) if rows == 2 else (f"spare_cr{ring}s_", f"spare_cr{ring}n_")
            channels[pair_label(ring, row, rows)] = ((left.xMax(), left.yMin(), right.xMin(), left.yMax()), prefixes,
                                                     f"u_ring{ring}", spares)
    left = journal[0].getBBox()
    right = journal[1].getBBox()
    prefixes = [re.sub(r"u_sram[./]u_macro$", "", plain(journal[half].getName())) for half in (0, 1)]
    channels["journal"] = ((left.xMax(), left.yMin(), right.xMin(), left.yMax()), prefixes, "u_journal", ("spare_cj_",))

    regions = [region for region in block.getRegions() if region.getRegionType() == "EXCLUSIVE"]
    for label, (area, prefixes, unit, spares) in channels.items():
        fenced = any(
            bound.xMin() >= area[0] and bound.xMax() <= area[2] and bound.yMin() >= area[1] and bound.yMax() <= area[3]
            for region in regions for bound in region.getBoundaries())
        if not fenced:
            report.fail("keep-outs", f"channel of {label} has no fence")
        collar = 0
        rebuilt = 0
        spare = 0
        strays = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
                continue
            x, y = inst.getLocation()
            if not (area[0] <= x < area[2] and area[1] <= y < area[3]):
                continue
            name = plain(inst.getName())
            if name.startswith(spares):
                spare += 1
            elif name.startswith("spare_"):
                strays.append(name)
            elif any(name.startswith(prefix) for prefix in prefixes):
                collar += 1
            elif name.startswith(unit) and master.getName().startswith(("SDF", "DFF")):
                collar += 1
            elif repeater(inst):
                continue
            elif collar_loads(inst, prefixes):
                rebuilt += 1
            else:
                strays.append(name)
        if strays:
            report.fail("keep-outs", f"channel of {label} holds {len(strays)} cells of other logic, such as {strays[0]}")
        report.note("keep-outs", f"channel of {label}: {collar} collar and register cells, "
                    f"{rebuilt} gates rebuilt by repair on the collars' own nets, {spare} cells of its spare group")


def check_pins(report, block, placed):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # spans: the north edge over the core, the west edge below the journal pair, the south edge west of the array
    spans = {}
    if placed:
        rings, journal, rows = placed
        spans = {
            "north": (core.xMin(), core.xMax()),
            "west": (core.yMin(), min(inst.getBBox().yMin() for inst in journal.values())),
            "south": (core.xMin(), min(inst.getBBox().xMin() for inst in rings.values())),
        }

    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin.getBoxes()[0].getTechLayer().getName() for pin in bterm.getBPins() if pin.getBoxes()}
            if layers != {"M9"}:
                report.fail("pins", f"supply {name} has pins on {sorted(layers)}, not on M9 alone")
            continue
        edge = next((side for prefix, side in PIN_EDGES if name.startswith(prefix) and
                     (not prefix.endswith("clk") or name == prefix) and (prefix != "rst_n" or name == prefix)), None)
        if edge is None:
            report.fail("pins", f"{name} has no edge")
            continue
        pins = bterm.getBPins()
        if len(pins) != 1:
            report.fail("pins", f"{name} has {len(pins)} pins")
            continue
        shape = pins[0].getBBox()
        actual = {
            "north": shape.yMax() == die.yMax(),
            "south": shape.yMin() == die.yMin(),
            "west": shape.xMin() == die.xMin(),
        }
        if not actual[edge]:
            report.fail("pins", f"{name} is not on the {edge} edge")
        elif spans:
            low, high = spans[edge]
            start, end = (shape.yMin(), shape.yMax()) if edge == "west" else (shape.xMin(), shape.xMax())
            if start < low or end > high:
                report.fail("pins", f"{name} at {(start + end) / 2 / dbu:.3f} um is outside the {edge} edge's span "
                            f"of {low / dbu:.3f} to {high / dbu:.3f} um")


def read_pin_table(path):
    # rows of the generated pin table: name, direction, edge, layer and the position of the pin's centre
    row = re.compile(r"^   \* - ``([^`]+)``\n     - (\w+)\n     - (\w+)\n     - (M\d+)\n     - ([\d.]+), ([\d.]+)$", re.M)
    with open(path) as table:
        found = row.findall(table.read())
    if not found:
        raise ValueError(f"no pin rows in {path}")
    return {name: (edge, layer, float(x), float(y)) for name, direction, edge, layer, x, y in found
            if name not in ("VDD", "VSS")}


def check_pin_places(report, block, table_path, settings):
    # every pin at the place that the block's pin table gives it, and the places of the pins that the level
    # lacks left empty
    dbu = block.getDbUnitsPerMicron()
    table = read_pin_table(table_path)
    empty = set(settings.get("FLOORPLAN_EMPTY_PINS", "").split())
    present = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or len(bterm.getBPins()) != 1:
            continue
        shape = bterm.getBPins()[0].getBoxes()[0]
        present[plain(bterm.getName())] = (shape.getTechLayer().getName(), (shape.xMin() + shape.xMax()) / 2 / dbu,
                                           (shape.yMin() + shape.yMax()) / 2 / dbu)
    moved = []
    for name, (layer, x, y) in sorted(present.items()):
        if name not in table:
            report.fail("pins", f"{name} is not in the block's pin table")
        elif name in empty:
            report.fail("pins", f"{name} is present, and its place was to stay empty")
        elif table[name][1] != layer or abs(table[name][2] - x) > 0.0015 or abs(table[name][3] - y) > 0.0015:
            moved.append(name)
            report.fail("pins", f"{name} is on {layer} at ({x:.3f}, {y:.3f}) um, the block has it on {table[name][1]} "
                        f"at ({table[name][2]:.3f}, {table[name][3]:.3f}) um")
    absent = sorted(set(table) - set(present))
    if set(absent) != empty:
        report.fail("pins", f"pins of the block absent here: {', '.join(absent) or 'none'}; the settings leave empty "
                    f"{', '.join(sorted(empty)) or 'none'}")
    for name in sorted(empty & set(table)):
        edge, layer, x, y = table[name]
        taken = [other for other, (other_layer, other_x, other_y) in present.items()
                 if other_layer == layer and abs(other_x - x) < 0.1 and abs(other_y - y) < 0.1]
        if taken:
            report.fail("pins", f"the empty place of {name} at ({x:.3f}, {y:.3f}) um holds {', '.join(taken)}")
    report.note("pins", f"{len(present) - len(moved)} of {len(present)} pins at the places of the block's pin table, "
                f"{len(empty)} places left empty")


def reserved_tracks(block, layer):
    grid = block.findTrackGrid(layer)
    tracks = list(grid.getGridX())
    return tracks[2::3], tracks


def check_tracks(report, db, block):
    tech = db.getTech()
    m7 = tech.findLayer("M7")
    reserved, tracks = reserved_tracks(block, m7)
    if not reserved:
        report.fail("M7", "no M7 tracks")
        return
    half = m7.getWidth() // 2
    die = block.getDieArea()
    obstructions = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer().getName() == "M7":
            obstructions[(shape.xMin() + shape.xMax()) // 2] = shape
    missing = [x for x in reserved if x not in obstructions or obstructions[x].yMin() > die.yMin() or obstructions[x].yMax() < die.yMax()]
    if missing:
        report.fail("M7", f"{len(missing)} reserved tracks without a full-height obstruction, first at {missing[0]}")

    reserved_set = set(reserved)
    pitch = tracks[1] - tracks[0]
    origin = tracks[0]

    def covering(x_min, x_max):
        first = -(-(x_min - half - origin) // pitch)
        last = (x_max + half - origin) // pitch
        return [origin + index * pitch for index in range(first, last + 1) if origin + index * pitch in reserved_set]

    shapes = 0
    offenders = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    boxes = [(x + part.xMin(), x + part.xMax()) for part in via.getBoxes() if part.getTechLayer() == m7]
                elif sbox.getTechLayer() == m7:
                    boxes = [(sbox.xMin(), sbox.xMax())]
                else:
                    boxes = []
                for x_min, x_max in boxes:
                    shapes += 1
                    if covering(x_min, x_max):
                        offenders.append((net.getName(), x_min, x_max))
    if offenders:
        net, x_min, x_max = offenders[0]
        report.fail("M7", f"{len(offenders)} supply shapes on reserved tracks, first {net} at {x_min}..{x_max}")
    report.note("M7", f"{len(reserved)} of {len(tracks)} tracks reserved, {shapes} supply shapes on M7")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master) or INVERTER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def samples_port(flop):
    net = flop.findITerm("D").getNet()
    for _ in range(64):
        if net is None:
            return False
        if net.getBTerms():
            return True
        source = driver(net)
        if source is None or not (BUFFER.match(source.getInst().getMaster().getName()) or
                                  INVERTER.match(source.getInst().getMaster().getName())):
            return False
        net = source.getInst().findITerm("A").getNet()
    return False


def scan_loads(net):
    """Scan inputs and scan output ports reached from a net through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith("scan_out["):
                found.append(("port", plain(bterm.getName())))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif BUFFER.match(inst.getMaster().getName()) or INVERTER.match(inst.getMaster().getName()):
                pending.append(inst.findITerm("Y").getNet())
    return found


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    others = [inst for inst in block.getInsts() if re.match(r"^(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
    if others:
        report.fail("scan", f"{len(others)} flops are not scan flops, such as {plain(others[0].getName())}")
    if not flops:
        report.fail("scan", "no scan flops")
        return

    # the enable tree may hold inverter pairs, so each net keeps the parity at which it carries scan_en
    scan_enable = block.findBTerm("scan_en")
    parity = {}
    pending = [(scan_enable.getNet(), 0)] if scan_enable else []
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getId() in parity:
            continue
        parity[net.getId()] = inverted
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and BUFFER.match(master):
                pending.append((iterm.getInst().findITerm("Y").getNet(), inverted))
            elif iterm.isInputSignal() and INVERTER.match(master):
                pending.append((iterm.getInst().findITerm("Y").getNet(), 1 - inverted))
    loose = [flop for flop in flops if flop.findITerm("SE").getNet() is None or
             parity.get(flop.findITerm("SE").getNet().getId()) != 0]
    if loose:
        report.fail("scan", f"{len(loose)} scan enables are not on the scan_en buffer tree, such as {plain(loose[0].getName())}")
    fanout = max(sum(1 for iterm in block.findNet(name).getITerms() if iterm.isInputSignal())
                 for name in [net.getName() for net in block.getNets() if net.getId() in parity])
    report.note("scan", f"scan_en tree of {len(parity)} nets, largest fanout {fanout}")

    visited = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            report.fail("scan", f"scan_in[{chain}] drives nothing")
            continue
        net = port.getNet()
        members = []
        end = None
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                report.fail("scan", f"chain {chain} branches or stops after {len(members)} flops ({len(loads)} scan loads)")
                break
            kind, target = loads[0]
            if kind == "port":
                end = target
                break
            if target.getId() in visited:
                report.fail("scan", f"chain {chain} meets {plain(target.getName())} a second time")
                break
            visited.add(target.getId())
            members.append(target)
            net = target.findITerm("QN").getNet()
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            report.fail("scan", f"chain {chain} ends on {end}")
        if len(members) > SCAN_LIMIT:
            report.fail("scan", f"chain {chain} has {len(members)} flops, over {SCAN_LIMIT}")
        expected = "cfg_clk" if chain == SCAN_CHAINS - 1 else "clk"
        clocks = {clock_port(flop) for flop in members}
        if clocks != {expected}:
            report.fail("scan", f"chain {chain} has flops on {sorted(str(clock) for clock in clocks)}, not only {expected}")
        if members and samples_port(members[-1]):
            report.fail("scan", f"chain {chain} ends on {plain(members[-1].getName())}, which samples a port")
        lengths.append(len(members))
    if len(visited) != len(flops):
        report.fail("scan", f"{len(flops) - len(visited)} of {len(flops)} scan flops are on no chain")
    if lengths:
        report.note("scan", f"{len(lengths)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")


def run_checks(arguments):
    report = Report()
    try:
        settings = read_settings(arguments.config)
        check_settings(report, settings)
        db, block = load(arguments.platform, arguments.def_file)
        check_outline(report, db, block, arguments.netlist, settings)
        placed = check_macros(report, block, settings)
        if placed:
            check_keepouts(report, block, *placed)
        check_pins(report, block, placed)
        if arguments.pin_table:
            check_pin_places(report, block, arguments.pin_table, settings)
        check_tracks(report, db, block)
        check_scan(report, block)
    except Exception as error:
        report.fail("check", f"could not run: {error!r}")
    if report.failures:
        print(f"floorplan check: {len(report.failures)} failed")
        return 1
    print("floorplan check: every target met")
    return 0


def channel_register(text):
    # the first collar register of ring 0 bank 0, or with one macro row, whose collar registers drive ports
    # from outside the channel, ring 0's first macro address register, which stands in the channel
    found = re.search(r"\n +- u_ring0\.u_collar_b0h0\.\S+ SDF\S+ \+ PLACED (\( -?\d+ -?\d+ \) \S+)", text)
    return found or re.search(r"\n +- u_ring0\.port_addr\S+ SDF\S+ \+ PLACED (\( -?\d+ -?\d+ \) \S+)", text)


def damage(source, target, kind, arguments_config=None, arguments_pin_table=None):
    with open(source) as layout:
        text = layout.read()
    if kind == "pin":
        pattern = re.compile(r"(- m_axi_arvalid \+ NET m_axi_arvalid .*?\+ (?:PLACED|FIXED) \( )\d+ \d+", re.S)
        text, count = pattern.subn(r"\g<1>20000 20000", text, count=1)
    elif kind == "span":
        # a south pin moved east along its own edge, under the array
        east = int(re.search(r"\nDIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", text).group(1))
        pattern = re.compile(r"(- s_axil_awvalid \+ NET s_axil_awvalid .*?\+ (?:PLACED|FIXED) \( )\d+( \d+)", re.S)
        text, count = pattern.subn(lambda match: f"{match.group(1)}{east - 30000}{match.group(2)}", text, count=1)
    elif kind == "macro":
        # ring 2's east macro of its upper pair flipped, or its west macro of a single row
        flipped = {"N": "FS", "S": "FN", "FN": "S", "FS": "N"}
        pattern = re.compile(r"(- \S*u_ring2\S*u_collar_b0(?:h1)?[./]u_sram\S*u_macro fakeram_256x\d+ .*?\( -?\d+ -?\d+ \) )"
                             r"(N|S|FN|FS) ")
        text, count = pattern.subn(lambda match: f"{match.group(1)}{flipped[match.group(2)]} ", text, count=1)
    elif kind == "place":
        # a pin moved one place along its edge, into the empty place of a pin that the level lacks
        empty = sorted(read_settings(arguments_config).get("FLOORPLAN_EMPTY_PINS", "").split())
        table = read_pin_table(arguments_pin_table)
        if not empty:
            raise RuntimeError("the settings leave no pin place empty")
        edge, layer, x, y = table[empty[0]]
        neighbour = max((other for other in table if table[other][0] == edge and table[other][2] < x
                         and other not in empty), key=lambda other: table[other][2])
        pattern = re.compile(r"(- " + re.escape(neighbour) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+( \d+)", re.S)
        dbu = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text).group(1))
        text, count = pattern.subn(lambda match: f"{match.group(1)}{round(x * dbu)}{match.group(2)}", text, count=1)
    elif kind == "track":
        start = text.index("\nSPECIALNETS")
        head, tail = text[:start], text[start:]
        tail, count = re.subn(r"\+ ROUTED ", "+ ROUTED M7 32 + SHAPE STRIPE ( 144 0 ) ( 144 10000 )\n      NEW ",
                              tail, count=1)
        text = head + tail
    elif kind == "channel":
        # a lookup gate placed on the first collar register of ring 0 bank 0
        collar = channel_register(text)
        pattern = re.compile(r"(\n +- u_lookup\.\S+ (?:NAND|NOR|AND|OR|AO|OA)\S+ \+ PLACED )\( -?\d+ -?\d+ \) \S+")
        count = 0
        if collar:
            text, count = pattern.subn(lambda match: match.group(1) + collar.group(1), text, count=1)
    elif kind == "spare":
        # a gap spare, or a row spare where there is no gap, placed on the first collar register of ring 0 bank 0
        collar = channel_register(text)
        spare = "spare_g3_nand2a" if "\n    - spare_g3_nand2a " in text else "spare_r07_nand2a"
        pattern = re.compile(r"(\n +- " + spare + r" NAND2\S+ \+ (?:SOURCE \S+ \+ )?FIXED )\( -?\d+ -?\d+ \) \S+")
        count = 0
        if collar:
            text, count = pattern.subn(lambda match: match.group(1) + collar.group(1), text, count=1)
    elif kind == "chain":
        start = text.index("\nNETS")
        head, tail = text[:start], text[start:]
        tail, count = re.subn(r" \( \S+ SI \)", "", tail, count=1)
        text = head + tail
    else:
        raise ValueError(kind)
    if count != 1:
        raise RuntimeError(f"could not damage the layout for the {kind} case")
    with open(target, "w") as layout:
        layout.write(text)


def selftest(arguments):
    os.makedirs(arguments.selftest, exist_ok=True)
    cases = {"pin": "pins", "span": "pins", "macro": "macros", "track": "M7", "chain": "scan", "channel": "keep-outs",
             "spare": "keep-outs"}
    # with the block's pin table, a pin moved into an empty place must fail on the place it left and the one it took
    if arguments.pin_table and read_settings(arguments.config).get("FLOORPLAN_EMPTY_PINS"):
        cases["place"] = "pins"
    failures = 0
    for kind, group in cases.items():
        damaged = os.path.join(arguments.selftest, f"damaged_{kind}.def")
        damage(arguments.def_file, damaged, kind, arguments.config, arguments.pin_table)
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--platform", arguments.platform,
                   "--config", arguments.config, "--netlist", arguments.netlist, "--def", damaged]
        if arguments.pin_table:
            command += ["--pin-table", arguments.pin_table]
        result = subprocess.run(command, capture_output=True, text=True)
        caught = result.returncode != 0 and f"FAIL {group}:" in result.stdout
        if kind == "place":
            caught = caught and "the block has it on" in result.stdout and "the empty place of" in result.stdout
        print(f"selftest {kind}: {'caught' if caught else 'NOT CAUGHT'} (exit {result.returncode})")
        for line in result.stdout.splitlines():
            if line.startswith("FAIL"):
                print(f"    {line}")
        if not caught:
            failures += 1
    grown = os.path.join(arguments.selftest, "grown.v")
    with open(arguments.netlist) as source, open(grown, "w") as copy:
        for line in source:
            if line.startswith("endmodule"):
                for index in range(2000):
                    copy.write(f"  DFFHQNx1_ASAP7_75t_L grown_{index} ( );\n")
            copy.write(line)
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--platform", arguments.platform,
               "--config", arguments.config, "--netlist", grown, "--def", arguments.def_file]
    result = subprocess.run(command, capture_output=True, text=True)
    caught = result.returncode != 0 and "FAIL utilization:" in result.stdout
    print(f"selftest utilization: {'caught' if caught else 'NOT CAUGHT'} (exit {result.returncode})")
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            print(f"    {line}")
    if not caught:
        failures += 1
    if failures:
        print(f"floorplan check selftest: {failures} damaged layouts passed")
        return 1
    print("floorplan check selftest: every damaged layout failed the check")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--selftest")
    parser.add_argument("--pin-table", help="the block's pin table, whose places every pin must keep")
    arguments = parser.parse_args()
    if arguments.selftest:
        if run_checks(arguments) != 0:
            print("floorplan check selftest: the undamaged layout must pass first")
            return 1
        return selftest(arguments)
    return run_checks(arguments)


sys.exit(main())
