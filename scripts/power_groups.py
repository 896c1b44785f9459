#!/usr/bin/env python3
"""Workload power by group from a sign-off run's power and activity files.

Groups: the macros' clock pins (the view's energy on each clock transition
times the pin's transition rate), the rest of the macros, flops, clock gates,
clock tree cells, and other logic.  Fill, tap and decap cells draw nothing.
"""
import argparse
import collections
import csv
import re
import sys

MACRO_CLOCK_PJ = 1.345
TREE = re.compile(r"^(clkbuf_|clkload|macro_clock|cfg_clk_delay)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off output folder of a run with the power check")
    args = parser.parse_args()

    rates = {}
    with open(f"{args.run}/activity/activity.tcl") as activity:
        for line in activity:
            match = re.match(r'set "::so::activity\((.+)\.clk\)" \{(\S+) (\S+)\}', line)
            if match and "u_macro" in match.group(1):
                rates[match.group(1)] = float(match.group(2))

    groups = collections.Counter()
    counts = collections.Counter()
    with open(f"{args.run}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name, cell, total = row["instance"], row["cell"], float(row["total_w"]) * 1e3
            if cell.startswith("fakeram"):
                if name not in rates:
                    print(f"FAIL no clock activity for {name}")
                    return 1
                clock = rates[name] * MACRO_CLOCK_PJ * 1e-9
                groups["macro clock pins"] += clock
                groups["macros, other"] += total - clock
                counts["macro clock pins"] += 1
                counts["macros, other"] += 1
                continue
            if cell.startswith(("SDF", "DFF")):
                group = "flops"
            elif cell.startswith("ICG"):
                group = "clock gates"
            elif TREE.match(name):
                group = "clock tree"
            elif cell.startswith(("FILLER", "DECAP", "TAP")):
                continue
            else:
                group = "other logic"
            groups[group] += total
            counts[group] += 1

    order = ["macro clock pins", "macros, other", "flops", "clock gates", "clock tree", "other logic"]
    for group in order:
        print(f"{group:18} {counts[group]:7d} {groups[group]:8.2f} mW")
    print(f"{'total':18} {sum(counts[g] for g in order if g != 'macros, other'):7d} "
          f"{sum(groups.values()):8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
