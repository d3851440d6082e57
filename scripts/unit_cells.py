#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : cells and area by unit of a hierarchical netlist
# ==============================================================================
"""Count the standard cells and their area under each unit of the top module
of a netlist that keeps its hierarchy, with the SRAMs apart. A unit is an
instance of the top, its generate indices folded together, so the four
output multipliers of g_lane[0] to g_lane[3] make one row."""

import argparse
import collections
import os
import re
import sys

MACRO_PREFIX = "RM_IHPSG13_"

MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", re.M)


def fail(message):
    print(f"unit_cells: FAIL {message}")
    sys.exit(1)


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
    return areas


def read_modules(path):
    """Instances of each module as (master, name) pairs."""
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        end = text.find("\nendmodule", match.end())
        if end < 0:
            fail(f"{path}: module {match.group(1)} has no endmodule")
        body = text[match.end():end]
        modules[match.group(1)] = [(master, name.lstrip("\\"))
                                   for master, name in INSTANCE.findall(body)
                                   if master not in ("input", "output", "inout", "wire", "assign")]
    if not modules:
        fail(f"{path}: no module")
    return modules


def unit_of(name):
    """First level of a cell name, with the child of a generate block."""
    parts = name.split(".")
    unit = []
    for part in parts[:-1]:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit) if unit else "(top level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist that keeps the hierarchy")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell and macro sizes")
    parser.add_argument("--out", help="report file (default standard output)")
    args = parser.parse_args()

    lefs = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
        os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
    ]
    areas = read_lef_areas(lefs)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"{args.netlist}: no module {args.top}")

    # Cells, area and SRAMs under each module, its submodules included
    totals = {}

    def total(module, path):
        if module in totals:
            return totals[module]
        if module in path:
            fail(f"module {module} instantiates itself")
        counts = collections.Counter()
        for master, name in modules[module]:
            if master in modules:
                for key, value in total(master, path + [module]).items():
                    counts[key] += value
            elif master not in areas:
                fail(f"module {module}: {name} is of {master}, which is neither a module nor a LEF cell")
            elif master.startswith(MACRO_PREFIX):
                counts["srams"] += 1
                counts["sram_area"] += areas[master]
            else:
                counts["cells"] += 1
                counts["area"] += areas[master]
        totals[module] = counts
        return counts

    units = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    for master, name in modules[args.top]:
        unit = re.sub(r"\[\d+\]", "[*]", name if master in modules else unit_of(name))
        if master in modules:
            instances[unit] += 1
            counts = total(master, [])
        elif master not in areas:
            fail(f"module {args.top}: {name} is of {master}, which is neither a module nor a LEF cell")
        elif master.startswith(MACRO_PREFIX):
            counts = {"srams": 1, "sram_area": areas[master]}
        else:
            counts = {"cells": 1, "area": areas[master]}
        for key, value in counts.items():
            units[unit][key] += value

    cells = sum(unit["cells"] for unit in units.values())
    area = sum(unit["area"] for unit in units.values())
    lines = [f"{'unit':<32} {'instances':>9} {'cells':>8} {'area_um2':>12} {'share':>7}"]
    for unit, counts in sorted(units.items(), key=lambda item: (-item[1]["area"], item[0])):
        if not counts["cells"]:
            continue
        lines.append(f"{unit:<32} {instances[unit] or '':>9} {counts['cells']:>8,} {counts['area']:>12,.0f} "
                     f"{100 * counts['area'] / area:>6.1f}%")
    lines.append(f"{'standard cells':<32} {'':>9} {cells:>8,} {area:>12,.0f} {100.0:>6.1f}%")
    srams = sum(unit["srams"] for unit in units.values())
    sram_area = sum(unit["sram_area"] for unit in units.values())
    lines.append(f"{'SRAMs':<32} {'':>9} {srams:>8,} {sram_area:>12,.0f}")

    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
