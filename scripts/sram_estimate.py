#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sram_estimate.py   SRAM power with one probability an enable net
# ------------------------------------------------------------------------------
import argparse
import itertools
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_levels  # noqa: E402

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
LIBS_LINE = re.compile(r"^set ::so::libs \[list (.*)\]\s*$", re.MULTILINE)
INSTANCE_START = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
SCALAR_PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s(){},]*)\s*\)")

# Largest share by which the instance table's macro power may differ from the
# run's macro figure
TOLERANCE = 0.001

# Pins on one net whose activities differ by more than this share are read
# from a broken activity file
NET_AGREEMENT = 1e-6


class EstimateError(Exception):
    pass


def fail(message):
    raise EstimateError(message)


def open_input(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return open(path)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.]*\[\d+:\d+\]|[(){};:,]|[^\s(){};:,"]+')


def liberty_tokens(path):
    text = open_input(path, "Liberty").read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"Liberty {path} line {line} does not parse")
        value = match.group(0)
        if not value.isspace():
            tokens.append((value[1:-1] if value.startswith('"') else value, value.startswith('"'), line))
        line += value.count("\n")
        position = match.end()
    return tokens


# A group is (name, arguments, statements); a simple attribute ends at its
# semicolon or at the end of its line, since the kit leaves some semicolons
# out.
def liberty_groups(path):
    tokens = liberty_tokens(path)
    position = 0

    def where():
        line = tokens[min(position, len(tokens) - 1)][2]
        return f"Liberty {path} line {line}"

    def statements(closed):
        nonlocal position
        items = []
        while position < len(tokens):
            value, quoted, line = tokens[position]
            if value == "}" and not quoted:
                if not closed:
                    fail(f"{where()} closes a group that is not open")
                position += 1
                return items
            if quoted or value in "(){};:,":
                fail(f"{where()} does not parse at '{value}'")
            position += 1
            if position >= len(tokens):
                fail(f"{where()} ends inside a statement")
            after = tokens[position][0]
            if after == ":":
                position += 1
                words = []
                while (position < len(tokens) and tokens[position][0] not in (";", "}")
                       and (not words or tokens[position][2] == line)):
                    words.append(tokens[position][0])
                    position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                if not words:
                    fail(f"{where()} gives {value} no value")
                items.append(("attribute", value, " ".join(words)))
            elif after == "(":
                position += 1
                arguments = []
                while position < len(tokens) and not (tokens[position][0] == ")" and not tokens[position][1]):
                    if tokens[position][0] in ("(", "{", "}", ";") and not tokens[position][1]:
                        fail(f"{where()} does not parse inside {value}(...)")
                    if tokens[position][0] != ",":
                        arguments.append(tokens[position][0])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    items.append(("group", value, arguments, statements(True)))
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    items.append(("complex", value, arguments))
            else:
                fail(f"{where()} does not parse after '{value}'")
        if closed:
            fail(f"Liberty {path} ends inside a group")
        return items

    return statements(False)


def subgroups(items, name):
    return [item for item in items if item[0] == "group" and item[1] == name]


def attribute(items, name):
    for item in items:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def scalar_energy(group, path, pin):
    if group[2] != ["scalar"]:
        fail(f"Liberty {path}: {group[1]} of pin {pin} is a table, where the estimate takes scalar energies")
    for item in group[3]:
        if item[0] == "complex" and item[1] == "values" and len(item[2]) == 1:
            try:
                return float(item[2][0])
            except ValueError:
                break
    fail(f"Liberty {path}: {group[1]} of pin {pin} has no single value")


def bus_bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{bit}]" for bit in range(low, high + step, step)]


def cell_conditions(cell_items, path):
    pins = {}
    groups = [(group, None) for group in subgroups(cell_items, "pin")]
    for bus in subgroups(cell_items, "bus"):
        groups += [(group, bus) for group in subgroups(bus[3], "pin")]
    for group, _ in groups:
        for name in group[2]:
            entries = []
            for power in subgroups(group[3], "internal_power"):
                energies = [scalar_energy(table, path, name) for table in power[3]
                            if table[0] == "group" and table[1] in ("rise_power", "fall_power")]
                if not energies:
                    fail(f"Liberty {path}: an internal power group of pin {name} has no rise or fall power")
                entries.append((attribute(power[3], "when"), sum(energies) / len(energies)))
            for bit in bus_bits(name):
                pins.setdefault(bit, []).extend(entries)
    return pins


def read_macros(paths, names):
    cells = {}
    for path in paths:
        text = open_input(path, "Liberty").read()
        if not any(re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text) for name in names):
            continue
        for library in liberty_groups(path):
            if library[0] != "group" or library[1] != "library":
                continue
            for cell in subgroups(library[3], "cell"):
                if cell[2] and cell[2][0] in names:
                    cells[cell[2][0]] = {"path": path, "pins": cell_conditions(cell[3], path)}
    for name in names:
        if name not in cells:
            fail(f"macro {name} has no cell in the Liberty files {' '.join(paths)}")
    return cells


# ------------------------------------------------------------------------------
# Conditions
# ------------------------------------------------------------------------------
CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*(?:\[\d+\])?)|([01])|(.))")


def parse_condition(text):
    tokens = []
    for match in CONDITION_TOKEN.finditer(text):
        if match.group(0).strip() == "":
            continue
        if match.group(1):
            tokens.append(("pin", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", int(match.group(2))))
        elif match.group(3) in "!'&*|+^()":
            tokens.append(("operator", match.group(3)))
        else:
            fail(f"condition '{text}' does not parse at '{match.group(3)}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"condition '{text}' ends too early")
        position += 1
        return tokens[position - 1]

    def factor():
        kind, value = take()
        if kind == "operator" and value == "!":
            node = ("not", factor())
        elif kind == "operator" and value == "(":
            node = either()
            if take() != ("operator", ")"):
                fail(f"condition '{text}' has an unclosed parenthesis")
        elif kind in ("pin", "constant"):
            node = (kind, value)
        else:
            fail(f"condition '{text}' does not parse")
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    def both():
        node = factor()
        while peek()[0] in ("pin", "constant") or peek() in (("operator", "&"), ("operator", "*"),
                                                               ("operator", "!"), ("operator", "(")):
            if peek() in (("operator", "&"), ("operator", "*")):
                take()
            node = ("and", node, factor())
        return node

    def exclusive():
        node = both()
        while peek() == ("operator", "^"):
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in (("operator", "|"), ("operator", "+")):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        fail(f"condition '{text}' does not parse")
    return tree


def condition_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(condition_pins(node) for node in tree[1:]))


# The run's count: each pin an independent probability, as the power check
# takes it
def pin_probability(tree, duty):
    kind = tree[0]
    if kind == "pin":
        return duty[tree[1]]
    if kind == "constant":
        return float(tree[1])
    if kind == "not":
        return 1.0 - pin_probability(tree[1], duty)
    left, right = pin_probability(tree[1], duty), pin_probability(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2.0 * left * right


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return bool(tree[1])
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# The estimate's count: one probability for each signal, pins on one signal
# taking one value
def signal_probability(tree, signal_of, duty_of):
    signals = sorted(set(signal_of.values()))
    total = 0.0
    for values in itertools.product((False, True), repeat=len(signals)):
        chosen = dict(zip(signals, values))
        weight = 1.0
        for signal in signals:
            weight *= duty_of[signal] if chosen[signal] else 1.0 - duty_of[signal]
        if weight and evaluate(tree, {pin: chosen[signal] for pin, signal in signal_of.items()}):
            total += weight
    return total


# ------------------------------------------------------------------------------
# Run inputs
# ------------------------------------------------------------------------------
def read_config_macros(path):
    with open_input(path, "sign-off configuration") as handle:
        try:
            config = tomllib.loads(handle.read())
        except tomllib.TOMLDecodeError as error:
            fail(f"sign-off configuration {path} does not parse: {error}")
    names = [macro.get("name") for macro in config.get("macro", [])]
    if not names or not all(isinstance(name, str) for name in names):
        fail(f"sign-off configuration {path} names no macros")
    return names


def read_libs(run):
    path = os.path.join(run, "power", "power.tcl")
    match = LIBS_LINE.search(open_input(path, "power script").read())
    if not match:
        fail(f"power script {path} gives no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_instances(path, macros):
    rows = {}
    with open_input(path, "instance table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            fail(f"instance table {path} does not have the columns {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                fail(f"instance table {path} line {number} has {len(fields)} fields, not {len(INSTANCE_COLUMNS)}")
            if fields[1] not in macros:
                continue
            try:
                rows[fields[0]] = {"cell": fields[1], "total": float(fields[5])}
            except ValueError:
                fail(f"instance table {path} line {number} has a power that is not a number")
    for name in macros:
        if not any(row["cell"] == name for row in rows.values()):
            fail(f"macro {name} has no instance in the instance table {path}")
    return rows


def read_activity(path, instances):
    activity = {}
    with open_input(path, "activity") as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("foreach"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"activity {path} line {number} does not parse")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            instance, _, pin = name.rpartition(".")
            if instance in instances:
                try:
                    activity[(instance, pin)] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"activity {path} line {number} has a figure that is not a number")
    return activity


def read_netlist(path, instances, macros):
    nets = {}
    current = None
    with open_input(path, "netlist") as handle:
        for line in handle:
            if current is None:
                match = INSTANCE_START.match(line)
                if not match or match.group(1) not in macros:
                    continue
                current = match.group(2).lstrip("\\")
                nets[current] = {}
            for pin, net in SCALAR_PIN.findall(line):
                nets[current][pin] = net.strip().lstrip("\\") or None
            if line.rstrip().endswith(");"):
                current = None
    for name in instances:
        if name not in nets:
            fail(f"macro instance {name} is not in the netlist {path}")
    return nets


# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------
def constant_net(net):
    match = re.fullmatch(r"1'b([01])", net or "")
    return int(match.group(1)) if match else None


def estimate_instance(name, cell, nets, activity):
    result = {"run": 0.0, "estimate": 0.0, "equal_activity": 0.0, "shared": set(), "duties": {}}
    for pin, entries in cell["pins"].items():
        conditions = [(when, energy) for when, energy in entries
                      if when and len(condition_pins(parse_condition(when))) > 1]
        if not conditions:
            continue
        if (name, pin) not in activity:
            fail(f"pin {pin} of {name} has no activity")
        density = activity[(name, pin)][0]
        for when, energy in conditions:
            tree = parse_condition(when)
            duty, signal_of, duty_of, activity_of = {}, {}, {}, {}
            for enable in sorted(condition_pins(tree)):
                net = nets.get(enable)
                if net is None:
                    fail(f"enable pin {enable} of {name} has no net in the netlist")
                if constant_net(net) is not None:
                    duty[enable] = float(constant_net(net))
                else:
                    if (name, enable) not in activity:
                        fail(f"enable pin {enable} of {name} (net {net}) has no activity")
                    duty[enable] = activity[(name, enable)][1]
                    if net in activity_of and any(abs(a - b) > NET_AGREEMENT * max(abs(a), abs(b), 1.0)
                                                  for a, b in zip(activity_of[net], activity[(name, enable)])):
                        fail(f"pins of {name} on net {net} have different activities")
                    activity_of[net] = activity[(name, enable)]
                signal_of[enable] = net
                duty_of[net] = duty[enable]
            for net in signal_of.values():
                if list(signal_of.values()).count(net) > 1:
                    result["shared"].add(frozenset(pin for pin, other in signal_of.items() if other == net))
                    result["duties"][net] = duty_of[net]
            scale = energy * 1e-12 * density
            result["run"] += scale * pin_probability(tree, duty)
            result["estimate"] += scale * signal_probability(tree, signal_of, duty_of)

            # Separate nets with one activity, for the note on the kernel banks
            grouped = {}
            for net in sorted(set(signal_of.values())):
                grouped.setdefault(activity_of.get(net, (0.0, duty_of[net])), []).append(net)
            joined = {net: members[0] for members in grouped.values() for net in members}
            result["equal_activity"] += scale * signal_probability(
                tree, {pin: joined[net] for pin, net in signal_of.items()},
                {joined[net]: duty_of[net] for net in signal_of.values()})
    return result


def share_text(result):
    parts = sorted("=".join(sorted(group)) for group in result["shared"])
    return ", ".join(parts) if parts else "none"


def report(run, config, events, cycles, out, liberty, instances_path, activity_path, netlist_path):
    figures = json.load(open_input(os.path.join(run, "report.json"), "report")).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "period_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"report {os.path.join(run, 'report.json')} has no figure {key}")
    macros = read_config_macros(config)
    libs = liberty or read_libs(run)
    cells = read_macros(libs, macros)
    instances = read_instances(instances_path or os.path.join(run, "power", "instances.tsv"), macros)
    run_macro = sum(row["total"] for row in instances.values())
    if abs(run_macro - figures["macro_power_mw"] * 1e-3) > TOLERANCE * figures["macro_power_mw"] * 1e-3:
        fail(f"the instance table's macros draw {run_macro * 1e3:.3f} mW, the run gives "
             f"{figures['macro_power_mw']:.3f} mW")
    activity = read_activity(activity_path or os.path.join(run, "activity", "activity.tcl"), instances)
    nets = read_netlist(netlist_path or os.path.join(run, "layout", "final.v"), instances, macros)

    if events:
        try:
            steady = power_levels.window_cycles(run, events)
        except power_levels.LevelError as error:
            fail(str(error))
        cycles = steady["cycles"]
        cycles_text = (f"{cycles:g} cycles a window, TLAST {steady['first']} to {steady['last']} of the power "
                       f"window in {events}")
    else:
        cycles_text = f"{cycles:g} cycles a window, as given"
    window_s = cycles * figures["period_ns"] * 1e-9

    rows = []
    totals = {"run": 0.0, "estimate": 0.0, "equal_activity": 0.0}
    for name in sorted(instances):
        result = estimate_instance(name, cells[instances[name]["cell"]], nets[name], activity)
        for key in totals:
            totals[key] += result[key]
        duties = " ".join(f"{duty:.4f}" for duty in result["duties"].values()) or "-"
        rows.append([name, share_text(result), duties, f"{result['run'] * 1e3:.3f}",
                     f"{result['estimate'] * 1e3:.3f}", f"{(result['estimate'] - result['run']) * 1e3:+.3f}"])
    rows.append(["all", "", "", f"{totals['run'] * 1e3:.3f}", f"{totals['estimate'] * 1e3:.3f}",
                 f"{(totals['estimate'] - totals['run']) * 1e3:+.3f}"])

    difference = totals["estimate"] - totals["run"]
    power = figures["power_mw"] * 1e-3

    def energy_row(label, watts, signed=False):
        return [label, f"{watts * 1e3:+.3f}" if signed else f"{watts * 1e3:.3f}",
                f"{watts * window_s * 1e9:+.2f}" if signed else f"{watts * window_s * 1e9:.2f}"]

    lines = [f"SRAM power of {os.path.normpath(run)}, with one probability for each enable net", "",
             f"  {cycles_text} ({window_s * 1e9:.1f} ns)",
             f"  macro Liberty: {' '.join(sorted({cell['path'] for cell in cells.values()}))}", ""]
    lines += power_levels.table("Clock pin energy by condition, counted as the run counts it and with one "
                                "probability for each net",
                                ["instance", "pins on one net", "duty", "run mW", "estimate mW", "difference mW"],
                                rows)
    lines += power_levels.table("Power and energy of a window",
                                ["", "mW", "nJ a window"],
                                [energy_row("SRAM macros, the run", run_macro),
                                 energy_row("SRAM macros, the estimate", run_macro + difference),
                                 energy_row("difference", difference, signed=True),
                                 energy_row("sustained power, the run", power),
                                 energy_row("sustained power, the estimate", power + difference)])
    joined = totals["equal_activity"] - totals["estimate"]
    if abs(joined) >= 0.0005e-3:
        lines += [f"Enable pins on separate nets with one activity in the window, counted as one signal, "
                  f"would add {joined * 1e3:+.3f} mW ({joined * window_s * 1e9:+.2f} nJ a window) more. "
                  f"The estimate does not take them.", ""]
    text = "\n".join(lines)
    if out:
        with open(out, "w") as handle:
            handle.write(text + "\n")
    return text, difference


def main():
    parser = argparse.ArgumentParser(description="SRAM power of a sign-off run with one probability "
                                                 "for each enable net.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--config", required=True, help="sign-off configuration that names the macros")
    window = parser.add_mutually_exclusive_group(required=True)
    window.add_argument("--events", metavar="LOG", help="workload log with the TLAST events of the power window")
    window.add_argument("--cycles", type=float, help="cycles a window")
    parser.add_argument("--liberty", nargs="+", help="macro Liberty files in place of those of the run")
    parser.add_argument("--instances", help="instance power table in place of the run's")
    parser.add_argument("--activity", help="activity file in place of the run's")
    parser.add_argument("--netlist", help="netlist in place of the run's")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    try:
        text, difference = report(args.run, args.config, args.events, args.cycles, args.out, args.liberty,
                                  args.instances, args.activity, args.netlist)
    except EstimateError as error:
        print(f"sram_estimate: FAIL {error}", file=sys.stderr)
        return 1
    print(text)
    print(f"sram_estimate: PASS, {difference * 1e3:+.3f} mW against the run"
          + (f", report in {args.out}" if args.out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
