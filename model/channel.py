"""Dual-polarization PS-64QAM link from the transmitter to the equalizer's 6-bit input."""

from dataclasses import dataclass

import numpy as np

LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
SPAN = 12


@dataclass
class Frames:
    period: int = 32
    length: int = 1024
    first_cycle: int = 0
    pilots_x: np.ndarray = None
    pilots_y: np.ndarray = None

    def pilot_words(self):
        """Pilot memory words (X, Y) for the pilots that one frame uses."""
        count = (self.length + self.period - 1) // self.period
        words = []
        for table in (self.pilots_x, self.pilots_y):
            memory = [0] * ((count + 3) // 4)
            for q in range(count):
                i, q_level = table[q % len(table)]
                memory[q >> 2] |= (((q_level & 15) << 4) | (i & 15)) << (8 * (q & 3))
            words.append(memory)
        return words


@dataclass
class Link:
    shaping: float = 0.02
    rotation: float = 0.12
    retardance: float = 0.35
    tx_skew: tuple = (0.06, -0.05)
    tx_gain: tuple = (0.04, -0.03)
    tx_quadrature: tuple = (0.04, -0.03)
    rx_skew: tuple = (-0.04, 0.05)
    rx_gain: tuple = (-0.03, 0.04)
    rx_quadrature: tuple = (0.03, 0.04)
    linewidth: float = 2e-6
    frequency: float = 1e-5
    phase: float = 0.6
    echo: float = 0.06
    snr_db: float = 24.0
    rolloff: float = 0.2
    gain: float = 1.0
    exchange: bool = False


def shaped_levels(shaping):
    weights = np.exp(-shaping * LEVELS.astype(float) ** 2)
    return weights / weights.sum()


def constellation_moments(shaping):
    """E[a^2] and E[a^4] of one real dimension."""
    probability = shaped_levels(shaping)
    a = LEVELS.astype(float)
    return float((probability * a**2).sum()), float((probability * a**4).sum())


def recommended_radii(shaping):
    """CMA radius (R2_CMA) and MMA radius (R_MMA) in z units, where a level a sits at 8a."""
    m2, m4 = constellation_moments(shaping)
    r2_cma = (2 * m4 + 2 * m2 * m2) / (2 * m2) * 64
    r_mma = m4 / m2 * 64
    return int(round(r2_cma)), int(round(r_mma))


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    value = np.sinc(t)
    denominator = 1 - (2 * rolloff * t) ** 2
    near = np.abs(denominator) < 1e-9
    safe = np.where(near, 1.0, denominator)
    value = value * np.where(near, np.pi / 4, np.cos(np.pi * rolloff * t) / safe)
    window = np.where(np.abs(t) < SPAN, 0.5 + 0.5 * np.cos(np.pi * t / SPAN), 0.0)
    return value * window


def pilot_table(rng, count, levels=(5,)):
    choices = np.array(levels)
    values = rng.choice(choices, size=(count, 2)) * rng.choice([-1, 1], size=(count, 2))
    return [(int(i), int(q)) for i, q in values]


def transmit(rng, cycles, link, frames):
    """Transmitted symbols (complex levels, X and Y), pilot flags and the sof flag of each cycle."""
    count = 4 * cycles
    probability = shaped_levels(link.shaping)
    tx = []
    for _ in range(2):
        i = rng.choice(LEVELS, size=count, p=probability)
        q = rng.choice(LEVELS, size=count, p=probability)
        tx.append(i + 1j * q)
    pilot = np.zeros(count, dtype=bool)
    sof = np.zeros(cycles, dtype=bool)
    if frames is not None:
        if frames.length % 4:
            raise ValueError("frame length must be a multiple of four symbols")
        start = 4 * frames.first_cycle
        for n in range(start, count):
            s = (n - start) % frames.length
            if s == 0:
                sof[n // 4] = True
            if s % frames.period == 0:
                q = s // frames.period
                pilot[n] = True
                for p, table in enumerate((frames.pilots_x, frames.pilots_y)):
                    level_i, level_q = table[q % len(table)]
                    tx[p][n] = level_i + 1j * level_q
    return tx[0], tx[1], pilot, sof


def _waveform(levels, delay, rolloff):
    """Samples at t = m/2 of sum_n a[n] p(t - n - delay), two per symbol."""
    lags = np.arange(-SPAN - 1, SPAN + 2)
    result = np.zeros(2 * len(levels))
    for phase in range(2):
        kernel = raised_cosine(lags + 0.5 * phase - delay, rolloff)
        full = np.convolve(levels, kernel)
        result[phase::2] = full[SPAN + 1:SPAN + 1 + len(levels)]
    return result


def receive(rng, tx_x, tx_y, link):
    """Quantized samples, shape (4, 2N), streams XI, XQ, YI, YQ."""
    count = len(tx_x)
    components = []
    for p, field_values in enumerate((tx_x, tx_y)):
        echoed = field_values + link.echo * np.concatenate(([0], field_values[:-1]))
        i = echoed.real * (1 + link.tx_gain[p] / 2)
        q = (echoed.imag * np.cos(link.tx_quadrature[p]) + echoed.real * np.sin(link.tx_quadrature[p]))
        q = q * (1 - link.tx_gain[p] / 2)
        components.append((i, 0.0))
        components.append((q, link.tx_skew[p]))

    samples = 2 * count
    steps = rng.normal(0.0, np.sqrt(link.linewidth / 2), samples)
    carrier = link.phase + 2 * np.pi * link.frequency * np.arange(samples) / 2 + np.cumsum(steps)
    rotation = np.exp(1j * carrier)

    theta = link.rotation
    delta = link.retardance
    jones = np.array([[np.cos(theta) * np.exp(1j * delta), -np.sin(theta)],
                      [np.sin(theta), np.cos(theta) * np.exp(-1j * delta)]])
    if link.exchange:
        jones = np.array([[0, 1], [1, 0]]) @ jones

    power = np.mean(np.abs(tx_x) ** 2) / 2
    sigma = np.sqrt(power / 10 ** (link.snr_db / 10))
    streams = np.zeros((4, samples))
    for r in range(4):
        p = r // 2
        skew = link.rx_skew[p] if r % 2 else 0.0
        fields = []
        for pol in range(2):
            i_wave = _waveform(components[2 * pol][0], components[2 * pol][1] + skew, link.rolloff)
            q_wave = _waveform(components[2 * pol + 1][0], components[2 * pol + 1][1] + skew, link.rolloff)
            fields.append(i_wave + 1j * q_wave)
        mixed = (jones[p, 0] * fields[0] + jones[p, 1] * fields[1]) * rotation
        if r % 2 == 0:
            value = mixed.real * (1 + link.rx_gain[p] / 2)
        else:
            value = mixed.imag * np.cos(link.rx_quadrature[p]) + mixed.real * np.sin(link.rx_quadrature[p])
            value = value * (1 - link.rx_gain[p] / 2)
        streams[r] = value + rng.normal(0.0, sigma, samples)

    quantized = np.round(streams * 4 * link.gain)
    return np.clip(quantized, -32, 31).astype(np.int64)


def cycles_of(streams):
    """Reshape (4, 2N) samples into (N/4, 4, 8), one row per input cycle."""
    count = streams.shape[1] // 8
    return streams[:, :8 * count].reshape(4, count, 8).transpose(1, 0, 2)
