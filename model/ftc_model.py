# ---------------------------------------------------------------------
# ftc_model.py
# Cycle-based reference model of the canceller
# ---------------------------------------------------------------------

import re
from pathlib import Path

TRACKS = 16
GROUP_TRACKS = 4
GROUPS = 4
FAR_OFFSETS = (-3, -2, 2, 3)
NEAR_OFFSETS = (-1, 0, 1)
CLEAR_ENTRIES = 256

OKAY = 0
ERROR = 1

# Register map
CTRL = 0x0000
STEP = 0x0004
DELAY = 0x0008
MON = 0x000C
STATUS = 0x0010
PARAM = 0x0014
RESULT = 0x0100
COEF = 0x4000
TABLE = 0x8000


def far_taps_from_package(path=None):
    """FAR_TAPS as set in the shared RTL package."""
    path = Path(path or Path(__file__).resolve().parent.parent / "rtl" / "ftc_pkg.sv")
    found = re.search(r"localparam\s+int\s+FAR_TAPS\s*=\s*(\d+)\s*;", path.read_text())
    if not found:
        raise ValueError(f"no FAR_TAPS in {path}")
    return int(found[1])


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def group_of(track):
    return track // GROUP_TRACKS


def present(track):
    return 0 <= track < TRACKS


def pack_entry(fields):
    """Table word from the fields for readers w - 1, w and w + 1."""
    word = 0
    for index, field in enumerate(fields):
        word |= (field & 0x3FF) << (10 * index)
    return word


def unpack_entry(word):
    return [signed(word >> (10 * index), 10) for index in range(3)]


def coef_address(reader, offset_index, tap):
    return COEF + 0x100 * reader + 0x40 * offset_index + 4 * tap


def table_address(writer, entry):
    return TABLE + 0x400 * writer + 4 * entry


class AlignedWord:
    __slots__ = ("bits", "phase", "valid")

    def __init__(self, bits=0, phase=0, valid=0):
        self.bits = bits if valid else 0
        self.phase = phase if valid else 0
        self.valid = valid


QUIET_WORD = AlignedWord()


class FtcModel:
    """Canceller seen at the ports of ftc_top, one call of step() per core_clk edge.

    Edges are numbered as in the specification. step(t) takes the inputs taken at
    edge t and returns res_data and res_valid as they are after edge t. Host
    accesses made with host_write() and host_read() act at the edge of the next
    step() call.
    """

    def __init__(self, far_taps=None):
        self.far_taps = far_taps if far_taps is not None else far_taps_from_package()
        self.tables = [[[0, 0, 0] for _ in range(256)] for _ in range(TRACKS)]
        self.coefs = [[[0] * self.far_taps for _ in FAR_OFFSETS] for _ in range(TRACKS)]
        self.in_reset = True
        self._clear_state()

    # -----------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------

    def _clear_state(self):
        self.adapt = 0
        self.near_step = 0
        self.far_step = 0
        self.delay = 0
        self.window = 0

        self.write_words = {}
        self.aligned = {}
        self.adc = {}
        self.restart_edge = None
        self.history_floor = None

        self.near_reads = {}
        self.far_sums = {}
        self.residuals = {}
        self.near_pending = {}
        self.far_pending = {}
        self.adapt_at_read = {}
        self.busy_until = [-1] * GROUPS

        self.clear_end = None
        self.monitor_count = 0
        self.monitor_sums = [0] * TRACKS
        self.results = [0] * TRACKS

        for reader in range(TRACKS):
            for offset_row in self.coefs[reader]:
                for tap in range(self.far_taps):
                    offset_row[tap] = 0

    def reset_assert(self):
        """Core reset asserted. Every register clears, the SRAM contents stay."""
        self.in_reset = True
        self._clear_state()

    def reset_release(self, edge, clear_start=None):
        """First edge at which the core runs again, and first clear write."""
        self.in_reset = False
        self.restart_edge = edge
        self.history_floor = edge
        start = edge if clear_start is None else clear_start
        self.clear_end = start + CLEAR_ENTRIES - 1
        for table in self.tables:
            for fields in table:
                fields[0] = fields[1] = fields[2] = 0

    # -----------------------------------------------------------------
    # Status
    # -----------------------------------------------------------------

    def clear_done(self, edge):
        return self.clear_end is not None and edge > self.clear_end

    def drained(self, group, edge):
        return not (self.adapt >> group) & 1 and edge > self.busy_until[group]

    def status(self, edge):
        done = 0xF if self.clear_done(edge) else 0
        drained = sum(1 << group for group in range(GROUPS) if self.drained(group, edge))
        return done | drained << 4

    # -----------------------------------------------------------------
    # Host access
    # -----------------------------------------------------------------

    def decode(self, address):
        """(kind, index) of a byte address, or None for no register."""
        if address & 3:
            return None
        if address in (CTRL, STEP, DELAY, MON, STATUS, PARAM):
            return ("reg", address)
        if RESULT <= address < RESULT + 4 * TRACKS:
            return ("result", (address - RESULT) // 4)
        if COEF <= address < COEF + 0x100 * TRACKS:
            offset = address - COEF
            reader, offset_index, tap = offset >> 8, (offset >> 6) & 3, (offset >> 2) & 0xF
            if tap >= self.far_taps:
                return None
            return ("coef", (reader, offset_index, tap))
        if TABLE <= address < TABLE + 0x400 * TRACKS:
            offset = address - TABLE
            return ("table", (offset >> 10, (offset >> 2) & 0xFF))
        return None

    def _group_access_allowed(self, group, edge):
        return self.clear_done(edge) and self.drained(group, edge)

    def host_read(self, address, edge):
        """(response, data) of a word read whose access is made at edge."""
        if self.in_reset:
            return ERROR, 0
        target = self.decode(address)
        if target is None:
            return ERROR, 0
        kind, index = target
        if kind == "reg":
            value = {
                CTRL: self.adapt,
                STEP: self.near_step | self.far_step << 8,
                DELAY: self.delay,
                MON: self.window,
                STATUS: self.status(edge),
                PARAM: self.far_taps | TRACKS << 8,
            }[index]
            return OKAY, value
        if kind == "result":
            return OKAY, self.results[index]
        if kind == "coef":
            reader, offset_index, tap = index
            if not self._group_access_allowed(group_of(reader), edge):
                return ERROR, 0
            return OKAY, self.coefs[reader][offset_index][tap] & 0xFFFFFFFF
        writer, entry = index
        if not self._group_access_allowed(group_of(writer), edge):
            return ERROR, 0
        return OKAY, pack_entry(self.tables[writer][entry])

    def host_write(self, address, data, edge):
        """Response of a word write whose access is made at edge."""
        if self.in_reset:
            return ERROR
        target = self.decode(address)
        if target is None:
            return ERROR
        kind, index = target
        if kind == "reg":
            if index == CTRL:
                self.adapt = data & 0xF
            elif index == STEP:
                self.near_step = data & 0x7
                self.far_step = (data >> 8) & 0xF
            elif index == DELAY:
                self.delay = data & 0xFF
                self.restart_edge = edge
            elif index == MON:
                self.window = data & 0xF
                self.monitor_count = 0
                self.monitor_sums = [0] * TRACKS
            else:
                return ERROR
            return OKAY
        if kind == "result":
            return ERROR
        if kind == "coef":
            reader, offset_index, tap = index
            if not self._group_access_allowed(group_of(reader), edge):
                return ERROR
            self.coefs[reader][offset_index][tap] = signed(data, 14)
            return OKAY
        writer, entry = index
        if not self._group_access_allowed(group_of(writer), edge):
            return ERROR
        self.tables[writer][entry] = unpack_entry(data)
        return OKAY

    # -----------------------------------------------------------------
    # Datapath
    # -----------------------------------------------------------------

    def _aligned_word(self, edge):
        """Aligner output register after edge."""
        read_edge = edge - 1
        if self.restart_edge is None or read_edge - self.restart_edge < self.delay + 1:
            return QUIET_WORD
        return self.write_words.get(edge - 2 - self.delay, QUIET_WORD)

    def _word(self, index):
        """Aligned word for the read at edge R = index (aligner output after R - 4)."""
        if self.history_floor is None or index - 4 < self.history_floor:
            return QUIET_WORD
        return self.aligned.get(index - 4, QUIET_WORD)

    def _bit(self, track, index):
        return (self._word(index).bits >> track) & 1

    def step(self, edge, adc, adc_valid, wr_bits, wr_phase, wr_valid):
        """Inputs taken at edge; returns (residuals, res_valid) after edge."""
        if self.in_reset:
            return [0] * TRACKS, 0

        self.write_words[edge] = AlignedWord(wr_bits, wr_phase, wr_valid)
        self.adc[edge] = (adc, adc_valid)
        self.aligned[edge] = self._aligned_word(edge)

        # Port-A writes, then far updates, of this edge
        for writer, address, deltas in self.near_pending.pop(edge, ()):
            fields = self.tables[writer][address]
            for index, direction in enumerate(deltas):
                if direction:
                    fields[index] = sat(fields[index] + self.near_step * direction, 10)
        for reader, signs, taps_bits in self.far_pending.pop(edge, ()):
            rows = self.coefs[reader]
            step = self.far_step * signs
            for offset_index, bits in taps_bits:
                row = rows[offset_index]
                for tap, bit in enumerate(bits):
                    value = row[tap] + (step if bit else -step)
                    row[tap] = 8191 if value > 8191 else -8192 if value < -8192 else value

        # Near read of the word read at this edge
        index = edge
        cleared = self.clear_done(index)
        window = [self._word(index - age).bits for age in range(5)]
        phase = self._word(index).phase
        reads = []
        for writer in range(TRACKS):
            address = phase
            for age, bits in enumerate(window):
                address |= ((bits >> writer) & 1) << (7 - age)
            fields = self.tables[writer][address] if cleared else (0, 0, 0)
            reads.append((address, tuple(fields)))
        self.near_reads[index] = (reads, cleared)
        self.adapt_at_read[index] = self.adapt
        for group in range(GROUPS):
            if (self.adapt >> group) & 1:
                self.busy_until[group] = index + 8

        # Far product of the word read at the previous edge
        index = edge - 1
        history = [self._word(index - tap).bits for tap in range(self.far_taps)]
        sums = []
        for reader in range(TRACKS):
            total = 0
            for offset_index, offset in enumerate(FAR_OFFSETS):
                writer = reader + offset
                if not present(writer):
                    continue
                for coef, bits in zip(self.coefs[reader][offset_index], history):
                    total += coef if (bits >> writer) & 1 else -coef
            sums.append(total)
        self.far_sums[index] = sums

        # Replica and residual of the word read four edges ago
        index = edge - 4
        self._residual(index, edge)

        # Outputs and monitors
        residuals, res_valid = self.residuals.pop(edge, ([0] * TRACKS, 0))
        self._monitor(residuals, res_valid)
        for stale in (edge - 16,):
            self.write_words.pop(stale - 300, None)
            self.adc.pop(stale, None)
            self.aligned.pop(stale - 300, None)
            self.near_reads.pop(stale, None)
            self.far_sums.pop(stale, None)
            self.adapt_at_read.pop(stale, None)
        return residuals, res_valid

    def _residual(self, index, edge):
        word = self._word(index)
        adc, adc_valid = self.adc.get(index + 2, ([0] * TRACKS, 0))
        reads, cleared = self.near_reads.get(index, (None, False))
        sums = self.far_sums.get(index)
        residuals = []
        for reader in range(TRACKS):
            replica = 0
            if word.valid and reads is not None:
                near = 0
                for offset in NEAR_OFFSETS:
                    writer = reader + offset
                    if present(writer):
                        near += reads[writer][1][1 - offset]
                replica = near + (sums[reader] >> 4 if sums is not None else 0)
            residuals.append(sat(4 * adc[reader] - replica, 10))
        self.residuals[index + 7] = (residuals, adc_valid)

        if not (adc_valid and word.valid and cleared and reads is not None):
            return
        adapt = self.adapt_at_read.get(index, 0)
        if not adapt:
            return
        signs = [-1 if value < 0 else 1 for value in residuals]

        near = []
        for writer in range(TRACKS):
            if not (adapt >> group_of(writer)) & 1:
                continue
            deltas = []
            for position, offset in enumerate((-1, 0, 1)):
                reader = writer + offset
                deltas.append(signs[reader] if present(reader) else 0)
            near.append((writer, reads[writer][0], deltas))
        if near:
            self.near_pending.setdefault(index + 8, []).extend(near)

        far = []
        history = [self._word(index - tap).bits for tap in range(self.far_taps)]
        for reader in range(TRACKS):
            if not (adapt >> group_of(reader)) & 1:
                continue
            taps_bits = []
            for offset_index, offset in enumerate(FAR_OFFSETS):
                writer = reader + offset
                if present(writer):
                    bits = [(word >> writer) & 1 for word in history]
                    taps_bits.append((offset_index, bits))
            far.append((reader, signs[reader], taps_bits))
        if far:
            self.far_pending.setdefault(index + 6, []).extend(far)

    def _monitor(self, residuals, res_valid):
        if not res_valid:
            return
        for track in range(TRACKS):
            self.monitor_sums[track] += residuals[track] * residuals[track]
        self.monitor_count += 1
        if self.monitor_count == 1 << self.window:
            self.results = [total >> self.window for total in self.monitor_sums]
            self.monitor_sums = [0] * TRACKS
            self.monitor_count = 0
