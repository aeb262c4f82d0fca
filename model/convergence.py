"""Runs the acquisition case, the polarization runs and the phase noise runs, and writes runs/model_convergence.rst."""

import argparse
import math
import os
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import channel
from . import equalizer as eqm
from .arith import decide
from .gen_cases import (ACQUISITION_CYCLES, ACQUISITION_SCHEDULE, EARLIER_POLARIZATION_CYCLES,
                        EARLIER_POLARIZATION_SCHEDULE, EARLIER_SCHEDULE,
                        MODE_NAMES, POLARIZATION_CYCLES, POLARIZATION_SCHEDULE, acquisition, polarization_run,
                        schedule_text)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK = 250

# DD part of every run, and the symbols per phase block within it
DD_FIRST = 3000
PHASE_BLOCK = 8

# Wiener phase noise of 100 kHz combined linewidth at 5.9 GBd, in rad^2 per symbol
LINEWIDTH_100K = 2 * math.pi * 100e3 / 5.9e9


def collect(session, tx_x, tx_y, first, last):
    z_x, z_y, sent_x, sent_y, modes = [], [], [], [], set()
    for symbol_cycle, mode, result in session.outputs:
        if first <= symbol_cycle < last:
            modes.add(mode)
            for k in range(4):
                n = 4 * symbol_cycle + k
                z_x.append(result.z[k][0] + 1j * result.z[k][1])
                z_y.append(result.z[k][2] + 1j * result.z[k][3])
                sent_x.append(8 * tx_x[n])
                sent_y.append(8 * tx_y[n])
    return tuple(map(np.array, (z_x, z_y, sent_x, sent_y))), modes


def aligned_mse(z, sent):
    rotation = np.angle(np.mean(z * np.conj(sent)))
    return np.mean(np.abs(z * np.exp(-1j * rotation) - sent) ** 2)


def block_figures(session, tx_x, tx_y, first, last):
    """MSE against the sent symbols, phase error per polarization, and MSE after exchanging X and Y."""
    (z_x, z_y, sent_x, sent_y), modes = collect(session, tx_x, tx_y, first, last)
    mse = (np.mean(np.abs(z_x - sent_x) ** 2) + np.mean(np.abs(z_y - sent_y) ** 2)) / 2
    phase = [math.degrees(np.angle(np.mean(z * np.conj(s)))) for z, s in ((z_x, sent_x), (z_y, sent_y))]
    exchanged = (aligned_mse(z_x, sent_y) + aligned_mse(z_y, sent_x)) / 2
    mode = "/".join(MODE_NAMES[m] for m in sorted(modes))
    return mode, mse, phase, exchanged


def symbol_errors(z, sent):
    wrong = (decide(np.round(z.real).astype(np.int64)) != sent.real) | (decide(np.round(z.imag).astype(np.int64)) != sent.imag)
    return float(np.mean(wrong))


def phase_track(z, sent):
    """Unwrapped phase error of each block of PHASE_BLOCK symbols, in radians."""
    count = len(z) // PHASE_BLOCK
    blocks = (z[:count * PHASE_BLOCK] * np.conj(sent[:count * PHASE_BLOCK])).reshape(count, PHASE_BLOCK)
    return np.unwrap(np.angle(blocks.sum(axis=1)))


def slips(track):
    turns = np.floor((track + math.pi) / (2 * math.pi))
    return int(np.count_nonzero(np.diff(turns)))


def dd_figures(session, tx_x, tx_y, first=DD_FIRST, last=ACQUISITION_CYCLES):
    """Figures of the DD part: which port carries the sent X, MSE, symbol error rate, phase and slips."""
    (z_x, z_y, sent_x, sent_y), _ = collect(session, tx_x, tx_y, first, last)
    straight = (aligned_mse(z_x, sent_x) + aligned_mse(z_y, sent_y)) / 2
    crossed = (aligned_mse(z_x, sent_y) + aligned_mse(z_y, sent_x)) / 2
    if crossed < straight:
        z_x, z_y = z_y, z_x
    mse = (np.mean(np.abs(z_x - sent_x) ** 2) + np.mean(np.abs(z_y - sent_y) ** 2)) / 2
    ser = (symbol_errors(z_x, sent_x) + symbol_errors(z_y, sent_y)) / 2
    tracks = [phase_track(z_x, sent_x), phase_track(z_y, sent_y)]
    return {
        "port": "Y" if crossed < straight else "X",
        "mse": mse,
        "ser": ser,
        "phase": [math.degrees(float(t.mean())) for t in tracks],
        "rms": max(math.degrees(float(np.sqrt(np.mean(t ** 2)))) for t in tracks),
        "slips": sum(slips(t) for t in tracks),
        "freq": (session.model.freq[0], session.model.freq[1]),
        "exchanged": session.model.exchanged(),
    }


def table(session, tx_x, tx_y, cycles, with_exchange):
    power = 64 * np.mean(np.abs(tx_x) ** 2)
    header = ["Input cycles", "Mode", "MSE", "SNR (dB)", "Phase X (deg)", "Phase Y (deg)"]
    if with_exchange:
        header.append("MSE, X and Y exchanged")
    rows = []
    for first in range(0, cycles - 1, BLOCK):
        last = min(first + BLOCK, cycles - 1)
        mode, mse, phase, exchanged = block_figures(session, tx_x, tx_y, first, last)
        row = ["%d-%d" % (first, last - 1), mode, "%.1f" % mse, "%.1f" % (10 * math.log10(power / mse)),
               "%+.1f" % phase[0], "%+.1f" % phase[1]]
        if with_exchange:
            row.append("%.1f" % exchanged)
        rows.append(row)
    return grid(header, rows)


def grid(header, rows):
    widths = [max(len(header[c]), *(len(r[c]) for r in rows)) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines)


# runs of the record: name, link settings, pilot period, earlier design
POLARIZATION = (
    ("0 degrees", dict(rotation=0.0), 32),
    ("30 degrees", dict(rotation=math.radians(30)), 32),
    ("60 degrees", dict(rotation=math.radians(60)), 32),
    ("90 degrees", dict(rotation=math.radians(90)), 32),
    ("exchange", dict(rotation=0.0, exchange=True), 32),
)
PHASE_NOISE = tuple(("100 kHz, P %d" % period, dict(linewidth=LINEWIDTH_100K), period) for period in (8, 16, 32, 64))
REFERENCE = tuple(("reference, P %d" % period, dict(), period) for period in (8, 16, 32, 64))

# the polarization cases, with their seeds, over their last CASE_TAIL input cycles
POLARIZATION_CASES = (
    ("rotation0", dict(rotation=0.0), 121),
    ("rotation30", dict(rotation=math.radians(30)), 131),
    ("rotation60", dict(rotation=math.radians(60)), 141),
    ("rotation90", dict(rotation=math.radians(90)), 151),
    ("exchange", dict(rotation=0.0, exchange=True), 161),
)
CASE_TAIL = 300


def both(runs):
    return tuple(run + (earlier,) for run in runs for earlier in (True, False))


def simulate(run):
    name, settings, period, earlier = run
    link = channel.Link(**settings)
    session, _, (tx_x, tx_y) = acquisition(link, period=period, earlier=earlier)
    return name, earlier, dd_figures(session, tx_x, tx_y)


def simulate_case(run):
    name, settings, seed, earlier = run
    session, (tx_x, tx_y) = polarization_run(settings, seed, earlier)
    total = EARLIER_POLARIZATION_CYCLES if earlier else POLARIZATION_CYCLES
    return name, earlier, dd_figures(session, tx_x, tx_y, total - CASE_TAIL, total)


def summary(results):
    header = ["Run", "Design", "Sent X on", "E", "MSE", "SER", "Phase X (deg)", "Phase Y (deg)",
              "RMS phase (deg)", "Slips", "FREQ_X", "FREQ_Y"]
    rows = []
    for name, earlier, figures in results:
        rows.append([name, "earlier" if earlier else "present", figures["port"], "%d" % figures["exchanged"],
                     "%.1f" % figures["mse"], "%.4f" % figures["ser"], "%+.1f" % figures["phase"][0],
                     "%+.1f" % figures["phase"][1], "%.1f" % figures["rms"], "%d" % figures["slips"],
                     "%d" % figures["freq"][0], "%d" % figures["freq"][1]])
    return grid(header, rows)


def render(normal, link, freq, polarization, phase_noise, cases):
    r2_cma, r_mma = channel.recommended_radii(link.shaping)
    kp, ki = eqm.carrier_gains(32)
    return f""".. Generated by python3 -m model.convergence, do not edit.

Model convergence
=================

This record was made by ``python3 -m model.convergence`` from the repository root. It runs the bit-exact
model with ``TAPS`` = 9 and a loop latency of 20 cycles on the link of the acquisition case, which is the
same run that the acquisition case holds. The link carries PS-64QAM (Maxwell-Boltzmann factor {link.shaping}
on the levels) with a polarization rotation of {math.degrees(link.rotation):.1f} degrees and a retardance of
{math.degrees(link.retardance):.1f} degrees, transmitter and receiver IQ skew and imbalance, a one-symbol echo
of {link.echo}, a frequency offset of {link.frequency:g} cycles per symbol, phase noise of
{link.linewidth:g} rad^2 per symbol and a signal-to-noise ratio of {link.snr_db:g} dB ahead of the 6-bit
quantizer.

The cases write R2_CMA = {r2_cma} and R_MMA = {r_mma} (the radii of this shaping), CRGAIN with the setting
of the pilot period (KP {kp} and KI {ki} at 32), and CTRL with exchange detection on. ERR_SHIFT keeps its
reset value. The run starts from the reset spikes and writes the mode and step through the ring as
follows: {schedule_text(ACQUISITION_SCHEDULE)}. Pilots fall every 32 symbols in frames of 1024 symbols.

Each row covers {BLOCK} input cycles (1,000 symbols per polarization). The MSE is taken against eight times
the sent levels, in squared z units, and the SNR relates it to the mean symbol power. The phase is the mean
angle between the output and the sent symbols.

{normal}

The pilots bring the carrier to within a few degrees in the first 250 cycles, and the phase then stays
within a few degrees. At the end of the run FREQ_X reads {freq[0]} and FREQ_Y {freq[1]}, where the link's
offset is {round(link.frequency * 2**28)}, so the frequency estimate wanders with the phase noise and the
proportional path takes up the difference. CMA at MU -4 moves a tap by up to one least significant bit per
cycle and pulls the taps towards the link quickly, but its misadjustment keeps the error high, so CMA goes
on at MU -2 and MMA follows at the same step. DD at MU -3 then takes the error down within 500 cycles, and
DD at MU -1 holds it near the noise floor of this link.

Figures of the DD part
----------------------

The runs below use the same settings and seeds as the acquisition run and change one property of the link.
Each runs with the schedule above ("present") and with the earlier one ("earlier"), which is the same
but for the step: {schedule_text(EARLIER_SCHEDULE)}. MU 0 was the largest step of the earlier design, which
moved a tap by at most 1/16 of its least significant bit per cycle.

The figures are taken over the DD part, input cycles {DD_FIRST} to {ACQUISITION_CYCLES - 1}. "Sent X on" names
the symbol port whose output matches the sent X best after the best phase is removed, and E is STATUS bit 1
at the end of the run. The MSE and the symbol error rate (SER, the share of symbols whose decision differs
from the sent one, averaged over both polarizations) are taken against the sent symbols on that port. The
phase error of each polarization is measured over blocks of {PHASE_BLOCK} symbols and unwrapped. The table
gives its mean for each polarization and the larger of the two RMS values, and a slip is counted whenever
it crosses an odd multiple of 180 degrees.

Polarization state
^^^^^^^^^^^^^^^^^^

The link is rotated by 0, 30, 60 and 90 degrees, with the acquisition link's retardance, or its two
polarizations are exchanged without a rotation.

{polarization}

With the earlier step the equalizer had not separated the polarizations at 30 and 60 degrees within the
run. The shaped constellation gives CMA a weak separating error, and a tap that moves by at most 1/16 of its
least significant bit per cycle needed many thousands of cycles, so these runs stayed near an MSE of 370 with
most decisions wrong. With the larger step both runs separate the polarizations in CMA and MMA and reach
DD with the sent X on the X port and both loops locked. Their DD error is about twice that of the
unrotated link, whose own error falls by a third with the new schedule. At 60 degrees the exchange is
declared, since the lanes first hold more of the other polarization than of their own, and the equalizer
then separates them in that order. At 0 and 30 degrees no exchange is declared, and the 90 degree and
exchanged links keep the figures of the unrotated one.

Laser phase noise of 100 kHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The link carries Wiener phase noise of {LINEWIDTH_100K:.4g} rad^2 per symbol, which is a combined laser
linewidth of 100 kHz at 5.9 GBd, with the frequency offset of {link.frequency:g} cycles per symbol, at the
pilot periods 8, 16, 32 and 64, with the gain setting of each period from the specification's Loop gains
table. The reference runs are the acquisition link, with {link.linewidth:g} rad^2 per symbol, at each period
with the present schedule.

{phase_noise}

The larger steps do not disturb the carrier loops. The RMS phase error stays near 5 degrees at every period
with no slip, as with the earlier step, and DD reaches a lower error. The MSE and SER remain above the
reference runs of the same period, because the phase drifts by about 4 degrees RMS over the 36 symbols
between a pilot and the first symbol that its correction reaches, which no gain removes.

Polarization cases
------------------

The polarization cases run for {POLARIZATION_CYCLES} input cycles with pilots every 16 symbols, each with its
own seed, and write the mode and step as follows: {schedule_text(POLARIZATION_SCHEDULE)}. The earlier cases
ran for {EARLIER_POLARIZATION_CYCLES} input cycles at MU 0 ({schedule_text(EARLIER_POLARIZATION_SCHEDULE)}).
The figures are taken over the last {CASE_TAIL} input cycles of each case, which are DD in both.

{cases}

Within 1,500 cycles the unrotated, 90 degree and exchanged cases reach an MSE of 14 to 23, near that of the
acquisition run's DD part, but the 30 and 60 degree cases do not. Their equalizer is still separating the polarizations when DD starts,
and DD then removes the rest only slowly, so their error is three to five times that of the unrotated case
and a quarter to a half of their decisions are wrong. The 4,000-cycle runs above show the same links
separated. Shorter schedules that fit in 1,500 cycles, with CMA for 250 to 600 cycles and DD from input
cycle 700 to 1,100, left these two links at an MSE of 70 to 160 in the model.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "runs", "model_convergence.rst"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    link = channel.Link()
    session, _, (tx_x, tx_y) = acquisition(link)
    normal = table(session, tx_x, tx_y, ACQUISITION_CYCLES, False)
    freq = (session.model.freq[0], session.model.freq[1])

    with ProcessPoolExecutor(arguments.jobs) as pool:
        polarization = list(pool.map(simulate, both(POLARIZATION)))
        phase_noise = list(pool.map(simulate, both(PHASE_NOISE) + tuple(run + (False,) for run in REFERENCE)))
        cases = list(pool.map(simulate_case, both(POLARIZATION_CASES)))

    text = render(normal, link, freq, summary(polarization), summary(phase_noise), summary(cases))
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(normal)
    print(summary(polarization))
    print(summary(phase_noise))
    print(summary(cases))


if __name__ == "__main__":
    main()
