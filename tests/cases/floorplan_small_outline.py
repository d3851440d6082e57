#!/usr/bin/env python3
# ==============================================================================
# floorplan_small_outline.py : DEF with its core made wider or higher
# ==============================================================================
"""Copy a floorplan DEF with the die moved at its east or north edge by whole
sites or rows, for the outline cases of a small synthesis. Whole rows follow
the die. Rows that the macros stage has cut are left as they are, since the
floorplan check takes the core from the die."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_floorplan import read_settings  # noqa: E402

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", re.M)
ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;\n", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--sites", type=int, default=0, help="sites added at the east edge")
    parser.add_argument("--rows", type=int, default=0, help="rows added at the north edge, or taken off if negative")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    text = open(args.source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    site = round(float(settings["site_width"]) * units)
    row = round(float(settings["row_height"]) * units)

    die = DIE.search(text)
    if not die:
        sys.exit(f"{args.source}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    text = DIE.sub(f"DIEAREA ( {x0} {y0} ) ( {x1 + args.sites * site} {y1 + args.rows * row} ) ;", text, count=1)

    # Whole rows, one above the other with alternating orientation
    rows = sorted(([master, int(x), int(y), orient, int(count), int(step)]
                   for master, x, y, orient, count, step in ROW.findall(text)), key=lambda entry: entry[2])
    if rows and len({(entry[1], entry[4]) for entry in rows}) == 1:
        rows = rows[:len(rows) + args.rows] if args.rows < 0 else rows
        for _ in range(max(args.rows, 0)):
            master, x, y, orient, count, step = rows[-1]
            rows.append([master, x, y + row, "N" if orient == "FS" else "FS", count, step])
        lines = "".join(f"ROW ROW_{index} {master} {x} {y} {orient} DO {count + args.sites} BY 1 STEP {step} 0 ;\n"
                        for index, (master, x, y, orient, count, step) in enumerate(rows))
        first = ROW.search(text).start()
        text = ROW.sub("", text)
        text = text[:first] + lines + text[first:]
        print(f"{args.output}: {len(rows)} whole rows")

    open(args.output, "w").write(text)
    print(f"{args.output}: die {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um made "
          f"{(x1 - x0 + args.sites * site) / units:.2f} x {(y1 - y0 + args.rows * row) / units:.2f} um")


if __name__ == "__main__":
    sys.exit(main())
