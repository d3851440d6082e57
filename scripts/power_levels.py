#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_levels.py   energy of a window by class and unit at two levels
# ------------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

CLASSES = ["clock_tree_w", "SRAM_w", "registers_w", "logic_w"]
CLASS_NAMES = {"clock_tree_w": "clock tree and gates", "SRAM_w": "SRAM macros",
               "registers_w": "flip-flops", "logic_w": "combinational logic"}

# Largest share of the run's power by which the unit table may differ from it
TOLERANCE = 0.001

# Largest difference in ns between an edge of the power window and the TLAST
# event of the workload log that it stands on
EVENT_MATCH_NS = 0.0005

EVENT_LINE = re.compile(r"^EVENT (\w+) (\d+) ([0-9.]+) ns(?: edge (\d+))?$")
RUN_WINDOW = re.compile(r"\+so_from_ns=([0-9.]+) \+so_to_ns=([0-9.]+)")


class LevelError(Exception):
    pass


def fail(message):
    raise LevelError(message)


# ------------------------------------------------------------------------------
# Cycles a window in the power window
# ------------------------------------------------------------------------------
def run_window(run):
    path = os.path.join(run, "activity", "run.log.cmd")
    if not os.path.isfile(path):
        fail(f"activity command {path} is missing")
    match = RUN_WINDOW.search(open(path).read())
    if not match:
        fail(f"activity command {path} gives no power window")
    return float(match.group(1)), float(match.group(2))


def read_tlasts(path):
    if not os.path.isfile(path):
        fail(f"workload log {path} is missing")
    lines = open(path).read().splitlines()
    if "BENCH PASS" not in lines:
        fail(f"workload log {path} has no BENCH PASS")
    tlasts = []
    for line in lines:
        if not line.startswith("EVENT"):
            continue
        match = EVENT_LINE.match(line)
        if not match:
            fail(f"workload log {path} has an unparsed event line '{line}'")
        name, number, time, edge = match.groups()
        if name != "tlast":
            continue
        if int(number) != len(tlasts) + 1 or edge is None:
            fail(f"workload log {path}: TLAST {number} is out of order or has no edge")
        tlasts.append((float(time), int(edge)))
    return tlasts


# The output windows of a stream leave in pairs at two spacings, so the
# cycles of a window are taken over the longest even number of TLAST
# intervals in the power window, and every pair of intervals must span the
# same cycles.
def window_cycles(run, events_path):
    start_ns, end_ns = run_window(run)
    tlasts = read_tlasts(events_path)

    def number_at(time_ns, edge_name):
        for number, (time, _) in enumerate(tlasts, start=1):
            if abs(time - time_ns) <= EVENT_MATCH_NS:
                return number
        fail(f"the power window of {run} {edge_name}s at {time_ns:.3f} ns, where {events_path} has no TLAST")

    first, last = number_at(start_ns, "start"), number_at(end_ns, "end")
    intervals = (last - first) // 2 * 2
    if intervals < 2:
        fail(f"the power window of {run} holds TLAST {first} to {last}, fewer than two intervals")
    edges = [edge for _, edge in tlasts[first - 1:first + intervals]]
    pairs = sorted({edges[index + 2] - edges[index] for index in range(0, intervals, 2)})
    if len(pairs) != 1:
        fail(f"the power window of {run} is not steady: pairs of TLAST intervals in {events_path} "
             f"span {', '.join(str(pair) for pair in pairs)} cycles")
    return {"cycles": pairs[0] / 2, "first": first, "last": first + intervals, "window_last": last,
            "intervals": intervals, "edges": (edges[0], edges[-1]),
            "window_cycles": tlasts[last - 1][1] - tlasts[first - 1][1]}


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def read_level(run, units_path, events_path):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"report {report_path} is missing")
    with open(report_path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"report {report_path} does not parse: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "bench_window_cycles", "period_ns", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"report {report_path} has no figure {key}")
    if not os.path.isfile(units_path):
        fail(f"unit table {units_path} is missing")
    units = {}
    with open(units_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0] != "unit" or sorted(header[1:]) != sorted(CLASSES):
            fail(f"unit table {units_path} does not have the columns unit {' '.join(CLASSES)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unit table {units_path} line {number} has {len(fields)} fields, not {len(header)}")
            try:
                units[fields[0]] = {name: float(value) for name, value in zip(header[1:], fields[1:])}
            except ValueError:
                fail(f"unit table {units_path} line {number} has a figure that is not a number")
    total = sum(sum(classes.values()) for classes in units.values())
    power = figures["power_mw"] * 1e-3
    if abs(total - power) > TOLERANCE * power:
        fail(f"unit table {units_path} adds up to {total * 1e3:.3f} mW, the run gives {power * 1e3:.3f} mW")
    steady = window_cycles(run, events_path)
    window = steady["cycles"] * figures["period_ns"] * 1e-9
    return {"name": report.get("name", os.path.basename(os.path.normpath(run))), "units": units, "power": power,
            "window": window, "cycles": steady["cycles"], "steady": steady,
            "bench_cycles": figures["bench_window_cycles"], "leakage": figures["leakage_power_mw"] * 1e-3}


def table(title, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = [title, ""]
    for row in [headers, ["-" * width for width in widths]] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    lines.append("")
    return lines


def cycles_line(data):
    steady = data["steady"]
    return (f"  {data['label']}: {steady['cycles']:g} cycles a window ({data['window'] * 1e9:.1f} ns), "
            f"TLAST {steady['first']} to {steady['last']} at edges {steady['edges'][0]} to {steady['edges'][1]}, "
            f"{steady['intervals']} intervals of the power window's TLAST {steady['first']} to "
            f"{steady['window_last']} ({steady['window_cycles']} cycles); the bench gives {data['bench_cycles']:g}")


def compare(base, level):
    def nj(power, data):
        return power * data["window"] * 1e9

    def row(label, power_base, power_level):
        energy_base, energy_level = nj(power_base, base), nj(power_level, level)
        ratio = f"{energy_level / energy_base:.2f}" if energy_base > 0 else "-"
        return [label, f"{power_base * 1e3:.3f}", f"{power_level * 1e3:.3f}", f"{energy_base:.2f}",
                f"{energy_level:.2f}", f"{energy_level - energy_base:+.2f}", ratio]

    headers = ["", f"{base['label']} mW", f"{level['label']} mW", f"{base['label']} nJ", f"{level['label']} nJ",
               "difference nJ", "ratio"]
    lines = ["Energy of a window, the power in sustained operation times the cycles of a window in the power window",
             "", cycles_line(base), cycles_line(level), ""]

    rows = []
    for name in CLASSES:
        rows.append(row(CLASS_NAMES[name], sum(unit[name] for unit in base["units"].values()),
                        sum(unit[name] for unit in level["units"].values())))
    rows.append(row("leakage, in the classes above", base["leakage"], level["leakage"]))
    rows.append(row("all", base["power"], level["power"]))
    lines += table("By class", headers, rows)

    rows = []
    names = [name for name in base["units"] if name != "clock tree"]
    names += [name for name in level["units"] if name not in base["units"] and name != "clock tree"]
    for name in names:
        empty = dict.fromkeys(CLASSES, 0.0)
        rows.append(row(name, sum(base["units"].get(name, empty).values()),
                        sum(level["units"].get(name, empty).values())))
    rows.append(row("clock tree and gates", sum(base["units"]["clock tree"].values()),
                    sum(level["units"]["clock tree"].values())))
    rows.append(row("all", base["power"], level["power"]))
    lines += table("By unit (flip-flops, logic and SRAMs)", headers, rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Energy of a window by class and unit of two runs.")
    parser.add_argument("--base", nargs=2, required=True, metavar=("RUN", "UNITS"),
                        help="sign-off folder and unit table of the reference run")
    parser.add_argument("--level", nargs=2, required=True, metavar=("RUN", "UNITS"),
                        help="sign-off folder and unit table of the run compared")
    parser.add_argument("--base-events", required=True, metavar="LOG",
                        help="workload log with the TLAST events of the reference run's power window")
    parser.add_argument("--level-events", required=True, metavar="LOG",
                        help="workload log with the TLAST events of the compared run's power window")
    parser.add_argument("--names", nargs=2, metavar=("BASE", "LEVEL"),
                        help="column names, needed where both runs are of one level")
    parser.add_argument("--out", help="report file (default standard output)")
    args = parser.parse_args()
    try:
        base = read_level(*args.base, args.base_events)
        level = read_level(*args.level, args.level_events)
        if args.names:
            base["label"], level["label"] = args.names
        elif base["name"] == level["name"]:
            fail(f"both runs are of {base['name']}: give --names")
        else:
            base["label"], level["label"] = base["name"], level["name"]
        text = compare(base, level)
    except LevelError as error:
        print(f"power_levels: FAIL {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
        print(f"power_levels: PASS, report in {args.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
