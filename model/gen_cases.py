"""Writes the testbench cases into tests/cases from fixed seeds."""

import argparse
import math
import os

import numpy as np

from . import channel
from . import equalizer as eqm
from .arith import MODE_CMA, MODE_DD, MODE_MMA, MODE_RDE

MODE_NAMES = {MODE_CMA: "CMA", MODE_RDE: "RDE", MODE_MMA: "MMA", MODE_DD: "DD"}
from .session import Session, recommended_setup

CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def link_block(seed, cycles, link, frames):
    rng = np.random.default_rng(seed)
    tx_x, tx_y, _, sof = channel.transmit(rng, cycles, link, frames)
    streams = channel.receive(rng, tx_x, tx_y, link)
    return channel.cycles_of(streams), sof, tx_x, tx_y


def pilot_frames(seed, period, length, first_cycle, levels=(5,)):
    rng = np.random.default_rng(seed)
    count = (length + period - 1) // period
    return channel.Frames(period=period, length=length, first_cycle=first_cycle,
                          pilots_x=channel.pilot_table(rng, count, levels),
                          pilots_y=channel.pilot_table(rng, count, levels))


# acquisition from the reset spikes, as (input cycle, mode, MU) of each CTRL write
# CMA starts with the largest step to pull the taps towards the polarization quickly, and every later mode
# takes a smaller one, so that the misadjustment of a large step does not stay in the DD error.
ACQUISITION_CYCLES = 4000
ACQUISITION_SCHEDULE = ((0, MODE_CMA, -4), (500, MODE_CMA, -2), (1500, MODE_MMA, -2), (2500, MODE_DD, -3),
                        (3000, MODE_DD, -1))

# The earlier design's largest step was MU 0, which it used in every mode.
EARLIER_SCHEDULE = ((0, MODE_CMA, 0), (1500, MODE_MMA, 0), (2500, MODE_DD, 0))


def run_schedule(session, schedule, cycles, sof, total, detect=1):
    for number, (start, mode, mu) in enumerate(schedule):
        if start:
            session.write_ctrl(mode, 1, mu, 1, detect)
        stop = schedule[number + 1][0] if number + 1 < len(schedule) else total
        session.run(cycles, sof, start, stop)


def schedule_text(schedule):
    steps = ["%s with MU %d" % (MODE_NAMES[schedule[0][1]], schedule[0][2])]
    for start, mode, mu in schedule[1:]:
        steps.append("%s with MU %d from input cycle %d" % (MODE_NAMES[mode], mu, start))
    return ", ".join(steps)


def acquisition(link=None, seed=11, taps=9, period=32, earlier=False):
    link = link or channel.Link()
    frames = pilot_frames(seed + 1, period, 1024, 3)
    cycles, sof, tx_x, tx_y = link_block(seed, ACQUISITION_CYCLES, link, frames)
    session = Session(taps=taps)
    schedule = EARLIER_SCHEDULE if earlier else ACQUISITION_SCHEDULE
    recommended_setup(session, link, frames, mode=MODE_CMA, mu=schedule[0][2])
    run_schedule(session, schedule, cycles, sof, ACQUISITION_CYCLES)
    kp, ki = eqm.carrier_gains(period)
    text = ("Acquisition from the reset spikes: %s,\n"
            "pilots every 32 symbols in 1024-symbol frames, carrier gains KP %d and KI %d."
            % (schedule_text(schedule), kp, ki))
    return session, text, (tx_x, tx_y)


# The carrier offset turns the phase 3.2 times over the run, so that every entry of the cosine table is used.
def case_workload():
    link = channel.Link(rotation=0.1, phase=-0.4, frequency=2e-4)
    warmup, _, _ = acquisition(link, seed=21)
    converged = warmup.model.flat_taps()

    frames = pilot_frames(23, 32, 1024, 0)
    cycles, sof, _, _ = link_block(22, 4000, link, frames)
    session = Session()
    reset_taps = session.model.flat_taps()
    for b, value in enumerate(converged):
        if value != reset_taps[b]:
            session.write(0, eqm.ADDR_TAP + b, value & 0xFF)
    recommended_setup(session, link, frames, mode=MODE_DD, mu=1)
    session.run(cycles, sof, 0, len(cycles))
    text = ("Sustained workload, a valid input every cycle, DD with step shift 1 from taps converged on the same\n"
            "link and written through the ring. A carrier offset of 2e-4 cycles per symbol turns the phase 3.2\n"
            "times over the run, and with the gains for period 32 the pilots lock it from F = 0 within the\n"
            "first 250 input cycles.")
    return session, text


def case_acquisition():
    session, text, _ = acquisition()
    return session, text


def case_gaps():
    link = channel.Link(rotation=0.08)
    rng = np.random.default_rng(31)
    total = 2500
    valid = np.zeros(total, dtype=bool)
    n = 0
    while n < total:
        burst = int(rng.integers(1, 40))
        valid[n:n + burst] = True
        n += burst + int(rng.integers(1, 8))
    frames = pilot_frames(32, 16, 512, 2)
    cycles, sof, _, _ = link_block(33, int(valid.sum()), link, frames)
    session = Session()
    recommended_setup(session, link, frames, mode=MODE_CMA, mu=0)
    source = 0
    for n in range(total):
        if n == 1200:
            session.write_ctrl(MODE_RDE, 1, 0, 1)
        if n == 1900:
            session.write_ctrl(MODE_DD, 1, 0, 1)
        if valid[n]:
            session.cycle(True, bool(sof[source]), cycles[source])
            source += 1
        else:
            noise = rng.integers(-32, 32, size=(4, 8))
            session.cycle(False, bool(rng.integers(0, 2)), noise)
    text = ("Random smp_valid gaps (bursts of 1 to 39 cycles, gaps of 1 to 7) with random data and sof on the\n"
            "invalid cycles; CMA, RDE from input cycle 1200 and DD from 1900; pilots every 16 symbols.")
    return session, text


def pilot_case(period, length, first_cycle, seed, cycles_count, taps):
    link = channel.Link(rotation=0.05, phase=0.9, frequency=-2e-5)
    frames = pilot_frames(seed, period, length, first_cycle, levels=(1, 3, 5, 7))
    cycles, sof, _, _ = link_block(seed + 1, cycles_count, link, frames)
    session = Session(taps=taps)
    recommended_setup(session, link, frames, mode=MODE_DD, mu=2)
    session.run(cycles, sof, 0, len(cycles))
    text = ("Pilot period %d, frames of %d symbols from input cycle %d, pilot levels from +-1 to +-7,\n"
            "TAPS %d, DD with step shift 2; the carrier starts far off and the pilots lock it."
            % (period, length, first_cycle, taps))
    return session, text


def case_pilot9():
    return pilot_case(9, 300, 5, 41, 1500, 9)


def case_pilot10():
    return pilot_case(10, 320, 2, 51, 1500, 9)


def case_pilot9_taps5():
    return pilot_case(9, 300, 5, 61, 1000, 5)


def case_pilot10_taps7():
    return pilot_case(10, 320, 2, 71, 1000, 7)


def case_fullscale_tap():
    link = channel.Link(phase=0.0, frequency=0.0, linewidth=0.0)
    cycles, sof, _, _ = link_block(81, 800, link, None)
    session = Session()
    main = session.model.main
    taps = session.model.taps
    session.write(0, eqm.ADDR_TAP + (0 * 4 + 0) * taps + main, 120)
    session.write(0, eqm.ADDR_TAP + (1 * 4 + 1) * taps + main, (-120) & 0xFF)
    session.write_slices(eqm.ADDR_R2_CMA, 0xFFFF)
    session.write_slices(eqm.ADDR_ERR_SHIFT, eqm.err_shift_word(4, 11, 10, 0))
    session.write_ctrl(MODE_CMA, 1, 0, 0)
    session.run(cycles, sof, 0, len(cycles))
    final = session.model.tap_array()
    if final[0, 0, main] != 127 or final[1, 1, main] != -128:
        raise RuntimeError("fullscale_tap did not reach the clamp")
    text = ("Main taps h(XI,XI) = 120 and h(XQ,XQ) = -120 written through the ring, then CMA with R2_CMA = 65535\n"
            "and shift 4 drives them outwards; they clamp at 127 and -128 while the accumulators saturate.")
    return session, text


ERROR45_STRONG_CYCLES = 300


def case_error45():
    link = channel.Link(rotation=0.05, retardance=0.0, phase=np.pi / 4, frequency=0.0, linewidth=0.0)
    frames = pilot_frames(91, 32, 1024, 1)
    cycles, sof, _, _ = link_block(92, 1500, link, frames)
    session = Session()
    recommended_setup(session, link, frames, mode=MODE_DD, adapt=0, mu=7)
    session.run(cycles, sof, 0, 800)
    session.write_slices(eqm.ADDR_ERR_SHIFT, eqm.err_shift_word(3, 11, 10, 0))
    session.write_ctrl(MODE_CMA, 1, 7, 1)
    session.run(cycles, sof, 800, 1200)
    session.write_ctrl(MODE_DD, 1, 7, 1)
    session.run(cycles, sof, 1200, 1500)

    # full-scale FIR outputs
    # With the main taps at 127 and the input 20% stronger, y reaches past 90 in both components, so the
    # derotation by 45 degrees saturates zQ on both sides. Step shift 7 keeps the taps where they are written.
    model = session.model
    for i in range(4):
        session.write(0, eqm.ADDR_TAP + (i * 4 + i) * model.taps + model.main, 127)
    strong = channel.Link(rotation=0.05, retardance=0.0, phase=np.pi / 4, frequency=0.0, linewidth=0.0, gain=1.2)
    cycles, sof, _, _ = link_block(93, ERROR45_STRONG_CYCLES, strong, frames)
    session.run(cycles, sof, 0, ERROR45_STRONG_CYCLES)
    text = ("Carrier 45 degrees off, locked by the pilots with adaptation off, then CMA with shift 3 (every\n"
            "error full scale) and DD, both with step shift 7, so the back-rotation saturates. The main taps are\n"
            "then written to 127 and the input level rises by 20% for 300 input cycles, which saturates the\n"
            "derotation in both directions.")
    return session, text


# The same level on every stream, under CMA with a radius far above the output, moves every tap steadily
# towards the sign of its output's main tap, so upwards from the reset spikes and downwards once the main
# taps are written to -64. Over 2400 cycles each tap crosses its range to the clamp or one step short of
# it. Every 60 cycles, 10 cycles of sparse random samples leave only a few products in each sum, so that
# each can be seen at the output without saturation.
SWEEP_LEVEL = 28
SWEEP_DRIVE_CYCLES = 2400
SWEEP_SPACING = 60
SWEEP_SPARSE_CYCLES = 10
SWEEP_SPARSE_DENSITY = 0.08


def tap_sweep(seed, main_tap):
    rng = np.random.default_rng(seed)
    session = Session()
    session.write_slices(eqm.ADDR_R2_CMA, 0xFFFF)
    session.write_slices(eqm.ADDR_ERR_SHIFT, eqm.err_shift_word(4, 11, 10, 0))
    if main_tap is not None:
        model = session.model
        for i in range(4):
            session.write(0, eqm.ADDR_TAP + (i * 4 + i) * model.taps + model.main, main_tap & 0xFF)
    session.write_ctrl(MODE_CMA, 1, 0, 0)
    drive = np.full((4, 8), SWEEP_LEVEL)
    for n in range(SWEEP_DRIVE_CYCLES):
        session.cycle(True, False, drive)
        if (n + 1) % SWEEP_SPACING == 0:
            for _ in range(SWEEP_SPARSE_CYCLES):
                present = rng.random((4, 8)) < SWEEP_SPARSE_DENSITY
                session.cycle(True, False, np.where(present, rng.integers(-32, 32, size=(4, 8)), 0))
    return session


def case_tap_sweep_up():
    session = tap_sweep(111, None)
    text = ("Every stream held at +28 under CMA with R2_CMA = 65535, shift 4 and step shift 0, from the reset\n"
            "spikes, so that every tap climbs to 126 or 127; every 60 cycles 10 cycles of sparse random samples (8%\n"
            "nonzero) show single products at the output.")
    return session, text


def case_tap_sweep_down():
    session = tap_sweep(112, -64)
    text = ("As tap_sweep_up with the four main taps written to -64 first, so that every tap falls to -128.")
    return session, text


# Polarization states from the reset spikes. Pilots every 16 symbols in 256-symbol frames keep the detector's
# windows short (64 input cycles) and the pilot memory writes few.
POLARIZATION_CYCLES = 1500
POLARIZATION_SCHEDULE = ((0, MODE_CMA, -4), (400, MODE_MMA, -3), (700, MODE_DD, -3), (1200, MODE_DD, -1))

# The earlier cases ran 800 input cycles at MU 0.
EARLIER_POLARIZATION_CYCLES = 800
EARLIER_POLARIZATION_SCHEDULE = ((0, MODE_CMA, 0), (300, MODE_MMA, 0), (500, MODE_DD, 0))


def polarization_run(settings, seed, earlier=False):
    link = channel.Link(**settings)
    total = EARLIER_POLARIZATION_CYCLES if earlier else POLARIZATION_CYCLES
    schedule = EARLIER_POLARIZATION_SCHEDULE if earlier else POLARIZATION_SCHEDULE
    frames = pilot_frames(seed + 1, 16, 256, 3)
    cycles, sof, tx_x, tx_y = link_block(seed, total, link, frames)
    session = Session()
    recommended_setup(session, link, frames, mode=MODE_CMA, mu=schedule[0][2])
    run_schedule(session, schedule, cycles, sof, total)
    return session, (tx_x, tx_y)


def polarization_case(settings, seed):
    return polarization_run(settings, seed)[0]


def polarization_text(state, outcome):
    return ("Acquisition from the reset spikes on the acquisition link %s: %s,\n"
            "pilots every 16 symbols in 256-symbol frames, gains for period 16.\n%s"
            % (state, schedule_text(POLARIZATION_SCHEDULE), outcome))


def case_rotation0():
    session = polarization_case(dict(rotation=0.0), 121)
    return session, polarization_text(
        "without polarization rotation", "No exchange may be declared: STATUS bit 1 reads 0 at the end.")


def case_rotation30():
    session = polarization_case(dict(rotation=math.radians(30)), 131)
    return session, polarization_text(
        "rotated by 30 degrees", "No exchange is declared. The equalizer does not separate the polarizations\n"
        "fully within the case.")


def case_rotation60():
    session = polarization_case(dict(rotation=math.radians(60)), 141)
    return session, polarization_text(
        "rotated by 60 degrees", "The exchange is declared near input cycle 200. The equalizer does not\n"
        "separate the polarizations fully within the case.")


def case_rotation90():
    session = polarization_case(dict(rotation=math.radians(90)), 151)
    return session, polarization_text(
        "rotated by 90 degrees", "The exchange is declared near input cycle 200, and both loops lock.")


def case_exchange():
    session = polarization_case(dict(rotation=0.0, exchange=True), 161)
    return session, polarization_text(
        "with X and Y exchanged", "The exchange is declared near input cycle 200, and both loops lock.")


# The exchanged link with frames of five detector windows, in which X and Y share the pilots of the third
# window. That window cannot count, so it restarts the count of three, and the exchange is declared only at
# the sixth window, the third of the next run of windows that count.
RESTART_WINDOWS = 5
RESTART_EQUAL_WINDOW = 2
RESTART_CYCLES = 1000


def case_exchange_restart():
    pilots = eqm.DETECT_PILOTS
    frames = pilot_frames(182, 16, 16 * pilots * RESTART_WINDOWS, 3)
    for q in range(pilots * RESTART_EQUAL_WINDOW, pilots * (RESTART_EQUAL_WINDOW + 1)):
        frames.pilots_y[q] = frames.pilots_x[q]
    link = channel.Link(rotation=0.0, exchange=True)
    cycles, sof, _, _ = link_block(181, RESTART_CYCLES, link, frames)
    session = Session()
    recommended_setup(session, link, frames, mode=MODE_CMA, mu=POLARIZATION_SCHEDULE[0][2])
    schedule = tuple(step for step in POLARIZATION_SCHEDULE if step[0] < RESTART_CYCLES)
    run_schedule(session, schedule, cycles, sof, RESTART_CYCLES)
    text = ("Acquisition from the reset spikes on the acquisition link with X and Y exchanged: %s,\n"
            "pilots every 16 symbols in 1,280-symbol frames of five detector windows, gains for period 16.\n"
            "X and Y share pilots 32 to 47 of every frame, so the third window does not count and restarts\n"
            "the count of three. The exchange is declared at the sixth window, near input cycle 400, and\n"
            "STATUS bit 1 reads 1 at the end." % schedule_text(schedule))
    return session, text


# Combined laser linewidth of 100 kHz at 5.9 GBd, as Wiener phase noise in rad^2 per symbol
LINEWIDTH_100K = 2 * math.pi * 100e3 / 5.9e9
LINEWIDTH_CYCLES = 1200


def case_linewidth():
    link = channel.Link(linewidth=LINEWIDTH_100K)
    frames = pilot_frames(172, 32, 1024, 3)
    cycles, sof, _, _ = link_block(171, LINEWIDTH_CYCLES, link, frames)
    session = Session()
    recommended_setup(session, link, frames, mode=MODE_CMA, mu=0, gains=False)
    schedule = ((0, MODE_CMA), (400, MODE_MMA), (700, MODE_DD))
    for number, (start, mode) in enumerate(schedule):
        if start:
            session.write_ctrl(mode, 1, 0, 1)
        stop = schedule[number + 1][0] if number + 1 < len(schedule) else LINEWIDTH_CYCLES
        session.run(cycles, sof, start, stop)
    text = ("Acquisition on the acquisition link with 100 kHz of combined laser linewidth (Wiener phase noise of\n"
            "1.065e-4 rad^2 per symbol): CMA, MMA from input cycle 400 and DD from 700, pilots every 32 symbols,\n"
            "carrier gains at their reset values (CRGAIN is not written).")
    return session, text


def case_reset_restart():
    link = channel.Link(phase=0.0, frequency=0.0, linewidth=0.0)
    cycles, sof, _, _ = link_block(101, 1000, link, None)
    session = Session()
    session.run(cycles, sof, 0, len(cycles))
    text = ("Default configuration from reset, no ring writes and no frame start, so the result does not\n"
            "depend on the pilot memory, which a core reset keeps.")
    return session, text


CASES = {
    "workload": case_workload,
    "acquisition": case_acquisition,
    "gaps": case_gaps,
    "pilot9": case_pilot9,
    "pilot10": case_pilot10,
    "pilot9_taps5": case_pilot9_taps5,
    "pilot10_taps7": case_pilot10_taps7,
    "fullscale_tap": case_fullscale_tap,
    "error45": case_error45,
    "tap_sweep_up": case_tap_sweep_up,
    "tap_sweep_down": case_tap_sweep_down,
    "reset_restart": case_reset_restart,
    "rotation0": case_rotation0,
    "rotation30": case_rotation30,
    "rotation60": case_rotation60,
    "rotation90": case_rotation90,
    "exchange": case_exchange,
    "exchange_restart": case_exchange_restart,
    "linewidth": case_linewidth,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--out", default=CASES_FOLDER)
    arguments = parser.parse_args()
    names = arguments.only or list(CASES)
    total = 0
    for name in names:
        session, text = CASES[name]()
        sizes = session.save(os.path.join(arguments.out, name), text)
        total += sizes["stim"]
        print("%-14s stim %5d  expect %5d  ring %3d" % (name, sizes["stim"], sizes["expect"], sizes["ring"]))
    print("total input cycles %d" % total)


if __name__ == "__main__":
    main()
