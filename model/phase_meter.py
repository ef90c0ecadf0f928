# ------------------------------------------------------------------
# phase_meter.py              Whole-block reference model
# ------------------------------------------------------------------

import argparse
import math

import numpy as np

import beat_channel
from stimulus import INSTANT_UNITS, SAMPLE_RATE_MHZ, worst_fit_error

# The window the design is built with, as IDENTIFICATION reports it
FIT_WINDOW = 2
FILTER_LOOKAHEAD = 3
GAIN_ENTRIES = 256
GAIN_STEP = 16
GAIN_BASE = 4 * INSTANT_UNITS
NOMINAL_INTERVAL = SAMPLE_RATE_MHZ / 20.0
NOMINAL_ALPHA = 0.35

# The reference crossing of the same instant reaches an axis a few cycles
# after the axis's own crossing, and the reference rate comes from a divider
# that runs after a span of eight periods.
REFERENCE_LAG = 3
RATE_SPAN = 8
RATE_LAG = 55

# A word extrapolates from the newest update that was complete when its
# strobe was sampled.  The two bounds bracket the specification's pipeline
# (newest sample to update) so that the tolerance covers either choice.
UPDATE_READY_MIN = 10
UPDATE_READY_MAX = 24
QUANTIZATION_MARGIN = 0.006
TOLERANCE_FLOOR = 0.014


# ------------------------------------------------------------------
# Gains
# ------------------------------------------------------------------

def alpha_beta(tracking_index):
    r = (4.0 + tracking_index - math.sqrt(8.0 * tracking_index + tracking_index ** 2)) / 4.0
    alpha = 1.0 - r * r
    beta = 2.0 * (2.0 - alpha) - 4.0 * math.sqrt(1.0 - alpha)
    return alpha, beta


def nominal_tracking_index():
    low, high = 1e-6, 100.0
    for _ in range(100):
        middle = math.sqrt(low * high)
        if alpha_beta(middle)[0] < NOMINAL_ALPHA:
            low = middle
        else:
            high = middle
    return middle


def gain_table():
    """K1 (2^-24) and K2 (2^-32 fringe per instant unit per fringe) per entry."""
    scale = nominal_tracking_index() / NOMINAL_INTERVAL ** 2
    table = []
    for entry in range(GAIN_ENTRIES):
        interval = 4.0 + (entry + 0.5) / GAIN_STEP
        alpha, beta = alpha_beta(scale * interval ** 2)
        k1 = int(round(alpha * 2 ** 24))
        k2 = int(round(beta * 2 ** 24 / interval))
        table.append((min(k1, 2 ** 24 - 1), min(k2, 2 ** 24 - 1)))
    return table


def gain_index(interval_samples):
    units = int(math.floor(interval_samples * INSTANT_UNITS))
    return min(max((units - GAIN_BASE) // GAIN_STEP, 0), GAIN_ENTRIES - 1)


# ------------------------------------------------------------------
# Crossings as the block measures them
# ------------------------------------------------------------------

def newest_sample(crossing_time):
    return math.floor(crossing_time + FILTER_LOOKAHEAD) + FIT_WINDOW // 2


def channel_crossings(beat, samples, true_crossings, window=FIT_WINDOW):
    """Crossings that the beat channel reports, matched to the true fringes.

    Returns (measured, present): measured holds (fringe, instant in samples,
    newest sample) for each report, present marks each true crossing 1 if
    it was reported and 0 if not.
    """
    levels, first = beat_channel.conditioned([int(x) & 0xFFF for x in samples])
    times = np.array([t for _, t in true_crossings])
    present = [0] * len(true_crossings)
    measured = []
    for n, fine, _ in beat_channel.crossings(levels, window):
        instant = n + first - beat_channel.GROUP_DELAY - 1 + fine / INSTANT_UNITS
        k = int(np.argmin(np.abs(times - instant))) if len(times) else -1
        if k < 0 or abs(times[k] - instant) > 1.0:
            continue
        present[k] = 1
        measured.append((true_crossings[k][0], instant, newest_sample(times[k])))
    return measured, present


# ------------------------------------------------------------------
# Position-velocity filter
# ------------------------------------------------------------------

class AxisFilter:
    def __init__(self, table):
        self.table = table
        self.history = []
        self.measurements = []
        self.position = None
        self.velocity = 0.0
        self.time = None

    def update(self, time, measured, newest):
        self.measurements.append((newest, measured))
        if self.position is None:
            self.position = measured
            self.velocity = 0.0
        else:
            interval = time - self.time
            k1, k2 = self.table[gain_index(interval)]
            predicted = self.position + self.velocity * interval
            innovation = measured - predicted
            self.position = predicted + innovation * k1 / 2 ** 24
            self.velocity = self.velocity + innovation * k2 / 2 ** 24
        self.time = time
        self.history.append((newest, self.position, self.velocity, time))

    def estimates(self, strobe_edge):
        """Estimates that a strobe sampled at this edge may carry."""
        instant = strobe_edge - 0.5
        surely, maybe = None, []
        for newest, position, velocity, time in self.history:
            if newest + UPDATE_READY_MIN > strobe_edge:
                break
            value = position + velocity * (instant - time)
            if newest + UPDATE_READY_MAX <= strobe_edge:
                surely = value
            else:
                maybe.append(value)
        return ([surely] if surely is not None else []) + maybe

    def first_phases(self, start, window):
        return [z for newest, z in self.measurements if newest <= start + window]


def reference_phase(reference, instant):
    """Reference phase at an axis crossing, as the axis extrapolates it."""
    times = reference["times"]
    k = int(np.searchsorted(times, instant - REFERENCE_LAG, side="right")) - 1
    j = int(np.searchsorted(times, instant - RATE_LAG, side="right")) - 1
    if k < 1 or j < RATE_SPAN:
        return None
    rate = RATE_SPAN / (times[j] - times[j - RATE_SPAN])
    return reference["fringes"][k] + (instant - times[k]) * rate


def track_axis(axis_crossings, reference, start_cycle, table):
    """Filter history of one axis from a run that begins at start_cycle."""
    track = AxisFilter(table)
    for fringe, instant, newest in axis_crossings:
        if newest < start_cycle:
            continue
        phase = reference_phase(reference, instant)
        if phase is None:
            continue
        track.update(instant, fringe - phase, newest)
    return track


def reference_track(reference_crossings):
    return {"times": np.array([c[1] for c in reference_crossings]),
            "fringes": np.array([c[0] for c in reference_crossings], dtype=float)}


# ------------------------------------------------------------------
# Fit error bound
# ------------------------------------------------------------------

def fit_bound_table(windows=(2, 3, 4), frequencies=(7.4, 12.6, 20.0, 26.3, 32.6)):
    rows = []
    for window in windows:
        errors = [worst_fit_error(f, window) for f in frequencies]
        rows.append((window, errors))
    return rows


def worst_over_band(window, low=7.4, high=32.6, steps=64):
    return max(worst_fit_error(low + (high - low) * k / steps, window) for k in range(steps + 1))


def main():
    parser = argparse.ArgumentParser(description="Reference model reports")
    parser.add_argument("--bound", action="store_true", help="print the crossing fit error bound")
    parser.add_argument("--gains", action="store_true", help="print the gain table")
    arguments = parser.parse_args()
    if arguments.bound or not arguments.gains:
        frequencies = (7.4, 12.6, 20.0, 26.3, 32.6)
        print("window  " + "  ".join(f"{f:6.1f}" for f in frequencies) + "   band    (sample)")
        for window, errors in fit_bound_table(frequencies=frequencies):
            band = worst_over_band(window)
            print(f"{window:6d}  " + "  ".join(f"{e:6.3f}" for e in errors) + f"  {band:6.3f}")
    if arguments.gains:
        for entry, (k1, k2) in enumerate(gain_table()):
            print(f"{entry:3d}  {k1:8d}  {k2:8d}")


if __name__ == "__main__":
    main()
