#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# area_breakdown.py   standard-cell area by class, unit and flow step
# ------------------------------------------------------------------------------
import argparse
import collections
import math
import os
import re
import sys

STAGES = ["synth", "floorplan", "scan_swap", "macros", "pins", "pdn", "spares", "global_place", "scan_stitch",
          "ties", "detailed_place", "cts", "global_route", "antenna", "detailed_route", "eco", "fill", "final"]

# The tie sharing stage came after release 1.1 and the spares stage after
# release 1.2, whose flow folders lack them.
OPTIONAL_STAGES = ("spares", "ties")

COLUMNS = ["instance", "master", "area_um2", "x_um", "y_um", "net", "loads", "kinds", "hpwl_um", "input", "source"]

# Cell classes in report order; the first pattern that matches binds
CLASSES = [
    ("scan flip-flops",  r"^sg13g2_sdf(rbp|rbpq|bbp)_\d+$"),
    ("plain flip-flops", r"^sg13g2_df(rbp|rbpq)_\d+$"),
    ("latches",          r"^sg13g2_dl(hq|hr|hrq|lr|lrq)_\d+$"),
    ("clock gates",      r"^sg13g2_s?lgcp_\d+$"),
    ("logic",            r"^sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|ebufn|einvn|mux[24]|nand2b?|nand3b?|nand4|"
                         r"nor2b?|nor[34]|o21ai|or[234]|xnor2|xor2)_\d+$"),
    ("logic",            r"^sg13g2_sighold$"),
    ("buffers",          r"^sg13g2_buf_\d+$"),
    ("inverters",        r"^sg13g2_inv_\d+$"),
    ("delay cells",      r"^sg13g2_(dlygate\w+|dlyb\w*)$"),
    ("tie cells",        r"^sg13g2_tie(hi|lo)$"),
    ("antenna diodes",   r"^sg13g2_antennanp$"),
    ("fill",             r"^sg13g2_fill_\d+$"),
    ("decap",            r"^sg13g2_decap_\d+$"),
    ("SRAMs",            r"^RM_IHPSG13_[12]P_\w+$"),
]
CLASS_PATTERNS = [(label, re.compile(pattern)) for label, pattern in CLASSES]

# Spare cells are told apart by name and keep their master's class as their
# kind, so that their tables keep the load fields of that class.
SPARE_CELLS = "spare cells"
SPARE_TIES = "spare ties"
SPARES = (SPARE_CELLS, SPARE_TIES)
CLASS_ORDER = list(dict.fromkeys(label for label, _ in CLASSES))
SPARE_POSITION = CLASS_ORDER.index("antenna diodes") + 1
CLASS_ORDER[SPARE_POSITION:SPARE_POSITION] = SPARES
EXCLUDED = ("fill", "decap")
APART = ("SRAMs",)
BUFFERING = ("buffers", "inverters", "delay cells")
DRIVING = BUFFERING + ("tie cells",)

# Name patterns of the cells that the flow adds
REPAIR_DESIGN = re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$")
REPAIR_SETUP = re.compile(r"^(rebuffer|split|clone|gate_clone|sizeup)\d+$")
REMAP = re.compile(r"^remap\d+$")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_PORT_BUFFER = re.compile(r"^scan_\w+_buffer(_\d+)?$")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
ANTENNA = re.compile(r"^ANTENNA")
UNNAMED = re.compile(r"^_\d+_$")

# Tie distances above this are listed one by one
FAR_TIE_UM = 20.0

# Largest rounding error allowed in an area sum
AREA_TOLERANCE = 0.05


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def number(value):
    return f"{value:,.0f}" if isinstance(value, float) else f"{value:,}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def class_of(master):
    for label, pattern in CLASS_PATTERNS:
        if pattern.match(master):
            return label
    return None


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    unit = []
    for part in parts[:-1]:
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit)


def group_of(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def parse_kinds(text):
    kinds = collections.Counter()
    if text == "none":
        return kinds
    for entry in text.split(","):
        kind, _, count = entry.rpartition(":")
        if not kind or not count.isdigit():
            raise ValueError(entry)
        kinds[kind] += int(count)
    return kinds


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
class Cell:
    __slots__ = ("name", "master", "kind", "cls", "area", "x", "y", "net", "loads", "kinds", "hpwl", "input", "source")


class Table:
    def __init__(self, stage, path, master_areas, spare_prefix):
        self.stage = stage
        self.path = path
        self.spare_prefix = spare_prefix
        self.cells = {}
        self.boxes = {}
        if not os.path.isfile(path):
            fail(f"{path}: stage table of {stage} is missing")
        with open(path) as handle:
            lines = handle.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        if not lines or lines[0] != f"# stage {stage}":
            fail(f"{path} line 1: not the table of stage {stage}")

        index = 1
        while index < len(lines) and lines[index].startswith("# "):
            label, *values = lines[index][2:].split()
            try:
                self.boxes[label] = [float(value) for value in values]
            except ValueError:
                fail(f"{path} line {index + 1}: box {label} does not parse")
            if len(values) != 4:
                fail(f"{path} line {index + 1}: box {label} has {len(values)} values, not 4")
            index += 1
        if "die" not in self.boxes or "core" not in self.boxes:
            fail(f"{path}: no die or core line")
        if index == len(lines) or lines[index].split("\t") != COLUMNS:
            fail(f"{path} line {index + 1}: the columns are not {' '.join(COLUMNS)}")

        for index in range(index + 1, len(lines)):
            if lines[index].startswith("end "):
                break
            self.add(lines[index], index + 1, master_areas)
        else:
            fail(f"{path}: no end line after line {len(lines)}, so the table was cut short")
        if index != len(lines) - 1:
            fail(f"{path} line {index + 2}: lines after the end line")
        count = lines[index][4:]
        if count != str(len(self.cells)):
            fail(f"{path} line {index + 1}: end line gives {count} instances, the table has {len(self.cells)}")

    def add(self, line, line_number, master_areas):
        where = f"{self.path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        cell = Cell()
        cell.name, cell.master, area, x, y, cell.net, loads, kinds, hpwl, cell.input, cell.source = fields
        if not cell.name or cell.name in self.cells:
            fail(f"{where}: instance name {cell.name!r} is empty or repeated")
        cell.kind = class_of(cell.master)
        if cell.kind is None:
            fail(f"{where}: unknown master {cell.master} of {cell.name}")
        cell.cls = cell.kind
        if cell.name.startswith(self.spare_prefix):
            cell.cls = SPARE_TIES if cell.kind == "tie cells" else SPARE_CELLS
        try:
            cell.area = float(area)
        except ValueError:
            fail(f"{where}: area {area!r} of {cell.name} is not a number")
        if not math.isfinite(cell.area) or cell.area <= 0:
            fail(f"{where}: area {area} of {cell.name} is not a positive number")
        known = master_areas.setdefault(cell.master, (cell.area, where))
        if abs(known[0] - cell.area) > 1e-3:
            fail(f"{where}: {cell.master} has area {cell.area}, but {known[0]} at {known[1]}")
        try:
            cell.x = None if x == "-" else float(x)
            cell.y = None if y == "-" else float(y)
            cell.hpwl = None if hpwl == "-" else float(hpwl)
        except ValueError:
            fail(f"{where}: location or half-perimeter of {cell.name} is not a number")
        if (cell.x is None) != (cell.y is None):
            fail(f"{where}: {cell.name} has one coordinate only")

        cell.loads = 0
        cell.kinds = collections.Counter()
        if cell.kind in DRIVING:
            if not loads.isdigit():
                fail(f"{where}: load count {loads!r} of {cell.name} is not a number")
            cell.loads = int(loads)
            try:
                cell.kinds = parse_kinds(kinds)
            except ValueError as error:
                fail(f"{where}: load kind {error} of {cell.name} does not parse")
            if sum(cell.kinds.values()) != cell.loads:
                fail(f"{where}: the load kinds of {cell.name} add up to {sum(cell.kinds.values())}, not {cell.loads}")
        elif fields[5:] != ["-"] * 6:
            fail(f"{where}: {cell.name} is {cell.master} and has load fields")
        self.cells[cell.name] = cell

    def standard(self):
        return [cell for cell in self.cells.values() if cell.cls not in EXCLUDED + APART]

    def area(self, cells=None):
        return sum(cell.area for cell in (self.standard() if cells is None else cells))


def read_nets(path):
    nets = {}
    if not os.path.isfile(path):
        fail(f"{path}: net table of the synthesized netlist is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "net\tdrivers\tloads":
        fail(f"{path} line 1: the columns are not net drivers loads")
    if not lines[-1].startswith("end "):
        fail(f"{path}: no end line after line {len(lines)}, so the table was cut short")
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            fail(f"{path} line {line_number}: {len(fields)} fields, not 3")
        nets[fields[0]] = (fields[1].split(), fields[2].split())
    if lines[-1][4:] != str(len(nets)):
        fail(f"{path} line {len(lines)}: end line gives {lines[-1][4:]} nets, the table has {len(nets)}")
    return nets


def read_settings(path):
    if not os.path.isfile(path):
        fail(f"{path}: flow settings are missing")
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for key in ("target_utilization", "core_aspect", "core_margin_x", "core_margin_y", "row_height", "site_width"):
        match = re.search(rf"^set\s+{key}\s+([-\d.]+)\s*$", text, re.M)
        if not match:
            fail(f"{path}: no value for {key}")
        settings[key] = float(match.group(1))
    match = re.search(r"^set\s+scan_twins\s+\{([^}]*)\}", text, re.M)
    words = match.group(1).split() if match else []
    if not words or len(words) % 2:
        fail(f"{path}: scan_twins does not parse")
    settings["scan_twins"] = dict(zip(words[0::2], words[1::2]))

    # Spare clusters, which release 1.2's settings lack
    match = re.search(r"^set\s+spare_prefix\s+(\S+)\s*$", text, re.M)
    settings["spare_prefix"] = match.group(1) if match else "spare_"
    for key in ("spare_pitch_x", "spare_pitch_y"):
        match = re.search(rf"^set\s+{key}\s+([-\d.]+)\s*$", text, re.M)
        settings[key] = float(match.group(1)) if match else None
    masters = []
    for key in ("spare_flop_row", "spare_gate_row"):
        match = re.search(rf"^set\s+{key}\s+\{{([^}}]*)\}}", text, re.M)
        words = match.group(1).split() if match else []
        if len(words) % 2:
            fail(f"{path}: {key} does not parse")
        masters += words[1::2]
    settings["spare_masters"] = masters
    return settings


# ------------------------------------------------------------------------------
# Design of every stage
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, args):
        overrides = {}
        for entry in args.table:
            stage, _, path = entry.partition("=")
            if stage not in STAGES or not path:
                fail(f"--table {entry}: give STAGE=FILE with one of {' '.join(STAGES)}")
            overrides[stage] = path
        self.settings = read_settings(args.settings)
        self.master_areas = {}
        self.tables = {}
        self.stages = []
        for stage in STAGES:
            path = overrides.get(stage, os.path.join(args.tables, f"{stage}.tsv"))
            if stage in OPTIONAL_STAGES and not os.path.exists(path):
                continue
            self.tables[stage] = Table(stage, path, self.master_areas, self.settings["spare_prefix"])
            self.stages.append(stage)
        self.nets = read_nets(os.path.join(args.tables, "synth_nets.tsv"))
        self.synth = self.tables["synth"]
        self.final = self.tables["final"]
        self.check_spares()

        self.units = self.attribute_units()
        self.functions = {}

        # Stages at which each name entered, so that a name taken up again
        # after its removal counts as a new cell
        self.entries = {name: ["synth"] for name in self.synth.cells}
        for before, stage in zip(self.stages, self.stages[1:]):
            for name in self.tables[stage].cells:
                if name not in self.tables[before].cells:
                    self.entries.setdefault(name, []).append(stage)
        self.added_at = {name: entries[-1] for name, entries in self.entries.items()}

    # Spare cells come from the spares stage, fixed and untouchable, so each
    # one stays with its master from the stage that adds it to the end.
    def check_spares(self):
        synthesized = [cell.name for cell in self.synth.cells.values() if cell.cls in SPARES]
        if synthesized:
            fail(f"{self.synth.path}: {len(synthesized)} synthesized cells carry the spare prefix "
                 f"{self.settings['spare_prefix']}, such as {synthesized[0]}")
        for before, stage in zip(self.stages, self.stages[1:]):
            old, new = self.tables[before].cells, self.tables[stage].cells
            for name, cell in old.items():
                if cell.cls not in SPARES:
                    continue
                if name not in new:
                    fail(f"{self.tables[stage].path}: spare cell {name} of {before} is missing at {stage}")
                if new[name].master != cell.master:
                    fail(f"{self.tables[stage].path}: spare cell {name} is {new[name].master} at {stage}, "
                         f"{cell.master} at {before}")

    def entered(self, name, stage):
        position = self.stages.index(stage)
        return [entry for entry in self.entries[name] if self.stages.index(entry) <= position][-1]

    # Unit of every synthesized cell. Named cells take the first component
    # of their name, and a generate block takes its child as well. Each
    # unnamed cell takes the majority unit of the named cells that it reaches
    # through the fewest unnamed cells, forward first and then back.
    def attribute_units(self):
        units = {}
        self.basis = collections.Counter()
        for name in self.synth.cells:
            if not UNNAMED.match(name):
                units[name] = unit_of(name) or "(top level)"
                self.basis["by name"] += 1
        fanin = collections.defaultdict(set)
        fanout = collections.defaultdict(set)
        for drivers, loads in self.nets.values():
            for driver in drivers:
                if driver.startswith("@"):
                    continue
                for load in loads:
                    if not load.startswith("@"):
                        fanin[load].add(driver)
                        fanout[driver].add(load)
        for label, edges in (("through the fan-out", fanin), ("through the fan-in", fanout)):
            frontier = [name for name in units]
            while frontier:
                votes = collections.defaultdict(collections.Counter)
                for name in frontier:
                    for other in edges.get(name, ()):
                        if other not in units and other in self.synth.cells:
                            votes[other][units[name]] += 1
                frontier = []
                for other, counts in votes.items():
                    units[other] = min(counts, key=lambda unit: (-counts[unit], unit))
                    self.basis[label] += 1
                    frontier.append(other)
        for name in self.synth.cells:
            if name not in units:
                units[name] = "(no connection)"
                self.basis["none"] += 1
        return units

    # The scan enable tree holds the buffers that the scan_en port reaches,
    # and the scan data the buffers whose loads are all scan data pins or
    # scan data buffers.
    def function_sets(self, stage):
        if stage in self.functions:
            return self.functions[stage]
        table = self.tables[stage]
        driving = [cell for cell in table.cells.values() if cell.cls in BUFFERING and cell.net != "-"]
        by_input = collections.defaultdict(list)
        for cell in driving:
            by_input[cell.input].append(cell)
        enable = set()
        stack = [cell for cell in driving if cell.input == "scan_en" and cell.source == "port"]
        while stack:
            cell = stack.pop()
            if cell.name in enable:
                continue
            enable.add(cell.name)
            stack.extend(by_input.get(cell.net, ()))
        data = set()
        changed = True
        while changed:
            changed = False
            for cell in driving:
                if cell.name in data or cell.name in enable or not cell.kinds:
                    continue
                inside = all(load.name in data for load in by_input[cell.net])
                if all(kind == "ff_scan_data" or (kind == "buffer" and inside) for kind in cell.kinds):
                    data.add(cell.name)
                    changed = True
        self.functions[stage] = (enable, data)
        return enable, data

    def function(self, stage, name):
        cell = self.tables[stage].cells[name]
        if cell.cls == "tie cells":
            return "on scan pins" if cell.kinds["ff_scan_enable"] + cell.kinds["ff_scan_data"] else None
        if cell.cls not in BUFFERING:
            return None
        enable, data = self.function_sets(stage)
        if name in enable:
            return "scan enable tree"
        if name in data:
            return "scan data"
        return None


# ------------------------------------------------------------------------------
# Report text
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []

    def text(self, line=""):
        self.lines.append(line)

    def title(self, text):
        self.lines += [text, "=" * len(text), ""]

    def table(self, sentence, headers, rows):
        rows = [[number(cell) if isinstance(cell, (int, float)) else str(cell) for cell in row] for row in rows]
        widths = [len(header) for header in headers]
        for row in rows:
            widths = [max(width, len(cell)) for width, cell in zip(widths, row)]

        def line(cells):
            text = []
            for position, (cell, width) in enumerate(zip(cells, widths)):
                numeric = position > 0 and re.match(r"^[-+]?[\d,.]+( %)?$|^-$", cell) is not None
                text.append(cell.rjust(width) if numeric else cell.ljust(width))
            return "  " + "  ".join(text).rstrip()

        self.lines += [sentence, "", line(headers), "  " + "  ".join("-" * width for width in widths)]
        self.lines += [line(row) for row in rows]
        self.lines.append("")


def share(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "-"


# ------------------------------------------------------------------------------
# 1 Cell classes
# ------------------------------------------------------------------------------
def class_section(design, report):
    report.title("1 Standard cells by class")
    synth, final = design.synth, design.final
    counts = {table.stage: collections.Counter() for table in (synth, final)}
    areas = {table.stage: collections.Counter() for table in (synth, final)}
    for table in (synth, final):
        for cell in table.cells.values():
            counts[table.stage][cell.cls] += 1
            areas[table.stage][cell.cls] += cell.area
    total = final.area()
    rows = []
    for label in CLASS_ORDER:
        if label in EXCLUDED + APART or not (counts["synth"][label] or counts["final"][label]):
            continue
        rows.append([label, counts["synth"][label], areas["synth"][label], counts["final"][label],
                     areas["final"][label], areas["final"][label] - areas["synth"][label],
                     share(areas["final"][label], total)])
    standard = [label for label in CLASS_ORDER if label not in EXCLUDED + APART]
    synth_total = sum(areas["synth"][label] for label in standard)
    rows.append(["standard cells", sum(counts["synth"][label] for label in standard), synth_total,
                 sum(counts["final"][label] for label in standard), total, total - synth_total, "100.0 %"])
    buffering = [sum(counts[stage][label] for label in BUFFERING) for stage in ("synth", "final")]
    buffering_area = [sum(areas[stage][label] for label in BUFFERING) for stage in ("synth", "final")]
    rows.append(["of which buffers, inverters, delay cells", buffering[0], buffering_area[0], buffering[1],
                 buffering_area[1], buffering_area[1] - buffering_area[0], share(buffering_area[1], total)])
    report.table("The synthesized netlist and the final layout are counted by class of master. Areas are in um2 and "
                 "the share is of the final standard-cell area.",
                 ["class", "synthesized", "um2", "final", "um2", "change um2", "share"], rows)

    excluded = [f"{counts['final'][label]:,} {label} cells ({areas['final'][label]:,.0f} um2)"
                for label in EXCLUDED]
    report.text("Excluded from the standard-cell area: " + ", ".join(excluded) + ".")
    report.text()

    srams = collections.Counter(cell.master for cell in final.cells.values() if cell.cls == "SRAMs")
    rows = [[master, count, design.master_areas[master][0], count * design.master_areas[master][0]]
            for master, count in sorted(srams.items())]
    rows.append(["all", sum(srams.values()), "", sum(count * design.master_areas[master][0]
                                                      for master, count in srams.items())])
    report.table("The SRAMs are listed apart.", ["master", "instances", "um2 each", "um2"], rows)

    same = sorted(design.tables["fill"].cells) == sorted(final.cells) and all(
        design.tables["fill"].cells[name].master == cell.master for name, cell in final.cells.items())
    report.text(f"The routed DEF holds {len(final.cells):,} instances"
                + (", the same instances and masters as the fill stage database." if same
                   else ", which differ from those of the fill stage database (see section 3)."))
    report.text()
    return total


# ------------------------------------------------------------------------------
# 2 Units
# ------------------------------------------------------------------------------
def unit_column(cls):
    if "flip-flops" in cls:
        return "flip-flops"
    return "buffers" if cls in BUFFERING else "logic"


def tie_unit(name):
    # A tie is named after its load with a number added, and a load of the
    # top level has no hierarchy in its name.
    unit = unit_of(name)
    if unit is None and not UNNAMED.match(name.rpartition("_")[0]):
        unit = "(top level)"
    return unit


def step_of(design, name):
    stage = design.added_at[name]
    cell = design.tables[stage].cells[name]
    return stage, step_label(design, stage, cell)


def unit_section(design, report, total):
    report.title("2 Standard cells by unit")
    final = design.final
    groups = collections.defaultdict(collections.Counter)
    copies = collections.defaultdict(set)
    instances = collections.defaultdict(collections.Counter)
    added = collections.defaultdict(collections.Counter)
    synth_area = collections.Counter()
    for cell in design.synth.standard():
        synth_area[group_of(design.units[cell.name])] += cell.area
    for cell in final.standard():
        if design.added_at[cell.name] == "synth":
            unit = design.units[cell.name]
            group = group_of(unit)
            copies[group].add(unit)
            groups[group]["cells"] += 1
            groups[group]["area"] += cell.area
            groups[group][unit_column(cell.cls)] += cell.area
            instances[unit]["cells"] += 1
            instances[unit]["area"] += cell.area
        elif cell.cls == "tie cells" and tie_unit(cell.name):
            unit = tie_unit(cell.name)
            groups[group_of(unit)]["ties"] += 1
            groups[group_of(unit)]["tie area"] += cell.area
            instances[unit]["tie area"] += cell.area
        else:
            stage, label = step_of(design, cell.name)
            added[(design.stages.index(stage), stage, label)]["cells"] += 1
            added[(design.stages.index(stage), stage, label)]["area"] += cell.area

    rows = []
    for group in sorted(groups, key=lambda group: -(groups[group]["area"] + groups[group]["tie area"])):
        values = groups[group]
        unit_area = values["area"] + values["tie area"]
        rows.append([group, len(copies[group]) or "-", values["cells"], values["area"], values["flip-flops"],
                     values["logic"], values["buffers"], synth_area[group], values["ties"], values["tie area"],
                     unit_area, share(unit_area, total)])
    named = sum(values["area"] + values["tie area"] for values in groups.values())
    report.table("Synthesized cells are counted by unit in the final layout, at their placed size. A unit is the first "
                 "component of an instance name, with the child of a generate block (g_lane[3].u_coef_unit), and the "
                 "copies of a generate block are added up. The unnamed cells of the synthesized netlist take the unit "
                 "of the named cells that they feed, nearest first. Tie cells are named after their load, so they "
                 "take its unit. Areas are in um2, and the column synthesized gives the unit's area in the "
                 "synthesized netlist.",
                 ["unit", "copies", "cells", "um2", "flip-flops", "logic", "buffers", "synthesized", "ties",
                  "tie um2", "total um2", "share"], rows)
    report.text("Units of the synthesized cells: "
                + ", ".join(f"{count:,} {label}" for label, count in design.basis.items()) + ".")
    report.text()

    rows = [[stage, label, values["cells"], values["area"], share(values["area"], total)]
            for (_, stage, label), values in sorted(added.items(), key=lambda item: (item[0][0], -item[1]["area"]))]
    flow_area = sum(values["area"] for values in added.values())
    rows.append(["all", "", sum(values["cells"] for values in added.values()), flow_area, share(flow_area, total)])
    report.table("Cells that the flow added carry no unit and are listed under the step that added them (section 3).",
                 ["stage", "step", "cells", "um2", "share"], rows)
    if abs(named + flow_area - total) > AREA_TOLERANCE:
        fail(f"units and steps add up to {named + flow_area:.3f} um2, the final layout has {total:.3f} um2")
    report.text(f"The units ({named:,.0f} um2) and the flow steps ({flow_area:,.0f} um2) add up to the final "
                f"standard-cell area of {total:,.0f} um2.")
    report.text()

    rows = []
    for unit in sorted(instances, key=natural):
        if group_of(unit) == unit:
            continue
        values = instances[unit]
        rows.append([unit, values["cells"], values["area"], values["tie area"], values["area"] + values["tie area"]])
    report.table("The copies of each generate block are listed one by one.",
                 ["unit", "cells", "um2", "tie um2", "total um2"], rows)


# ------------------------------------------------------------------------------
# 3 Flow steps
# ------------------------------------------------------------------------------
def step_label(design, stage, cell):
    name = cell.name
    function = design.function(stage, name)
    suffix = f", {function}" if function else ""
    if cell.cls in EXCLUDED:
        return "fill (excluded)"
    if cell.cls in SPARES:
        return "spare clusters"
    if stage == "scan_swap" and cell.cls == "tie cells":
        return "tie holding the scan pins until the chains are stitched"
    if stage == "global_place":
        if cell.cls == "tie cells":
            return "ties (repair_tie_fanout)" + suffix
        if PORT_BUFFER.match(name):
            return "port buffers (buffer_ports)"
        if REPAIR_SETUP.match(name):
            return "repair within timing-driven placement" + suffix
        if REPAIR_DESIGN.match(name):
            return "electrical repair (repair_design)" + suffix
    if stage == "scan_stitch":
        if SCAN_PORT_BUFFER.match(name):
            return "scan port buffers"
        if REPAIR_DESIGN.match(name) or REPAIR_SETUP.match(name):
            return "electrical repair (repair_design)" + (suffix or ", stitched flip-flop outputs")
    if stage == "ties" and cell.cls == "tie cells":
        return "shared ties"
    if stage == "cts":
        if CLOCK_BUFFER.match(name):
            return "clock trees (clock_tree_synthesis)"
        if REPAIR_DESIGN.match(name):
            return "design repair (repair_design)" + suffix
        if REPAIR_SETUP.match(name):
            return "setup repair, buffers (repair_timing)" + suffix
        if REMAP.match(name):
            return "setup repair, rebuilt logic (repair_timing)"
        if HOLD.match(name):
            return "hold repair (repair_timing)" + suffix
    if stage == "antenna" and ANTENNA.match(name):
        return "antenna diodes (repair_antennas)"
    if stage == "eco":
        if HOLD.match(name):
            return "hold repair on the routed layout" + suffix
        if REPAIR_DESIGN.match(name) or REPAIR_SETUP.match(name) or REMAP.match(name):
            return "setup and electrical repair on the routed layout" + suffix
    return f"other {cell.cls}" + suffix


def origin_of(design, name, stage):
    entry = design.entered(name, stage)
    return "synthesized" if entry == "synth" else f"added at {entry}"


def stage_changes(design, before, stage):
    old, new, final = design.tables[before], design.tables[stage], design.final
    lines = collections.defaultdict(collections.Counter)
    for name, cell in new.cells.items():
        if cell.cls in APART:
            continue
        if name not in old.cells:
            line = lines[("added", step_label(design, stage, cell), cell.cls)]
            line["cells"] += 1
            line["area"] += cell.area
            if name in final.cells and design.added_at[name] == stage:
                line["final"] += 1
                line["final area"] += final.cells[name].area
        elif old.cells[name].master != cell.master:
            swap = stage == "scan_swap" and "flip-flops" in cell.cls
            line = lines[("resized", "scan flip-flops in place of plain ones" if swap else f"resized {cell.cls}",
                          cell.cls)]
            line["cells"] += 1
            line["area"] += cell.area - old.cells[name].area
    for name, cell in old.cells.items():
        if name in new.cells or cell.cls in APART:
            continue
        function = design.function(before, name)
        label = f"removed {cell.cls}, {origin_of(design, name, before)}" + (f", {function}" if function else "")
        lines[("removed", label, cell.cls)]["cells"] -= 1
        lines[("removed", label, cell.cls)]["area"] -= cell.area
    order = ["added", "resized", "removed"]
    return sorted(lines.items(), key=lambda item: (order.index(item[0][0]), -abs(item[1]["area"])))


def step_section(design, report, total):
    report.title("3 Cells added and removed by each flow step")
    final = design.final
    rows = []
    previous = None
    for stage in design.stages:
        table = design.tables[stage]
        cells = table.standard()
        rows.append([stage, len(cells), table.area(cells), "-" if previous is None else table.area(cells) - previous])
        previous = table.area(cells)
    report.table("The standard cells of each stage table are counted without fill and SRAMs, and the change is "
                 "against the stage before.", ["stage", "cells", "um2", "change um2"], rows)

    rows = []
    kept = collections.Counter()
    for before, stage in zip(design.stages, design.stages[1:]):
        lines = stage_changes(design, before, stage)
        if not lines:
            rows.append([stage, "nothing added, removed or resized", 0, 0.0, "-", "-"])
        change = 0.0
        for (kind, label, cls), values in lines:
            added = kind == "added"
            named = label if not added or label.startswith(("other", "fill")) else f"{label}: {cls}"
            rows.append([stage, named, values["cells"], values["area"], values["final"] if added else "-",
                         values["final area"] if added else "-"])
            if cls not in EXCLUDED:
                change += values["area"]
                if added:
                    kept["cells"] += values["final"]
                    kept["area"] += values["final area"]
        table_change = design.tables[stage].area() - design.tables[before].area()
        if abs(change - table_change) > AREA_TOLERANCE:
            fail(f"the changes of {stage} add up to {change:.3f} um2, its table differs by {table_change:.3f} um2")
    report.table("Each instance is put to the stage in which it first appears and split by master class and name "
                 "pattern, with the command that adds such cells in brackets. A buffer is put to the scan enable "
                 "tree when the scan_en port reaches it through buffers, and to the scan data when all its loads are "
                 "scan data pins or such buffers, in the table of the stage that adds it. Resized cells give the "
                 "change of area. The last two columns give what is left of each line in the final layout, at its "
                 "final size.",
                 ["stage", "change", "cells", "um2", "in final", "final um2"], rows)

    synthesized = [cell for cell in final.standard() if design.added_at[cell.name] == "synth"]
    synth_area = sum(design.synth.cells[cell.name].area for cell in synthesized)
    report.text(f"Of the cells added after synthesis, {kept['cells']:,} are in the final layout with "
                f"{kept['area']:,.0f} um2 ({share(kept['area'], total)} of the standard-cell area), listed by step "
                f"in section 2. The final layout also holds {len(synthesized):,} of the "
                f"{len(design.synth.standard()):,} synthesized standard cells, {synth_area:,.0f} um2 at their "
                f"synthesized size and {final.area(synthesized):,.0f} um2 as placed, after the swap to scan "
                f"flip-flops and resizing.")
    report.text()

    enable, data = design.function_sets("final")
    pins = collections.Counter()
    for name in enable:
        pins.update(final.cells[name].kinds)
    rows = []
    for label, names in (("scan enable tree", enable), ("scan data", data)):
        cells = [final.cells[name] for name in sorted(names)]
        masters = collections.Counter(cell.master for cell in cells)
        patterns = collections.Counter(re.sub(r"\d+", "N", cell.name) for cell in cells)
        rows.append([label, len(cells), final.area(cells), ", ".join(f"{count} {pattern}" for pattern, count
                                                                       in patterns.most_common(5)),
                     ", ".join(f"{count} {master}" for master, count in masters.most_common(4))])
    report.table("The scan networks of the final layout, with their names and masters.",
                 ["network", "cells", "um2", "names", "masters"], rows)
    leaves = sum(1 for name in enable if final.cells[name].kinds["ff_scan_enable"])
    direct = [final.cells[name] for name in data if final.cells[name].kinds["ff_scan_data"]]
    feeding = sum(1 for cell in final.cells.values() if cell.cls in BUFFERING and cell.kinds["ff_scan_data"])
    report.text(f"The scan enable tree drives {pins['ff_scan_enable']:,} flip-flop scan enable pins and "
                f"{pins['gate_enable']:,} clock gate enable pins, {leaves:,} of its cells drive scan enable pins "
                f"directly. Of the scan data buffers, {len(direct):,} drive a scan data pin directly, "
                f"{sum(1 for cell in direct if HOLD.match(cell.name)):,} of them hold buffers. In all "
                f"{feeding:,} buffers, inverters and delay cells drive scan data pins, with other loads or not.")
    report.text()


# ------------------------------------------------------------------------------
# 4 Ties
# ------------------------------------------------------------------------------
def tie_section(design, report):
    report.title("4 Tie cells by what they hold")
    final = design.final
    classes = collections.defaultdict(list)
    banks = collections.Counter()
    for cell in final.cells.values():
        if cell.cls != "tie cells":
            continue
        kinds = set(cell.kinds)
        srams = {kind.partition("@")[2] for kind in kinds if kind.startswith("sram@")}
        if kinds == {"ff_reset"}:
            label = "flip-flop asynchronous reset or set pins"
        elif kinds == {"ff_data"}:
            label = "flip-flop data pins"
        elif srams and all(kind.startswith("sram@") for kind in kinds):
            masters = {final.cells[sram].master if sram in final.cells else "?" for sram in srams}
            label = "SRAM pins, " + ", ".join(sorted(masters))
            for sram in srams:
                banks[sram] += 1
        elif not kinds:
            label = "no load"
        else:
            label = "other: " + ", ".join(sorted(kinds))
        classes[label].append(cell)

    def row(label, cells):
        distances = [cell.hpwl for cell in cells if cell.hpwl is not None]
        return [label, sum(1 for cell in cells if cell.master.endswith("hi")),
                sum(1 for cell in cells if cell.master.endswith("lo")), len(cells), final.area(cells),
                f"{sum(distances) / len(distances):.1f}" if distances else "-",
                f"{max(distances):.1f}" if distances else "-",
                sum(1 for distance in distances if distance > FAR_TIE_UM),
                f"{sum(cell.loads for cell in cells) / len(cells):.2f}" if cells else "-"]

    rows = [row(label, cells) for label, cells in sorted(classes.items(), key=lambda item: -len(item[1]))]
    ties = [cell for cells in classes.values() for cell in cells]
    rows.append(row("all", ties))
    report.table("The tie cells of the final layout are sorted by the pins that they hold. The distance is the "
                 "half-perimeter of the tie net in um, which for one load is the distance from tie pin to load pin.",
                 ["holds", "high", "low", "cells", "um2", "mean um", "max um", f"over {FAR_TIE_UM:.0f} um",
                  "loads each"], rows)

    rows = [[sram, final.cells[sram].master if sram in final.cells else "?", count]
            for sram, count in sorted(banks.items(), key=lambda item: natural(item[0]))]
    report.table("Ties on SRAM pins are counted by bank.", ["SRAM", "master", "ties"], rows)

    far = sorted((cell for cell in ties if cell.hpwl is not None and cell.hpwl > FAR_TIE_UM),
                 key=lambda cell: -cell.hpwl)
    if far:
        rows = [[cell.name, cell.master, ", ".join(sorted(cell.kinds)), f"{cell.hpwl:.1f}",
                 design.added_at[cell.name]] for cell in far[:10]]
        report.table(f"The ties farthest from their load, of {len(far)} over {FAR_TIE_UM:.0f} um.",
                     ["tie", "master", "holds", "um", "added at"], rows)

    spare_ties = [cell for cell in final.cells.values() if cell.cls == SPARE_TIES]
    if spare_ties:
        report.text(f"The {len(spare_ties):,} ties of the spare clusters, holding "
                    f"{sum(cell.loads for cell in spare_ties):,} spare cell pins, are left out here and counted in "
                    f"section 1 as spare ties.")
        report.text()
    synth_ties = [cell for cell in design.synth.cells.values() if cell.cls == "tie cells"]
    report.text(f"The synthesized netlist has {len(synth_ties)} tie cells, holding "
                + ", ".join(f"{cell.loads:,} pins ({cell.master})" for cell in synth_ties) + ".")
    report.text()


# ------------------------------------------------------------------------------
# 5 Synthesized buffers
# ------------------------------------------------------------------------------
def synth_buffer_section(design, report):
    report.title("5 Buffers and inverters of the synthesized netlist")
    synth = design.synth
    nets = design.nets

    def buffering(name):
        return name in synth.cells and synth.cells[name].cls in BUFFERING

    kinds = {}
    for cell in synth.cells.values():
        if cell.cls not in BUFFERING:
            continue
        if cell.input not in nets or cell.net not in nets:
            fail(f"{design.synth.path}: net {cell.input} or {cell.net} of {cell.name} is not in the net table")
        drivers, siblings = nets[cell.input]
        _, loads = nets[cell.net]
        if any(load.startswith("@") for load in loads) or any(driver.startswith("@") for driver in drivers):
            kinds[cell.name] = "port"
        elif any(buffering(load) for load in loads) or any(buffering(driver) for driver in drivers) \
                or sum(1 for sibling in siblings if buffering(sibling)) > 1:
            kinds[cell.name] = "fanout buffering"
        else:
            kinds[cell.name] = "other"
    labels = ["fanout buffering", "port", "other"]

    groups = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        group = group_of(design.units[name])
        groups[group][kind] += 1
        groups[group][kind + " area"] += synth.cells[name].area
        if name in design.final.cells and design.added_at[name] == "synth":
            groups[group]["kept"] += 1
    rows = []
    for group in sorted(groups, key=lambda group: -sum(groups[group][label + " area"] for label in labels)):
        values = groups[group]
        rows.append([group] + [value for label in labels for value in (values[label], values[label + " area"])]
                    + [sum(values[label] for label in labels), sum(values[label + " area"] for label in labels),
                       values["kept"]])
    everything = collections.Counter()
    for values in groups.values():
        everything.update(values)
    rows.append(["all"] + [value for label in labels for value in (everything[label], everything[label + " area"])]
                + [sum(everything[label] for label in labels), sum(everything[label + " area"] for label in labels),
                   everything["kept"]])
    report.table("The synthesized buffers and inverters are counted by unit and by what they drive. A cell is port "
                 "buffering when it drives an output port or is driven by an input port, fanout buffering when it "
                 "drives or is driven by another buffer or inverter or shares its input with one, and other when it "
                 "only inverts or repeats a signal for logic. Kept counts those still in the final layout.",
                 ["unit", "fanout", "um2", "port", "um2", "other", "um2", "cells", "um2", "kept"], rows)

    rows = []
    for label in labels:
        names = [name for name, kind in kinds.items() if kind == label]
        masters = collections.Counter(synth.cells[name].master for name in names)
        fanouts = [len(nets[synth.cells[name].net][1]) for name in names]
        kept = [design.final.cells[name] for name in names
                if name in design.final.cells and design.added_at[name] == "synth"]
        rows.append([label, len(names), f"{sum(fanouts) / len(fanouts):.1f}" if fanouts else "-", len(kept),
                     design.final.area(kept),
                     ", ".join(f"{count} {master}" for master, count in masters.most_common(5))])
    report.table("The same cells by master, with their mean fanout and what is left of them in the final layout at "
                 "its final size.", ["drives", "cells", "mean fanout", "kept", "kept um2", "masters"], rows)


# ------------------------------------------------------------------------------
# 6 Outline
# ------------------------------------------------------------------------------
def outline_section(design, report, total):
    report.title("6 Outline")
    settings = design.settings
    twins = settings["scan_twins"]
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for cell in design.tables["floorplan"].cells.values():
        if cell.cls in APART:
            macro_area += cell.area
            continue
        if cell.master in twins:
            twin = twins[cell.master]
            if twin not in design.master_areas:
                fail(f"scan twin {twin} of {cell.master} is in no stage table, so its area is not known")
            cell_area += design.master_areas[twin][0]
            flops += 1
        else:
            cell_area += cell.area
    utilization = settings["target_utilization"]
    core_area = (cell_area + macro_area) / utilization

    # The floorplan step counts the spare clusters to come, one for each
    # pitch of the grid outside the SRAMs and one for each SRAM's band, and
    # sizes the core for them too. Tcl rounds halves away from zero.
    spare_rows = []
    if any(cell.cls in SPARES for cell in design.final.cells.values()) and settings["spare_pitch_x"] \
            and settings["spare_pitch_y"] and settings["spare_masters"]:
        unknown = [master for master in settings["spare_masters"] if master not in design.master_areas]
        if unknown:
            fail(f"spare master {unknown[0]} of the flow settings is in no stage table, so its area is not known")
        cluster_area = sum(design.master_areas[master][0] for master in settings["spare_masters"])
        macros = sum(1 for cell in design.tables["floorplan"].cells.values() if cell.cls in APART)
        clusters = 0
        for _ in range(20):
            clusters = math.floor((core_area - macro_area) / (settings["spare_pitch_x"] * settings["spare_pitch_y"])
                                  + 0.5) + macros
            core_area = (cell_area + clusters * cluster_area + macro_area) / utilization
        cluster = re.compile(rf"^{re.escape(settings['spare_prefix'])}(\d+)_")
        placed = len({match.group(1) for match in (cluster.match(cell.name) for cell in design.final.cells.values()
                                                   if cell.cls in SPARES) if match})
        spare_rows.append(["spare clusters foreseen by the floorplan", f"{clusters * cluster_area:,.0f} um2",
                           f"{clusters} clusters of {cluster_area:.1f} um2, {placed} placed"])

    row, site = settings["row_height"], settings["site_width"]
    core_height = round(math.sqrt(core_area / settings["core_aspect"]) / row) * row
    core_width = round(core_area / core_height / site) * site
    die_width = core_width + 2 * settings["core_margin_x"]
    die_height = core_height + 2 * settings["core_margin_y"]

    die = design.final.boxes["die"]
    core = design.final.boxes["core"]
    built_core = (core[2] - core[0]) * (core[3] - core[1])
    srams = sum(cell.area for cell in design.final.cells.values() if cell.cls in APART)
    fill = sum(cell.area for cell in design.final.cells.values() if cell.cls in EXCLUDED)
    rows = [
        ["standard cells at the floorplan, flip-flops at scan twin area", f"{cell_area:,.0f} um2",
         f"{flops:,} flip-flops counted as their scan twins"],
        ["SRAMs", f"{macro_area:,.0f} um2", ""],
    ] + spare_rows + [
        ["starting utilization", f"{utilization:.2f}", "flow settings"],
        ["core aspect", f"{settings['core_aspect']:.1f}", "width over height"],
        ["core", f"{core_width:.2f} x {core_height:.2f} um", f"{core_width * core_height / 1e6:.3f} mm2"],
        ["die", f"{die_width:.2f} x {die_height:.2f} um",
         f"{die_width * die_height / 1e6:.3f} mm2, margins {settings['core_margin_x']} and "
         f"{settings['core_margin_y']} um"],
        ["core of the final layout", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um",
         f"{built_core / 1e6:.3f} mm2"],
        ["die of the final layout", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um",
         f"{(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.3f} mm2"],
        ["final utilization, standard cells and SRAMs", share(total + srams, built_core),
         f"{total + srams:,.0f} um2 placed over the core"],
        ["final utilization with fill", share(total + srams + fill, built_core), f"{fill:,.0f} um2 of fill"],
        ["final utilization, standard cells alone", share(total, built_core),
         f"{total / (built_core - srams) * 100:.1f} % of the core outside the SRAMs"],
    ]
    report.table("The floorplan step sizes the core from the area of the cells that it holds once the synthesized "
                 "buffers are removed, each flip-flop at the area of its scan twin, and the SRAM area at the starting "
                 "utilization and aspect, on whole rows and sites."
                 + (" The spare clusters that it foresees are added to the cells." if spare_rows else ""),
                 ["figure", "value", "note"], rows)
    match = abs(core[2] - core[0] - core_width) < 0.01 and abs(core[3] - core[1] - core_height) < 0.01
    report.text("The derived core is the core of the final layout." if match else
                "The derived core differs from the core of the final layout, so the outline was not derived from "
                "this netlist with these settings.")
    report.text()


def breakdown(args):
    design = Design(args)
    report = Report()
    report.title("Standard-cell area breakdown of czt_engine")
    report.text(f"Tables: {os.path.normpath(args.tables)}")
    report.text("Stages: " + " ".join(design.stages) + "".join(
        f" (no {stage} stage in this flow folder)" for stage in OPTIONAL_STAGES if stage not in design.stages))
    report.text(f"Standard-cell area of the final layout, without fill and SRAMs: {design.final.area():,.1f} um2 in "
                f"{len(design.final.standard()):,} cells.")
    report.text()
    total = class_section(design, report)
    unit_section(design, report, total)
    step_section(design, report, total)
    tie_section(design, report)
    synth_buffer_section(design, report)
    outline_section(design, report, total)
    return "\n".join(report.lines)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by class, unit and flow step.")
    parser.add_argument("tables", help="folder of the stage tables and synth_nets.tsv")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings (default flow/settings.tcl)")
    parser.add_argument("--table", action="append", default=[], metavar="STAGE=FILE",
                        help="read the table of STAGE from FILE")
    parser.add_argument("--out", help="report file (default standard output)")
    args = parser.parse_args()
    if not os.path.isdir(args.tables):
        print(f"area_breakdown: FAIL {args.tables}: folder of the stage tables is missing", file=sys.stderr)
        return 1
    try:
        text = breakdown(args)
    except BreakdownError as error:
        print(f"area_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
        print(f"area_breakdown: PASS, report in {args.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
