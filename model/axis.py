# ------------------------------------------------------------------
# axis.py                     Bit-accurate model of the axis partition
# ------------------------------------------------------------------

import argparse
import math
import random
from pathlib import Path

INSTANT_UNITS = 256
POSITION_BITS = 40
POSITION_FRACTION = 16
VELOCITY_BITS = 40
INNOVATION_BITS = 24
FRINGE_BITS = 24
INTERVAL_BITS = 13
REFERENCE_INTERVAL_BITS = 15
EXTRAPOLATION_MAX = 0xFFFF
GAIN_BASE = 4 * INSTANT_UNITS
GAIN_STEP = 16
UPDATE_SPACING = 4
LOST_CYCLES = 24
HALF_FRINGE = 1 << (POSITION_FRACTION - 1)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "axis"


# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# ------------------------------------------------------------------
# Period accumulator
# ------------------------------------------------------------------

def reference_interval(crossing_instant, reference_instant):
    difference = signed(crossing_instant - reference_instant, 32)
    return saturate(difference, REFERENCE_INTERVAL_BITS)


def crossing_interval(crossing_instant, previous_instant):
    difference = signed(crossing_instant - previous_instant, 32)
    return clamp(difference, 0, (1 << INTERVAL_BITS) - 1)


def phase(fringe_count, reference_count, interval, rate):
    """Phase z, 24 integer and 16 fraction bits, from the stage-1 fields."""
    fringes = wrap(fringe_count - reference_count, FRINGE_BITS)
    product = interval * rate
    return wrap(((fringes << 32) + 0xFFFF - product) >> 16, POSITION_BITS)


def gain_index(interval):
    return clamp((interval - GAIN_BASE) >> 4, 0, 255)


# ------------------------------------------------------------------
# Kalman filter
# ------------------------------------------------------------------

class FilterState:
    def __init__(self):
        self.position = 0
        self.velocity = 0
        self.offset = 0
        self.instant = 0
        self.loaded = False


def filter_update(state, first, phase_value, instant, interval, k1, k2, settled, hold):
    """One update; returns (innovation, innovation_large, written)."""
    # Cycle 1
    difference = signed(phase_value + (state.offset << 16) - state.position, POSITION_BITS)
    coarse = state.velocity >> 16
    drift_low = coarse * (interval & 0x3F)
    drift_high = coarse * (interval >> 6)
    load = signed(phase_value, POSITION_FRACTION)
    if first and not hold:
        rounded = (phase_value >> 16) + ((phase_value >> 15) & 1)
        state.offset = wrap(-rounded, FRINGE_BITS)

    # Cycle 2
    drift = drift_low + (drift_high << 6)
    prediction = signed(((state.position << 16) + drift) >> 16, POSITION_BITS)
    innovation_full = signed(((difference << 16) + 0xFFFF - drift) >> 16, POSITION_BITS)
    innovation = saturate(innovation_full, INNOVATION_BITS)
    if first:
        prediction = load
        innovation = 0

    # Cycle 3
    k1_high = innovation * (k1 >> 12)
    k1_low = innovation * (k1 & 0xFFF)
    k2_high = innovation * (k2 >> 12)
    k2_low = innovation * (k2 & 0xFFF)
    large = settled and abs(innovation) > HALF_FRINGE

    # Cycle 4
    if not hold:
        state.position = signed(((prediction << 24) + (k1_high << 12) + k1_low) >> 24, POSITION_BITS)
        state.velocity = saturate(state.velocity + (k2_high << 12) + k2_low, VELOCITY_BITS)
        state.instant = instant
        state.loaded = True
    return innovation, large, not hold


# ------------------------------------------------------------------
# Strobe sampler
# ------------------------------------------------------------------

def extrapolation_interval(strobe_instant, update_instant, loaded, lost):
    if lost or not loaded:
        return EXTRAPOLATION_MAX
    return clamp(signed(strobe_instant - update_instant, 32), 0, EXTRAPOLATION_MAX)


def extrapolate(position, velocity, interval):
    coarse = velocity >> 16
    drift = coarse * (interval & 0xFF) + ((coarse * (interval >> 8)) << 8)
    return wrap(((position << 16) + drift) >> 16, POSITION_BITS)


def position_word(position, sequence, valid, lost, settling, dropped, running, age):
    word = wrap(position, POSITION_BITS) << 24
    word |= (sequence & 0xFF) << 16
    word |= int(valid) << 13
    word |= int(lost) << 12
    word |= int(settling) << 11
    word |= int(dropped) << 10
    word |= int(running) << 8
    word |= age & 0xFF
    return word


# ------------------------------------------------------------------
# Gains for the test vectors
# ------------------------------------------------------------------

def tracking_gains(interval_samples, alpha=0.35):
    beta = alpha * alpha / (2.0 - alpha)
    k1 = min(int(round(alpha * 2 ** 24)), 2 ** 24 - 1)
    k2 = min(int(round(beta * 2 ** 24 / interval_samples)), 2 ** 24 - 1)
    return k1, k2


def gain_table(seed):
    generator = random.Random(seed)
    table = []
    for entry in range(256):
        interval_samples = 4.0 + (entry + 0.5) / GAIN_STEP
        if entry % 4 == 3:
            table.append((generator.getrandbits(24), generator.getrandbits(24)))
        else:
            table.append(tracking_gains(interval_samples))
    table[255] = (0xFFFFFF, 0xFFFFFF)
    return table


# ------------------------------------------------------------------
# Kalman filter vectors
# ------------------------------------------------------------------

CONTROL_FIRST = 1
CONTROL_HOLD = 2
CONTROL_SETTLED = 4
CONTROL_CLEAR = 8


def filter_record(control, spacing, phase_value, instant, interval, index, gains, innovation, large, state):
    fields = [
        (control, 8), (spacing, 8), (phase_value, 40), (instant, 32), (interval, 16),
        (index, 8), (gains[0], 24), (gains[1], 24), (wrap(innovation, 24), 24), (int(large), 8),
        (wrap(state.position, 40), 40), (wrap(state.velocity, 40), 40),
    ]
    record = 0
    for value, bits in fields:
        record = (record << bits) | wrap(value, bits)
    return f"{record:068x}"


def tracking_run(generator, table, records, count, beat_mhz, doppler_mhz, noise):
    """A moving axis sampled at its crossings, with detector noise, from a clear."""
    state = FilterState()
    first = True
    period = 133.333333 / (beat_mhz + doppler_mhz)
    reference_period = 133.333333 / beat_mhz
    time = generator.uniform(100.0, 200.0)
    instant = int(time * INSTANT_UNITS)
    previous = instant
    fringe = 0
    updates = 0
    for step in range(count):
        time += period
        fringe += 1
        measured = time + generator.gauss(0.0, noise)
        instant = wrap(int(math.floor(measured * INSTANT_UNITS)), 32)
        interval = crossing_interval(instant, previous)
        reference_time = math.floor(time / reference_period) * reference_period
        reference_instant = int(math.floor(reference_time * INSTANT_UNITS))
        reference_count = int(round(reference_time / reference_period))
        rate = int(round(2 ** 32 / (reference_period * INSTANT_UNITS)))
        z = phase(fringe, reference_count, reference_interval(instant, reference_instant), rate)
        index = gain_index(interval)
        settled = updates >= 8
        control = (CONTROL_FIRST | CONTROL_CLEAR if first else 0) | (CONTROL_SETTLED if settled else 0)
        innovation, large, _ = filter_update(state, first, z, instant, interval, *table[index], settled, False)
        spacing = generator.choice([4, 4, 5, 7, 12])
        records.append(filter_record(control, spacing, z, instant, interval, index, table[index],
                                     innovation, large, state))
        previous = instant
        first = False
        updates += 1


def stress_run(generator, table, records, count):
    """Random fields, including the saturating corners, from a clear."""
    state = FilterState()
    first = True
    for step in range(count):
        control = 0
        if step == 0 or generator.random() < 0.05:
            control |= CONTROL_CLEAR
            state = FilterState()
            first = True
        hold = generator.random() < 0.1
        settled = generator.random() < 0.5
        z = generator.getrandbits(40)
        if generator.random() < 0.5:
            z = wrap(state.position + (state.offset << 16) + generator.randint(-0x18000, 0x18000), 40)
        interval = generator.choice([0, 1024, 4095, 8191, generator.randint(0, 8191)])
        index = gain_index(interval)
        if first:
            control |= CONTROL_FIRST
        control |= (CONTROL_HOLD if hold else 0) | (CONTROL_SETTLED if settled else 0)
        instant = generator.getrandbits(32)
        innovation, large, written = filter_update(state, first, z, instant, interval, *table[index],
                                                   settled, hold)
        spacing = generator.choice([4, 4, 4, 6, 9])
        records.append(filter_record(control, spacing, z, instant, interval, index, table[index],
                                     innovation, large, state))
        if written:
            first = False


def write_filter_cases(seed, folder):
    generator = random.Random(seed)
    table = gain_table(seed)
    records = []
    tracking_run(generator, table, records, 120, 20.0, 12.6, 0.02)
    stress_run(generator, table, records, 200)
    tracking_run(generator, table, records, 80, 7.4, -3.0, 0.05)
    tracking_run(generator, table, records, 80, 32.6, 0.0, 0.01)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "kalman_filter.hex"
    path.write_text(
        f"// kalman_filter.hex: written by model/axis.py --seed {seed}, do not edit\n"
        + "\n".join(records) + "\n")
    return path, len(records)


def main():
    parser = argparse.ArgumentParser(description="Writes the axis unit-bench vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()
    path, count = write_filter_cases(arguments.seed, arguments.output)
    print(f"{path}: {count} updates")


if __name__ == "__main__":
    main()
