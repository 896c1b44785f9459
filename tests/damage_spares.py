import argparse
import os
import subprocess
import sys

import odb

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts", "check_spares.py")
ROW_GROUP = "r07"
OTHER_GROUP = "r08"
CORNER_GROUP = "r00"
CHANNEL_GROUP = "cr1b1"
CHANNEL = "channel_r1_b1"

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
}


def load(platform, def_path):
    db = odb.dbDatabase.create()
    lef = os.path.join(platform, "lef")
    odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef"):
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


def damage(block, case):
    if case == "gate_removed":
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
        remove_group(block, CHANNEL_GROUP)
    elif case == "no_spares":
        groups = sorted({inst.getName().split("_")[1] for inst in block.getInsts() if inst.getName().startswith("spare_")})
        for group in groups:
            remove_group(block, group)
    else:
        raise ValueError(case)


def check(platform, def_path, log_path):
    command = ["openroad", "-python", "-exit", CHECK, "--platform", platform, "--def", def_path]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    return result.returncode, [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # the undamaged layout must pass first
    status, failures = check(arguments.platform, arguments.def_file, os.path.join(arguments.out, "undamaged.log"))
    if status != 0:
        print(f"spare check selftest: the undamaged layout fails ({len(failures)} lines, such as {failures[:1]})")
        return 1
    print("selftest undamaged: passes")

    missed = 0
    for case in arguments.case or list(CASES):
        db, block = load(arguments.platform, arguments.def_file)
        damage(block, case)
        damaged = os.path.join(arguments.out, f"{case}.def")
        odb.write_def(block, damaged)
        odb.dbDatabase.destroy(db)
        status, failures = check(arguments.platform, damaged, os.path.join(arguments.out, f"{case}.log"))
        absent = [expected for expected in CASES[case] if not any(line.startswith(expected) for line in failures)]
        crashed = any(line.startswith("FAIL check:") for line in failures)
        caught = status != 0 and not absent and not crashed
        print(f"selftest {case}: {'caught' if caught else 'NOT CAUGHT'} (exit {status}, {len(failures)} failures)")
        for line in failures[:4]:
            print(f"    {line}")
        for expected in absent:
            print(f"    missing: {expected}")
        if not caught:
            missed += 1
    if missed:
        print(f"spare check selftest: {missed} damaged layouts not caught")
        return 1
    print("spare check selftest: every damaged layout failed the check in the rule that it breaks")
    return 0


sys.exit(main())
