#!/usr/bin/env python3
# ==============================================================================
# spare_map.py : map of the spare clusters and their taken cells
# ==============================================================================
import argparse
import collections
import fnmatch
import os
import re
import sys

SECTIONS = ("COMPONENTS", "REGIONS", "GROUPS", "NETS")


class MapError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings and cells
# ------------------------------------------------------------------------------
def read_settings(path):
    if not os.path.isfile(path):
        raise MapError(f"settings {path} are missing")
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    for name in ("spare_prefix", "spare_flop_row", "spare_gate_row"):
        if name not in settings:
            raise MapError(f"no {name} in {path}")
    roles = []
    for name in ("spare_flop_row", "spare_gate_row"):
        row = settings[name]
        if not row or len(row) % 2:
            raise MapError(f"{name} of {path} is no list of roles and masters")
        roles += list(zip(row[0::2], row[1::2]))
    return settings["spare_prefix"], dict(roles), settings.get("spare_tie_master", "sg13g2_tielo")


def read_lef(path):
    if not os.path.isfile(path):
        raise MapError(f"LEF {path} is missing")
    cells = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin_body)
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            if direction and not (use and use.group(1) in ("POWER", "GROUND")):
                pins[pin] = direction.group(1)
        if size:
            cells[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not cells:
        raise MapError(f"no cells in {path}")
    return cells


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------
POINT = r"\( -?\d+ -?\d+ \)"
COMPONENT = re.compile(
    r"^- (\S+) (\S+)((?: \+ (?:(?:PLACED|FIXED|COVER) " + POINT + r" F?[NSEW]|UNPLACED|SOURCE \w+"
    r"|HALO(?: SOFT)? \d+ \d+ \d+ \d+|ROUTEHALO \d+ \S+ \S+|WEIGHT \d+|REGION \S+|EEQMASTER \S+"
    r"|MASKSHIFT \d+|PROPERTY \S+ \S+))*) ;$")
REGION = re.compile(r"^- (\S+)((?: " + POINT + " " + POINT + r")+)(?: \+ TYPE (?:FENCE|GUIDE))? ;$")
GROUP = re.compile(r"^- (\S+)((?: [^+\s]\S*)*)(?: \+ REGION (\S+))?(?: \+ PROPERTY \S+ \S+)* ;$")

CONNECTION = r"\( (?:PIN \S+|\S+ \S+)(?: \+ SYNTHESIZED)? \)"
NET_OPTION = (r" \+ (?:USE \w+|SOURCE \w+|WEIGHT \d+|NONDEFAULTRULE \S+|PROPERTY \S+ \S+|FIXEDBUMP"
              r"|FREQUENCY \S+|ORIGINAL \S+|PATTERN \w+|ESTCAP \S+)")
NET_PINS = re.compile(rf"^((?: {CONNECTION})*)((?:{NET_OPTION})*)( ;)?$")
NET_HEAD = re.compile(r"^- (\S+)(.*)$")
PIN_PAIR = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
WIRE = re.compile(
    r"^(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
    r"(?: (?:\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
    r"|VIRTUAL \( -?\d+ -?\d+ \)|MASK \d+|[A-Za-z_][\w.$\[\]]*))*( ;)?$")


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, prefix):
        if not os.path.isfile(path):
            raise MapError(f"DEF {path} is missing")
        self.path = path
        self.prefix = prefix
        self.units = None
        self.components = {}
        self.spares = {}
        self.regions = {}
        self.groups = {}
        self.pins = {}
        self.counts = {}
        self.read()

    def fail(self, number, text, section):
        raise MapError(f"{self.path} line {number}: unparsed in {section}: {text[:120]}")

    def read(self):
        section = None
        statement = []
        start = 0
        declared = 0
        read = 0
        seen = set()
        net = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, start=1):
                line = " ".join(raw.split())
                if not line or line.startswith("#"):
                    continue
                if section is None:
                    match = re.match(r"^(\w+) (\d+) ;$", line)
                    if match and match.group(1) in SECTIONS:
                        section, declared, read = match.group(1), int(match.group(2)), 0
                        if section in seen:
                            raise MapError(f"{self.path} line {number}: a second {section} section")
                        seen.add(section)
                    elif line.startswith("UNITS DISTANCE MICRONS "):
                        self.units = int(line.split()[3])
                    continue

                if line == f"END {section}":
                    if statement or net is not None:
                        raise MapError(f"{self.path} line {number}: {section} ends inside a statement")
                    if read != declared:
                        raise MapError(f"{self.path}: {section} declares {declared} statements and holds {read}")
                    section = None
                    continue

                if section == "NETS":
                    net = self.net_line(number, line, net)
                    if net is None:
                        read += 1
                    continue

                if not statement:
                    if not line.startswith("- "):
                        self.fail(number, line, section)
                    start = number
                statement.append(line)
                if line.endswith(";"):
                    self.statement(section, start, " ".join(statement))
                    statement = []
                    read += 1

        if section is not None:
            raise MapError(f"{self.path}: {section} has no END line")
        for name in ("COMPONENTS", "NETS"):
            if name not in seen:
                raise MapError(f"{self.path}: no {name} section")
        if self.units is None:
            raise MapError(f"{self.path}: no UNITS DISTANCE MICRONS line")

    def statement(self, section, number, text):
        if section == "COMPONENTS":
            match = COMPONENT.match(text)
            if not match:
                self.fail(number, text, section)
            name = unescape(match.group(1))
            if name.startswith(self.prefix):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                self.spares[name] = {"master": match.group(2),
                                     "place": (int(place.group(1)), int(place.group(2)), place.group(3))
                                     if place else None}
        elif section == "REGIONS":
            match = REGION.match(text)
            if not match:
                self.fail(number, text, section)
            self.regions[match.group(1)] = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
        elif section == "GROUPS":
            match = GROUP.match(text)
            if not match:
                self.fail(number, text, section)
            self.groups[match.group(1)] = [unescape(member) for member in match.group(2).split()]

    def net_line(self, number, line, net):
        """Reads one line of NETS; returns the open net's name, or None once it has ended."""
        head = NET_HEAD.match(line)
        if head:
            if net is not None:
                self.fail(number, line, "NETS")
            net = unescape(head.group(1))
            rest = head.group(2)
            pins = NET_PINS.match(rest if not rest or rest.startswith(" ") else " " + rest)
            if not pins:
                self.fail(number, line, "NETS")
        elif net is None:
            self.fail(number, line, "NETS")
        elif line.startswith("("):
            pins = NET_PINS.match(" " + line)
            if not pins:
                self.fail(number, line, "NETS")
        elif WIRE.match(line):
            return None if line.endswith(";") else net
        else:
            pins = NET_PINS.match(" " + line)
            if not pins or pins.group(1):
                self.fail(number, line, "NETS")

        for instance, pin in PIN_PAIR.findall(pins.group(1)):
            instance = unescape(instance)
            if instance.startswith(self.prefix):
                self.pins[(instance, pin)] = net
        return None if pins.group(3) else net

    def group_of(self, name):
        for group, members in self.groups.items():
            for member in members:
                if member == name or (any(character in member for character in "*?")
                                      and fnmatch.fnmatchcase(name, member)):
                    return group
        return None


# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
def clusters_of(layout, prefix, roles, tie_master, cells):
    if not layout.spares:
        raise MapError(f"no spare cells with prefix {prefix} in {layout.path}")
    pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    found = collections.defaultdict(dict)
    for name, spare in layout.spares.items():
        match = pattern.match(name)
        if not match or match.group(2) not in roles:
            raise MapError(f"spare cell {name} names no cluster and role of the flow settings")
        found[match.group(1)][match.group(2)] = (name, spare)

    faults = []
    clusters = []
    for index in sorted(found, key=int):
        members = found[index]
        missing = [role for role in roles if role not in members]
        if missing:
            faults.append(f"cluster {index} lacks {', '.join(missing)}")
        for role, (name, spare) in members.items():
            if spare["master"] != roles[role]:
                faults.append(f"{name} is {spare['master']}, not {roles[role]}")
            if spare["place"] is None:
                faults.append(f"{name} is not placed")
            if spare["master"] not in cells:
                faults.append(f"{name}: no LEF cell {spare['master']}")
        if faults:
            continue

        # Bounding box of the cells
        boxes = []
        for name, spare in members.values():
            width, height = cells[spare["master"]]["size"]
            x, y, orient = spare["place"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / layout.units, y / layout.units, x / layout.units + width, y / layout.units + height))
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2

        bands = {layout.group_of(name) for name, _ in members.values()}
        if len(bands) > 1:
            faults.append(f"cluster {index} is split between {', '.join(sorted(str(band) for band in bands))}")
            continue
        band = bands.pop() or "grid"

        # A cell is taken once an input leaves the cluster's ties or an
        # output drives a net, as the ECO stage counts it.
        ties = f"{prefix}{index}_low"
        taken = []
        for role in roles:
            name, spare = members[role]
            if spare["master"] == tie_master:
                continue
            for pin, direction in cells[spare["master"]]["pins"].items():
                net = layout.pins.get((name, pin))
                if direction == "INPUT" and (net is None or not net.startswith(ties)):
                    taken.append(role)
                    break
                if direction == "OUTPUT" and net is not None:
                    taken.append(role)
                    break
        clusters.append({"index": index, "x": x, "y": y, "band": band, "taken": taken})

    if faults:
        if len(faults) == 1:
            raise MapError(faults[0])
        raise MapError(f"{len(faults)} faults in the clusters, first {faults[0]}"
                       + "".join(f"\n  {fault}" for fault in faults[1:10]))
    return clusters


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------
def write_map(path, source, clusters):
    lines = [f"# Generated by scripts/spare_map.py from {source}. Do not edit by hand.",
             "cluster,x_um,y_um,band,taken"]
    for cluster in clusters:
        lines.append(f"{cluster['index']},{cluster['x']:.2f},{cluster['y']:.2f},{cluster['band']},"
                     f"{' '.join(cluster['taken'])}")
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def summary(clusters, roles, source):
    kinds = collections.Counter(re.sub(r"_\d+$", "", cluster["band"]) for cluster in clusters)
    lines = [f"{len(clusters)} clusters of {len(roles)} cells in {source}: "
             + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))]
    taken = collections.Counter(role for cluster in clusters for role in cluster["taken"])
    used = [cluster["index"] for cluster in clusters if cluster["taken"]]
    lines.append(f"{sum(taken.values())} cells taken in {len(used)} clusters"
                 + (": " + ", ".join(f"{role} {taken[role]}" for role in roles if taken[role]) if taken else ""))
    if used:
        lines.append(f"clusters with taken cells: {' '.join(used)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Map of the spare clusters of a placed DEF, as CSV")
    parser.add_argument("placed", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with the spare_ lists")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
                        help="cell LEF, for sizes and pin directions")
    parser.add_argument("--output", required=True, help="CSV to write")
    args = parser.parse_args()

    try:
        prefix, roles, tie_master = read_settings(args.settings)
        cells = read_lef(args.lef)
        layout = Layout(args.placed, prefix)
        clusters = clusters_of(layout, prefix, roles, tie_master, cells)
        write_map(args.output, args.placed, clusters)
    except (MapError, OSError) as error:
        print(f"spare_map: FAIL {error}")
        return 1
    for line in summary(clusters, roles, args.placed):
        print(f"spare_map: {line}")
    print(f"spare_map: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
