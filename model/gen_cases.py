#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py                Bench stimulus and expected results
# ------------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from beat_channel import Config
from phase_meter import (FIT_WINDOW, PARTITION_FIRST_EDGE, PARTITION_INPUT_DELAY, PARTITION_TIMEBASE_START,
                         UPDATE_READY_MAX, UPDATE_READY_MIN, QUANTIZATION_MARGIN, TOLERANCE_FLOOR,
                         channel_crossings, channel_reports, exact_block, gain_index, gain_table,
                         reference_track, schedule_drops, track_axis, newest_sample)
from stimulus import INSTANT_UNITS, SAMPLE_RATE_MHZ, Beat, worst_fit_error

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "bench")

# ------------------------------------------------------------------
# Encodings shared with the bench
# ------------------------------------------------------------------

SEND, TIMESTAMPS, FIGURES, END, DROPPED_FLAG, GROUP_DROPS, COUNTERS, DROPPED_RANGE, TIMESTAMP_RACE = range(1, 10)
WAIT_RESPONSE, IDLE_GAPS, PINNED = 1, 2, 4
FROM_ENTRY_ZERO, DROPS_ALLOWED = 0x10, 0x20
CROSSING_RECORD, LOST_RECORD, EPOCH_RECORD, SETTING_RECORD = 1, 2, 3, 4

CHECK_POSITION = 0x01
EXPECT_INVALID = 0x02
EXPECT_LOST = 0x04
EXPECT_NOT_LOST = 0x08
EXPECT_RUNNING = 0x10
EXPECT_STOPPED = 0x20
EXPECT_NO_DROP = 0x40
EXPECT_SETTLING = 0x80

WRITE, READ = 1, 2
TOP = 4
CONTROL, STATUS, OFFSET, HYSTERESIS, COEFFICIENT = 0x000, 0x001, 0x002, 0x003, 0x004
SETTLE_COUNT, DROPPED, TIMESTAMP_INDEX, TIMESTAMP, GAIN = 0x008, 0x009, 0x00A, 0x100, 0x200
IDENTIFICATION, CAPTURE_STATUS, DROPPED_GROUPS, REFERENCE_STATUS = 0x000, 0x001, 0x002, 0x003
TOP_OFFSET, TOP_HYSTERESIS, TOP_COEFFICIENT = 0x004, 0x005, 0x006
TIMEBASE_LOW, TIMEBASE_HIGH, STROBE_SEQUENCE = 0x00A, 0x00B, 0x00C
IDENTIFICATION_VALUE = 0x504D0000 + FIT_WINDOW

RESET_COEFFICIENTS = [0xE7C, 0xEF6, 0x138, 0x2AC]
CHANNEL_RESET = [0, 64] + RESET_COEFFICIENTS
AXIS_RESET = [0, 0] + CHANNEL_RESET + [64, 0, 0]
SWEEP_ENTRIES = range(240, 256)
TRAFFIC_ENTRIES = range(200, 216)
TRIMMED_DC = 300
PASS_DC_COEFFICIENTS = [0x000, 0xF80, 0x100, 0x400]
RUNNING_SETTINGS = [(COEFFICIENT + 1, 0xF38), (OFFSET, 0x028), (HYSTERESIS, 160), (COEFFICIENT + 3, 0x228),
                    (OFFSET, 0xFD8)]
RESET_CYCLES = 10
AXIS_WORD_CYCLES = 10
TOP_WORD_CYCLES = 3
PACKET_CYCLES = 12
STROBE_HIGH = 3
EFFECT = 60
TIMESTAMP_MARGIN = 0.03

# A one-word write pinned at cycle C, with the decoder idle, loads its
# partition register at edge C + WRITE_LOAD.  The bench checks this edge
# against the response of every such write.
WRITE_LOAD = 5


def header(opcode, target, address, count, reserved=0):
    return (opcode << 28) | (target << 24) | (address << 12) | (reserved << 8) | (count & 0xFF)


def response_header(request, status):
    return (request & ~0xF00) | (status << 8)


# ------------------------------------------------------------------
# Run description
# ------------------------------------------------------------------

class Run:
    def __init__(self, name, cycles, seed):
        self.name = name
        self.cycles = cycles
        self.random = np.random.default_rng(seed)
        self.beats = [Beat(20.0, 0.13)] + [Beat(20.0, 0.0) for _ in range(4)]
        self.resets = [(0, RESET_CYCLES)]
        self.strobes = []
        self.pos_ready = np.ones(cycles, dtype=int)
        self.rsp_ready = np.ones(cycles, dtype=int)
        self.actions = []
        self.controls = [[] for _ in range(4)]
        self.settle = [64] * 4
        self.lost = [[] for _ in range(4)]
        self.no_drop_check = [[] for _ in range(4)]
        self.position_skip = [[] for _ in range(4)]
        self.offset_free = [False] * 4
        self.unchecked = [False] * 4
        self.gain_extra = [None] * 4
        self.changes = [[] for _ in range(4)]
        self.setting_writes = []
        self.settings = [Config() for _ in range(4)]
        self.clock = RESET_CYCLES + 6

    # configuration traffic; the clock field estimates where the bench will be
    def send(self, words, response, flags=WAIT_RESPONSE, cycle=None):
        start = self.clock if cycle is None else cycle
        if cycle is not None:
            flags |= PINNED
        response = [item if isinstance(item, tuple) else (0xFFFFFFFF, item) for item in response]
        self.actions.append(("send", start, flags, words, response))
        target = (words[0][0] >> 24) & 0xF
        per_word = AXIS_WORD_CYCLES if target < 4 else TOP_WORD_CYCLES
        self.clock = max(self.clock, start) + per_word * len(words) + len(response) + PACKET_CYCLES
        return start

    def write(self, target, address, values, flags=WAIT_RESPONSE, cycle=None, status=0):
        request = header(WRITE, target, address, len(values) - 1)
        words = [(request, len(values) == 0)] + [(v & 0xFFFFFFFF, k == len(values) - 1) for k, v in enumerate(values)]
        return self.send(words, [(0xFFFFFFFF, response_header(request, status))], flags, cycle)

    def read(self, target, address, expected, flags=WAIT_RESPONSE, cycle=None, status=0):
        request = header(READ, target, address, len(expected) - 1)
        response = [(0xFFFFFFFF, response_header(request, status))]
        for item in expected:
            mask, value = (0xFFFFFFFF, item) if isinstance(item, int) else item
            response.append((mask, value & mask))
        return self.send([(request, True)], response, flags, cycle)

    def control(self, axis, run, cycle=None, flags=WAIT_RESPONSE):
        if cycle is None:
            cycle = self.clock + 20
        start = self.write(axis, CONTROL, [run], flags=flags, cycle=cycle)
        self.controls[axis].append((start, run))
        return start

    def setting(self, axis, address, value, cycle=None):
        """A one-word write of a channel setting, pinned so that the model
        knows the edge at which the channel takes it."""
        cycle = self.clock if cycle is None else cycle
        start = self.write(axis, address, [value], cycle=cycle)
        old = self.settings[axis]
        coefficients = list(old.coefficients)
        offset, hysteresis = old.offset, old.hysteresis
        if address == OFFSET:
            offset = value & 0xFFF
        elif address == HYSTERESIS:
            hysteresis = value & 0x7FF
        else:
            coefficients[address - COEFFICIENT] = value & 0xFFF
        field = (value & 0x7FF) if address == HYSTERESIS else (value & 0xFFF)
        self.setting_writes.append((axis, address - OFFSET, field, start + WRITE_LOAD))
        self.settings[axis] = Config(offset, hysteresis, coefficients)
        self.changes[axis].append((start + WRITE_LOAD, self.settings[axis]))
        return start

    def special(self, kind, flags=0, length=0, payload=(), cycle=None):
        start = self.clock if cycle is None else cycle
        self.actions.append(("special", start, kind, flags, length, list(payload)))
        busy = {TIMESTAMPS: AXIS_WORD_CYCLES * (length + 2) + 3 * PACKET_CYCLES,
                COUNTERS: TOP_WORD_CYCLES * 4 + PACKET_CYCLES,
                GROUP_DROPS: 2 * PACKET_CYCLES + 8,
                DROPPED_RANGE: AXIS_WORD_CYCLES * 2 + PACKET_CYCLES,
                TIMESTAMP_RACE: AXIS_WORD_CYCLES * ((payload[0] & 0xFFFF) + 2) + 3 * PACKET_CYCLES if payload else 4}
        self.clock = max(self.clock, start) + busy.get(kind, 4)
        return start

    def wait(self, cycle):
        self.clock = max(self.clock, cycle)

    def strobe_train(self, start, stop, rate_mhz=20.0):
        step = SAMPLE_RATE_MHZ / rate_mhz
        k = 0
        while True:
            edge = start + int(round(k * step))
            if edge >= stop:
                break
            self.strobes.append(edge)
            k += 1

    def hardware_reset(self, start, length):
        self.resets.append((start, start + length))


# ------------------------------------------------------------------
# Expected words
# ------------------------------------------------------------------

def near_reset_edge(run, edge):
    return any(low - 3 <= edge <= low or high - 1 <= edge <= high + 6 for low, high in run.resets[1:])


def stimulus_strobes(run):
    return [edge for edge in run.strobes if not near_reset_edge(run, edge)]


def strobe_taken(run, edge):
    for low, high in run.resets:
        if low - 3 <= edge <= high + 6:
            return False
    return True


def last_reset_before(run, cycle):
    return max(high for low, high in run.resets if high <= cycle)


def control_state(run, axis, edge):
    """(state, epoch start) with state 'run', 'stop' or None when unsure."""
    reset = last_reset_before(run, edge)
    events = [(c, v) for c, v in run.controls[axis] if c >= reset]
    state, start = "stop", reset
    for cycle, value in events:
        if cycle <= edge - EFFECT:
            if value == 1 and state != "run":
                state, start = "run", cycle
            elif value == 0:
                state, start = "stop", cycle
        elif cycle <= edge:
            return None, None
    if reset > edge - EFFECT:
        return None, None
    return state, start


def build_expectations(run):
    cycles = run.cycles
    all_crossings, present, measured = measure(run)
    reference = reference_track(measured[0])
    table = gain_table()
    strobes = [e for e in stimulus_strobes(run) if strobe_taken(run, e)]

    # filter histories for every run epoch of every axis
    tracks = {}
    rows = []
    sequence = 0
    last_reset = 0
    for edge in strobes:
        reset = last_reset_before(run, edge)
        if reset != last_reset:
            sequence = 0
            last_reset = reset
        row = {"edge": edge, "sequence": sequence & 0xFF, "axes": []}
        sequence += 1
        instant = edge - 0.5
        reference_phase = float(run.beats[0].phase(instant))
        for axis in range(4):
            beat = run.beats[axis + 1]
            truth = float(beat.phase(instant)) - reference_phase
            item = {"code": EXPECT_NO_DROP, "truth": truth, "tolerance": 0.0, "model": 0.0,
                    "n_low": -32768, "n_high": 32767, "age_low": 0, "age_high": 255}
            for low, high in run.no_drop_check[axis]:
                if low <= edge <= high:
                    item["code"] &= ~EXPECT_NO_DROP
            state, start = control_state(run, axis, edge)
            if run.unchecked[axis] or state is None:
                row["axes"].append(item)
                continue
            if state == "stop":
                item["code"] |= EXPECT_STOPPED | EXPECT_INVALID | EXPECT_NOT_LOST | EXPECT_SETTLING
                item["age_low"] = 255
                row["axes"].append(item)
                continue
            item["code"] |= EXPECT_RUNNING
            key = (axis, start)
            if key not in tracks:
                tracks[key] = track_axis(measured[axis + 1], reference, start, table)
            track = tracks[key]
            lost_state = "clear"
            for low, certain, until in run.lost[axis]:
                if start <= low and edge >= low:
                    lost_state = "lost" if edge >= certain else "unsure"
            if lost_state == "lost":
                item["code"] |= EXPECT_LOST | EXPECT_INVALID
                item["age_low"] = 255
                row["axes"].append(item)
                continue
            if lost_state == "clear":
                item["code"] |= EXPECT_NOT_LOST
            newest = [n for _, _, n in measured[axis + 1] if n >= start]
            most = sum(1 for n in newest if n + UPDATE_READY_MIN <= edge)
            least = sum(1 for n in newest if n >= start + EFFECT and n + UPDATE_READY_MAX <= edge)
            settle = run.settle[axis]
            skip = any(low <= edge <= high for low, high in run.position_skip[axis])
            if lost_state == "clear" and least >= settle + 2 and not skip:
                candidates = track.estimates(edge)
                if candidates:
                    errors = [c - truth for c in candidates]
                    item["code"] |= CHECK_POSITION
                    item["tolerance"] = max(abs(e) for e in errors) + QUANTIZATION_MARGIN + TOLERANCE_FLOOR
                    item["model"] = float(np.mean(errors))
                    first = track.first_phases(start, EFFECT + 20)
                    if not run.offset_free[axis] and first:
                        item["n_low"] = int(round(min(first) - 0.1))
                        item["n_high"] = int(round(max(first) + 0.1))
                    times = [(n, t) for _, t, n in measured[axis + 1] if n >= start]
                    near = [t for n, t in times if n + UPDATE_READY_MIN <= edge]
                    far = [t for n, t in times if n + UPDATE_READY_MAX <= edge]
                    if near and far:
                        item["age_low"] = max(0, int(math.floor(instant - near[-1])) - 1)
                        item["age_high"] = min(255, int(math.ceil(instant - far[-1])) + 1)
            elif most <= settle - 2 and not skip:
                item["code"] |= EXPECT_INVALID | EXPECT_SETTLING
            row["axes"].append(item)
        rows.append(row)
    return all_crossings, present, measured, rows


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def q16(value):
    return int(round(value * 65536)) & 0xFFFFFFFFFFFFFFFF


def pack16(values):
    word = 0
    for k, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * k)
    return word


def write_hex(path, words, width=16):
    with open(path, "w") as handle:
        handle.write(f"// {os.path.basename(path)} written by model/gen_cases.py\n")
        handle.write(f"{len(words):0{width}x}\n")
        for word in words:
            handle.write(f"{word & ((1 << (4 * width)) - 1):0{width}x}\n")


def stimulus_words(run):
    samples = [beat.samples(run.cycles) for beat in run.beats]
    reset = np.ones(run.cycles, dtype=int)
    for low, high in run.resets:
        reset[low:high] = 0
    strobe = np.zeros(run.cycles, dtype=int)
    for edge in stimulus_strobes(run):
        strobe[edge:edge + STROBE_HIGH] = 1
    words = []
    for n in range(run.cycles):
        word = 0
        for channel in range(5):
            word |= (int(samples[channel][n]) & 0xFFF) << (12 * channel)
        word |= int(strobe[n]) << 60
        word |= int(reset[n]) << 61
        word |= int(run.pos_ready[n]) << 62
        word |= int(run.rsp_ready[n]) << 63
        words.append(word)
    return words


def action_words(run):
    words = []
    for action in sorted(run.actions, key=lambda a: a[1]):
        if action[0] == "send":
            _, cycle, flags, request, response = action
            words.append((SEND << 56) | (flags << 48) | (len(request) << 32) | cycle)
            for data, last in request:
                words.append((int(last) << 32) | data)
            words.append(len(response))
            for mask, value in response:
                words.append((mask << 32) | value)
        else:
            _, cycle, kind, flags, length, payload = action
            words.append((kind << 56) | (flags << 48) | (length << 32) | cycle)
            words.extend(payload)
    return words


def row_words(rows):
    words = []
    for row in rows:
        axes = row["axes"]
        words.append(row["edge"])
        codes = sum(item["code"] << (8 * k) for k, item in enumerate(axes))
        words.append((row["sequence"] << 32) | codes)
        for item in axes:
            words.append(q16(item["truth"]))
        words.append(pack16([min(int(round(i["tolerance"] * 65536)), 0xFFFF) for i in axes]))
        words.append(pack16([i["n_low"] for i in axes]))
        words.append(pack16([i["n_high"] for i in axes]))
        words.append(pack16([int(round(i["model"] * 65536)) for i in axes]))
        words.append(pack16([(i["age_low"] << 8) | i["age_high"] for i in axes]))
    return words


def fit_excess(run, epochs, axes):
    """Largest distance of an exact instant from its true crossing beyond the fit bound.

    Crossings within 8 samples of an amplitude change, a frequency
    breakpoint, a phase bump or a channel setting's load are left out,
    because the beat is not a sine there or the taps are mixed.
    """
    worst = 0.0
    for axis in range(4):
        beat = run.beats[axis + 1]
        changes = [time for time, _ in beat.amplitude_points[1:]]
        changes += [center for center, _, _ in beat.bumps] + list(beat.times[1:])
        changes += [edge for edge, _ in run.changes[axis]]
        truth = np.array([time for _, time in beat.crossings(run.cycles)])
        for epoch, _, instant, _, _ in axes[axis]:
            time = instant / INSTANT_UNITS + epochs[epoch][0] + 1
            if any(abs(time - change) < 8 for change in changes) or len(truth) == 0:
                continue
            nearest = float(truth[np.argmin(np.abs(truth - time))])
            frequency = float(beat.rate(nearest)) * SAMPLE_RATE_MHZ
            worst = max(worst, abs(time - nearest) - worst_fit_error(frequency, FIT_WINDOW, steps=64))
    return worst


def exact_crossings(run):
    samples = [beat.samples(run.cycles) for beat in run.beats]
    return exact_block(samples, run.resets, run.cycles, run.changes)


def channel_words(run):
    epochs, lost, axes = exact_crossings(run)
    excess = fit_excess(run, epochs, axes)
    if excess > TIMESTAMP_MARGIN:
        raise RuntimeError(f"{run.name}: an exact instant lies {excess:.3f} sample beyond the fit bound")
    words = []
    for number, (origin, end) in enumerate(epochs):
        words.append((EPOCH_RECORD << 60) | (number << 52) | (origin << 24) | end)
    for number, first, last in lost:
        words.append((LOST_RECORD << 60) | (number << 52) | (first << 24) | last)

    for axis, index, value, edge in run.setting_writes:
        words.append((SETTING_RECORD << 60) | (axis << 56) | (index << 52) | (value << 40) | edge)
    for axis in range(4):
        for number, arrival, instant, phase, release in axes[axis]:
            words.append((CROSSING_RECORD << 60) | (axis << 58) | (number << 56) | (arrival << 32) | instant)
            words.append(((release & 0xFFFFFF) << 40) | phase)
    return words


def loaded_entries(run, axis):
    entries = set()
    for action in run.actions:
        if action[0] != "send":
            continue
        words = action[3]
        request = words[0][0]
        if request >> 28 != WRITE or (request >> 24) & 0xF != axis:
            continue
        address = (request >> 12) & 0xFFF
        for k in range(1, min(len(words), (request & 0xFF) + 2)):
            if (address + k - 1) & 1 and address + k - 1 >= GAIN:
                entries.add((address + k - 1 - GAIN) >> 1)
    return entries


def unloaded_entries(run):
    """Gain entries that running axes read but no write of the run has loaded."""
    _, _, axes = exact_crossings(run)
    missing = {}
    for axis in range(4):
        starts = [cycle for cycle, value in run.controls[axis] if value == 1]
        if not starts:
            continue
        loaded = loaded_entries(run, axis)
        used = set()
        previous = None
        for epoch, arrival, instant, _, _ in axes[axis]:
            lost = any(low <= arrival <= until for low, _, until in run.lost[axis])
            if previous is not None and arrival > starts[0] + 30 and previous[0] == epoch and not lost:
                interval = (instant - previous[1]) & 0xFFFFFFFF
                if interval < 24 * INSTANT_UNITS:
                    used.add(min(max((interval - 1024) >> 4, 0), 255))
            previous = (epoch, instant)
        if used - loaded:
            missing[axis] = sorted(used - loaded)
    return missing


def exact_arrivals(run, axis, start):
    _, _, axes = exact_crossings(run)
    return [arrival for _, arrival, _, _, _ in axes[axis] if arrival >= start]


def crossing_words(run, all_crossings, present, measured):
    words = []
    for axis in range(4):
        beat = run.beats[axis + 1]
        for (fringe, time), mark in zip(all_crossings[axis + 1], present[axis + 1]):
            if mark != 1:
                continue
            frequency = float(beat.rate(time)) * SAMPLE_RATE_MHZ
            bound = worst_fit_error(frequency, FIT_WINDOW, steps=64) + TIMESTAMP_MARGIN
            units = min(int(math.ceil(bound * INSTANT_UNITS)), 1023)
            instant = int(round(time * INSTANT_UNITS))
            words.append((axis << 62) | (units << 52) | ((newest_sample(time) & 0xFFFFF) << 32) | instant)
    return words


# ------------------------------------------------------------------
# Common set-up
# ------------------------------------------------------------------

def gain_range(run, axis, measured):
    instants = [t for _, t, _ in measured[axis + 1]]
    if len(instants) < 2:
        return 0, 255
    intervals = np.diff(instants)
    intervals = intervals[intervals < 24.0]
    return gain_index(float(intervals.min()) - 0.25), gain_index(float(intervals.max()) + 0.25)


def load_gains(run, axis, low, high):
    table = gain_table()
    entry = low
    while entry <= high:
        last = min(entry + 127, high)
        values = []
        for k in range(entry, last + 1):
            values.extend(table[k])
        run.write(axis, GAIN + 2 * entry, values)
        entry = last + 1


def set_up(run, measured, axes=(0, 1, 2, 3), settle=None):
    run.read(TOP, IDENTIFICATION, [IDENTIFICATION_VALUE])
    for axis in axes:
        if settle is not None:
            run.settle[axis] = settle
            run.write(axis, SETTLE_COUNT, [settle])
        low, high = gain_range(run, axis, measured)
        if run.gain_extra[axis] is not None:
            extra_low, extra_high = run.gain_extra[axis]
            if extra_high < low - 1 or extra_low > high + 1:
                load_gains(run, axis, extra_low, extra_high)
            else:
                low, high = min(low, extra_low), max(high, extra_high)
        load_gains(run, axis, low, high)


def start_axes(run, axes=(0, 1, 2, 3), cycle=None):
    for axis in axes:
        run.control(axis, 1, cycle=cycle)
        cycle = None


def measure(run):
    """Crossings for the tolerance model, with each axis's last settings."""
    all_crossings, present, measured = [], [], []
    for channel, beat in enumerate(run.beats):
        crossings = beat.crossings(run.cycles)
        config = run.settings[channel - 1] if channel > 0 else None
        reported, marks = channel_crossings(beat, beat.samples(run.cycles), crossings, config=config)
        all_crossings.append(crossings)
        present.append(marks)
        measured.append(reported)
    return all_crossings, present, measured


def quick_measure(run):
    return measure(run)[2]


def finish(run):
    """End the run once its traffic is done; the stimulus is lengthened to cover it."""
    end = max(run.cycles - 40, run.clock + 40)
    if end + 40 > run.cycles:
        extra = end + 40 - run.cycles
        run.pos_ready = np.concatenate((run.pos_ready, np.ones(extra, dtype=int)))
        run.rsp_ready = np.concatenate((run.rsp_ready, np.ones(extra, dtype=int)))
        run.cycles = end + 40
    run.special(END, cycle=end)


def fixed_beats(run, frequencies, phases=None):
    phases = phases if phases is not None else run.random.uniform(0.0, 1.0, 4)
    for axis, frequency in enumerate(frequencies):
        run.beats[axis + 1] = Beat(frequency, float(phases[axis]))


def status_read(run, axis, mask, value, cycle=None, flags=WAIT_RESPONSE):
    return run.read(axis, STATUS, [(mask, value)], cycle=cycle, flags=flags)


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def workload():
    run = Run("workload", 5200, 1)
    fixed_beats(run, [32.6, 7.4, 26.3, 14.0])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    set_up(run, quick_measure(run))
    start_axes(run)

    # Axis 3 crosses every 9.5 cycles and the burst reads one entry every
    # 10, so the reads, started two entries ahead of the writes, meet them.
    for cycle in (3600, 4000):
        run.special(TIMESTAMP_RACE, flags=3, length=1, payload=[(2 << 16) | 48], cycle=cycle)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03, cycle=run.cycles - 400)
        run.read(axis, DROPPED, [0])
    run.special(COUNTERS)
    run.special(FIGURES, cycle=run.cycles - 60)
    finish(run)
    return run


def hard_reset():
    run = Run("hard_reset", 6000, 2)
    fixed_beats(run, [24.0, 16.0, 30.0, 10.0])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    measured = quick_measure(run)
    set_up(run, measured, settle=16)
    start_axes(run)
    begin = run.clock
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03, cycle=begin + 500)

    # reset with a long read response and position words in flight
    reset_start, reset_length = begin + 700, 7
    run.read(0, GAIN + 2 * gain_range(run, 0, measured)[0], [(0, 0)] * 40, flags=0, cycle=reset_start - 60)
    run.hardware_reset(reset_start, reset_length)
    run.wait(reset_start + reset_length)
    first = reset_start + reset_length
    run.read(TOP, IDENTIFICATION, [IDENTIFICATION_VALUE], cycle=first, flags=0)
    run.read(TOP, CAPTURE_STATUS, [(0x10000, 0)])
    for axis in range(4):
        run.read(axis, CONTROL, AXIS_RESET)
    for axis in range(4):
        run.special(TIMESTAMPS, flags=axis | FROM_ENTRY_ZERO, length=16)
        run.write(axis, GAIN + 2 * 254 + 1, [0x3C3C3C + axis])
        run.read(axis, GAIN + 2 * 254, [0, 0x3C3C3C + axis])

    # axes stay in soft reset until the run bit is written again
    run.wait(run.clock + 300)
    set_up(run, measured, settle=16)
    start_axes(run)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03, cycle=5300)

    # The reference is silent across a third reset, so axis 2 crosses before
    # the first reference crossing and must use the cleared reference fields,
    # not those that the top still holds from before the reset.
    reset_start, reset_length = 5400, 7
    first = reset_start + reset_length
    run.beats[0].amplitude_at(reset_start - 8, 1000).amplitude_at(reset_start - 7, 0)
    run.beats[0].amplitude_at(first + 12, 0).amplitude_at(first + 13, 1000)
    run.hardware_reset(reset_start, reset_length)
    run.wait(first)
    run.control(2, 1, cycle=first)

    # SETTLE_COUNT is back at 64, which the tolerance rows do not follow
    run.position_skip[2].append((first, run.cycles + 1000))
    status_read(run, 2, 0x1F, 0x01, cycle=first + 300)
    finish(run)
    return run


def soft_reset():
    run = Run("soft_reset", 5400, 3)
    fixed_beats(run, [20.0 + 12.6, 20.0 - 12.6, 25.0, 17.0])
    run.beats[3].dc = TRIMMED_DC
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    measured = quick_measure(run)
    set_up(run, measured, settle=16)
    start_axes(run)
    begin = run.clock

    # axis 2 held for a while and configured meanwhile
    run.control(2, 0, cycle=begin + 400)
    run.read(2, STATUS, [(0x1F, 0)])
    run.read(2, TIMESTAMP_INDEX, [0])
    run.special(TIMESTAMPS, flags=2 | FROM_ENTRY_ZERO, length=16)
    low, _ = gain_range(run, 2, measured)
    table = gain_table()
    run.read(2, GAIN + 2 * low, list(table[low]) + list(table[low + 1]))

    # The reset taps reject the beat's DC. The new ones pass it, so the
    # trim must remove it before axis 2 runs again.
    run.position_skip[2].append((0, begin + 800))
    for address, value in zip((OFFSET, HYSTERESIS, COEFFICIENT, COEFFICIENT + 1, COEFFICIENT + 2, COEFFICIENT + 3),
                              [TRIMMED_DC, 96] + PASS_DC_COEFFICIENTS):
        run.setting(2, address, value, cycle=run.clock + 10)
    run.control(2, 1, cycle=begin + 800)
    run.special(TIMESTAMPS, flags=2, length=16, cycle=begin + 1000)

    # axis 1 pulsed, then read in the first cycle after the pulse ends
    pulse = begin + 1300
    run.control(1, 0, cycle=pulse, flags=0)
    run.control(1, 1, cycle=pulse, flags=0)
    run.read(1, STATUS, [(0x1F, 0x01)], flags=WAIT_RESPONSE, cycle=pulse)

    # axis 3's channel settings moved one at a time while it runs, each
    # followed by its timestamps across the change
    for k, (address, value) in enumerate(RUNNING_SETTINGS):
        change = begin + 1600 + 450 * k
        run.setting(3, address, value, cycle=change)
        run.special(TIMESTAMPS, flags=3, length=16, cycle=change + 60)
        run.position_skip[3].append((change, change + 80))
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03, cycle=run.cycles - 300)
    finish(run)
    return run


def configuration():
    run = Run("config", 9400, 4)
    fixed_beats(run, [20.0, 22.0, 18.0, 20.0])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120, rate_mhz=5.0)
    run.unchecked[3] = True
    measured = quick_measure(run)
    table = gain_table()

    # reset values
    run.read(TOP, IDENTIFICATION, [IDENTIFICATION_VALUE, (0x10000, 0), 0, (0x1, 0), 0, 64,
                                   (0, 0), (0, 0), (0, 0), (0, 0)])
    for axis in range(4):
        run.read(axis, CONTROL, [0, 0, 0, 64, (0, 0), (0, 0), (0, 0), (0, 0), 64, 0, 0])
    run.write(TOP, REFERENCE_STATUS, [0x2])
    run.read(TOP, REFERENCE_STATUS, [(0x3, 0)])

    # a K2 write with no K1 since the reset takes the cleared holding register
    for axis in range(4):
        run.write(axis, GAIN + 2 * SWEEP_ENTRIES[0] - 3, [0x5A5A5A])
        run.read(axis, GAIN + 2 * SWEEP_ENTRIES[0] - 4, [0, 0x5A5A5A])

    # distinct values in every writable register and gain word of the held axes
    for axis in range(4):
        run.write(axis, CONTROL, [0xFFFFFFFE])
        offset = (0x5A0 if axis % 2 == 0 else 0xA60) + axis
        hysteresis = 0x731 + 3 * axis
        coefficients = [0x5F0 + 0x20 * k + 0x3 * axis for k in range(3)] + [0x7F0 + axis]
        settle = 0x1234 + 0x101 * axis
        written = [offset, hysteresis] + coefficients + [settle]
        run.write(axis, OFFSET, [value | 0xA5A5F000 for value in written[:6]] + [settle | 0x5A5A0000])
        run.read(axis, CONTROL, [0, 0] + written + [0, 0])
        words = []
        for entry in SWEEP_ENTRIES:
            words.append(0x800000 | ((entry * 0x1357 + axis * 0x2468) & 0x7FFFFF))
            words.append(0x800000 | ((entry * 0x2C1B + axis * 0x0F0F) & 0x7FFFFF))
        run.write(axis, GAIN + 2 * SWEEP_ENTRIES[0], [w | 0xFF000000 for w in words])
        run.read(axis, GAIN + 2 * SWEEP_ENTRIES[0], words)
        run.write(axis, OFFSET, CHANNEL_RESET + [64])

        # K1 stays held across a write to another register
        entry = SWEEP_ENTRIES[0] - 1
        held = 0xC0FFEE ^ (axis << 4)
        run.write(axis, GAIN + 2 * entry, [held])
        run.write(axis, OFFSET, [0])
        run.write(axis, GAIN + 2 * entry + 1, [0x81234 + axis])
        run.read(axis, GAIN + 2 * entry, [held, 0x81234 + axis])
    run.write(TOP, TOP_OFFSET, CHANNEL_RESET)
    run.read(TOP, IDENTIFICATION, [IDENTIFICATION_VALUE, (0x10000, 0), 0, (0x1, 0)] + CHANNEL_RESET)

    # register write and read back, unused bits read zero
    run.write(3, OFFSET, [0xFFFFF123, 0xFFFFFFFF])
    run.write(3, SETTLE_COUNT, [0x12345678])
    run.read(3, OFFSET, [0x123, 0x7FF])
    run.read(3, SETTLE_COUNT, [0x5678])
    run.write(3, COEFFICIENT, [0xFFFFF801, 0x7FF, 0x123, 0x456])
    run.read(3, COEFFICIENT, [0x801, 0x7FF, 0x123, 0x456])
    run.write(TOP, TOP_OFFSET, [0x00000FFF])
    run.read(TOP, TOP_OFFSET, [0xFFF])
    run.write(TOP, TOP_OFFSET, [0])
    run.write(3, SETTLE_COUNT, [64], flags=WAIT_RESPONSE | IDLE_GAPS)

    # gains: whole entries, K1 held for the next K2 write
    run.write(3, GAIN + 2 * 10, [0x123456, 0x654321, 0xABCDEF, 0x0FEDCB])
    run.read(3, GAIN + 2 * 10, [0x123456, 0x654321, 0xABCDEF, 0x0FEDCB])
    run.write(3, GAIN + 2 * 20, [0x111111])
    run.read(3, GAIN + 2 * 10, [0x123456, 0x654321])
    run.write(3, GAIN + 2 * 21 + 1, [0x222222])
    run.read(3, GAIN + 2 * 20, [(0, 0), (0, 0), 0x111111, 0x222222])

    # malformed packets
    for opcode in (0, 3, 15):
        request = header(opcode, 0, CONTROL, 0)
        run.send([(request, True)], [(0xFFFFFFFF, response_header(request, 1))])
    request = header(WRITE, 5, CONTROL, 1)
    run.send([(request, False), (7, False), (7, True)], [(0xFFFFFFFF, response_header(request, 1))])
    request = header(READ, 15, CONTROL, 0)
    run.send([(request, True)], [(0xFFFFFFFF, response_header(request, 1))])
    request = header(WRITE, 3, OFFSET, 3)
    run.send([(request, False), (0x11, False), (0x22, True)], [(0xFFFFFFFF, response_header(request, 2))])
    run.read(3, OFFSET, [0x11, 0x22, (0, 0)])
    request = header(WRITE, 3, OFFSET, 0)
    run.send([(request, True)], [(0xFFFFFFFF, response_header(request, 2))])
    request = header(WRITE, 3, OFFSET, 1)
    run.send([(request, False), (0x33, False), (0x44, False), (0x55, False), (0x66, True)],
             [(0xFFFFFFFF, response_header(request, 3))])
    run.read(3, OFFSET, [0x33, 0x44, (0x0, 0)])
    run.read(3, COEFFICIENT, [0x801])
    request = header(READ, 3, OFFSET, 1)
    run.send([(request, False), (0x99, False), (0x98, True)],
             [(0xFFFFFFFF, response_header(request, 3)), 0x33, 0x44])
    run.write(3, STATUS, [1], status=4)
    run.write(3, DROPPED, [1], status=4)
    run.write(3, TIMESTAMP + 5, [1], status=4)
    run.write(TOP, IDENTIFICATION, [1], status=4)
    run.write(TOP, STROBE_SEQUENCE, [1], status=4)
    run.read(3, 0x00B, [0], status=4)
    run.read(3, 0x0FF, [0], status=4)
    run.read(TOP, 0x00D, [0, 0], status=4)
    run.read(3, SETTLE_COUNT, [64, 0, 0, 0, 0], status=4)
    run.write(3, 0x00B, [5, 6], status=4)
    request = header(WRITE, 3, STATUS, 2)
    run.send([(request, False), (0, False), (0x77, True)], [(0xFFFFFFFF, response_header(request, 2))])
    run.read(3, OFFSET, [0x77])
    request = header(READ, 3, CONTROL, 0, reserved=0xF)
    run.send([(request, True)], [(0xFFFFFFFF, response_header(request, 0)), 0])

    # the longest packets: 256 words each way
    run.write(3, GAIN, [k for entry in range(128) for k in table[entry]], flags=WAIT_RESPONSE | IDLE_GAPS)
    run.read(3, GAIN + 200, [k for entry in range(100, 116) for k in table[entry]])

    # three axes run, with the run bit written inside a burst
    for axis in range(3):
        load_gains(run, axis, *gain_range(run, axis, measured))
        run.write(axis, SETTLE_COUNT, [16])
        run.settle[axis] = 16
    start = run.write(0, CONTROL, [1, 0, 0, 64], status=4, flags=WAIT_RESPONSE | IDLE_GAPS, cycle=run.clock)
    run.controls[0].append((start, 1))
    start_axes(run, axes=(1, 2))
    begin = run.clock

    # responses held back by rsp_ready, and back-to-back requests
    for cycle in range(begin + 100, begin + 400):
        run.rsp_ready[cycle] = int(run.random.random() < 0.4)
    run.rsp_ready[begin + 500:begin + 600] = 0
    run.read(1, GAIN, [(0, 0)] * 24, cycle=begin + 100)
    run.read(1, GAIN, [(0, 0)] * 16, cycle=begin + 495, flags=0)
    run.read(2, HYSTERESIS, [64], flags=0)
    run.read(TOP, TOP_HYSTERESIS, [64], flags=0)
    run.special(COUNTERS, cycle=begin + 700)
    run.special(COUNTERS, cycle=begin + 1100)
    for axis in range(3):
        run.special(TIMESTAMPS, flags=axis, length=32, cycle=begin + 1200 + 360 * axis)
        status_read(run, axis, 0x1F, 0x03)

    # gain writes and reads that meet the running filters' own table reads
    for axis in (1, 2):
        words = [0x400000 + 0x10101 * k + 0x80000 * axis for k in range(32)]
        run.write(axis, GAIN + 2 * TRAFFIC_ENTRIES[0], words)
        run.read(axis, GAIN + 2 * TRAFFIC_ENTRIES[0], words)
        # K2 alone stores with the K1 held from the burst
        for k, entry in enumerate(TRAFFIC_ENTRIES[:8]):
            run.write(axis, GAIN + 2 * entry + 1, [0x300000 + 0x1111 * k + axis])
            run.read(axis, GAIN + 2 * entry, [words[-2], 0x300000 + 0x1111 * k + axis])
    finish(run)
    return run


def backpressure():
    run = Run("backpressure", 5600, 5)
    fixed_beats(run, [29.0, 11.0, 20.0, 23.0])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 500)
    set_up(run, quick_measure(run), settle=16)
    start_axes(run)
    begin = run.clock + 200
    run.pos_ready[begin:begin + 1100] = 0
    for cycle in range(begin + 1100, run.cycles):
        run.pos_ready[cycle] = int(run.random.random() < 0.92)
    for cycle in range(begin + 1250, begin + 1550):
        run.rsp_ready[cycle] = int(run.random.random() < 0.25)
    run.read(TOP, CAPTURE_STATUS, [(0x10000, 0x10000)], cycle=begin + 1050)
    run.read(0, TIMESTAMP, [(0, 0)] * 16, cycle=begin + 1250)
    run.special(GROUP_DROPS, flags=1, cycle=run.cycles - 300)
    run.read(TOP, CAPTURE_STATUS, [(0x10000, 0)])
    run.special(GROUP_DROPS)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03)
    finish(run)
    return run


def fit_sweep(start=None):
    if start is None:
        return fit_sweep(start=fit_sweep(start=1000).clock + 200)
    run = Run("fit_sweep", start + 3300, 6)
    bands = [(7.4, 13.7), (13.7, 20.0), (20.0, 26.3), (26.3, 32.6)]
    stop = run.cycles - 500
    for axis, (low, high) in enumerate(bands):
        beat = Beat(low, float(run.random.uniform()))
        beat.hold_until(start).ramp_to(stop, high)
        run.beats[axis + 1] = beat
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    set_up(run, quick_measure(run), settle=16)
    start_axes(run)
    for check in range(2):
        for axis in range(4):
            run.special(TIMESTAMPS, flags=axis, length=24, cycle=start + 300 + 1000 * check + 240 * axis)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03)
    finish(run)
    return run


def common_beat(first=None):
    if first is None:
        return common_beat(first=common_beat(first=4000).controls[0][0][0] + 300)
    steps = [7.4, 9.0, 11.0, 13.5, 16.0, 19.0, 22.5, 26.0, 29.5, 32.6]
    hold, ramp = 420, 20
    run = Run("common_beat", first + hold * len(steps), 7)
    beat = Beat(steps[0], 0.21)
    for k, frequency in enumerate(steps[1:]):
        change = first + k * hold
        beat.hold_until(change).ramp_to(change + ramp, frequency)
    run.beats[0] = beat
    run.beats[1] = Beat(20.0).copy_phase_from(beat)
    for axis, frequency in ((1, 16.0), (2, 24.0), (3, 30.0)):
        run.beats[axis + 1] = Beat(frequency, float(run.random.uniform()))
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    run.unchecked[1:] = [True, True, True]
    for k in range(len(steps) - 1):
        change = first + k * hold
        run.position_skip[0].append((change, change + 300))
    set_up(run, quick_measure(run), axes=(0,), settle=16)
    start_axes(run, axes=(0,))
    for k in range(4):
        run.special(TIMESTAMPS, flags=0, length=24, cycle=first + 250 + 2 * hold * k)
    finish(run)
    return run


def doppler():
    run = Run("doppler", 4400, 8)
    fixed_beats(run, [20.0 + 12.6, 20.0 - 12.6, 20.0 + 12.6, 20.0 - 12.6], phases=[0.0, 0.3, 0.55, 0.8])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    set_up(run, quick_measure(run), settle=16)
    start_axes(run)
    for axis in range(4):
        run.special(TIMESTAMPS, flags=axis, length=24, cycle=run.cycles - 1400 + 260 * axis)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03, cycle=run.cycles - 300)
    finish(run)
    return run


def beat_lost():
    run = Run("beat_lost", 5000, 9)
    fixed_beats(run, [21.0, 15.0, 24.0, 28.0])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    run.gain_extra[3] = (248, 255)
    set_up(run, quick_measure(run), settle=16)

    # The last crossing before axis 0 fades comes early and reads entry 29.
    load_gains(run, 0, 26, 32)
    start_axes(run)
    gap_start = run.clock + 600
    gap_stop = gap_start + 400

    # axis 0 silent for a short while, cleared and restarted before axis 2 goes
    quiet_start = run.clock + 250
    quiet_stop = quiet_start + 120
    quiet = run.beats[1]
    quiet.amplitude_at(quiet_start, 1000).amplitude_at(quiet_start + 3, 0).amplitude_at(quiet_stop, 0)
    quiet.amplitude_at(quiet_stop + 3, 1000)
    quiet_clear = quiet_stop + 150
    run.lost[0].append((quiet_start, quiet_start + 80, quiet_clear))
    status_read(run, 0, 0x05, 0x05, cycle=quiet_stop + 60)
    run.control(0, 0, cycle=quiet_clear)

    # Crossings at the lost limit: 24 cycles apart on axis 3 is accepted, 25
    # on axis 0 loses it until its next soft reset. Both axes run unsettled,
    # because the missed crossings leave the fringe count short and a
    # settled axis would be lost by its innovation first.
    run.write(0, SETTLE_COUNT, [0xFFFF])
    run.control(0, 1)
    run.control(3, 0)
    run.write(3, SETTLE_COUNT, [0xFFFF])
    run.control(3, 1)
    for axis in (0, 3):
        run.position_skip[axis].append((quiet_clear, run.cycles))
    accepted = place_gap(run, 3, quiet_clear + 700, 4, 24)
    refused = place_gap(run, 0, quiet_clear + 700, 3, 25)
    for axis, entries in unloaded_entries(run).items():
        for entry in entries:
            load_gains(run, axis, entry, entry)
    run.lost[0].append((refused, refused + 80, refused + 400))
    status_read(run, 3, 0x1C, 0x00, cycle=accepted + 100)
    status_read(run, 0, 0x1C, 0x04, cycle=refused + 150)
    run.control(0, 0, cycle=refused + 400)
    run.control(0, 1)

    # axis 2 silent for long
    lost = run.beats[3]
    lost.amplitude_at(gap_start, 1000).amplitude_at(gap_start + 3, 0).amplitude_at(gap_stop, 0)
    lost.amplitude_at(gap_stop + 3, 1000)
    clear = gap_stop + 400
    run.lost[2].append((gap_start, gap_start + 80, clear))
    status_read(run, 2, 0x05, 0x05, cycle=gap_stop - 100)
    status_read(run, 2, 0x05, 0x05, cycle=gap_stop + 200)
    run.control(2, 0, cycle=clear)
    run.control(2, 1)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x01 if axis in (0, 3) else 0x03, cycle=run.cycles - 300)
    finish(run)
    return run


def early_crossing():
    run = Run("early_crossing", 6000, 10)
    fixed_beats(run, [18.0, 22.0, 30.0, 32.6])

    # axis 3: single crossings delayed so that the next one follows 3 cycles later
    beat = run.beats[4]
    rate = beat.rates[0]
    for fringe in range(int(beat.phase(1500)), int(beat.phase(5700)), 11):
        center = (fringe - beat.start_phase) / rate
        if 0.15 <= center % 1.0 <= 0.85:
            beat.bump(center, -0.9 * rate, 2.2)
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    run.gain_extra[1] = (0, 64)
    run.gain_extra[2] = (0, 64)
    run.gain_extra[3] = (0, 16)
    set_up(run, quick_measure(run), axes=(0, 1, 2, 3), settle=16)
    for axis in (1, 2):
        run.settle[axis] = 200
        run.write(axis, SETTLE_COUNT, [200])
    start_axes(run)

    # axes 2 and then 1: a burst at 3 samples a period while still settling
    begin = run.clock + 120
    counts = []
    for axis, at, after in ((2, begin, 30.0), (1, begin + 200, 22.0)):
        burst = run.beats[axis + 1]
        burst.hold_until(at).ramp_to(at + 10, 40.0).hold_until(at + 110)
        burst.ramp_to(at + 120, after)
        run.no_drop_check[axis].append((at - 10, at + 400))
        run.offset_free[axis] = True
    for axis, at in ((2, begin), (1, begin + 200)):
        counts.append(schedule_drops(exact_arrivals(run, axis, at - 60)))
    run.special(DROPPED_FLAG, flags=0x6)
    run.special(DROPPED_RANGE, flags=2, length=1, payload=[(counts[0] << 16) | counts[0]], cycle=begin + 500)
    run.special(DROPPED_RANGE, flags=1, length=1, payload=[(counts[1] << 16) | counts[1]])
    run.read(3, DROPPED, [0], cycle=run.cycles - 300)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03)
    finish(run)
    return run


def reference_lost():
    run = Run("reference_lost", 5200, 11)
    fixed_beats(run, [22.0, 18.0, 32.6, 7.4])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    set_up(run, quick_measure(run), settle=16)
    start_axes(run)
    gap_start = run.clock + 500
    gap_stop = gap_start + 67
    run.beats[0].amplitude_at(gap_start, 1000).amplitude_at(gap_start + 2, 0)
    run.beats[0].amplitude_at(gap_stop, 0).amplitude_at(gap_stop + 2, 1000)
    clear = gap_stop + 1400
    for axis in range(4):
        run.lost[axis].append((gap_start, gap_start + 80, clear))
    run.read(TOP, REFERENCE_STATUS, [(0x3, 0x3)], cycle=gap_start + 50)
    run.read(TOP, REFERENCE_STATUS, [(0x3, 0x2)], cycle=gap_stop + 100)
    for axis in range(4):
        status_read(run, axis, 0x11, 0x11)
    run.write(TOP, REFERENCE_STATUS, [0x2], cycle=clear - 50)
    run.read(TOP, REFERENCE_STATUS, [(0x3, 0x0)])
    for axis in range(4):
        run.control(axis, 0, cycle=clear if axis == 0 else None)
        run.control(axis, 1)
    for axis in range(4):
        status_read(run, axis, 0x1F, 0x03, cycle=run.cycles - 300)
    finish(run)
    return run


def dropout():
    run = Run("dropout", 5000, 12)
    fixed_beats(run, [26.0, 20.0, 25.0, 32.6])
    run.strobe_train(RESET_CYCLES + 12, run.cycles - 120)
    run.gain_extra[1] = (248, 255)
    run.gain_extra[3] = (248, 255)
    measured = quick_measure(run)
    set_up(run, measured, settle=16)

    # Crossings at the edges of a dropout move by up to 2 samples, so their
    # intervals read entries well above those of the steady beat.
    load_gains(run, 3, 4, 40)

    # axis 0: K1 above one half and the largest K2, never settled
    run.unchecked[0] = True
    run.settle[0] = 0xFFFF
    run.write(0, SETTLE_COUNT, [0xFFFF])
    low, high = gain_range(run, 0, measured)
    run.write(0, GAIN + 2 * low, [0x900000, 0xFFFFFF] * (high - low + 1))
    start_axes(run)
    first_lost = run.clock + 500
    clear = first_lost + 700
    for axis, delay, missed in ((1, 0, 2), (3, 200, 4)):
        begin, end = place_dropout(run.beats[axis + 1], first_lost + delay, missed, run.cycles)
        run.lost[axis].append((int(begin), int(end) + 80, clear))
    status_read(run, 1, 0x1D, 0x09, cycle=clear - 200)
    status_read(run, 3, 0x1D, 0x09)
    for axis in (1, 3):
        run.control(axis, 0, cycle=clear if axis == 1 else None)
        run.control(axis, 1)
    status_read(run, 0, 0x1F, 0x01, cycle=run.cycles - 300)
    for axis in range(1, 4):
        status_read(run, axis, 0x1F, 0x03)
    finish(run)
    return run


def place_gap(run, axis, after, missed, gap):
    """Silence an axis beat so that exactly `missed` crossings go and the
    crossings on either side arrive `gap` edges apart.

    Returns the instant at which the silence starts.
    """
    beat = run.beats[axis + 1]
    kept = list(beat.amplitude_points)
    period = 1.0 / float(beat.rate(after))
    for step in range(40):
        start = after + step * period
        beat.amplitude_points = list(kept)
        begin, end = place_dropout(beat, start, missed, run.cycles)
        reports = channel_reports(beat.samples(run.cycles), RESET_CYCLES + PARTITION_FIRST_EDGE, run.cycles,
                                  PARTITION_INPUT_DELAY, PARTITION_TIMEBASE_START, 0)
        arrivals = [arrival for arrival, instant, _ in reports
                    if begin - 20 < instant / INSTANT_UNITS + RESET_CYCLES + 1 < end + 20]
        if max(np.diff(arrivals), default=0) == gap:
            return int(begin)
    raise RuntimeError(f"no dropout gives a gap of {gap} edges on axis {axis}")


def place_dropout(beat, after, missed, cycles):
    """Silence the beat so that the channel misses exactly `missed` crossings.

    The filter's taps reach three samples either side, so the edges of the
    silence are searched with the channel model until no crossing is
    reported inside it and the crossings on either side are still reported.
    """
    crossings = beat.crossings(cycles)
    times = [t for _, t in crossings]
    first = next(k for k, t in enumerate(times) if t > after)
    kept = list(beat.amplitude_points)
    for lead in np.arange(0.5, 4.01, 0.25):
        for trail in np.arange(0.5, 4.01, 0.25):
            begin = times[first - 1] + lead
            end = times[first + missed - 1] + trail
            beat.amplitude_points = kept + [(begin - 1, 1000.0), (begin, 0.0), (end, 0.0), (end + 1, 1000.0)]
            reported, marks = channel_crossings(beat, beat.samples(cycles), crossings)
            inside = [t for _, t, _ in reported if times[first - 2] - 1 < t < times[first + missed + 1] + 1]
            wanted = [times[first - 2], times[first - 1], times[first + missed], times[first + missed + 1]]
            if len(inside) == 4 and all(abs(a - b) < 0.6 for a, b in zip(inside, wanted)):
                return begin, end
    raise RuntimeError("no dropout placement misses exactly the crossings asked for")


RUNS = [workload, hard_reset, soft_reset, configuration, backpressure, fit_sweep,
        common_beat, doppler, beat_lost, early_crossing, reference_lost, dropout]


def write_run(run):
    all_crossings, present, measured, rows = build_expectations(run)
    base = os.path.join(OUTPUT, run.name)
    write_hex(base + ".stim", stimulus_words(run))
    write_hex(base + ".actions", action_words(run))
    write_hex(base + ".strobes", row_words(rows))
    write_hex(base + ".crossings", crossing_words(run, all_crossings, present, measured))
    write_hex(base + ".channel", channel_words(run))
    missing = unloaded_entries(run)
    if missing:
        print(f"{run.name}: gain entries read but not loaded {missing}")
    checked = sum(1 for row in rows for item in row["axes"] if item["code"] & CHECK_POSITION)
    worst = max((item["tolerance"] for row in rows for item in row["axes"]), default=0.0)
    unsure = [sum(1 for m in marks if m == 0) for marks in present]
    starts = sorted(set(c for axis in run.controls for c, v in axis if v == 1))
    print(f"{run.name:15s} cycles {run.cycles:5d}  strobes {len(rows):4d}  checked words {checked:5d}  "
          f"worst tolerance {worst:.4f}  run writes {starts}  missed crossings {unsure}")
    return rows


def write_gains():
    with open(os.path.join(OUTPUT, "gains.txt"), "w") as handle:
        handle.write("# gains.txt written by model/gen_cases.py\n")
        handle.write("# entry  interval  K1        K2\n")
        for entry, (k1, k2) in enumerate(gain_table()):
            handle.write(f"{entry:7d}  {4.0 + (entry + 0.5) / 16:8.4f}  {k1:8d}  {k2:8d}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bench's stimulus and expected results")
    parser.add_argument("runs", nargs="*", help="run names (default: all)")
    arguments = parser.parse_args()
    os.makedirs(OUTPUT, exist_ok=True)
    write_gains()
    for make in RUNS:
        run = make()
        if arguments.runs and run.name not in arguments.runs:
            continue
        write_run(run)


if __name__ == "__main__":
    main()
