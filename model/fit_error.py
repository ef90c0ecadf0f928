#!/usr/bin/env python3
# ------------------------------------------------------------------
# fit_error.py                Crossing fit error over the beat range
# ------------------------------------------------------------------

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import beat_channel as model  # noqa: E402

WINDOWS = (2, 3, 4, 6, 8)
AMPLITUDE = 2000.0
FIRST_MHZ = 7.4
LAST_MHZ = 32.6
STEP_MHZ = 0.1
PHASES = 32
SAMPLES = 320
CHECK_MHZ = (7.4, 20.0, 32.6)
CHECK_DELAY = 3
CHECK_TIMEBASE = 4096


# ------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------

def samples(frequency_mhz, delay):
    """Noise-free 12-bit sine whose rising crossings fall at delay + k * period."""
    step = 2.0 * math.pi * frequency_mhz / model.SAMPLE_RATE_MHZ
    values = np.round(AMPLITUDE * np.sin(step * (np.arange(SAMPLES) - delay)))
    return np.clip(values, -2048, 2047).astype(np.int64)


def levels(trimmed):
    """The conditioner's output for sample index 6 onwards, as in the model."""
    taps = np.array(model.filter_taps(model.RESET_COEFFICIENTS), dtype=np.int64)
    total = np.convolve(trimmed, taps, mode="valid") + 1024
    return [int(v) for v in np.clip(total >> 11, -4096, 4095)]


def true_crossing(time, frequency_mhz, delay):
    period = model.SAMPLE_RATE_MHZ / frequency_mhz
    return delay + round((time - delay) / period) * period


# ------------------------------------------------------------------
# Error sweep
# ------------------------------------------------------------------

def sweep(window):
    worst = (0.0, None, None)
    worst_20 = 0.0
    first_fallback = None
    checked = 0
    for frequency in np.arange(FIRST_MHZ, LAST_MHZ + STEP_MHZ / 2, STEP_MHZ):
        for phase in range(PHASES):
            delay = phase / PHASES
            stream = levels(samples(frequency, delay))
            lead = model.FILTER_TAPS - 1
            for n, fraction, fell_back in model.crossings(stream, window):
                estimate = lead + n - 1 + fraction / 256.0 - model.GROUP_DELAY
                error = estimate - true_crossing(estimate, frequency, delay)
                checked += 1
                if abs(error) > worst[0]:
                    worst = (abs(error), frequency, delay)
                if abs(frequency - 20.0) < STEP_MHZ / 2:
                    worst_20 = max(worst_20, abs(error))
                if fell_back and first_fallback is None:
                    first_fallback = frequency
    return worst, worst_20, first_fallback, checked


# ------------------------------------------------------------------
# Cycle model against the sample-level model
# ------------------------------------------------------------------

def cycle_check(window):
    """The instants of run() for a few sines, against the sweep's estimate."""
    agreed = 0
    config = model.Config()
    for frequency in CHECK_MHZ:
        for phase in range(4):
            delay = phase / 4.0
            data = samples(frequency, delay)
            edges = [{"sample_valid": 1, "sample_data": int(x) & 0xFFF, "clear": 0, "config": config}
                     for x in data]
            outputs = [o for o in model.run(edges, window, CHECK_DELAY, CHECK_TIMEBASE) if o is not None]
            stream = levels(data)
            expected = []
            lead = model.FILTER_TAPS - 1
            for n, fraction, _ in model.crossings(stream, window):
                if lead + n + model.SPAN_AFTER + model.LATENCY < len(data):
                    whole = CHECK_TIMEBASE + lead + n - 1 - CHECK_DELAY - model.GROUP_DELAY
                    expected.append((whole << 8) + fraction)
            if outputs != expected:
                raise SystemExit(f"cycle model disagrees at window {window}, {frequency} MHz")
            agreed += len(outputs)
    return agreed


def main():
    parser = argparse.ArgumentParser(description="Worst crossing fit error over the beat range")
    parser.add_argument("--windows", type=int, nargs="*", default=list(WINDOWS))
    arguments = parser.parse_args()

    print(f"noise-free sines of amplitude {AMPLITUDE:.0f}, {FIRST_MHZ} to {LAST_MHZ} MHz "
          f"in {STEP_MHZ} MHz steps, {PHASES} sub-sample phases, reset coefficients")
    print(f"{'window':>6}  {'worst':>7}  {'at MHz':>6}  {'at 20 MHz':>9}  {'fallback from':>13}  {'crossings':>9}")
    for window in arguments.windows:
        if window in model.ACCEPTED_WINDOWS:
            cycle_check(window)
        (error, frequency, _), error_20, fallback, checked = sweep(window)
        fallback_text = "none" if fallback is None else f"{fallback:.1f} MHz"
        print(f"{window:>6}  {error:7.3f}  {frequency:6.1f}  {error_20:9.3f}  {fallback_text:>13}  {checked:>9}")
    print("errors in samples; windows 2 to 4 checked against the cycle model")


if __name__ == "__main__":
    main()
