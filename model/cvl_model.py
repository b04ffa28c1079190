"""Bit-accurate reference model of the Turkana-CVL correlator, tracker and sequencer."""

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "model"))

import gen_schedule  # noqa: E402
import cvl_fit  # noqa: E402

INTER = 0
SAME = 1
ROWS = 4
COLUMNS = 8
ELEMENTS = 32
WINDOW = 256
CELLS = 8
CELL_INSTANTS = 32
WS_MIN = 1
WS_MAX = 65251
PI_MARGIN = 284
MASK32 = (1 << 32) - 1
FAIL_RUN_MAX = 255
BOTTOM_LOST_RUN = 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SAMPLE REDUCTION

def reduce_word(word, shift):
    """A 12-bit front-end word reduced to 8 bits with the average's shift."""
    value = to_signed(word, 12)
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-128, min(127, value))


def reduce_frame(words_a, words_b, shift):
    """Two 32-word frames to I and Q arrays of the 32 elements."""
    words = list(words_a) + list(words_b)
    i_part = np.array([reduce_word(words[2 * e], shift) for e in range(ELEMENTS)], dtype=np.int64)
    q_part = np.array([reduce_word(words[2 * e + 1], shift) for e in range(ELEMENTS)], dtype=np.int64)
    return i_part, q_part


# LAG SCHEDULE

def lag_list():
    return gen_schedule.all_lags()


def schedule_map():
    """(kind, dx, dy) -> (lane, slot), as the generated package places the lags."""
    placement = {}
    for lane, lags in enumerate(gen_schedule.build_schedule()):
        for slot, lag in enumerate(lags):
            placement[lag] = (lane, slot)
    check_package(placement)
    return placement


def check_package(placement):
    """The committed package must place every lag where the generator does."""
    package = (ROOT / "rtl" / "cvl_schedule_pkg.sv").read_text()
    lane = None
    found = 0
    for line in package.splitlines():
        text = line.strip()
        if text.endswith(": begin") and text[0].isdigit():
            lane = int(text.split(":")[0])
        if "walk = '{" in text and "//" in text:
            slot = int(text.split(":")[0].split("'d")[1])
            name, lag_text = text.split("//")[1].strip().split(" ", 1)
            dx, dy = (int(v) for v in lag_text.strip("()").split(","))
            kind = SAME if name == "same" else INTER
            if placement.get((kind, dx, dy)) != (lane, slot):
                raise ValueError(f"package places {name} ({dx}, {dy}) at lane {lane} slot {slot}")
            found += 1
    if found != len(placement):
        raise ValueError(f"package lists {found} lags, generator {len(placement)}")


def _pair_matrices():
    """One-hot maps from the 32 x 32 element products to the lags of each kind."""
    inter = [lag for lag in lag_list() if lag[0] == INTER]
    same = [lag for lag in lag_list() if lag[0] == SAME]
    inter_map = np.zeros((ELEMENTS * ELEMENTS, len(inter)), dtype=np.int64)
    same_map = np.zeros((ELEMENTS * ELEMENTS, len(same)), dtype=np.int64)
    for n, lag in enumerate(inter):
        for i, j in gen_schedule.lag_pairs(*lag):
            inter_map[i * ELEMENTS + j, n] = 1
    for n, lag in enumerate(same):
        for i, j in gen_schedule.lag_pairs(*lag):
            same_map[i * ELEMENTS + j, n] = 1
    return inter, same, inter_map, same_map


INTER_LAGS, SAME_LAGS, INTER_MAP, SAME_MAP = _pair_matrices()


# CORRELATOR

def products(cur_i, cur_q, other_i, other_q):
    """cur[i] * conj(other[j]) for every instant and element pair, flattened to i*32 + j."""
    real = cur_i[:, :, None] * other_i[:, None, :] + cur_q[:, :, None] * other_q[:, None, :]
    imag = cur_q[:, :, None] * other_i[:, None, :] - cur_i[:, :, None] * other_q[:, None, :]
    count = cur_i.shape[0]
    return real.reshape(count, -1), imag.reshape(count, -1)


def lag_sums(cur_i, cur_q, prev_i, prev_q):
    """Lag sums of every window instant: {lag: (I[t], Q[t])} over the 256 instants."""
    sums = {}
    real, imag = products(cur_i, cur_q, prev_i, prev_q)
    inter_real = real @ INTER_MAP
    inter_imag = imag @ INTER_MAP
    for n, lag in enumerate(INTER_LAGS):
        sums[lag] = (inter_real[:, n], inter_imag[:, n])
    real, imag = products(cur_i, cur_q, cur_i, cur_q)
    same_real = real @ SAME_MAP
    same_imag = imag @ SAME_MAP
    for n, lag in enumerate(SAME_LAGS):
        sums[lag] = (same_real[:, n], same_imag[:, n])
    for lag, (i_sum, q_sum) in sums.items():
        if np.abs(i_sum).max() >= 1 << 21 or np.abs(q_sum).max() >= 1 << 21:
            raise ValueError(f"lag sum of {lag} exceeds 22 bits")
    return sums


class Bins:
    """The 1,264 bins of the four lane banks, as signed integers."""

    def __init__(self):
        self.value = {}

    def clear(self):
        self.value = {}

    def add_pair(self, cur, prev, first_pair):
        """Accumulate one ping pair; cur and prev are (I, Q) arrays of shape (256, 32)."""
        sums = lag_sums(cur[0], cur[1], prev[0], prev[1])
        for lag, (i_sum, q_sum) in sums.items():
            for cell in range(CELLS):
                part = slice(cell * CELL_INSTANTS, (cell + 1) * CELL_INSTANTS)
                add_i = int(i_sum[part].sum())
                add_q = int(q_sum[part].sum())
                if first_pair:
                    old_i, old_q = 0, 0
                else:
                    old_i, old_q = self.value[(lag, cell)]
                self.value[(lag, cell)] = (to_signed(old_i + add_i, 32), to_signed(old_q + add_q, 32))

    def word(self, lag, cell):
        i_part, q_part = self.value[(lag, cell)]
        return ((i_part & MASK32) << 32) | (q_part & MASK32)

    def cell_bins(self, cell):
        return {lag: self.value[(lag, cell)] for lag in lag_list()}


# TRACKER

def bottom_cell(bins):
    """Largest same-ping zero-lag I part, lowest cell on a tie."""
    power = [bins.value[((SAME, 0, 0), cell)][0] for cell in range(CELLS)]
    best = 0
    for cell in range(1, CELLS):
        if power[cell] > power[best]:
            best = cell
    return best


class Altitude:
    """Altitude filter with four fraction bits."""

    def __init__(self):
        self.value = None

    def update(self, measured):
        if self.value is None:
            self.value = 16 * measured
        else:
            self.value = self.value + ((16 * measured - self.value) >> 2)
        return self.value >> 4

    def reading(self):
        return 0 if self.value is None else self.value >> 4


def limit_ws(value):
    return max(WS_MIN, min(WS_MAX, value))


def track_candidate(altitude, track_min):
    base = max(0, altitude - 128)
    return limit_ws(max(track_min, 32 * (base // 32)))


# SEQUENCER

class Registers:
    """Host register values that the sequencer reads at a ping start."""

    def __init__(self, **values):
        self.avg_n = 1
        self.win_start = 64
        self.interval = 400
        self.shift = 2
        self.track = 0
        self.track_min = 16
        for key, value in values.items():
            setattr(self, key, value)

    def copy(self, **changes):
        registers = Registers(**vars(self))
        for key, value in changes.items():
            setattr(registers, key, value)
        return registers


class Ping:
    def __init__(self, number, kind, ws, pi, shift, pairs_done, avg_n):
        self.number = number
        self.kind = kind                # "fill", "first", "next" or "cut"
        self.ws = ws
        self.pi = pi
        self.shift = shift
        self.pairs_done = pairs_done    # pairs of the average after this ping
        self.avg_n = avg_n
        self.completes = kind != "fill" and pairs_done == avg_n


class Chip:
    """Sequencer, correlator, tracker and fit, driven ping by ping."""

    def __init__(self, scene):
        self.scene = scene
        self.bins = Bins()
        self.altitude = Altitude()
        self.tracker_ws = None
        self.held = None
        self.previous = None
        self.pairs_done = 0
        self.avg_n = 1
        self.broken = True
        self.first_interval = None
        self.buffer = None
        self.report_count = 0
        self.fail_run = 0
        self.pings = []
        self.reports = []

    def requested(self, registers):
        ws = registers.win_start
        if registers.track and self.tracker_ws is not None:
            ws = self.tracker_ws
        ws = limit_ws(ws)
        pi = max(registers.interval, ws + PI_MARGIN)
        shift = min(registers.shift & 7, 4)
        return ws, pi, shift

    def datapath_reset(self, in_fit=False):
        """With in_fit the reset lands while the last complete average is fitted, which loses its report."""
        if in_fit:
            lost = self.reports.pop()
            self.report_count -= 1
            self.fail_run = lost["fail_run_before"]
        self.altitude = Altitude()
        self.tracker_ws = None
        self.chain_break()

    def chain_break(self):
        self.broken = True

    def chip_reset(self, in_fit=False):
        self.datapath_reset(in_fit)
        self.report_count = 0
        self.fail_run = 0

    def bottom_lost(self):
        return self.fail_run >= BOTTOM_LOST_RUN

    def ping(self, registers, interval=None, cut=False):
        """One ping: choose its kind, take its window and finish an average if it completes one.

        In sync mode interval is the number of instants since the previous ping start. A cut ping
        starts but loses its window to a reset or a stop, so it accumulates nothing.
        """
        number = len(self.pings)
        request = self.requested(registers)
        avg_n = max(1, min(16, registers.avg_n & 31))
        if self.broken or self.previous is None:
            kind = "fill"
        elif self.previous.kind == "fill":
            kind = "first" if request == self.held else "fill"
        elif self.previous.completes:
            kind = "first" if request == self.held else "fill"
        elif interval is not None and interval != self.first_interval:
            kind = "fill"
        else:
            kind = "next"
        if kind == "fill":
            self.held = request
            self.avg_n = avg_n
            self.pairs_done = 0
        elif kind == "first":
            self.avg_n = avg_n
            self.pairs_done = 1
            self.first_interval = interval
        else:
            self.pairs_done += 1
        self.broken = False
        ws, pi, shift = self.held
        ping = Ping(number, kind, ws, pi, shift, self.pairs_done, self.avg_n)
        self.pings.append(ping)
        if cut:
            ping.kind = "cut"
            ping.completes = False
            self.broken = True
            self.previous = ping
            return ping

        window = self.scene.window(number, ws, shift)
        if kind != "fill":
            self.bins.add_pair(window, self.buffer, kind == "first")
        self.buffer = window
        if ping.completes:
            self.finish_average(ping, registers)
        self.previous = ping
        return ping

    def finish_average(self, ping, registers):
        cell = bottom_cell(self.bins)
        measured = ping.ws + 32 * cell + 16
        self.altitude.update(measured)
        altitude = self.altitude.reading()
        if registers.track:
            candidate = track_candidate(altitude, registers.track_min)
            present = self.tracker_ws if self.tracker_ws is not None else ping.ws
            self.tracker_ws = candidate if abs(candidate - present) >= 32 else present
        result = cvl_fit.fit(self.bins.cell_bins(cell))
        report = [0x56, self.report_count & 0xFF]
        for value in (result["vx"], result["vy"], result["pitch"], result["roll"], altitude, ping.ws):
            report += [(value >> 8) & 0xFF, value & 0xFF]
        report += [result["status"] & 0xFF, ping.avg_n << 3 | cell]
        self.report_count += 1
        before = self.fail_run
        if result["status"] & cvl_fit.STATUS_VALID:
            self.fail_run = 0
        else:
            self.fail_run = min(FAIL_RUN_MAX, self.fail_run + 1)
        self.reports.append({"ping": ping.number, "bytes": report, "cell": cell, "pairs": ping.avg_n,
                             "fit": result, "altitude": altitude, "fail_run": self.fail_run,
                             "fail_run_before": before, "bottom_lost": self.bottom_lost()})
