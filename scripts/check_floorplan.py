#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan targets held against the flow's DEF
# ==============================================================================
"""Hold the flow's settings, its floorplan DEF and its placed DEF to the
floorplan targets of czt_engine, and exit non-zero with a message per miss."""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
CORE_ASPECT = 3.0
ASPECT_TOLERANCE = 0.01
SIGNAL_BOTTOM_LAYER = "Metal2"
CHIP_LAYER = "TopMetal2"

WORK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
KERNEL_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Orientation and row of each bank: R0 is N and MX is FS in DEF.
WORK_ORIENT = {index: ("N" if index < 4 else "FS") for index in range(8)}
KERNEL_ORIENT = {0: "N", 1: "FS", 2: "N", 3: "FS"}

SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d$")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_settings(path):
    """The scalar and list values of the 'set NAME VALUE' lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Def:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.components = self._components()
        self.pins = self._pins()
        self.blockages = self._blockages()
        self.regions = self._regions()
        self.groups = self._groups()

    def track_step(self, layer, direction):
        """Pitch of a layer's tracks along x or y, or None where the DEF has none."""
        match = re.search(rf"^TRACKS {direction} -?\d+ DO \d+ STEP (\d+) LAYER {re.escape(layer)} ;", self.text, re.M)
        return int(match.group(1)) / self.units if match else None

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", self.text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self):
        found = []
        for entry in self.section("COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
            found.append({
                "name": match.group(1).replace("\\", ""),
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            })
        return found

    def _pins(self):
        found = []
        for entry in self.section("PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            if not match:
                continue
            use = re.search(r"\+ USE (\w+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            found.append({
                "name": match.group(1).replace("\\", ""),
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            })
        return found

    def _regions(self):
        found = {}
        for entry in self.section("REGIONS").split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if match and boxes:
                found[match.group(1)] = [[int(value) / self.units for value in box] for box in boxes]
        return found

    def _groups(self):
        """Members and region of each group."""
        found = {}
        for entry in self.section("GROUPS").split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            members = []
            region = None
            for position, word in enumerate(words[2:], start=2):
                if word.startswith("+"):
                    if word == "+" and position + 2 < len(words) and words[position + 1] == "REGION":
                        region = words[position + 2]
                    break
                members.append(word.replace("\\", ""))
            found[words[1]] = {"members": members, "region": region}
        return found

    def _blockages(self):
        found = []
        for entry in self.section("BLOCKAGES").split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                found.append({"soft": "SOFT" in entry or "PARTIAL" in entry,
                              "box": [int(value) / self.units for value in rect.groups()]})
        return found


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def contains(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def whole(length, step):
    return math.ceil(length / step - 1e-6) * step


def least_outline(settings, sizes, design):
    """Least core width and height that the bank rows and the west pins allow,
    as the floorplan stage derives them, or a reason why they cannot be."""
    value = lambda name: float(settings[name])
    site, row = value("site_width"), value("row_height")
    halo, margin = value("macro_halo"), value("io_channel_margin")
    if WORK_MASTER not in sizes or KERNEL_MASTER not in sizes:
        return None, "no LEF size for the banks"
    work_width, work_height = sizes[WORK_MASTER]
    kernel_height = sizes[KERNEL_MASTER][1]
    names = [pin["name"] for pin in design.pins]
    count = lambda side: sum(1 for name in names if port_regex(settings[side]).match(name))

    # Bank row: four banks in whole sites, two gaps and the stream pin channel
    stream = max(count("north_ports"), count("south_ports"))
    channel = whole(stream * value("io_pin_tracks") * value("io_track_pitch") + 2 * (halo + margin), site)
    width = whole(4 * whole(work_width, site) + 2 * value("bank_gap") + channel, site)

    # Half the core: the north row in whole rows, the west pins with the halo
    # and margin on both sides, the upper kernel bank and half the kernel
    # channel. The kernel pair may stand half a row higher for each of its
    # two roundings and ten rows higher for its move onto gcell edges.
    pitch = design.track_step(settings["io_layer_horizontal"], "Y")
    if pitch is None:
        return None, f"no {settings['io_layer_horizontal']} tracks in {design.path}"
    west = count("west_ports") * value("io_pin_tracks") * pitch
    reach = value("kernel_channel") / 2 + kernel_height + 11 * row
    height = whole(2 * (whole(work_height, row) + 2 * (halo + margin) + west + reach), row)
    return (width, height), None


def port_regex(patterns):
    """Tcl port patterns as one regular expression: a[*] takes the bits of bus a."""
    parts = []
    for pattern in patterns:
        escaped = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
        parts.append(escaped)
    return re.compile("^(?:" + "|".join(parts) + ")$")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Checker:
    def __init__(self, settings, limits, sizes, floorplan, placed):
        self.settings = settings
        self.limits = limits
        self.sizes = sizes
        self.floorplan = floorplan
        self.placed = placed
        self.failures = []
        self.notes = []
        margin_x = float(settings["core_margin_x"])
        margin_y = float(settings["core_margin_y"])
        die = placed.die
        self.core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
        self.spare_prefix = settings.get("spare_prefix", "spare_")
        self.least = None

    def least_core(self):
        """The least outline, or None with a miss where it cannot be derived."""
        if self.least is None:
            self.least, reason = least_outline(self.settings, self.sizes, self.placed)
            if reason:
                self.fail(f"outline: the least outline cannot be derived, {reason}")
                self.least = False
        return self.least or None

    def at_least(self, index):
        width, height = self.core[2] - self.core[0], self.core[3] - self.core[1]
        least = self.least_core()
        return least is not None and abs((width, height)[index] - least[index]) < 0.001

    def spare(self, component):
        return component["name"].startswith(self.spare_prefix)

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)

    def settings_targets(self):
        settings = self.settings
        top_layer = self.limits.get("routing", {}).get("top_layer")
        supply_layer = self.limits.get("routing", {}).get("top_supply_layer")
        if abs(float(settings["target_utilization"]) - TARGET_UTILIZATION) > 1e-9:
            self.fail(f"settings: target_utilization is {settings['target_utilization']}, the target is {TARGET_UTILIZATION}")
        if abs(float(settings["core_aspect"]) - CORE_ASPECT) > 1e-9:
            self.fail(f"settings: core_aspect is {settings['core_aspect']}, the target is {CORE_ASPECT}")
        expected = f"{SIGNAL_BOTTOM_LAYER}-{top_layer}"
        if settings.get("signal_layers") != expected:
            self.fail(f"settings: signal_layers is {settings.get('signal_layers')}, the target is {expected}")
        for name in ("io_layer_vertical", "io_layer_horizontal"):
            if settings.get(name) == CHIP_LAYER:
                self.fail(f"settings: {name} is {CHIP_LAYER}, which belongs to the chip")
        self.supply_layer = supply_layer

    def outline(self):
        core = self.core
        width, height = core[2] - core[0], core[3] - core[1]
        aspect = width / height
        self.note(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
        if abs(aspect - CORE_ASPECT) <= ASPECT_TOLERANCE * CORE_ASPECT:
            return
        # A synthesis too small for 3:1 keeps the least width, and the core
        # is made lower.
        if aspect > CORE_ASPECT and self.at_least(0):
            self.note(f"aspect above {CORE_ASPECT:.0f}:1 at the least width of {self.least[0]:.2f} um")
            return
        self.fail(f"outline: core aspect {aspect:.3f}, the target is {CORE_ASPECT}:1")

    def utilization(self):
        if self.floorplan is None:
            self.note("utilization not checked: no floorplan DEF given")
            return
        core = self.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        spare_area = 0.0
        spares = 0
        missing = set()
        for component in self.floorplan.components:
            if component["master"] not in self.sizes:
                missing.add(component["master"])
                continue
            width, height = self.sizes[component["master"]]
            area += width * height
            if self.spare(component):
                spare_area += width * height
                spares += 1
        if missing:
            self.fail(f"utilization: no LEF size for {', '.join(sorted(missing))}")
        utilization = area / core_area
        among = f", {spares} spare cells with {spare_area:.0f} um2 among them" if spares else ""
        self.note(f"starting utilization {100 * utilization:.2f}% ({area:.0f} um2 over {core_area:.0f} um2{among})")
        if abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE:
            return
        # Below the least height the core keeps it, and the utilization
        # falls under the target.
        if utilization < TARGET_UTILIZATION and self.at_least(0) and self.at_least(1):
            self.note(f"utilization under {100 * TARGET_UTILIZATION:.0f}% at the least outline of "
                      f"{self.least[0]:.2f} x {self.least[1]:.2f} um")
        else:
            self.fail(f"utilization: {100 * utilization:.2f}% at the floorplan, the target is "
                      f"{100 * TARGET_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

    def sized_clusters(self, path):
        """The spare clusters by which the floorplan stage sized the core, against
        those that the floorplan DEF holds."""
        if self.floorplan is None:
            self.fail("spares: no floorplan DEF given to count the clusters of the sizing against")
            return
        if not os.path.isfile(path):
            self.fail(f"spares: the floorplan's cluster count {path} is missing")
            return
        match = re.search(r"^spare_clusters (\d+)$", open(path).read(), re.M)
        if not match:
            self.fail(f"spares: {path} gives no spare_clusters line")
            return
        sized = int(match.group(1))
        pattern = re.compile(rf"^{re.escape(self.spare_prefix)}(\d+)_")
        placed = {pattern.match(component["name"]).group(1) for component in self.floorplan.components
                  if pattern.match(component["name"])}
        self.note(f"the floorplan sized the core with {sized} spare clusters, the spares stage placed {len(placed)}")
        if sized != len(placed):
            self.fail(f"spares: the floorplan sized the core with {sized} spare clusters, "
                      f"the spares stage placed {len(placed)}")

    def banks(self):
        """The SRAM instances by kind and index, as placed."""
        found = {"work": {}, "kernel": {}}
        for component in self.placed.components:
            for kind, master in (("work", WORK_MASTER), ("kernel", KERNEL_MASTER)):
                if component["master"] != master:
                    continue
                index = re.search(rf"{kind}_bank\D*?(\d)", component["name"])
                if not index:
                    self.fail(f"macros: no bank index in {component['name']}")
                    continue
                found[kind][int(index.group(1))] = component
        for kind, count in (("work", 8), ("kernel", 4)):
            if sorted(found[kind]) != list(range(count)):
                self.fail(f"macros: {kind} banks found {sorted(found[kind])}, expected 0 to {count - 1}")
        return found

    def macros(self, banks):
        core = self.core
        middle_y = (core[1] + core[3]) / 2
        middle_x = (core[0] + core[2]) / 2
        halo = float(self.settings["macro_halo"])
        for kind, orients in (("work", WORK_ORIENT), ("kernel", KERNEL_ORIENT)):
            for index, component in banks[kind].items():
                name = component["name"]
                if component["status"] not in ("FIXED", "FIRM"):
                    self.fail(f"macros: {name} is {component['status']}, not fixed")
                if component["orient"] != orients[index]:
                    self.fail(f"macros: {name} is {component['orient']}, expected {orients[index]} "
                              f"so that its pins face the core")
                box = placed_box(component, self.sizes)
                if not contains(core, box):
                    self.fail(f"macros: {name} lies outside the core")
                if not component["halo"] or min(component["halo"]) < halo - 0.01:
                    self.fail(f"macros: {name} has halo {component['halo']}, at least {halo} um expected")
                centre_y = (box[1] + box[3]) / 2
                centre_x = (box[0] + box[2]) / 2
                if kind == "work":
                    north = index < 4
                    if north != (centre_y > middle_y):
                        self.fail(f"macros: bank B{index} is in the {'south' if north else 'north'} row")
                    edge = core[3] - box[3] if north else box[1] - core[1]
                    if edge > float(self.settings["row_height"]) + 0.01:
                        self.fail(f"macros: bank B{index} stands {edge:.2f} um off the core edge")
                else:
                    west = index < 2
                    if west != (centre_x < middle_x):
                        self.fail(f"macros: kernel bank K{index} is at the {'east' if west else 'west'} end")
        work = banks["work"]
        kernel = banks["kernel"]
        if len(work) == 8:
            boxes = {index: placed_box(work[index], self.sizes) for index in work}
            for row in (0, 4):
                xs = [boxes[row + column][0] for column in range(4)]
                if xs != sorted(xs):
                    self.fail(f"macros: banks B{row} to B{row + 3} are not in order west to east")
            for column in range(4):
                if abs(boxes[column][0] - boxes[column + 4][0]) > 0.01:
                    self.fail(f"macros: B{column} and B{column + 4} are not one above the other")
            self.channels(boxes)
        if len(kernel) == 4:
            for upper, lower in ((0, 1), (2, 3)):
                top = placed_box(kernel[upper], self.sizes)
                bottom = placed_box(kernel[lower], self.sizes)
                gap = top[1] - bottom[3]
                expected = float(self.settings["kernel_channel"])
                if gap <= 0:
                    self.fail(f"macros: K{upper} is not above K{lower}")
                elif abs(gap - expected) > float(self.settings["row_height"]):
                    self.fail(f"macros: channel between K{upper} and K{lower} is {gap:.2f} um, expected {expected}")

    def channels(self, boxes):
        """Pin channels between the inner banks of each row: blocked, and clear of cells."""
        halo = float(self.settings["macro_halo"])
        self.channel = {}
        for row, (west, east) in (("north", (1, 2)), ("south", (5, 6))):
            x0, x1 = boxes[west][2], boxes[east][0]
            if row == "north":
                wanted = [x0, boxes[west][1] - halo, x1, self.core[3]]
            else:
                wanted = [x0, self.core[1], x1, boxes[west][3] + halo]
            self.channel[row] = wanted
            hard = [blockage for blockage in self.placed.blockages if not blockage["soft"]]
            if not any(contains(blockage["box"], wanted) for blockage in hard):
                self.fail(f"keep-outs: no placement blockage covers the {row} pin channel "
                          f"({wanted[0]:.2f} {wanted[1]:.2f} {wanted[2]:.2f} {wanted[3]:.2f})")

    def keepouts(self, banks):
        macros = [placed_box(component, self.sizes) for kind in banks for component in banks[kind].values()]
        halos = [[box[0] - h[0], box[1] - h[1], box[2] + h[2], box[3] + h[3]]
                 for box, h in zip(macros, [component["halo"] or [0, 0, 0, 0]
                                             for kind in banks for component in banks[kind].values()])]
        keepouts = [("a macro halo", box) for box in halos]
        keepouts += [(f"the {row} pin channel", box) for row, box in getattr(self, "channel", {}).items()]
        inside = {}
        for component in self.placed.components:
            if component["master"] in (WORK_MASTER, KERNEL_MASTER) or component["x"] is None:
                continue
            if component["master"] not in self.sizes:
                continue
            box = placed_box(component, self.sizes)
            for label, keepout in keepouts:
                if overlaps(box, keepout):
                    inside.setdefault(label, []).append(component["name"])
                    break
        for label, names in inside.items():
            self.fail(f"keep-outs: {len(names)} cells lie in {label}, such as {names[0]}")

    def interface_registers(self, banks):
        """Each bank's own registers stand wholly within the band along its pin edge."""
        # Reach is the halo plus the band depth, measured from the pin edge to
        # the far side of each register. A kernel pair splits its shared
        # channel at the middle, so a kernel bank's band runs from its halo to
        # half the channel.
        halo = float(self.settings["macro_halo"])
        depth = {"work":   float(self.settings["interface_band"]),
                 "kernel": float(self.settings["kernel_channel"]) / 2 - halo}
        if depth["kernel"] <= 0:
            self.fail(f"settings: kernel_channel {self.settings['kernel_channel']} leaves no interface band "
                      f"beside halos of {halo} um")

        for kind, label in (("work", "working banks"), ("kernel", "kernel banks")):
            reach = halo + depth[kind]
            count = 0
            far = 0
            worst = None
            for component in banks[kind].values():
                box = placed_box(component, self.sizes)
                edge = box[1] if component["orient"] == "N" else box[3]
                prefix = component["name"][:component["name"].rfind(".") + 1]
                for cell in self.placed.components:
                    if cell is component or not cell["name"].startswith(prefix) or cell["x"] is None:
                        continue
                    if self.spare(cell):
                        continue
                    if not SCAN_FLOPS.match(cell["master"]) and not PLAIN_FLOPS.match(cell["master"]):
                        continue
                    count += 1
                    cell_box = placed_box(cell, self.sizes)
                    distance = max(abs(cell_box[1] - edge), abs(cell_box[3] - edge))
                    if distance > reach + 0.01:
                        far += 1
                    if worst is None or distance > worst[0]:
                        worst = (distance, cell["name"])

            if worst is None:
                self.note(f"{label}: no interface registers placed, reach {reach:.1f} um")
                continue
            self.note(f"{label}: {count} interface registers, the farthest {worst[0]:.1f} um from its pin edge "
                      f"({worst[1]}), reach {reach:.1f} um")
            if far:
                self.fail(f"interface registers: {far} of {count} at the {label} "
                          f"{'stands' if far == 1 else 'stand'} over {reach:.1f} um from their bank's pin edge, "
                          f"such as {worst[1]} {worst[0]:.1f} um")

    def spare_bands(self):
        """Spare cells in a band only as members of its group, and members only in their band."""
        spares = [component for component in self.placed.components if self.spare(component)]
        if not spares:
            return
        regions = self.placed.regions
        groups = self.placed.groups
        if not regions:
            self.note(f"band membership of {len(spares)} spare cells not checked: the placed DEF has no regions")
            return
        member_of = {}
        for group, entry in groups.items():
            for name in entry["members"]:
                member_of[name] = group
        group_of_region = {entry["region"]: group for group, entry in groups.items() if entry["region"]}

        outside = []
        strays = []
        unplaced = []
        banded = collections.Counter()
        for component in spares:
            if component["x"] is None or component["master"] not in self.sizes:
                unplaced.append(component["name"])
                continue
            box = placed_box(component, self.sizes)
            group = member_of.get(component["name"])
            if group:
                region = groups[group]["region"]
                if not any(contains(area, box) for area in regions.get(region, [])):
                    outside.append(f"{component['name']} of group {group} lies outside region {region}")
                    continue
                banded[group] += 1
            for region, areas in regions.items():
                if group and group_of_region.get(region) == group:
                    continue
                if any(overlaps(area, box) for area in areas):
                    strays.append(f"{component['name']} lies in region {region} but is no member of "
                                  f"{group_of_region.get(region, 'its group')}")
                    break
        self.note(f"{len(spares)} spare cells, {sum(banded.values())} of them members of band groups "
                  f"({len(banded)} groups)")
        if unplaced:
            self.fail(f"spares: {len(unplaced)} spare cells are not placed, such as {unplaced[0]}")
        for message in (outside + strays)[:10]:
            self.fail(f"spares: {message}")
        if len(outside + strays) > 10:
            self.fail(f"spares: {len(outside + strays) - 10} more spare cells misplaced against the bands")

    def pins(self):
        die = self.placed.die
        groups = [("north", port_regex(self.settings["north_ports"])),
                  ("south", port_regex(self.settings["south_ports"])),
                  ("west", port_regex(self.settings["west_ports"]))]
        vertical = self.settings["io_layer_vertical"]
        horizontal = self.settings["io_layer_horizontal"]
        wrong = []
        for pin in self.placed.pins:
            if pin["use"] in ("POWER", "GROUND"):
                if pin["layers"] != {self.supply_layer}:
                    self.fail(f"pins: supply pin {pin['name']} on {sorted(pin['layers'])}, "
                              f"expected {self.supply_layer} only")
                continue
            side = next((side for side, regex in groups if regex.match(pin["name"])), None)
            if side is None:
                self.fail(f"pins: {pin['name']} belongs to no interface group")
                continue
            if pin["x"] is None:
                self.fail(f"pins: {pin['name']} is not placed")
                continue
            edge = {"north": abs(pin["y"] - die[3]) < 1.0, "south": abs(pin["y"] - die[1]) < 1.0,
                    "west": abs(pin["x"] - die[0]) < 1.0}[side]
            layer = horizontal if side == "west" else vertical
            if not edge:
                wrong.append(f"{pin['name']} is not on the {side} edge")
            elif pin["layers"] != {layer}:
                wrong.append(f"{pin['name']} is on {sorted(pin['layers'])}, expected {layer}")
            elif side in getattr(self, "channel", {}):
                channel = self.channel[side]
                if not channel[0] <= pin["x"] <= channel[2]:
                    wrong.append(f"{pin['name']} lies outside the {side} pin channel")
        for message in wrong[:10]:
            self.fail(f"pins: {message}")
        if len(wrong) > 10:
            self.fail(f"pins: {len(wrong) - 10} more pins misplaced")

    def layers(self):
        for label, design in (("floorplan", self.floorplan), ("placed", self.placed)):
            if design is None:
                continue
            if re.search(rf"\b{CHIP_LAYER}\b", design.text):
                line = next(line for line in design.text.splitlines() if CHIP_LAYER in line)
                self.fail(f"layers: the {label} DEF uses {CHIP_LAYER}: {line.strip()[:100]}")
        straps = re.findall(rf"{self.supply_layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            self.placed.section("SPECIALNETS"))
        units = self.placed.units
        height = self.core[3] - self.core[1]
        full = [strap for strap in straps if strap[1] == strap[3]
                and abs(int(strap[4]) - int(strap[2])) / units >= 0.99 * height]
        if not full:
            self.fail(f"power grid: no {self.supply_layer} strap runs north to south over the core")
        else:
            self.note(f"{len(full)} {self.supply_layer} straps over the whole core height")

    def scan(self):
        own = [component for component in self.placed.components if not self.spare(component)]
        plain = [component["name"] for component in own if PLAIN_FLOPS.match(component["master"])]
        scan = sum(1 for component in own if SCAN_FLOPS.match(component["master"]))
        spares = sum(1 for component in self.placed.components
                     if self.spare(component) and (SCAN_FLOPS.match(component["master"])
                                                   or PLAIN_FLOPS.match(component["master"])))
        self.note(f"{scan} scan flip-flops" + (f", and {spares} spare flip-flops left out" if spares else ""))
        if plain:
            self.fail(f"scan: {len(plain)} flip-flops have no scan twin, such as {plain[0]}")

    def run(self, sized=None):
        self.settings_targets()
        self.outline()
        self.utilization()
        if sized:
            self.sized_clusters(sized)
        banks = self.banks()
        self.macros(banks)
        self.keepouts(banks)
        self.interface_registers(banks)
        self.spare_bands()
        self.pins()
        self.layers()
        self.scan()
        return not self.failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/czt_engine.limits.toml")
    parser.add_argument("--floorplan", help="DEF of the last floorplan stage; without it the utilization is not checked")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell and macro sizes")
    parser.add_argument("--sized", help="the floorplan stage's spare cluster count, held against the floorplan DEF")
    args = parser.parse_args()

    lefs = args.lef or [
        os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{WORK_MASTER}.lef"),
        os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{KERNEL_MASTER}.lef"),
    ]
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sizes = read_lef_sizes(lefs)
    placed = Def(args.placed)
    floorplan = Def(args.floorplan) if args.floorplan else None

    checker = Checker(settings, limits, sizes, floorplan, placed)
    passed = checker.run(args.sized)
    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for failure in checker.failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} ({len(checker.failures)} misses)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
