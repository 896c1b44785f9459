#!/usr/bin/env python3
import argparse
import re
import sys

RATE = re.compile(r"^FIGURE prefetch_bytes_per_cycle (\d+\.\d+)$")
HOST = re.compile(r"^WORKLOAD host latency (\d+) cycles")
SEEN = re.compile(r"^WORKLOAD read latency (-?\d+) to (-?\d+) cycles over (\d+) reads$")
CHECK = re.compile(r"^BENCH FAIL at cycle \d+: (.*)$")
SUMMARY = re.compile(r"^BENCH FAIL (\d+) checks failed$")
# the run's own bound of 15.75 bytes a cycle is set for 1,000 cycles of latency, so its failure is the one
# check failure accepted here
OWN_BOUND = re.compile(r"^prefetch_bytes_per_cycle \d+\.\d+ below 15\.75$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--latency", type=int, required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--min-rate", type=float, required=True, help="bytes a cycle")
    args = parser.parse_args()

    with open(args.log) as log:
        lines = [line.rstrip("\n") for line in log]

    rate = None
    host = None
    seen = None
    ended = False
    checks = []
    summary = None
    passed = False
    for line in lines:
        if RATE.match(line):
            rate = float(RATE.match(line).group(1))
        elif HOST.match(line):
            host = int(HOST.match(line).group(1))
        elif SEEN.match(line):
            seen = [int(value) for value in SEEN.match(line).groups()]
        elif CHECK.match(line):
            checks.append(CHECK.match(line).group(1))
        elif SUMMARY.match(line):
            summary = int(SUMMARY.match(line).group(1))
        elif line == "BENCH PASS":
            passed = True
        elif line.startswith("test workload ended"):
            ended = True

    errors = []
    if host != args.latency:
        errors.append(f"host latency set to {host}, not {args.latency}")
    if seen is None or seen[2] == 0:
        errors.append("no read latency seen at the ports")
    elif seen[0] != args.latency:
        errors.append(f"shortest read took {seen[0]} cycles, not {args.latency}")
    if rate is None:
        errors.append("no prefetch_bytes_per_cycle figure")
    if not ended:
        errors.append("the workload run did not reach its end")
    others = [text for text in checks if not OWN_BOUND.match(text)]
    errors += [f"bench check failed: {text}" for text in others[:10]]
    if checks:
        if summary != len(checks) or args.status == 0:
            errors.append(f"{len(checks)} failed checks, summary {summary}, exit status {args.status}")
    elif not passed or summary is not None or args.status != 0:
        errors.append(f"no BENCH PASS with exit status 0 (status {args.status})")

    if errors:
        for error in errors:
            print("error", error)
        return 2

    print(f"workload at {args.latency} cycles of host latency, reads of {seen[0]} to {seen[1]} cycles: "
          f"prefetch {rate:.3f} bytes a cycle, {rate * 1.1:.2f} GB/s at 1.1 GHz, {rate:.2f} GB/s at 1.0 GHz")
    if checks:
        print("the run's own bound of 15.75 bytes a cycle, set for 1,000 cycles, failed and is not applied")
    if rate < args.min_rate:
        print(f"FAIL prefetch_bytes_per_cycle {rate:.3f} below {args.min_rate} "
              f"({args.min_rate * 1.1:.2f} GB/s at 1.1 GHz)")
        return 1
    print(f"pass prefetch_bytes_per_cycle {rate:.3f} at least {args.min_rate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
