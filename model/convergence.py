"""Runs the acquisition case, the polarization runs and the phase noise runs, and writes runs/model_convergence.rst."""

import argparse
import math
import os
from concurrent.futures import ProcessPoolExecutor

import numpy as np

from . import channel
from . import equalizer as eqm
from .arith import MODE_CMA, MODE_DD, MODE_MMA, MODE_RDE, decide
from .gen_cases import ACQUISITION_CYCLES, EARLIER_GAINS, acquisition

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK = 250
MODE_NAMES = {MODE_CMA: "CMA", MODE_RDE: "RDE", MODE_MMA: "MMA", MODE_DD: "DD"}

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


def dd_figures(session, tx_x, tx_y):
    """Figures of the DD part: which port carries the sent X, MSE, symbol error rate, phase and slips."""
    (z_x, z_y, sent_x, sent_y), _ = collect(session, tx_x, tx_y, DD_FIRST, ACQUISITION_CYCLES)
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


def both(runs):
    return tuple(run + (earlier,) for run in runs for earlier in (True, False))


def simulate(run):
    name, settings, period, earlier = run
    link = channel.Link(**settings)
    session, _, (tx_x, tx_y) = acquisition(link, period=period, earlier=earlier)
    return name, earlier, dd_figures(session, tx_x, tx_y)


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


def render(normal, link, freq, polarization, phase_noise):
    r2_cma, r_mma = channel.recommended_radii(link.shaping)
    kp, ki = eqm.carrier_gains(32)
    earlier_kp, earlier_ki = EARLIER_GAINS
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
of the pilot period (KP {kp} and KI {ki} at 32), and CTRL with step shift 0 and exchange detection on.
ERR_SHIFT keeps its reset value. The run starts from the reset spikes in CMA, changes to MMA at input cycle
1500 and to DD at input cycle 2500, each change written through the ring. Pilots fall every 32 symbols in
frames of 1024 symbols.

Each row covers {BLOCK} input cycles (1,000 symbols per polarization). The MSE is taken against eight times
the sent levels, in squared z units, and the SNR relates it to the mean symbol power. The phase is the mean
angle between the output and the sent symbols.

{normal}

The pilots bring the carrier to within a few degrees in the first 250 cycles, and the phase then stays
within a few degrees. At the end of the run FREQ_X reads {freq[0]} and FREQ_Y {freq[1]}, where the link's
offset is {round(link.frequency * 2**28)}, so the frequency estimate wanders with the phase noise and the
proportional path takes up the difference. CMA removes most of the rotation, MMA adds little, and DD keeps
lowering the error. The run does not reach the noise floor in 4,000 cycles. With step shift 0 a tap can
move by at most 1/16 of its least significant bit per cycle, and with the small errors of DD on this link it
moves about a hundredth of that, so the loop's time constant is a few thousand cycles.

Figures of the DD part
----------------------

The runs below use the same schedule, settings and seeds as the acquisition run and change one property of
the link. Each runs on the present design and on the earlier one, which shifted pe by 12 instead of 16 and
had no exchange detector. The model runs the earlier design as the present one with CRGAIN at KP
{earlier_kp} and KI {earlier_ki}, which give exactly the earlier gains (KP 0 and KI 11 with the shift of 12),
and with exchange detection off, so the earlier rows are the figures that the earlier model gave.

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

In the earlier design, at 90 degrees and with the plain exchange, the reset spikes pass the exchanged
signals unchanged and every blind error sees the right modulus, so the equalizer stays exchanged and the
sent X leaves on the Y port. The pilots of one polarization are compared with the data of the other, and
neither carrier loop locks, so the phase error stands anywhere on the circle. In the present design the
detector declares the exchange, the sent X leaves on the X port, both loops lock, and the DD figures are
those of the unrotated link. At 0 and 30 degrees no exchange is declared.

At 30 and 60 degrees the equalizer has not separated the polarizations within the run in either design,
because the adaptation moves a tap by at most 1/16 of its least significant bit per cycle and the shaped
constellation gives CMA a weak separating error. At 60 degrees the present design declares the exchange,
because the lanes hold more of the other polarization than of their own, and both loops lock, but the DD
error stays that of a partly separated link. These two runs miss the DD figures of the unrotated link.

Laser phase noise of 100 kHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The link carries Wiener phase noise of {LINEWIDTH_100K:.4g} rad^2 per symbol, which is a combined laser
linewidth of 100 kHz at 5.9 GBd, with the frequency offset of {link.frequency:g} cycles per symbol, at the
pilot periods 8, 16, 32 and 64. The present design runs with the gain setting of each period from the
specification's Loop gains table. The reference runs are the acquisition link, with {link.linewidth:g} rad^2
per symbol, at each period with the same settings.

{phase_noise}

The earlier gains correct about 4% of a phase error per pilot at the pilot level of these runs, so they do
not follow 100 kHz of linewidth. The phase error grows with the pilot period, to 20 degrees RMS at 64, and
the DD decisions fail for several times as many symbols as in the reference runs. With the present gains
the RMS phase error stays near 5 degrees at every period, no slip is seen, and DD keeps adapting. The MSE
and SER remain above the reference runs of the same period, because the phase drifts by about 4 degrees RMS
over the 36 symbols between a pilot and the first symbol that its correction reaches, which no gain removes.
The reference runs' own error rates are those of an equalizer still converging, and at P = 64 the larger
proportional gain adds pilot noise to the phase.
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

    text = render(normal, link, freq, summary(polarization), summary(phase_noise))
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(normal)
    print(summary(polarization))
    print(summary(phase_noise))


if __name__ == "__main__":
    main()
