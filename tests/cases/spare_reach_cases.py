#!/usr/bin/env python3
# ==============================================================================
# spare_reach_cases.py : spare-distance cases for routes into bands
# ==============================================================================
"""Write the spare-distance cases in which a cluster stands in a band beside
cells that may not route into it, with a passing layout and unparsed ones."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spare_cases import (DISTANCE_CORE, DISTANCE_DIE, HALO, KERNEL_MASTER, LOWER_BANK, NOTE, SITE, UNITS,
                         UPPER_BANK, Spares, def_component, distance_regions, dbu, read_lef, read_settings,
                         row_y, write)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The kernel pair of the distance cases, with its channel split into the two
# bands. One flip-flop stands just past the channel's open east end, outside
# the bands, 75 um from a cluster of K0's band. A K1 register stands 57 um
# from the same cluster across the middle of the channel. The clusters east
# of the banks lie over 170 um from both.
CELLS = [
    ("u_core.edge_reg$_DFF_P_", "sg13g2_sdfrbpq_1", 886.08, row_y(44), None),
    ("g_kernel_bank[1].u_kernel_bank.pin_data[3]$_DFF_P_", "sg13g2_sdfrbpq_1", 680.16, row_y(36), "kernel_band_1"),
    ("u_core.sum_1", "sg13g2_nand2_1", 1000.32, row_y(5), None),
    ("u_core.sum_2", "sg13g2_nand2_1", 1000.32, row_y(78), None),
]
BAND_ONLY = [(650.4, row_y(44), "kernel_band_0"), (800.64, row_y(44), "kernel_band_0"),
             (150.24, row_y(28), "kernel_band_1"), (940.32, row_y(10), None), (940.32, row_y(66), None)]

# One cluster of K1's band beside the register and one at the channel's end
OWN_REACH = BAND_ONLY + [(650.4, row_y(28), "kernel_band_1"), (900.48, row_y(38), None)]


def layout(spares, clusters):
    components = [
        def_component("g_kernel_bank[0].u_kernel_bank.u_sram", KERNEL_MASTER, *UPPER_BANK, "FIXED", "N", HALO),
        def_component("g_kernel_bank[1].u_kernel_bank.u_sram", KERNEL_MASTER, *LOWER_BANK, "FIXED", "FS", HALO),
    ]
    regions = distance_regions()
    groups = {name: [] for name in regions}
    for name, master, x, y, group in CELLS:
        components.append(def_component(name, master, x, y))
        if group:
            groups[group].append(name)
    for index, (x, y, group) in enumerate(clusters):
        for name, master, cell_x, cell_y in spares.placed(index, x, y):
            components.append(def_component(name, master, cell_x, cell_y, "FIXED"))
            if group:
                groups[group].append(name)

    lines = [f"# {NOTE}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN czt_engine ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(DISTANCE_DIE[0])} {dbu(DISTANCE_DIE[1])} ) ;"]
    sites = round((DISTANCE_CORE[2] - DISTANCE_CORE[0]) / SITE)
    for row in range(80):
        lines.append(f"ROW ROW_{row} CoreSite {dbu(DISTANCE_CORE[0])} {dbu(row_y(row))} {'N' if row % 2 else 'FS'} "
                     f"DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")
    lines.append(f"REGIONS {len(regions)} ;")
    for name, box in regions.items():
        lines.append(f"    - {name} ( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} ) ;")
    lines += ["END REGIONS", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += ["BLOCKAGES 1 ;",
              f"    - PLACEMENT RECT ( {dbu(DISTANCE_CORE[0])} {dbu(DISTANCE_CORE[1])} ) "
              f"( {dbu(UPPER_BANK[0])} {dbu(DISTANCE_CORE[3])} ) ;",
              "END BLOCKAGES"]
    lines.append(f"GROUPS {len(groups)} ;")
    for name, members in groups.items():
        escaped = " ".join(member.replace("[", "\\[").replace("]", "\\]") for member in members)
        lines.append(f"    - {name} {escaped} + REGION {name} ;")
    lines += ["END GROUPS", "END DESIGN"]
    return lines


# ------------------------------------------------------------------------------
# Unparsed copies
# ------------------------------------------------------------------------------
def cut_region(lines):
    """The first region with its upper corner cut off."""
    first = next(number for number, line in enumerate(lines) if line.startswith("    - kernel_band_0 ("))
    return lines[:first] + [lines[first].split(") (")[0] + ") ;"] + lines[first + 1:]


def miscount(lines):
    """A component count one above the entries."""
    first = next(number for number, line in enumerate(lines) if line.startswith("COMPONENTS "))
    count = int(lines[first].split()[1])
    return lines[:first] + [f"COMPONENTS {count + 1} ;"] + lines[first + 1:]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder for the cases")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()

    cells = read_lef(args.lef)
    if not cells:
        sys.exit(f"spare_reach_cases: no cells in {args.lef}")
    spares = Spares(read_settings(args.settings), cells)
    os.makedirs(args.folder, exist_ok=True)

    own_reach = layout(spares, OWN_REACH)
    write(os.path.join(args.folder, "spare_reach_own.def"), own_reach)
    write(os.path.join(args.folder, "spare_reach_band_only.def"), layout(spares, BAND_ONLY))
    write(os.path.join(args.folder, "spare_reach_cut_region.def"), cut_region(own_reach))
    write(os.path.join(args.folder, "spare_reach_miscount.def"), miscount(own_reach))
    print(f"spare_reach_cases: wrote the band reach cases into {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
