#!/usr/bin/env python3
# ---------------------------------------------------------------------
# netlist_diff.py
# Changed fan-in cones against the release's routed netlist
# ---------------------------------------------------------------------
"""Compare the release's routed netlist with the patched synthesized one.

Registers, clock gates and macros pair by instance name. Synthesis maps
unchanged logic a little differently each time, and the release's repairs
rebuilt some of its cones after synthesis, so gates pair by function with
the routed netlist's own gates. A patched net pairs with a routed net that
computes the same function of the nets already paired below it, shown by
simulating both cones over every value of that cut, and that lies no more
than two gates deeper. The changed register inputs come from the
equivalence check of the two synthesized netlists. The patched gates of
their cones that pair with nothing are new. The result is a Tcl file of new
cells, their connections and the changed inputs, for the ECO script.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
WIDTH = 256
MASK = (1 << WIDTH) - 1
MAX_CUT = 16
MAX_CONE = 400
MAX_CANDIDATES = 6
# A release net that lies more gates deeper than the patched one is not
# taken, so that a new compare does not read a late net of the monitors'
# arithmetic that happens to compute the same function
MAX_DEEPER = 2


# =====================================================================
# Libraries
# =====================================================================
def read_lef(paths):
    """Pin directions of each macro, and width and height of each macro of
    class BLOCK."""
    directions = defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    block = False
                elif words[0] == "CLASS" and macro:
                    block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and macro and block:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, sizes


def read_def_places(path):
    """Master and lower left corner in microns of each placed component."""
    places = {}
    units = 1000.0
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_liberty_functions(path):
    """Output function of each combinational cell, as a Python expression."""
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"\bI?QN?\b|int_|CLK", text):
                    continue
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(text, cell, "eval")
    return functions


# =====================================================================
# Netlist
# =====================================================================
def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_signals(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in re.split(r",\s*", text[1:-1].strip())]
    return [unescape(text)]


class Netlist:
    def __init__(self, path, directions, functions):
        self.directions = directions
        self.functions = functions
        with open(path) as source:
            text = source.read()
        module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
        if not module:
            sys.exit(f"netlist_diff: no module in {path}")
        body = module.group(3)
        self.inputs, self.outputs = set(), {}
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                for bit in bits:
                    if kind == "input":
                        self.inputs.add(bit)
                    else:
                        self.outputs[bit] = bit

        self.cells = {}
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            name = unescape(name)
            connections = {}
            for pin, signal in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)", pins, re.S):
                signals = split_signals(signal)
                if len(signals) == 1:
                    connections[pin] = signals[0]
                else:
                    for offset, bit in enumerate(signals):
                        connections[f"{pin}[{len(signals) - 1 - offset}]"] = bit
            if master not in directions:
                sys.exit(f"netlist_diff: no LEF for {master} ({name})")
            for pin in connections:
                if pin not in directions[master]:
                    sys.exit(f"netlist_diff: {master} has no pin {pin} ({name})")
            self.cells[name] = (master, connections)

        self.driver = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)

    def kind(self, name):
        master = self.cells[name][0]
        if not master.startswith("sg13g2_"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "gate"

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return [(pin, net) for pin, net in sorted(connections.items()) if self.directions[master][pin] == "INPUT"]

    def leaf(self, net):
        """The name of a net that starts a cone, or None for gate outputs."""
        if net in self.inputs:
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind in ("macro", "register"):
            return f"{kind}:{name}:{pin}"
        if kind == "tie":
            return "tie:" + self.cells[name][0]
        return None

    def evaluate(self, net, values, mask):
        """Value of a gate output from the values of its inputs."""
        name, pin = self.driver[net]
        master = self.cells[name][0]
        scope = {input_pin: values[input_net] for input_pin, input_net in self.inputs_of(name)}
        if BUFFER.match(master):
            return scope["A"]
        return eval(self.functions[(master, pin)], {}, scope) & mask

    def order(self):
        """Gate outputs, each after every gate output that it reads."""
        done = set()
        result = []
        for start in self.driver:
            if self.leaf(start) is not None or start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                for _, input_net in self.inputs_of(self.driver[net][0]):
                    if input_net not in done and self.leaf(input_net) is None:
                        stack.append((input_net, False))
        return result


def depths(netlist):
    """Gates from the nearest register, port or macro, buffers not counted."""
    depth = {}
    for net in netlist.topological:
        name = netlist.driver[net][0]
        inputs = [depth.get(input_net, 0) for _, input_net in netlist.inputs_of(name)]
        step = 0 if BUFFER.match(netlist.cells[name][0]) else 1
        depth[net] = max(inputs, default=0) + step
    return depth


def simulate(netlist, leaf_value):
    values = {}
    for net in list(netlist.inputs) + list(netlist.driver):
        key = netlist.leaf(net)
        if key is not None:
            values[net] = leaf_value(key)
    netlist.topological = netlist.order()
    for net in netlist.topological:
        values[net] = netlist.evaluate(net, values, MASK)
    return values


# =====================================================================
# Pairing
# =====================================================================
class Pairing:
    def __init__(self, release, patched, avoid):
        self.release = release
        self.patched = patched
        self.avoid = avoid
        seeds = {}

        def leaf_value(key):
            if key.startswith("tie:"):
                return MASK if key.endswith("tiehi") else 0
            if key not in seeds:
                seeds[key] = random.Random(key).getrandbits(WIDTH)
            return seeds[key]

        self.release_values = simulate(release, leaf_value)
        self.patched_values = simulate(patched, leaf_value)
        self.release_depth = depths(release)
        self.patched_depth = depths(patched)
        self.paired = {}
        self.images = set()
        self.release_by_value = defaultdict(list)
        for net in release.topological:
            if not BUFFER.match(release.cells[release.driver[net][0]][0]):
                self.release_by_value[self.release_values[net]].append(net)
        self.release_leaf = {}
        for net in list(release.inputs) + list(release.driver):
            key = release.leaf(net)
            if key is not None and not key.startswith("tie:"):
                self.release_leaf[key] = net
        self.release_paired = {}

    def cone(self, netlist, net, stop):
        """Gates from net back to the stop nets and leaves, and the cut."""
        gates = []
        cut = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net and current in stop:
                cut.add(current)
                continue
            key = netlist.leaf(current)
            if key is not None:
                cut.add(current)
                continue
            gates.append(current)
            if len(gates) > MAX_CONE or len(cut) > MAX_CUT:
                return None, None
            for _, input_net in netlist.inputs_of(netlist.driver[current][0]):
                stack.append(input_net)
        return gates, cut

    def ordered(self, netlist, gates):
        position = {net: index for index, net in enumerate(netlist.topological)}
        return sorted(gates, key=lambda net: position[net])

    def same(self, patched_net, release_net):
        """Whether both nets compute one function of the paired cut, or
        else of the registers, ports and macros behind them."""
        return self.same_over(patched_net, release_net, self.paired, self.images) or \
            self.same_over(patched_net, release_net, {}, set())

    def same_over(self, patched_net, release_net, paired, images):
        patched, release = self.patched, self.release
        patched_gates, patched_cut = self.cone(patched, patched_net, paired)
        if patched_gates is None:
            return False
        release_stop = images
        release_gates, release_cut = self.cone(release, release_net, release_stop)
        if release_gates is None:
            return False
        variables = {}
        for net in patched_cut:
            key = patched.leaf(net)
            if key is not None and key.startswith("tie:"):
                continue
            name = ("net", paired[net]) if net in paired else ("leaf", key)
            variables.setdefault(name, len(variables))
        for net in release_cut:
            key = release.leaf(net)
            if key is not None and key.startswith("tie:"):
                continue
            name = ("net", net) if net in release_stop else ("leaf", key)
            variables.setdefault(name, len(variables))
        count = len(variables)
        if count > MAX_CUT:
            return False
        size = 1 << count
        mask = (1 << size) - 1
        patterns = []
        for index in range(count):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            word = 0
            for start in range(1 << index, size, period):
                word |= block << start
            patterns.append(word)

        def start(netlist, cut, name_of):
            values = {}
            for net in cut:
                key = netlist.leaf(net)
                if key is not None and key.startswith("tie:"):
                    values[net] = mask if key.endswith("tiehi") else 0
                else:
                    values[net] = patterns[variables[name_of(net, key)]]
            return values

        patched_values = start(patched, patched_cut,
                               lambda net, key: ("net", paired[net]) if net in paired else ("leaf", key))
        release_values = start(release, release_cut,
                               lambda net, key: ("net", net) if net in release_stop else ("leaf", key))
        for net in self.ordered(patched, patched_gates):
            patched_values[net] = patched.evaluate(net, patched_values, mask)
        for net in self.ordered(release, release_gates):
            release_values[net] = release.evaluate(net, release_values, mask)
        return patched_values[patched_net] == release_values[release_net]

    def run(self):
        patched = self.patched
        for net in list(patched.inputs) + list(patched.driver):
            key = patched.leaf(net)
            if key is not None and key in self.release_leaf:
                self.paired[net] = self.release_leaf[key]
        self.images = set(self.paired.values())
        for net in patched.topological:
            name = patched.driver[net][0]
            if BUFFER.match(patched.cells[name][0]):
                source = patched.inputs_of(name)[0][1]
                if source in self.paired:
                    self.paired[net] = self.paired[source]
                continue
            candidates = [candidate for candidate in self.release_by_value.get(self.patched_values[net], [])
                          if self.release_depth[candidate] <= self.patched_depth[net] + MAX_DEEPER
                          and candidate not in self.avoid]
            for candidate in candidates[:MAX_CANDIDATES]:
                if self.same(net, candidate):
                    self.paired[net] = candidate
                    self.images.add(candidate)
                    break
        return self.paired


# =====================================================================
# Result
# =====================================================================
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Changed fan-in cones between two synthesized netlists")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--release", required=True, help="netlist of the release's routed layout")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--changed", required=True, help="changed register inputs, one 'INSTANCE PIN' a line")
    parser.add_argument("--placement", required=True, help="DEF of the release's routed layout")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, sizes = read_lef(args.lef)
    functions = read_liberty_functions(args.liberty)
    release = Netlist(args.release, directions, functions)
    patched = Netlist(args.patched, directions, functions)

    # The new logic stands in the north strip, above every partition, so no
    # gate is paired with a release gate outside it
    places = read_def_places(args.placement)
    strip_bottom = max(y + sizes[master][1] for master, x, y in places.values() if master in sizes)
    avoid = set()
    for net, (name, pin) in release.driver.items():
        if name in places and places[name][2] < strip_bottom:
            avoid.add(net)
    pairing = Pairing(release, patched, avoid)
    paired = pairing.run()

    def release_source(net):
        """The release's driver of a net, past its buffers."""
        while net in release.driver and BUFFER.match(release.cells[release.driver[net][0]][0]):
            net = release.inputs_of(release.driver[net][0])[0][1]
        if net in release.inputs:
            return ("port", net)
        name, pin = release.driver[net]
        return ("old", name, pin)

    # Inputs of registers and macros that the equivalence check found
    # changed, and registers that the release lacks
    new_cells = set()
    changed = []
    for name, (master, connections) in sorted(patched.cells.items()):
        if patched.kind(name) in ("register", "macro") and name not in release.cells:
            new_cells.add(name)
    with open(args.changed) as listing:
        for line in listing:
            if not line.strip():
                continue
            name, pin = line.split()
            if name not in patched.cells or pin not in patched.cells[name][1]:
                sys.exit(f"netlist_diff: the changed input {name}/{pin} is not in the patched netlist")
            if name not in release.cells or release.kind(name) != patched.kind(name):
                sys.exit(f"netlist_diff: the changed register {name} is not the release's")
            changed.append((name, pin, patched.cells[name][1][pin]))

    # The cones behind them, down to paired nets
    pending = [net for _, _, net in changed]
    for name in list(new_cells):
        pending.extend(net for _, net in patched.inputs_of(name))
    while pending:
        net = pending.pop()
        if net in paired or net in patched.inputs or net not in patched.driver:
            continue
        name = patched.driver[net][0]
        if name in new_cells:
            continue
        if patched.kind(name) in ("register", "macro"):
            continue
        new_cells.add(name)
        pending.extend(input_net for _, input_net in patched.inputs_of(name))

    # Buffers of the synthesized netlist are wires here
    def source(net):
        while net in patched.driver and patched.driver[net][0] not in new_cells and net not in paired:
            name = patched.driver[net][0]
            if not BUFFER.match(patched.cells[name][0]):
                break
            net = patched.inputs_of(name)[0][1]
        if net in patched.driver and patched.driver[net][0] in new_cells:
            name = patched.driver[net][0]
            if BUFFER.match(patched.cells[name][0]):
                return source(patched.inputs_of(name)[0][1])
            return ("new", net)
        if net in paired:
            return release_source(paired[net])
        if net in patched.inputs:
            return ("port", net)
        sys.exit(f"netlist_diff: no source for {net}")

    kept = sorted(name for name in new_cells if not BUFFER.match(patched.cells[name][0]))
    with open(args.out, "w") as tcl:
        tcl.write("# Generated by flow/eco/netlist_diff.py from the two synthesized netlists\n")
        for name in kept:
            tcl.write(f"eco_cell {tcl_word(name)} {patched.cells[name][0]}\n")
        for name in kept:
            master, connections = patched.cells[name]
            for pin, net in sorted(connections.items()):
                if directions[master][pin] == "OUTPUT":
                    reference = ("new", net)
                else:
                    reference = source(net)
                tcl.write(f"eco_pin {tcl_word(name)} {pin} {' '.join(tcl_word(part) for part in reference)}\n")
        for name, pin, net in changed:
            reference = source(net)
            tcl.write(f"eco_input {tcl_word(name)} {pin} {' '.join(tcl_word(part) for part in reference)}\n")

    by_kind = defaultdict(int)
    for name in kept:
        by_kind[patched.kind(name)] += 1
    gates = [net for net in patched.topological if not BUFFER.match(patched.cells[patched.driver[net][0]][0])]
    with open(args.report, "w") as report:
        report.write(f"release cells          {len(release.cells):8d}\n")
        report.write(f"patched cells          {len(patched.cells):8d}\n")
        report.write(f"patched gates paired   {sum(1 for net in gates if net in paired):8d} of {len(gates)}\n")
        report.write(f"new cells              {len(kept):8d}\n")
        for kind in sorted(by_kind):
            report.write(f"  {kind:20s} {by_kind[kind]:8d}\n")
        report.write(f"changed inputs         {len(changed):8d}\n")
        for name, pin, net in changed:
            report.write(f"  {name}/{pin}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
