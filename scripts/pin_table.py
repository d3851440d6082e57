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
    parser.add_argument("lef", help="abstract LEF of the block")
    arguments = parser.parse_args()

    try:
        macro = read_abstract(arguments.lef)
        rows = pin_rows(macro)
    except OSError as error:
        print(f"pin_table: cannot read {arguments.lef}: {error.strerror}", file=sys.stderr)
        return 1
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
