# Test signal synthesis

import numpy as np

from dlsync_model import TAPS, pack_sample

SAMPLES_PER_CHIP = 2
PULSE_SPAN = 8
ROLL_OFF = 0.5


def preamble_chips(seed):
    """Return (taps_i, taps_q, chips) of one preamble, tap k meeting the chip sent 2k samples before the last."""
    rng = np.random.default_rng(seed)
    bits_i = rng.integers(0, 2, TAPS)
    bits_q = rng.integers(0, 2, TAPS)
    taps_i = np.where(bits_i == 1, 7, -8)
    taps_q = np.where(bits_q == 1, 7, -8)
    chips = ((2 * bits_i - 1) + 1j * (2 * bits_q - 1)) / np.sqrt(2)
    return taps_i, taps_q, chips


def pulse(t):
    """Raised-cosine pulse at two samples per chip, zero at every other chip instant."""
    x = np.asarray(t, dtype=float) / SAMPLES_PER_CHIP
    denominator = 1.0 - (2.0 * ROLL_OFF * x) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    value = np.sinc(x) * np.cos(np.pi * ROLL_OFF * x) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    value = np.where(np.abs(denominator) < 1e-9, limit, value)
    return np.where(np.abs(t) <= PULSE_SPAN, value, 0.0)


class Path:
    def __init__(self, position, power, gains):
        self.position = position
        self.power = power
        self.gains = np.asarray(gains, dtype=complex)


def antenna_gains(rng, spread=0.3):
    magnitude = 1.0 + spread * (rng.random(4) - 0.5) * 2
    phase = rng.random(4) * 2 * np.pi
    return magnitude * np.exp(1j * phase)


class Received:
    """Complex baseband of the four antennas over the whole run, in stream samples."""

    def __init__(self, length):
        self.values = np.zeros((4, length + 64), dtype=complex)
        self.length = length

    def add_chips(self, rng, tx_start, tx_end, anchor, paths, chips=None, data=True):
        """Send the chips of tx times [tx_start, tx_end), the preamble's last chip at anchor, through the paths.

        A path of delay t peaks in the correlation at sample anchor + t."""
        low = -((anchor - tx_start) // 2) - 1
        high = max((tx_end - anchor) // 2 + 1, 0)
        times = anchor + 2 * np.arange(low, high + 1)
        values = np.zeros(len(times), dtype=complex)
        if data:
            values = (rng.choice([-1, 1], len(times)) + 1j * rng.choice([-1, 1], len(times))) / np.sqrt(2)
        if chips is not None:
            for k in range(TAPS):
                values[-low - k] = chips[k]
        keep = (times >= tx_start) & (times < tx_end)
        times = times[keep]
        values = values[keep]
        for path in paths:
            whole = int(np.floor(path.position))
            part = path.position - whole
            for offset in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
                weight = float(pulse(offset - part))
                if weight == 0.0:
                    continue
                where = times + whole + offset
                inside = (where >= 0) & (where < self.length)
                for antenna in range(4):
                    amplitude = np.sqrt(path.power) * path.gains[antenna] * weight
                    np.add.at(self.values[antenna], where[inside], amplitude * values[inside])

    def add_noise(self, rng, start, end, power):
        sigma = np.sqrt(power / 2)
        shape = (4, end - start)
        self.values[:, start:end] += sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))

    def words(self, scale):
        """Quantize to 16-bit I/Q and pack one 128-bit word per sample."""
        scaled = self.values[:, :self.length] * scale
        values_i = np.clip(np.round(scaled.real), -32768, 32767).astype(np.int64)
        values_q = np.clip(np.round(scaled.imag), -32768, 32767).astype(np.int64)
        return [pack_sample(values_i[:, n], values_q[:, n]) for n in range(self.length)]
