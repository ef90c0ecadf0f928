# ------------------------------------------------------------------
# phase_meter.py              Whole-block reference model
# ------------------------------------------------------------------

import argparse
import math

import numpy as np

import axis as axis_model
import beat_channel
import top as top_model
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


def channel_crossings(beat, samples, true_crossings, window=FIT_WINDOW, config=None):
    """Crossings that the beat channel reports, matched to the true fringes.

    Returns (measured, present): measured holds (fringe, instant in samples,
    newest sample) for each report, present marks each true crossing 1 if
    it was reported and 0 if not.
    """
    config = config or beat_channel.Config()
    levels, first = beat_channel.conditioned([int(x) & 0xFFF for x in samples], config)
    times = np.array([t for _, t in true_crossings])
    present = [0] * len(true_crossings)
    measured = []
    for n, fine, _ in beat_channel.crossings(levels, window, config.hysteresis):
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
# Bit-exact channels and reference
# ------------------------------------------------------------------

# Edges are counted as the bench counts them, from R0 of each hardware
# reset (the first edge that samples rst_n high).
REFERENCE_INPUT_DELAY = 4
PARTITION_INPUT_DELAY = 5
REFERENCE_FIRST_EDGE = 2
PARTITION_FIRST_EDGE = 4
REFERENCE_TIMEBASE_START = 1
PARTITION_TIMEBASE_START = 3


# A register write that loads at edge U is sampled by the channel from edge
# U + 1 on.  A soft reset released at U (CONTROL.run loaded at U) gives a
# first valid filtered sample FILL_AFTER_RELEASE samples later.
FILL_AFTER_RELEASE = beat_channel.FILTER_TAPS
SPAN_BEFORE_FIRING = 2


def channel_settings(changes, first_edge, stop_edge):
    """Channel settings sampled at each edge, from (load edge, Config) changes."""
    config = beat_channel.Config()
    pending = sorted(((edge, item) for edge, item in changes if edge < stop_edge), key=lambda change: change[0])
    sampled = []
    for edge in range(first_edge, stop_edge):
        while pending and pending[0][0] < edge:
            config = pending.pop(0)[1]
        sampled.append(config)
    return sampled


def channel_reports(samples, first_edge, stop_edge, input_delay, timebase_start, valid_from, changes=()):
    """(arrival edge, instant, latest release) of every crossing of a channel
    that is never cleared.

    The channel's logic runs from first_edge, and crossing_valid is high in
    the cycle after the arrival edge.  A partition's channel whose soft
    reset is released at edge U reports the crossings whose latest release
    is U or later, because the whole span and the sample that armed the
    detector must be valid.  changes lists (load edge, Config) settings.
    """
    configs = channel_settings(changes, first_edge, stop_edge)
    edges = []
    for edge in range(first_edge, stop_edge):
        index = edge - input_delay
        edges.append({"sample_valid": int(edge - first_edge >= valid_from),
                      "sample_data": int(samples[index]) & 0xFFF if index >= 0 else 0,
                      "clear": 0, "config": configs[edge - first_edge]})
    firings = {}
    outputs = beat_channel.run(edges, FIT_WINDOW, input_delay, timebase_start, firings=firings)
    reports = []
    for c, value in enumerate(outputs):
        if value is None:
            continue
        n, arming = firings[c]
        latest = min(n - SPAN_BEFORE_FIRING, arming) - FILL_AFTER_RELEASE
        reports.append((first_edge + c, value, first_edge + latest))
    return reports


def reference_events(reports, first_edge, stop_edge):
    """ref_ fields as a partition's pin registers hold them.

    Returns (events, lost): events holds (edge, instant, count, rate) for
    every ref_valid, and lost holds (first, last) edge ranges of ref_lost.
    A value is held in the cycle after its edge.
    """
    accumulator = top_model.ReferenceAccumulator()
    arrivals = dict(reports)
    events, lost, since = [], [], None
    for edge in range(first_edge, stop_edge):
        instant = arrivals.get(edge - 1)
        accumulator.step(int(instant is not None), instant or 0)
        valid, ref_instant, count, rate, ref_lost = accumulator.outputs()
        pin = edge + 1
        if valid:
            events.append((pin, ref_instant, count, rate))
        if ref_lost and since is None:
            since = pin
        elif not ref_lost and since is not None:
            lost.append((since, pin - 1))
            since = None
    if since is not None:
        lost.append((since, stop_edge))
    return events, lost


def axis_phases(reports, events):
    """(arrival, instant, z) of each axis crossing, z with the fringe count
    taken from the first crossing after the hardware reset.

    The accumulator takes the last reference crossing that reached its pin
    register in an earlier cycle.  The fringe count of a run starts
    elsewhere, but the first update removes any whole-fringe offset.
    """
    result = []
    latest = -1
    for count, (arrival, instant, release) in enumerate(reports, start=1):
        while latest + 1 < len(events) and events[latest + 1][0] < arrival:
            latest += 1
        ref_instant, ref_count, rate = events[latest][1:] if latest >= 0 else (0, 0, 0)
        interval = axis_model.reference_interval(instant, ref_instant)
        phase = axis_model.phase(count & 0xFFFFFF, ref_count, interval, rate)
        result.append((arrival, instant, phase, release))
    return result


def exact_block(sample_sets, resets, cycles, settings=None):
    """Crossings of every axis and the reference loss, for each hardware reset.

    sample_sets holds the converter samples of the reference and the four
    axes, resets the (low, high) stimulus ranges of rst_n, and settings[a]
    the (load edge, Config) changes of axis a's channel.  Returns (epochs,
    lost, axes): epochs lists (R0, end), lost lists (epoch, first, last) and
    axes[a] lists (epoch, arrival, instant, z, latest release).
    """
    settings = settings or [[] for _ in range(4)]
    epochs = []
    for number, (low, high) in enumerate(resets):
        end = resets[number + 1][0] if number + 1 < len(resets) else cycles
        epochs.append((high, end))
    lost_ranges = []
    axes = [[] for _ in range(4)]
    for number, (origin, end) in enumerate(epochs):
        reference = channel_reports(sample_sets[0], origin + REFERENCE_FIRST_EDGE, end,
                                    REFERENCE_INPUT_DELAY, REFERENCE_TIMEBASE_START, 1)
        reference = [(arrival, instant) for arrival, instant, _ in reference]
        events, lost = reference_events(reference, origin + REFERENCE_FIRST_EDGE, end)
        lost_ranges.extend((number, first, last) for first, last in lost)
        for axis in range(4):
            changes = [(edge, config) for edge, config in settings[axis] if origin <= edge < end]
            reports = channel_reports(sample_sets[axis + 1], origin + PARTITION_FIRST_EDGE, end,
                                      PARTITION_INPUT_DELAY, PARTITION_TIMEBASE_START, 0, changes)
            axes[axis].extend((number,) + item for item in axis_phases(reports, events))
    return epochs, lost_ranges, axes


def schedule_drops(arrivals):
    """Crossings dropped by the update schedule, from the arrival edges of a run."""
    last_start, held, dropped = -100, False, 0
    for arrival in arrivals:
        start = arrival + 2
        if held and last_start + 4 <= start:
            last_start, held = last_start + 4, False
        if not held and start >= last_start + 4:
            last_start = start
        elif not held:
            held = True
        else:
            dropped += 1
    return dropped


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
