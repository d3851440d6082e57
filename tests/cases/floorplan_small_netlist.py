#!/usr/bin/env python3
# ==============================================================================
# floorplan_small_netlist.py : netlist thinned to a small synthesis
# ==============================================================================
"""Copy a flat netlist with a share KEEP of its standard cells (such as 1/2
or 3/4, the cells evenly spread) and every macro, for the floorplan stage's
small-synthesis cases."""

import argparse
import re
import sys
from fractions import Fraction

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+) \($")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--keep", type=Fraction, required=True, help="share of the standard cells that stays")
    args = parser.parse_args()
    if not 0 < args.keep < 1:
        sys.exit(f"--keep {args.keep}: a share between 0 and 1 is expected")
    kept_of, every = args.keep.numerator, args.keep.denominator

    kept = dropped = macros = 0
    skipping = False
    index = 0
    with open(args.netlist) as source, open(args.output, "w") as target:
        for line in source:
            if skipping:
                skipping = not line.rstrip().endswith(");")
                continue
            match = INSTANCE.match(line.rstrip("\n"))
            if match:
                if not match.group(1).startswith("sg13g2_"):
                    macros += 1
                elif index * kept_of % every < kept_of:
                    kept += 1
                    index += 1
                else:
                    dropped += 1
                    index += 1
                    skipping = True
                    continue
            target.write(line)

    # A netlist of another form would pass through whole and prove nothing.
    if kept == 0 or dropped == 0 or macros == 0:
        sys.exit(f"{args.netlist}: no instances read ({kept} kept, {dropped} dropped, {macros} macros)")
    print(f"{args.output}: {kept} standard cells kept, {dropped} dropped, {macros} macros")


if __name__ == "__main__":
    main()
