import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings

REACH_UM = 30.0

# the flow packs a group into three rows at most 3.2 um wide, which keeps every cell of release 1.4 within
# 1.76 um of its group's centre
# a stray cell drags the centre halfway after it, so one pushed 2 to 3.6 um beyond the edge of a 2.75 um row
# group (an inverter in an outer row soonest, a flop in the middle row last) already breaks the bound
GROUP_SPREAD_UM = 2.5

# group counts of the block's own floorplan, which a level's settings may replace. the channel groups follow
# the macro pairs: one in each of the block's nine channels, and with a single row of ring macros as many as
# the level sets in each of the four ring channels, one in the journal's
ROW_GROUPS = 26
GAP_GROUPS = 9
CORNER_GROUPS = 6
RING_ROWS = 2
RING_CHANNEL_GROUPS = 1
# a ring channel's groups of a single row stand at a quarter and three quarters of its height, within this
# share of the height
CHANNEL_PLACE_TOLERANCE = 0.05
SCAN_CHAINS = 26
SCAN_LIMIT = 500
LIBRARY = "_ASAP7_75t_L"

ROW_MIX = {
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
    "inv1": "INVx1", "inv2": "INVx2", "inv3": "INVx3",
    "buf2": "BUFx2", "buf4": "BUFx4",
    "nand2a": "NAND2x1", "nand2b": "NAND2x1", "nor2a": "NOR2x1", "nor2b": "NOR2x1",
    "and2": "AND2x2", "or2": "OR2x2", "xor2": "XOR2x2",
    "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "hb": "HB1xp67",
    "dffa": "SDFHx1", "dffb": "SDFHx1",
}
CHANNEL_MIX = {name: ROW_MIX[name] for name in
               ("tielo", "tiehi", "inv1", "inv2", "nand2a", "nor2a", "aoi22", "hb", "dffa")}
CLOCKS = {"dffa": "clk", "dffb": "clk"}
CORNER_CLOCKS = {"dffa": "clk", "dffb": "cfg_clk"}
CHANNEL_CLOCKS = {"dffa": "clk"}

KINDS = (
    ("INV", "inverter"), ("BUF", "buffer"), ("NAND2", "NAND2"), ("NOR2", "NOR2"), ("AND2", "AND2"),
    ("OR2", "OR2"), ("XOR2", "XOR2"), ("AOI22", "AOI22"), ("OAI22", "OAI22"), ("HB", "hold buffer"),
    ("TIELO", "tie-low"), ("TIEHI", "tie-high"),
)

SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)$")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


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


class Level:
    def __init__(self, path):
        settings = read_settings(path) if path else {}
        self.ring_rows = self.count(settings, "FLOORPLAN_RING_ROWS", RING_ROWS)
        if self.ring_rows not in (1, 2):
            raise ValueError(f"FLOORPLAN_RING_ROWS is {self.ring_rows}, not 1 or 2")
        self.rows = self.count(settings, "SPARE_ROW_GROUPS", ROW_GROUPS)
        # a gap exists only between two macro rows
        self.gaps = self.count(settings, "SPARE_GAP_GROUPS", GAP_GROUPS, self.ring_rows == 1)
        self.corners = self.count(settings, "SPARE_CORNER_GROUPS", CORNER_GROUPS)
        ring_groups = self.count(settings, "SPARE_RING_CHANNEL_GROUPS", RING_CHANNEL_GROUPS)
        if self.corners > self.rows:
            raise ValueError(f"{self.corners} corner groups among {self.rows} row groups")
        if ring_groups not in (1, 2) or (ring_groups == 2 and self.ring_rows == 2):
            raise ValueError(f"{ring_groups} groups in a ring channel of {self.ring_rows} macro rows")

        # channel fences and the tags of their groups, south to north
        if self.ring_rows == 2:
            self.channel_groups = {f"channel_r{ring}_b{bank}": [f"cr{ring}b{bank}"] for ring in range(4) for bank in range(2)}
        else:
            suffixes = [""] if ring_groups == 1 else ["s", "n"]
            self.channel_groups = {f"channel_r{ring}": [f"cr{ring}{suffix}" for suffix in suffixes] for ring in range(4)}
        self.channel_groups["channel_journal"] = ["cj"]
        self.channel_of = {tag: channel for channel, tags in self.channel_groups.items() for tag in tags}

        self.kind_of = {f"r{index:02d}": "row" for index in range(self.rows)}
        self.kind_of.update({f"g{index}": "gap" for index in range(self.gaps)})
        self.kind_of.update({tag: "channel" for tag in self.channel_of})

    @staticmethod
    def count(settings, name, default, zero=False):
        value = settings.get(name, str(default))
        if not value.isdigit() or (int(value) == 0 and not zero):
            raise ValueError(f"{name} is {value}, not a count of groups")
        return int(value)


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


def cell(inst):
    name = inst.getMaster().getName()
    return name[:-len(LIBRARY)] if name.endswith(LIBRARY) else name


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Floorplan:
    def __init__(self, block, level):
        self.dbu = block.getDbUnitsPerMicron()
        self.row_height = block.getRows()[0].getSite().getHeight()
        rings = []
        journal = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                (journal if "u_journal" in inst.getName() else rings).append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if len(rings) != 8 * level.ring_rows or len(journal) != 2:
            raise RuntimeError(f"found {len(rings)} ring and {len(journal)} journal macros, not {8 * level.ring_rows} and 2")
        self.array = (min(box[0] for box in rings), min(box[1] for box in rings),
                      max(box[2] for box in rings), max(box[3] for box in rings))
        self.journal = (min(box[0] for box in journal), min(box[1] for box in journal),
                        max(box[2] for box in journal), max(box[3] for box in journal))
        # the corner of the configuration slave and the BIST controller reaches up to the top of the gap, or
        # of a single macro row
        lower_top = min(box[3] for box in rings)
        self.upper_bottom = max(box[1] for box in rings)
        if level.ring_rows == 2:
            self.gap = (self.array[0], lower_top, self.array[2], self.upper_bottom)
            self.gap_y = (lower_top + self.upper_bottom) / 2
            self.corner_top = self.upper_bottom
        else:
            self.gap = None
            self.gap_y = None
            self.corner_top = self.array[3]

        # channels are the exclusive fences of the floorplan
        self.channels = {}
        for region in block.getRegions():
            if region.getName() in level.channel_groups and region.getRegionType() == "EXCLUSIVE":
                box = region.getBoundaries()[0]
                self.channels[region.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        missing = sorted(set(level.channel_groups) - set(self.channels))
        if missing:
            raise RuntimeError(f"no exclusive fence for {', '.join(missing)}")

    def um(self, value):
        return value / self.dbu

    def area(self, point):
        for name, box in self.channels.items():
            if inside(point, box):
                return name
        if self.gap and inside(point, self.gap):
            return "gap"
        return "rows"


class Group:
    def __init__(self, tag, kind):
        self.tag = tag
        self.kind = kind
        self.cells = {}
        self.taken = {}
        self.box = None
        self.centre = None
        self.corner = False
        self.mix = CHANNEL_MIX if self.kind == "channel" else ROW_MIX
        self.clocks = CHANNEL_CLOCKS if self.kind == "channel" else CLOCKS

    def place(self):
        boxes = [inst.getBBox() for inst in self.cells.values()]
        self.box = (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
        self.centre = ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def listing(names):
    more = f" and {len(names) - 3} more" if len(names) > 3 else ""
    return ", ".join(names[:3]) + more


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    if net is None:
        return []
    found = [plain(iterm.getInst().getName()) + "/" + iterm.getMTerm().getName()
             for iterm in net.getITerms() if iterm.isInputSignal()]
    found += [plain(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() != "INPUT"]
    return found


def clock_source(flop):
    # the clock port behind a clock pin, whether a gate is passed, and the number of inversions
    net = flop.findITerm("CLK").getNet()
    gated = False
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, gated, inversions
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return plain(ports[0].getName()), gated, inversions
        source = driver(net)
        if source is None:
            return None, gated, inversions
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            gated = True
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        elif INVERTER.match(master):
            inversions += 1
            net = inst.findITerm("A").getNet()
        else:
            return None, gated, inversions
    return None, gated, inversions


def collect(report, block, level):
    groups = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None or match.group(1) not in level.kind_of:
            report.fail("mix", f"{name} belongs to no known group")
            continue
        tag, role = match.groups()
        groups.setdefault(tag, Group(tag, level.kind_of[tag])).cells[role] = inst
    for group in groups.values():
        group.place()
    return groups


def classify(floorplan, groups):
    # row groups west of the array and below its upper row, or the top of a single row, stand beside the
    # configuration slave
    for group in groups.values():
        x, y = group.centre
        if group.kind == "row" and x < floorplan.array[0] and y < floorplan.corner_top:
            group.corner = True
            group.clocks = CORNER_CLOCKS


def read_taken(report, path, block, groups):
    # one spare a line, its instance name first and then the use that the change gives it
    taken = 0
    with open(path) as listed:
        for number, line in enumerate(listed, 1):
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            name = plain(fields[0])
            use = fields[1].strip() if len(fields) > 1 else ""
            match = SPARE.match(name)
            if block.findInst(name) is None:
                report.fail("taken", f"line {number} names {name}, which is no instance of the layout")
            elif match is None or match.group(1) not in groups or match.group(2) not in groups[match.group(1)].cells:
                report.fail("taken", f"line {number} names {name}, which is not a spare cell")
            elif match.group(2) in groups[match.group(1)].taken:
                report.fail("taken", f"line {number} names {name} a second time")
            else:
                groups[match.group(1)].taken[match.group(2)] = use
                taken += 1
            if not use:
                report.fail("taken", f"line {number} gives {name} no use")
    if not taken:
        report.fail("taken", f"{path} names no spare cell")
    return taken


def physical(master):
    return master.getType().startswith(PHYSICAL_TYPES) or master.getName().startswith(PHYSICAL_NAMES)


def check_mix(report, block, floorplan, groups, level):
    um = floorplan.um
    for kind, expected in (("row", level.rows), ("gap", level.gaps), ("channel", len(level.channel_of))):
        found = sum(group.kind == kind for group in groups.values())
        if found != expected:
            report.fail("mix", f"{found} {kind} groups, not {expected}")
    for tag in level.kind_of:
        if tag not in groups:
            report.fail("mix", f"{tag} has no cells")

    corners = sum(group.corner for group in groups.values())
    for tag, group in sorted(groups.items()):
        x, y = group.centre
        mix = group.mix
        clocks = group.clocks

        for role, expected in mix.items():
            inst = group.cells.get(role)
            if inst is None:
                report.fail("mix", f"{tag} lacks {role} ({expected})")
            elif cell(inst) != expected:
                report.fail("mix", f"{tag} {role} is {cell(inst)}, not {expected}")
        for role, inst in group.cells.items():
            if role not in mix:
                report.fail("mix", f"{tag} holds {plain(inst.getName())}, which is not in the mix of a {group.kind} group")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                report.fail("mix", f"{tag} {role} is {inst.getPlacementStatus()}, not fixed")
        for role, expected in clocks.items():
            inst = group.cells.get(role)
            if inst is not None and inst.getMaster().getName().startswith("SDFH"):
                clock = clock_source(inst)[0]
                if clock != expected:
                    report.fail("mix", f"{tag} {role} is clocked from {clock}, not {expected}")

        if group.kind == "row" and (inside(group.centre, floorplan.array) or inside(group.centre, floorplan.journal)):
            report.fail("mix", f"{tag} centre ({um(x):.2f}, {um(y):.2f}) is not over the standard-cell rows")
        elif group.kind == "gap":
            if abs(y - floorplan.gap_y) > floorplan.row_height or not floorplan.array[0] <= x <= floorplan.array[2]:
                report.fail("mix", f"{tag} centre ({um(x):.2f}, {um(y):.2f}) is off the gap's centre line "
                            f"at {um(floorplan.gap_y):.2f} um")
        elif group.kind == "channel":
            channel = level.channel_of[tag]
            box = floorplan.channels[channel]
            if not (box[0] <= group.box[0] and group.box[2] <= box[2] and box[1] <= group.box[1] and group.box[3] <= box[3]):
                report.fail("mix", f"{tag} reaches out of {channel}")
            tags = level.channel_groups[channel]
            if len(tags) > 1:
                share = (2 * tags.index(tag) + 1) / (2 * len(tags))
                wanted = box[1] + share * (box[3] - box[1])
                if abs(y - wanted) > CHANNEL_PLACE_TOLERANCE * (box[3] - box[1]):
                    report.fail("mix", f"{tag} centre at {um(y):.2f} um is not at {share:.2f} of the height of "
                                f"{channel} ({um(wanted):.2f} um)")
    if corners != level.corners:
        report.fail("mix", f"{corners} row groups in the south-west corner, not {level.corners}")

    gap_x = [group.centre[0] for group in groups.values() if group.kind == "gap"]
    for channel, box in sorted(floorplan.channels.items()):
        if level.gaps and channel != "channel_journal" and not any(box[0] <= x <= box[2] for x in gap_x):
            report.fail("mix", f"no gap group at the mouth of {channel}")

    # counts and area
    cells = sum(len(group.cells) for group in groups.values())
    flops = {}
    spare_area = 0
    logic_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical(master):
            continue
        area = master.getWidth() * master.getHeight()
        logic_area += area
        if plain(inst.getName()).startswith("spare_"):
            spare_area += area
            if master.getName().startswith("SDFH"):
                clock = str(clock_source(inst)[0])
                flops[clock] = flops.get(clock, 0) + 1
    kinds = ", ".join(f"{sum(group.kind == kind for group in groups.values())} {kind}" for kind in ("row", "gap", "channel"))
    report.note("mix", f"{len(groups)} groups ({kinds}), {cells} cells, {corners} corner groups")
    by_clock = "".join(f", {count} on {clock}" for clock, count in sorted(flops.items()))
    report.note("mix", f"{sum(flops.values())} flops{by_clock}")
    share = 100 * spare_area / logic_area if logic_area else 0.0
    report.note("mix", f"spare cell area {spare_area / floorplan.dbu ** 2:.1f} um2, "
                f"{share:.2f}% of {logic_area / floorplan.dbu ** 2:.1f} um2 of standard cells without taps and fill")
    if not groups:
        report.fail("mix", "the layout holds no spare cell")


def tie_low_nets(block):
    return {iterm.getNet().getId() for inst in block.getInsts() if inst.getMaster().getType() == "CORE_TIELOW"
            for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None}


def tied_pins(inst):
    # the pins that a spare holds on its tie-low net: every gate input, and D of a flop
    master = inst.getMaster()
    if master.getType() in ("CORE_TIELOW", "CORE_TIEHIGH"):
        return []
    flop = master.getName().startswith("SDFH")
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and (not flop or iterm.getMTerm().getName() == "D")]


def functional_loads(net, seen=None):
    # loads of a flop output other than the scan path, through the chain's buffers
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [plain(bterm.getName()) for bterm in net.getBTerms()
             if bterm.getIoType() != "INPUT" and not plain(bterm.getName()).startswith("scan_out[")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SI":
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            if functional_loads(inst.findITerm("Y").getNet(), seen):
                found.append(plain(inst.getName()) + "/" + iterm.getMTerm().getName())
        else:
            found.append(plain(inst.getName()) + "/" + iterm.getMTerm().getName())
    return found


def check_taken_cell(report, tag, role, inst, lows):
    master = inst.getMaster()
    if master.getType() == "CORE_TIELOW":
        report.fail("ties", f"{tag} {role} is taken, but the group's other cells stay on its net")
        return
    for iterm in tied_pins(inst):
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None:
            report.fail("ties", f"{tag} {role} is taken, but its pin {pin} is on no net")
        elif net.getId() in lows:
            report.fail("ties", f"{tag} {role} is taken, but its pin {pin} is on the tie-low net "
                        f"{plain(net.getName())}")
        elif driver(net) is None and not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            report.fail("ties", f"{tag} {role} is taken, but its pin {pin} is on {plain(net.getName())}, "
                        "which has no driver")
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        if master.getName().startswith("SDFH"):
            found = functional_loads(iterm.getNet())
        else:
            found = loads(iterm.getNet())
        if not found:
            report.fail("ties", f"{tag} {role} is taken, but its output {iterm.getMTerm().getName()} drives no logic")


def check_ties(report, block, groups):
    if not groups:
        report.fail("ties", "no spare group to check")
        return
    lows = tie_low_nets(block)
    for tag, group in sorted(groups.items()):
        for role, inst in sorted(group.cells.items()):
            if role in group.taken:
                check_taken_cell(report, tag, role, inst, lows)

        tie_cells = [inst for inst in group.cells.values() if inst.getMaster().getType() == "CORE_TIELOW"]
        if len(tie_cells) != 1:
            report.fail("ties", f"{tag} has {len(tie_cells)} tie-low cells, not 1")
            continue
        low = tie_cells[0].findITerm("L").getNet()
        if low is None:
            report.fail("ties", f"{tag} tie-low output is unconnected")
            continue

        # inputs of gates and D pins of flops that are not taken
        allowed = set()
        for role, inst in sorted(group.cells.items()):
            for iterm in tied_pins(inst):
                allowed.add((inst.getId(), iterm.getMTerm().getName()))
                if role in group.taken:
                    continue
                net = iterm.getNet()
                if net is None or net.getId() != low.getId():
                    report.fail("ties", f"{tag} {role} pin {iterm.getMTerm().getName()} is on "
                                f"{plain(net.getName()) if net else 'no net'}, not on the group's tie-low net {plain(low.getName())}")

        # the tie-low net loads its own group alone; a taken cell on it is reported above
        strangers = [plain(iterm.getInst().getName()) + "/" + iterm.getMTerm().getName()
                     for iterm in low.getITerms()
                     if iterm.isInputSignal() and (iterm.getInst().getId(), iterm.getMTerm().getName()) not in allowed]
        strangers += [plain(bterm.getName()) for bterm in low.getBTerms()]
        if strangers:
            report.fail("ties", f"{tag} tie-low net {plain(low.getName())} also loads {listing(strangers)}")
        drivers = [iterm for iterm in low.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            report.fail("ties", f"{tag} tie-low net {plain(low.getName())} has {len(drivers)} drivers")

        # gate and tie-high outputs that are not taken
        for role, inst in sorted(group.cells.items()):
            master = inst.getMaster()
            if role in group.taken or master.getType() == "CORE_TIELOW" or master.getName().startswith("SDFH"):
                continue
            for iterm in inst.getITerms():
                if iterm.isOutputSignal():
                    found = loads(iterm.getNet())
                    if found:
                        report.fail("ties", f"{tag} {role} output {iterm.getMTerm().getName()} is loaded by {listing(found)}")


def scan_loads(net):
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


def scan_enable_parity(block):
    # the enable tree may hold inverter pairs, so each net keeps the parity at which it carries scan_en
    port = block.findBTerm("scan_en")
    parity = {}
    pending = [(port.getNet(), 0)] if port else []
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
    return parity


def check_chains(report, block, groups):
    chain_of = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            report.fail("chains", f"scan_in[{chain}] drives nothing")
            continue
        net = port.getNet()
        members = 0
        end = None
        while True:
            found = scan_loads(net)
            if len(found) != 1:
                report.fail("chains", f"chain {chain} branches or stops after {members} flops ({len(found)} scan loads)")
                break
            kind, target = found[0]
            if kind == "port":
                end = target
                break
            if target.getId() in chain_of:
                report.fail("chains", f"chain {chain} meets {plain(target.getName())} a second time")
                break
            chain_of[target.getId()] = chain
            members += 1
            net = target.findITerm("QN").getNet()
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            report.fail("chains", f"chain {chain} ends on {end}")
        if members > SCAN_LIMIT:
            report.fail("chains", f"chain {chain} has {members} flops, over {SCAN_LIMIT}")
        lengths.append(members)

    parity = scan_enable_parity(block)
    spare_flops = 0
    for tag, group in sorted(groups.items()):
        for role, inst in sorted(group.cells.items()):
            if not inst.getMaster().getName().startswith("SDFH"):
                continue
            spare_flops += 1
            clock, gated, inversions = clock_source(inst)
            if clock is None:
                report.fail("chains", f"{tag} {role} clock pin leads to no clock port")
            elif gated:
                report.fail("chains", f"{tag} {role} clock from {clock} passes a clock gate")
            elif inversions % 2:
                report.fail("chains", f"{tag} {role} clock from {clock} is inverted")
            enable = inst.findITerm("SE").getNet()
            if enable is None or parity.get(enable.getId()) != 0:
                report.fail("chains", f"{tag} {role} scan enable is not on the scan_en tree")
            chain = chain_of.get(inst.getId())
            if chain is None:
                report.fail("chains", f"{tag} {role} is on no scan chain")
                continue
            expected = "cfg_clk" if chain == SCAN_CHAINS - 1 else "clk"
            if clock != expected:
                report.fail("chains", f"{tag} {role} on {clock} is on chain {chain}, which holds {expected} flops")
    if lengths:
        report.note("chains", f"{len(lengths)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
                    f"{spare_flops} spare flops")
    if not spare_flops:
        report.fail("chains", "no spare flop to check")


def spare_kind(inst):
    name = inst.getMaster().getName()
    if name.startswith("SDFH"):
        return f"{clock_source(inst)[0]} flop"
    return next((label for prefix, label in KINDS if name.startswith(prefix)), name)


def missing_kinds(group):
    # kinds of the group's mix of which every cell is taken or absent
    wanted = {label for master in group.mix.values() for prefix, label in KINDS if master.startswith(prefix)}
    wanted |= {f"{clock} flop" for clock in group.clocks.values()}
    left = {spare_kind(inst) for role, inst in group.cells.items() if role not in group.taken}
    return sorted(wanted - left)


def check_reach(report, block, floorplan, groups):
    if not groups:
        report.fail("reach", "no spare group to reach")
        return

    # a group that has lost the last unused cell of a kind no longer counts
    short = {tag: missing_kinds(group) for tag, group in sorted(groups.items())}
    short = {tag: kinds for tag, kinds in short.items() if kinds}
    full = {tag: group for tag, group in groups.items() if tag not in short}
    for tag, kinds in short.items():
        report.note("reach", f"{tag} is not full, no unused {', '.join(kinds)}")
    report.note("reach", f"measured over the {len(full)} of {len(groups)} groups that keep an unused cell "
                "of every kind")
    if not full:
        report.fail("reach", "no group keeps an unused cell of every kind")
        return

    um = floorplan.um
    limit = REACH_UM * floorplan.dbu
    centres = sorted((group.centre[0], group.centre[1], tag) for tag, group in full.items())
    worst = {}
    counts = {}
    over = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical(master) or plain(inst.getName()).startswith("spare_"):
            continue
        x, y = centre(inst.getBBox())
        distance, tag = min((abs(x - gx) + abs(y - gy), tag) for gx, gy, tag in centres)
        area = floorplan.area((x, y))
        counts[area] = counts.get(area, 0) + 1
        if distance > limit:
            over[area] = over.get(area, 0) + 1
        if area not in worst or distance > worst[area][0]:
            worst[area] = (distance, plain(inst.getName()), tag)

    channels = sorted(area for area in worst if area.startswith("channel_"))
    overall = max(worst.values())
    report.note("reach", f"{sum(counts.values())} logic cells, largest distance {um(overall[0]):.1f} um "
                f"at {overall[1]} (nearest {overall[2]})")
    for label, areas in (("rows", ["rows"]), ("gap", ["gap"] if floorplan.gap else []), ("channels", channels)):
        if not areas:
            continue
        present = [worst[area] for area in areas if area in worst]
        if not present:
            report.fail("reach", f"no logic cell in the {label}")
            continue
        distance, name, tag = max(present)
        report.note("reach", f"{label}: {sum(counts[area] for area in areas)} cells, largest {um(distance):.1f} um "
                    f"at {name} (nearest {tag})")
    for area in channels:
        distance, name, tag = worst[area]
        report.note("reach", f"{area}: {counts[area]} cells, largest {um(distance):.1f} um at {name} (nearest {tag})")
    for area in ["rows"] + (["gap"] if floorplan.gap else []) + channels:
        if area in over:
            distance, name, tag = worst[area]
            report.fail("reach", f"{area}: {over[area]} logic cells are over {REACH_UM:.1f} um from every group, "
                        f"worst {um(distance):.1f} um at {name} (nearest {tag})")


def check_compactness(report, floorplan, groups):
    if not groups:
        report.fail("compactness", "no spare group to measure")
        return
    um = floorplan.um
    worst = {}
    for tag, group in sorted(groups.items()):
        for role, inst in sorted(group.cells.items()):
            x, y = centre(inst.getBBox())
            distance = abs(x - group.centre[0]) + abs(y - group.centre[1])
            if distance > GROUP_SPREAD_UM * floorplan.dbu:
                report.fail("compactness", f"{tag} {role} is {um(distance):.2f} um from the group's centre, "
                            f"over {GROUP_SPREAD_UM:.1f} um")
            if group.kind not in worst or distance > worst[group.kind][0]:
                worst[group.kind] = (distance, tag, role)
    farthest = ", ".join(f"{label} {um(worst[kind][0]):.2f} um ({worst[kind][1]} {worst[kind][2]})"
                         for kind, label in (("row", "rows"), ("gap", "gap"), ("channel", "channels")) if kind in worst)
    report.note("compactness", f"farthest cell from its group's centre: {farthest}, bound {GROUP_SPREAD_UM:.1f} um")


def run_checks(arguments):
    report = Report()
    try:
        level = Level(arguments.config)
        db, block = load(arguments.platform, arguments.def_file)
        floorplan = Floorplan(block, level)
        groups = collect(report, block, level)
        classify(floorplan, groups)
        if arguments.taken:
            count = read_taken(report, arguments.taken, block, groups)
            touched = sum(bool(group.taken) for group in groups.values())
            report.note("taken", f"{count} spare cells taken in {touched} groups")
        check_mix(report, block, floorplan, groups, level)
        check_compactness(report, floorplan, groups)
        check_ties(report, block, groups)
        check_chains(report, block, groups)
        check_reach(report, block, floorplan, groups)
    except Exception as error:
        report.fail("check", f"could not run: {error!r}")
    if report.failures:
        print(f"spare check: {len(report.failures)} failed")
        return 1
    print("spare check: every rule met")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--taken", help="list of the spare cells that a metal-only change takes into use")
    parser.add_argument("--config", help="the level's flow settings, for its group counts")
    return run_checks(parser.parse_args())


sys.exit(main())
