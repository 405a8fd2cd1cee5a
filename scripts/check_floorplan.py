#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ---------------------------------------------------------------------

import argparse
import fnmatch
import re
import subprocess
import sys

from pending import OpenItems

# Floorplan targets of the specification
TARGETS = {
    "top": {"utilization": 0.64, "max_routing_layer": "TopMetal1",
            "chains": {8: "core_clk", 9: "core_clk", 10: "core_clk", 11: "fabric_clk"}},
    "group": {"utilization": 0.62, "max_routing_layer": "Metal5",
              "chains": {0: "core_clk", 1: "core_clk"}},
}
UTILIZATION_TOLERANCE = 0.02
MAX_CHANNEL_UM = 40.0
MAX_ASPECT_RATIO = 1.3
MAX_DIE_AREA_MM2 = 7.0
CORNER_REACH_UM = 250.0

# Partition slots of the top: orientation, column and row
GROUP_SLOTS = {"u_group0": ("R0", 0, 0), "u_group1": ("MX", 0, 1),
               "u_group2": ("R180", 1, 1), "u_group3": ("MY", 1, 0)}
DEF_ORIENT = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}

# Top level pins by edge
PIN_SIDES = {"south": ["adc_data*", "adc_valid"], "north": ["res_data*", "res_valid"],
             "west": ["wr_bits*", "wr_phase*", "wr_valid"],
             "east": ["ahb_*", "fabric_clk", "fabric_rst_n", "scan_*"],
             "southwest": ["core_clk", "core_rst_n"]}
TRACK_ORDER = {"south": "adc_data", "north": "res_data"}

PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")


class Miss(Exception):
    pass


# =====================================================================
# Readers
# =====================================================================

def read_settings(path):
    # The settings are Tcl, so Tcl reads them
    script = ("source {%s}\n"
              "foreach name [info vars] {\n"
              "  if {[array exists $name] || $name in {argc argv argv0 env auto_path errorCode errorInfo}} continue\n"
              "  if {[string match tcl* $name]} continue\n"
              "  puts -nonewline \"$name\\x1f[set $name]\\x1e\"\n"
              "}\n") % path
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise Miss(f"settings {path} can't be read: {run.stderr.strip()}")
    return dict(item.split("\x1f", 1) for item in run.stdout.split("\x1e") if item)


def read_lef(paths):
    masters, layers, sites = {}, [], {}
    for path in paths:
        master = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layer = words[1]
                elif words[:2] == ["TYPE", "ROUTING"] and master is None:
                    layers.append(layer)
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and master is None and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO" and len(words) == 2:
                    master = {"name": words[1], "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:-1])
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(v) for v in words[1:5]))
                elif pin is not None and words[0] == "END" and words[1:2] != []:
                    if words[1] in master["pins"]:
                        pin = None
                elif words[:2] == ["END", master["name"]]:
                    master = pin = None
    return masters, layers, sites


def statements(tokens, start):
    statement = []
    for index in range(start, len(tokens)):
        if tokens[index] == "END":
            return
        statement.append(tokens[index])
        if tokens[index] == ";":
            if statement[0] == "-":
                yield statement
            statement = []


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            found.append((words[index + 1], words[index + 2]))
    return found


def read_def(path):
    with open(path) as handle:
        tokens = " ".join(line.split("#")[0] for line in handle).split()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "wire_layers": set()}
    scale = 1000.0
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "UNITS":
            scale = float(tokens[index + 3])
        elif word == "DIEAREA":
            corners = points(tokens[index:index + 10])
            (x0, y0), (x1, y1) = [(float(x) / scale, float(y) / scale) for x, y in corners[:2]]
            design["die"] = (x0, y0, x1, y1)
        elif word == "ROW":
            name, site, x, y, orient = tokens[index + 1:index + 6]
            count_x, count_y, step_x, step_y = (float(tokens[index + i]) for i in (7, 9, 11, 12))
            design["rows"].append((site, float(x) / scale, float(y) / scale, count_x, count_y,
                                   step_x / scale, step_y / scale))
        elif word in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and tokens[index - 1] != "END":
            for statement in statements(tokens, index + 3):
                {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net,
                 "BLOCKAGES": read_blockage}[word](statement, design, scale)
        elif word == "SPECIALNETS" and tokens[index - 1] != "END":
            while not (tokens[index] == "END" and tokens[index + 1] == "SPECIALNETS"):
                index += 1
        index += 1
    if "die" not in design or not design["components"]:
        raise Miss(f"{path} has no die area or no components")
    return design


def read_component(words, design, scale):
    component = {"master": words[2], "placed": False, "halo": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            component["placed"] = True
            component["x"] = float(words[index + 2]) / scale
            component["y"] = float(words[index + 3]) / scale
            component["orient"] = words[index + 5]
        elif word == "HALO":
            values = [w for w in words[index + 1:index + 6] if w != "SOFT"][:4]
            component["halo"] = tuple(float(v) / scale for v in values)
    design["components"][words[1]] = component


def read_pin(words, design, scale):
    pin = {"net": None, "direction": "INPUT", "special": "SPECIAL" in words, "layers": [], "placed": False}
    for index, word in enumerate(words):
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "LAYER":
            pin["layers"].append(words[index + 1])
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["placed"] = True
            pin["x"] = float(words[index + 2]) / scale
            pin["y"] = float(words[index + 3]) / scale
    design["pins"][words[1]] = pin


def read_net(words, design, scale):
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design["nets"][words[1]] = connections
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            design["wire_layers"].add(words[index + 1])


def read_blockage(words, design, scale):
    if words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
        return
    component = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
    for index, word in enumerate(words):
        if word == "RECT":
            (x0, y0), (x1, y1) = points(words[index:index + 8])[:2]
            design["blockages"].append((component, tuple(float(v) / scale for v in (x0, y0, x1, y1))))


# =====================================================================
# Geometry
# =====================================================================

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def place_point(point, component, masters):
    # Master coordinates to die coordinates, for the unrotated orientations
    width, height = masters[component["master"]]["size"]
    x, y = point
    orient = component["orient"]
    if orient not in ("N", "S", "FN", "FS"):
        raise Miss(f"orientation {orient} is not handled")
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return (component["x"] + x, component["y"] + y)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def grow(box, margin, limit):
    return (max(box[0] - margin, limit[0]), max(box[1] - margin, limit[1]),
            min(box[2] + margin, limit[2]), min(box[3] + margin, limit[3]))


def contains(outer, inner):
    eps = 1e-3
    return (outer[0] <= inner[0] + eps and outer[1] <= inner[1] + eps
            and outer[2] >= inner[2] - eps and outer[3] >= inner[3] - eps)


def nearest_side(point, box):
    x, y = point
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def pin_centre(rects):
    return (sum(r[0] + r[2] for r in rects) / (2 * len(rects)), sum(r[1] + r[3] for r in rects) / (2 * len(rects)))


# =====================================================================
# Checks
# =====================================================================

class Check:
    def __init__(self, level, design, masters, layers, sites, settings):
        self.level, self.design, self.masters, self.layers, self.settings = level, design, masters, layers, settings
        self.target = TARGETS[level]
        self.misses = []
        self.notes = []
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            raise Miss(f"no LEF for {', '.join(missing[:5])}")
        unplaced = [n for n, c in design["components"].items() if not c["placed"]]
        if unplaced:
            raise Miss(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
        self.boxes = {n: box_of(c, masters) for n, c in design["components"].items()}
        self.macros = sorted(n for n, c in design["components"].items()
                             if masters[c["master"]]["class"].startswith("BLOCK"))
        self.cells = [n for n in design["components"] if n not in self.macros]
        if not design["rows"]:
            raise Miss("no rows")
        extents = []
        for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
            if site not in sites:
                raise Miss(f"the LEF has no site {site}")
            width, height = sites[site]
            extents.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        self.row_boxes = extents
        self.core = (min(e[0] for e in extents), min(e[1] for e in extents),
                     max(e[2] for e in extents), max(e[3] for e in extents))

    def miss(self, text):
        self.misses.append((self.item, text))

    def setting(self, name):
        if name not in self.settings:
            raise Miss(f"the settings have no {name}")
        return self.settings[name]

    def number(self, name):
        try:
            return float(self.setting(name))
        except ValueError:
            raise Miss(f"setting {name} = {self.setting(name)} is no number")

    def groups(self):
        return [n for n in self.macros if self.design["components"][n]["master"] == "ftc_group"]

    def srams(self):
        return [n for n in self.macros if self.design["components"][n]["master"].startswith("RM_IHPSG13")]

    # Die and utilization

    def die(self):
        x0, y0, x1, y1 = self.design["die"]
        width, height = x1 - x0, y1 - y0
        aspect = max(width, height) / min(width, height)
        die_mm2 = width * height / 1e6
        self.notes.append(f"die {width:.2f} x {height:.2f} um, {die_mm2:.3f} mm2, aspect ratio {aspect:.3f}")
        if aspect > MAX_ASPECT_RATIO + 1e-9:
            self.miss(f"aspect ratio {aspect:.3f} is over {MAX_ASPECT_RATIO}")
        if die_mm2 > MAX_DIE_AREA_MM2:
            self.miss(f"die area {die_mm2:.3f} mm2 is over {MAX_DIE_AREA_MM2} mm2")
        if self.number("max_aspect_ratio") > MAX_ASPECT_RATIO or self.number("max_die_area_mm2") > MAX_DIE_AREA_MM2:
            self.miss("the settings allow a larger or longer die than the specification")

    def utilization(self):
        cells = sum(area(self.boxes[n]) for n in self.cells
                    if not NOT_COUNTED.match(self.design["components"][n]["master"]))
        srams = sum(area(self.boxes[n]) for n in self.srams())
        core = area(self.core)
        # The top counts its cells and the SRAM over the core outside the
        # array box grown by the halo, a partition its cells over the core
        # outside its SRAMs
        if self.level == "top":
            halo = self.number("group_halo")
            boxes = [self.boxes[n] for n in self.groups()]
            if not boxes:
                raise Miss("the top has no partitions")
            array = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            array_area = area(grow(array, halo, self.core))
            free = core - array_area
            used = cells + srams
            terms = (f"{cells:.0f} um2 of cells and {srams:.0f} um2 of SRAM over {free:.0f} um2, "
                     f"the core's {core:.0f} um2 less {array_area:.0f} um2 of array and halo")
        else:
            free = core - srams
            used = cells
            terms = f"{cells:.0f} um2 of cells over {free:.0f} um2, the core's {core:.0f} um2 less {srams:.0f} um2 of SRAM"
        if free <= 0:
            raise Miss(f"no free core area: {terms}")
        value = used / free
        self.notes.append(f"utilization {100 * value:.1f}%: {terms}")
        target = self.target["utilization"]
        if abs(self.number("utilization") - target) > 1e-6:
            self.miss(f"the settings aim at utilization {self.setting('utilization')}, not {target}")
        if abs(value - target) > UTILIZATION_TOLERANCE:
            self.miss(f"utilization {100 * value:.1f}% ({used:.0f} of {free:.0f} um2) is not within "
                      f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # Macros

    def keep_outs(self):
        halos = {n: self.number("group_halo") for n in self.groups()}
        halos.update({n: self.number("macro_halo") for n in self.srams()})
        blockages = [b for _, b in self.design["blockages"]]
        # A keep-out is a hard blockage, an instance halo or a gap in the rows
        for name, halo in sorted(halos.items()):
            ring = grow(self.boxes[name], halo, self.core)
            component = self.design["components"][name]
            by_halo = component["halo"] is not None and min(component["halo"]) >= halo - 1e-3
            by_rows = not any(overlap(row, ring) > 0 for row in self.row_boxes)
            if not (by_halo or by_rows or any(contains(b, ring) for b in blockages)):
                self.miss(f"{name} has no keep-out of {halo} um")
            intruders = [c for c in self.cells if overlap(self.boxes[c], grow(self.boxes[name], halo - 1e-3, self.design["die"])) > 0]
            if intruders:
                self.miss(f"{len(intruders)} cells lie in the keep-out of {name}, such as {intruders[0]}")

    def array(self):
        groups = self.groups()
        if sorted(groups) != sorted(GROUP_SLOTS):
            raise Miss(f"the partitions are {groups}, not {sorted(GROUP_SLOTS)}")
        slots = self.setting("group_slots").split()
        wanted = {slots[i]: (slots[i + 3], int(slots[i + 1]), int(slots[i + 2])) for i in range(0, len(slots), 4)}
        if wanted != GROUP_SLOTS:
            self.miss(f"the settings' partition slots {wanted} differ from {GROUP_SLOTS}")
        boxes = self.boxes
        for name, (orient, column, row) in GROUP_SLOTS.items():
            placed = self.design["components"][name]["orient"]
            if placed != DEF_ORIENT[orient]:
                self.miss(f"{name} orientation is {placed}, not {DEF_ORIENT[orient]} ({orient})")
            other_column = [n for n, s in GROUP_SLOTS.items() if s[1] != column and s[2] == row][0]
            other_row = [n for n, s in GROUP_SLOTS.items() if s[1] == column and s[2] != row][0]
            if (boxes[name][0] < boxes[other_column][0]) != (column == 0) or (boxes[name][1] < boxes[other_row][1]) != (row == 0):
                self.miss(f"{name} is not in column {column}, row {row} of the array")
            pin = self.masters["ftc_group"]["pins"].get("core_clk")
            if pin is None or not pin["rects"]:
                raise Miss("the partition LEF has no core_clk pin")
            side = nearest_side(place_point(pin_centre(pin["rects"]), self.design["components"][name], self.masters), boxes[name])
            if side != ("east" if column == 0 else "west"):
                self.miss(f"{name} clock pin faces {side}, not the centre channel")
        channel = self.number("group_channel")
        if channel > MAX_CHANNEL_UM:
            self.miss(f"the settings' channel of {channel} um is over {MAX_CHANNEL_UM} um")
        for a, b, axis in (("u_group0", "u_group1", 1), ("u_group3", "u_group2", 1),
                           ("u_group0", "u_group3", 0), ("u_group1", "u_group2", 0)):
            gap = boxes[b][axis] - boxes[a][axis + 2]
            if not 0 < gap <= MAX_CHANNEL_UM + 1e-3:
                self.miss(f"channel between {a} and {b} is {gap:.2f} um, not above 0 and at most {MAX_CHANNEL_UM} um")

    def sram_edges(self):
        # The pin edge faces the logic when more of the cells on the SRAM's
        # data, address and control nets lie beyond it than beyond the
        # opposite edge. Clock and other wide nets are left out.
        opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
        for name in self.srams():
            component = self.design["components"][name]
            master = self.masters[component["master"]]
            rects = [r for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
            side = nearest_side(place_point(pin_centre(rects), component, self.masters), self.boxes[name])
            box = self.boxes[name]
            cells = set()
            for net, conns in self.design["nets"].items():
                if len(conns) > 64 or not any(c == name and "CLK" not in p for c, p in conns):
                    continue
                cells.update(c for c, _ in conns if c in self.boxes and c not in self.macros
                             and not self.design["components"][c]["master"].startswith("sg13g2_tie"))
            beyond = {"north": 0, "south": 0, "east": 0, "west": 0}
            for cell in cells:
                x = (self.boxes[cell][0] + self.boxes[cell][2]) / 2
                y = (self.boxes[cell][1] + self.boxes[cell][3]) / 2
                for edge, past in (("north", y > box[3]), ("south", y < box[1]), ("east", x > box[2]), ("west", x < box[0])):
                    beyond[edge] += past
            if not cells:
                self.miss(f"{name} has no logic on its pins")
            elif beyond[side] <= beyond[opposite[side]]:
                self.miss(f"{name} pin edge faces {side}, but {beyond[opposite[side]]} of its cells lie {opposite[side]} "
                          f"and {beyond[side]} {side}")

    # Pins and layers

    def pin_sides(self):
        die = self.design["die"]
        order = {}
        for side, patterns in PIN_SIDES.items():
            setting = self.setting("pins_" + side).split()
            if sorted(setting) != sorted(patterns):
                self.miss(f"the settings put {setting} on the {side} edge, not {patterns}")
        for name, pin in sorted(self.design["pins"].items()):
            if pin["special"]:
                continue
            if not pin["placed"]:
                self.miss(f"pin {name} is not placed")
                continue
            sides = [s for s, patterns in PIN_SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
            if len(sides) != 1:
                self.miss(f"pin {name} has no edge assigned")
                continue
            side = nearest_side((pin["x"], pin["y"]), die)
            if sides[0] == "southwest":
                if max(pin["x"] - die[0], pin["y"] - die[1]) > CORNER_REACH_UM:
                    self.miss(f"pin {name} is not within {CORNER_REACH_UM} um of the southwest corner")
            elif side != sides[0]:
                self.miss(f"pin {name} is on the {side} edge, not the {sides[0]} edge")
            bus = re.match(r"(\w+)\[(\d+)\]$", name)
            if bus and bus.group(1) in TRACK_ORDER.values():
                order.setdefault(bus.group(1), []).append((int(bus.group(2)), pin["x"]))
        for bus, bits in order.items():
            places = [x for _, x in sorted(bits)]
            if places != sorted(places):
                self.miss(f"{bus} is not in track order from west to east")

    def group_clock(self):
        pin = self.design["pins"].get("core_clk")
        if pin is None or not pin["placed"]:
            raise Miss("the partition has no placed core_clk pin")
        die = self.design["die"]
        middle = (die[1] + die[3]) / 2
        if nearest_side((pin["x"], pin["y"]), die) != "east" or abs(pin["y"] - middle) > 0.05 * (die[3] - die[1]):
            self.miss("core_clk is not in the middle of the east edge")

    def routing_layers(self):
        top = self.target["max_routing_layer"]
        if self.setting("max_routing_layer") != top:
            self.miss(f"the settings route up to {self.setting('max_routing_layer')}, not {top}")
        if top not in self.layers:
            raise Miss(f"the technology LEF has no layer {top}")
        allowed = set(self.layers[:self.layers.index(top) + 1])
        for name, pin in self.design["pins"].items():
            if not pin["special"] and set(pin["layers"]) - allowed:
                self.miss(f"pin {name} lies above {top}")
        above = self.design["wire_layers"] & (set(self.layers) - allowed)
        if above:
            self.miss(f"signal wires lie on {sorted(above)}, above {top}")

    # Scan chains

    def scan(self):
        self.connections = {}
        for net, conns in self.design["nets"].items():
            for conn in conns:
                self.connections[conn] = net
        if self.level == "top":
            chains = self.setting("scan_chains").split()
            wanted = {int(chains[i]): chains[i + 1] for i in range(0, len(chains), 2)}
            if wanted != self.target["chains"]:
                self.miss(f"the settings' chains {wanted} differ from {self.target['chains']}")
        elif int(self.number("scan_chains")) != len(self.target["chains"]):
            self.miss(f"the settings have {self.setting('scan_chains')} chains, not {len(self.target['chains'])}")
        first_stage = re.compile(self.setting("scan_first_stage"))
        chained = set()
        for chain, clock in self.target["chains"].items():
            flops = self.trace_chain(chain)
            if flops is None:
                continue
            chained.update(flops)
            if not flops:
                self.miss(f"scan chain {chain} holds no flip-flop")
                continue
            clocks = {self.clock_of(f) for f in flops}
            if clocks != {clock}:
                self.miss(f"scan chain {chain} is clocked by {sorted(clocks)}, not {clock} alone")
            if first_stage.search(flops[-1]):
                self.miss(f"scan chain {chain} ends on the synchronizer stage {flops[-1]}")
            self.notes.append(f"scan chain {chain}: {len(flops)} flip-flops on {clock}")
        if self.level == "top":
            for chain in range(8):
                self.trace_chain(chain, through=(f"u_group{chain // 2}", chain % 2))
        loose = [n for n in self.cells if FLOP.match(self.design["components"][n]["master"]) and n not in chained]
        if loose:
            self.miss(f"{len(loose)} flip-flops are on no chain, such as {loose[0]}")

    def sinks(self, net):
        # Loads of a net, past buffers and inverters
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for component, pin in self.design["nets"].get(net, []):
                if component == "PIN":
                    if self.design["pins"][pin]["direction"] == "OUTPUT":
                        found.append(("PIN", pin))
                    continue
                master = self.design["components"][component]["master"]
                if self.masters[master]["pins"][pin]["direction"] != "INPUT":
                    continue
                if PASS_THROUGH.match(master):
                    for out, lef_pin in self.masters[master]["pins"].items():
                        if lef_pin["direction"] == "OUTPUT":
                            todo.append(self.connections.get((component, out)))
                else:
                    found.append((component, pin))
        return found

    def trace_chain(self, chain, through=None):
        start = self.connections.get(("PIN", f"scan_in[{chain}]"))
        end = ("PIN", f"scan_out[{chain}]")
        flops = []
        net = start
        for _ in range(len(self.design["components"]) + 1):
            steps = [s for s in self.sinks(net)
                     if s == end or s[1] == "SCD" or (s[0] == "PIN" and s[1].startswith("scan_out"))
                     or (through and s[0] == through[0] and s[1] == f"scan_in[{through[1]}]")]
            if steps == [end]:
                return flops
            if len(steps) != 1:
                self.miss(f"scan chain {chain} breaks after {flops[-1] if flops else 'scan_in'}: it reaches {steps[:3]}")
                return None
            component, pin = steps[0]
            if through and component == through[0]:
                net = self.connections.get((component, f"scan_out[{through[1]}]"))
                through = None
                continue
            if component == "PIN" or not SCAN_FLOP.match(self.design["components"][component]["master"]):
                self.miss(f"scan chain {chain} reaches {component}/{pin}")
                return None
            flops.append(component)
            outputs = [self.connections.get((component, q)) for q in ("Q", "Q_N")]
            net = [n for n in outputs if n and any(s == end or s[1] == "SCD" for s in self.sinks(n))]
            net = net[0] if net else None
        self.miss(f"scan chain {chain} loops")
        return None

    def clock_of(self, flop):
        component, pin = flop, "CLK"
        for _ in range(100):
            net = self.connections.get((component, pin))
            drivers = [(c, p) for c, p in self.design["nets"].get(net, [])
                       if (c == "PIN" and self.design["pins"][p]["direction"] == "INPUT")
                       or (c != "PIN" and self.masters[self.design["components"][c]["master"]]["pins"][p]["direction"] == "OUTPUT")]
            if len(drivers) != 1:
                return f"{flop} (undriven clock)"
            component, out = drivers[0]
            if component == "PIN":
                return out
            master = self.design["components"][component]["master"]
            if PASS_THROUGH.match(master):
                pin = [p for p, d in self.masters[master]["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"][0]
            elif CLOCK_GATE.match(master):
                pin = "CLK"
            else:
                return f"{flop} (clock through {master})"
        return f"{flop} (clock loop)"


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and its flow settings to the floorplan targets.")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", help="list of open items; a listed miss does not fail")
    args = parser.parse_args()

    try:
        masters, layers, sites = read_lef(args.lef)
        check = Check(args.level, read_def(args.def_path), masters, layers, sites, read_settings(args.settings))
        if args.level == "top":
            items = [check.die, check.array, check.pin_sides]
        else:
            items = [check.group_clock]
        items += [check.utilization, check.keep_outs, check.sram_edges, check.routing_layers, check.scan]
        for item in items:
            check.item = f"floorplan_{args.level}_{item.__name__}"
            item()
    except (Miss, OSError, KeyError, IndexError, ValueError) as error:
        print(f"check_floorplan: FAIL, can't check {args.def_path}: {error!r}")
        return 1

    for note in check.notes:
        print(f"check_floorplan: {note}")

    # Listed misses
    open_items = OpenItems("check_floorplan", args.pending, f"floorplan_{args.level}_")
    for key, miss in check.misses:
        open_items.miss(key, miss)
    return open_items.close(f"{args.level} level, {len(check.misses)} misses")


if __name__ == "__main__":
    sys.exit(main())
