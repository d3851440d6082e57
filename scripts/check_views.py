# ==============================================================================
# check_views.py : block abstract and timing models against the layout
# ==============================================================================
import argparse
import os
import re
import sys

CLOCK_PINS = {"clk", "ring_clk"}

# Nominal voltage and temperature that each corner's model must state
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ":  ("typ_1p20V_25C",   1.20,  25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}

# Arcs whose size must fall from slow through typ to fast
SAMPLES = [
    ("m_axis_tvalid",   "clk",      "clock_to_output"),
    ("s_axis_tdata[0]", "clk",      "setup"),
    ("s_axis_tdata[0]", "clk",      "hold"),
    ("ring_out_valid",  "ring_clk", "clock_to_output"),
    ("ring_in_valid",   "ring_clk", "setup"),
    ("clk",             "clk",      "minimum_period"),
    ("ring_clk",        "ring_clk", "minimum_period"),
]

TIMING_TYPES = {
    "clock_to_output": ("rising_edge", ("cell_rise", "cell_fall")),
    "setup":           ("setup_rising", ("rise_constraint", "fall_constraint")),
    "hold":            ("hold_rising", ("rise_constraint", "fall_constraint")),
    "minimum_period":  ("minimum_period", ("rise_constraint", "fall_constraint")),
}


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def read_liberty(path):
    with open(path) as channel:
        tokens = liberty_tokens(channel.read(), path)
    stack = [Group("file", [])]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected {token!r} after {' '.join(tokens[max(0, index - 4):index])!r}, found {found!r}")
        index += 1

    while index < len(tokens):
        word = tokens[index]
        index += 1
        if word == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unmatched '}}'")
            stack.pop()
            continue
        if index >= len(tokens):
            raise ViewError(f"{path}: file ends after {word!r}")
        if tokens[index] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index] not in (";", "}"):
                value.append(tokens[index])
                index += 1
            expect(";")
            stack[-1].attributes[word] = " ".join(value)
            continue
        expect("(")
        arguments = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(tokens[index])
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index] == "{":
            index += 1
            group = Group(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            expect(";")
            stack[-1].complex.setdefault(word, []).append(arguments)
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups left open")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            name = pin.name()
            if "[" not in name:
                name = f"{bus.name()}[{name}]"
            pins[name] = pin
        if not bus.children("pin"):
            raise ViewError(f"bus {bus.name()} lists no bits")
    return pins


def first_value(table):
    rows = table.complex.get("values")
    if not rows or not rows[0]:
        raise ViewError(f"table {table.kind} has no values")
    return float(rows[0][0].split(",")[0])


def arc_figure(pin, related, kind):
    timing_type, tables = TIMING_TYPES[kind]
    values = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != related:
            continue
        if timing.attributes.get("timing_type") != timing_type:
            continue
        for table in timing.groups:
            if table.kind in tables:
                values.append(first_value(table))
    if not values:
        raise ViewError(f"no {timing_type} arc from {related}")
    return max(values)


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------
def read_lef(path):
    macros = {}
    macro = None
    pin = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = {"name": words[1], "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"{path}:{number}: cannot read SIZE")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words == ["END", pin["name"] if pin else None]:
                macro["pins"][pin["name"]] = (pin["direction"], pin["use"])
                pin = None
            elif pin is None and words == ["END", macro["name"]]:
                macro = None
    if macro is not None or pin is not None:
        raise ViewError(f"{path}: MACRO or PIN left open")
    return macros


def read_def_pins(path):
    design = None
    units = None
    die = None
    pins = {}
    statement = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if statement is not None:
                if words[0] == "END" and words[1:2] == ["PINS"]:
                    break
                if words[0] == "-":
                    statement = []
                statement += words
                if statement and statement[-1] == ";":
                    name = statement[1].replace("\\", "")
                    direction = next((statement[n + 2] for n in range(len(statement) - 2)
                                      if statement[n:n + 2] == ["+", "DIRECTION"]), None)
                    use = next((statement[n + 2] for n in range(len(statement) - 2)
                                if statement[n:n + 2] == ["+", "USE"]), "SIGNAL")
                    pins[name] = (direction, use)
                    statement = []
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                statement = []
        else:
            raise ViewError(f"{path}: no END PINS")
    if design is None or units is None or die is None:
        raise ViewError(f"{path}: DESIGN, UNITS or DIEAREA missing")
    die = tuple(value / units for value in die)
    return design, (die[2] - die[0], die[3] - die[1]), pins


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def compare_ports(label, expected, found, failures):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for kind, names in (("missing", missing), ("extra", extra), ("other direction", turned)):
        if names:
            shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
            failures.append(f"{label}: {kind} ports ({len(names)}): {shown}")


def check(arguments):
    failures = []
    design, die_size, def_pins = read_def_pins(arguments.def_file)

    macros = read_lef(arguments.lef)
    if list(macros) != [design]:
        failures.append(f"LEF: macros {list(macros)}, expected only {design}")
    else:
        macro = macros[design]
        if macro["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(macro["size"], die_size)):
            failures.append(f"LEF: SIZE {macro['size']} against die {die_size[0]:.3f} x {die_size[1]:.3f}")
        compare_ports("LEF", def_pins, macro["pins"], failures)

    signal_pins = {name: value[0].lower() for name, value in def_pins.items() if value[1] not in ("POWER", "GROUND")}
    supply_pins = sorted(name for name, value in def_pins.items() if value[1] in ("POWER", "GROUND"))

    figures = {}
    for corner, (corner_name, voltage, temperature) in CORNERS.items():
        path = getattr(arguments, corner)
        label = f"{corner} Liberty"
        library = read_liberty(path)
        stated = (float(library.attributes.get("nom_voltage", "nan")),
                  float(library.attributes.get("nom_temperature", "nan")))
        if stated != (voltage, temperature):
            failures.append(f"{label}: nominal {stated[0]} V, {stated[1]} C, expected {voltage} V, {temperature} C "
                            f"for {corner_name}")
        cells = library.children("cell")
        if [cell.name() for cell in cells] != [design]:
            failures.append(f"{label}: cells {[cell.name() for cell in cells]}, expected only {design}")
            continue
        cell = cells[0]
        pins = liberty_pins(cell)
        compare_ports(label, signal_pins, {name: pin.attributes.get("direction") for name, pin in pins.items()},
                      failures)
        power = sorted(pin.name() for pin in cell.children("pg_pin"))
        if power != supply_pins:
            failures.append(f"{label}: supply pins {power}, expected {supply_pins}")
        clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
        if clocks != CLOCK_PINS:
            failures.append(f"{label}: clock pins {sorted(clocks)}, expected {sorted(CLOCK_PINS)}")
        for port, related, kind in SAMPLES:
            try:
                if port not in pins:
                    raise ViewError("no such pin")
                figures[(port, kind, corner)] = arc_figure(pins[port], related, kind)
            except ViewError as error:
                failures.append(f"{label}: {port} {kind}: {error}")

    print(f"{'port':<18} {'arc':<16} {'slow ns':>9} {'typ ns':>9} {'fast ns':>9}")
    for port, related, kind in SAMPLES:
        values = [figures.get((port, kind, corner)) for corner in CORNERS]
        print(f"{port:<18} {kind:<16} " + " ".join(f"{value:9.4f}" if value is not None else f"{'-':>9}"
                                                    for value in values))
        if None in values:
            continue
        slow, typ, fast = values
        same_sign = (slow > 0) == (typ > 0) == (fast > 0)
        if not (same_sign and abs(slow) > abs(typ) > abs(fast)):
            failures.append(f"{port} {kind}: slow {slow:.4f}, typ {typ:.4f}, fast {fast:.4f} ns do not fall "
                            f"in size from slow to fast")
    print(f"{len(def_pins)} ports, die {die_size[0]:.3f} x {die_size[1]:.3f} um")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.lef] + [getattr(arguments, corner) for corner in CORNERS]:
        if not os.path.isfile(path):
            print(f"check_views: FAIL missing {path}")
            return 1
    try:
        failures = check(arguments)
    except (ViewError, ValueError, IndexError) as error:
        print(f"check_views: FAIL {error}")
        return 1
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"check_views: FAIL, faults: {len(failures)}")
        return 1
    print("check_views: PASS LEF and three Liberty models agree with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
