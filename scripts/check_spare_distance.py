#!/usr/bin/env python3
# ==============================================================================
# check_spare_distance.py : route distance from logic cells to spare clusters
# ==============================================================================
"""Measure, for every logic cell of a placed DEF, the route distance to its
nearest reachable spare-cell cluster, and fail when the worst exceeds the
limit or a cell reaches no cluster. Routes run round the SRAMs and their
halos, and only a band's own cells enter the band."""

import argparse
import collections
import math
import os
import re
import sys

WORK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
KERNEL_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Cells without logic, by LEF class and by name
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE TIEHIGH", "CORE TIELOW", "CORE WELLTAP", "ENDCAP")
PHYSICAL_MASTERS = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|tiehi|tielo|antennanp)$")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings {path} are missing")
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\S+)\s*$", open(path).read(), re.M):
        settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if size:
                masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                                 "class": " ".join(kind.group(1).split()) if kind else "CORE"}
    if not masters:
        raise CheckError("no cell sizes in the LEFs")
    return masters


def section(text, name, path):
    """Entries of a DEF section, or None where the section is missing. An
    entry count that differs from the section's header fails."""
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        return None
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise CheckError(f"{path}: {name} holds {len(entries)} entries, its header {match.group(1)}")
    return entries


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"DEF {path} is missing")
        self.path = path
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA line")
        self.units = int(units.group(1))
        self.die = [int(value) / self.units for value in die.groups()]

        self.rows = [(int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units)
                     for x, y, count, step in re.findall(
                         r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

        entries = section(text, "COMPONENTS", path)
        if entries is None:
            raise CheckError(f"{path}: no COMPONENTS section")
        self.components = []
        for entry in entries:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                raise CheckError(f"{path}: unparsed component {' '.join(entry.split())[:80]}")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
            self.components.append({
                "name": unescape(match.group(1)),
                "master": match.group(2),
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            })

        self.regions = {}
        for entry in section(text, "REGIONS", path) or []:
            match = re.match(r"\s*-\s+(\S+)((?:\s+\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(\s+\+ TYPE \w+)?\s*$", entry)
            if not match:
                raise CheckError(f"{path}: unparsed region {' '.join(entry.split())[:80]}")
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
            self.regions[match.group(1)] = [[int(value) / self.units for value in box] for box in boxes]

        self.blockages = []
        for entry in section(text, "BLOCKAGES", path) or []:
            if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
                continue
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                self.blockages.append([int(value) / self.units for value in box])

    def core(self):
        if not self.rows:
            return list(self.die)
        ys = sorted({y for _, y, _ in self.rows})
        steps = [upper - lower for lower, upper in zip(ys, ys[1:]) if upper > lower]
        height = min(steps) if steps else 0.0
        return [min(x for x, _, _ in self.rows), ys[0],
                max(x + width for x, _, width in self.rows), ys[-1] + height]


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


class Grid:
    """Square grid over the core, each square free or under an SRAM and its halo,
    and outside every band or in one."""

    def __init__(self, core, step, obstacles, bands):
        self.x0, self.y0 = core[0], core[1]
        self.step = step
        self.columns = max(1, math.ceil((core[2] - core[0]) / step))
        self.rows = max(1, math.ceil((core[3] - core[1]) / step))
        self.free = bytearray([1]) * (self.columns * self.rows)
        for box in obstacles:
            for node in self.squares(box):
                self.free[node] = 0

        # Band number of each free square, 0 outside every band
        self.band = bytearray(len(self.free))
        for number, boxes in enumerate(bands, 1):
            for box in boxes:
                for node in self.squares(box):
                    if self.free[node]:
                        self.band[node] = number

    def squares(self, box):
        """Squares whose centres lie in the box."""
        step = self.step
        first_column = max(0, math.ceil((box[0] - self.x0) / step - 0.5))
        last_column = min(self.columns - 1, math.floor((box[2] - self.x0) / step - 0.5))
        first_row = max(0, math.ceil((box[1] - self.y0) / step - 0.5))
        last_row = min(self.rows - 1, math.floor((box[3] - self.y0) / step - 0.5))
        for row in range(first_row, last_row + 1):
            start = row * self.columns
            yield from range(start + first_column, start + last_column + 1)

    def open_to(self, number):
        """Squares that a route from band number (0 for none) may use."""
        return bytearray(free and (band == 0 or band == number) for free, band in zip(self.free, self.band))

    def node(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.step)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.step)))
        return row * self.columns + column

    def nearest_open(self, node, open_squares, reach=3):
        """The open squares nearest to a square, with their offsets in steps."""
        if open_squares[node]:
            return [(node, 0)]
        row, column = divmod(node, self.columns)
        found = []
        for radius in range(1, reach + 1):
            for row_offset in range(-radius, radius + 1):
                column_offset = radius - abs(row_offset)
                for other_column in {column - column_offset, column + column_offset}:
                    other_row = row + row_offset
                    if 0 <= other_row < self.rows and 0 <= other_column < self.columns:
                        other = other_row * self.columns + other_column
                        if open_squares[other]:
                            found.append((other, radius))
            if found:
                return found
        return []

    def spread(self, sources, open_squares):
        """Steps from the nearest source to every open square, -1 where none reaches."""
        distance = [-1] * len(open_squares)
        frontier = []
        for node in sources:
            if distance[node] < 0:
                distance[node] = 0
                frontier.append(node)
        columns = self.columns
        last = len(open_squares)
        steps = 0
        while frontier:
            steps += 1
            following = []
            for node in frontier:
                column = node % columns
                for other in (node - columns, node + columns,
                              node - 1 if column > 0 else -1, node + 1 if column < columns - 1 else -1):
                    if 0 <= other < last and open_squares[other] and distance[other] < 0:
                        distance[other] = steps
                        following.append(other)
            frontier = following
        return distance


def band_at(bands, x, y):
    """Number of the band holding the point, 0 for none."""
    for number, boxes in enumerate(bands, 1):
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
            return number
    return 0


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(args):
    settings = read_settings(args.settings) if args.settings else {}
    prefix = args.prefix or settings.get("spare_prefix", "spare_")
    if args.limit is not None:
        limit = args.limit
    elif "spare_distance_limit" in settings:
        limit = float(settings["spare_distance_limit"])
    else:
        raise CheckError("no distance limit: give --limit, or --settings with spare_distance_limit")

    lefs = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{WORK_MASTER}.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{KERNEL_MASTER}.lef"),
    ]
    masters = read_lefs(lefs)
    layout = Layout(args.placed)
    failures = []
    notes = []

    unknown = sorted({component["master"] for component in layout.components if component["master"] not in masters})
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))

    # Macros and their halos
    halo_default = float(settings.get("macro_halo", 0.0))
    macros = [component for component in layout.components
              if masters[component["master"]]["class"].split()[0] in MACRO_CLASSES]
    obstacles = []
    for component in macros:
        if component["x"] is None:
            raise CheckError(f"macro {component['name']} is not placed")
        box = box_of(component, masters)
        halo = component["halo"] or [halo_default] * 4
        obstacles.append([box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]])

    # Bands, from the regions of the groups
    band_names = sorted(layout.regions)
    bands = [layout.regions[name] for name in band_names]

    # Clusters
    cluster_pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_")
    clusters = collections.defaultdict(list)
    unnamed = []
    unplaced_spares = []
    for component in layout.components:
        if not component["name"].startswith(prefix):
            continue
        match = cluster_pattern.match(component["name"])
        if not match:
            unnamed.append(component["name"])
            continue
        if component["x"] is None:
            unplaced_spares.append(component["name"])
            continue
        clusters[match.group(1)].append(component)
    if unnamed:
        failures.append(f"{len(unnamed)} spare cells name no cluster, such as {unnamed[0]}")
    if unplaced_spares:
        failures.append(f"{len(unplaced_spares)} spare cells are not placed, such as {unplaced_spares[0]}")

    # Spare cells in keep-outs
    keepouts = [("an SRAM halo", box) for box in obstacles] + [("a placement blockage", box)
                                                              for box in layout.blockages]
    inside = collections.defaultdict(list)
    for cells in clusters.values():
        for component in cells:
            box = box_of(component, masters)
            for label, keepout in keepouts:
                if overlaps(box, keepout):
                    inside[label].append(component["name"])
                    break
    for label, names in inside.items():
        failures.append(f"{len(names)} spare cells lie in {label}, such as {names[0]}")

    centres = {}
    for index, cells in clusters.items():
        x = sum(centre(box_of(cell, masters))[0] for cell in cells) / len(cells)
        y = sum(centre(box_of(cell, masters))[1] for cell in cells) / len(cells)
        centres[index] = (x, y, band_at(bands, x, y))
    dropped = sorted(index for index in clusters if centres[index][2]) if args.drop_in_bands else []
    for index in dropped:
        del clusters[index]
    in_bands = sum(1 for index in clusters if centres[index][2])
    notes.append(f"{len(clusters)} clusters with prefix {prefix}, {in_bands} of them in {len(bands)} bands"
                 + (f", {len(dropped)} band clusters left out" if args.drop_in_bands else ""))
    if not clusters:
        failures.append(f"no spare cluster with prefix {prefix} in {args.placed}")
        return notes, failures

    # Logic cells
    logic = []
    unplaced = []
    for component in layout.components:
        if component["name"].startswith(prefix):
            continue
        master = masters[component["master"]]
        if master["class"].split()[0] in MACRO_CLASSES or master["class"] in PHYSICAL_CLASSES:
            continue
        if PHYSICAL_MASTERS.match(component["master"]):
            continue
        if component["x"] is None:
            unplaced.append(component["name"])
            continue
        logic.append(component)
    if unplaced:
        failures.append(f"{len(unplaced)} logic cells are not placed, such as {unplaced[0]}, so the DEF is no "
                        f"placed layout")
        return notes, failures
    if not logic:
        failures.append(f"no placed logic cell in {args.placed}")
        return notes, failures

    # Distances
    # A cell outside the bands is measured on the squares outside them, to the
    # clusters outside them. A cell in a band may also use its own band's
    # squares and clusters, and leave the band across its open edges.
    core = layout.core()
    grid = Grid(core, args.grid, obstacles, bands)
    cell_bands = [band_at(bands, *centre(box_of(component, masters))) for component in logic]
    masks = {number: grid.open_to(number) for number in {band for _, _, band in centres.values()} | set(cell_bands)}
    buried = []
    for index, (x, y, band) in centres.items():
        if index in clusters and not grid.nearest_open(grid.node(x, y), masks[band]):
            buried.append(index)
            failures.append(f"cluster {prefix}{index} at ({x:.1f}, {y:.1f}) lies under an SRAM or its halo")
    fields = {}
    for number in sorted(set(cell_bands)):
        open_squares = masks[number]
        sources = []
        for index in clusters:
            x, y, band = centres[index]
            if band in (0, number) and index not in buried:
                sources.extend(node for node, _ in grid.nearest_open(grid.node(x, y), open_squares))
        fields[number] = (open_squares, grid.spread(sources, open_squares))

    distances = []
    unreached = []
    for component, number in zip(logic, cell_bands):
        open_squares, steps = fields[number]
        best = None
        for node, offset in grid.nearest_open(grid.node(*centre(box_of(component, masters))), open_squares):
            if steps[node] >= 0 and (best is None or steps[node] + offset < best):
                best = steps[node] + offset
        if best is None:
            unreached.append(component["name"])
        else:
            distances.append((best * grid.step, component, number))
    in_band_cells = sum(1 for number in cell_bands if number)
    notes.append(f"{len(logic):,} logic cells, {in_band_cells:,} of them in bands, grid {grid.step:g} um over a "
                 f"core of {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {len(macros)} SRAMs with their "
                 f"halos kept out")
    if unreached:
        failures.append(f"{len(unreached)} logic cells are reached from no cluster, such as {unreached[0]}")
    if not distances:
        return notes, failures

    distances.sort(key=lambda item: item[0])
    worst, cell, _ = distances[-1]
    percentile = distances[max(0, math.ceil(0.99 * len(distances)) - 1)][0]
    x, y = centre(box_of(cell, masters))
    notes.append(f"worst {worst:.1f} um at {cell['name']} ({x:.1f}, {y:.1f}), 99th percentile {percentile:.1f} um, "
                 f"limit {limit:g} um")
    for distance, component, number in distances[::-1][:args.list]:
        x, y = centre(box_of(component, masters))
        where = band_names[number - 1] if number else "outside the bands"
        notes.append(f"{distance:7.1f} um  {component['name']} ({x:.1f}, {y:.1f}) {where}")
    if worst > limit:
        over = [number for distance, _, number in distances if distance > limit]
        outside = sum(1 for number in over if not number)
        failures.append(f"{len(over):,} logic cells lie over {limit:g} um from their nearest cluster "
                        f"({outside:,} outside the bands), the worst {worst:.1f} um at {cell['name']}")
    return notes, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("--settings", help="flow settings, for spare_prefix, spare_distance_limit and macro_halo")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell and macro sizes")
    parser.add_argument("--prefix", help="instance name prefix of the spare cells (default spare_)")
    parser.add_argument("--limit", type=float, help="largest route distance in um allowed")
    parser.add_argument("--grid", type=float, default=4.0, help="grid step in um (default 4)")
    parser.add_argument("--list", type=int, default=0, metavar="N", help="list the N farthest logic cells")
    parser.add_argument("--drop-in-bands", action="store_true", help="leave out the clusters in the bands")
    args = parser.parse_args()
    if args.grid <= 0:
        parser.error("--grid must be positive")

    try:
        notes, failures = check(args)
    except (CheckError, OSError) as error:
        notes, failures = [], [str(error)]
    for note in notes:
        print(f"check_spare_distance: {note}")
    for failure in failures:
        print(f"check_spare_distance: FAIL {failure}")
    print(f"check_spare_distance: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
