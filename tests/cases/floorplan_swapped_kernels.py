#!/usr/bin/env python3
# ==============================================================================
# floorplan_swapped_kernels.py : placed DEF with two kernel banks exchanged
# ==============================================================================
"""Copy a placed DEF with kernel banks K1 and K2 in each other's place, so
that K1 stands at the east end and K2 at the west end against the output
order. The floorplan check must reject the copy."""

import re
import sys

BANK = r"^(\s*- g_kernel_bank\\\[{index}\\\]\.u_kernel_bank\.u_sram \S+ \+ (?:FIXED|FIRM|PLACED) )(\( -?\d+ -?\d+ \) \w+)"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_swapped_kernels.py PLACED_DEF OUTPUT_DEF")
    text = open(sys.argv[1]).read()

    places = {}
    for index in (1, 2):
        match = re.search(BANK.format(index=index), text, re.M)
        if not match:
            sys.exit(f"floorplan_swapped_kernels: no placed kernel bank {index} in {sys.argv[1]}")
        places[index] = match

    swapped = text
    for index, other in ((1, 2), (2, 1)):
        match = places[index]
        swapped = swapped.replace(match.group(0), match.group(1) + places[other].group(2), 1)
    open(sys.argv[2], "w").write(swapped)


if __name__ == "__main__":
    main()
