#!/usr/bin/env python3
# ==============================================================================
# check_scan_hops.py : scan hop lengths and buffers of a layout
# ==============================================================================
"""Trace every scan chain of a DEF from flip-flop to flip-flop, measure each
hop from the launching Q pin to the next SCD pin, and fail where a hop over
the limit is not driven by a buffer of its own beside the launching
flip-flop, or where the layout and the chain list disagree."""

import argparse
import os
import re
import sys

WORK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
KERNEL_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"

SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")
# Cells that pass the scan data on: buffers, hold delay cells and the
# inverter pairs of repair
PASSING = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1|inv_\d+)$")
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(path, level):
    """Top-level 'set NAME VALUE' lines, and those under 'if {$design eq LEVEL}'."""
    if not os.path.isfile(path):
        raise CheckError(f"settings {path} are missing")
    settings = {}
    for line in open(path):
        plain = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if plain:
            settings[plain.group(1)] = plain.group(2)
            continue
        conditional = re.match(r'^if \{\$design eq "(\w+)"\} \{ set (\w+) (\S+) \}\s*$', line)
        if conditional and conditional.group(1) == level:
            settings[conditional.group(2)] = conditional.group(3)
    return settings


def read_lefs(paths):
    """Size, pin centres and pin directions of each master."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rects = [[float(value) for value in rect]
                         for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
                if not rects:
                    continue
                x0 = min(rect[0] for rect in rects)
                y0 = min(rect[1] for rect in rects)
                x1 = max(rect[2] for rect in rects)
                y1 = max(rect[3] for rect in rects)
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "centre": ((x0 + x1) / 2, (y0 + y1) / 2)}
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        raise CheckError("no cells in the LEFs")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise CheckError(f"{path}: {name} holds {len(entries)} entries, its header {match.group(1)}")
    return entries


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise CheckError(f"DEF {path} is missing")
        self.path = path
        self.masters = masters
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS line")
        self.units = int(units.group(1))

        self.cells = {}
        for entry in section(text, "COMPONENTS", path):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if not match:
                raise CheckError(f"{path}: unparsed component {entry.strip()[:80]}")
            name, master = unescape(match.group(1)), match.group(2)
            if master not in masters:
                raise CheckError(f"{path}: no LEF for master {master} of {name}")
            self.cells[name] = {"master": master,
                                "place": (int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                                          place.group(3)) if place else None}

        self.ports = {}
        for entry in section(text, "PINS", path):
            match = re.match(r"\s*-\s+(\S+)\s+\+ NET", entry)
            if not match:
                raise CheckError(f"{path}: unparsed pin {entry.strip()[:80]}")
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            self.ports[unescape(match.group(1))] = direction.group(1) if direction else "INPUT"

        self.net_of = {}
        self.members = {}
        for entry in section(text, "NETS", path):
            head = entry.split("+", 1)[0]
            match = re.match(r"\s*-\s+(\S+)", head)
            if not match:
                raise CheckError(f"{path}: unparsed net {entry.strip()[:80]}")
            net = unescape(match.group(1))
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.members[net] = pins
            for pin in pins:
                self.net_of[pin] = net

    def master(self, name):
        return self.cells[name]["master"]

    def pin_centre(self, inst, pin):
        cell = self.cells[inst]
        if cell["place"] is None:
            raise CheckError(f"{self.path}: {inst} is not placed")
        x, y, orient = cell["place"]
        master = self.masters[cell["master"]]
        if pin not in master["pins"]:
            raise CheckError(f"{self.path}: {cell['master']} has no pin {pin}")
        px, py = master["pins"][pin]["centre"]
        width, height = master["size"]
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        if orient not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{self.path}: {inst} has orientation {orient}")
        return x + px, y + py

    def driver(self, inst, pin):
        """The output pin or input port that drives the net of a cell's input pin,
        or of an output port where inst is PIN."""
        net = self.net_of.get((inst, pin))
        if net is None:
            raise CheckError(f"{self.path}: {inst} {pin} is not connected")
        drivers = []
        for other, other_pin in self.members[net]:
            if other == "PIN":
                if self.ports.get(other_pin) == "INPUT":
                    drivers.append(("PIN", other_pin))
                continue
            direction = self.masters[self.master(other)]["pins"].get(other_pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers.append((other, other_pin))
        if len(drivers) != 1:
            raise CheckError(f"{self.path}: net {net} of {inst}/{pin} has {len(drivers)} drivers")
        return drivers[0]


def read_chains(path):
    """Input port, output port and flip-flops of each chain of the stitch's list."""
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} is missing")
    chains = []
    for number, line in enumerate(open(path), start=1):
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [unescape(braced or bare) for braced, bare in words]
        if not words:
            continue
        if len(words) < 4 or not words[2].isdigit() or int(words[2]) != len(words) - 3:
            raise CheckError(f"{path}: line {number} is not a chain with its count")
        chains.append((words[0], words[1], words[3:]))
    if not chains:
        raise CheckError(f"{path} holds no chains")
    return chains


# ------------------------------------------------------------------------------
# Hops
# ------------------------------------------------------------------------------
def trace(layout, inst, pin):
    """The cells that pass scan data into inst/pin, nearest the source first,
    and the source: a scan flip-flop's name, or the input port."""
    path = []
    while True:
        source, source_pin = layout.driver(inst, pin)
        if source == "PIN":
            return path, ("PIN", source_pin)
        master = layout.master(source)
        if SCAN_FLOPS.match(master):
            if source_pin != "Q":
                raise CheckError(f"{inst}/{pin} is driven by {source}/{source_pin}, not by a Q pin")
            return path, (source, source_pin)
        if not PASSING.match(master):
            raise CheckError(f"{inst}/{pin} is driven through {source} ({master}), which does not pass scan data")
        path.insert(0, source)
        inst, pin = source, "A"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def hops(layout, chains):
    found = []
    for port_in, port_out, flops in chains:
        for index, flop in enumerate(flops):
            if flop not in layout.cells or not SCAN_FLOPS.match(layout.master(flop)):
                raise CheckError(f"chain {port_in}: {flop} is no scan flip-flop of the layout")
            path, (source, source_pin) = trace(layout, flop, "SCD")
            if index == 0:
                if source != "PIN" or source_pin != port_in:
                    raise CheckError(f"chain {port_in}: {flop} takes its scan data from {source} {source_pin}")
                continue
            if sum(1 for cell in path if INVERTERS.match(layout.master(cell))) % 2:
                raise CheckError(f"chain {port_in}: the scan data of {flop} passes an odd number of inverters")
            if source != flops[index - 1]:
                raise CheckError(f"chain {port_in}: {flop} takes its scan data from {source}, "
                                 f"the chain list names {flops[index - 1]}")
            launch = layout.pin_centre(source, "Q")
            capture = layout.pin_centre(flop, "SCD")
            first = layout.pin_centre(path[0], "A") if path else capture
            found.append({"chain": port_in, "from": source, "to": flop, "length": distance(launch, capture),
                          "path": path, "first": path[0] if path else None, "reach": distance(launch, first)})
        path, (source, source_pin) = trace(layout, "PIN", port_out)
        if source != flops[-1]:
            raise CheckError(f"chain {port_in}: {port_out} takes its scan data from {source}, "
                             f"the chain list ends with {flops[-1]}")
    return found


def buffered(hop, beside):
    """A hop is buffered when the first cell after the launching flip-flop is a
    buffer whose input lies within beside of the Q pin."""
    return hop["first"] is not None and bool(BUFFERS.match(hop["first_master"])) and hop["reach"] <= beside


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level", default="czt_engine")
    parser.add_argument("--limit", type=float, help="hop length in um over which a buffer is required "
                        "(the level's scan_hop_limit unless given)")
    parser.add_argument("--measure", action="store_true", help="report the hops without requiring buffers")
    parser.add_argument("--list", type=int, default=10, help="hops listed over the limit")
    parser.add_argument("--lef", nargs="*", help="LEF files of the cells")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, args.level)
        limit = args.limit
        if limit is None:
            limit = float(settings.get("scan_hop_limit", "0"))
        if limit <= 0:
            if not args.measure:
                raise CheckError(f"no hop limit for {args.level}: give --limit or --measure")
            limit = 150.0
        beside = float(settings.get("scan_hop_beside", "0"))
        if beside <= 0:
            raise CheckError(f"{args.settings} gives no scan_hop_beside")
        lefs = args.lef or [
            os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
            os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{WORK_MASTER}.lef"),
            os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{KERNEL_MASTER}.lef"),
        ]
        masters = read_lefs(lefs)
        layout = Layout(args.layout, masters)
        chains = read_chains(args.chains)
        found = hops(layout, chains)
    except CheckError as error:
        print(f"check_scan_hops: FAIL {error}")
        return 1

    for hop in found:
        hop["first_master"] = layout.master(hop["first"]) if hop["first"] else ""
        hop["buffered"] = buffered(hop, beside)

    longest = max(found, key=lambda hop: hop["length"])
    longest_open = max((hop for hop in found if not hop["buffered"]), key=lambda hop: hop["length"], default=None)
    over = lambda length: [hop for hop in found if hop["length"] > length]
    print(f"check_scan_hops: {args.layout}, {len(chains)} chains, {len(found)} hops between flip-flops, "
          f"measured from the Q pin to the next SCD pin along x and y")
    print(f"check_scan_hops: longest hop {longest['length']:.1f} um, {longest['from']} to {longest['to']}"
          + (f", buffered by {longest['first']}" if longest["buffered"] else ""))
    if longest_open:
        print(f"check_scan_hops: longest hop without a buffer {longest_open['length']:.1f} um, "
              f"{longest_open['from']} to {longest_open['to']}")
    for length in sorted({2 * limit, limit}, reverse=True):
        hops_over = over(length)
        print(f"check_scan_hops: hops over {length:.0f} um: {len(hops_over)}, "
              f"{sum(1 for hop in hops_over if hop['buffered'])} buffered")
    print(f"check_scan_hops: scan wire, flip-flop to flip-flop, {sum(hop['length'] for hop in found) / 1000:.1f} mm")

    missed = sorted((hop for hop in over(limit) if not hop["buffered"]), key=lambda hop: -hop["length"])
    for hop in missed[:args.list]:
        by = (f"first {hop['first']} ({hop['first_master']}) {hop['reach']:.1f} um from the Q pin"
              if hop["first"] else "no cell between them")
        print(f"  {hop['length']:7.1f} um  {hop['from']} to {hop['to']}, {by}")
    if args.measure:
        return 0
    if missed:
        print(f"check_scan_hops: FAIL {len(missed)} hops over {limit:.0f} um have no buffer within "
              f"{beside:.0f} um of the launching Q pin, the longest {missed[0]['length']:.1f} um")
        return 1
    print(f"check_scan_hops: PASS every hop over {limit:.0f} um is buffered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
