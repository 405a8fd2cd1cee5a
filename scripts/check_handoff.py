#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_handoff.py
# Hand-off views, the top's abstract and its tap report
# ---------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

from check_floorplan import CORNER_REACH_UM, PIN_SIDES, Miss, read_settings
from own_checks import INSERTION_DELAY_NS, TAP_SPREAD_NS

SUPPLY_LAYER = "TopMetal2"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = ("slow", "typ", "fast")
TAPS = 4

# Edge on which a pin's shape must touch the outline, and the layer setting
SIDE_EDGE = {"south": "south", "north": "north", "west": "west", "east": "east", "southwest": "west"}
SIDE_LAYER = {"south": "pin_layer_edge", "north": "pin_layer_edge", "west": "pin_layer_side",
              "east": "pin_layer_side", "southwest": "pin_layer_side"}
EDGE_TOLERANCE_UM = 0.005


class Unreadable(Exception):
    pass


class Verdict:
    def __init__(self, check):
        self.check, self.misses = check, 0

    def miss(self, text):
        self.misses += 1
        print(f"check_handoff: miss: {text}")

    def close(self, figure):
        state = "PASS" if not self.misses else "FAIL"
        print(f"check_handoff: {self.check} {state}, {figure}, {self.misses} misses")
        return 1 if self.misses else 0


# =====================================================================
# Views
# =====================================================================

def check_views(args):
    verdict = Verdict("views")
    total = 0
    for path in args.files:
        if not os.path.isfile(path):
            verdict.miss(f"{path} was not written")
            continue
        size = os.path.getsize(path)
        if size == 0:
            verdict.miss(f"{path} is empty")
            continue
        total += size
        print(f"check_handoff: {path} {size} bytes")
    return verdict.close(f"{len(args.files)} files, {total / 1e6:.1f} MB")


# =====================================================================
# Abstract
# =====================================================================

def read_abstract(path, macro_name):
    macro = {"pins": {}, "obs": {}}
    found = inside = False
    pin = layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro_name]:
                found = inside = True
                continue
            if not inside:
                continue
            try:
                if words[:2] == ["END", macro_name]:
                    inside = False
                elif pin is None and section is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and section is None and words[0] == "CLASS":
                    macro["class"] = words[1]
                elif pin is None and section is None and words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    name = words[1]
                elif pin is None and section is None and words[0] == "OBS":
                    section = "obs"
                elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
                    pin = layer = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and words[2:3] == [";"]:
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise ValueError("a shape without a layer")
                    rect = tuple(float(value) for value in words[1:5])
                    if pin is not None:
                        pin["shapes"].append((layer, rect))
                    elif section == "obs":
                        macro["obs"].setdefault(layer, []).append(rect)
                elif words[0] == "POLYGON":
                    raise ValueError("a polygon, which this check does not read")
                elif section == "obs" and words == ["END"]:
                    section = layer = None
            except (IndexError, ValueError) as error:
                raise Unreadable(f"{path}:{number}: can't read '{line.strip()}' ({error})")
    if not found:
        raise Unreadable(f"{path} has no macro {macro_name}")
    if inside or pin is not None or section is not None:
        raise Unreadable(f"{path} ends inside macro {macro_name}")
    if "size" not in macro:
        raise Unreadable(f"{path}: macro {macro_name} has no SIZE")
    return macro


def read_ports(path, module):
    # {bit name: direction} of a module of a written netlist
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.strip().rstrip(";").split()
            if words[:2] == ["module", module]:
                inside = True
            elif inside and words[:1] == ["endmodule"]:
                break
            elif inside and words[:1] and words[0] in ("input", "output", "inout"):
                bus = re.fullmatch(r"\[(\d+):(\d+)\]", words[1]) if len(words) == 3 else None
                names = words[2:] if bus else words[1:]
                if len(names) != 1:
                    raise Unreadable(f"{path}: can't read the port line '{line.strip()}'")
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{names[0]}[{bit}]"] = words[0]
                else:
                    ports[names[0]] = words[0]
    if not ports:
        raise Unreadable(f"{path} has no ports of module {module}")
    return ports


def read_die(path):
    # Outline of a DEF in microns, from its header
    scale = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if scale is None or len(numbers) != 4:
                    raise Unreadable(f"{path}: can't read '{line.strip()}'")
                return (numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Unreadable(f"{path} has no DIEAREA ahead of its components")


def touches(rect, edge, size):
    x0, y0, x1, y1 = rect
    width, height = size
    return {"west": abs(x0) <= EDGE_TOLERANCE_UM, "east": abs(x1 - width) <= EDGE_TOLERANCE_UM,
            "south": abs(y0) <= EDGE_TOLERANCE_UM, "north": abs(y1 - height) <= EDGE_TOLERANCE_UM}[edge]


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def check_abstract(args):
    verdict = Verdict("abstract")
    try:
        macro = read_abstract(args.lef, args.macro)
        ports = read_ports(args.netlist, args.macro)
        settings = read_settings(args.settings)
        missing = sorted((set(SIDE_LAYER.values()) | {"max_routing_layer"}) - set(settings))
        if missing:
            raise Unreadable(f"{args.settings} sets no {', '.join(missing)}")
        die = read_die(args.def_path)
        layers = {side: settings[name] for side, name in SIDE_LAYER.items()}
        routing_top = settings["max_routing_layer"]
    except (OSError, Miss, Unreadable) as error:
        print(f"check_handoff: FAIL, can't check {args.lef}: {error}")
        return 1

    if macro.get("class") != "BLOCK":
        verdict.miss(f"{args.macro} is of class {macro.get('class')}, not BLOCK")
    if any(abs(a - b) > EDGE_TOLERANCE_UM for a, b in zip(macro["size"], die)):
        verdict.miss(f"{args.macro} is {macro['size'][0]} x {macro['size'][1]} um, "
                     f"not the layout's {die[0]} x {die[1]} um")

    # Signal pins against the netlist, the edges and the layers
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        verdict.miss(f"port {name} of the netlist has no pin")
    for name in sorted(set(signal) - set(ports)):
        verdict.miss(f"pin {name} is no port of the netlist")
    for name, pin in sorted(signal.items()):
        if name in ports and pin["direction"] != ports[name].upper():
            verdict.miss(f"pin {name} is {pin['direction']}, the netlist's port {ports[name]}")
        sides = [side for side, patterns in PIN_SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(sides) != 1:
            verdict.miss(f"pin {name} has no edge assigned")
            continue
        side = sides[0]
        if not pin["shapes"]:
            verdict.miss(f"pin {name} has no shape")
            continue
        for layer, rect in pin["shapes"]:
            if layer != layers[side]:
                verdict.miss(f"pin {name} is on {layer}, not {layers[side]}")
            if not touches(rect, SIDE_EDGE[side], macro["size"]):
                verdict.miss(f"pin {name} does not reach the {SIDE_EDGE[side]} edge")
            if side == "southwest" and rect[1] > CORNER_REACH_UM:
                verdict.miss(f"pin {name} is {rect[1]:.1f} um from the southwest corner")

    # Supply pins
    for name, use in SUPPLY_USE.items():
        pin = macro["pins"].get(name)
        if pin is None:
            verdict.miss(f"supply pin {name} is missing")
            continue
        if pin["use"] != use:
            verdict.miss(f"supply pin {name} is of use {pin['use']}, not {use}")
        off = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
        if off:
            verdict.miss(f"supply pin {name} has shapes on {', '.join(off)}, not only {SUPPLY_LAYER}")
        on = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        if not on:
            verdict.miss(f"supply pin {name} has no shape on {SUPPLY_LAYER}")
        for rect in on:
            if any(overlaps(rect, block) for block in macro["obs"].get(SUPPLY_LAYER, [])):
                verdict.miss(f"an obstruction on {SUPPLY_LAYER} covers supply pin {name} at {rect}")
                break

    # Obstructions on every signal routing layer
    names = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    if routing_top not in names:
        print(f"check_handoff: FAIL, can't check {args.lef}: unknown top routing layer {routing_top}")
        return 1
    width, height = macro["size"]
    for layer in names[:names.index(routing_top) + 1]:
        full = any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                   for rect in macro["obs"].get(layer, []))
        if not full:
            verdict.miss(f"{layer} is not obstructed over the whole outline")
    if SUPPLY_LAYER not in macro["obs"]:
        verdict.miss(f"{SUPPLY_LAYER} has no obstruction between the supply pins")

    supply_shapes = sum(len(macro["pins"].get(name, {"shapes": []})["shapes"]) for name in SUPPLY_USE)
    return verdict.close(f"{len(signal)} signal pins, {supply_shapes} supply pin shapes")


# =====================================================================
# Tap report
# =====================================================================

ROW = re.compile(r"^(\S+/core_clk)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
CORNER = re.compile(r"^(slow|typ|fast) corner\s*$")
SPREAD = re.compile(r"^\s+tap spread\s+(-?[\d.]+) ns\s*$")
INSERTION = re.compile(r"^\s+insertion delay\s+(-?[\d.]+) ns\s*$")


def read_clock_report(path):
    taps, spread, insertion = {}, {}, {}
    corner = None
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split() != ["Tap", "arrival", "(ns)", *CORNERS]:
        raise Unreadable(f"{path} does not start with the tap arrivals of {', '.join(CORNERS)}")
    for number, line in enumerate(lines[1:], 2):
        row, head = ROW.match(line), CORNER.match(line)
        if row and corner is None:
            taps[row.group(1)] = tuple(float(row.group(index)) for index in (2, 3, 4))
        elif head:
            corner = head.group(1)
        elif corner and SPREAD.match(line):
            spread[corner] = float(SPREAD.match(line).group(1))
        elif corner and INSERTION.match(line):
            insertion[corner] = float(INSERTION.match(line).group(1))
        elif corner is None and line.strip():
            raise Unreadable(f"{path}:{number}: can't read '{line}'")
    if len(taps) != TAPS:
        raise Unreadable(f"{path} gives {len(taps)} taps, not {TAPS}")
    for corner in CORNERS:
        if corner not in spread or corner not in insertion:
            raise Unreadable(f"{path} lacks the tap spread or the insertion delay of the {corner} corner")
    return taps, spread, insertion


def check_taps(args):
    verdict = Verdict("taps")
    try:
        taps, spread, insertion = read_clock_report(args.report)
    except (OSError, Unreadable) as error:
        print(f"check_handoff: FAIL, can't check {args.report}: {error}")
        return 1

    lines = [f"H-tree taps of ftc_top, from {args.report}", ""]
    lines.append(f"{'Tap arrival (ns)':<24}" + "".join(f"{corner:>9}" for corner in CORNERS))
    for name, values in sorted(taps.items()):
        lines.append(f"{name:<24}" + "".join(f"{value:9.3f}" for value in values))
    lines.append("")
    lines.append(f"{'Corner':<8}{'Spread (ps)':>12}{'Limit (ps)':>12}{'Insertion (ns)':>16}{'Limit (ns)':>12}  State")
    for corner in CORNERS:
        met = spread[corner] <= TAP_SPREAD_NS and insertion[corner] <= INSERTION_DELAY_NS
        lines.append(f"{corner:<8}{1000 * spread[corner]:12.0f}{1000 * TAP_SPREAD_NS:12.0f}"
                     f"{insertion[corner]:16.3f}{INSERTION_DELAY_NS:12.1f}  {'met' if met else 'missed'}")
        if spread[corner] > TAP_SPREAD_NS:
            verdict.miss(f"tap spread {corner} {1000 * spread[corner]:.0f} ps against {1000 * TAP_SPREAD_NS:.0f} ps")
        if insertion[corner] > INSERTION_DELAY_NS:
            verdict.miss(f"insertion delay {corner} {insertion[corner]:.3f} ns against {INSERTION_DELAY_NS} ns")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    worst = max(CORNERS, key=lambda corner: spread[corner])
    return verdict.close(f"spread {1000 * spread[worst]:.0f} ps ({worst}), "
                         f"insertion {max(insertion.values()):.3f} ns")


# =====================================================================
# Antennas and density of the merged layout
# =====================================================================
# Markers by rule in a report database of a kit deck, whose rules must
# be listed
def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path} is not a report database: {error}")
    rules = [name.text for name in root.findall("categories/category/name")]
    items = root.find("items")
    if items is None:
        raise Unreadable(f"{path} has no items section")
    markers = collections.Counter()
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        if category not in rules:
            raise Unreadable(f"{path} has a marker of an unlisted rule '{category}'")
        markers[category] += 1
    return rules, markers


# The antenna deck made stricter, so that a diode joined only through a
# higher metal protects nothing: any marker is a miss
def check_antenna(args):
    verdict = Verdict("antenna")
    try:
        rules, markers = read_markers(args.report)
        if not any(rule.startswith("Ant.") for rule in rules):
            raise Unreadable(f"{args.report} lists no antenna rule")
    except (OSError, Unreadable) as error:
        print(f"check_handoff: FAIL, can't check {args.report}: {error}")
        return 1
    for rule, count in sorted(markers.items()):
        verdict.miss(f"{count} markers of {rule}")
    return verdict.close(f"{sum(markers.values())} markers over {len(rules)} rules")


# The density deck's global figures from its log and its markers by rule,
# reported for the chip's fill and not judged
DENSITY = re.compile(r"^.* : (\w+ +Density % = .*)$")
DENSITY_LAYERS = 10


def report_density(args):
    try:
        with open(args.log) as log:
            figures = [found.group(1) for found in map(DENSITY.match, log) if found]
        if len(figures) != DENSITY_LAYERS:
            raise Unreadable(f"{args.log} gives {len(figures)} layer densities, not {DENSITY_LAYERS}")
        rules, markers = read_markers(args.report)
        if not rules:
            raise Unreadable(f"{args.report} lists no rule")
    except (OSError, Unreadable) as error:
        print(f"check_handoff: FAIL, can't report {args.log}: {error}")
        return 1
    lines = [f"Density of {args.layout}, without fill", ""] + figures + ["", "Markers by rule"]
    lines += [f"{rule:<12}{count:6d}" for rule, count in sorted(markers.items())] or ["none"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of the routed levels.")
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("views", help="every view exists and is not empty")
    views.add_argument("files", nargs="+")

    abstract = commands.add_parser("abstract", help="pins, supply pins and obstructions of an abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--settings", required=True)
    abstract.add_argument("--macro", default="ftc_top")
    abstract.add_argument("--def", dest="def_path", required=True, help="layout whose outline the abstract has")

    taps = commands.add_parser("taps", help="tap report of the H-tree against its limits")
    taps.add_argument("--out", required=True)
    taps.add_argument("report")

    antenna = commands.add_parser("antenna", help="report of the antenna deck on the merged layout")
    antenna.add_argument("report")

    density = commands.add_parser("density", help="figures of the density deck on the merged layout")
    density.add_argument("--log", required=True)
    density.add_argument("--layout", required=True)
    density.add_argument("--out", required=True)
    density.add_argument("report")

    args = parser.parse_args()
    return {"views": check_views, "abstract": check_abstract, "taps": check_taps,
            "antenna": check_antenna, "density": report_density}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
