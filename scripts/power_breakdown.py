#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py   power of a run by clock-gating domain
# ------------------------------------------------------------------------------
import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FIGURES = [
    ("power",         "power_mw"),
    ("internal",      "internal_power_mw"),
    ("switching",     "switching_power_mw"),
    ("leakage",       "leakage_power_mw"),
    ("clock",         "clock_power_mw"),
    ("sequential",    "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro",         "macro_power_mw"),
]

TRACE_COLUMNS = ["kind", "root", "domain", "level", "instance", "cell", "pin", "driver",
                 "net", "sinks", "clock_pins", "pin_cap_pf"]

# Largest share of power_mw by which the instance table or the sum of the
# sections may differ from it
TOLERANCE = 0.001

COMBINATIONAL_CLASSES = ["logic", "rebuffer", "fanout", "load_slew", "hold", "port buffer"]
CLASS_PATTERNS = [
    ("rebuffer",    re.compile(r"^rebuffer\d+$")),
    ("fanout",      re.compile(r"^fanout\d+$")),
    ("load_slew",   re.compile(r"^load_slew\d+$")),
    ("hold",        re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input\d+|output\d+|scan_\w+_buffer(_\d+)?)$")),
]

PHYSICAL_KINDS = ["filler", "tap", "antenna", "tie"]

# Units of both levels by instance name, first match taken. The clock gates
# and the reset synchronizers of the top go with the kernel words and glue.
UNITS = [
    ("output multipliers",     ("g_lane[*].u_out_mult",)),
    ("lane coefficient units", ("g_lane[*].u_coef_unit",)),
    ("premultiplier",          ("u_premult",)),
    ("butterfly",              ("u_butterfly",)),
    ("read crossbar",          ("u_read_xbar",)),
    ("write crossbar",         ("u_write_xbar",)),
    ("working banks",          ("g_work_bank[*]",)),
    ("kernel banks",           ("g_kernel_bank[*]",)),
    ("bank scheduler",         ("u_bank_sched",)),
    ("output reorder",         ("u_out_reorder",)),
    ("input stage",            ("u_in_stage",)),
    ("ring node",              ("u_ring_node",)),
]
OTHER_UNIT = "kernel words and top glue"
UNIT_CLASSES = ["registers", "logic", "SRAM"]
ENDPOINT_KINDS = ("register", "macro", "clock_gate")

# Spare cells hang on tie nets with their outputs open, so anything above
# this much internal or switching power in one of them means it is wired in.
SPARE_DYNAMIC_W = 1e-9

ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def unit_of(name):
    collapsed = re.sub(r"\[\d+\]", "[*]", name)
    head, dot, _ = collapsed.rpartition(".")
    return head if dot else "(top)"


def top_unit(unit):
    for label, prefixes in UNITS:
        if any(unit == prefix or unit.startswith(prefix + ".") for prefix in prefixes):
            return label
    return OTHER_UNIT


def class_of(name):
    for label, pattern in CLASS_PATTERNS:
        if pattern.match(name):
            return label
    return "logic"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def open_input(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return open(path)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_figures(path):
    with open_input(path, "report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"report {path} does not parse: {error}")
    section = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(section, dict) or not isinstance(section.get("figures"), dict):
        fail(f"report {path} has no power section with figures")
    figures = {}
    for label, key in FIGURES:
        entry = section["figures"].get(key)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"report {path} has no figure {key} in its power section")
        figures[label] = entry["value"] * 1e-3
    if figures["power"] <= 0:
        fail(f"report {path} gives power_mw {figures['power'] * 1e3}")
    run_text = next((item.get("text", "") for item in section.get("items", []) if item.get("name") == "total"), "")
    return figures, section.get("status", "?"), run_text


def read_instances(path):
    instances = {}
    with open_input(path, "instance table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"instance table {path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"instance table {path} line {number} has {len(fields)} fields, not {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            if not name or not cell:
                fail(f"instance table {path} line {number} has no instance or cell name")
            try:
                figures = tuple(float(fields[position]) for position in index[2:])
            except ValueError:
                fail(f"instance table {path} line {number} has a figure that is not a number")
            if not all(math.isfinite(value) for value in figures):
                fail(f"instance table {path} line {number} has a figure that is not finite")
            if abs(sum(figures[:3]) - figures[3]) > 1e-6 * abs(figures[3]) + 1e-15:
                fail(f"instance table {path} line {number}: total_w is not the sum of its parts")
            if name in instances:
                fail(f"instance table {path} line {number} repeats instance {name}")
            instances[name] = (cell,) + figures
    if not instances:
        fail(f"instance table {path} has no rows")
    return instances


def read_ended(path, what):
    # The network script ends each file with a line 'end'. A file without it
    # was cut short by a failed run.
    with open_input(path, what) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{what} {path} does not end with its end line")
    return lines[:-1]


def read_netlist(path):
    masters = {}
    names = {}
    cells = {}
    nets = []
    odb = None
    voltage = None
    for number, line in enumerate(read_ended(path, "netlist"), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "inst":
                names[fields[1]] = fields[2]
                cells[fields[1]] = fields[3]
            elif fields[0] == "net":
                nets.append((fields[1], fields[2].split(), fields[3].split()))
            elif fields[0] == "master":
                pins = {}
                for entry in fields[3].split():
                    pin, direction, flag, cap = entry.split(":")
                    pins[pin] = (direction, flag, float(cap))
                masters[fields[1]] = (fields[2], pins)
            elif fields[0] == "odb":
                odb = (fields[1], int(fields[2]))
            elif fields[0] == "voltage":
                voltage = float(fields[1])
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"netlist {path} line {number} does not parse")
    if odb is None or voltage is None or not names or not nets:
        fail(f"netlist {path} lacks its odb, voltage, instance or net lines")
    for ident, cell in cells.items():
        if cell not in masters:
            fail(f"netlist {path}: instance {names[ident]} has cell {cell}, which has no master line")
    return masters, names, cells, nets, odb, voltage


def read_trace(path):
    lines = read_ended(path, "clock network trace")
    if not lines or lines[0].split("\t") != TRACE_COLUMNS:
        fail(f"clock network trace {path} does not have the columns {' '.join(TRACE_COLUMNS)}")
    records = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TRACE_COLUMNS):
            fail(f"clock network trace {path} line {number} does not parse")
        record = dict(zip(TRACE_COLUMNS, fields))
        try:
            record["level"] = int(record["level"])
            if record["kind"] == "net":
                record["sinks"] = int(record["sinks"])
                record["clock_pins"] = int(record["clock_pins"])
                record["pin_cap_pf"] = float(record["pin_cap_pf"])
        except ValueError:
            fail(f"clock network trace {path} line {number} does not parse")
        records.append(record)
    if not any(record["kind"] == "net" for record in records):
        fail(f"clock network trace {path} has no clock net")
    return records


def read_activity(path, wanted):
    activity = {}
    with open_input(path, "activity") as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"activity {path} line {number} does not parse")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"activity {path} line {number} does not parse")
    return activity


# ------------------------------------------------------------------------------
# Design of the run
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, args):
        self.spare_prefix = args.spare_prefix
        self.figures, self.status, self.run_text = read_figures(args.report)
        self.instances = read_instances(args.instances)
        masters, names, cells, nets, odb, self.voltage = read_netlist(os.path.join(args.network, "netlist.tsv"))
        trace = read_trace(os.path.join(args.network, "clock_network.tsv"))

        odb_file = os.path.join(args.run, "layout", "final.odb")
        if not os.path.isfile(odb_file):
            fail(f"database {odb_file} is missing")
        if os.path.realpath(odb[0]) != os.path.realpath(odb_file) or os.path.getsize(odb_file) != odb[1]:
            fail(f"netlist was written from {odb[0]}, not from {odb_file} as it is now")

        # Database against instance table
        self.names = names
        self.ident = {name: ident for ident, name in names.items()}
        only_table = sorted(set(self.instances) - set(self.ident))
        only_database = sorted(set(self.ident) - set(self.instances))
        if only_table:
            fail(f"{len(only_table)} instances of the table are not in the database, such as {only_table[0]}")
        if only_database:
            fail(f"{len(only_database)} instances of the database are not in the table, "
                 f"such as {only_database[0]}")
        for name, ident in self.ident.items():
            if self.instances[name][0] != cells[ident]:
                fail(f"instance {name} is {self.instances[name][0]} in the table and {cells[ident]} in the database")
        self.kind = {name: masters[cells[ident]][0] for name, ident in self.ident.items()}
        self.nets = nets

        self.output_pin = {}
        for cell, (_, pins) in masters.items():
            outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
            if outputs:
                self.output_pin[cell] = outputs[0]

        # Clock network
        self.tree_cells = {}
        self.gates = {}
        self.sinks = []
        self.clock_nets = []
        self.others = []
        self.roots = {}
        for record in trace:
            self.roots.setdefault(record["domain"], record["root"])
            if record["kind"] in ("buffer", "inverter"):
                self.tree_cells[record["instance"]] = record
            elif record["kind"] == "gate":
                self.gates[record["instance"]] = record
            elif record["kind"] in ("register", "macro"):
                self.sinks.append(record)
            elif record["kind"] == "net":
                self.clock_nets.append(record)
            else:
                self.others.append(record)
        for name in list(self.tree_cells) + list(self.gates) + [record["instance"] for record in self.sinks]:
            if name not in self.instances:
                fail(f"clock network trace names {name}, which is not in the instance table")
            if name.startswith(self.spare_prefix):
                fail(f"spare cell {name} is on the clock network, its clock pin should be tied low")
        for record in self.clock_nets:
            driver = record["driver"]
            if not driver.startswith("@") and driver not in self.tree_cells and driver not in self.gates:
                fail(f"clock network trace has net {record['net']} driven by {driver}, which it does not list")

        # Activity of gates and clock drivers
        wanted = set()
        for name in self.gates:
            wanted.update({f"{name}.CLK", self.output_of(name)})
        needed = {self.output_of(record["driver"]) for record in self.clock_nets
                  if not record["driver"].startswith("@")}
        self.activity = read_activity(args.activity, wanted | needed)
        absent = sorted(needed - set(self.activity))
        if absent:
            fail(f"activity {args.activity} has no activity for {len(absent)} clock drivers, such as {absent[0]}")

    def output_of(self, name):
        return f"{name}.{self.output_pin[self.instances[name][0]]}"

    def power(self, names):
        total = [0.0] * 4
        for name in names:
            for position, value in enumerate(self.instances[name][1:]):
                total[position] += value
        return total

    def total(self, name):
        return self.instances[name][4]

    def duty(self, gate):
        clock = self.activity.get(f"{gate}.CLK", (0.0,))[0]
        gated = self.activity.get(self.output_of(gate))
        if clock <= 0 or gated is None:
            return "-"
        return f"{gated[0] / clock * 100:.1f} %"

    def of_kind(self, *kinds, spares=False):
        """Instances of the kinds, without the spare cells unless asked."""
        return [name for name, kind in self.kind.items()
                if kind in kinds and (spares or not name.startswith(self.spare_prefix))]

    def spares(self):
        return [name for name in self.kind if name.startswith(self.spare_prefix)]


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
        widths = [len(header) for header in headers]
        for row in rows:
            widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]

        def line(cells):
            text = []
            for position, (cell, width) in enumerate(zip(cells, widths)):
                cell = str(cell)
                numeric = position > 0 and re.match(r"^[-+]?[\d.]+( %)?$", cell) is not None
                text.append(cell.rjust(width) if numeric else cell.ljust(width))
            return "  " + "  ".join(text).rstrip()

        self.lines += [sentence, "", line(headers), "  " + "  ".join("-" * width for width in widths)]
        self.lines += [line(row) for row in rows]
        self.lines.append("")


def masters_text(counter):
    return ", ".join(f"{count} {cell}" for cell, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


# ------------------------------------------------------------------------------
# Cone attribution
# ------------------------------------------------------------------------------
# The nearest endpoints of a cell are the registers, macros and clock gates
# that its output reaches through the fewest combinational cells. One
# depth-first pass finds them for every cell and visits each cell once.
def nearest_endpoints(combinational, fanout, to_ports, endpoint_unit):
    nearest = {}
    state = {}
    loops = 0
    for start in combinational:
        stack = [(start, False)]
        while stack:
            node, expanded = stack.pop()
            if node in nearest:
                continue
            if not expanded:
                state[node] = "open"
                stack.append((node, True))
                for sink in fanout.get(node, ()):
                    if sink in combinational and sink not in nearest:
                        if state.get(sink) == "open":
                            loops += 1
                        else:
                            stack.append((sink, False))
                continue

            direct = [sink for sink in fanout.get(node, ()) if sink in endpoint_unit]
            reaches_port = node in to_ports
            if direct:
                nearest[node] = (1, tuple(dict.fromkeys(direct)), reaches_port)
            else:
                best = None
                merged = {}
                for sink in fanout.get(node, ()):
                    if sink not in nearest:
                        continue
                    depth, found, port = nearest[sink]
                    reaches_port = reaches_port or port
                    if not found:
                        continue
                    if best is None or depth < best:
                        best = depth
                        merged = dict.fromkeys(found)
                    elif depth == best:
                        merged.update(dict.fromkeys(found))
                nearest[node] = ((best or 0) + 1, tuple(merged), reaches_port)
            state[node] = "done"
    return nearest, loops


def vote(endpoints, endpoint_unit):
    counts = collections.Counter()
    first = {}
    for position, endpoint in enumerate(endpoints):
        unit = endpoint_unit[endpoint]
        counts[unit] += 1
        first.setdefault(unit, position)
    return max(counts, key=lambda unit: (counts[unit], -first[unit]))


# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------
def totals_section(design, report):
    total = design.power(design.instances)
    clock = design.power(list(design.tree_cells) + list(design.gates))
    registers = design.power(design.of_kind("register", spares=True))
    macros = design.power(design.of_kind("macro", spares=True))
    own = {
        "power":         total[3],
        "internal":      total[0],
        "switching":     total[1],
        "leakage":       total[2],
        "clock":         clock[3],
        "sequential":    registers[3],
        "combinational": total[3] - clock[3] - registers[3] - macros[3],
        "macro":         macros[3],
    }
    figures = design.figures
    mismatch = abs(total[3] - figures["power"]) / figures["power"]

    report.title("1 Totals")
    rows = [[label, mw(figures[label]), mw(own[label]), mw(own[label] - figures[label])] for label, _ in FIGURES]
    report.table("The figures of the report are set beside the sums of the instance table. Clock is the traced "
                 "clock tree with its gates, sequential the registers, combinational every other standard cell "
                 "and macro the SRAMs.",
                 ["figure", "report mW", "instances mW", "difference mW"], rows)
    report.text(f"The instance table has {len(design.instances)} rows and differs from power_mw by "
                f"{mismatch * 100:.4f} % (limit {TOLERANCE * 100:.1f} %).")
    report.text()
    if mismatch > TOLERANCE:
        fail(f"instance table sums to {mw(total[3])} mW, report gives power_mw {mw(figures['power'])}")
    return total[3]


def domain_section(design, report):
    registers = collections.defaultdict(list)
    sram_pins = collections.Counter()
    for record in design.sinks:
        if record["kind"] == "register":
            registers[record["domain"]].append(record["instance"])
        else:
            sram_pins[record["domain"]] += 1

    report.title("2 Flip-flops by clock-gating domain")
    rows = []
    domain_power = {}
    for domain, root in design.roots.items():
        members = registers.get(domain, [])
        power = design.power(members)
        domain_power[domain] = power[3]
        rows.append([domain, root, len(members), sram_pins[domain], mw(power[3]), mw(power[0]),
                     f"{power[3] / len(members) * 1e6:.3f}" if members else "-",
                     design.duty(domain) if domain in design.gates else "-"])
    clocked = [name for members in registers.values() for name in members]
    power = design.power(clocked)
    rows.append(["all", "", len(clocked), sum(sram_pins.values()), mw(power[3]), mw(power[0]),
                 f"{power[3] / len(clocked) * 1e6:.3f}", ""])
    report.table("A domain is the nearest clock gate upstream of a flip-flop, else its clock port. The duty of "
                 "a gate is the toggle rate of its gated clock over that of its clock input. SRAM clock pins "
                 "are counted beside the flip-flops, and the SRAM power is in section 5.",
                 ["domain", "root", "flip-flops", "SRAM clock pins", "total mW", "internal mW",
                  "uW per flip-flop", "duty"], rows)
    unclocked = sorted(set(design.of_kind("register")) - set(clocked))
    if unclocked:
        report.text(f"{len(unclocked)} registers are reached from no traced clock port, such as {unclocked[0]}, "
                    f"and are in no domain.")
        report.text()

    units = collections.defaultdict(list)
    for name in registers.get("clk", []):
        units[unit_of(name)].append(name)
    rows = []
    for unit, members in sorted(units.items(), key=lambda item: -design.power(item[1])[3]):
        power = design.power(members)
        rows.append([unit, len(members), mw(power[3]), mw(power[0])])
    report.table("The ungated flip-flops of clk are listed by unit, largest power first.",
                 ["unit", "flip-flops", "total mW", "internal mW"], rows)
    return domain_power, unclocked


def clock_tree_section(design, report, domain_power):
    report.title("3 Clock tree")
    order = list(design.roots)
    levels = collections.defaultdict(list)
    for name, record in design.tree_cells.items():
        levels[(record["domain"], record["level"])].append(name)
    rows = []
    for (domain, level), members in sorted(levels.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        power = design.power(members)
        masters = collections.Counter(design.instances[name][0] for name in members)
        rows.append([domain, level, len(members), masters_text(masters), mw(power[3]), mw(power[1])])
    report.table("Clock buffers and inverters are counted by subtree and level. Level 1 is driven by the clock "
                 "port or by a gate output.",
                 ["subtree", "level", "cells", "masters", "total mW", "switching mW"], rows)

    rows = [[name, record["cell"], record["domain"], record["level"], mw(design.total(name)),
             mw(design.instances[name][1]), mw(design.instances[name][2]), design.duty(name)]
            for name, record in design.gates.items()]
    report.table("Each clock gate is driven from a level of its parent subtree.",
                 ["gate", "cell", "parent", "driven from level", "total mW", "internal mW", "switching mW",
                  "duty"], rows)

    # Pin and wire shares of switching
    # Switching power is half the load times the square of the supply times
    # the toggle rate, so the share of the sink pins follows from their
    # Liberty capacitance at the driver's toggle rate, and the rest is wire.
    subtrees = collections.OrderedDict((domain, collections.Counter()) for domain in design.roots)
    leaf_fanouts = collections.defaultdict(list)
    direct_pins = []
    for record in design.clock_nets:
        driver = record["driver"]
        if record["clock_pins"]:
            if driver in design.tree_cells:
                leaf_fanouts[record["domain"]].append(record["clock_pins"])
            else:
                direct_pins.append(f"{driver} {record['clock_pins']}")
        if driver.startswith("@"):
            continue
        density = design.activity[design.output_of(driver)][0]
        owner = design.tree_cells[driver] if driver in design.tree_cells else design.gates[driver]
        subtree = subtrees[owner["domain"]]
        subtree["switching"] += design.instances[driver][2]
        subtree["pins"] += 0.5 * record["pin_cap_pf"] * 1e-12 * design.voltage ** 2 * density
    for name, record in design.tree_cells.items():
        subtree = subtrees[record["domain"]]
        subtree["cells"] += 1
        subtree["internal"] += design.instances[name][1]
        subtree["tree"] += design.total(name)
    for name, record in design.gates.items():
        subtrees[record["domain"]]["gates"] += design.total(name)
        subtrees[record["domain"]]["tree"] += design.total(name)

    rows = []
    everything = collections.Counter()
    for domain, subtree in subtrees.items():
        subtree["flip-flops"] = domain_power[domain]
        everything.update(subtree)
    for domain, subtree in list(subtrees.items()) + [("all", everything)]:
        rows.append([domain, subtree["cells"], mw(subtree["internal"]), mw(subtree["switching"]),
                     mw(subtree["pins"]), mw(subtree["switching"] - subtree["pins"]), mw(subtree["gates"]),
                     mw(subtree["tree"]), mw(subtree["flip-flops"]), mw(subtree["tree"] + subtree["flip-flops"])])
    report.table("A subtree holds the buffers and inverters of one domain and the gates that they drive. Its "
                 "switching power charges the clock nets that these cells drive and is split into the sink "
                 "pins and the wire. The flip-flops of the domain are added at the right.",
                 ["subtree", "cells", "internal mW", "switching mW", "pins mW", "wire mW", "gates mW",
                  "tree mW", "flip-flops mW", "tree and flip-flops mW"], rows)
    report.text("The nets driven straight by the clock ports are charged by the ports and are outside the "
                "instance table.")
    report.text()

    rows = []
    for domain in list(design.roots) + ["all"]:
        fanouts = leaf_fanouts.get(domain, []) if domain != "all" else sum(leaf_fanouts.values(), [])
        if fanouts:
            rows.append([domain, len(fanouts), sum(fanouts), min(fanouts), f"{sum(fanouts) / len(fanouts):.1f}",
                         max(fanouts)])
    report.table("A leaf buffer drives register or SRAM clock pins, and its fanout counts those pins.",
                 ["subtree", "leaf buffers", "clock pins", "min", "mean", "max"], rows)
    if direct_pins:
        report.text("Clock pins driven by a port or gate without a buffer: " + ", ".join(direct_pins) + ".")
        report.text()
    if design.others:
        first = design.others[0]
        report.text(f"{len(design.others)} clock sinks are neither buffers, gates nor clock pins, such as "
                    f"{first['instance']} pin {first['pin']}.")
        report.text()
    return everything["tree"]


def combinational_section(design, report):
    combinational = {design.ident[name] for name in design.of_kind("logic", "buffer", "inverter")
                     if name not in design.tree_cells}
    endpoint_unit = {design.ident[name]: unit_of(name) for name in design.of_kind(*ENDPOINT_KINDS)}
    fanout = collections.defaultdict(list)
    to_ports = set()
    for _, drivers, loads in design.nets:
        for driver in drivers:
            ident = driver.split("/")[0]
            if ident not in combinational:
                continue
            for load in loads:
                if load.startswith("@"):
                    to_ports.add(ident)
                else:
                    fanout[ident].append(load.split("/")[0])

    nearest, loops = nearest_endpoints(combinational, fanout, to_ports, endpoint_unit)
    unit_power = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    class_cells = collections.defaultdict(list)
    basis = collections.Counter()
    for ident in combinational:
        name = design.names[ident]
        _, endpoints, reaches_port = nearest[ident]
        if "." in name:
            unit = unit_of(name)
            basis["named hierarchy"] += 1
        elif endpoints:
            unit = vote(endpoints, endpoint_unit)
            basis["forward cone"] += 1
        elif reaches_port:
            unit = "(output ports)"
            basis["output ports only"] += 1
        else:
            unit = "(no load)"
            basis["no load"] += 1
        label = class_of(name)
        unit_power[unit][label] += design.total(name)
        unit_cells[unit] += 1
        class_cells[label].append(name)

    report.title("4 Combinational logic by unit")
    rows = []
    for unit in sorted(unit_power, key=lambda unit: -sum(unit_power[unit].values())):
        rows.append([unit, unit_cells[unit]] + [mw(unit_power[unit][label]) for label in COMBINATIONAL_CLASSES]
                    + [mw(sum(unit_power[unit].values()))])
    class_power = {label: design.power(class_cells[label]) for label in COMBINATIONAL_CLASSES}
    combinational_power = sum(power[3] for power in class_power.values())
    rows.append(["all", len(combinational)] + [mw(class_power[label][3]) for label in COMBINATIONAL_CLASSES]
                + [mw(combinational_power)])
    report.table("A combinational cell takes the unit of its hierarchical name, or else the majority unit of "
                 "the registers, SRAMs and gates that its output reaches through the fewest combinational "
                 "cells. Power is in mW by class of cell.",
                 ["unit", "cells"] + COMBINATIONAL_CLASSES + ["total"], rows)

    rows = [[label, len(class_cells[label])] + [mw(value) for value in class_power[label]]
            for label in COMBINATIONAL_CLASSES]
    report.table("The classes are told apart by instance name. Port buffers are the input, output and scan "
                 "port buffers.",
                 ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
    report.text("Cells attributed by " + ", ".join(f"{key}: {count}" for key, count in basis.items())
                + (f". {loops} loop edges were cut." if loops else "."))
    report.text()
    return combinational_power, {unit: sum(power.values()) for unit, power in unit_power.items()}


def sram_section(design, report):
    report.title("5 SRAM macros")
    srams = sorted(design.of_kind("macro"), key=natural)
    rows = [[name, design.instances[name][0]] + [mw(value) for value in design.instances[name][1:]]
            for name in srams]
    power = design.power(srams)
    rows.append(["all", ""] + [mw(value) for value in power])
    report.table("Each SRAM instance is listed with its power.",
                 ["instance", "cell", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
    return power[3]


def physical_section(design, report):
    report.title("6 Fillers, taps, antennas and ties")
    rows = []
    physical_power = 0.0
    for kind in PHYSICAL_KINDS:
        members = design.of_kind(kind)
        power = design.power(members)[3]
        physical_power += power
        rows.append([kind, len(members), mw(power), f"{power * 1e6:.3f}"])
    report.table("These cells carry no logic, so their power should be near zero.",
                 ["kind", "cells", "total mW", "total uW"], rows)
    return physical_power


def spare_section(design, report):
    report.title("7 Spare cells")
    spares = design.spares()
    by_master = collections.defaultdict(list)
    for name in spares:
        by_master[design.instances[name][0]].append(name)
    rows = []
    for master, names in sorted(by_master.items()):
        power = design.power(names)
        rows.append([master, len(names)] + [f"{value * 1e9:.3f}" for value in power])
    power = design.power(spares)
    rows.append(["all", len(spares)] + [f"{value * 1e9:.3f}" for value in power])
    report.table(f"The spare cells and their ties (instance names {design.spare_prefix}*) are held by tie-low "
                 f"cells with their outputs open, so they should draw leakage alone. Power is in nW.",
                 ["cell", "cells", "internal nW", "switching nW", "leakage nW", "total nW"], rows)

    active = sorted((name for name in spares if abs(design.instances[name][1]) + abs(design.instances[name][2])
                     > SPARE_DYNAMIC_W), key=lambda name: -design.total(name))
    if active:
        name = active[0]
        fail(f"{len(active)} spare cells draw internal or switching power, such as {name} with "
             f"{(design.instances[name][1] + design.instances[name][2]) * 1e6:.3f} uW")
    return power[3]


def closure_section(design, report, table_power, parts, unclocked):
    report.title("8 Closure")
    accounted = sum(value for _, value in parts)
    power_mw = design.figures["power"]
    rows = [[label, mw(value), f"{value / table_power * 100:.2f} %"] for label, value in parts]
    rows.append(["sum of the sections", mw(accounted), f"{accounted / table_power * 100:.2f} %"])
    rows.append(["instance table", mw(table_power), "100.00 %"])
    rows.append(["power_mw of the report", mw(power_mw), f"{power_mw / table_power * 100:.2f} %"])
    report.table("The sections are added up and set against the total of the run.", ["part", "mW", "share"], rows)
    gap = abs(accounted - power_mw) / power_mw
    report.text(f"The sections differ from power_mw by {gap * 100:.4f} % (limit {TOLERANCE * 100:.1f} %).")
    report.text()
    if gap > TOLERANCE:
        reason = f", {len(unclocked)} registers are in no domain" if unclocked else ""
        fail(f"sections add up to {mw(accounted)} mW, report gives power_mw {mw(power_mw)}{reason}")


def breakdown(args):
    design = Design(args)
    report = Report()
    run = os.path.normpath(args.run)
    report.title(f"Power breakdown of {os.path.basename(run)} by clock-gating domain")
    report.text(f"Run folder: {run}")
    report.text(f"Power check: {design.status}, {design.run_text}")
    report.text("Figures are in mW at the typical corner over the power window of the run.")
    report.text()

    table_power = totals_section(design, report)
    domain_power, unclocked = domain_section(design, report)
    tree_power = clock_tree_section(design, report, domain_power)
    combinational_power, logic_units = combinational_section(design, report)
    sram_power = sram_section(design, report)
    physical_power = physical_section(design, report)
    spare_power = spare_section(design, report)
    parts = [
        ("flip-flops by domain (2)",          sum(domain_power.values())),
        ("clock tree and gates (3)",          tree_power),
        ("combinational logic (4)",           combinational_power),
        ("SRAM macros (5)",                   sram_power),
        ("fillers, taps, antennas, ties (6)", physical_power),
        ("spare cells (7)",                   spare_power),
    ]
    closure_section(design, report, table_power, parts, unclocked)
    units = unit_section(design, report, logic_units, tree_power)
    return "\n".join(report.lines), units


def unit_section(design, report, logic_units, tree_power):
    report.title("9 Units")
    power = collections.OrderedDict((label, collections.Counter()) for label, _ in UNITS + [(OTHER_UNIT, ())])
    for name in design.of_kind("register"):
        power[top_unit(unit_of(name))]["registers"] += design.total(name)
    for unit, value in logic_units.items():
        power[top_unit(unit)]["logic"] += value
    for name in design.of_kind("macro"):
        power[top_unit(unit_of(name))]["SRAM"] += design.total(name)
    rows = []
    for label, classes in power.items():
        rows.append([label] + [mw(classes[name]) for name in UNIT_CLASSES] + [mw(sum(classes.values()))])
    every = sum((classes for classes in power.values()), collections.Counter())
    rows.append(["clock tree and gates", "", "", "", mw(tree_power)])
    rows.append(["all"] + [mw(every[name]) for name in UNIT_CLASSES] + [mw(sum(every.values()) + tree_power)])
    report.table("The flip-flops, combinational cells and SRAMs of section 2, 4 and 5 are added up by unit. "
                 "The clock tree is shared by the units and stands on a line of its own.",
                 ["unit"] + [f"{name} mW" for name in UNIT_CLASSES] + ["total mW"], rows)
    return power, tree_power


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by clock-gating domain.")
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--network", required=True, help="folder of netlist.tsv and clock_network.tsv")
    parser.add_argument("--instances", help="instance power table (default RUN/power/instances.tsv)")
    parser.add_argument("--report", help="sign-off report (default RUN/report.json)")
    parser.add_argument("--activity", help="pin activity (default RUN/activity/activity.tcl)")
    parser.add_argument("--out", help="report file (default standard output)")
    parser.add_argument("--units", help="table of power by unit and class to write")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="instance name prefix of the spare cells (default spare_)")
    args = parser.parse_args()
    args.instances = args.instances or os.path.join(args.run, "power", "instances.tsv")
    args.report = args.report or os.path.join(args.run, "report.json")
    args.activity = args.activity or os.path.join(args.run, "activity", "activity.tcl")

    try:
        text, (units, tree_power) = breakdown(args)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    if args.units:
        with open(args.units, "w") as handle:
            handle.write("unit\t" + "\t".join(f"{name}_w" for name in UNIT_CLASSES) + "\tclock_tree_w\n")
            for label, classes in units.items():
                handle.write(label + "".join(f"\t{classes[name]:.9g}" for name in UNIT_CLASSES) + "\t0\n")
            handle.write(f"clock tree\t0\t0\t0\t{tree_power:.9g}\n")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
        print(f"power_breakdown: PASS, report in {args.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
