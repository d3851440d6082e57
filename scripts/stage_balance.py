#!/usr/bin/env python3
# ==============================================================================
# stage_balance.py : worst setup slack of each datapath stage
# ==============================================================================
"""Group the endpoints of a setup timing report by the pipeline stage of their
register, print the worst slack of each butterfly and multiplier stage, and
fail if a stage has no endpoint, a butterfly or output multiplier register
ends no stage, or the worst slacks spread over the limit."""

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Stages by level
# ------------------------------------------------------------------------------
# Each stage is named by the registers that end it, within its unit and any
# generate blocks there, with the cycle in which they launch. At four lanes
# the odd half launches a cycle after the even half, and bf_s2 launches once
# for both halves and is held for two cycles.
BUTTERFLY = r"u_butterfly\.(?:g_\w+\[\d+\]\.)*"
MULTIPLIER = r"g_lane\[\d+\]\.u_out_mult\.(?:g_\w+\[\d+\]\.)*"

LEVELS = {
    "czt_engine": [
        ("bf_s1",  "5",     BUTTERFLY + "bf_s1_"),
        ("bf_s2",  "6",     BUTTERFLY + "bf_s2_"),
        ("bf_s3",  "7",     BUTTERFLY + "bf_s3_"),
        ("mul_s1", "8",     MULTIPLIER + "mul_s1_"),
        ("mul_s2", "9",     MULTIPLIER + "mul_s2_"),
        ("mul_s3", "10",    MULTIPLIER + "mul_s3_"),
    ],
    "czt_engine_l4": [
        ("bf_s1",  "5/6",   BUTTERFLY + "bf_s1_"),
        ("bf_s2",  "7",     BUTTERFLY + "bf_s2_"),
        ("bf_s3",  "8/9",   BUTTERFLY + "bf_s3_"),
        ("mul_s1", "9/10",  MULTIPLIER + "mul_s1_"),
        ("mul_s2", "10/11", MULTIPLIER + "mul_s2_"),
        ("mul_s3", "11/12", MULTIPLIER + "mul_s3_"),
    ],
}

# Every register of these units must end one of the stages. The
# premultiplier reuses the multiplier and its register names, but is a unit
# of its own outside the set, as are the crossbars.
STAGE_UNITS = re.compile(rf"^(?:{BUTTERFLY}|{MULTIPLIER})")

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


def flat_name(register):
    """A hierarchical register name with dots between its levels."""
    return re.sub(r"/(?![^\[]*\])", ".", register)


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
            endpoints[endpoint] = (flat_name(register), slack)
    return endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup report with the worst slack of each endpoint")
    parser.add_argument("--level", choices=sorted(LEVELS), default="czt_engine",
                        help="level whose stages the report holds (default czt_engine)")
    parser.add_argument("--limit", type=float, default=SPREAD_LIMIT_NS, help="largest spread of worst slacks in ns")
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        print(f"stage_balance: FAIL report {args.report} is missing")
        print("stage_balance: FAIL")
        return 1

    stages = [(stage, launch, re.compile("^" + pattern)) for stage, launch, pattern in LEVELS[args.level]]
    worst = {}
    counts = {stage: 0 for stage, _, _ in stages}
    outside = []
    for endpoint, (register, slack) in sorted(read_endpoints(args.report).items()):
        stage = next((stage for stage, _, pattern in stages if pattern.match(register)), None)
        if stage is None:
            if STAGE_UNITS.match(register):
                outside.append(register)
            continue
        counts[stage] += 1
        if stage not in worst or slack < worst[stage][0]:
            worst[stage] = (slack, endpoint)

    failures = []
    print(f"level {args.level}")
    print(f"{'stage':<8} {'launch':>6} {'ends':>6} {'worst_ns':>9}  endpoint")
    for stage, launch, _ in stages:
        if stage in worst:
            slack, endpoint = worst[stage]
            print(f"{stage:<8} {launch:>6} {counts[stage]:>6} {slack:>9.3f}  {endpoint}")
        else:
            print(f"{stage:<8} {launch:>6} {0:>6} {'-':>9}")
            failures.append(f"stage {stage} has no endpoint in {args.report}")

    if outside:
        failures.append(f"{len(outside)} butterfly and output multiplier registers end no named stage, "
                        f"such as {outside[0]}")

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
