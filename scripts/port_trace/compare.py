#!/usr/bin/env python3
import argparse
import bisect
import multiprocessing
import os
import re
import sys
from collections import Counter

QUIET = 8
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
REPLAY_DONE = re.compile(r"^REPLAY DONE (\d+) cycles$")

# registers whose level follows a write's retirement: STATUS [1] IDLE and
# [2] JOURNAL_EMPTY, POISON, WRITE_ERRORS
STATUS = 0x00C
RETIRE_BITS = 0b110
POISON = 0x020
WRITE_ERRORS = 0x030


class Trace:
    def __init__(self, path):
        self.path = path
        self.signals = {}
        self.lines = []
        self.last = 0
        self.figures = []
        self.replayed = None
        self.passed = False
        self.failed = False
        if not os.path.isfile(path):
            self.error = "no log"
            return
        self.error = None
        final = None
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith("PT "):
                    self.lines.append(line)
                    fields = line.split()
                    if len(fields) != 5:
                        self.error = "unparsed trace line: %s" % line
                        return
                    _, cycle, direction, name, value = fields
                    cycle = int(cycle)
                    entry = self.signals.setdefault(name, (direction, [], []))
                    entry[1].append(cycle)
                    entry[2].append(value)
                    self.last = max(self.last, cycle)
                    continue
                if "BENCH FAIL" in line:
                    self.failed = True
                match = FIGURE.match(line)
                if match:
                    self.figures.append((match.group(1), match.group(2)))
                match = REPLAY_DONE.match(line)
                if match:
                    self.replayed = int(match.group(1))
                if not line.startswith("- "):
                    final = line
        self.passed = final == "BENCH PASS" and not self.failed
        if not self.signals:
            self.error = "no port trace"

    def names(self, direction=None):
        return sorted(name for name, entry in self.signals.items() if direction in (None, entry[0]))

    def value(self, name, cycle):
        entry = self.signals[name]
        index = bisect.bisect_right(entry[1], cycle) - 1
        return entry[2][index] if index >= 0 else None

    def spans(self, names, last, test):
        """Cycles 1 to last where test() holds on the named signals, as (first, last) spans."""
        changes = sorted(set(cycle for name in names for cycle in self.signals[name][1] if 1 < cycle <= last) | {1})
        result = []
        for number, cycle in enumerate(changes):
            end = changes[number + 1] - 1 if number + 1 < len(changes) else last
            if test({name: self.value(name, cycle) for name in names}):
                result.append((cycle, end))
        return result


def differing_spans(reference, other, names, last):
    """Cycles 1 to last where the named ports differ, as (first, last, ports) spans."""
    changes = {1: set(names)}
    for trace in (reference, other):
        for name in names:
            for cycle in trace.signals[name][1]:
                if 1 < cycle <= last:
                    changes.setdefault(cycle, set()).add(name)
    points = sorted(changes)
    differing = set()
    result = []
    for number, cycle in enumerate(points):
        for name in changes[cycle]:
            if reference.value(name, cycle) != other.value(name, cycle):
                differing.add(name)
            else:
                differing.discard(name)
        end = points[number + 1] - 1 if number + 1 < len(points) else last
        if differing:
            result.append((cycle, end, frozenset(differing)))
    return result


def stretches(spans):
    """Spans joined where fewer than QUIET equal cycles lie between them."""
    result = []
    for first, last, ports in spans:
        if result and first - result[-1]["end"] - 1 < QUIET:
            result[-1]["end"] = last
            result[-1]["cycles"] += last - first + 1
            result[-1]["ports"] |= ports
        else:
            result.append({"start": first, "end": last, "cycles": last - first + 1, "first": ports, "ports": set(ports)})
    return result


def handshakes(trace, valid, ready, reset, payload, last):
    names = [valid, ready, reset] + payload
    events = []
    for first, end in trace.spans(names, last, lambda v: v[valid] == "1" and v[ready] == "1" and v[reset] == "1"):
        for cycle in range(first, end + 1):
            events.append((cycle, tuple(trace.value(name, cycle) for name in payload)))
    return events


def reorder_cycle(reference, other, last):
    """First cycle after which the AR sequences of the two traces no longer agree, or None."""
    payload = ["m_axi_araddr", "m_axi_arlen", "m_axi_arid"]
    ours = handshakes(reference, "m_axi_arvalid", "m_axi_arready", "rst_n", payload, last)
    theirs = handshakes(other, "m_axi_arvalid", "m_axi_arready", "rst_n", payload, last)
    for (cycle, read), (other_cycle, other_read) in zip(ours, theirs):
        if read != other_read:
            return max(cycle, other_cycle)
    return None


def event(ports):
    for port, label in (("m_axi_arvalid", "AR"), ("m_axi_awvalid", "AW and W"), ("m_axi_wvalid", "AW and W"),
                        ("lkup_rsp_valid", "lookup response")):
        if port in ports:
            return label
    if {"lkup_req_ready", "upd_req_ready"} <= ports:
        return "rise of both readies"
    return None


def shift(stretch, reference, other):
    start = stretch["start"]
    for delay in range(1, 4):
        if all(other.value(name, start + delay) == reference.value(name, start) for name in stretch["first"]):
            return delay
    return None


def register_read(stretch, reference, other, reads):
    """The register read whose level release 1.3 shows one retirement behind, or None."""
    if "s_axil_rdata" not in stretch["first"]:
        return None
    earlier = [address for cycle, (address,) in reads if cycle < stretch["start"]]
    if not earlier:
        return None
    address = int(earlier[-1], 16) & ~3
    ours = int(reference.value("s_axil_rdata", stretch["start"]), 16)
    theirs = int(other.value("s_axil_rdata", stretch["start"]), 16)
    moved = ours ^ theirs
    if address == STATUS and moved & ~RETIRE_BITS == 0 and ours & moved == moved:
        return "STATUS"
    if address == POISON and ours & moved == moved:
        return "POISON"
    if address == WRITE_ERRORS and theirs + 1 == ours:
        return "WRITE_ERRORS"
    return None


def classify(reference, other, last):
    outputs = reference.names("o")
    found = stretches(differing_spans(reference, other, outputs, last))
    reordered = reorder_cycle(reference, other, last)
    reads = handshakes(reference, "s_axil_arvalid", "s_axil_arready", "cfg_rst_n", ["s_axil_araddr"], last)
    writes = handshakes(reference, "m_axi_bvalid", "m_axi_bready", "rst_n", ["m_axi_bid"], last)
    responses = [cycle for cycle, (bid,) in writes if int(bid, 16) == 0]
    for stretch in found:
        label = event(stretch["first"])
        stretch["shift"] = shift(stretch, reference, other)
        before = [cycle for cycle in responses if cycle < stretch["start"]]
        stretch["after_b"] = stretch["start"] - before[-1] if before else None
        register = register_read(stretch, reference, other, reads)
        if label and stretch["shift"] == 1:
            stretch["kind"] = "later: " + label
        elif register:
            stretch["kind"] = "read: " + register
        elif reordered is not None and stretch["start"] == reordered:
            stretch["kind"] = "reordered: at its start"
        elif reordered is not None and stretch["start"] > reordered:
            stretch["kind"] = "reordered: earlier"
        else:
            stretch["kind"] = "unexplained"
    return found


def first_difference(reference, other):
    names = sorted(set(reference.names()) & set(other.names()))
    last = max(reference.last, other.last)
    for first, end, ports in differing_spans(reference, other, names, last):
        writes = handshakes(reference, "m_axi_bvalid", "m_axi_bready", "rst_n", ["m_axi_bid"], first)
        before = [cycle for cycle, (bid,) in writes if int(bid, 16) == 0 and cycle < first]
        values = ", ".join("%s %s to %s" % (name, reference.value(name, first), other.value(name, first)) for name in sorted(ports))
        after = "%d cycles after the last B" % (first - before[-1]) if before else "no B before"
        return "cycle %d, %s, %s" % (first, values, after)
    return None


def equal_cycles(reference, other, names, last):
    return last - sum(end - first + 1 for first, end, _ in differing_spans(reference, other, names, last))


def replay_error(trace, cycles):
    if trace.error:
        return trace.error
    if trace.replayed != cycles:
        return "replay did not reach cycle %d" % cycles
    return None


def judge(job):
    run, folders = job
    log = run.replace(",", "_").replace("=", "_").replace(".", "_").replace("/", "_") + ".log"
    bench12 = Trace(os.path.join(folders.bench12, log))
    bench13 = Trace(os.path.join(folders.bench13, log))
    result = {"run": run, "errors": [], "bench": {}, "figures": {}}
    for release, trace in (("1.2", bench12), ("1.3", bench13)):
        result["bench"][release] = "error: " + trace.error if trace.error else ("pass" if trace.passed else "FAIL")
        result["figures"][release] = trace.figures
    if bench12.error:
        result["errors"].append("release 1.2 bench log: %s" % bench12.error)
        return result
    last = bench12.last
    result["cycles"] = last
    result["equal"] = bench13.error is None and bench12.lines == bench13.lines
    if bench13.error is None and not result["equal"]:
        result["first"] = first_difference(bench12, bench13)

    replay12 = Trace(os.path.join(folders.replay12, log))
    replay13 = Trace(os.path.join(folders.replay13, log))
    delayed12 = Trace(os.path.join(folders.delayed12, log))
    for name, trace in (("release 1.2 replay", replay12), ("release 1.3 replay", replay13),
                        ("release 1.2 replay with B one cycle later", delayed12)):
        error = replay_error(trace, last)
        if error:
            result["errors"].append("%s: %s" % (name, error))
    if result["errors"]:
        return result

    every = bench12.names()
    outputs = bench12.names("o")
    if set(replay12.names()) != set(every) or set(replay13.names("o")) != set(outputs) or set(delayed12.names("o")) != set(outputs):
        result["errors"].append("the replays do not trace the same ports as the bench")
        return result
    result["harness"] = equal_cycles(bench12, replay12, every, last)
    result["delayed"] = equal_cycles(replay13, delayed12, outputs, last)
    result["stretches"] = classify(bench12, replay13, last)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench12", required=True)
    parser.add_argument("--bench13", required=True)
    parser.add_argument("--replay12", required=True)
    parser.add_argument("--replay13", required=True)
    parser.add_argument("--delayed12", required=True)
    parser.add_argument("--hit-latency", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--list", type=int, default=0, help="stretches to list for each run")
    parser.add_argument("runs", nargs="+")
    folders = parser.parse_args()

    with multiprocessing.Pool(folders.jobs) as pool:
        results = pool.map(judge, [(run, folders) for run in folders.runs])

    failures = []
    print("bench runs with the port trace")
    for result in results:
        figures = " ".join("%s %s/%s" % (name, value, dict(result["figures"]["1.3"]).get(name, "none"))
                           for name, value in result["figures"]["1.2"])
        print("  %-44s 1.2 %-5s 1.3 %-5s %s" % (result["run"], result["bench"]["1.2"], result["bench"]["1.3"], figures))
        for release in ("1.2", "1.3"):
            if result["bench"][release] != "pass":
                failures.append("%s on release %s: %s" % (result["run"], release, result["bench"][release]))
        failures.extend("%s: %s" % (result["run"], error) for error in result["errors"])

    latencies = [(release, value) for result in results for release in ("1.2", "1.3")
                 for name, value in result["figures"][release] if name == "hit_latency_max_cycles"]
    print("hit latency: %s" % (", ".join("%s on %s" % (value, release) for release, value in latencies) or "not reported"))
    for release in ("1.2", "1.3"):
        seen = [value for other, value in latencies if other == release]
        if not seen or any(float(value) != folders.hit_latency for value in seen):
            failures.append("hit latency on release %s is %s, not %d" % (release, " ".join(seen) or "not reported", folders.hit_latency))

    complete = [result for result in results if not result["errors"]]
    total = sum(result["cycles"] for result in complete)
    equal = [result["run"] for result in complete if result["equal"]]
    print("bench traces equal in every cycle in %d of %d runs: %s" % (len(equal), len(results), " ".join(equal)))
    for result in complete:
        if not result["equal"]:
            print("  %s first differs at %s" % (result["run"], result.get("first")))

    harness = sum(result["harness"] for result in complete)
    print("release 1.2 replayed as logged gives its own trace, every port, in %d of %d cycles" % (harness, total))
    for result in complete:
        if result["harness"] != result["cycles"]:
            failures.append("%s: release 1.2 replayed differs from its bench trace in %d cycles"
                            % (result["run"], result["cycles"] - result["harness"]))

    kinds = Counter(stretch["kind"] for result in complete for stretch in result["stretches"])
    later = sum(count for kind, count in kinds.items() if kind.startswith("later"))
    print("release 1.3 replayed as logged: outputs differ in %d stretches" % sum(kinds.values()))
    plurals = (("AR", "AR"), ("AW and W", "AW and W"), ("lookup response", "lookup responses"),
               ("rise of both readies", "rises of both readies"))
    print("  %d begin with an event one cycle later: %s" % (later, ", ".join(
        "%d %s" % (kinds["later: " + label], plural) for label, plural in plurals)))
    print("  %d begin with a register read that shows the level before the last B: %s" % (
        sum(count for kind, count in kinds.items() if kind.startswith("read")),
        ", ".join("%d %s" % (kinds["read: " + name], name) for name in ("STATUS", "POISON", "WRITE_ERRORS"))))
    print("  %d begin with or follow a read that a move reordered: %d begin with it, %d follow an earlier one" % (
        kinds["reordered: at its start"] + kinds["reordered: earlier"], kinds["reordered: at its start"], kinds["reordered: earlier"]))
    print("  %d unexplained" % kinds["unexplained"])
    for result in complete:
        counts = Counter(stretch["kind"] for stretch in result["stretches"])
        print("  %-44s %4d stretches, %s" % (result["run"], len(result["stretches"]),
                                             ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items())) or "none"))
        for stretch in result["stretches"][:folders.list] + [s for s in result["stretches"] if s["kind"] == "unexplained"]:
            print("    %s: cycles %d to %d (%d differ), later by %s, %s cycles after the B; first %s; all %s"
                  % (stretch["kind"], stretch["start"], stretch["end"], stretch["cycles"], stretch["shift"],
                     stretch["after_b"], " ".join(sorted(stretch["first"])), " ".join(sorted(stretch["ports"]))))

    delayed = sum(result["delayed"] for result in complete)
    print("release 1.2 with B one cycle later gives the outputs of release 1.3 in %d of %d cycles" % (delayed, total))
    for result in complete:
        if result["delayed"] != result["cycles"]:
            failures.append("%s: release 1.2 with B one cycle later differs from release 1.3 in %d cycles"
                            % (result["run"], result["cycles"] - result["delayed"]))

    for failure in failures:
        print("FAIL %s" % failure)
    print("PORT TRACE %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
