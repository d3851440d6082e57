#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_report.py   power report of a flow stage
# ------------------------------------------------------------------
import argparse
import json
import re
import sys
import tomllib

MIN_ANNOTATED_PCT = 95.0
GROUPS = [("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"),
          ("macro", "Macro"), ("pad", "Pad"), ("total", "Total")]
KINDS = ["internal", "switching", "leakage", "total"]
SOURCE = re.compile(r"^(\w+)\s+(\d+)$")


def fail(message):
    print(f"power report FAIL: {message}")
    sys.exit(1)


def read_power(path):
    try:
        power = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    groups = {}
    for name, key in GROUPS:
        groups[name] = {}
        for kind in KINDS:
            try:
                groups[name][kind] = float(power[key][kind]) * 1e3
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: no {kind} power of group {key}")
    unknown = set(power) - {key for _, key in GROUPS}
    if unknown:
        fail(f"{path}: unknown group {sorted(unknown)[0]}")
    total = sum(groups[name]["total"] for name, _ in GROUPS[:-1])
    if abs(total - groups["total"]["total"]) > 1e-3 * max(total, 1e-6):
        fail(f"{path}: the groups add up to {total:.3f} mW, the total is {groups['total']['total']:.3f} mW")
    return groups


def read_annotation(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sources = {}
    for line in lines:
        if not line.strip():
            continue
        match = SOURCE.match(line.strip())
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        sources[match.group(1)] = int(match.group(2))
    if "unannotated" not in sources:
        fail(f"{path}: no count of unannotated pins")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the power window")
    parser.add_argument("--parasitics", required=True, help="where the wire parasitics come from")
    parser.add_argument("power", help="report_power in JSON")
    parser.add_argument("annotation", help="report_activity_annotation")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        window = tomllib.load(open(args.config, "rb"))["power"]
        start, end = float(window["from_ns"]), float(window["to_ns"])
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no power window in {args.config}: {error}")
    groups = read_power(args.power)
    sources = read_annotation(args.annotation)

    pins = sum(sources.values())
    annotated = pins - sources["unannotated"]
    annotated_pct = 100.0 * annotated / pins if pins else 0.0
    by_source = ", ".join(f"{name} {count}" for name, count in sources.items() if name != "unannotated")

    lines = [
        f"Power of stage {args.stage} at the typical corner, with parasitics {args.parasitics},",
        f"in the workload window {start:.3f} to {end:.3f} ns.",
        "",
        f"{'group':<15} {'internal_mw':>12} {'switching_mw':>13} {'leakage_mw':>11} {'total_mw':>10}",
    ]
    for name, _ in GROUPS:
        values = groups[name]
        lines.append(f"{name:<15} {values['internal']:>12.3f} {values['switching']:>13.3f} "
                     f"{values['leakage']:>11.3f} {values['total']:>10.3f}")
    lines += ["", f"annotated pins  {annotated} of {pins} ({annotated_pct:.2f}%): {by_source or 'none'}"]
    if annotated_pct < MIN_ANNOTATED_PCT:
        lines.append(f"FAIL: {annotated_pct:.2f}% of the pins annotated, under {MIN_ANNOTATED_PCT:.0f}%")
    else:
        lines.append(f"power {args.stage} total_mw {groups['total']['total']:.3f} "
                     f"clock_mw {groups['clock']['total']:.3f} sequential_mw {groups['sequential']['total']:.3f} "
                     f"combinational_mw {groups['combinational']['total']:.3f} "
                     f"macro_mw {groups['macro']['total']:.3f} annotated_pct {annotated_pct:.2f}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(lines[-1])
    if annotated_pct < MIN_ANNOTATED_PCT:
        sys.exit(1)


if __name__ == "__main__":
    main()
