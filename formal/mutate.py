#!/usr/bin/env python3
import argparse
import sys

AGE_LOAD = "wire age_load = rst || (hit_valid && (hit_stream == STREAM)) || (claim_pending && victim_hot[s])"
BASE_LOAD = "wire base_load = rst || (claim_pending && victim_hot[s]) || (hit_valid && (hit_stream == STREAM))"
SCAN_OFFSET_RESET = "scan_offset[i] <= 5'd0;"
PREFETCH_RESET = "pf_chunk_q <= 25'd0;"
RMW_LOAD = "wire rmw_load = rst || rmw_take;"

# each mutation is a list of (text, replacement), and every text must occur exactly once
MUTATIONS = {
    # release 1.1 mutant 103: victim_hot[0] stuck at 1 in the enable of the age gate of stream 0
    "mutant_103": [
        (AGE_LOAD, AGE_LOAD.replace("victim_hot[s])", "(victim_hot[s] || (s == 0)))")),
    ],
    # the same term stuck at 0, so the age bank of stream 0 misses the load of a claim
    "age_load_stuck_0": [
        (AGE_LOAD, AGE_LOAD.replace("victim_hot[s])", "victim_hot[s] && (s != 0))")),
    ],
    # release 1.1 mutant 95, caught by the bench: the claim term stuck at 0 in the base gate of stream 3
    "base_load_stuck_0": [
        (BASE_LOAD, BASE_LOAD.replace("victim_hot[s])", "victim_hot[s] && (s != 3))")),
    ],
    # release 1.1 mutant 15: bit 3 of the reset value of scan_offset[0] inverted
    "mutant_15": [
        (SCAN_OFFSET_RESET, "scan_offset[i] <= (i == 0) ? 5'd8 : 5'd0;"),
    ],
    # the same bit of the reset value of pf_chunk_q, which drives pf_chunk
    "pf_chunk_reset": [
        (PREFETCH_RESET, "pf_chunk_q <= 25'd8;"),
    ],
    # release 1.7 mutant 109: rmw_take stuck at 1 in the enable of the write-through gate of ring_bank
    "mutant_109": [
        (RMW_LOAD, "wire rmw_load = rst || 1'b1;"),
    ],
    # the same term stuck at 0, so the write-through registers miss every request
    "rmw_take_stuck_0": [
        (RMW_LOAD, "wire rmw_load = rst || 1'b0;"),
    ],
}

# module of each mutation, stream_table where not listed
MODULES = {"mutant_109": "ring_bank", "rmw_take_stuck_0": "ring_bank"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()

    module = MODULES.get(args.mutation, "stream_table")
    rename = (f"module {module} (", f"module {module}_mutant (")
    for old, new in [rename] + MUTATIONS[args.mutation]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{args.source}: '{old}' occurs {count} times, expected exactly once")
        text = text.replace(old, new)

    with open(args.output, "w") as output:
        output.write(text)
    print(f"{args.mutation}: {args.output}")


if __name__ == "__main__":
    main()
