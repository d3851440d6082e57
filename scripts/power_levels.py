#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_levels.py   energy of a window by class and unit at two levels
# ------------------------------------------------------------------------------
import argparse
import json
import os
import sys

CLASSES = ["clock_tree_w", "SRAM_w", "registers_w", "logic_w"]
CLASS_NAMES = {"clock_tree_w": "clock tree and gates", "SRAM_w": "SRAM macros",
               "registers_w": "flip-flops", "logic_w": "combinational logic"}

# Largest share of the run's power by which the unit table may differ from it
TOLERANCE = 0.001


class LevelError(Exception):
    pass


def fail(message):
    raise LevelError(message)


def read_level(run, units_path):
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
    window = figures["bench_window_cycles"] * figures["period_ns"] * 1e-9
    return {"name": report.get("name", os.path.basename(os.path.normpath(run))), "units": units, "power": power,
            "window": window, "cycles": figures["bench_window_cycles"],
            "leakage": figures["leakage_power_mw"] * 1e-3}


def table(title, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = [title, ""]
    for row in [headers, ["-" * width for width in widths]] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    lines.append("")
    return lines


def compare(base, level):
    def nj(power, data):
        return power * data["window"] * 1e9

    def row(label, power_base, power_level):
        energy_base, energy_level = nj(power_base, base), nj(power_level, level)
        ratio = f"{energy_level / energy_base:.2f}" if energy_base > 0 else "-"
        return [label, f"{power_base * 1e3:.3f}", f"{power_level * 1e3:.3f}", f"{energy_base:.2f}",
                f"{energy_level:.2f}", f"{energy_level - energy_base:+.2f}", ratio]

    headers = ["", f"{base['name']} mW", f"{level['name']} mW", f"{base['name']} nJ", f"{level['name']} nJ",
               "difference nJ", "ratio"]
    lines = [f"Energy of a window: {base['name']} {base['cycles']:.0f} cycles ({base['window'] * 1e9:.1f} ns), "
             f"{level['name']} {level['cycles']:.0f} cycles ({level['window'] * 1e9:.1f} ns), power in sustained "
             f"operation times the window", ""]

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
    parser = argparse.ArgumentParser(description="Energy of a window by class and unit at two levels.")
    parser.add_argument("--base", nargs=2, required=True, metavar=("RUN", "UNITS"),
                        help="sign-off folder and unit table of the reference level")
    parser.add_argument("--level", nargs=2, required=True, metavar=("RUN", "UNITS"),
                        help="sign-off folder and unit table of the level compared")
    parser.add_argument("--out", help="report file (default standard output)")
    args = parser.parse_args()
    try:
        text = compare(read_level(*args.base), read_level(*args.level))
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
