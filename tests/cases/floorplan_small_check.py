#!/usr/bin/env python3
# ==============================================================================
# floorplan_small_check.py : outline of a synthesis too small for 3:1
# ==============================================================================
"""Hold a floorplan DEF to the outline rule for a small synthesis: the core
is at the least width with its aspect above 3:1, and either at the target
utilization or at the least height with the utilization under it. With the
power grid stage's DEF, the west pins must lie in their stretch between the
upper west kernel bank and the north row. Exit non-zero with a message per
miss."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_floorplan import (KERNEL_MASTER, WORK_MASTER, Def, least_outline, placed_box,  # noqa: E402
                             port_regex, read_lef_sizes, read_settings)

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", re.M)


def west_pins(settings, sizes, grid, failures):
    """Span that the west pins take and the stretch that the banks leave them."""
    value = lambda name: float(settings[name])
    clear = value("macro_halo") + value("io_channel_margin")
    boxes = {}
    for component in grid.components:
        for key, pattern in (("kernel", r"kernel_bank\D*?0"), ("north", r"work_bank\D*?1")):
            if component["master"] in (WORK_MASTER, KERNEL_MASTER) and re.search(pattern, component["name"]):
                if component["x"] is None:
                    failures.append(f"pins: {component['name']} is not placed")
                    return None
                boxes[key] = placed_box(component, sizes)
    if len(boxes) != 2:
        failures.append("pins: kernel bank K0 or working bank B1 not found in the power grid DEF")
        return None
    low, high = boxes["kernel"][3] + clear, boxes["north"][1] - clear

    regex = port_regex(settings["west_ports"])
    pins = [pin for pin in grid.pins if regex.match(pin["name"])]
    if not pins:
        failures.append("pins: no west pins in the power grid DEF")
        return None
    outside = [pin["name"] for pin in pins
               if pin["x"] is None or abs(pin["x"] - grid.die[0]) > 1.0 or not low - 0.001 <= pin["y"] <= high + 0.001]
    if outside:
        failures.append(f"pins: {len(outside)} of {len(pins)} west pins lie outside the stretch from y {low:.2f} "
                        f"to {high:.2f} um, such as {outside[0]}")
    ys = sorted(pin["y"] for pin in pins if pin["y"] is not None)
    return len(pins), ys[-1] - ys[0], high - low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="DEF written by the floorplan stage")
    parser.add_argument("--pdn", help="DEF written by the power grid stage of the same run")
    parser.add_argument("--sized", help="the floorplan stage's spare cluster count, where it gives one")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell and macro sizes")
    args = parser.parse_args()

    lefs = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{WORK_MASTER}.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{KERNEL_MASTER}.lef"),
    ]
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(lefs)
    floorplan = Def(args.floorplan)
    value = lambda name: float(settings[name])
    row_height = value("row_height")
    failures = []

    # Core from the rows
    rows = [(int(x) / floorplan.units, int(y) / floorplan.units, int(count), int(step) / floorplan.units)
            for x, y, count, step in ROW.findall(floorplan.text)]
    if not rows:
        sys.exit(f"{args.floorplan}: no rows")
    if len({(row[0], row[2], row[3]) for row in rows}) != 1:
        failures.append("rows: not all rows start at one x with one length")
    core_x0, core_y0 = rows[0][0], min(row[1] for row in rows)
    width = rows[0][2] * rows[0][3]
    height = len(rows) * row_height
    if abs(max(row[1] for row in rows) + row_height - core_y0 - height) > 0.001:
        failures.append("rows: the rows leave gaps in the core")
    die = floorplan.die
    expected_die = [core_x0 - value("core_margin_x"), core_y0 - value("core_margin_y"),
                    core_x0 + width + value("core_margin_x"), core_y0 + height + value("core_margin_y")]
    if any(abs(a - b) > 0.001 for a, b in zip(die, expected_die)):
        failures.append(f"die: {die} is not the core with its margins, {expected_die}")

    # Least width and height
    least, reason = least_outline(settings, sizes, floorplan)
    if least is None:
        sys.exit(f"{args.floorplan}: {reason}")
    least_width, least_height = least
    if abs(width - least_width) > 0.001:
        failures.append(f"width: core {width:.2f} um, the least width is {least_width:.2f} um")
    at_least_height = abs(height - least_height) < 0.001
    if height < least_height - 0.001:
        failures.append(f"height: core {height:.2f} um, the least height is {least_height:.2f} um")

    # Aspect
    aspect = width / height
    if aspect <= value("core_aspect"):
        failures.append(f"aspect: {aspect:.3f}, not above {value('core_aspect'):.0f}:1")

    # Utilization with scan flip-flops, spare clusters and macros
    twins = dict(zip(settings["scan_twins"][0::2], settings["scan_twins"][1::2]))
    cell_area = macro_area = 0.0
    macros = 0
    for component in floorplan.components:
        master = component["master"]
        if master in (WORK_MASTER, KERNEL_MASTER):
            macros += 1
            macro_area += sizes[master][0] * sizes[master][1]
            continue
        master = twins.get(master, master)
        if master not in sizes:
            sys.exit(f"{args.floorplan}: no LEF size for {master}")
        cell_area += sizes[master][0] * sizes[master][1]
    cluster = [sizes[master] for master in (settings["spare_flop_row"] + settings["spare_gate_row"])[1::2]]
    cluster_area = sum(w * h for w, h in cluster)
    core_area = width * height
    clusters = round(core_area / (value("spare_pitch_x") * value("spare_pitch_y"))) + macros
    if args.sized:
        # The level counts the clusters by a trial of the spares stage.
        clusters = int(re.search(r"^spare_clusters (\d+)$", open(args.sized).read(), re.M).group(1))
    utilization = (cell_area + clusters * cluster_area + macro_area) / core_area
    target = value("target_utilization")
    # Rounding to whole rows moves the utilization by up to half a row's share.
    tolerance = target * row_height / 2 / height
    if at_least_height:
        rule = "least width and least height"
        if utilization > target + tolerance:
            failures.append(f"utilization: {100 * utilization:.2f}% at the least height, over the target of "
                            f"{100 * target:.0f}%, so the core should be higher")
    else:
        rule = "least width at the target utilization"
        if abs(utilization - target) > tolerance:
            failures.append(f"utilization: {100 * utilization:.2f}%, the target is {100 * target:.0f}% "
                            f"within {100 * tolerance:.2f} points")

    # Kernel stacks in the middle band
    work_height = sizes[WORK_MASTER][1]
    kernel_height = sizes[KERNEL_MASTER][1]
    band = height - 2 * (work_height + value("macro_halo"))
    stack = 2 * kernel_height + value("kernel_channel") + 2 * value("macro_halo")
    if stack > band:
        failures.append(f"band: kernel stack {stack:.2f} um high in a band of {band:.2f} um")

    print(f"floorplan_small_check: core {width:.2f} x {height:.2f} um ({len(rows)} rows), "
          f"least {least_width:.2f} x {least_height:.2f} um, rule {rule}, "
          f"aspect {aspect:.3f}, utilization {100 * utilization:.2f}% "
          f"(cells {cell_area:.0f} um2, {clusters} spare clusters {clusters * cluster_area:.0f} um2, macros {macro_area:.0f} um2), "
          f"kernel stack {stack:.2f} um in a band of {band:.2f} um")

    # West pins after the power grid stage
    if args.pdn:
        grid = Def(args.pdn)
        if any(abs(a - b) > 0.001 for a, b in zip(grid.die, die)):
            failures.append(f"die: the power grid DEF has {grid.die}, the floorplan {die}")
        west = west_pins(settings, sizes, grid, failures)
        if west:
            print(f"floorplan_small_check: {west[0]} west pins over {west[1]:.2f} um in a stretch of {west[2]:.2f} um")

    for failure in failures:
        print(f"floorplan_small_check: FAIL {failure}")
    print(f"floorplan_small_check: {'PASS' if not failures else 'FAIL'} ({len(failures)} misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
