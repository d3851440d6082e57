#!/usr/bin/env python3
# ==============================================================================
# stage_balance.py : worst setup slack of each datapath stage
# ==============================================================================
"""Group the endpoints of a setup timing report by the pipeline stage of their
register, print the worst slack of each butterfly and multiplier stage, and
fail if a stage has no endpoint or the worst slacks spread over the limit."""

import argparse
import os
import re
import sys

# Stages by the register that ends them, with the cycle in which it launches
STAGES = [
    ("bf_s1", 5),
    ("bf_s2", 6),
    ("bf_s3", 7),
    ("mul_s1", 8),
    ("mul_s2", 9),
    ("mul_s3", 10),
]

# 15% of the 6.667 ns radar clock period
SPREAD_LIMIT_NS = 1.0

# One endpoint line of 'report_checks -format end', a plain 'endpoint slack',
# or a setup line of sign-off's timing facts (slack, max, setup, flag, slack,
# endpoint, startpoint, separated by tabs)
END_LINE = re.compile(r"^(\S+)\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)")
PLAIN_LINE = re.compile(r"^(\S+)\s+(-?[\d.]+)\s*$")
FACT_LINE = re.compile(r"^slack\tmax\tsetup\t\d+\t(-?[\d.]+)\t(\S+)\t")

# Only the data input of a register ends a stage; resets and scan pins do not.
DATA_PINS = {"D"}


def stage_of(register):
    """The stage named by the leaf of a hierarchical register name."""
    leaf = re.split(r"[./](?![^\[]*\])", register)[-1]
    for stage, _ in STAGES:
        if leaf.startswith(stage + "_"):
            return stage
    return None


def read_endpoints(path):
    endpoints = {}
    for line in open(path):
        fact = FACT_LINE.match(line)
        line = line.strip().replace("\\", "")
        match = END_LINE.match(line) or PLAIN_LINE.match(line)
        if fact:
            endpoint, slack = fact.group(2), float(fact.group(1))
        elif match:
            endpoint, slack = match.group(1), float(match.group(2))
        else:
            continue
        register, _, pin = endpoint.rpartition("/")
        if not register:
            register, pin = endpoint, "D"
        if pin not in DATA_PINS:
            continue
        if endpoint not in endpoints or slack < endpoints[endpoint][1]:
            endpoints[endpoint] = (register, slack)
    return endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup report with the worst slack of each endpoint")
    parser.add_argument("--limit", type=float, default=SPREAD_LIMIT_NS, help="largest spread of worst slacks in ns")
    parser.add_argument("--exclude", default=None,
                        help="regular expression of registers left out, such as a unit that reuses the stage names")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        print(f"stage_balance: FAIL report {args.report} is missing")
        print("stage_balance: FAIL")
        return 1

    exclude = re.compile(args.exclude) if args.exclude else None
    worst = {}
    counts = {stage: 0 for stage, _ in STAGES}
    for endpoint, (register, slack) in read_endpoints(args.report).items():
        if exclude and exclude.search(register):
            continue
        stage = stage_of(register)
        if stage is None:
            continue
        counts[stage] += 1
        if stage not in worst or slack < worst[stage][0]:
            worst[stage] = (slack, endpoint)

    failures = []
    print(f"{'stage':<8} {'launch':>6} {'ends':>6} {'worst_ns':>9}  endpoint")
    for stage, launch in STAGES:
        if stage in worst:
            slack, endpoint = worst[stage]
            print(f"{stage:<8} {launch:>6} {counts[stage]:>6} {slack:>9.3f}  {endpoint}")
        else:
            print(f"{stage:<8} {launch:>6} {0:>6} {'-':>9}")
            failures.append(f"stage {stage} has no endpoint in {args.report}")

    if worst:
        slacks = [slack for slack, _ in worst.values()]
        spread = max(slacks) - min(slacks)
        print(f"spread {spread:.3f} ns, limit {args.limit:.3f} ns")
        if spread > args.limit:
            low = min(worst, key=lambda stage: worst[stage][0])
            high = max(worst, key=lambda stage: worst[stage][0])
            failures.append(f"worst slacks spread {spread:.3f} ns, over {args.limit:.3f} ns "
                            f"({low} {worst[low][0]:.3f} ns against {high} {worst[high][0]:.3f} ns)")

    for failure in failures:
        print(f"stage_balance: FAIL {failure}")
    print(f"stage_balance: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
