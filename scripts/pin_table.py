#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py   signal pin table of the block abstract
# ------------------------------------------------------------------
import argparse
import re
import sys

# Pin edges are on the database grid of 0.001 um
TOLERANCE = 0.0005

BIT_NAME = re.compile(r"^(.+)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SIDE_ORDER = {"north": 0, "east": 1, "south": 2, "west": 3}


class LefError(Exception):
    pass


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"line {line_number}: '{text}' is not a number")


# ------------------------------------------------------------------
# Abstract reading
# ------------------------------------------------------------------
def read_abstract(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    macros = []
    macro = None
    pin = None
    layer = None
    in_port = False

    for line_number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        if macro is None:
            if keyword == "MACRO":
                if len(words) < 2:
                    raise LefError(f"line {line_number}: MACRO without a name")
                macro = {"name": words[1], "size": None, "pins": []}
            continue

        if pin is None:
            if keyword == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    raise LefError(f"line {line_number}: SIZE not of the form 'SIZE w BY h'")
                macro["size"] = (number(words[1], line_number), number(words[3], line_number))
            elif keyword == "PIN":
                if len(words) < 2:
                    raise LefError(f"line {line_number}: PIN without a name")
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                macros.append(macro)
                macro = None
            continue

        # Inside a pin
        if keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
            if in_port:
                raise LefError(f"line {line_number}: pin {pin['name']} ends inside a PORT")
            macro["pins"].append(pin)
            pin = None
        elif keyword == "END" and len(words) > 1 and words[1] in ("MACRO", macro["name"]):
            raise LefError(f"line {line_number}: macro ends inside pin {pin['name']}")
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END" and in_port:
            in_port = False
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            values = [word for word in words[1:] if word not in (";", "MASK")]
            if len(values) != 4 or layer is None:
                raise LefError(f"line {line_number}: RECT of pin {pin['name']} not parsed")
            x1, y1, x2, y2 = (number(value, line_number) for value in values)
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif in_port and keyword not in ("CLASS",):
            raise LefError(f"line {line_number}: '{keyword}' in a PORT of pin {pin['name']} not parsed")

    if macro is not None or pin is not None:
        raise LefError("file ends inside a MACRO or PIN")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros found, one expected")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"macro {macro['name']} has no pins")
    return macro


# ------------------------------------------------------------------
# Routed DEF reading
# ------------------------------------------------------------------
# Pin shapes are given about the pin's place and turned by its orientation.
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
}
DEF_PIN_HEAD = re.compile(r"^- (\S+) \+ NET \S+(?: \+ SPECIAL)?((?: \+ (?:DIRECTION|USE) \w+)*)$")
DEF_SHAPE = re.compile(r"^\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
DEF_PLACE = re.compile(r"^\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW]) ;?$")


def place_shapes(shapes, place, units, pin_name, line_number):
    if place is None:
        raise LefError(f"line {line_number}: port of pin {pin_name} is not placed")
    x0, y0, orientation = place
    a, b, c, d = ORIENTATIONS[orientation]
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        corners = [(x0 + a * x + b * y, y0 + c * x + d * y) for x, y in ((x1, y1), (x2, y2))]
        xs = [point[0] / units for point in corners]
        ys = [point[1] / units for point in corners]
        placed.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return placed


def read_routed(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    design = units = die = None
    pins = []
    pin = None
    shapes = []
    place = None
    in_pins = False

    def close_port(line_number):
        nonlocal shapes, place
        if shapes:
            pin["shapes"] += place_shapes(shapes, place, units, pin["name"], line_number)
        shapes, place = [], None

    for line_number, line in enumerate(lines, 1):
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if not in_pins:
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3], line_number)
            elif words[0] == "DIEAREA":
                points = [number(word, line_number) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(points) < 4:
                    raise LefError(f"line {line_number}: DIEAREA not parsed")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "PINS":
                if units is None or die is None:
                    raise LefError(f"line {line_number}: PINS before UNITS and DIEAREA")
                in_pins = True
            continue

        if line == "END PINS":
            if pin is not None:
                raise LefError(f"line {line_number}: PINS ends inside pin {pin['name']}")
            break
        head = DEF_PIN_HEAD.match(line)
        if head and pin is None:
            options = dict(re.findall(r"\+ (DIRECTION|USE) (\w+)", head.group(2)))
            pin = {"name": head.group(1).replace("\\", ""), "use": options.get("USE", "SIGNAL"),
                   "direction": options.get("DIRECTION"), "shapes": []}
            continue
        if pin is None:
            raise LefError(f"line {line_number}: '{line[:60]}' outside a pin")
        shape = DEF_SHAPE.match(line)
        placed = DEF_PLACE.match(line)
        if line == "+ PORT":
            close_port(line_number)
        elif shape:
            layer, *values = shape.groups()
            shapes.append((layer, *(int(value) for value in values)))
        elif placed:
            place = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
        else:
            raise LefError(f"line {line_number}: '{line[:60]}' in pin {pin['name']} not parsed")
        if line.endswith(";"):
            close_port(line_number)
            pins.append(pin)
            pin = None
    else:
        raise LefError("no END PINS")

    if design is None:
        raise LefError("no DESIGN line")
    if not pins:
        raise LefError(f"design {design} has no pins")
    if die[0] != 0 or die[1] != 0:
        raise LefError(f"die of {design} does not start at the origin")
    return {"name": design, "size": (die[2] / units, die[3] / units), "pins": pins}


def read_layout(path):
    return read_routed(path) if path.endswith(".def") else read_abstract(path)


# ------------------------------------------------------------------
# Sides and grouping
# ------------------------------------------------------------------
def place_pin(pin, width, height):
    if not pin["shapes"]:
        raise LefError(f"pin {pin['name']} has no shape")
    layers = sorted({shape[0] for shape in pin["shapes"]})
    x1 = min(shape[1] for shape in pin["shapes"])
    y1 = min(shape[2] for shape in pin["shapes"])
    x2 = max(shape[3] for shape in pin["shapes"])
    y2 = max(shape[4] for shape in pin["shapes"])

    sides = []
    if y2 >= height - TOLERANCE:
        sides.append("north")
    if y1 <= TOLERANCE:
        sides.append("south")
    if x2 >= width - TOLERANCE:
        sides.append("east")
    if x1 <= TOLERANCE:
        sides.append("west")
    if not sides:
        raise LefError(f"pin {pin['name']} at ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) "
                       f"is on no edge of the {width:g} x {height:g} um die")

    return {
        "side": " and ".join(sides),
        "layer": ", ".join(layers),
        "x": (x1 + x2) / 2,
        "y": (y1 + y2) / 2,
    }


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            ranges.append((start, previous))
            start = bit
        previous = bit
    ranges.append((start, previous))
    return ", ".join(f"{low}" if low == high else f"{high}:{low}" for low, high in reversed(ranges))


def span(values):
    low, high = min(values), max(values)
    if abs(high - low) < TOLERANCE:
        return f"{low:.2f}"
    return f"{low:.2f} to {high:.2f}"


def pin_rows(macro):
    width, height = macro["size"]
    groups = {}
    order = []
    for pin in macro["pins"]:
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        place = place_pin(pin, width, height)
        match = BIT_NAME.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (base, place["side"], place["layer"])
        if key not in groups:
            groups[key] = {"direction": pin["direction"], "bits": [], "x": [], "y": []}
            order.append(key)
        group = groups[key]
        if bit is not None:
            group["bits"].append(bit)
        group["x"].append(place["x"])
        group["y"].append(place["y"])

    # By side, then along the edge
    def position(key):
        group = groups[key]
        along = group["y"] if key[1] in ("west", "east") else group["x"]
        return (SIDE_ORDER.get(key[1], len(SIDE_ORDER)), min(along), key[0])

    rows = []
    for key in sorted(order, key=position):
        base, side, layer = key
        group = groups[key]
        bits = bit_ranges(group["bits"]) if group["bits"] else "-"
        direction = DIRECTIONS.get((group["direction"] or "").upper(), "-")
        rows.append((f"``{base}``", bits, direction, side, layer, span(group["x"]), span(group["y"])))
    return rows


# ------------------------------------------------------------------
# Comparison of two blocks
# ------------------------------------------------------------------
# Positions along a north or south edge count from the die's centre line,
# those along a west or east edge down from the north edge, so that blocks
# of different outline compare where the chip's wires meet them.
def edge_offsets(macro):
    width, height = macro["size"]
    groups = {}
    for pin in macro["pins"]:
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        place = place_pin(pin, width, height)
        match = BIT_NAME.match(pin["name"])
        base = match.group(1) if match else pin["name"]
        if place["side"] in ("north", "south"):
            offset = place["x"] - width / 2
        else:
            offset = height - place["y"]
        group = groups.setdefault(base, {"sides": set(), "layers": set(), "offsets": []})
        group["sides"].add(place["side"])
        group["layers"].add(place["layer"])
        group["offsets"].append(offset)
    return groups


def offset_span(values):
    low, high = min(values), max(values)
    if abs(high - low) < TOLERANCE:
        return f"{low:+.2f}"
    return f"{low:+.2f} to {high:+.2f}"


def comparison_rows(first, second):
    before = edge_offsets(first)
    after = edge_offsets(second)
    if set(before) != set(after):
        names = sorted(set(before) ^ set(after))
        raise LefError(f"pins of only one block: {', '.join(names)}")

    def position(name):
        group = after[name]
        side = sorted(group["sides"])[0]
        return (SIDE_ORDER.get(side, len(SIDE_ORDER)), min(group["offsets"]), name)

    rows = []
    for name in sorted(after, key=position):
        old, new = before[name], after[name]
        if len(old["offsets"]) != len(new["offsets"]):
            raise LefError(f"pin {name} has {len(old['offsets'])} bits in one block, {len(new['offsets'])} in the other")
        sides = [" and ".join(sorted(group["sides"])) for group in (old, new)]
        layers = [", ".join(sorted(group["layers"])) for group in (old, new)]
        side = sides[0] if sides[0] == sides[1] else f"{sides[0]} to {sides[1]}"
        layer = layers[0] if layers[0] == layers[1] else f"{layers[0]} to {layers[1]}"
        shifts = [b - a for a, b in zip(sorted(old["offsets"]), sorted(new["offsets"]))]
        moved = offset_span(shifts) if max(abs(shift) for shift in shifts) >= TOLERANCE else "none"
        rows.append((f"``{name}``", side, layer, offset_span(old["offsets"]), offset_span(new["offsets"]), moved))
    return rows


# ------------------------------------------------------------------
# Table output
# ------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the signal pins of a block abstract as an RST table.")
    parser.add_argument("lef", help="abstract LEF of the block, or its routed DEF")
    parser.add_argument("--against", metavar="LAYOUT",
                        help="abstract or routed DEF of another block with the same pins, for a table of the moves")
    arguments = parser.parse_args()

    paths = [arguments.lef] + ([arguments.against] if arguments.against else [])
    macros = []
    for path in paths:
        try:
            macros.append(read_layout(path))
        except OSError as error:
            print(f"pin_table: cannot read {path}: {error.strerror}", file=sys.stderr)
            return 1
        except LefError as error:
            print(f"pin_table: {path}: {error}", file=sys.stderr)
            return 1
    macro = macros[0]

    if arguments.against:
        other = macros[1]
        try:
            rows = comparison_rows(other, macro)
        except LefError as error:
            print(f"pin_table: {arguments.against} against {arguments.lef}: {error}", file=sys.stderr)
            return 1
        header = ("Pin", "Side", "Layer", f"{other['name']} (um)", f"{macro['name']} (um)", "Moved (um)")
        print(f"The pins of ``{macro['name']}`` ({macro['size'][0]:.2f} x {macro['size'][1]:.2f} um) are set "
              f"against those of ``{other['name']}`` ({other['size'][0]:.2f} x {other['size'][1]:.2f} um). "
              f"Positions on the north and south edges count from the die's vertical centre line, those on "
              f"the west and east edges down from the north edge.")
        print()
        print(rst_table(header, rows))
        return 0

    try:
        rows = pin_rows(macro)
    except LefError as error:
        print(f"pin_table: {arguments.lef}: {error}", file=sys.stderr)
        return 1

    width, height = macro["size"]
    header = ("Pin", "Bits", "Dir", "Side", "Layer", "x (um)", "y (um)")
    print(f"The die of ``{macro['name']}`` is {width:.2f} x {height:.2f} um, with the origin at its "
          f"south-west corner. Pin positions are the centres of the pin shapes.")
    print()
    print(rst_table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
