#!/usr/bin/env python3
# ==============================================================================
# scan_description.py : scan chain description for test generation
# ==============================================================================
"""Write the scan chains of the routed czt_engine for test generation, from the
chain list of the stitching stage, and fail on a chain list that does not
hold the expected chains and flip-flop count or that holds a spare
flip-flop."""

import argparse
import re
import sys

CHAINS = 17
RING_CHAIN = 16

# Scan flip-flops of each level's routed netlist, spares left out
FLIP_FLOPS = {"czt_engine": 12879, "czt_engine_l4": 9733}

# Port values while the chains shift
SHIFT_VALUES = [
    ("scan_mode", "1", "resets bypass their synchronizers"),
    ("scan_en", "1", "every flip-flop takes its scan input"),
    ("rst_n", "1", "radar reset inactive"),
    ("ring_rst_n", "1", "ring reset inactive"),
]

LINE = re.compile(r"^(scan_in\[(\d+)\]) (scan_out\[(\d+)\]) (\d+) (.*)$")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        match = LINE.match(line.rstrip("\n"))
        if not match:
            raise ValueError(f"{path}:{number}: line not understood")
        scan_in, index_in, scan_out, index_out, length, cells = match.groups()
        if index_in != index_out:
            raise ValueError(f"{path}:{number}: {scan_in} paired with {scan_out}")
        names = [name.strip("{}").replace("\\", "") for name in re.findall(r"\{[^}]*\}|\S+", cells)]
        if len(names) != int(length):
            raise ValueError(f"{path}:{number}: {len(names)} flip-flops for a length of {length}")
        chains.append((int(index_in), scan_in, scan_out, names))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list of the stitching stage")
    parser.add_argument("output", help="description to write")
    parser.add_argument("--level", choices=sorted(FLIP_FLOPS), default="czt_engine",
                        help="level whose chains these are (default czt_engine)")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="instance name prefix of the spare cells (default spare_)")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan_description: FAIL {error}")
        return 1

    # Spare flip-flops hold their clock low and never shift, so none may
    # stand on a chain. They are left out of the count and the description.
    failures = []
    spares = [(index, name) for index, _, _, names in chains for name in names if name.startswith(args.spare_prefix)]
    for index, name in spares[:10]:
        failures.append(f"spare flip-flop {name} on chain {index}")
    if len(spares) > 10:
        failures.append(f"{len(spares) - 10} more spare flip-flops on the chains")
    chains = [(index, scan_in, scan_out, [name for name in names if not name.startswith(args.spare_prefix)])
              for index, scan_in, scan_out, names in chains]

    indices = sorted(index for index, _, _, _ in chains)
    if indices != list(range(CHAINS)):
        failures.append(f"chains {indices}, expected 0 to {CHAINS - 1}")
    total = sum(len(names) for _, _, _, names in chains)
    if total != FLIP_FLOPS[args.level]:
        failures.append(f"{total} flip-flops, expected {FLIP_FLOPS[args.level]} for {args.level}")
    if failures:
        for failure in failures:
            print(f"scan_description: FAIL {failure}")
        return 1

    with open(args.output, "w") as out:
        out.write(f"# {args.level} scan chains, written by scripts/scan_description.py\n")
        out.write("# Every flip-flop is a rising-edge mux-D scan flip-flop with a non-inverting\n")
        out.write("# scan path; cells are listed from scan_in to scan_out.\n\n")
        out.write("shift_values\n")
        for port, value, meaning in SHIFT_VALUES:
            out.write(f"  {port:<11} {value}   {meaning}\n")
        out.write("  clocks      clk and ring_clk at 25 MHz\n\n")
        out.write("chains\n")
        for index, scan_in, scan_out, names in sorted(chains):
            clock = "ring_clk" if index == RING_CHAIN else "clk"
            out.write(f"  {index:>2}  {scan_in:<12} {scan_out:<13} {clock:<9} {len(names)}\n")
        for index, scan_in, scan_out, names in sorted(chains):
            out.write(f"\nchain {index}\n")
            for name in names:
                out.write(f"  {name}\n")
    print(f"scan_description: PASS {len(chains)} chains, {total} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
