#!/usr/bin/env python3
# ---------------------------------------------------------------------
# make_cases.py
# Generates the testbench cases from the model
# ---------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ftc_model import (  # noqa: E402
    CTRL, DELAY, ERROR, FAR_OFFSETS, MON, OKAY, PARAM, RESULT, STATUS, STEP, TRACKS,
    FtcModel, coef_address, far_taps_from_package, pack_entry, table_address,
)

# =====================================================================
# Bench timing and file layout
# =====================================================================

CORE_PERIOD_NS = 6.666
FIRST_EDGE_NS = CORE_PERIOD_NS / 2
RESET_ASSERT_NS = 1.0
POWER_UP_NS = 0.5
FABRIC_PERIOD_NS = 12.5
FABRIC_PHASE_NS = 2.371
FABRIC_RESET_ASSERT_NS = 2.0

# A reset pin that acts directly in the test mode is released at least
# this far from an edge of its clock, so that the first edge is certain.
RELEASE_MARGIN_NS = 1.0

# Core edges from the pin release of the core reset to the first edge at
# which the block runs: two synchronizer stages, two pipeline stages and a
# margin on both sides, because the exact count is left to the design.
RELEASE_EARLY = 1
RELEASE_LATE = 6
CLEAR_EARLY = 0
CLEAR_LATE = 4

# Core cycles given to one AHB transfer, from the request to the response
BUDGET = 48
BUDGET_RESET = 110

STREAM_BASE = 0x1000
MAGIC = 0x46544331

OP_WRITE = 1
OP_READ = 2
OP_CORE_RESET = 3
OP_FABRIC_RESET = 4
OP_WRITE_FABRIC_RESET = 5
OP_ACCESS_CORE_RESET = 6
OP_BOTH_RESET = 7

FLAG_WRITE = 1
FLAG_ALT = 2
FLAG_ACCESS = 4
FLAG_CHAIN = 8

RESP_OKAY = 0
RESP_ERROR = 1

FULL_MASK = 0xFFFFFFFF

FAR_TAPS = far_taps_from_package()


# =====================================================================
# Stimulus
# =====================================================================

class Cycle:
    __slots__ = ("adc", "adc_valid", "bits", "phase", "wr_valid")

    def __init__(self, adc=None, adc_valid=0, bits=0, phase=0, wr_valid=0):
        self.adc = adc if adc is not None else [0] * TRACKS
        self.adc_valid = adc_valid
        self.bits = bits
        self.phase = phase
        self.wr_valid = wr_valid

    def quiet(self):
        return not (self.adc_valid or self.wr_valid or any(self.adc))


class Case:
    """Stimulus, host operations and expected results of one bench run."""

    def __init__(self, name, seed, core_reset_ns=200.0, fabric_reset_ns=100.0, test_mode=False):
        self.name = name
        self.test_mode = test_mode
        self.rng = random.Random(seed)
        self.cycles = []
        self.ops = []
        self.traffic = self.quiet
        self.delay = 0
        self.core_reset_ns = core_reset_ns
        self.fabric_reset_ns = fabric_reset_ns
        self.marker = 0
        self.figure_window = (0, 0)
        self.invalid = set()
        self.adc_hold = set()
        self.coupling = self._make_coupling()

    # -----------------------------------------------------------------
    # Traffic
    # -----------------------------------------------------------------

    def _make_coupling(self):
        rng = self.rng
        return {
            "near": [[rng.randint(-9, 9) for _ in range(3)] for _ in range(TRACKS)],
            "far": [[rng.randint(-3, 3) for _ in FAR_OFFSETS] for _ in range(TRACKS)],
            "noise": 3,
        }

    def quiet(self):
        return Cycle()

    def random_traffic(self, adc_valid=1.0, wr_valid=0.9, gap=0.04, phases=8, bits=None, coupled=True):
        """Random write words with gaps of invalid words, and coupled ADC samples."""
        state = {"gap": 0}

        def make():
            rng = self.rng
            if state["gap"]:
                state["gap"] -= 1
                valid = 0
            elif rng.random() < gap:
                state["gap"] = rng.randint(0, 6)
                valid = 0
            else:
                valid = 1 if rng.random() < wr_valid else 0
            word = rng.getrandbits(16) if bits is None else bits()
            cycle = Cycle(
                adc_valid=1 if rng.random() < adc_valid else 0,
                bits=word,
                phase=rng.randrange(phases),
                wr_valid=valid,
            )
            cycle.adc = self._coupled_adc() if coupled else [rng.randint(-128, 127) for _ in range(TRACKS)]
            return cycle

        return make

    def constant_traffic(self, words, adc_valid=1):
        """Write words repeated in order, with coupled ADC samples."""
        state = {"index": 0}

        def make():
            bits, phase = words[state["index"] % len(words)]
            state["index"] += 1
            cycle = Cycle(adc_valid=adc_valid, bits=bits, phase=phase, wr_valid=1)
            cycle.adc = self._coupled_adc()
            return cycle

        return make

    def resume_at(self, edge, traffic):
        """Quiet inputs up to the given edge, then the given traffic."""
        def make():
            return self.quiet() if len(self.cycles) < edge else traffic()

        return make

    def adc_only_traffic(self, adc_valid=1.0):
        def make():
            rng = self.rng
            return Cycle(adc=[rng.randint(-128, 127) for _ in range(TRACKS)],
                         adc_valid=1 if rng.random() < adc_valid else 0,
                         bits=rng.getrandbits(16), phase=rng.randrange(8), wr_valid=0)

        return make

    def _coupled_adc(self):
        """ADC samples of the next cycle from the write word paired with them."""
        edge = len(self.cycles)
        source = edge - 8 - self.delay
        coupling = self.coupling

        def bit(track, age):
            index = source - age
            if not (0 <= track < TRACKS) or index < 0:
                return 0
            cycle = self.cycles[index]
            return ((cycle.bits >> track) & 1) * 2 - 1 if cycle.wr_valid else 0

        adc = []
        for track in range(TRACKS):
            value = 0
            for position, offset in enumerate((-1, 0, 1)):
                value += coupling["near"][track][position] * (bit(track + offset, 0) - bit(track + offset, 1))
            for position, offset in enumerate(FAR_OFFSETS):
                value += coupling["far"][track][position] * bit(track + offset, 1)
            value += self.rng.randint(-coupling["noise"], coupling["noise"])
            adc.append(max(-128, min(127, value)))
        return adc

    # -----------------------------------------------------------------
    # Timeline
    # -----------------------------------------------------------------

    @property
    def now(self):
        """Last cycle built: the host starts its next operation after it."""
        return len(self.cycles) - 1

    def run(self, count):
        for _ in range(count):
            self.cycles.append(self.traffic())

    def invalidate(self, first, last):
        """Write words taken at edges first to last are sent with the valid low."""
        for edge in range(max(0, first), last + 1):
            self.invalid.add(edge)

    def _op(self, kind, budget, start=None, **fields):
        start = self.now if start is None else start
        op = {"kind": kind, "start": start, "deadline": start + budget, "addr": 0, "size": 2,
              "flags": 0, "wdata": 0, "expect": 0, "mask": FULL_MASK, "alt": 0,
              "resp": RESP_OKAY, "param": 0}
        op.update(fields)
        self.ops.append(op)
        self.run(op["deadline"] - self.now)
        return op

    def write(self, addr, data, size=2, budget=BUDGET, **fields):
        return self._op(OP_WRITE, budget, addr=addr, wdata=data, size=size, **fields)

    def read(self, addr, size=2, budget=BUDGET, mask=FULL_MASK, **fields):
        return self._op(OP_READ, budget, addr=addr, size=size, mask=mask, **fields)

    def core_reset(self, length_ns, access=None, budget=None):
        """Core reset asserted just after the next edge; optionally an access while it is low."""
        flags, addr, data = 0, 0, 0
        if access is not None:
            flags = FLAG_ACCESS | (FLAG_WRITE if access[0] == "write" else 0)
            addr, data = access[1], access[2] if len(access) > 2 else 0
        cycles = budget or int(length_ns / CORE_PERIOD_NS) + 24
        return self._op(OP_CORE_RESET, cycles, param=int(length_ns * 1000), flags=flags, addr=addr,
                        wdata=data, resp=RESP_ERROR)

    def fabric_reset(self, length_ns, budget=None):
        cycles = budget or int(length_ns / CORE_PERIOD_NS) + 24
        return self._op(OP_FABRIC_RESET, cycles, param=int(length_ns * 1000))

    def both_reset(self, core_ns, fabric_ns, budget=None):
        cycles = budget or int(max(core_ns, fabric_ns) / CORE_PERIOD_NS) + 24
        return self._op(OP_BOTH_RESET, cycles, param=int(core_ns * 1000), alt=int(fabric_ns * 1000))

    def chain(self, accesses, budget=BUDGET):
        """Back-to-back transfers, each address phase in the data phase of the one before."""
        start = self.now
        total = budget * len(accesses)
        for number, access in enumerate(accesses):
            flags = FLAG_CHAIN if number + 1 < len(accesses) else 0
            kind, addr, rest = access[0], access[1], access[2:]
            if kind == "read":
                self.read(addr, *rest, start=start, budget=total, flags=flags)
            else:
                self.write(addr, rest[0], *rest[1:], start=start, budget=total, flags=flags)

    def chain_reads(self, addresses, length=8):
        for first in range(0, len(addresses), length):
            self.chain([("read", addr) for addr in addresses[first:first + length]])

    def write_fabric_reset(self, addr, data, cycle, budget=BUDGET_RESET):
        return self._op(OP_WRITE_FABRIC_RESET, budget, addr=addr, wdata=data, param=cycle)

    def access_core_reset(self, kind, addr, data, length_ns, budget=None):
        cycles = budget or int(length_ns / CORE_PERIOD_NS) + 40
        flags = FLAG_WRITE if kind == "write" else 0
        return self._op(OP_ACCESS_CORE_RESET, cycles, addr=addr, wdata=data, flags=flags,
                        param=int(length_ns * 1000), resp=RESP_ERROR)

    def after_reset(self, reset, kind="read", addr=CTRL, data=0, **fields):
        """Access started in the first fabric cycle after a reset operation ends."""
        budget = reset["deadline"] - reset["start"] + BUDGET
        if kind == "read":
            return self.read(addr, start=reset["start"], budget=budget, **fields)
        return self.write(addr, data, start=reset["start"], budget=budget, **fields)

    def reset_release(self, op):
        """Pin release edge of a core reset operation, asserted just after the edge that follows its start."""
        return self.release_edge(op["start"] + 1, op["param"] / 1000)

    def release_edge(self, assert_edge, length_ns):
        """First core edge after the pin release of a reset asserted just after assert_edge."""
        release_ns = FIRST_EDGE_NS + assert_edge * CORE_PERIOD_NS + RESET_ASSERT_NS + length_ns
        edge = int((release_ns - FIRST_EDGE_NS) / CORE_PERIOD_NS) + 1
        return edge


# =====================================================================
# Model runs
# =====================================================================

def simulate(case, late):
    """Expected outputs and operation results, with every uncertain time at its early or late end."""
    model = FtcModel(FAR_TAPS)
    cycles = case.cycles
    before = {}
    after = {}
    quiet_spans = []
    release_offset = RELEASE_LATE if late else RELEASE_EARLY
    clear_offset = CLEAR_LATE if late else CLEAR_EARLY

    # In the test mode the reset pins act directly on every register, so
    # the core runs and the clear starts at the first edge after the pin
    # release, and the inputs need be quiet only while the pin is low.
    if case.test_mode:
        release_offset = clear_offset = 0
        check_test_mode_timing(case)

    def quiet_end(pin_release):
        return pin_release - 1 if case.test_mode else pin_release + RELEASE_LATE + 12

    def schedule_reset(assert_edge, length_ns):
        pin_release = case.release_edge(assert_edge, length_ns)
        release = pin_release + release_offset
        after.setdefault(assert_edge, []).append(("reset_assert",))
        before.setdefault(release, []).append(("reset_release", release + clear_offset))
        quiet_spans.append((assert_edge + 1, quiet_end(pin_release)))

    power_release = int((case.core_reset_ns - FIRST_EDGE_NS) / CORE_PERIOD_NS) + 1
    release = power_release + release_offset
    before.setdefault(release, []).append(("reset_release", release + clear_offset))
    quiet_spans.append((0, quiet_end(power_release)))

    results = [None] * len(case.ops)
    for number, op in enumerate(case.ops):
        kind = op["kind"]
        effect = op["deadline"] if late else op["start"] + 1
        if op.get("refused"):
            results[number] = (ERROR, 0)
        elif kind in (OP_WRITE, OP_READ):
            before.setdefault(effect, []).append(("access", number))
        elif kind == OP_WRITE_FABRIC_RESET and not late:
            before.setdefault(effect, []).append(("access", number))
        elif kind in (OP_CORE_RESET, OP_BOTH_RESET):
            schedule_reset(op["start"] + 1, op["param"] / 1000)
        elif kind == OP_ACCESS_CORE_RESET:
            assert_edge = op["start"] + (5 if late else 1)
            schedule_reset(assert_edge, op["param"] / 1000)
            quiet_spans.append((op["start"] - 16, assert_edge))

    for edge in case.adc_hold:
        if edge < len(cycles):
            cycles[edge].adc_valid = 0

    outputs = []
    for edge, cycle in enumerate(cycles):
        for action in before.pop(edge, ()):
            if action[0] == "reset_release":
                model.reset_release(edge, action[1])
                continue
            op = case.ops[action[1]]
            if op["kind"] == OP_READ:
                results[action[1]] = model.host_read(op["addr"], edge) if op["size"] == 2 else (ERROR, 0)
            else:
                response = model.host_write(op["addr"], op["wdata"], edge) if op["size"] == 2 else ERROR
                results[action[1]] = (response, 0)
        valid = 0 if edge in case.invalid else cycle.wr_valid
        residuals, res_valid = model.step(edge, cycle.adc, cycle.adc_valid, cycle.bits, cycle.phase, valid)
        if after.pop(edge, None):
            model.reset_assert()
            residuals, res_valid = [0] * TRACKS, 0
        outputs.append((residuals, res_valid))

    for first, last in quiet_spans:
        for edge in range(max(0, first), min(last, len(cycles) - 1) + 1):
            cycle = cycles[edge]
            valid = 0 if edge in case.invalid else cycle.wr_valid
            if cycle.adc_valid or valid or any(cycle.adc):
                raise ValueError(f"{case.name}: input at edge {edge} is not quiet around a core reset")
    return outputs, results


def edge_distance(time_ns, phase_ns, period_ns):
    """Distance from a time to the nearest rising edge of a clock."""
    offset = (time_ns - phase_ns) % period_ns
    return min(offset, period_ns - offset)


def fabric_release_clear(case, length_ns):
    """A fabric reset started with a core reset after the next edge is released clear of a fabric edge."""
    release_ns = FIRST_EDGE_NS + (case.now + 1) * CORE_PERIOD_NS + RESET_ASSERT_NS + length_ns
    return edge_distance(release_ns, FABRIC_PHASE_NS, FABRIC_PERIOD_NS) >= RELEASE_MARGIN_NS


def check_test_mode_timing(case):
    """Every reset release of a test-mode case lies clear of the edges of its clock."""
    releases = [(POWER_UP_NS + case.core_reset_ns, "core"), (POWER_UP_NS + case.fabric_reset_ns, "fabric")]
    for op in case.ops:
        kind = op["kind"]
        length_ns = op["param"] / 1000
        assert_ns = FIRST_EDGE_NS + (op["start"] + 1) * CORE_PERIOD_NS + RESET_ASSERT_NS
        if kind in (OP_CORE_RESET, OP_BOTH_RESET):
            releases.append((assert_ns + length_ns, "core"))
        if kind == OP_BOTH_RESET:
            releases.append((assert_ns + op["alt"] / 1000, "fabric"))
        elif kind == OP_FABRIC_RESET:
            begin_ns = FIRST_EDGE_NS + op["start"] * CORE_PERIOD_NS + CORE_PERIOD_NS / 2
            fabric_edges = (begin_ns - FABRIC_PHASE_NS) // FABRIC_PERIOD_NS + 1
            edge_ns = FABRIC_PHASE_NS + fabric_edges * FABRIC_PERIOD_NS
            releases.append((edge_ns + FABRIC_RESET_ASSERT_NS + length_ns, "fabric"))
        elif kind in (OP_ACCESS_CORE_RESET, OP_WRITE_FABRIC_RESET):
            raise ValueError(f"{case.name}: op {kind} has no fixed release time for the test mode")
    for release_ns, clock in releases:
        if clock == "core":
            distance = edge_distance(release_ns, FIRST_EDGE_NS, CORE_PERIOD_NS)
        else:
            distance = edge_distance(release_ns, FABRIC_PHASE_NS, FABRIC_PERIOD_NS)
        if distance < RELEASE_MARGIN_NS:
            raise ValueError(f"{case.name}: {clock} reset released {distance:.3f} ns from an edge at {release_ns:.3f} ns")


# =====================================================================
# Output files
# =====================================================================

def field(value, position, width):
    return (value & ((1 << width) - 1)) << position


def words_of(case, outputs, early_results, late_results):
    header = (field(MAGIC, 0, 32) | field(len(case.cycles), 32, 32) | field(len(case.ops), 64, 32)
              | field(case.marker, 96, 32) | field(int(case.core_reset_ns * 1000), 128, 32)
              | field(int(case.fabric_reset_ns * 1000), 160, 32) | field(case.figure_window[0], 192, 32)
              | field(case.figure_window[1], 224, 32) | field(1 if case.figure_window[1] else 0, 256, 32)
              | field(1 if case.test_mode else 0, 288, 32))
    words = {0: header}

    for number, op in enumerate(case.ops):
        kind = op["kind"]
        flags = op["flags"]
        expect, alt, resp = op["expect"], op["alt"], op["resp"]
        if kind in (OP_READ, OP_WRITE):
            early, late = early_results[number], late_results[number]
            if early != late:
                if kind == OP_READ and early[0] == late[0] == OKAY and case.ops[number].get("either"):
                    flags |= FLAG_ALT
                    alt = late[1]
                else:
                    raise ValueError(f"{case.name}: op {number} at {op['start']} depends on timing: {early} {late}")
            resp = early[0]
            expect = early[1] if kind == OP_READ else 0
        elif kind == OP_WRITE_FABRIC_RESET:
            resp = 2
        if kind == OP_READ and early_results[number][0] == ERROR:
            expect = 0
        flags |= FLAG_WRITE if kind in (OP_WRITE, OP_WRITE_FABRIC_RESET) else 0
        if kind == OP_BOTH_RESET:
            alt = op["alt"]
        word = (field(kind, 0, 32) | field(op["start"], 32, 32) | field(op["deadline"], 64, 32)
                | field(op["addr"] | op["size"] << 16 | flags << 20, 96, 32) | field(op["wdata"], 128, 32)
                | field(expect, 160, 32) | field(op["mask"], 192, 32) | field(alt, 224, 32)
                | field(resp, 256, 32) | field(op["param"], 288, 32))
        words[1 + number] = word

    for edge, (cycle, (residuals, res_valid)) in enumerate(zip(case.cycles, outputs)):
        adc = 0
        for track, value in enumerate(cycle.adc):
            adc |= field(value, 8 * track, 8)
        res = 0
        for track, value in enumerate(residuals):
            res |= field(value, 10 * track, 10)
        valid = 0 if edge in case.invalid else cycle.wr_valid
        word = (adc | field(cycle.adc_valid, 128, 1) | field(cycle.bits, 129, 16) | field(cycle.phase, 145, 3)
                | field(valid, 148, 1) | field(1, 149, 1) | field(res_valid, 150, 1) | field(res, 160, 160))
        words[STREAM_BASE + edge] = word
    return words


def write_case(case, folder):
    if len(case.ops) >= STREAM_BASE - 1:
        raise ValueError(f"{case.name}: too many operations")
    early_outputs, early_results = simulate(case, late=False)
    late_outputs, late_results = simulate(case, late=True)
    for edge, (early, late) in enumerate(zip(early_outputs, late_outputs)):
        if early != late:
            raise ValueError(f"{case.name}: output after edge {edge} depends on timing")

    words = words_of(case, early_outputs, early_results, late_results)
    path = Path(folder) / f"{case.name}.hex"
    with path.open("w") as out:
        out.write(f"// {case.name}.hex: generated by model/make_cases.py from model/ftc_model.py, do not edit\n")
        out.write(f"// {len(case.cycles)} core cycles, {len(case.ops)} host operations, FAR_TAPS {FAR_TAPS}\n")
        last = None
        for address in sorted(words):
            if last is None or address != last + 1:
                out.write(f"@{address:x}\n")
            out.write(f"{words[address]:080x}\n")
            last = address
    return path, early_outputs, early_results


# =====================================================================
# Common steps
# =====================================================================

def power_release_edge(case):
    return int((case.core_reset_ns - FIRST_EDGE_NS) / CORE_PERIOD_NS) + 1


def boot(case, status_in_clear=True):
    """Power-up: quiet inputs through the reset, identity and the clear."""
    case.traffic = case.quiet
    release = power_release_edge(case)
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))
    case.read(PARAM)
    if status_in_clear:
        case.read(STATUS)
    wait_clear(case, release)


def wait_clear(case, release):
    """Run to the end of the clear that follows a release at the given edge."""
    done = release + RELEASE_LATE + CLEAR_LATE + 256 + 4
    if len(case.cycles) < done:
        case.run(done - len(case.cycles))
    case.read(STATUS)


def hold_adc(case, first, last):
    """ADC samples taken at edges first to last are sent with the valid low."""
    for edge in range(max(0, first), last + 1):
        case.adc_hold.add(edge)


def quiet_write(case, addr, data, via="adc"):
    """Register write that changes updates or monitors, with no update or valid sample near it."""
    start = case.now
    deadline = start + BUDGET
    if via == "adc":
        hold_adc(case, start - 10, deadline + 12)
    else:
        case.invalidate(start - 16 - case.delay, deadline + 4 - case.delay)
    case.write(addr, data)


def set_delay(case, value, junk=0):
    """DELAY write while streaming: only words whose fate depends on the restart edge are invalid."""
    old = case.delay
    start = case.now
    deadline = start + BUDGET
    case.invalidate(start - old - 3, deadline - old + 1)
    case.invalidate(start - 2, deadline + 1)
    case.write(DELAY, value | junk)
    case.delay = value


def read_regs(case):
    for addr in (CTRL, STEP, DELAY, MON, STATUS, PARAM):
        case.read(addr)


def read_results(case):
    start = case.now
    hold_adc(case, start - 10, start + 16 * BUDGET + 4)
    case.chain([("read", RESULT + 4 * track) for track in range(TRACKS)])


def check_entry_zero(case, count=40):
    """Entry 0 of every table is zero after the clear, in the near replica and by host read."""
    case.traffic = lambda: Cycle(adc_valid=1, wr_valid=1)
    case.run(count)
    case.traffic = case.quiet
    case.chain_reads([table_address(writer, 0) for writer in range(TRACKS)])


def preload_entry_zero(case):
    rng = case.rng
    writes = [("write", table_address(writer, 0), random_entry(rng)) for writer in range(TRACKS)]
    for first in range(0, len(writes), 8):
        case.chain(writes[first:first + 8])


def random_entry(rng):
    return pack_entry([rng.randint(-512, 511) for _ in range(3)]) | rng.getrandbits(2) << 30


def random_coef(rng, span=8191):
    return (rng.randint(-span - 1, span) & 0x3FFF) | rng.getrandbits(18) << 14


# =====================================================================
# Cases
# =====================================================================

def case_workload():
    case = Case("workload", seed=101)
    rng = case.rng
    boot(case)
    case.write(STEP, 2 | 3 << 8)
    case.write(MON, 6)
    set_delay(case, 37)

    # Latency marker on an otherwise silent stream
    case.traffic = lambda: Cycle(adc_valid=1)
    case.run(24)
    case.cycles.append(Cycle(adc=[17 + 6 * track for track in range(TRACKS)], adc_valid=1))
    case.marker = case.now
    case.run(24)

    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    quiet_write(case, CTRL, 0xF, via="write")
    case.run(40)

    first = len(case.cycles)
    case.traffic = case.random_traffic(wr_valid=0.93, gap=0.03)
    case.run(6000)
    case.figure_window = (first, len(case.cycles) - 1)

    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(20)
    quiet_write(case, CTRL, 0x0, via="write")
    case.traffic = case.random_traffic(adc_valid=0.0, wr_valid=0.9)
    case.run(8)
    read_results(case)
    read_regs(case)
    case.chain_reads([table_address(writer, entry) for writer in range(TRACKS) for entry in rng.sample(range(256), 2)])
    case.chain_reads([coef_address(reader, offset_index, tap) for reader in range(TRACKS)
                      for offset_index in range(len(FAR_OFFSETS)) for tap in (0, rng.randrange(1, FAR_TAPS))])
    case.run(16)
    return case


def case_constant():
    case = Case("constant", seed=202)
    rng = case.rng
    boot(case, status_in_clear=False)
    case.write(STEP, 3 | 2 << 8)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    set_delay(case, 5)
    quiet_write(case, CTRL, 0xF, via="write")
    case.run(12)

    word_a = (rng.getrandbits(16), 3)
    word_b = (rng.getrandbits(16), 6)
    for words, count in (([word_a], 400), ([word_b], 300), ([word_a, word_b], 300),
                         ([word_a, word_a, word_b], 300), ([(0xFFFF, 7)], 150), ([(0x0000, 0)], 150)):
        case.traffic = case.constant_traffic(words)
        case.run(count)

    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(20)
    quiet_write(case, CTRL, 0x0, via="write")
    case.traffic = case.quiet
    case.run(8)
    for bits, phase in (word_a, word_b, (0xFFFF, 7), (0x0000, 0)):
        for writer in range(TRACKS):
            bit = (bits >> writer) & 1
            case.read(table_address(writer, (0xF8 if bit else 0) | phase))
    for reader in range(TRACKS):
        case.read(coef_address(reader, rng.randrange(4), rng.randrange(FAR_TAPS)))
    case.run(16)
    return case


def case_links():
    case = Case("links", seed=303)
    rng = case.rng
    boot(case, status_in_clear=False)
    case.write(STEP, 4 | 5 << 8)
    edges = (0, 1, 14, 15)

    # Preload entries of the end writers, absent reader fields included
    entries = []
    for writer in edges:
        for bit in (0, 1):
            for phase in (0, 1):
                entries.append(table_address(writer, (0xF8 if bit else 0) | phase))
    for addr in entries:
        case.write(addr, random_entry(rng))

    # Preload coefficients of absent far writers, and some present ones
    coefs = []
    for reader in (0, 1, 2, 13, 14, 15):
        for offset_index, offset in enumerate(FAR_OFFSETS):
            taps = (0, FAR_TAPS // 2, FAR_TAPS - 1) if not 0 <= reader + offset < TRACKS else (rng.randrange(FAR_TAPS),)
            for tap in taps:
                coefs.append(coef_address(reader, offset_index, tap))
    for addr in coefs:
        case.write(addr, random_coef(rng, span=2000))
    for addr in entries + coefs:
        case.read(addr)

    # Adapt with the end writers held in few entries
    state = {"bits": 0}

    def end_bits():
        if rng.random() < 0.03:
            state["bits"] = rng.getrandbits(4)
        word = rng.getrandbits(16) & ~0xC003
        value = state["bits"]
        return word | (value & 1) | (value >> 1 & 1) << 1 | (value >> 2 & 1) << 14 | (value >> 3 & 1) << 15

    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(8)
    quiet_write(case, CTRL, 0xF, via="write")
    case.traffic = case.random_traffic(wr_valid=0.95, gap=0.02, phases=2, bits=end_bits)
    case.run(1500)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(20)
    quiet_write(case, CTRL, 0x0, via="write")
    case.traffic = case.random_traffic(wr_valid=0.9, gap=0.02, phases=2, bits=end_bits)
    case.run(8)
    for addr in entries + coefs:
        case.read(addr)
    case.run(16)
    return case


def case_delay():
    case = Case("delay", seed=404)
    rng = case.rng
    boot(case, status_in_clear=False)
    case.write(STEP, 1 | 1 << 8)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    quiet_write(case, CTRL, 0xF, via="write")
    case.traffic = case.random_traffic(wr_valid=0.95, gap=0.02)
    case.run(40)

    order = list(range(1, 255))
    rng.shuffle(order)
    order = [0] + order[:127] + [255, 0] + order[127:] + [255]
    for number, value in enumerate(order):
        set_delay(case, value, junk=rng.getrandbits(24) << 8)
        case.run(value + 18)
        if number % 32 == 0:
            case.read(DELAY)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(20)
    quiet_write(case, CTRL, 0x0, via="write")
    case.run(16)
    return case


def case_host():
    case = Case("host", seed=505)
    rng = case.rng
    case.traffic = case.quiet
    release = power_release_edge(case)
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))

    # Group access during the clear
    case.read(table_address(0, 17))
    case.write(table_address(7, 200), random_entry(rng))
    case.read(coef_address(12, 3, 1))
    case.write(coef_address(3, 0, 0), random_coef(rng))
    case.read(STATUS)
    wait_clear(case, release)

    # Registers, unused bits and refused accesses
    for addr in (CTRL, STEP, DELAY, MON):
        case.write(addr, rng.getrandbits(32))
        case.read(addr)
    for addr in (CTRL, STEP, DELAY, MON):
        case.write(addr, 0)
    for addr in (STATUS, PARAM, RESULT, RESULT + 60):
        case.write(addr, rng.getrandbits(32))
    read_regs(case)
    unmapped = [0x0018, 0x00FC, 0x0140, 0x1000, 0x3FFC, 0x5000, 0x7FFC, 0xC000, 0xFFFC,
                coef_address(0, 0, FAR_TAPS), coef_address(15, 3, 15), coef_address(7, 2, FAR_TAPS)]
    for addr in unmapped:
        case.read(addr)
    for addr in unmapped[::3]:
        case.write(addr, rng.getrandbits(32))
    for addr in (0x0001, 0x0006, 0x8002, 0x4003):
        case.read(addr)
    case.write(0x0002, 0xF)
    case.write(CTRL, 0xF, size=0)
    case.write(STEP, 0x707, size=1)
    case.read(DELAY, size=3)
    case.read(CTRL, size=0)
    read_regs(case)

    # Back-to-back transfers with a refused one among them
    case.chain([("write", STEP, 0x0203), ("read", STEP), ("read", 0x0006), ("write", MON, 7), ("read", MON),
                ("write", table_address(3, 77), random_entry(rng)), ("read", table_address(3, 77)),
                ("read", coef_address(9, 1, 2)), ("write", PARAM, 1), ("read", PARAM), ("read", STEP, 0),
                ("write", coef_address(9, 1, 2), random_coef(rng)), ("read", coef_address(9, 1, 2))])

    # Table preload and readback in track order
    pattern = rng.getrandbits(16)
    entries = []
    for writer in range(TRACKS):
        for bit in (0, 1):
            for phase in range(4):
                entries.append(table_address(writer, (0xF8 if bit else 0) | phase))
        entries.append(table_address(writer, rng.randrange(256)))
    for addr in entries:
        case.write(addr, random_entry(rng))
    case.chain_reads(entries)

    # Coefficients in track order
    coefs = []
    for reader in range(TRACKS):
        for offset_index in range(len(FAR_OFFSETS)):
            for tap in sorted({0, rng.randrange(1, FAR_TAPS - 1), FAR_TAPS - 1}):
                coefs.append(coef_address(reader, offset_index, tap))
    for addr in coefs:
        case.write(addr, random_coef(rng, span=3000))
    case.chain_reads(rng.sample(coefs, 64))

    # The preloaded contents reach the residual of the right track
    def mapped_bits():
        return pattern if (len(case.cycles) // 48) % 2 == 0 else pattern ^ 0xFFFF

    case.traffic = case.random_traffic(wr_valid=0.97, gap=0.0, phases=4, bits=mapped_bits, coupled=False)
    case.run(400)
    case.traffic = case.quiet
    case.run(20)

    # Group access refused while adapting
    case.write(CTRL, 0x5)
    case.read(STATUS)
    case.read(table_address(1, 3))
    case.read(table_address(9, 3))
    case.read(table_address(5, 3))
    case.write(table_address(0, 1), random_entry(rng))
    case.read(coef_address(2, 1, 0))
    case.read(coef_address(13, 1, 0))
    case.write(coef_address(10, 2, 0), random_coef(rng))
    case.write(CTRL, 0xA)
    case.read(coef_address(6, 2, 0))
    case.read(table_address(12, 0))
    case.read(STATUS)
    case.write(CTRL, 0x0)
    case.read(STATUS)
    case.read(table_address(0, 1))
    case.read(coef_address(10, 2, 0))
    case.run(16)
    return case


def case_monitor():
    case = Case("monitor", seed=606)
    rng = case.rng
    boot(case, status_in_clear=False)
    case.write(STEP, 2 | 2 << 8)
    case.traffic = case.quiet
    set_delay(case, 9)
    case.write(CTRL, 0xF)
    case.run(8)

    for window in (0, 2, 5, 9):
        case.traffic = case.quiet
        quiet_write(case, MON, window | rng.getrandbits(28) << 4)
        case.traffic = case.random_traffic(adc_valid=0.8, wr_valid=0.9, coupled=window != 0)
        case.run(3 * (1 << window) + rng.randrange(1 << window) + 12)
        if window == 0:
            case.cycles.append(Cycle(adc=[-128, 127] * 8, adc_valid=1))
            case.traffic = case.quiet
            case.run(12)
        read_results(case)
        case.read(MON)

    # Restart in mid-window
    case.traffic = case.quiet
    quiet_write(case, MON, 4)
    case.traffic = case.random_traffic(adc_valid=1.0, wr_valid=0.9, coupled=False)
    case.run(24)
    case.traffic = case.quiet
    quiet_write(case, MON, 4)
    case.traffic = case.random_traffic(adc_valid=0.7, wr_valid=0.9, coupled=False)
    case.run(30)
    read_results(case)
    case.traffic = case.quiet
    case.write(CTRL, 0x0)
    case.run(16)
    return case


def case_core_reset():
    case = Case("core_reset", seed=707)
    rng = case.rng
    boot(case, status_in_clear=False)
    case.write(STEP, 3 | 4 << 8)
    case.write(MON, 3)
    entries = [table_address(writer, rng.randrange(256)) for writer in range(0, TRACKS, 3)]
    for addr in entries:
        case.write(addr, random_entry(rng))
    case.write(coef_address(5, 1, 2), random_coef(rng))
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    set_delay(case, 3)
    quiet_write(case, CTRL, 0xF, via="write")
    case.traffic = case.random_traffic(wr_valid=0.95)
    case.run(300)

    # Core reset in mid-traffic, with an access in the first cycle after it
    case.traffic = case.quiet
    reset = case.core_reset(120.0)
    case.after_reset(reset, refused=True)
    release = case.reset_release(reset)
    case.delay = 0
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))
    case.traffic = case.random_traffic(wr_valid=0.95)
    case.read(STATUS)
    case.read(entries[0])
    case.write(coef_address(1, 1, 1), random_coef(rng))
    wait_clear(case, release)
    read_regs(case)
    read_results(case)
    case.read(coef_address(5, 1, 2))
    for addr in entries:
        case.read(addr)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.write(STEP, 1 | 1 << 8)
    quiet_write(case, CTRL, 0x6, via="write")
    case.traffic = case.random_traffic(wr_valid=0.95)
    case.run(200)

    # Core reset with a request pending, register and table
    case.traffic = case.quiet
    case.run(20)
    case.access_core_reset("write", STEP, 0x305, 60.0)
    case.run(20)
    case.read(STEP)
    case.read(CTRL)
    case.access_core_reset("read", table_address(3, 9), 0, 80.0)
    wait_clear(case, case.release_edge(case.now, 0.0))

    # Access while the core is in reset
    case.core_reset(400.0, access=("read", STATUS))
    reset = case.core_reset(300.0, access=("write", CTRL, 0xF))
    case.after_reset(reset, refused=True)
    case.run(40)
    case.read(STATUS)
    wait_clear(case, case.reset_release(reset))
    read_regs(case)
    case.run(16)
    return case


def case_fabric_reset():
    case = Case("fabric_reset", seed=808)
    rng = case.rng
    boot(case, status_in_clear=False)
    case.write(STEP, 2 | 1 << 8)
    case.write(MON, 5)
    for writer in range(TRACKS):
        case.write(table_address(writer, rng.randrange(256)), random_entry(rng))
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    set_delay(case, 11)
    quiet_write(case, CTRL, 0xF, via="write")
    case.traffic = case.random_traffic(wr_valid=0.95)
    case.run(200)

    # Fabric reset alone in mid-traffic, with an access in the first cycle after
    reset = case.fabric_reset(40.0)
    case.after_reset(reset)
    case.run(100)
    hold_adc(case, case.now - 10, case.now + 2 * BUDGET + 40)
    reset = case.fabric_reset(25.0)
    case.after_reset(reset, "write", STEP, 0x0305)
    case.read(STEP)
    case.run(100)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    quiet_write(case, CTRL, 0x0, via="write")
    read_regs(case)

    # Fabric reset in each cycle of a register write
    case.traffic = case.random_traffic(wr_valid=0.95)
    for cycle in range(26):
        value = rng.getrandbits(32)
        case.write_fabric_reset(STEP, value, cycle)
        case.read(STEP, either=True)
        case.write(STEP, 0x0102)

    # Fabric reset in each cycle of a table write
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(40)
    for cycle in range(26):
        addr = table_address(6, 100 + cycle)
        case.write_fabric_reset(addr, random_entry(rng), cycle)
        case.read(addr, either=True)
        case.write(addr, 0)

    read_regs(case)
    read_results(case)
    case.run(16)
    return case


def case_resets_min():
    case = Case("resets_min", seed=909, core_reset_ns=50.0, fabric_reset_ns=25.0)
    rng = case.rng
    boot(case)

    # The run starts from random SRAM contents. Entry 0 takes the first
    # clear write, at the first edge after the release.
    check_entry_zero(case)
    preload_entry_zero(case)
    case.write(STEP, 1 | 2 << 8)
    case.write(table_address(4, 0), random_entry(rng))
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    set_delay(case, 2)
    quiet_write(case, CTRL, 0xF, via="write")
    case.traffic = case.random_traffic(wr_valid=0.95)
    case.run(150)

    # Each reset alone at its minimum length, then both together
    case.traffic = case.quiet
    reset = case.core_reset(50.0)
    case.after_reset(reset, refused=True)
    release = case.reset_release(reset)
    case.delay = 0
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))
    case.read(STATUS)
    wait_clear(case, release)
    read_regs(case)
    check_entry_zero(case)
    case.write(STEP, 2 | 1 << 8)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    quiet_write(case, CTRL, 0x9, via="write")
    case.traffic = case.random_traffic(wr_valid=0.95)
    case.run(100)

    reset = case.fabric_reset(25.0)
    case.after_reset(reset, addr=STEP)
    case.run(100)
    read_regs(case)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(20)
    quiet_write(case, CTRL, 0x0, via="write")
    preload_entry_zero(case)

    case.traffic = case.quiet
    reset = case.both_reset(50.0, 25.0)
    case.after_reset(reset, refused=True)
    release = case.reset_release(reset)
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))
    case.read(STATUS)
    wait_clear(case, release)
    read_regs(case)
    case.read(table_address(4, 0))
    check_entry_zero(case)
    case.run(16)
    return case


def case_saturate():
    case = Case("saturate", seed=1010)
    rng = case.rng
    boot(case, status_in_clear=False)
    case.write(STEP, 7 | 15 << 8)
    case.traffic = case.quiet
    set_delay(case, 1)
    words = []
    for _ in range(3):
        bits, phase = rng.getrandbits(16), rng.randrange(8)
        words += [(bits, phase), (bits ^ 0xFFFF, phase)]

    # Fields and coefficients at and next to their limits
    fields = (-512, -511, -510, 509, 510, 511)
    entries = []
    for bits, phase in words:
        for writer in range(TRACKS):
            entries.append(table_address(writer, (0xF8 if (bits >> writer) & 1 else 0) | phase))
    entries = sorted(set(entries))
    for first in range(0, len(entries), 8):
        case.chain([("write", addr, pack_entry([rng.choice(fields) for _ in range(3)]))
                    for addr in entries[first:first + 8]])

    # Every bank sums to zero at first, so the residual sign alternates and
    # drives both of its preloaded taps into their limits
    coefs = []
    for reader in range(TRACKS):
        for offset_index in range(len(FAR_OFFSETS)):
            coefs.append(("write", coef_address(reader, offset_index, 0), -8190 & 0x3FFF))
            coefs.append(("write", coef_address(reader, offset_index, FAR_TAPS - 1), 8190))
    for first in range(0, len(coefs), 8):
        case.chain(coefs[first:first + 8])

    # Extreme samples against constant words, all groups adapting
    def extreme():
        return [rng.choice((-128, -127, 126, 127, rng.randint(-128, 127))) for _ in range(TRACKS)]

    case.write(CTRL, 0xF)
    for bits, phase in words:
        state = {"adc": extreme()}

        def make(bits=bits, phase=phase, state=state):
            if rng.random() < 0.1:
                state["adc"] = extreme()
            return Cycle(adc=list(state["adc"]), adc_valid=1, bits=bits, phase=phase, wr_valid=1)

        case.traffic = make
        case.run(350)
    case.traffic = case.quiet
    case.run(20)
    case.write(CTRL, 0x0)
    for addr in entries:
        case.read(addr)
    for reader in range(0, TRACKS, 3):
        for offset_index in range(len(FAR_OFFSETS)):
            case.read(coef_address(reader, offset_index, 0))
    case.run(16)
    return case


def case_test_mode():
    case = Case("test_mode", seed=1111, test_mode=True)
    rng = case.rng
    release = power_release_edge(case)

    # Traffic from the first edge after the release, adapting from the
    # first word that the end of the clear lets through
    case.traffic = case.resume_at(release, case.random_traffic(wr_valid=0.95))
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))
    case.read(PARAM)
    case.read(STATUS)
    case.write(STEP, 2 | 3 << 8)
    case.write(CTRL, 0xF)
    word = (rng.getrandbits(16), rng.randrange(8))
    case.run(release + 220 - len(case.cycles))
    case.traffic = case.constant_traffic([word])
    case.run(80)
    case.traffic = case.random_traffic(wr_valid=0.95, phases=2)
    case.run(300)
    case.read(STATUS)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(20)
    quiet_write(case, CTRL, 0x0, via="write")
    case.traffic = case.random_traffic(wr_valid=0.9)
    case.run(8)
    entries = [table_address(writer, (0xF8 if (word[0] >> writer) & 1 else 0) | word[1]) for writer in range(3, 9)]
    case.chain_reads(entries + [coef_address(reader, 1, 0) for reader in range(4, 8)])

    # Core reset in mid-traffic, released clear of an edge, and a second
    # clear with a restart of the aligner in it
    length = 102.0
    release = case.release_edge(case.now + 1, length)
    case.traffic = case.resume_at(release, case.random_traffic(wr_valid=0.95))
    reset = case.core_reset(length)
    case.after_reset(reset, refused=True)
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))
    case.write(CTRL, 0x6)
    case.write(STEP, 3 | 2 << 8)
    set_delay(case, 4)
    word = (rng.getrandbits(16), rng.randrange(8))
    case.run(release + 220 - len(case.cycles))
    case.traffic = case.constant_traffic([word])
    case.run(80)
    case.traffic = case.random_traffic(wr_valid=0.95, phases=2)
    case.run(200)

    # Fabric reset alone, with an access in the first cycle after it
    reset = case.fabric_reset(25.0)
    case.after_reset(reset, addr=STEP)
    case.run(40)
    case.traffic = case.random_traffic(wr_valid=0.0, gap=0.0)
    case.run(20)
    quiet_write(case, CTRL, 0x0, via="write")
    read_regs(case)
    read_results(case)

    # Both resets at their minimum lengths
    case.traffic = case.random_traffic(wr_valid=0.95)
    case.run(60)
    while not fabric_release_clear(case, 25.0):
        case.run(1)
    release = case.release_edge(case.now + 1, 50.0)
    case.traffic = case.resume_at(release, case.random_traffic(wr_valid=0.95))
    reset = case.both_reset(50.0, 25.0)
    case.after_reset(reset, refused=True)
    case.run(release + RELEASE_LATE + 14 - len(case.cycles))
    case.read(STATUS)
    wait_clear(case, release)
    read_regs(case)
    case.read(entries[0])
    case.run(16)
    return case


CASES = {
    "workload": case_workload,
    "constant": case_constant,
    "links": case_links,
    "delay": case_delay,
    "host": case_host,
    "monitor": case_monitor,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "resets_min": case_resets_min,
    "saturate": case_saturate,
    "test_mode": case_test_mode,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    for name in args.names or CASES:
        case = CASES[name]()
        path, outputs, _ = write_case(case, args.out)
        print(f"{path.name}: {len(case.cycles)} cycles, {len(case.ops)} operations")


if __name__ == "__main__":
    main()
