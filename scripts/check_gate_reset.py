#!/usr/bin/env python3
"""Reads the reset probes of every clock gate from a reset-check log.

A gate must have a known enable once the resets have acted, and a gate in
front of a bank with a reset must pass one of the first five edges of its
clock.  Gates whose path matches one of the patterns given with --no-reset
(macros and data-only banks) need not pass an edge during reset.
"""
import argparse
import fnmatch
import re
import sys

LINE = re.compile(r"GATE RESET (\S+) first (\d+) unknown (\d+) edges (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--no-reset", action="append", default=[])
    parser.add_argument("--min-gates", type=int, required=True)
    args = parser.parse_args()

    gates = []
    with open(args.log) as log:
        for line in log:
            match = LINE.search(line)
            if match:
                path = re.sub(r"\.u_reset_probe$", "", match.group(1))
                gates.append((path, int(match.group(2)), int(match.group(3)), int(match.group(4))))

    failures = []
    exempt = 0
    for path, first, unknown, edges in gates:
        free = any(fnmatch.fnmatchcase(path, pattern) for pattern in args.no_reset)
        exempt += free
        if unknown:
            failures.append(f"{path}: enable unknown at {unknown} edges after reset")
        if edges < 12:
            failures.append(f"{path}: only {edges} clock edges seen")
        if not free and not 1 <= first <= 5:
            failures.append(f"{path}: first edge passed is {first or 'none'}, not within the first five")
    if len(gates) < args.min_gates:
        failures.append(f"{len(gates)} gates reported, at least {args.min_gates} expected")

    for failure in failures[:20]:
        print("FAIL", failure)
    print(f"gate reset check: {len(gates)} gates, {len(gates) - exempt} with a reset, "
          f"{exempt} without, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
