#!/usr/bin/env python3
# ---------------------------------------------------------------------
# own_checks.py
# Verdicts of the targets that sign-off does not measure
# ---------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import statistics
import sys

sys.path.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))

from count_cells import read_sizes
from pending import OpenItems

# Limits of the specification
TAP_SPREAD_NS = 0.080
INSERTION_DELAY_NS = 5.1
SKEW_NS = 0.7
SRAM_LEAD_NS = 0.2
HOLD_BUFFER_SHARE = 0.02
TM2_WIDE_UM = 5.0
TM2_SPACING_UM = 5.0
TM2_RUN_UM = 50.0

TREE_CLOCK = "core_clk"
GROUP_MASTER = "ftc_group"
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")


class Unreadable(Exception):
    pass


# =====================================================================
# Verdict and open items
# =====================================================================

class Verdict(OpenItems):
    def __init__(self, check, prefixes, pending):
        super().__init__(check, pending, prefixes, miss_form="{key}: {text} ({state})",
                         skip_colon_keys=True, distinct=True)
        self.judged = set()

    def judge(self, key, passed, text):
        self.judged.add(key)
        if passed:
            self.say(f"{key}: {text}")
        else:
            self.miss(key, text)

    def close(self, figure):
        return super().close(f"{figure}, {len(self.misses)} misses")


# =====================================================================
# Flat timing records
# =====================================================================

class Session:
    def __init__(self, path):
        self.path = path
        self.periods, self.slack, self.references, self.unannotated = {}, {}, {}, []
        self.clocks, self.taps, self.neighbours, self.ports, self.slews = [], [], [], [], []
        self.floating = None
        ended = False
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("session "):
            raise Unreadable(f"{path} does not start with a session record")
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                self.record(words)
            except (IndexError, ValueError) as error:
                raise Unreadable(f"{path}:{number}: can't read '{line}' ({error})")
            if ended:
                raise Unreadable(f"{path}:{number}: a record after the end")
            ended = words[0] == "end"
        if not ended:
            raise Unreadable(f"{path} ends before its last record")
        if (not self.clocks or not self.references or {t[0] for t in self.taps} != set(self.groups)
                or set(self.slack) != {"setup", "hold"}):
            raise Unreadable(f"{path} lacks clock arrivals, port references, taps or slacks")

    LENGTHS = {"session": 4, "period": 3, "reference": 7, "floating": 2, "unannotated": 2, "slack": 5, "clock": 7,
               "tap": 5, "neighbour": 3, "port": 13, "slew": 5, "end": 1}

    def record(self, words):
        kind = words[0]
        if len(words) != self.LENGTHS.get(kind, -1):
            raise ValueError(f"{kind} is no record of {len(words)} words")
        if kind == "session":
            self.mode, self.corner, groups = words[1:4]
            self.groups = groups.split(",")
        elif kind == "period":
            self.periods[words[1]] = float(words[2])
        elif kind == "reference":
            self.references[words[1]] = (float(words[2]), int(words[3]), words[4], float(words[5]), float(words[6]))
        elif kind == "floating":
            self.floating = int(words[1])
        elif kind == "unannotated":
            self.unannotated.append(words[1])
        elif kind == "slack":
            self.slack[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif kind == "clock":
            clock, pin, sink, owner = words[1:5]
            if sink not in ("flop", "sram"):
                raise ValueError(f"sink kind {sink}")
            self.clocks.append((clock, pin, sink, owner, float(words[5]), float(words[6])))
        elif kind == "tap":
            self.taps.append((words[1], words[2], float(words[3]), float(words[4])))
        elif kind == "neighbour":
            self.neighbours.append((words[1], words[2]))
        elif kind == "port":
            values = [None if value == "-" else float(value) for value in words[5:13]]
            self.ports.append((words[1], words[2], words[3], words[4], values))
        elif kind == "slew":
            values = [None if value == "-" else float(value) for value in words[2:4]]
            clocks = [] if words[4] == "-" else words[4].split(",")
            self.slews.append((words[1], values, clocks))

    def name(self):
        return f"{self.mode} {self.corner}"

    def mean_arrival(self, owner, clock):
        # Mean of early and late latency over the registers, as the port
        # budgets count it, macros left out
        times = [(early + late) / 2 for name, _, sink, who, early, late in self.clocks
                 if name == clock and who == owner and sink == "flop"]
        if not times:
            raise Unreadable(f"{self.path}: no {clock} register in {owner}")
        return statistics.fmean(times)


def read_sessions(paths):
    sessions = [Session(path) for path in paths]
    for session in sessions:
        if session.unannotated:
            raise Unreadable(f"{session.path}: {len(session.unannotated)} loaded nets have no parasitics, "
                             f"such as the net of {session.unannotated[0]}")
    return sessions


def functional(sessions, corners):
    found = {s.corner: s for s in sessions if s.mode == "func"}
    missing = [corner for corner in corners if corner not in found]
    if missing:
        raise Unreadable(f"no functional-mode session at the {', '.join(missing)} corner")
    return [found[corner] for corner in corners]


def every_session(sessions, modes, corners):
    found = {(s.mode, s.corner): s for s in sessions}
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in found:
                raise Unreadable(f"no {mode}-mode session at the {corner} corner")
    return [found[mode, corner] for mode in modes for corner in corners]


# =====================================================================
# Checks on flat timing
# =====================================================================

def check_flat(args):
    verdict = Verdict("flat_timing", ("flat_",), args.pending)
    sessions = read_sessions(args.data)
    for session in sessions:
        verdict.say(f"{session.name()}: {session.floating} drivers without loads have no parasitics")
        for clock, (mean, count, pin, early, late) in sorted(session.references.items()):
            verdict.say(f"{session.name()}: {clock} ports count from {mean:.3f} ns, the mean over {count} port "
                        f"registers, at {pin} ({early:.3f} ns early, {late:.3f} ns late)")
        for check in ("setup", "hold"):
            worst, total, count = session.slack[check]
            verdict.judge(f"flat_{check}_{session.corner}_{session.mode}", worst >= 0,
                          f"WNS {worst:+.3f} ns, TNS {total:.3f} ns, {count} violating endpoints")
    worst = min(s.slack[c][0] for s in sessions for c in ("setup", "hold"))
    return verdict.close(f"worst slack {worst:+.3f} ns over {len(sessions)} sessions")


def read_budgets(path):
    import tomllib

    def load(name):
        with open(name, "rb") as handle:
            config = tomllib.load(handle)
        merged = {"port": [], "clock": []}
        if "include" in config:
            included = load(config["include"])
            for key in merged:
                merged[key] += included[key]
        timing = config.get("timing", {})
        merged["port"] += timing.get("port", [])
        merged["clock"] += timing.get("clock", [])
        return merged

    return load(path)


def first_entry(entries, name, mode, key):
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        if fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    return None


def slug(pattern):
    return re.sub(r"[^a-z0-9]+", "_", pattern.lower().replace("*", "")).strip("_") or "all"


def budget_uses(session, budgets, config):
    """Budget used outside the partition by every timed bit of a session.

    Yields the partition, port, direction, budget entry, the partition's
    mean clock arrival, and the late and early pairs of the budget used
    outside and the time at the pin: the arrival for an input, the required
    time for an output.
    """
    clock = first_entry(budgets["clock"], TREE_CLOCK, session.mode, "uncertainty_ns")
    if clock is None:
        raise Unreadable(f"{config} gives no uncertainty of {TREE_CLOCK} in mode {session.mode}")
    hold_uncertainty, setup_uncertainty = clock["uncertainty_ns"]
    period = session.periods[TREE_CLOCK]
    means = {group: session.mean_arrival(group, TREE_CLOCK) for group in session.groups}
    for group, port, direction, pin, values in session.ports:
        key = "input_ns" if direction == "input" else "output_ns"
        entry = first_entry(budgets["port"], port, session.mode, key)
        if entry is None:
            raise Unreadable(f"{config} has no {key} budget for {port} in mode {session.mode}")
        rise_max, fall_max, rise_min, fall_min, slack_rise_max, slack_fall_max, slack_rise_min, slack_fall_min = values
        mean = means[group]
        if direction == "input":
            late = [(a - mean, a) for a in (rise_max, fall_max) if a is not None]
            early = [(a - mean, a) for a in (rise_min, fall_min) if a is not None]
        else:
            late = [(period + mean - setup_uncertainty - (a + s), a + s)
                    for a, s in ((rise_max, slack_rise_max), (fall_max, slack_fall_max))
                    if a is not None and s is not None]
            early = [(mean + hold_uncertainty - (a - s), a - s)
                     for a, s in ((rise_min, slack_rise_min), (fall_min, slack_fall_min))
                     if a is not None and s is not None]
        yield group, port, direction, entry, mean, late, early


def check_port_budgets(args):
    verdict = Verdict("port_budgets", ("port_budget_",), args.pending)
    budgets = read_budgets(args.config)
    sessions = read_sessions(args.data)
    worst_margin = None
    for session in sessions:
        # Budget used outside the partition by every timed bit, by entry
        found = {}
        for group, port, direction, entry, mean, late, early in budget_uses(session, budgets, args.config):
            key = "input_ns" if direction == "input" else "output_ns"
            low, high = entry[key]
            name = f"port_budget_{session.mode}_{direction}_{slug(entry['name'])}"
            for side, pairs, budget in (("late", late, high), ("early", early, low)):
                item = found.setdefault(f"{name}_{side}_{session.corner}",
                                        {"budget": budget, "bits": 0, "worst": None, "side": side,
                                         "direction": direction})
                if not pairs:
                    continue
                used, time = max(pairs) if side == "late" else min(pairs)
                margin = budget - used if side == "late" else used - budget
                item["bits"] += 1
                if item["worst"] is None or margin < item["worst"][0]:
                    item["worst"] = (margin, used, time, f"{group}/{port}", mean)

        for key, item in sorted(found.items()):
            if item["worst"] is None:
                verdict.say(f"{key}: no timed path in this mode")
                continue
            margin, used, time, where, mean = item["worst"]
            worst_margin = margin if worst_margin is None else min(worst_margin, margin)
            what = "arrival" if item["direction"] == "input" else "required"
            verdict.judge(key, margin >= 0,
                          f"{what} {time:.3f} ns at {where} against mean clock {mean:.3f} ns, outside "
                          f"{'takes' if item['side'] == 'late' else 'leaves'} {used:+.3f} ns of "
                          f"{item['budget']:+.3f} ns, margin {margin:+.3f} ns over {item['bits']} bits")
    figure = "no timed port" if worst_margin is None else f"worst margin {worst_margin:+.3f} ns"
    return verdict.close(figure)


def check_taps(args):
    verdict = Verdict("taps", ("tap_spread_",), args.pending)
    worst = 0.0
    for session in functional(read_sessions(args.data), args.corners):
        late = {}
        for group, _, _, arrival in session.taps:
            late[group] = max(arrival, late.get(group, arrival))
        verdict.say(f"{session.corner}: " + ", ".join(f"{g} {t:.3f} ns" for g, t in sorted(late.items())))
        spread = max(late.values()) - min(late.values())
        worst = max(worst, spread)
        verdict.judge(f"tap_spread_{session.corner}", spread <= TAP_SPREAD_NS + 1e-9,
                      f"spread {1000 * spread:.1f} ps against {1000 * TAP_SPREAD_NS:.0f} ps")
    return verdict.close(f"tap spread {1000 * worst:.1f} ps")


def check_insertion(args):
    verdict = Verdict("insertion_delay", ("insertion_delay_",), args.pending)
    session, = functional(read_sessions(args.data), ["slow"])
    clock, pin, _, _, _, late = max(session.clocks, key=lambda record: record[5])
    verdict.judge("insertion_delay_slow", late <= INSERTION_DELAY_NS,
                  f"latest {clock} arrival {late:.3f} ns at {pin}, against {INSERTION_DELAY_NS} ns")
    return verdict.close(f"insertion delay {late:.3f} ns")


def spread(times):
    return max(times) - min(times)


def check_skew(args):
    verdict = Verdict("skew", ("skew_", "sram_lead_"), args.pending)
    sessions = every_session(read_sessions(args.data), args.modes, args.corners)
    worst_skew = worst_lead = 0.0
    for session in sessions:
        where = f"{session.corner}_{session.mode}"
        levels = {owner for clock, _, _, owner, _, _ in session.clocks if clock == TREE_CLOCK}
        missing = sorted(set(session.groups + ["top"]) - levels)
        if missing:
            raise Unreadable(f"{session.path}: no {TREE_CLOCK} clock pin in {missing[0]}")

        by_clock = {}
        for clock, pin, sink, owner, early, late in session.clocks:
            by_clock.setdefault(clock, []).append((late, pin, sink, owner, early))
        for clock, arrivals in sorted(by_clock.items()):
            low, high = min(arrivals), max(arrivals)
            skew = high[0] - low[0]
            if clock == TREE_CLOCK:
                worst_skew = max(worst_skew, skew)
            srams = sum(1 for arrival in arrivals if arrival[2] == "sram")
            verdict.judge(f"skew_{clock}_{where}", skew <= SKEW_NS,
                          f"{skew:.3f} ns over {len(arrivals) - srams} flip-flop and {srams} SRAM clock pins of "
                          f"both levels, {low[0]:.3f} ns at {low[1]} to {high[0]:.3f} ns at {high[1]}")

            # The top's registers alone, as the sign-off and the flow's
            # clock report count them
            top = [(early, late) for late, _, sink, owner, early in arrivals if owner == "top" and sink == "flop"]
            if top:
                verdict.say(f"skew_{clock}_{where}: top registers alone {spread([l for _, l in top]):.3f} ns late, "
                            f"{spread([(e + l) / 2 for e, l in top]):.3f} ns midway, "
                            f"{max(l for _, l in top) - min(e for e, _ in top):.3f} ns from the earliest early to "
                            f"the latest late arrival, over {len(top)} registers")

        # Lead of each SRAM's earlier clock pin over the latest register
        # around it, and over their mean
        late_at = {pin: late for _, pin, _, _, _, late in session.clocks}
        sram_pins = {}
        for _, pin, sink, _, _, late in session.clocks:
            if sink == "sram":
                sram_pins.setdefault(pin.rsplit("/", 1)[0], []).append(late)
        around = {}
        for sram, pin in session.neighbours:
            around.setdefault(sram, []).append(late_at[pin])
        missing = sorted(set(sram_pins) - set(around))
        if missing:
            raise Unreadable(f"{session.path}: no register around {missing[0]}")
        leads = sorted((max(around[s]) - min(sram_pins[s]), statistics.fmean(around[s]) - min(sram_pins[s]), s)
                       for s in sram_pins)
        lead, mean_lead, sram = leads[-1]
        worst_lead = max(worst_lead, lead)
        verdict.judge(f"sram_lead_{where}", lead <= SRAM_LEAD_NS,
                      f"{lead:.3f} ns before the latest register around {sram} ({mean_lead:.3f} ns before "
                      f"their mean), against {SRAM_LEAD_NS} ns, {len(leads)} SRAMs")
    return verdict.close(f"{TREE_CLOCK} skew {worst_skew:.3f} ns, SRAM lead {worst_lead:.3f} ns "
                         f"over {len(sessions)} sessions")


# =====================================================================
# Clock network slew
# =====================================================================

def transition_limits(path):
    # {clock or '*': limit} of every set_max_transition -clock_path
    text = open(path).read()
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([-0-9.eE]+)\s*$", text, re.M))
    limits = {}
    for line in re.findall(r"^\s*set_max_transition\b.*$", text, re.M):
        if "-clock_path" not in line:
            continue
        words = line.split()
        value = next((w for w in words[1:] if not w.startswith("-")), "")
        value = variables.get(value[1:], value) if value.startswith("$") else value
        try:
            limit = float(value)
        except ValueError:
            raise Unreadable(f"{path}: can't read the limit of '{line.strip()}'")
        objects = re.search(r"\[\s*(get_clocks|all_clocks)\s*([^\]]*)\]", line)
        if not objects:
            raise Unreadable(f"{path}: '{line.strip()}' names no clock")
        names = ["*"] if objects.group(1) == "all_clocks" else objects.group(2).replace("{", " ").replace("}", " ").split()
        for name in names:
            limits[name] = min(limit, limits.get(name, limit))
    return limits


def check_clock_slew(args):
    verdict = Verdict("clock_slew", ("clock_slew_",), args.pending)
    top = {mode: transition_limits(path) for mode, path in (item.split("=", 1) for item in args.sdc)}
    partition = {mode: transition_limits(path) for mode, path in (item.split("=", 1) for item in args.partition_sdc)}
    if not any(top.values()) and not any(partition.values()):
        files = ", ".join(item.split("=", 1)[1] for item in args.sdc + args.partition_sdc)
        verdict.say(f"SKIP, no SDC sets set_max_transition -clock_path ({files}), so no clock-path slew limit applies")
        return verdict.close("no clock-path slew limit")

    worst = None
    for session in read_sessions(args.data):
        over, pins = [], 0
        for pin, values, clocks in session.slews:
            sets = [partition.get(session.mode, {})] if any(pin.startswith(g + "/") for g in session.groups) else []
            sets.append(top.get(session.mode, {}))
            limits = [s[c] for s in sets for c in clocks + ["*"] if c in s]
            slews = [v for v in values if v is not None]
            if not limits or not slews:
                continue
            pins += 1
            margin = min(limits) - max(slews)
            worst = margin if worst is None else min(worst, margin)
            if margin < 0:
                over.append((margin, pin, max(slews), min(limits)))
        text = f"{len(over)} of {pins} clock network pins over their limit"
        if over:
            margin, pin, slew, limit = min(over)
            text += f", worst {1000 * slew:.0f} ps at {pin} against {1000 * limit:.0f} ps"
        verdict.judge(f"clock_slew_{session.corner}_{session.mode}", not over, text)
    return verdict.close("no limited clock pin" if worst is None else f"worst margin {1000 * worst:+.0f} ps")


# =====================================================================
# Hold buffering
# =====================================================================

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w$]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_module(path, name):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    found = re.search(rf"^\s*module\s+{name}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path} has no module {name}")
    body = found.group(1)
    ports = {match.group(2): match.group(1) for match in PORT.finditer(body)}
    cells = []
    for match in STATEMENT.finditer(body):
        master, instance, pins = match.groups()
        if master in KEYWORDS:
            continue
        cells.append((master, instance.strip().lstrip("\\"),
                      {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    if not cells:
        raise Unreadable(f"{path}: module {name} holds no cells")
    return ports, cells


def link_chains(ports, cells):
    # Buffers and delay cells in a chain behind a link input, which hold
    # its data at the fast corner
    loads = {}
    for index, (master, _, pins) in enumerate(cells):
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and "A" in pins:
            loads.setdefault(pins["A"], []).append(index)
    chained, todo = set(), []
    for net in loads:
        base = re.sub(r"\[\d+\]$", "", net)
        if ports.get(base) == "input" and base.startswith("lnk_"):
            todo.append(net)
    while todo:
        for index in loads.get(todo.pop(), []):
            if index not in chained:
                chained.add(index)
                todo.append(cells[index][2].get("X", ""))
    return chained


def hold_buffering(path, name, sizes):
    ports, cells = read_module(path, name)
    links = link_chains(ports, cells)
    kinds = {"hold repair": [0, 0.0], "SRAM input delay": [0, 0.0], "link delay": [0, 0.0], "other delay": [0, 0.0]}
    area, blocks = 0.0, {}
    for index, (master, instance, pins) in enumerate(cells):
        if not master.startswith("sg13g2_"):
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        area += sizes[master]
        delay = instance.startswith("hold") or master.startswith("sg13g2_dlygate")
        if instance.startswith("sram_delay"):
            kind = "SRAM input delay"
        elif delay and index in links:
            kind = "link delay"
        elif instance.startswith("hold"):
            kind = "hold repair"
        elif delay:
            kind = "other delay"
        else:
            continue
        kinds[kind][0] += 1
        kinds[kind][1] += sizes[master]
    return kinds, area, blocks


def check_hold_buffers(args):
    verdict = Verdict("hold_buffers", ("hold_buffers_",), args.pending)
    sizes = read_sizes(args.lef)
    group_kinds, group_area, _ = hold_buffering(args.group, GROUP_MASTER, sizes)
    top_kinds, top_area, blocks = hold_buffering(args.top, args.top_module, sizes)
    copies = blocks.get(GROUP_MASTER, 0)
    if not copies:
        raise Unreadable(f"{args.top} instantiates no {GROUP_MASTER}")

    levels = [("group", group_kinds, group_area), ("top", top_kinds, top_area),
              ("all", {k: [top_kinds[k][0] + copies * n, top_kinds[k][1] + copies * a]
                       for k, (n, a) in group_kinds.items()}, top_area + copies * group_area)]
    worst = 0.0
    for level, kinds, area in levels:
        held = sum(a for _, a in kinds.values())
        share = held / area
        worst = max(worst, share)
        parts = ", ".join(f"{kind} {n} cells {a:.0f} um2" for kind, (n, a) in kinds.items())
        verdict.judge(f"hold_buffers_{level}", share < HOLD_BUFFER_SHARE,
                      f"{held:.0f} of {area:.0f} um2, {100 * share:.2f}% against {100 * HOLD_BUFFER_SHARE:.0f}% ({parts})")
    return verdict.close(f"hold buffering {100 * worst:.2f}% at most, {copies} partition copies")


# =====================================================================
# TopMetal2 spacing
# =====================================================================

def check_tm2_spacing(args):
    verdict = Verdict("tm2_spacing", ("tm2_spacing",), args.pending)
    import klayout.db as db

    layout = db.Layout()
    if args.gds:
        source = args.gds
        layout.read(args.gds)
    else:
        source = args.def_path
        options = db.LoadLayoutOptions()
        config = db.LEFDEFReaderConfiguration()
        config.map_file = args.layer_map
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
        options.lefdef_config = config
        layout.read(args.def_path, options)
    top = layout.top_cell()
    index = layout.find_layer(db.LayerInfo(134, 0))
    if top is None or index is None:
        raise Unreadable(f"{source} has no top cell or no TopMetal2 (134/0)")

    # The kit's rule: lines wider than the limit are what remains after
    # sizing down and up by half of it. Every gap under the spacing over a
    # run longer than the limit fails where one of its sides is such a line.
    um = lambda value: int(round(value / layout.dbu))
    lines = db.Region(top.begin_shapes_rec(index)).merged()
    wide = lines.sized(-um(TM2_WIDE_UM / 2)).sized(um(TM2_WIDE_UM / 2))
    gaps = lines.space_check(um(TM2_SPACING_UM), False, db.Region.Euclidian, None, um(TM2_RUN_UM) + 1, None)
    faults = gaps.polygons(1).interacting(wide)
    verdict.say(f"{source}: {lines.count()} TopMetal2 shapes, {wide.count()} wider than {TM2_WIDE_UM} um, "
                f"{gaps.count() - faults.count()} closer gaps between narrow lines only")
    for gap in list(faults.each())[:5]:
        box = gap.bbox()
        verdict.say(f"  gap of {min(box.width(), box.height()) * layout.dbu:.2f} um, {box.left * layout.dbu:.1f} "
                    f"to {box.right * layout.dbu:.1f} um by {box.bottom * layout.dbu:.1f} to {box.top * layout.dbu:.1f} um")
    verdict.judge("tm2_spacing", faults.count() == 0,
                  f"{faults.count()} places under {TM2_SPACING_UM} um beside a line wider than {TM2_WIDE_UM} um "
                  f"over more than {TM2_RUN_UM} um")
    return verdict.close(f"{faults.count()} TM2.bR faults")


# =====================================================================
# Command line
# =====================================================================

def main():
    parser = argparse.ArgumentParser(description="Verdicts of the project's own sign-off checks.")
    parser.add_argument("--pending", help="list of open items; a listed miss does not fail")
    checks = parser.add_subparsers(dest="check", required=True)

    flat = checks.add_parser("flat", help="setup and hold of every flat session")
    flat.add_argument("data", nargs="+")
    flat.set_defaults(run=check_flat)

    ports = checks.add_parser("port-budgets", help="partition port budgets against flat timing")
    ports.add_argument("--config", required=True)
    ports.add_argument("data", nargs="+")
    ports.set_defaults(run=check_port_budgets)

    for name, run, corners in (("taps", check_taps, ["slow", "fast"]), ("insertion", check_insertion, ["slow"]),
                               ("skew", check_skew, ["slow", "fast"])):
        sub = checks.add_parser(name)
        sub.add_argument("--corners", type=lambda text: text.split(","), default=corners)
        if name == "skew":
            sub.add_argument("--modes", type=lambda text: text.split(","), default=["func", "shift"])
        sub.add_argument("data", nargs="+")
        sub.set_defaults(run=run)

    slew = checks.add_parser("clock-slew", help="clock network slew against set_max_transition -clock_path")
    slew.add_argument("--sdc", action="append", default=[], required=True, metavar="MODE=FILE")
    slew.add_argument("--partition-sdc", action="append", default=[], metavar="MODE=FILE")
    slew.add_argument("data", nargs="*")
    slew.set_defaults(run=check_clock_slew)

    hold = checks.add_parser("hold-buffers", help="hold buffer area of both levels")
    hold.add_argument("--lef", action="append", required=True)
    hold.add_argument("--group", required=True)
    hold.add_argument("--top", required=True)
    hold.add_argument("--top-module", default="ftc_top")
    hold.set_defaults(run=check_hold_buffers)

    tm2 = checks.add_parser("tm2-spacing", help="TopMetal2 wide-line spacing of the top level")
    source = tm2.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_path")
    tm2.add_argument("--lef", action="append", default=[])
    tm2.add_argument("--layer-map")
    tm2.set_defaults(run=check_tm2_spacing)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (Unreadable, OSError, KeyError, ValueError, ImportError) as error:
        print(f"{args.check}: FAIL, can't check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
