import argparse
import os
import subprocess
import sys

import odb

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts")
CHECK = os.path.join(SCRIPTS, "check_spares.py")
sys.path.insert(0, SCRIPTS)
from flow_settings import read_settings
ROW_GROUP = "r07"
OTHER_GROUP = "r08"
CORNER_GROUP = "r00"
CHANNEL_GROUP = "cr1b1"
CHANNEL = "channel_r1_b1"
REACH_GROUP = "r02"
REACH_ROLE = "aoi22"

# a little over the check's 2.5 um bound, so the easternmost cell of a group lands beyond it
SPREAD_MOVE_UM = 3.0

# with a single row of ring macros, ring 1's channel and its south group stand in for the channel cases, and
# two more cases move that group out of its channel and to the channel's middle, where the address and enable
# cells at the channel's south end are out of reach
WIDE_CHANNEL_GROUP = "cr1s"
WIDE_CHANNEL = "channel_r1"
WIDE_CASES = {
    "channel_group_out": [f"FAIL mix: {WIDE_CHANNEL_GROUP} reaches out of {WIDE_CHANNEL}"],
    "channel_group_middle": [f"FAIL mix: {WIDE_CHANNEL_GROUP} centre at ", f"FAIL reach: {WIDE_CHANNEL}: "],
}

# each case and the failure lines that the check must print for it
CASES = {
    "gate_removed": [f"FAIL mix: {ROW_GROUP} "],
    "input_moved": [f"FAIL ties: {ROW_GROUP} ", f"FAIL ties: {OTHER_GROUP} "],
    "foreign_load": [f"FAIL ties: {ROW_GROUP} "],
    "output_loaded": [f"FAIL ties: {ROW_GROUP} "],
    "off_chain": [f"FAIL chains: {ROW_GROUP} "],
    "channel_removed": [f"FAIL mix: {CHANNEL_GROUP} ", f"FAIL reach: {CHANNEL}: "],
    "unfixed": [f"FAIL mix: {ROW_GROUP} "],
    "corner_clock": [f"FAIL mix: {CORNER_GROUP} ", f"FAIL chains: {CORNER_GROUP} "],
    "gated_clock": [f"FAIL chains: {ROW_GROUP} dffb clock from clk passes a clock gate"],
    "no_spares": ["FAIL mix: ", "FAIL ties: ", "FAIL chains: ", "FAIL reach: "],
    "group_spread": [f"FAIL compactness: {ROW_GROUP} "],
}

# cases on a layout with spares taken into use, whose expected lines follow from its list of taken spares
TAKEN_CASES = ("taken_input_tied", "untaken_input_moved", "taken_off_chain", "reach_group_taken", "not_a_spare",
               "taken_output_cut")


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


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise RuntimeError(f"no instance {name} to damage")
    return inst


def tie_low(block, group):
    net = find(block, f"spare_{group}_tielo").findITerm("L").getNet()
    if net is None:
        raise RuntimeError(f"spare_{group}_tielo drives no net")
    return net


def logic_input(block):
    # the first two-input logic gate by name, and its pin A
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith(("NAND2x1", "AND2x2")):
            continue
        iterm = inst.findITerm("A")
        if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            return iterm
    raise RuntimeError("no logic gate with a signal on pin A")


def gated_net(block):
    # the output of the first clock gate by name that hangs on clk
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getMaster().getName().startswith("ICG") or inst.findITerm("GCLK").getNet() is None:
            continue
        net = inst.findITerm("CLK").getNet()
        while net is not None and not net.getBTerms():
            source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if source is None or not source.getInst().getMaster().getName().startswith(("BUF", "CKINV", "INV")):
                net = None
            else:
                net = source.getInst().findITerm("A").getNet()
        if net is not None and net.getBTerms()[0].getName() == "clk":
            return inst.findITerm("GCLK").getNet()
    raise RuntimeError("no clock gate on clk")


def unlink(block, flop):
    # the flop's successors move onto its scan input net, so the chain closes around it
    scan_in = flop.findITerm("SI").getNet()
    scan_out = flop.findITerm("QN").getNet()
    if scan_in is None or scan_out is None:
        raise RuntimeError(f"{flop.getName()} is not on a chain")
    for iterm in list(scan_out.getITerms()):
        if iterm.getInst().getId() != flop.getId():
            iterm.disconnect()
            iterm.connect(scan_in)
    for bterm in list(scan_out.getBTerms()):
        bterm.disconnect()
        bterm.connect(scan_in)


def remove_group(block, group):
    members = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{group}_")]
    if not members:
        raise RuntimeError(f"no cells of {group} to remove")
    nets = set()
    for inst in members:
        if inst.getMaster().getName().startswith("SDFH"):
            unlink(block, inst)
        nets.update(iterm.getNet().getId() for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL")
    for inst in members:
        odb.dbInst_destroy(inst)
    for net_id in nets:
        net = odb.dbNet_getNet(block, net_id)
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)


def read_taken(path):
    with open(path) as listed:
        lines = [line.split(None, 1) for line in listed]
    return [(fields[0], fields[1].strip() if len(fields) > 1 else "") for fields in lines
            if fields and not fields[0].startswith("#")]


def group_role(name):
    return name.split("_")[1], name.split("_", 2)[2]


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_gate(inst):
    return inst.getMaster().getType() not in ("CORE_TIELOW", "CORE_TIEHIGH") and not is_flop(inst)


def first_taken(block, taken, wanted):
    for name, use in taken:
        inst = find(block, name)
        if wanted(inst):
            return inst
    raise RuntimeError("the taken list holds no cell of the kind that the case needs")


def nearest_gate_input(block, point):
    # pin A of the logic gate nearest to a point, on a net with a driver
    best = None
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            continue
        if not inst.getMaster().getName().startswith(("NAND2x", "AND2x", "NOR2x", "OR2x")):
            continue
        iterm = inst.findITerm("A")
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or not any(other.isOutputSignal() for other in net.getITerms()):
            continue
        box = inst.getBBox()
        distance = abs((box.xMin() + box.xMax()) / 2 - point[0]) + abs((box.yMin() + box.yMax()) / 2 - point[1])
        if best is None or distance < best[0]:
            best = (distance, iterm)
    if best is None:
        raise RuntimeError("no logic gate with a driven pin A")
    return best[1]


def take_into_use(block, inst):
    # every input onto the net of a nearby gate's pin A, and that pin onto the spare's output
    box = inst.getBBox()
    load = nearest_gate_input(block, ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    source = load.getNet()
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(source)
    output = odb.dbNet_create(block, f"{inst.getName()}_damaged_y")
    next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).connect(output)
    load.disconnect()
    load.connect(output)


def leads_to_scan(inst):
    # a buffer or hold buffer of a chain, which the chain's next scan input hangs behind
    if not inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
        return False
    net = inst.findITerm("Y").getNet()
    if net is None:
        return False
    return any(iterm.getMTerm().getName() == "SI" or (iterm.isInputSignal() and leads_to_scan(iterm.getInst()))
               for iterm in net.getITerms())


def damage_taken(block, taken, case):
    # returns the taken list to check with, the lines that must appear and those that must not
    if case == "taken_input_tied":
        gate = first_taken(block, taken, is_gate)
        tag, role = group_role(gate.getName())
        iterm = next(iterm for iterm in gate.getITerms() if iterm.isInputSignal())
        iterm.disconnect()
        iterm.connect(tie_low(block, tag))
        pin = iterm.getMTerm().getName()
        return taken, [f"FAIL ties: {tag} {role} is taken, but its pin {pin} is on the tie-low net"], []
    if case == "untaken_input_moved":
        gate = first_taken(block, taken, is_gate)
        tag, _ = group_role(gate.getName())
        names = {name for name, use in taken}
        spare = next(inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
                     if inst.getName().startswith(f"spare_{tag}_") and inst.getName() not in names and is_gate(inst))
        signal = next(iterm for iterm in gate.getITerms() if iterm.isInputSignal()).getNet()
        iterm = next(iterm for iterm in spare.getITerms() if iterm.isInputSignal())
        iterm.disconnect()
        iterm.connect(signal)
        return taken, [f"FAIL ties: {tag} {group_role(spare.getName())[1]} pin {iterm.getMTerm().getName()} is on "], []
    if case == "taken_off_chain":
        flop = first_taken(block, taken, is_flop)
        tag, role = group_role(flop.getName())
        scan_in = flop.findITerm("SI").getNet()
        scan_out = flop.findITerm("QN").getNet()
        if scan_in is None or scan_out is None:
            raise RuntimeError(f"{flop.getName()} is not on a chain")
        # the chain's next pin (a scan input or a hold buffer in front of one) moves onto the scan input, and
        # the taken flop keeps its own loads
        for iterm in list(scan_out.getITerms()):
            if iterm.getMTerm().getName() == "SI" or (iterm.isInputSignal() and leads_to_scan(iterm.getInst())):
                iterm.disconnect()
                iterm.connect(scan_in)
        for bterm in list(scan_out.getBTerms()):
            bterm.disconnect()
            bterm.connect(scan_in)
        flop.findITerm("SI").disconnect()
        return taken, [f"FAIL chains: {tag} {role} is on no scan chain"], []
    if case == "reach_group_taken":
        name = f"spare_{REACH_GROUP}_{REACH_ROLE}"
        take_into_use(block, find(block, name))
        return taken + [(name, "taken by the self-test")], ["FAIL reach: rows: "], ["FAIL ties: ", "FAIL taken: "]
    if case == "not_a_spare":
        stranger = next(inst for inst in sorted(block.getInsts(), key=lambda inst: inst.getName())
                        if not inst.getName().startswith("spare_") and "\\" not in inst.getName()
                        and inst.getMaster().getType() == "CORE")
        return (taken + [(stranger.getName(), "taken by the self-test")],
                [f"FAIL taken: line {len(taken) + 1} names {stranger.getName()}, which is not a spare cell"], [])
    if case == "taken_output_cut":
        gate = first_taken(block, taken, is_gate)
        tag, role = group_role(gate.getName())
        output = next(iterm for iterm in gate.getITerms() if iterm.isOutputSignal())
        net = output.getNet()
        output.disconnect()
        expected = [f"FAIL ties: {tag} {role} is taken, but its output {output.getMTerm().getName()} drives no logic"]
        names = {name for name, use in taken}
        for iterm in net.getITerms() if net else []:
            if iterm.getInst().getName() in names:
                load_tag, load_role = group_role(iterm.getInst().getName())
                expected.append(f"FAIL ties: {load_tag} {load_role} is taken, but its pin {iterm.getMTerm().getName()} "
                                f"is on {net.getName()}, which has no driver")
        return taken, expected, []
    raise ValueError(case)


def move_group(block, group, dy):
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{group}_")]
    if not cells:
        raise RuntimeError(f"no cells of {group} to move")
    for inst in cells:
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + dy)
        inst.setPlacementStatus(status)


def channel_box(block, name):
    region = block.findRegion(name)
    if region is None:
        raise RuntimeError(f"no fence {name}")
    box = region.getBoundaries()[0]
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def group_centre_y(block, group):
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getName().startswith(f"spare_{group}_")]
    return (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) // 2


def damage(block, case):
    if case == "channel_group_out":
        # whole rows north, past the top of the channel
        lx, ly, ux, uy = channel_box(block, WIDE_CHANNEL)
        row = block.getRows()[0].getSite().getHeight()
        move_group(block, WIDE_CHANNEL_GROUP, -(-(uy - ly) // row) * row)
    elif case == "channel_group_middle":
        lx, ly, ux, uy = channel_box(block, WIDE_CHANNEL)
        row = block.getRows()[0].getSite().getHeight()
        move_group(block, WIDE_CHANNEL_GROUP, ((ly + uy) // 2 - group_centre_y(block, WIDE_CHANNEL_GROUP)) // row * row)
    elif case == "gate_removed":
        odb.dbInst_destroy(find(block, f"spare_{ROW_GROUP}_nor2b"))
    elif case == "input_moved":
        iterm = find(block, f"spare_{ROW_GROUP}_nand2a").findITerm("A")
        iterm.disconnect()
        iterm.connect(tie_low(block, OTHER_GROUP))
    elif case == "foreign_load":
        iterm = logic_input(block)
        iterm.disconnect()
        iterm.connect(tie_low(block, ROW_GROUP))
    elif case == "output_loaded":
        find(block, f"spare_{ROW_GROUP}_and2").findITerm("Y").connect(logic_input(block).getNet())
    elif case == "off_chain":
        flop = find(block, f"spare_{ROW_GROUP}_dffa")
        unlink(block, flop)
        scan = flop.findITerm("SI")
        scan.disconnect()
        scan.connect(tie_low(block, ROW_GROUP))
    elif case == "unfixed":
        find(block, f"spare_{ROW_GROUP}_inv1").setPlacementStatus("PLACED")
    elif case == "corner_clock":
        clock = find(block, f"spare_{CORNER_GROUP}_dffb").findITerm("CLK")
        clock.disconnect()
        clock.connect(find(block, f"spare_{CORNER_GROUP}_dffa").findITerm("CLK").getNet())
    elif case == "gated_clock":
        clock = find(block, f"spare_{ROW_GROUP}_dffb").findITerm("CLK")
        clock.disconnect()
        clock.connect(gated_net(block))
    elif case == "channel_removed":
        remove_group(block, WIDE_CHANNEL_GROUP if block.findRegion(WIDE_CHANNEL) else CHANNEL_GROUP)
    elif case == "group_spread":
        cells = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{ROW_GROUP}_")]
        if not cells:
            raise RuntimeError(f"no cells of {ROW_GROUP} to move")
        east = max(cells, key=lambda inst: inst.getBBox().xMax())
        x, y = east.getLocation()
        status = east.getPlacementStatus()
        east.setPlacementStatus("PLACED")
        east.setLocation(x + int(SPREAD_MOVE_UM * block.getDbUnitsPerMicron()), y)
        east.setPlacementStatus(status)
    elif case == "no_spares":
        groups = sorted({inst.getName().split("_")[1] for inst in block.getInsts() if inst.getName().startswith("spare_")})
        for group in groups:
            remove_group(block, group)
    else:
        raise ValueError(case)


def check(platform, def_path, log_path, taken_path=None, config=None):
    command = ["openroad", "-python", "-exit", CHECK, "--platform", platform, "--def", def_path]
    if taken_path:
        command += ["--taken", taken_path]
    if config:
        command += ["--config", config]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--taken", help="list of taken spares, which selects the cases of a layout with spares in use")
    parser.add_argument("--case", action="append", choices=sorted(CASES) + sorted(WIDE_CASES) + sorted(TAKEN_CASES))
    parser.add_argument("--config", help="the level's flow settings, passed on to the check")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    taken = read_taken(arguments.taken) if arguments.taken else None
    settings = read_settings(arguments.config) if arguments.config else {}
    cases = dict(CASES)
    if settings.get("FLOORPLAN_RING_ROWS") == "1":
        cases.update(WIDE_CASES)
        cases["channel_removed"] = [f"FAIL mix: {WIDE_CHANNEL_GROUP} ", f"FAIL reach: {WIDE_CHANNEL}: "]

    # the undamaged layout must pass first
    status, failures = check(arguments.platform, arguments.def_file, os.path.join(arguments.out, "undamaged.log"),
                             arguments.taken, arguments.config)
    if status != 0:
        print(f"spare check selftest: the undamaged layout fails ({len(failures)} lines, such as {failures[:1]})")
        return 1
    print("selftest undamaged: passes")

    missed = 0
    for case in arguments.case or list(TAKEN_CASES if taken else cases):
        db, block = load(arguments.platform, arguments.def_file)
        taken_path = None
        if case in TAKEN_CASES:
            if taken is None:
                raise RuntimeError(f"case {case} needs --taken")
            listed, expected, forbidden = damage_taken(block, taken, case)
            taken_path = os.path.join(arguments.out, f"{case}.taken")
            with open(taken_path, "w") as out:
                out.writelines(f"{name}    {use}\n" for name, use in listed)
        else:
            damage(block, case)
            expected, forbidden = cases[case], []
        damaged = os.path.join(arguments.out, f"{case}.def")
        odb.write_def(block, damaged)
        odb.dbDatabase.destroy(db)
        status, failures = check(arguments.platform, damaged, os.path.join(arguments.out, f"{case}.log"), taken_path,
                                 arguments.config)
        absent = [line for line in expected if not any(failure.startswith(line) for failure in failures)]
        unwanted = [failure for failure in failures if any(failure.startswith(line) for line in forbidden)]
        crashed = any(line.startswith("FAIL check:") for line in failures)
        caught = status != 0 and not absent and not unwanted and not crashed
        print(f"selftest {case}: {'caught' if caught else 'NOT CAUGHT'} (exit {status}, {len(failures)} failures)")
        for line in failures[:4]:
            print(f"    {line}")
        for line in absent:
            print(f"    missing: {line}")
        for line in unwanted[:4]:
            print(f"    not expected: {line}")
        if not caught:
            missed += 1
    if missed:
        print(f"spare check selftest: {missed} damaged layouts not caught")
        return 1
    print("spare check selftest: every damaged layout failed the check in the rule that it breaks")
    return 0


sys.exit(main())
