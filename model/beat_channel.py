#!/usr/bin/env python3
# ------------------------------------------------------------------
# beat_channel.py             Bit-accurate beat channel model
# ------------------------------------------------------------------

import argparse
import math
import pathlib
import random

import numpy as np

RESET_COEFFICIENTS = (-388, -266, 312, 684)
RESET_HYSTERESIS = 64
GROUP_DELAY = 3
FILTER_TAPS = 7
FILTER_STAGES = 2
OUTPUT_AFTER_NEWEST = 6
LATENCY = FILTER_STAGES + OUTPUT_AFTER_NEWEST
SPAN_BEFORE = 2
SPAN_AFTER = 1
SAMPLE_RATE_MHZ = 400.0 / 3.0
ACCEPTED_WINDOWS = (2, 3, 4)


# ------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def trim(sample, offset):
    return saturate(signed(sample, 12) - signed(offset, 12), 12)


def filter_taps(coefficients):
    h0, h1, h2, h3 = (signed(c, 12) for c in coefficients)
    return (h0, h1, h2, h3, h2, h1, h0)


def filter_output(terms):
    """Filtered level from the seven (tap, trimmed sample) terms, newest first."""
    total = sum(tap * sample for tap, sample in terms) + 1024
    return saturate(total >> 11, 13)


# ------------------------------------------------------------------
# Fit and divide
# ------------------------------------------------------------------

def fit_terms(window, span):
    """Numerator, divisor and fallback flag of the fraction past y[n-1].

    span runs from y[n - window/2 rounded up] to y[n + window/2 rounded down - 1].
    The fraction is 256 * numerator / divisor, clamped to the pair.
    """
    before = (window + 1) // 2
    first, second = span[before - 1], span[before]
    if window == 2:
        return -first, second - first, False
    if window == 3:
        numerator = -2 * sum(span)
        divisor = 3 * (span[2] - span[0])
    else:
        weights = [2 * i - (window - 1) for i in range(window)]
        slope_sum = sum(w * y for w, y in zip(weights, span))
        numerator = 3 * slope_sum - (window * window - 1) * sum(span)
        divisor = 6 * slope_sum
    if divisor <= 0:
        return -first, second - first, True
    return min(max(numerator, 0), divisor), divisor, False


def fraction(numerator, divisor):
    """Nine quotient bits by restoring division, then rounded half up."""
    quotient = min((512 * numerator) // divisor, 511)
    return (quotient + 1) >> 1


# ------------------------------------------------------------------
# Cycle model
# ------------------------------------------------------------------

class Config:
    def __init__(self, offset=0, hysteresis=RESET_HYSTERESIS, coefficients=RESET_COEFFICIENTS):
        self.offset = offset
        self.hysteresis = hysteresis
        self.coefficients = tuple(coefficients)


def run(edges, fit_window=4, input_delay=2, timebase_start=0, statistics=None, firings=None):
    """Outputs for a list of edges, bit for bit and cycle for cycle.

    Edge 0 is the first edge after the reset is released. Each edge is a
    dict of the values it samples: sample_valid, sample_data, clear and
    config. The result holds, for each edge, the crossing instant that the
    cycle after it shows, or None. The timebase holds timebase_start + c
    after edge c. statistics, a dict, counts the cases that crossings reach.
    firings, a dict, gets for each reported crossing's output edge the
    firing sample n and the last sample that armed the detector for it.
    """
    statistics = {} if statistics is None else statistics
    for key in ("trim_saturated", "filter_saturated", "fell_back", "before_pair", "past_pair", "dropped"):
        statistics.setdefault(key, 0)
    if fit_window not in ACCEPTED_WINDOWS:
        raise ValueError("FIT_WINDOW must be 2, 3 or 4")
    count = len(edges)
    clear = [bool(e["clear"]) for e in edges] + [False] * 16

    def timebase(c):
        return (timebase_start + c) & 0xFFFFFF

    # trim register and fill count
    trimmed = [trim(e["sample_data"], e["config"].offset) for e in edges]
    statistics["trim_saturated"] += sum(1 for x in trimmed if x in (-2048, 2047))
    fill = []
    level = 0
    for c in range(count):
        if clear[c] or not edges[c]["sample_valid"]:
            level = 0
        else:
            level = min(level + 1, FILTER_TAPS)
        fill.append(level)

    # filtered sample of edge c leaves the filter after edge c + 2
    filtered = [None] * count
    filtered_valid = [False] * count
    for c in range(count):
        product_valid = fill[c] == FILTER_TAPS and not clear[c + 1]
        filtered_valid[c] = product_valid and not clear[c + 2]
        if c >= FILTER_TAPS - 1:
            terms = []
            for i in range(FILTER_TAPS):
                product_edge = min(c - i + 1, count - 1)
                taps = filter_taps(edges[product_edge]["config"].coefficients)
                terms.append((taps[i], trimmed[c - i]))
            filtered[c] = filter_output(terms)
            statistics["filter_saturated"] += filtered_valid[c] and filtered[c] in (-4096, 4095)

    # detector: filtered sample s is seen in the cycle before edge s + 3
    outputs = [None] * count
    armed = False
    armed_by = None
    window_count = 0
    detected = False
    detected_arming = None
    for s in range(count):
        edge = s + FILTER_STAGES + 1
        if edge >= count:
            break
        valid = filtered_valid[s]
        hysteresis = edges[edge]["config"].hysteresis & 0x7FF
        fire = valid and armed and filtered[s] >= 0
        start = detected and valid and window_count == 3
        if start:
            n = s - 1
            span = filtered[n - SPAN_BEFORE:n + SPAN_AFTER + 1]
            if fit_window == 2:
                span = span[1:3]
            elif fit_window == 3:
                span = span[0:3]
            output_edge = edge + OUTPUT_AFTER_NEWEST - 1
            survives = not any(clear[edge:output_edge + 1])
            if survives and output_edge < count:
                numerator, divisor, fell_back = fit_terms(fit_window, span)
                fine = fraction(numerator, divisor)
                statistics["fell_back"] += fell_back
                statistics["before_pair"] += fine == 0
                statistics["past_pair"] += fine == 256
                whole = timebase(n - 1) - input_delay - GROUP_DELAY
                outputs[output_edge] = ((whole << 8) + fine) & 0xFFFFFFFF
                if firings is not None:
                    firings[output_edge] = (n, detected_arming)
            else:
                statistics["dropped"] += 1
        detected_arming = armed_by if fire else None
        if clear[edge] or not valid or fire:
            armed = False
        elif filtered[s] < -hysteresis:
            armed = True
            armed_by = s
        if clear[edge] or not valid:
            window_count = 0
        else:
            window_count = min(window_count + 1, 3)
        detected = fire and not clear[edge]
    return outputs


# ------------------------------------------------------------------
# Sample-level model for the error bound
# ------------------------------------------------------------------

def conditioned(samples, config=None):
    config = config or Config()
    taps = filter_taps(config.coefficients)
    trimmed = [trim(x, config.offset) for x in samples]
    levels = []
    for n in range(FILTER_TAPS - 1, len(trimmed)):
        levels.append(filter_output([(taps[i], trimmed[n - i]) for i in range(FILTER_TAPS)]))
    return levels, FILTER_TAPS - 1


def crossings(levels, window, hysteresis=RESET_HYSTERESIS):
    """Fitted crossings of a filtered stream, any window.

    Returns (n, fraction, fell_back) with the pair y[n-1], y[n]. Windows
    above 4 use the same arithmetic without width limits.
    """
    before = (window + 1) // 2
    after = window // 2 - 1
    result = []
    armed = False
    for n, level in enumerate(levels):
        if armed and level >= 0:
            armed = False
            if n - before >= 0 and n + after < len(levels):
                span = levels[n - before:n + after + 1]
                numerator, divisor, fell_back = fit_terms(window, span)
                result.append((n, fraction(numerator, divisor), fell_back))
        elif level < -hysteresis:
            armed = True
    return result


# ------------------------------------------------------------------
# Unit test cases
# ------------------------------------------------------------------

CASE_WINDOWS = {2: 7, 3: 2, 4: 4}
CASE_TIMEBASE = 0xFFF000
CASE_SEED = 20260101


def sine(frequency_mhz, amplitude, phase, count, dc=0.0):
    step = 2.0 * math.pi * frequency_mhz / SAMPLE_RATE_MHZ
    values = amplitude * np.sin(step * np.arange(count) + phase) + dc
    return [int(v) & 0xFFF for v in np.clip(np.round(values), -2048, 2047)]


def chirp(first_mhz, last_mhz, amplitude, count, dc=0.0):
    frequency = np.linspace(first_mhz, last_mhz, count)
    phase = np.cumsum(2.0 * math.pi * frequency / SAMPLE_RATE_MHZ)
    values = amplitude * np.sin(phase) + dc
    return [int(v) & 0xFFF for v in np.clip(np.round(values), -2048, 2047)]


def case_edges(generator, noise):
    """Segments of the unit test, each a list of edges."""
    segments = []

    def segment(samples, config, valid=None, clear=None):
        edges = []
        for i, x in enumerate(samples):
            edges.append({
                "sample_valid": 1 if valid is None else valid[i],
                "sample_data": x,
                "clear": 0 if clear is None else clear[i],
                "config": config,
            })
        segments.append(edges)

    idle = Config()
    segment([0] * 12, idle, valid=[0] * 12)

    # beat range with an offset to trim
    segment(chirp(7.4, 32.6, 1800, 3000, dc=150), Config(offset=150))
    for frequency in (7.4, 12.6, 20.0, 27.4, 32.6):
        segment(sine(frequency, 1900, generator.uniform(0, 6.3), 600), Config())

    # noise around small beats: fallback, clamping and close crossings
    count = 4000
    beat = 120 * np.sin(2 * math.pi * 30.0 / SAMPLE_RATE_MHZ * np.arange(count))
    samples = [int(v) & 0xFFF for v in np.clip(np.round(beat + noise.normal(0, 60, count)), -2048, 2047)]
    segment(samples, Config(hysteresis=0))
    samples = [generator.randrange(4096) for _ in range(3000)]
    segment(samples, Config(hysteresis=0))
    segment(samples, Config(hysteresis=1500, coefficients=(0x7FF, 0x800, 0x7FF, 0x800)))

    # saturation of the trim and of the filter
    segment(sine(9.0, 2047, 0.3, 1200), Config(offset=-1024))
    segment(sine(21.0, 2047, 1.1, 1200), Config(offset=0x3FF, coefficients=(0x800, 0x7FF, 0x800, 0x7FF)))

    # valid gaps, clear pulses and settings changed in flight
    samples = chirp(32.6, 7.4, 1500, 5000)
    valid = [1] * len(samples)
    clear = [0] * len(samples)
    for i in range(len(samples)):
        if generator.random() < 0.01:
            valid[i] = 0
        if generator.random() < 0.005:
            clear[i] = 1
    configs = [Config(), Config(offset=40, hysteresis=10), Config(coefficients=(-300, -350, 320, 700))]
    edges = []
    for i, x in enumerate(samples):
        edges.append({"sample_valid": valid[i], "sample_data": x, "clear": clear[i],
                      "config": configs[(i // 37) % len(configs)]})
    segments.append(edges)
    return segments


def word(edge):
    config = edge["config"]
    coefficient = 0
    for k in range(3, -1, -1):
        coefficient = (coefficient << 12) | (config.coefficients[k] & 0xFFF)
    value = edge["clear"] & 1
    value = (value << 1) | (edge["sample_valid"] & 1)
    value = (value << 12) | (edge["sample_data"] & 0xFFF)
    value = (value << 12) | (config.offset & 0xFFF)
    value = (value << 11) | (config.hysteresis & 0x7FF)
    value = (value << 48) | coefficient
    return value


def write_cases(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for window, input_delay in CASE_WINDOWS.items():
        generator = random.Random(CASE_SEED + window)
        noise = np.random.default_rng(CASE_SEED + window)
        edges = [e for segment in case_edges(generator, noise) for e in segment]
        statistics = {}
        outputs = run(edges, window, input_delay, CASE_TIMEBASE, statistics)
        crossings_found = sum(1 for o in outputs if o is not None)
        stimulus = folder / f"window{window}_stimulus.hex"
        expected = folder / f"window{window}_expected.hex"
        with open(stimulus, "w") as handle:
            for e in edges:
                handle.write(f"{word(e):022x}\n")
        with open(expected, "w") as handle:
            for o in outputs:
                handle.write("000000000\n" if o is None else f"1{o:08x}\n")
        counts = ", ".join(f"{key} {value}" for key, value in statistics.items())
        print(f"window {window}: input delay {input_delay}, {len(edges)} edges, {crossings_found} crossings, {counts}")


def main():
    parser = argparse.ArgumentParser(description="Beat channel model and unit test cases")
    parser.add_argument("--write-cases", metavar="FOLDER", help="write the unit test vectors")
    arguments = parser.parse_args()
    if arguments.write_cases:
        write_cases(arguments.write_cases)
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
