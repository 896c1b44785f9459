#!/usr/bin/env python3
import argparse

from ports import inputs, read_ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top module, for the order of its inputs")
    parser.add_argument("log", help="a run's port trace")
    parser.add_argument("output")
    parser.add_argument("--delay", default="", help="inputs to present one cycle later, by name")
    args = parser.parse_args()

    index = {name: number for number, (name, _) in enumerate(inputs(read_ports(args.top)))}
    delayed = set(name for name in args.delay.split(",") if name)
    unknown = delayed - set(index)
    if unknown:
        raise SystemExit("not an input: %s" % " ".join(sorted(unknown)))

    records = []
    last = 0
    with open(args.log) as log:
        for line in log:
            if not line.startswith("PT "):
                continue
            _, cycle, direction, name, value = line.split()
            cycle = int(cycle)
            last = max(last, cycle)
            if direction != "i":
                continue
            if name in delayed and cycle > 0:
                cycle += 1
            records.append((cycle, len(records), index[name], value))
    if last == 0:
        raise SystemExit("no port trace in %s" % args.log)

    # a delayed change in the last cycle would land after the end
    records.sort()
    with open(args.output, "w") as output:
        output.write("%d\n" % last)
        for cycle, _, number, value in records:
            if cycle <= last:
                output.write("%d %d %s\n" % (cycle, number, value))


if __name__ == "__main__":
    main()
