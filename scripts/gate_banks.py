#!/usr/bin/env python3
"""Clock gates of a netlist with their flops and their activity on a run.

The netlist gives each gate's output net and the flops on it; the log of a
run with the activity probe bound into clock_gate gives how many clock edges
each gate passed.  Gates are grouped by their path with indices and ring
numbers taken out.  The saving is an estimate: the flops' share of clock
power per edge from release 1.0 (PER_FLOP_UW at 1 GHz), or for a macro gate
the macro view's clock-pin energy (MACRO_CLOCK_MW at 1 GHz), times the share
of edges that the gate removes.
"""
import argparse
import collections
import re
import sys

PER_FLOP_UW = 1.0
MACRO_CLOCK_MW = 1.345
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PROBE = re.compile(r"GATE (\S+) (\d+) (\d+)")


def gate_name(path):
    path = path.lstrip("\\").strip()
    path = re.sub(r"\.g_x\d\.u_icg$", "", path)
    path = re.sub(r"\.u_activity$", "", path)
    return re.sub(r"^.*?\bdut\.", "", path)


def group_name(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"^u_ring\d", "u_ring*", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    gclk = {}
    loads = collections.Counter()
    for match in CELL.finditer(text):
        cell, name = match.group(1), match.group(2)
        end = text.find(");", match.end())
        pins = {pin: net.strip() for pin, net in PIN.findall(text[match.end():end])}
        if cell.startswith("ICG"):
            gclk[gate_name(name)] = pins.get("GCLK")
        elif re.match(r"(DFF|SDF)", cell) and "CLK" in pins:
            loads[pins["CLK"]] += 1
    if not gclk:
        print("FAIL no clock gate in", args.netlist)
        return 1

    activity = {}
    for line in open(args.activity):
        match = PROBE.match(line.strip())
        if match:
            activity[gate_name(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    missing = sorted(set(gclk) - set(activity))
    if missing:
        print("FAIL no activity for", len(missing), "gates, first", missing[0])
        return 1

    groups = collections.OrderedDict()
    for name in sorted(gclk):
        flops = loads[gclk[name]]
        passed, cycles = activity[name]
        share = passed / cycles
        entry = groups.setdefault(group_name(name), [0, 0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += flops
        entry[2] += flops * share
        entry[4] += share
        if flops:
            entry[3] += flops * (1 - share) * PER_FLOP_UW / 1000
        else:
            entry[3] += (1 - share) * MACRO_CLOCK_MW
    print(f"{'bank':48} {'gates':>5} {'flops':>6} {'activity':>8} {'saving_mw':>9}")
    total = [0, 0, 0.0, 0.0]
    for name, (gates, flops, weighted, saving, shares) in groups.items():
        share = weighted / flops if flops else shares / gates
        print(f"{name:48} {gates:5d} {flops:6d} {share:8.3f} {saving:9.2f}")
        total = [total[0] + gates, total[1] + flops, total[2] + weighted, total[3] + saving]
    print(f"{'all banks':48} {total[0]:5d} {total[1]:6d} {total[2] / max(total[1], 1):8.3f} {total[3]:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
