#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_edge_energy.py   energy of a clock gate's passed edge, by gate
# ------------------------------------------------------------------------------
import argparse
import collections
import fnmatch
import os
import re
import sys

ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
TRACE_COLUMNS = ["kind", "root", "domain", "level", "instance", "cell", "pin", "driver",
                 "net", "sinks", "clock_pins", "pin_cap_pf"]


class EdgeError(Exception):
    pass


def fail(message):
    raise EdgeError(message)


def open_input(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return open(path)


def read_instances(path):
    instances = {}
    with open_input(path, "instance table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instance table {path} does not have the columns of the power check")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                instances[fields[0]] = tuple(float(value) for value in fields[2:6])
            except (IndexError, ValueError):
                fail(f"instance table {path} line {number} does not parse")
    return instances


def read_trace(path):
    with open_input(path, "clock network trace") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end" or lines[0].split("\t") != TRACE_COLUMNS:
        fail(f"clock network trace {path} is cut short or has other columns")
    return [dict(zip(TRACE_COLUMNS, line.split("\t"))) for line in lines[1:-1]]


def read_activity(path, wanted):
    activity = {}
    with open_input(path, "activity") as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"activity {path} line {number} does not parse")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                activity[name] = float(match.group(2))
    return activity


def energies(run, network, pattern):
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    trace = read_trace(os.path.join(network, "clock_network.tsv"))

    gates = {record["instance"]: record for record in trace if record["kind"] == "gate"
             and fnmatch.fnmatchcase(record["instance"], pattern)}
    if not gates:
        fail(f"no clock gate of the trace matches {pattern}")
    members = collections.defaultdict(lambda: {"flip-flops": [], "tree": []})
    for record in trace:
        if record["domain"] in gates:
            if record["kind"] == "register":
                members[record["domain"]]["flip-flops"].append(record["instance"])
            elif record["kind"] in ("buffer", "inverter"):
                members[record["domain"]]["tree"].append(record["instance"])

    # The gated clock leaves on GCLK of the kit's gate cell.
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"), {f"{gate}.GCLK" for gate in gates})
    rows = []
    for gate in sorted(gates):
        if f"{gate}.GCLK" not in activity:
            fail(f"activity has no toggle rate of {gate}.GCLK")
        edges = activity[f"{gate}.GCLK"] / 2
        parts = {}
        for label in ("flip-flops", "tree"):
            names = members[gate][label]
            missing = [name for name in names if name not in instances]
            if missing:
                fail(f"{missing[0]} of the trace is not in the instance table")
            parts[label] = sum(instances[name][0] + instances[name][1] for name in names)
        if gate not in instances:
            fail(f"gate {gate} is not in the instance table")
        # The gate's internal power follows its free-running clock input, so
        # only the switching of its gated output is counted against the edges.
        parts["gate output"] = instances[gate][1]
        dynamic = sum(parts.values())
        rows.append((gate, len(members[gate]["flip-flops"]), len(members[gate]["tree"]), edges, parts, dynamic))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Energy of each passed edge of clock gates of a sign-off run.")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--network", required=True, help="folder of clock_network.tsv of that run")
    parser.add_argument("--gates", default="*", help="instance pattern of the gates (default every gate)")
    args = parser.parse_args()
    try:
        rows = energies(args.run, args.network, args.gates)
    except EdgeError as error:
        print(f"gate_edge_energy: FAIL {error}", file=sys.stderr)
        return 1

    print(f"Energy of a passed edge in {os.path.normpath(args.run)}, internal and switching power without "
          f"leakage over the gated edges")
    print()
    print("  gate                                                    flip-flops  tree cells  edges/us  "
          "flip-flops mW  tree mW  gate output mW  pJ an edge")
    for gate, flops, tree, edges, parts, dynamic in rows:
        energy = f"{dynamic / edges * 1e12:10.2f}" if edges > 0 else "         -"
        print(f"  {gate:<54}  {flops:>10}  {tree:>10}  {edges * 1e-6:>8.3f}  {parts['flip-flops'] * 1e3:>13.4f}  "
              f"{parts['tree'] * 1e3:>7.4f}  {parts['gate output'] * 1e3:>14.4f}  {energy}")
    active = [(edges, dynamic) for _, _, _, edges, _, dynamic in rows if edges > 0]
    if active:
        print()
        print(f"  all {len(rows)} gates: {sum(edges for edges, _ in active) * 1e-6:.3f} edges/us, "
              f"{sum(dynamic for _, dynamic in active) / sum(edges for edges, _ in active) * 1e12:.2f} pJ an edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
