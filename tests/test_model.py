import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import arith, channel  # noqa: E402
from model import equalizer as eqm  # noqa: E402
from model.session import Session, expect_word, stim_word  # noqa: E402


# formats and rounding
def test_saturation_and_rounding():
    assert arith.sat(200, 8) == 127
    assert arith.sat(-200, 8) == -128
    assert arith.sat(-45, 6) == -32
    assert arith.rnd(48, 5) == 2
    assert arith.rnd(-48, 5) == -1
    assert arith.rnd(-49, 5) == -2
    assert arith.rnd(7, 0) == 7


def test_cos_sin_table():
    assert (arith.COS_TABLE[0], arith.SIN_TABLE[0]) == (255, 0)
    assert (arith.COS_TABLE[32], arith.SIN_TABLE[32]) == (180, 180)
    assert (arith.COS_TABLE[64], arith.SIN_TABLE[64]) == (0, 255)
    assert (arith.COS_TABLE[128], arith.SIN_TABLE[128]) == (-255, 0)
    assert arith.table_index((1 << 19) - 1) == 0
    assert arith.table_index(1 << 19) == 1
    assert arith.table_index((1 << 28) - 1) == 0


# FIR
def test_fir_spike_and_rounding():
    taps = np.zeros((4, 4, 9), dtype=np.int64)
    for i in range(4):
        taps[i, i, 4] = 64
    window = np.zeros((4, 9), dtype=np.int64)
    window[:, 4] = [5, -5, 28, -32]
    assert list(arith.fir(taps, window)) == [10, -10, 56, -64]

    taps[0, 1, 0] = 3
    window[1, 0] = 16
    assert arith.fir(taps, window)[0] == 12


def test_fir_saturates():
    taps = np.full((4, 4, 9), 127, dtype=np.int64)
    window = np.full((4, 9), 31, dtype=np.int64)
    assert list(arith.fir(taps, window)) == [127] * 4
    assert list(arith.fir(taps, -window - 1)) == [-128] * 4


# derotation and errors
def test_derotation_at_45_degrees():
    z_i, z_q = arith.derotate(100, 0, 180, 180)
    assert (z_i, z_q) == (70, -70)
    assert arith.derotate(127, 127, 180, -180) == (0, 127)


def test_cma_error_and_scaling():
    e_i, e_q = arith.raw_error(40, 24, arith.MODE_CMA, 3712, 0)
    assert (e_i, e_q) == (61440, 36864)
    assert arith.scale_error(e_i, 11) == 30
    assert arith.scale_error(e_q, 11) == 18
    assert arith.scale_error(e_i, 4) == 127


def test_rde_rings():
    assert arith.raw_error(40, 24, arith.MODE_RDE, 0, 0) == (0, 0)
    assert int(arith.rde_radius(np.int64(2688))) == 3200
    assert int(arith.rde_radius(np.int64(2687))) == 2176
    assert int(arith.rde_radius(np.int64(0))) == 128
    assert int(arith.rde_radius(np.int64(32768))) == 6272


def test_mma_and_dd_errors():
    assert arith.raw_error(40, -24, arith.MODE_MMA, 0, 2368) == (30720, -43008)
    e_i, e_q = arith.raw_error(np.int64(-9), np.int64(100), arith.MODE_DD, 0, 0)
    assert (e_i, e_q) == (1, -44)
    assert arith.raw_error(np.int64(0), np.int64(-1), arith.MODE_DD, 0, 0) == (8, -7)
    assert arith.raw_error(np.int64(-128), np.int64(127), arith.MODE_DD, 0, 0) == (72, -71)


def test_backrotation_saturates_after_rotation():
    assert arith.backrotate(-32, -32, 180, 180) == (0, -32)
    assert arith.backrotate(127, -128, 180, 180) == (31, -1)
    assert arith.backrotate(20, -7, 255, 0) == (20, -7)


# gradient and accumulation
def test_partial_gradient_rounding():
    ey = np.array([-32, 31, 1, 2, -2, -3], dtype=np.int64)
    x4 = np.array([[-8], [-8], [1], [1], [1], [1]], dtype=np.int64)
    pg = [int(arith.partial_gradient(ey[n:n + 1], x4[n:n + 1])[0, 0, 0]) for n in range(6)]
    assert pg == [64, -62, 0, 1, 0, -1]


def test_accumulator_and_tap_clamp():
    one = 64 << 19
    assert arith.accumulate(one, 256, 0) == one + 32768
    assert arith.accumulate(one, -3, 7) == one - 3
    assert arith.accumulate((1 << 26) - 100, 256, 0) == (1 << 26) - 1
    assert arith.accumulate(-(1 << 26) + 5, -256, 0) == -(1 << 26)
    assert arith.accumulate(one, 256, -4) == one + (1 << 19)
    assert arith.accumulate(one, -248, -4) == one - 248 * 2048
    assert arith.tap_value(one + (1 << 18)) == 65
    assert arith.tap_value(one + (1 << 18) - 1) == 64
    assert arith.tap_value((1 << 26) - 1) == 127
    assert arith.tap_value(127 * (1 << 19) + (1 << 18)) == 127
    assert arith.tap_value(-(1 << 26)) == -128


def test_largest_update_moves_a_tap_by_one_step():
    # The far half's mirrors follow a tap by -1, 0 or +1 per cycle, so no update may move it further.
    pg = arith.partial_gradient(np.arange(-32, 32)[:, None], np.arange(-8, 8)[None, :, None])
    merged = np.array([4 * int(pg.min()), 4 * int(pg.max())])
    rng = np.random.default_rng(3)
    edges = np.arange(-128, 128)[:, None] * (1 << 19) + (1 << 18) + np.arange(-3, 3)[None, :]
    accumulators = np.concatenate([edges.reshape(-1), rng.integers(-(1 << 26), 1 << 26, 4000)])
    accumulators = np.clip(accumulators, -(1 << 26), (1 << 26) - 1)
    before = arith.tap_value(accumulators)
    for mu in range(arith.MU_MIN, arith.MU_MAX + 1):
        for update in merged:
            after = arith.tap_value(arith.accumulate(accumulators, update, mu))
            assert np.abs(after - before).max() <= 1


def test_phase_detector_and_pilot_lanes():
    assert arith.phase_error(40, 8, 5, 5) == -160
    assert arith.phase_error(-128, 127, -8, 7) == 127 * -8 + 128 * 7
    word = 0xB3 << 16
    assert arith.pilot_lane(word, 2) == (3, -5)
    assert arith.pilot_lane(word, 0) == (0, 0)


# cycle timing
def clean_cycles(count, seed=5, **settings):
    parameters = dict(rotation=0.0, retardance=0.0, tx_skew=(0, 0), tx_gain=(0, 0), tx_quadrature=(0, 0),
                      rx_skew=(0, 0), rx_gain=(0, 0), rx_quadrature=(0, 0), linewidth=0.0, frequency=0.0,
                      phase=0.0, echo=0.0, snr_db=40.0)
    parameters.update(settings)
    link = channel.Link(**parameters)
    rng = np.random.default_rng(seed)
    tx_x, tx_y, _, sof = channel.transmit(rng, count, link, None)
    return channel.cycles_of(channel.receive(rng, tx_x, tx_y, link)), tx_x, tx_y


def test_tap_update_visible_after_loop_slots():
    cycles, _, _ = clean_cycles(60, gain=1.2)
    model = eqm.Equalizer(loop=20)
    model.write(0, eqm.ADDR_CTRL, eqm.ctrl_word(arith.MODE_DD, 1, 0, 0))
    changes = []
    for n in range(60):
        before = model.accumulator.copy()
        model.step(True, False, cycles[n])
        if not np.array_equal(before, model.accumulator):
            changes.append(n)
    assert changes[0] == 21


def test_first_window_is_invalid_and_outputs_follow_inputs():
    cycles, tx_x, _ = clean_cycles(6)
    model = eqm.Equalizer()
    model.write(0, eqm.ADDR_CTRL, eqm.ctrl_word(0, 0, 0, 0))
    results = [model.step(True, n == 1, cycles[n]) for n in range(6)]
    assert results[0] is None
    assert [r.sof for r in results[1:]] == [0, 1, 0, 0, 0]
    z = results[1].z
    assert [z[k][0] for k in range(4)] == [int(8 * tx_x[k].real) for k in range(4)]


def test_window_alignment_is_the_same_for_every_tap_count():
    cycles, _, _ = clean_cycles(40)
    outputs = {}
    for taps in range(5, 10):
        model = eqm.Equalizer(taps=taps)
        model.write(0, eqm.ADDR_CTRL, eqm.ctrl_word(0, 0, 0, 0))
        outputs[taps] = [model.step(True, n == 3, cycles[n]) for n in range(40)]
    for taps in range(5, 9):
        for a, b in zip(outputs[taps], outputs[9]):
            assert (a is None) == (b is None)
            if a is not None:
                assert a.sof == b.sof
                assert np.array_equal(a.z, b.z)


def test_pilot_changes_frequency_then_base():
    cycles, _, _ = clean_cycles(40, phase=0.5)
    model = eqm.Equalizer()
    model.trace = []
    model.write(0, eqm.ADDR_PILOT_X, 0x55)
    model.write(0, eqm.ADDR_PILOT_Y, 0x55)
    model.write(0, eqm.ADDR_PILOT, 64)
    model.write(0, eqm.ADDR_CRGAIN, eqm.crgain_word(0, 4))
    model.write(0, eqm.ADDR_CTRL, eqm.ctrl_word(0, 0, 0, 1))
    for n in range(40):
        model.step(True, n == 2, cycles[n])
    phases = {entry["cycle"]: entry["phase"] for entry in model.trace}
    pilot = [entry["cycle"] for entry in model.trace if entry["pilots"][0] == 0][0]
    assert np.all(phases[pilot + 7] == 0)
    assert phases[pilot + 8][0][0] == 0
    assert phases[pilot + 8][0][1] != 0
    assert phases[pilot + 9][0][0] != 0
    assert model.read(0, eqm.ADDR_STATUS) == (2 << 16) | 1


def test_result_does_not_depend_on_idle_length():
    cycles, _, _ = clean_cycles(300, gain=1.1, phase=0.3)
    traces = []
    for idle in (40, 57):
        model = eqm.Equalizer()
        model.write(0, eqm.ADDR_PILOT, 8)
        model.write(0, eqm.ADDR_CRGAIN, eqm.crgain_word(0, 6))
        model.write(0, eqm.ADDR_CTRL, eqm.ctrl_word(3, 1, 0, 1))
        out = []
        for n in range(300):
            if n == 150:
                model.idle(idle)
                model.write(eqm.SLICE_HOP[2], eqm.ADDR_ERR_SHIFT, 0x0AB1)
                model.idle(idle)
            result = model.step(True, n % 64 == 0, cycles[n])
            if result is not None:
                out.append(result.z.copy())
        traces.append((np.array(out), model.read(0, eqm.ADDR_FREQ_X), model.flat_taps()))
    assert np.array_equal(traces[0][0], traces[1][0])
    assert traces[0][1:] == traces[1][1:]


# registers
def test_register_maps():
    model = eqm.Equalizer()
    assert model.read(0, eqm.ADDR_CTRL) == 0x304
    assert model.read(0, eqm.ADDR_CRGAIN) == 0x0A01
    model.write(0, eqm.ADDR_PILOT, 3)
    assert model.read(0, eqm.ADDR_PILOT) == 8
    model.write(0, eqm.ADDR_PILOT, 100)
    assert model.read(0, eqm.ADDR_PILOT) == 64
    model.write(0, eqm.ADDR_CTRL, 0xFFFFFFFF)
    assert model.read(0, eqm.ADDR_CTRL) == 0x3F7
    assert model.mu == -1
    model.write(0, eqm.ADDR_CTRL, 0x80)
    assert model.read(0, eqm.ADDR_CTRL) == 0xC0
    model.write(0, eqm.ADDR_CTRL, 0xB0)
    assert model.mu == -4
    model.write(0, eqm.ADDR_CTRL, 0x70)
    assert model.mu == 7
    model.write(0, eqm.ADDR_TAP + 5, 0x1F0)
    assert model.read(0, eqm.ADDR_TAP + 5) == ((-16 << 12) & 0xFFFFF) << 8 | 0xF0
    assert model.read(0, eqm.ADDR_TAP + 4) == (64 << 12) << 8 | 64
    assert model.read(0, eqm.ADDR_TAP + 144) == 0
    model.write(eqm.SLICE_HOP[3], eqm.ADDR_R2_CMA, 0x12345)
    assert model.read(eqm.SLICE_HOP[3], eqm.ADDR_R2_CMA) == 0x2345
    assert model.read(eqm.SLICE_HOP[0], eqm.ADDR_R2_CMA) == 3015
    assert model.read(eqm.SLICE_HOP[1], 0x3FF) == 0


def test_core_reset_keeps_pilot_memory():
    model = eqm.Equalizer()
    model.write(0, eqm.ADDR_PILOT_Y + 7, 0xDEADBEEF)
    model.write(0, eqm.ADDR_CTRL, 0)
    model.core_reset()
    assert model.read(0, eqm.ADDR_PILOT_Y + 7) == 0xDEADBEEF
    assert model.read(0, eqm.ADDR_CTRL) == 0x304


# carrier loop gain and exchange detector
def test_carrier_gain_shift_fits_the_phase_word():
    largest = arith.phase_error(127, -128, -8, -8)
    assert largest == 2040
    assert arith.phase_error(-128, 127, -8, -8) == -2040
    assert largest << arith.PE_SHIFT < 1 << (arith.PHASE_BITS - 1)
    assert -largest << arith.PE_SHIFT >= -(1 << (arith.PHASE_BITS - 1))
    assert eqm.carrier_gains(8) == (2, 10)
    assert eqm.carrier_gains(10) == (2, 10)
    assert eqm.carrier_gains(32) == (1, 10)
    assert eqm.carrier_gains(64) == (0, 9)


def test_exchange_magnitude():
    assert eqm.magnitude(100, -40) == 120
    assert eqm.magnitude(-41, 100) == 120
    assert eqm.magnitude(0, 0) == 0


def feed_windows(detector, lanes, pilots, count, first_slot=0, spacing=4):
    """Feed count pilots with fixed lanes; pilots is a list of (pilot_x, pilot_y)."""
    slot = first_slot
    used = []
    for n in range(count):
        pilot_x, pilot_y = pilots[n % len(pilots)]
        z = lanes(pilot_x, pilot_y)
        used.append(detector.pilot(slot, z, pilot_x, pilot_y, True))
        slot += spacing
    return slot, used


# Y pilot times the conjugate X pilot is +50, -50, -50, +50, so each lane's correlation with the other
# lane's pilots cancels over four pilots.
PILOT_PAIRS = [((5, 5), (5, 5)), ((5, 5), (-5, -5)), ((-5, 5), (5, -5)), ((5, -5), (5, -5))]


def test_exchange_declared_after_three_windows():
    detector = eqm.ExchangeDetector()

    # X lane carries the Y pilots and the reverse, at eight times the pilot level
    def exchanged(pilot_x, pilot_y):
        return [8 * pilot_y[0], 8 * pilot_y[1], 8 * pilot_x[0], 8 * pilot_x[1]]

    pilots = eqm.DETECT_PILOTS * eqm.DETECT_WINDOWS
    slot, used = feed_windows(detector, exchanged, PILOT_PAIRS, pilots - 1)
    assert detector.toggles == []
    slot, used = feed_windows(detector, exchanged, PILOT_PAIRS, 1, slot)
    last = slot - 4
    assert detector.toggles == [last + eqm.DECISION_EDGE]
    assert detector.exchanged_at(last + eqm.DECISION_EDGE) == 0
    assert detector.exchanged_at(last + eqm.DECISION_EDGE + 1) == 1

    # a pilot still in the pipeline at the toggle keeps the old sequences and is dropped, and the next
    # one starts the new window with the sequences exchanged
    pilot_x, pilot_y = PILOT_PAIRS[0]
    assert detector.pilot(last + 4, exchanged(pilot_x, pilot_y), pilot_x, pilot_y, True) == (pilot_x, pilot_y)
    assert detector.count == 0
    assert detector.pilot(last + 7, exchanged(pilot_x, pilot_y), pilot_x, pilot_y, True) == (pilot_y, pilot_x)
    assert detector.count == 1


def test_no_exchange_on_straight_lanes_or_a_short_run():
    def straight(pilot_x, pilot_y):
        return [8 * pilot_x[0], 8 * pilot_x[1], 8 * pilot_y[0], 8 * pilot_y[1]]

    def exchanged(pilot_x, pilot_y):
        return [8 * pilot_y[0], 8 * pilot_y[1], 8 * pilot_x[0], 8 * pilot_x[1]]

    detector = eqm.ExchangeDetector()
    feed_windows(detector, straight, PILOT_PAIRS, 10 * eqm.DETECT_PILOTS)
    assert detector.toggles == []

    # two exchanged windows, then a straight one, then two exchanged again: the count restarts
    detector = eqm.ExchangeDetector()
    slot, _ = feed_windows(detector, exchanged, PILOT_PAIRS, 2 * eqm.DETECT_PILOTS)
    slot, _ = feed_windows(detector, straight, PILOT_PAIRS, eqm.DETECT_PILOTS, slot)
    feed_windows(detector, exchanged, PILOT_PAIRS, 2 * eqm.DETECT_PILOTS, slot)
    assert detector.toggles == []


def test_exchange_needs_a_margin_of_one_half():
    # own correlation 2/5 of the pilot energy, other 3/5: a ratio of 1.5 is not enough
    def mixed(pilot_x, pilot_y):
        return [int(16 * pilot_y[0] / 5 * 3 / 2 + 16 * pilot_x[0] / 5),
                int(16 * pilot_y[1] / 5 * 3 / 2 + 16 * pilot_x[1] / 5),
                int(16 * pilot_x[0] / 5 * 3 / 2 + 16 * pilot_y[0] / 5),
                int(16 * pilot_x[1] / 5 * 3 / 2 + 16 * pilot_y[1] / 5)]

    detector = eqm.ExchangeDetector()
    detector.log = []
    feed_windows(detector, mixed, PILOT_PAIRS, 4 * eqm.DETECT_PILOTS)
    assert detector.toggles == []
    assert all(other <= own + (own >> 1) for _, own, other in detector.log)


def test_exchange_swaps_symbol_ports_and_status():
    cycles, tx_x, tx_y = clean_cycles(200, exchange=True)
    model = eqm.Equalizer()
    model.write(0, eqm.ADDR_CTRL, eqm.ctrl_word(0, 0, 0, 1))
    model.detector.toggles = [100]
    out = [model.step(True, False, cycles[n]) for n in range(200)]
    assert model.read(0, eqm.ADDR_STATUS) & 2 == 2
    # slot 94 leaves before the toggle and slot 95 after it, exchanged back
    assert [out[94].z[k][0] for k in range(4)] == [int(8 * tx_y[4 * 93 + k].real) for k in range(4)]
    assert [out[95].z[k][0] for k in range(4)] == [int(8 * tx_x[4 * 94 + k].real) for k in range(4)]
    model.write(0, eqm.ADDR_CTRL, eqm.ctrl_word(0, 0, 0, 1, detect=0))
    assert model.read(0, eqm.ADDR_CTRL) == 0x100
    assert model.read(0, eqm.ADDR_STATUS) & 2 == 2


# case format
def test_hex_words():
    streams = [[0] * 8 for _ in range(4)]
    streams[0][0] = -1
    streams[3][7] = 1
    assert stim_word(1, 1, streams) == (3 << 192) | (1 << 186) | 0x3F
    z = np.zeros((4, 4), dtype=np.int64)
    z[1][2] = -2
    assert expect_word(1, z) == (1 << 128) | (0xFE << 72)


def test_session_records_ring_writes_by_input_index():
    cycles, _, _ = clean_cycles(10)
    session = Session()
    session.cycle(True, False, cycles[0])
    session.write(eqm.SLICE_HOP[1], eqm.ADDR_R_MMA, 2053)
    assert session.ring == [(1 << 48) | (1 << 42) | (1 << 32) | 2053]


if __name__ == "__main__":
    sys.exit(pytest.main([__file__]))
