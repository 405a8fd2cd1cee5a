#!/usr/bin/env python3
# ---------------------------------------------------------------------
# make_group_cases.py
# Generates the partition testbench cases
# ---------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ftc_model import far_taps_from_package, pack_entry, sat, signed, unpack_entry  # noqa: E402

# =====================================================================
# Partition shape and file layout
# =====================================================================

GROUP_TRACKS = 4
WRITERS = 10
OWN_BASE = 3
ENTRIES = 256
FAR_OFFSETS = (-3, -2, 2, 3)
ALL_PRESENT = (1 << WRITERS) - 1

ACK_LIMIT = 8
REQUEST_SPAN = 12

MAGIC = 0x46544731
FAR_TAPS = far_taps_from_package()

# Bit positions of one cycle word: inputs, then expected outputs
INPUT_FIELDS = {
    "adc": (0, 32), "adc_valid": (32, 1), "wr_valid": (33, 1), "wr_phase": (34, 3),
    "wr_bits": (40, 10), "wr_present": (50, 10),
    "cfg_wdata": (64, 30), "cfg_addr": (96, 10), "cfg_req": (106, 1), "cfg_write": (107, 1),
    "cfg_space": (108, 1), "cfg_adapt": (109, 1), "cfg_near_step": (112, 3), "cfg_far_step": (116, 4),
    "core_rst_n": (120, 1), "scan_mode": (121, 1), "scan_rst_n": (122, 1), "scan_in": (124, 2),
    "lnk_p_field_in": (128, 10), "lnk_p_res_in": (138, 10), "lnk_p_present": (148, 1),
    "lnk_q_field_in": (160, 10), "lnk_q_res_in": (170, 10), "lnk_q_present": (180, 1),
}
EXPECT_FIELDS = {
    "res_data": (192, 40), "p_field": (232, 10), "q_field": (242, 10), "check_fields": (252, 1),
    "clear_done": (253, 1), "check_clear": (254, 1), "drained": (255, 1), "check_drained": (256, 1),
    "expect_error": (257, 1), "check_rdata": (258, 1), "expect_rdata": (260, 30), "tag": (304, 16),
}


def far_writers(reader):
    """Writer indices (port bits) of the far offsets -3, -2, +2 and +3 of a local reader."""
    return [reader + OWN_BASE + offset for offset in FAR_OFFSETS]


def table_cfg(writer, entry):
    return writer << 8 | entry


def coef_cfg(reader, offset_index, tap):
    return reader << 8 | offset_index << 6 | tap


# =====================================================================
# Partition model
# =====================================================================

class GroupModel:
    """ftc_group at its ports, one step() per core_clk edge.

    step(edge, inputs) takes the inputs taken at edge and returns the
    outputs after it. Stages are counted from the edge R of the near
    table read, so the write word taken at edge n has R = n + 2.
    """

    def __init__(self, far_taps):
        self.far_taps = far_taps
        self.tables = [[[0, 0, 0] for _ in range(ENTRIES)] for _ in range(GROUP_TRACKS)]
        self.coefs = [[[0] * far_taps for _ in FAR_OFFSETS] for _ in range(GROUP_TRACKS)]
        self.first_edge = None
        self.clear_end = None
        self.inputs = {}
        self.reset_edges = set()
        self.after_clear = set()
        self.potential = []
        self.updates = []
        self._clear_pipeline()

    def _clear_pipeline(self):
        self.words = {}
        self.far_sums = {}
        self.replicas = {}
        self.samples = {}
        self.residuals = {}
        self.near_waiting = {}
        self.near_pending = {}
        self.far_pending = {}

    # -----------------------------------------------------------------
    # Inputs since the release
    # -----------------------------------------------------------------

    def _taken(self, edge):
        if self.first_edge is None or edge < self.first_edge:
            return None
        return self.inputs.get(edge)

    def _bit(self, writer, edge):
        taken = self._taken(edge)
        return (taken["wr_bits"] >> writer) & 1 if taken else 0

    def _address(self, writer, edge):
        address = self._taken(edge)["wr_phase"]
        for age in range(5):
            address |= self._bit(writer, edge - age) << (7 - age)
        return address

    # -----------------------------------------------------------------
    # One edge
    # -----------------------------------------------------------------

    def step(self, edge, taken):
        reset = not (taken["scan_rst_n"] if taken["scan_mode"] else taken["core_rst_n"])
        if reset:
            self.reset_edges.add(edge)
            self.first_edge = None
            self.clear_end = None
            for banks in self.coefs:
                for bank in banks:
                    bank[:] = [0] * self.far_taps
            self._clear_pipeline()
            return {"res": [0] * GROUP_TRACKS, "fields": None, "clear_done": 0, "answer": None}

        # The clear writes zero to every entry from the first edge on, and
        # no read, update or host access sees a table before it ends
        if self.first_edge is None:
            self.first_edge = edge
            self.clear_end = edge + ENTRIES - 1
            for table in self.tables:
                for fields in table:
                    fields[:] = [0, 0, 0]
        self.inputs[edge] = taken
        if edge > self.clear_end:
            self.after_clear.add(edge)

        self._near_signs(edge, taken)

        # Port-A writes, then far updates, of this edge
        for writer, address, deltas, step in self.near_pending.pop(edge, ()):
            fields = self.tables[writer][address]
            for index, direction in enumerate(deltas):
                if direction:
                    fields[index] = sat(fields[index] + step * direction, 10)
        for reader, sign, banks, step in self.far_pending.pop(edge, ()):
            for offset_index, bits in banks:
                bank = self.coefs[reader][offset_index]
                for tap, bit in enumerate(bits):
                    bank[tap] = sat(bank[tap] + step * sign * (1 if bit else -1), 14)

        answer = self._access(edge, taken) if taken["cfg_req"] else None

        self._near_read(edge)
        self._far_product(edge - 1, taken["wr_present"])
        self._replica(edge - 4, taken)
        residuals = self._residual(edge - 5, taken)

        word = self.words.get(edge - 2)
        fields = None
        if word and word["valid"]:
            fields = (word["fields"][0][0], word["fields"][GROUP_TRACKS - 1][2])

        for store in (self.words, self.far_sums, self.replicas, self.samples, self.residuals):
            store.pop(edge - 16, None)
        return {"res": residuals, "fields": fields, "clear_done": int(edge >= self.clear_end), "answer": answer}

    def _near_read(self, index):
        """Read at R = index of the word taken at R - 2, after the port-A writes of R."""
        taken = self._taken(index - 2)
        valid = bool(taken and taken["wr_valid"])
        before = self._taken(index - 1)
        word = {"valid": valid, "adapt": bool(before and before["cfg_adapt"]), "cleared": index > self.clear_end}
        if valid:
            word["addresses"] = [self._address(OWN_BASE + writer, index - 2) for writer in range(GROUP_TRACKS)]
            word["fields"] = [list(self.tables[writer][address]) if word["cleared"] else [0, 0, 0]
                              for writer, address in enumerate(word["addresses"])]
            if word["adapt"] and word["cleared"]:
                self.potential.append(index)
        self.words[index] = word

    def _far_product(self, index, present):
        """Far sums of the word read at R = index, from the coefficients after R + 1."""
        taken_edge = index - 2
        sums = []
        for reader in range(GROUP_TRACKS):
            total = 0
            for offset_index, writer in enumerate(far_writers(reader)):
                if not (present >> writer) & 1:
                    continue
                for tap, coef in enumerate(self.coefs[reader][offset_index]):
                    total += coef if self._bit(writer, taken_edge - tap) else -coef
            sums.append(total)
        self.far_sums[index] = sums

    def _replica(self, index, taken):
        """Replica register at R + 4, beside the ADC sample taken at the same edge."""
        word = self.words.get(index)
        replica = [0] * GROUP_TRACKS
        if word and word["valid"]:
            links = self._taken(index + 3)
            p_field = signed(links["lnk_p_field_in"], 10) if links["lnk_p_present"] else 0
            q_field = signed(links["lnk_q_field_in"], 10) if links["lnk_q_present"] else 0
            fields = word["fields"]
            for reader in range(GROUP_TRACKS):
                plus = fields[reader - 1][2] if reader > 0 else p_field
                zero = fields[reader][1]
                minus = fields[reader + 1][0] if reader < GROUP_TRACKS - 1 else q_field
                replica[reader] = plus + zero + minus + (self.far_sums[index][reader] >> 4)
        self.replicas[index] = replica
        adc = [signed(taken["adc"] >> (8 * track), 8) for track in range(GROUP_TRACKS)]
        self.samples[index] = (adc, taken["adc_valid"])

    def _residual(self, index, taken):
        """Residual register at R + 5, and the updates of the word."""
        replica = self.replicas.get(index, [0] * GROUP_TRACKS)
        adc, adc_valid = self.samples.get(index, ([0] * GROUP_TRACKS, 0))
        residuals = [sat(4 * sample - value, 10) for sample, value in zip(adc, replica)]
        self.residuals[index] = residuals

        word = self.words.get(index)
        if not (word and word["valid"] and word["adapt"] and word["cleared"] and adc_valid):
            return residuals
        self.updates.append(index)
        signs = [-1 if value < 0 else 1 for value in residuals]
        present = taken["wr_present"]
        far = []
        for reader in range(GROUP_TRACKS):
            banks = []
            for offset_index, writer in enumerate(far_writers(reader)):
                if (present >> writer) & 1:
                    banks.append((offset_index, [self._bit(writer, index - 2 - tap) for tap in range(self.far_taps)]))
            far.append((reader, signs[reader], banks, taken["cfg_far_step"]))
        self.far_pending.setdefault(index + 6, []).extend(far)
        self.near_waiting[index + 6] = (index, signs, word["addresses"])
        return residuals

    def _near_signs(self, edge, taken):
        """Link residual signs taken at R + 6, and the near updates written at R + 8."""
        waiting = self.near_waiting.pop(edge, None)
        if waiting is None:
            return
        index, signs, addresses = waiting
        p_sign = -1 if (taken["lnk_p_res_in"] >> 9) & 1 else 1
        q_sign = -1 if (taken["lnk_q_res_in"] >> 9) & 1 else 1
        for writer, address in enumerate(addresses):
            minus = signs[writer - 1] if writer > 0 else (p_sign if taken["lnk_p_present"] else 0)
            plus = signs[writer + 1] if writer < GROUP_TRACKS - 1 else (q_sign if taken["lnk_q_present"] else 0)
            deltas = (minus, signs[writer], plus)
            self.near_pending.setdefault(index + 8, []).append((writer, address, deltas, taken["cfg_near_step"]))

    # -----------------------------------------------------------------
    # Host access
    # -----------------------------------------------------------------

    def busy(self, edge, strict):
        """An update is in flight at edge. The strict span ends at the
        write at R + 8 and counts every word read with ADAPT set; the
        other ends one edge earlier and counts only updates made."""
        if strict:
            return any(index - 2 <= edge <= index + 8 for index in self.potential)
        return any(index - 1 <= edge <= index + 7 for index in self.updates)

    def refused_at(self, edge, strict):
        if edge not in self.after_clear:
            return True
        return bool(self.inputs[edge]["cfg_adapt"]) or self.busy(edge, strict)

    def _access(self, edge, taken):
        addr, write, space, data = taken["cfg_addr"], taken["cfg_write"], taken["cfg_space"], taken["cfg_wdata"]
        unit = addr >> 8
        if space and addr & 0x30:
            raise ValueError(f"coefficient request at edge {edge} sets address bits 5:4")
        tap = addr & 0xF
        if self.refused_at(edge, strict=True) or (space and tap >= self.far_taps):
            return (1, 0, 0)
        if not space:
            fields = self.tables[unit][addr & 0xFF]
            if write:
                fields[:] = unpack_entry(data)
                return (0, 0, 0)
            return (0, pack_entry(fields), 1)
        bank = self.coefs[unit][(addr >> 6) & 3]
        if write:
            bank[tap] = signed(data & 0x3FFF, 14)
            return (0, 0, 0)
        return (0, bank[tap] & ((1 << 30) - 1), 1)


# =====================================================================
# Stimulus
# =====================================================================

class GroupCase:
    """Inputs of every cycle, with the host requests and their intent."""

    def __init__(self, name, seed, present=ALL_PRESENT, link_p=1, link_q=1, test_mode=0):
        self.name = name
        self.rng = random.Random(seed)
        self.present = present
        self.link_p = link_p
        self.link_q = link_q
        self.test_mode = test_mode
        self.cycles = []
        self.requests = {}
        self.invalid = set()
        self.forced = set()
        self.adapt = 0
        self.near_step = 0
        self.far_step = 0
        self.reset_low = 0
        self.decoy_low = 0
        self.traffic = self.random_traffic()

    @property
    def now(self):
        return len(self.cycles)

    def random_traffic(self, wr_valid=0.92, adc_valid=0.95, phases=range(8), bits=None, adc=None):
        def make():
            rng = self.rng
            return {
                "adc": rng.getrandbits(32) if adc is None else adc(),
                "adc_valid": int(rng.random() < adc_valid),
                "wr_valid": int(rng.random() < wr_valid),
                "wr_phase": rng.choice(phases),
                "wr_bits": rng.getrandbits(WRITERS) if bits is None else bits(),
            }

        return make

    def _cycle(self):
        rng = self.rng
        cycle = self.traffic()
        reset_pin, decoy_pin = ("scan_rst_n", "core_rst_n") if self.test_mode else ("core_rst_n", "scan_rst_n")
        cycle.update({
            "wr_present": self.present,
            "cfg_wdata": rng.getrandbits(30), "cfg_addr": rng.getrandbits(10), "cfg_req": 0,
            "cfg_write": rng.getrandbits(1), "cfg_space": rng.getrandbits(1),
            "cfg_adapt": self.adapt, "cfg_near_step": self.near_step, "cfg_far_step": self.far_step,
            reset_pin: 0 if self.reset_low else 1, decoy_pin: 0 if self.decoy_low else 1,
            "scan_mode": self.test_mode, "scan_in": rng.getrandbits(2),
            "lnk_p_present": self.link_p, "lnk_q_present": self.link_q,
            "lnk_p_field_in": rng.getrandbits(10) if self.link_p else 0, "lnk_p_res_in": rng.getrandbits(10),
            "lnk_q_field_in": rng.getrandbits(10) if self.link_q else 0, "lnk_q_res_in": rng.getrandbits(10),
        })
        if self.reset_low:
            self.reset_low -= 1
        if self.decoy_low:
            self.decoy_low -= 1
        self.cycles.append(cycle)
        return cycle

    def run(self, count):
        for _ in range(count):
            self._cycle()

    def reset(self, cycles, after=0):
        """Reset of the mode's own pin, low for the given cycles."""
        self.reset_low = cycles
        self.run(cycles + after)

    def decoy(self, cycles):
        """The reset pin of the other mode, which must change nothing."""
        self.decoy_low = cycles

    def request(self, write, space, addr, data=0, expect=None, drained_alone=False):
        """Request in the next cycle. A write that is to be accepted makes
        the words read around it invalid, so that no output depends on the
        edge within the answer window at which it lands."""
        edge = self.now
        cycle = self._cycle()
        cycle.update({"cfg_req": 1, "cfg_write": write, "cfg_space": space, "cfg_addr": addr, "cfg_wdata": data})
        self.requests[edge] = {"expect": expect, "drained_alone": drained_alone}
        if write and expect == "okay":
            self.invalid.update(range(edge - 4, edge + ACK_LIMIT + 1))
        self.run(REQUEST_SPAN - 1)

    def read_table(self, writer, entry, expect="okay"):
        self.request(0, 0, table_cfg(writer, entry), expect=expect)

    def write_table(self, writer, entry, value, expect="okay"):
        self.request(1, 0, table_cfg(writer, entry), value, expect=expect)

    def read_coef(self, reader, offset_index, tap, expect="okay"):
        self.request(0, 1, coef_cfg(reader, offset_index, tap), expect=expect)

    def write_coef(self, reader, offset_index, tap, value, expect="okay"):
        self.request(1, 1, coef_cfg(reader, offset_index, tap), value, expect=expect)

    def set_adapt(self, value):
        self.adapt = value

    def set_steps(self, near, far):
        self.near_step = near
        self.far_step = far

    def force_updates(self, first, last):
        """Valid words taken at edges first to last, with valid samples paired with them."""
        for edge in range(first, last + 1):
            self.forced.add(edge)

    def finish(self):
        for edge in self.invalid:
            if 0 <= edge < len(self.cycles):
                if edge in self.forced:
                    raise ValueError(f"{self.name}: word at edge {edge} is both forced and invalid")
                self.cycles[edge]["wr_valid"] = 0
        for edge in self.forced:
            self.cycles[edge]["wr_valid"] = 1
            if edge + 6 < len(self.cycles):
                self.cycles[edge + 6]["adc_valid"] = 1


def random_entry(rng, span=511):
    return pack_entry([rng.randint(-span - 1, span) for _ in range(3)])


def random_coef(rng, span=8191):
    return (rng.randint(-span - 1, span) & 0x3FFF) | rng.getrandbits(16) << 14


def used_entry(case, rng, span=300):
    """(writer, entry) read by a recent valid word, most likely updated since."""
    cycles = case.cycles
    while True:
        edge = rng.randrange(max(5, len(cycles) - span), len(cycles) - 8)
        if cycles[edge]["wr_valid"] and edge not in case.invalid:
            break
    writer = rng.randrange(GROUP_TRACKS)
    entry = cycles[edge]["wr_phase"]
    for age in range(5):
        entry |= ((cycles[edge - age]["wr_bits"] >> (OWN_BASE + writer)) & 1) << (7 - age)
    return writer, entry


# =====================================================================
# Model run and checks of the case
# =====================================================================

def simulate(case):
    case.finish()
    model = GroupModel(FAR_TAPS)
    expected = []
    for edge, taken in enumerate(case.cycles):
        result = model.step(edge, taken)
        if taken["cfg_req"] and result["answer"] is None:
            raise ValueError(f"{case.name}: request at edge {edge} in reset")
        expected.append(result)
    if 0 not in model.reset_edges:
        raise ValueError(f"{case.name}: the run does not start in reset")
    check_requests(case, model, expected)
    check_steps(case, model)
    return expected, model


def check_requests(case, model, expected):
    """Each request lands where the access rule holds still over its answer
    window, and an accepted write lands where no valid word is read."""
    edges = sorted(case.requests)
    for number, edge in enumerate(edges):
        intent = case.requests[edge]
        taken = case.cycles[edge]
        error = expected[edge]["answer"][0]
        if number + 1 < len(edges) and edges[number + 1] - edge < ACK_LIMIT + 2:
            raise ValueError(f"{case.name}: requests at {edge} and {edges[number + 1]} overlap")
        window = range(edge - 2, edge + ACK_LIMIT + 2)
        if any(t in model.reset_edges for t in window):
            raise ValueError(f"{case.name}: request at {edge} near a reset")
        if len({case.cycles[t]["cfg_adapt"] for t in range(edge - 1, edge + ACK_LIMIT + 2)}) != 1:
            raise ValueError(f"{case.name}: ADAPT changes while the request at {edge} is open")

        if intent["drained_alone"]:
            if taken["cfg_adapt"] or edge not in model.after_clear or not error \
                    or not all(model.busy(t, False) for t in range(edge - 1, edge + 6)):
                raise ValueError(f"{case.name}: request at {edge} is not refused for DRAINED alone")
        elif not (taken["cfg_space"] and (taken["cfg_addr"] & 0xF) >= FAR_TAPS):
            states = {model.refused_at(t, strict) for t in window for strict in (False, True)}
            if states != {bool(error)}:
                raise ValueError(f"{case.name}: access rule changes around the request at {edge}")

        outcome = "refused" if error else "okay"
        if intent["expect"] is not None and intent["expect"] != outcome:
            raise ValueError(f"{case.name}: request at {edge} is {outcome}, intended {intent['expect']}")
        if taken["cfg_write"] and not error:
            for read_edge in range(edge - 2, edge + ACK_LIMIT + 3):
                if 0 <= read_edge - 2 < len(case.cycles) and case.cycles[read_edge - 2]["wr_valid"]:
                    raise ValueError(f"{case.name}: write at {edge} lands beside the read at {read_edge}")


def check_steps(case, model):
    """The steps hold still from R - 1 to R + 8 of every update."""
    for index in model.updates:
        span = range(index - 1, min(index + 9, len(case.cycles)))
        if len({(case.cycles[t]["cfg_near_step"], case.cycles[t]["cfg_far_step"]) for t in span}) != 1:
            raise ValueError(f"{case.name}: steps change during the update of the word read at {index}")


def drained_expect(case, model):
    """(check, value) of DRAINED after every edge. It is checked clear once
    ADAPT has been set for two edges, and set once ADAPT has been clear for
    twelve edges or since the release, and left alone in between."""
    result = []
    since = 0
    for edge, taken in enumerate(case.cycles):
        if edge in model.reset_edges:
            since = edge + 1
        if edge < since + 2:
            result.append((0, 0))
        elif taken["cfg_adapt"] and case.cycles[edge - 1]["cfg_adapt"]:
            result.append((1, 0))
        elif not any(case.cycles[t]["cfg_adapt"] for t in range(max(since, edge - 11), edge + 1)):
            result.append((1, 1))
        else:
            result.append((0, 0))
    return result


# =====================================================================
# Output file
# =====================================================================

def put(word, fields, name, value):
    position, width = fields[name]
    return word | (value & ((1 << width) - 1)) << position


def write_case(case, folder):
    expected, model = simulate(case)
    drained = drained_expect(case, model)
    header = MAGIC | len(case.cycles) << 32 | FAR_TAPS << 64 | len(case.requests) << 96
    lines = [f"{header:080x}"]
    for edge, (taken, result) in enumerate(zip(case.cycles, expected)):
        word = 0
        for name in INPUT_FIELDS:
            word = put(word, INPUT_FIELDS, name, taken[name])
        residuals = 0
        for track, value in enumerate(result["res"]):
            residuals |= (value & 0x3FF) << (10 * track)
        word = put(word, EXPECT_FIELDS, "res_data", residuals)
        if result["fields"] is not None:
            word = put(word, EXPECT_FIELDS, "p_field", result["fields"][0])
            word = put(word, EXPECT_FIELDS, "q_field", result["fields"][1])
            word = put(word, EXPECT_FIELDS, "check_fields", 1)
        word = put(word, EXPECT_FIELDS, "clear_done", result["clear_done"])
        word = put(word, EXPECT_FIELDS, "check_clear", 1)
        word = put(word, EXPECT_FIELDS, "check_drained", drained[edge][0])
        word = put(word, EXPECT_FIELDS, "drained", drained[edge][1])
        if result["answer"] is not None:
            error, rdata, check_rdata = result["answer"]
            word = put(word, EXPECT_FIELDS, "expect_error", error)
            word = put(word, EXPECT_FIELDS, "check_rdata", check_rdata)
            word = put(word, EXPECT_FIELDS, "expect_rdata", rdata)
        word = put(word, EXPECT_FIELDS, "tag", edge)
        lines.append(f"{word:080x}")

    path = Path(folder) / f"{case.name}.hex"
    with path.open("w") as out:
        out.write(f"// {case.name}.hex: generated by model/make_group_cases.py, do not edit\n")
        out.write(f"// {len(case.cycles)} core cycles, {len(case.requests)} requests, FAR_TAPS {FAR_TAPS}\n")
        out.write("@0\n")
        out.write("\n".join(lines) + "\n")
    return path, expected, model


# =====================================================================
# Common steps
# =====================================================================

def boot(case, cycles=10):
    """Reset with random inputs, then the clear with the access refused."""
    case.reset(cycles)
    release = case.now
    case.run(16)
    rng = case.rng
    case.read_table(rng.randrange(4), rng.randrange(256), expect="refused")
    case.write_table(rng.randrange(4), rng.randrange(256), random_entry(rng), expect="refused")
    case.read_coef(rng.randrange(4), rng.randrange(4), rng.randrange(FAR_TAPS), expect="refused")
    case.write_coef(rng.randrange(4), rng.randrange(4), rng.randrange(FAR_TAPS), random_coef(rng), expect="refused")
    return release


def run_to(case, edge):
    if case.now < edge:
        case.run(edge - case.now)


def end_adapt(case):
    """ADAPT cleared with updates in flight, then an access refused for DRAINED alone."""
    case.force_updates(case.now - 8, case.now - 1)
    case.set_adapt(0)
    case.run(1)
    case.request(0, 0, table_cfg(case.rng.randrange(4), case.rng.randrange(256)),
                 expect="refused", drained_alone=True)
    case.run(12)


def refused_taps(case, reader, offset_index):
    """Taps at or above FAR_TAPS are refused, reads and writes, and the bank keeps its taps."""
    rng = case.rng
    for tap in sorted({FAR_TAPS, (FAR_TAPS + 15) // 2, 15}):
        case.read_coef(reader, offset_index, tap, expect="refused")
        case.write_coef(reader, offset_index, tap, random_coef(rng), expect="refused")
    for tap in range(FAR_TAPS):
        case.read_coef(reader, offset_index, tap)


def read_back(case, tables=8, coefs=8):
    rng = case.rng
    for _ in range(tables):
        case.read_table(*used_entry(case, rng))
    for _ in range(coefs):
        case.read_coef(rng.randrange(4), rng.randrange(4), rng.randrange(FAR_TAPS))


# =====================================================================
# Cases
# =====================================================================

def case_stream():
    case = GroupCase("group_stream", seed=1101)
    rng = case.rng
    release = boot(case)
    case.decoy(4)
    case.set_steps(3, 5)
    case.run(30)
    case.decoy(1)

    # Adapting across the end of the clear
    run_to(case, release + ENTRIES - 24)
    case.set_adapt(1)
    case.run(800)
    end_adapt(case)
    read_back(case, 10, 10)
    refused_taps(case, 1, 2)
    refused_taps(case, 3, 0)

    # Saturation on both sides: constant words over preloaded limits
    bits = rng.getrandbits(10)
    phase = 5
    limits = [(511, -512, 510), (-512, 511, -511), (510, -511, 511), (-511, 510, -512)]
    for writer in range(GROUP_TRACKS):
        window = 0xF8 if (bits >> (OWN_BASE + writer)) & 1 else 0
        case.write_table(writer, window | phase, pack_entry(limits[writer]))
    for reader in range(GROUP_TRACKS):
        for offset_index in range(len(FAR_OFFSETS)):
            case.write_coef(reader, offset_index, rng.randrange(FAR_TAPS), rng.choice((8190, -8191)) & 0x3FFF)
    case.set_steps(7, 15)
    case.run(4)
    case.set_adapt(1)
    case.run(4)
    case.write_table(0, 3, random_entry(rng), expect="refused")
    case.read_coef(2, 1, 0, expect="refused")
    for samples in (0x7F7F7F7F, 0x80808080, 0x7F807F80):
        case.traffic = case.random_traffic(wr_valid=1.0, adc_valid=1.0, phases=(phase,),
                                           bits=lambda: bits, adc=lambda value=samples: value)
        case.run(120)
    case.traffic = case.random_traffic(wr_valid=0.85, adc_valid=0.8)
    case.run(500)
    end_adapt(case)
    for writer in range(GROUP_TRACKS):
        window = 0xF8 if (bits >> (OWN_BASE + writer)) & 1 else 0
        case.read_table(writer, window | phase)
    read_back(case, 6, 12)

    # Core reset in mid-traffic, and the second clear
    case.reset(10)
    release = case.now
    case.run(30)
    case.read_table(2, 9, expect="refused")
    run_to(case, release + ENTRIES + 4)
    for writer in range(GROUP_TRACKS):
        case.read_table(writer, rng.randrange(256))
    for reader in range(GROUP_TRACKS):
        case.read_coef(reader, rng.randrange(4), rng.randrange(FAR_TAPS))
    case.run(40)
    return case


def links_off_traffic(case, phases=range(2), change=0.03):
    """Random traffic in which own writers 0 and 3 stay in few table entries."""
    rng = case.rng
    state = {"bits": 0}

    def bits():
        if rng.random() < change:
            state["bits"] = rng.getrandbits(2)
        word = rng.getrandbits(WRITERS) & ~(1 << OWN_BASE | 1 << (OWN_BASE + 3))
        return word | (state["bits"] & 1) << OWN_BASE | (state["bits"] >> 1) << (OWN_BASE + 3)

    return case.random_traffic(wr_valid=0.95, adc_valid=0.95, phases=phases, bits=bits)


def case_absent():
    absent = (0, 2, 7, 9)
    present = ALL_PRESENT & ~sum(1 << writer for writer in absent)
    case = GroupCase("group_absent", seed=1202, present=present, link_p=0, link_q=0)
    rng = case.rng
    release = boot(case)
    run_to(case, release + ENTRIES + 4)

    # Fields of the readers beyond both links, and coefficients of absent writers
    entries = [(writer, window | phase) for writer in (0, GROUP_TRACKS - 1) for window in (0, 0xF8) for phase in (0, 1)]
    for writer, entry in entries:
        case.write_table(writer, entry, random_entry(rng, span=400))
    banks = [(reader, offset_index) for reader in range(GROUP_TRACKS)
             for offset_index, writer in enumerate(far_writers(reader)) if not (present >> writer) & 1]
    for reader, offset_index in banks:
        for tap in range(FAR_TAPS):
            case.write_coef(reader, offset_index, tap, random_coef(rng, span=2000))
    case.write_coef(0, 1, 0, random_coef(rng, span=2000))
    case.write_coef(3, 1, FAR_TAPS - 1, random_coef(rng, span=2000))

    case.set_steps(4, 5)
    case.traffic = links_off_traffic(case)
    case.run(8)
    case.set_adapt(1)
    case.run(900)
    case.decoy(3)
    case.run(300)
    end_adapt(case)
    for writer, entry in entries:
        case.read_table(writer, entry)
    for reader, offset_index in banks:
        for tap in range(FAR_TAPS):
            case.read_coef(reader, offset_index, tap)
    case.read_coef(0, 1, 0)
    case.read_coef(3, 1, FAR_TAPS - 1)
    refused_taps(case, 0, 0)
    case.run(20)
    return case


def case_own_absent():
    # Every writer that the other run keeps is absent here, own writers 0
    # to 3 among them. Their tables stay at zero with a zero near step,
    # because the specifications give no rule for the near part of an
    # absent own writer.
    absent = (1, 3, 4, 5, 6, 8)
    present = ALL_PRESENT & ~sum(1 << writer for writer in absent)
    case = GroupCase("group_own_absent", seed=1303, present=present)
    rng = case.rng
    release = boot(case)
    run_to(case, release + ENTRIES + 4)
    banks = [(reader, offset_index) for reader in range(GROUP_TRACKS)
             for offset_index, writer in enumerate(far_writers(reader)) if not (present >> writer) & 1]
    for reader, offset_index in banks:
        for tap in range(FAR_TAPS):
            case.write_coef(reader, offset_index, tap, random_coef(rng, span=3000))
    for reader in range(GROUP_TRACKS):
        case.write_coef(reader, 3 - reader % 2, rng.randrange(FAR_TAPS), random_coef(rng, span=3000))

    case.set_steps(0, 6)
    case.run(8)
    case.set_adapt(1)
    case.run(1000)
    end_adapt(case)
    for reader, offset_index in banks:
        for tap in range(FAR_TAPS):
            case.read_coef(reader, offset_index, tap)
    read_back(case, 4, 8)
    case.run(20)
    return case


def case_test_mode():
    case = GroupCase("group_test_mode", seed=1404, test_mode=1)
    rng = case.rng
    case.decoy(3)
    release = boot(case, cycles=8)
    case.set_steps(2, 3)
    run_to(case, release + ENTRIES - 12)
    case.set_adapt(1)
    case.run(300)
    case.decoy(10)
    case.run(300)
    end_adapt(case)
    read_back(case, 6, 6)
    refused_taps(case, 2, 3)

    # Reset of the test mode in mid-traffic, adapting across the second clear
    case.set_adapt(1)
    case.reset(8)
    release = case.now
    case.run(20)
    case.set_adapt(0)
    case.run(4)
    case.read_coef(1, 1, 1, expect="refused")
    case.run(4)
    run_to(case, release + ENTRIES - 6)
    case.set_adapt(1)
    case.run(300)
    end_adapt(case)
    read_back(case, 6, 6)
    case.run(20)
    return case


CASES = {
    "group_stream": case_stream,
    "group_absent": case_absent,
    "group_own_absent": case_own_absent,
    "group_test_mode": case_test_mode,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the partition testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    for name in args.names or CASES:
        case = CASES[name]()
        path, _, model = write_case(case, args.out)
        print(f"{path.name}: {len(case.cycles)} cycles, {len(case.requests)} requests, "
              f"{len(model.updates)} updates")


if __name__ == "__main__":
    main()
