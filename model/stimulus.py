# ------------------------------------------------------------------
# stimulus.py                 Beat phases, samples and true crossings
# ------------------------------------------------------------------

import functools
import math

import numpy as np

SAMPLE_RATE_MHZ = 400.0 / 3.0
INSTANT_UNITS = 256
FULL_SCALE = 2047
CHANNELS = 5


def fringes_per_sample(frequency_mhz):
    return frequency_mhz / SAMPLE_RATE_MHZ


# ------------------------------------------------------------------
# Beat
# ------------------------------------------------------------------

class Beat:
    """One beat as a phase in fringes over sample time.

    The frequency is piecewise linear between breakpoints, so the phase is
    piecewise quadratic and known exactly at any instant.  Raised-cosine
    phase bumps move single crossings, and the amplitude is piecewise
    linear between its own breakpoints. A constant dc level may be added
    to every sample.
    """

    def __init__(self, frequency_mhz, phase=0.0, amplitude=1000.0, dc=0.0):
        self.dc = float(dc)
        self.times = [0.0]
        self.rates = [fringes_per_sample(frequency_mhz)]
        self.start_phase = phase
        self.bumps = []
        self.amplitude_points = [(0.0, float(amplitude))]

    def ramp_to(self, time, frequency_mhz):
        self.times.append(float(time))
        self.rates.append(fringes_per_sample(frequency_mhz))
        return self

    def hold_until(self, time):
        self.times.append(float(time))
        self.rates.append(self.rates[-1])
        return self

    def bump(self, center, height, half_width):
        self.bumps.append((float(center), float(height), float(half_width)))
        return self

    def amplitude_at(self, time, amplitude):
        self.amplitude_points.append((float(time), float(amplitude)))
        return self

    def copy_phase_from(self, other, offset=0.0):
        self.times = list(other.times)
        self.rates = list(other.rates)
        self.bumps = list(other.bumps)
        self.start_phase = other.start_phase + offset
        return self

    # phase
    def phase(self, t):
        t = np.asarray(t, dtype=float)
        times = np.array(self.times)
        rates = np.array(self.rates)
        spans = np.diff(times)
        slopes = np.divide(np.diff(rates), spans, out=np.zeros_like(spans), where=spans > 0)
        knots = np.concatenate(([self.start_phase],
                                self.start_phase + np.cumsum(rates[:-1] * spans + 0.5 * slopes * spans ** 2)))
        index = np.clip(np.searchsorted(times, t, side="right") - 1, 0, len(times) - 1)
        dt = t - times[index]
        slope = np.where(index < len(spans), np.append(slopes, 0.0)[index], 0.0)
        result = knots[index] + rates[index] * dt + 0.5 * slope * dt ** 2
        for center, height, half_width in self.bumps:
            x = (t - center) / half_width
            result = result + np.where(np.abs(x) < 1.0, height * 0.5 * (1.0 + np.cos(math.pi * x)), 0.0)
        return result

    def rate(self, t):
        step = 1e-4
        return (self.phase(np.asarray(t) + step) - self.phase(np.asarray(t) - step)) / (2 * step)

    def amplitude(self, t):
        points = sorted(self.amplitude_points)
        times = [p[0] for p in points]
        values = [p[1] for p in points]
        return np.interp(t, times, values)

    # samples at sampling edges 0 .. cycles-1
    def samples(self, cycles):
        n = np.arange(cycles, dtype=float)
        value = np.rint(self.amplitude(n) * np.sin(2.0 * math.pi * self.phase(n)) + self.dc)
        return np.clip(value, -FULL_SCALE, FULL_SCALE).astype(int)

    # instants at which the phase passes each whole fringe
    def crossings(self, cycles):
        grid = np.arange(0.0, cycles, 0.125)
        phase = self.phase(grid)
        fringes = np.arange(math.ceil(phase[0]), math.floor(phase[-1]) + 1)
        index = np.searchsorted(phase, fringes)
        keep = index > 0
        fringes, index = fringes[keep], index[keep]
        low, high = grid[index - 1], grid[index]
        for _ in range(40):
            middle = 0.5 * (low + high)
            below = self.phase(middle) < fringes
            low = np.where(below, middle, low)
            high = np.where(below, high, middle)
        return list(zip(fringes.astype(int).tolist(), (0.5 * (low + high)).tolist()))


# ------------------------------------------------------------------
# Fit error bound
# ------------------------------------------------------------------

def fit_window_offsets(window):
    # Window samples around the bracketing pair (lower sample at offset 0).
    first = -((window - 1) // 2) if window > 2 else 0
    return np.arange(first, first + window)


def worst_fit_error(frequency_mhz, window, steps=512):
    return _worst_fit_error(round(float(frequency_mhz), 2), window, steps)


@functools.lru_cache(maxsize=None)
def _worst_fit_error(frequency_mhz, window, steps):
    rate = fringes_per_sample(frequency_mhz)
    worst = 0.0
    offsets = fit_window_offsets(window).astype(float)
    for k in range(steps):
        fraction = (k + 0.5) / steps
        values = np.sin(2.0 * math.pi * rate * (offsets - fraction))
        slope, intercept = np.polyfit(offsets, values, 1)
        if slope <= 0.0:
            slope = values[list(offsets).index(1.0)] - values[list(offsets).index(0.0)]
            intercept = values[list(offsets).index(0.0)]
        estimate = min(max(-intercept / slope, 0.0), 1.0)
        worst = max(worst, abs(estimate - fraction))
    return worst
