"""Cycle-level, bit-exact model of the Watrous-EQ core."""

from dataclasses import dataclass

import numpy as np

from . import arith

STREAMS = 4
SLICES = 4
WORDS = 256

# ring hop count of each slice stop
SLICE_HOP = {0: 4, 1: 1, 2: 3, 3: 2}
HOP_SLICE = {hop: k for k, hop in SLICE_HOP.items()}

# top address map
ADDR_PILOT_X = 0x000
ADDR_PILOT_Y = 0x100
ADDR_TAP = 0x200
ADDR_CTRL = 0x300
ADDR_PILOT = 0x301
ADDR_CRGAIN = 0x302
ADDR_STATUS = 0x303
ADDR_FREQ_X = 0x304
ADDR_FREQ_Y = 0x305

# slice address map
ADDR_R2_CMA = 0x000
ADDR_R_MMA = 0x001
ADDR_ERR_SHIFT = 0x002
ADDR_SYM_COUNT = 0x003

CTRL_RESET = 0x304
CTRL_MASK = 0x3F7
PILOT_RESET = 32
CRGAIN_RESET = 0x0A01
CRGAIN_MASK = 0x0F0F
R2_CMA_RESET = 3015
R_MMA_RESET = 2053
ERR_SHIFT_RESET = 0x0ABB

# pipeline timing in cycles after the window register
PE_DELAY = 8
IDLE_DRAIN = 40

# exchange detector: pilot registers, products and window sums load at the ends of m + 6, m + 7 and
# m + 8 for a pilot in slot m, and a decision at the end of a window toggles the exchange at the end of
# m + 12
PILOT_EDGE = 6
SUM_EDGE = 8
DECISION_EDGE = 12
DETECT_PILOTS = 16
DETECT_WINDOWS = 3


def ctrl_word(mode, adapt, mu, cr_enable, detect=1):
    return (mode & 3) | (int(adapt) << 2) | ((mu & 15) << 4) | (int(cr_enable) << 8) | (int(detect) << 9)


def err_shift_word(cma, rde, mma, dd):
    return (cma & 15) | ((rde & 15) << 4) | ((mma & 15) << 8) | ((dd & 15) << 12)


def crgain_word(kp, ki):
    return (kp & 15) | ((ki & 15) << 8)


# carrier loop gains (KP, KI) for 100 kHz of linewidth, by the shortest pilot period they serve
CARRIER_GAINS = ((8, (2, 10)), (16, (2, 11)), (32, (1, 10)), (64, (0, 9)))


def carrier_gains(period):
    gains = CARRIER_GAINS[0][1]
    for shortest, setting in CARRIER_GAINS:
        if period >= shortest:
            gains = setting
    return gains


@dataclass
class Symbols:
    sof: int
    z: np.ndarray


def magnitude(re, im):
    larger = max(abs(re), abs(im))
    smaller = min(abs(re), abs(im))
    return larger + (smaller >> 1)


def pilot_product(z_i, z_q, pilot_i, pilot_q):
    """z times the conjugate of the pilot, as (real, imaginary)."""
    return z_i * pilot_i + z_q * pilot_q, z_q * pilot_i - z_i * pilot_q


class ExchangeDetector:
    """Pilot correlation of each output lane with its own and the other polarization's pilots.

    Pilots are taken in slot order, each as soon as its slot's z is known, and the toggle edges that earlier
    windows scheduled decide which pilots the pipeline drops."""

    def __init__(self, pilots=DETECT_PILOTS, windows=DETECT_WINDOWS):
        self.pilots = pilots
        self.windows = windows
        self.toggles = []
        self.sums = [(0, 0)] * 4
        self.count = 0
        self.exchange_windows = 0
        self.cleared_to = -1
        self.log = None

    def exchanged_at(self, cycle):
        """Exchange state during a cycle; a toggle at the end of cycle e holds from e + 1."""
        return sum(1 for edge in self.toggles if edge < cycle) & 1

    def clear(self):
        self.sums = [(0, 0)] * 4
        self.count = 0

    def pilot(self, slot, z, pilot_x, pilot_y, enabled):
        """Take the pilot of a slot; returns the pilots that the X and Y lanes' loops use."""
        exchanged = self.exchanged_at(slot + PILOT_EDGE)
        pilot_a, pilot_b = (pilot_y, pilot_x) if exchanged else (pilot_x, pilot_y)

        # a toggle clears the window and drops the pilots in the pipeline
        dropped = False
        for edge in self.toggles:
            if self.cleared_to < edge <= slot + SUM_EDGE:
                self.clear()
                self.cleared_to = edge
                if edge >= slot + PILOT_EDGE:
                    dropped = True
        if not enabled:
            self.clear()
            self.exchange_windows = 0
            return pilot_a, pilot_b
        if dropped:
            return pilot_a, pilot_b

        products = [
            pilot_product(z[0], z[1], *pilot_a),
            pilot_product(z[0], z[1], *pilot_b),
            pilot_product(z[2], z[3], *pilot_b),
            pilot_product(z[2], z[3], *pilot_a),
        ]
        self.sums = [(a + c, b + d) for (a, b), (c, d) in zip(self.sums, products)]
        self.count += 1
        if self.count == self.pilots:
            own = magnitude(*self.sums[0]) + magnitude(*self.sums[2])
            other = magnitude(*self.sums[1]) + magnitude(*self.sums[3])
            if self.log is not None:
                self.log.append((slot, own, other))
            self.clear()
            if other > own + (own >> 1):
                self.exchange_windows += 1
            else:
                self.exchange_windows = 0
            if self.exchange_windows == self.windows:
                self.exchange_windows = 0
                self.toggles.append(slot + DECISION_EDGE)
        return pilot_a, pilot_b


class Equalizer:
    def __init__(self, taps=9, loop=20):
        if not 5 <= taps <= 9:
            raise ValueError("taps must lie in 5..9")
        self.taps = taps
        self.main = taps // 2
        self.loop = loop
        self.tap_count = STREAMS * STREAMS * taps
        self.pilot_memory = [[0] * WORDS, [0] * WORDS]
        self.core_reset()

    # core reset
    def core_reset(self):
        self.ctrl = CTRL_RESET
        self.period = PILOT_RESET
        self.frame_period = PILOT_RESET
        self.crgain = CRGAIN_RESET
        self.r2_cma = [R2_CMA_RESET] * SLICES
        self.r_mma = [R_MMA_RESET] * SLICES
        self.err_shift = [ERR_SHIFT_RESET] * SLICES
        self.sym_count = [0] * SLICES

        self.accumulator = np.zeros((STREAMS, STREAMS, self.taps), dtype=np.int64)
        for i in range(STREAMS):
            self.accumulator[i, i, self.main] = 64 << arith.TAP_SHIFT

        self.history = np.zeros((3, STREAMS, 8), dtype=np.int64)
        self.received = [False, False, False]
        self.history_sof = [0, 0, 0]

        self.cycle = 0
        self.pending_updates = {}
        self.pending_pe = {}
        self.freq = [0, 0]
        self.base = [0, 0]
        self.correction = [0, 0]
        self.previous_valid = False
        self.detector = ExchangeDetector()
        self.frame_seen = False
        self.slot_in_frame = 0
        self.pilot_count = 0

        self.trace = None

    # configuration fields
    @property
    def mode(self):
        return self.ctrl & 3

    @property
    def adapt(self):
        return (self.ctrl >> 2) & 1

    @property
    def mu(self):
        return arith.to_signed(self.ctrl >> 4, arith.MU_BITS)

    @property
    def cr_enable(self):
        return (self.ctrl >> 8) & 1

    @property
    def detect_enable(self):
        return (self.ctrl >> 9) & 1

    def exchanged(self):
        return self.detector.exchanged_at(self.cycle)

    def tap_array(self):
        return arith.tap_value(self.accumulator)

    def flat_taps(self):
        return [int(v) for v in self.tap_array().reshape(-1)]

    # one input cycle
    def step(self, valid, sof, streams):
        """streams: four sequences of eight samples (XI, XQ, YI, YQ). Returns Symbols or None."""
        cycle = self.cycle
        self.cycle += 1

        slot_valid = False
        slot_sof = 0
        if valid:
            self.history[0:2] = self.history[1:3]
            self.history[2] = np.asarray(streams, dtype=np.int64)
            self.received = self.received[1:] + [True]
            self.history_sof = self.history_sof[1:] + [1 if sof else 0]
            slot_valid = self.received[1]
            slot_sof = self.history_sof[1] if slot_valid else 0

        # tap updates that the loop makes visible to this slot
        update = self.pending_updates.pop(cycle - self.loop, None)
        if update is not None:
            self.accumulator = arith.accumulate(self.accumulator, update, self.mu)

        # pilot positions of this slot
        pilots = [None] * SLICES
        if slot_valid:
            if slot_sof:
                self.frame_seen = True
                self.slot_in_frame = 0
                self.frame_period = self.period
            if self.frame_seen:
                for k in range(SLICES):
                    position = 4 * self.slot_in_frame + k
                    if position % self.frame_period == 0:
                        pilots[k] = (position // self.frame_period) % 1024
            self.slot_in_frame += 1

        # carrier loop for this cycle
        phases = self._carrier(cycle)
        self.previous_valid = slot_valid

        if not slot_valid:
            return None

        # slice data path
        samples = self.history.transpose(1, 0, 2).reshape(STREAMS, 24)
        index = np.array([[8 + 2 * k + self.main - t for t in range(self.taps)] for k in range(SLICES)])
        window = samples[:, index].transpose(1, 0, 2)
        taps = self.tap_array()
        y = arith.fir(taps, window)

        cos, sin = arith.cos_sin(phases)
        z = np.zeros((SLICES, STREAMS), dtype=np.int64)
        es = np.zeros((SLICES, STREAMS), dtype=np.int64)
        ey = np.zeros((SLICES, STREAMS), dtype=np.int64)
        for p in range(2):
            c = cos[p]
            s = sin[p]
            z_i, z_q = arith.derotate(y[:, 2 * p], y[:, 2 * p + 1], c, s)
            z[:, 2 * p] = z_i
            z[:, 2 * p + 1] = z_q
            if self.adapt:
                for k in range(SLICES):
                    shift = (self.err_shift[k] >> (4 * self.mode)) & 15
                    e_i, e_q = arith.raw_error(int(z_i[k]), int(z_q[k]), self.mode, self.r2_cma[k], self.r_mma[k])
                    es[k, 2 * p] = arith.scale_error(e_i, shift)
                    es[k, 2 * p + 1] = arith.scale_error(e_q, shift)
            ey_i, ey_q = arith.backrotate(es[:, 2 * p], es[:, 2 * p + 1], c, s)
            ey[:, 2 * p] = ey_i
            ey[:, 2 * p + 1] = ey_q

        if self.adapt:
            x4 = arith.upper_bits(window)
            merged = arith.partial_gradient(ey, x4).sum(axis=0)
            self.pending_updates[cycle] = merged

        # phase detector and exchange detector inputs
        for k in range(SLICES):
            if pilots[k] is not None:
                word = pilots[k] >> 2
                lane = pilots[k] & 3
                pilot_x = arith.pilot_lane(self.pilot_memory[0][word], lane)
                pilot_y = arith.pilot_lane(self.pilot_memory[1][word], lane)
                lanes = [int(v) for v in z[k]]
                enabled = self.cr_enable and self.detect_enable
                pilot_a, pilot_b = self.detector.pilot(cycle, lanes, pilot_x, pilot_y, enabled)
                self.pending_pe[cycle + PE_DELAY] = [
                    arith.phase_error(lanes[0], lanes[1], *pilot_a),
                    arith.phase_error(lanes[2], lanes[3], *pilot_b),
                ]

        # the symbol output registers exchange the lanes
        if self.detector.exchanged_at(cycle + 6):
            z = z[:, [2, 3, 0, 1]]

        for k in range(SLICES):
            self.sym_count[k] = (self.sym_count[k] + 1) & 0xFFFFFFFF

        if self.trace is not None:
            self.trace.append({"cycle": cycle, "phase": phases.copy(), "z": z.copy(), "pilots": pilots})
        return Symbols(slot_sof, z)

    def _carrier(self, cycle):
        """Advance the loop filters by one cycle and return the phases (2 x 4) of this cycle's slot."""
        pe = self.pending_pe.pop(cycle, None)
        if pe is not None:
            self.pilot_count = (self.pilot_count + 1) & 0xFFFF
        kp = self.crgain & 15
        ki = (self.crgain >> 8) & 15

        phases = np.zeros((2, SLICES), dtype=np.int64)
        for p in range(2):
            if not self.cr_enable:
                self.freq[p] = 0
                self.base[p] = 0
                self.correction[p] = 0
                continue
            step = 4 * self.freq[p] if self.previous_valid else 0
            base = (self.base[p] + step + self.correction[p]) & arith.PHASE_MASK
            if pe is not None:
                scaled = pe[p] << arith.PE_SHIFT
                freq = arith.wrap_signed(self.freq[p] + (scaled >> ki), arith.PHASE_BITS)
                correction = scaled >> kp
            else:
                freq = self.freq[p]
                correction = 0
            self.base[p] = base
            self.freq[p] = freq
            self.correction[p] = correction
            for k in range(SLICES):
                phases[p, k] = (base + k * freq) & arith.PHASE_MASK
        return phases

    def idle(self, cycles=IDLE_DRAIN):
        for _ in range(cycles):
            self.step(False, False, None)

    # register ring, applied with the pipeline drained
    def write(self, hop, address, data):
        data &= 0xFFFFFFFF
        if hop == 0:
            self._write_top(address, data)
        elif hop in HOP_SLICE:
            self._write_slice(HOP_SLICE[hop], address, data)

    def read(self, hop, address):
        if hop == 0:
            return self._read_top(address) & 0xFFFFFFFF
        if hop in HOP_SLICE:
            return self._read_slice(HOP_SLICE[hop], address) & 0xFFFFFFFF
        raise ValueError("no stop answers hop %d" % hop)

    def _write_top(self, address, data):
        if address < ADDR_PILOT_Y:
            self.pilot_memory[0][address] = data
        elif address < ADDR_TAP:
            self.pilot_memory[1][address - ADDR_PILOT_Y] = data
        elif address < ADDR_CTRL:
            b = address - ADDR_TAP
            if b < self.tap_count:
                value = arith.to_signed(data & 0xFF, 8)
                self.accumulator.reshape(-1)[b] = value << arith.TAP_SHIFT
        elif address == ADDR_CTRL:
            mu = max(arith.to_signed(data >> 4, arith.MU_BITS), arith.MU_MIN)
            self.ctrl = (data & CTRL_MASK & ~0xF0) | ((mu & 15) << 4)
            if not (self.cr_enable and self.detect_enable):
                self.detector.clear()
                self.detector.exchange_windows = 0
        elif address == ADDR_PILOT:
            self.period = min(max(data & 0x7F, 8), 64)
        elif address == ADDR_CRGAIN:
            self.crgain = data & CRGAIN_MASK

    def _read_top(self, address):
        if address < ADDR_PILOT_Y:
            return self.pilot_memory[0][address]
        if address < ADDR_TAP:
            return self.pilot_memory[1][address - ADDR_PILOT_Y]
        if address < ADDR_CTRL:
            b = address - ADDR_TAP
            if b >= self.tap_count:
                return 0
            accumulator = int(self.accumulator.reshape(-1)[b])
            tap = int(arith.tap_value(accumulator))
            return (((accumulator >> 7) & 0xFFFFF) << 8) | (tap & 0xFF)
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_PILOT:
            return self.period
        if address == ADDR_CRGAIN:
            return self.crgain
        if address == ADDR_STATUS:
            return (self.pilot_count << 16) | (self.exchanged() << 1) | int(self.frame_seen)
        if address == ADDR_FREQ_X:
            return self.freq[0]
        if address == ADDR_FREQ_Y:
            return self.freq[1]
        return 0

    def _write_slice(self, k, address, data):
        if address == ADDR_R2_CMA:
            self.r2_cma[k] = data & 0xFFFF
        elif address == ADDR_R_MMA:
            self.r_mma[k] = data & 0xFFFF
        elif address == ADDR_ERR_SHIFT:
            self.err_shift[k] = data & 0xFFFF

    def _read_slice(self, k, address):
        if address == ADDR_R2_CMA:
            return self.r2_cma[k]
        if address == ADDR_R_MMA:
            return self.r_mma[k]
        if address == ADDR_ERR_SHIFT:
            return self.err_shift[k]
        if address == ADDR_SYM_COUNT:
            return self.sym_count[k]
        return 0
