# ------------------------------------------------------------------
# top.py                      Top-level units, bit-accurate model
# ------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

FIT_WINDOW = 4

# ------------------------------------------------------------------
# Reset release, in clock edges counted from R0, the first edge that
# samples rst_n high
# ------------------------------------------------------------------
CORE_RELEASE_EDGE = 1           # top logic leaves reset after this edge
PARTITION_RELEASE_EDGE = 2      # partition rst_n pins rise after this edge
STROBE_RELEASE_EDGE = 2         # strobe synchronizer leaves reset after this edge
FIRST_STROBE_EDGE = 4           # earliest first-stage sampling edge of a strobe taken


def timebase_at_edge(edge):
    """Value that the top's timebase loads at edge R0 + edge."""
    return max(0, edge - CORE_RELEASE_EDGE)


# ------------------------------------------------------------------
# Configuration packets
# ------------------------------------------------------------------
OPCODE_WRITE = 1
OPCODE_READ = 2
TARGET_TOP = 4

STATUS_DONE = 0
STATUS_UNKNOWN = 1
STATUS_SHORT = 2
STATUS_LONG = 3
STATUS_ADDRESS = 4


def axis_mapped(address):
    return address <= 0x00A or 0x100 <= address <= 0x3FF


def axis_writable(address):
    return address == 0x000 or 0x002 <= address <= 0x008 or 0x200 <= address <= 0x3FF


def top_mapped(address):
    return address <= 0x00C


def top_writable(address):
    return address == 0x001 or 0x003 <= address <= 0x009


def mapped(target, address):
    return top_mapped(address) if target == TARGET_TOP else axis_mapped(address)


def writable(target, address):
    return top_writable(address) if target == TARGET_TOP else axis_writable(address)


def header_word(opcode, target, address, count, reserved=0):
    return (opcode << 28) | (target << 24) | (address << 12) | (reserved << 8) | count


def fixture_value(axis, address):
    """Contents of the testbench's stand-in axis registers before any write."""
    return 0x5A000000 | (axis << 20) | (address << 8) | ((address * 13 + axis) & 0xFF)


class AxisFixture:
    """Register file that answers for a partition in the decoder bench."""

    def __init__(self, axis):
        self.axis = axis
        self.values = {}

    def read(self, address):
        return self.values.get(address, fixture_value(self.axis, address))

    def write(self, address, data):
        self.values[address] = data


HYSTERESIS_RESET = 64
COEFFICIENT_RESET = (-388 & 0xFFF, -266 & 0xFFF, 312, 684)


class TopRegisters:
    """Top register bank of target 4."""

    def __init__(self, timebase=0, capture_words=0, strobe_sequence=0, reference_lost=0):
        self.timebase = timebase
        self.capture_words = capture_words
        self.strobe_sequence = strobe_sequence
        self.reference_lost = reference_lost
        self.overflow = 0
        self.dropped_groups = 0
        self.lost_since_cleared = 0
        self.timebase_high = 0
        self.offset = 0
        self.hysteresis = HYSTERESIS_RESET
        self.coefficient = list(COEFFICIENT_RESET)

    def group_dropped(self):
        self.overflow = 1
        self.dropped_groups = min(self.dropped_groups + 1, 0xFFFF)

    def lost(self):
        self.lost_since_cleared = 1

    def read(self, address):
        if address == 0x0:
            return 0x504D0000 | FIT_WINDOW
        if address == 0x1:
            return (self.overflow << 16) | self.capture_words
        if address == 0x2:
            return self.dropped_groups
        if address == 0x3:
            return (self.lost_since_cleared << 1) | self.reference_lost
        if address == 0x4:
            return self.offset
        if address == 0x5:
            return self.hysteresis
        if 0x6 <= address <= 0x9:
            return self.coefficient[address - 0x6]
        if address == 0xA:
            self.timebase_high = (self.timebase >> 32) & 0xFFFF
            return self.timebase & 0xFFFFFFFF
        if address == 0xB:
            return self.timebase_high
        if address == 0xC:
            return self.strobe_sequence
        return 0

    def write(self, address, data):
        if address == 0x1 and data & (1 << 16):
            self.overflow = 0
            self.dropped_groups = 0
        elif address == 0x3 and data & 0x2:
            self.lost_since_cleared = 0
        elif address == 0x4:
            self.offset = data & 0xFFF
        elif address == 0x5:
            self.hysteresis = data & 0x7FF
        elif 0x6 <= address <= 0x9:
            self.coefficient[address - 0x6] = data & 0xFFF


class ConfigDecoder:
    """Packet handling of the configuration decoder, word by word."""

    def __init__(self, axes, top):
        self.axes = axes
        self.top = top

    def _access(self, target, address, data=None):
        unit = self.top if target == TARGET_TOP else self.axes[target]
        if data is None:
            return unit.read(address)
        unit.write(address, data)
        return 0

    def run(self, words):
        """words: list of (data, last). Returns the response words as (data, last)."""
        responses = []
        position = 0

        def next_word():
            nonlocal position
            word = words[position]
            position += 1
            return word

        def discard():
            while True:
                _, last = next_word()
                if last:
                    return

        while position < len(words):
            header, header_last = next_word()
            opcode = header >> 28
            target = (header >> 24) & 0xF
            address = (header >> 12) & 0xFFF
            count = header & 0xFF
            unknown = opcode not in (OPCODE_WRITE, OPCODE_READ) or target > TARGET_TOP
            short = long = address_error = False

            if unknown:
                if not header_last:
                    discard()
            elif opcode == OPCODE_WRITE:
                if header_last:
                    short = True
                else:
                    index = 0
                    while True:
                        data, last = next_word()
                        if writable(target, address + index):
                            self._access(target, address + index, data)
                        else:
                            address_error = True
                        if index == count:
                            if not last:
                                long = True
                                discard()
                            break
                        if last:
                            short = True
                            break
                        index += 1
            else:
                final = address + count
                if target == TARGET_TOP:
                    address_error = final > 0x00C
                else:
                    address_error = not (final <= 0x00A or (address >= 0x100 and final <= 0x3FF))
                if not header_last:
                    long = True
                    discard()

            if unknown:
                status = STATUS_UNKNOWN
            elif short:
                status = STATUS_SHORT
            elif long:
                status = STATUS_LONG
            elif address_error:
                status = STATUS_ADDRESS
            else:
                status = STATUS_DONE
            reply = (header & 0xFFFFF0FF) | (status << 8)
            data_follows = opcode == OPCODE_READ and not unknown
            responses.append((reply, not data_follows))
            if data_follows:
                for index in range(count + 1):
                    word_address = address + index
                    value = self._access(target, word_address) if mapped(target, word_address) else 0
                    responses.append((value, index == count))
        return responses


# ------------------------------------------------------------------
# Capture buffer, cycle by cycle
# ------------------------------------------------------------------
GROUP_WORDS = 4
QUEUE_DEPTH = 4
BANK_ROWS = 256
FIFO_CAPACITY = 512
ADMIT_LIMIT = FIFO_CAPACITY - GROUP_WORDS
OVERFLOW_BIT = 9
AXIS_BIT = 14


class CaptureBuffer:
    """Register-level model of capture_buffer with its two banks."""

    def __init__(self):
        self.hold_data = [0] * GROUP_WORDS
        self.hold_full = False
        self.hold_index = 0
        self.overflow_pending = False
        self.write_pointer = 0
        self.read_pointer = 0
        self.fifo_count = 0
        self.read_stage = [None, None]          # bank of the read in each stage
        self.bank = [[None] * BANK_ROWS for _ in range(2)]
        self.bank_output = [None, None]         # macro output latch
        self.bank_read_data = [None, None]      # register at the macro pins
        self.queue = []                         # (data, last), entry 0 on the bus
        self.push_index = 0
        self.group_dropped = False

    def outputs(self):
        valid = len(self.queue) > 0
        data, last = self.queue[0] if valid else (0, False)
        return valid, data, last, self.fifo_count, self.group_dropped

    def step(self, group_valid, group_data, pos_ready):
        """One clock edge. Returns the word accepted on the bus in this cycle, or None."""
        in_flight = sum(stage is not None for stage in self.read_stage)
        credit = len(self.queue) + in_flight < QUEUE_DEPTH
        read = self.fifo_count != 0 and credit
        read_bank = self.read_pointer & 1
        bypass = self.hold_full and self.fifo_count == 0 and in_flight == 0 and credit
        words_left = GROUP_WORDS - self.hold_index
        if not self.hold_full or bypass:
            write_count = 0
        elif not read:
            write_count = 2 if words_left >= 2 else 1
        elif (self.write_pointer & 1) != read_bank:
            write_count = 1
        else:
            write_count = 0
        advance = 1 if bypass else write_count
        hold_free = not self.hold_full or self.hold_index + advance == GROUP_WORDS
        fifo_count_next = self.fifo_count + write_count - int(read)
        admit = group_valid and hold_free and fifo_count_next <= ADMIT_LIMIT
        drop = group_valid and not admit

        # bus
        accepted = None
        pop = len(self.queue) > 0 and pos_ready
        if pop:
            accepted = self.queue.pop(0)
        push_data = None
        if self.read_stage[1] is not None:
            push_data = self.bank_read_data[self.read_stage[1]]
        elif bypass:
            push_data = self.hold_data[self.hold_index]
        if push_data is not None:
            self.queue.append((push_data, self.push_index == 3))
            self.push_index = (self.push_index + 1) & 3
        assert len(self.queue) <= QUEUE_DEPTH

        # banks: the pin register takes the old macro output
        self.bank_read_data = list(self.bank_output)
        for offset in range(write_count):
            pointer = (self.write_pointer + offset) & (FIFO_CAPACITY - 1)
            self.bank[pointer & 1][pointer >> 1] = self.hold_data[self.hold_index + offset]
        if read:
            pointer = self.read_pointer & (FIFO_CAPACITY - 1)
            self.bank_output[read_bank] = self.bank[read_bank][pointer >> 1]
            assert self.bank_output[read_bank] is not None
        self.write_pointer = (self.write_pointer + write_count) & 0x3FF
        self.read_pointer = (self.read_pointer + int(read)) & 0x3FF
        self.fifo_count = fifo_count_next
        assert 0 <= self.fifo_count <= FIFO_CAPACITY
        self.read_stage = [read_bank if read else None, self.read_stage[0]]

        # holding registers
        self.group_dropped = drop
        if admit:
            self.hold_full = True
            self.hold_index = 0
            overflow = int(self.overflow_pending) << OVERFLOW_BIT
            fields = (3 << AXIS_BIT) | (1 << OVERFLOW_BIT)
            self.hold_data = [(word & ~fields) | (axis << AXIS_BIT) | overflow
                              for axis, word in enumerate(group_data)]
            self.overflow_pending = False
        else:
            if hold_free:
                self.hold_full = False
            self.hold_index = (self.hold_index + advance) & 3
            if drop:
                self.overflow_pending = True
        return accepted


# ------------------------------------------------------------------
# Reference accumulator, cycle by cycle
# ------------------------------------------------------------------
LOST_CYCLES = 24
STARTUP_CYCLES = 40
SPAN_CROSSINGS = 8
SPAN_MASK = (1 << 20) - 1
RATE_BITS = 24
FIRST_REMAINDER = 2048


def reference_rate(span):
    """Rate of the divider for a span of eight periods in instant units."""
    if span <= FIRST_REMAINDER:
        return (1 << RATE_BITS) - 1
    return (1 << 35) // span


class ReferenceAccumulator:
    """Register-level model of reference_accumulator."""

    def __init__(self):
        self.quiet_cycles = 0
        self.ref_lost = 0
        self.history = [0] * SPAN_CROSSINGS
        self.history_count = 0
        self.span = 0
        self.span_pending = False
        self.dividing = False
        self.step_count = 0
        self.divisor = 0
        self.remainder = 0
        self.quotient = 0
        self.saturated = False
        self.rate = 0
        self.fringe_count = 0
        self.ref_valid = 0
        self.ref_instant = 0
        self.ref_count = 0
        self.ref_rate = 0

    def outputs(self):
        return self.ref_valid, self.ref_instant, self.ref_count, self.ref_rate, self.ref_lost

    def step(self, crossing_valid, crossing_instant=0):
        lost = self.ref_lost

        # loss, with quiet_cycles counting from STARTUP_CYCLES after a crossing
        limit = STARTUP_CYCLES + LOST_CYCLES
        quiet_next = STARTUP_CYCLES if crossing_valid else min(self.quiet_cycles + 1, limit)
        lost_next = int(not crossing_valid and self.quiet_cycles >= limit - 1)

        # history
        span_pending = self.span_pending
        if not self.dividing and self.span_pending:
            span_pending = False
        history_count = self.history_count
        span = self.span
        history = self.history
        if crossing_valid:
            if lost:
                history_count = 1
            elif self.history_count != SPAN_CROSSINGS:
                history_count = self.history_count + 1
            if not lost and self.history_count == SPAN_CROSSINGS:
                span_pending = True
            span = (crossing_instant - self.history[-1]) & SPAN_MASK
            history = [crossing_instant & SPAN_MASK] + self.history[:-1]

        # divider
        dividing = self.dividing
        step_count = self.step_count
        rate = self.rate
        divisor, remainder, quotient, saturated = self.divisor, self.remainder, self.quotient, self.saturated
        if not self.dividing:
            if self.span_pending:
                dividing = True
                step_count = 0
            divisor = self.span
            remainder = FIRST_REMAINDER
            saturated = self.span <= FIRST_REMAINDER
        else:
            step_count = self.step_count + 1
            if self.step_count % 2:
                shifted = self.remainder << 1
                bit = int(shifted >= self.divisor)
                remainder = ((shifted - self.divisor) if bit else shifted) & SPAN_MASK
                quotient = ((self.quotient << 1) | bit) & ((1 << (RATE_BITS - 1)) - 1)
                if self.step_count == 2 * RATE_BITS - 1:
                    dividing = False
                    rate = (1 << RATE_BITS) - 1 if self.saturated else ((self.quotient << 1) | bit)

        # outputs
        if crossing_valid:
            self.ref_instant = crossing_instant
            self.ref_count = self.fringe_count
            self.ref_rate = self.rate
            self.fringe_count = (self.fringe_count + 1) & 0xFFFFFF
        self.ref_valid = int(crossing_valid)

        self.quiet_cycles, self.ref_lost = quiet_next, lost_next
        self.history, self.history_count, self.span, self.span_pending = history, history_count, span, span_pending
        self.dividing, self.step_count, self.rate = dividing, step_count, rate
        self.divisor, self.remainder, self.quotient, self.saturated = divisor, remainder, quotient, saturated


# ------------------------------------------------------------------
# Strobe synchronizer, cycle by cycle
# ------------------------------------------------------------------
class StrobeSynchronizer:
    """Register-level model of strobe_synchronizer after its reset release."""

    def __init__(self):
        self.first_stage = 1
        self.synchronized = 1
        self.previous = 1
        self.next_sequence = 0
        self.strobe_valid = 0
        self.strobe_instant = 0
        self.strobe_sequence = 0

    def step(self, strobe, timebase):
        """strobe: the pin's level at this edge; timebase: the top's value before it."""
        rising = self.synchronized and not self.previous
        self.strobe_valid = int(rising)
        if rising:
            self.strobe_instant = ((((timebase - 2) & 0xFFFFFF) << 8) | 0x80)
            self.strobe_sequence = self.next_sequence
            self.next_sequence = (self.next_sequence + 1) & 0xFF
        self.previous = self.synchronized
        self.synchronized = self.first_stage
        self.first_stage = strobe


def strobe_instant(first_sampling_edge):
    """Instant of a strobe whose first high sample is taken at edge R0 + first_sampling_edge."""
    return ((timebase_at_edge(first_sampling_edge) << 8) - 128) & 0xFFFFFFFF


# ------------------------------------------------------------------
# Test vectors
# ------------------------------------------------------------------
DECODER_TIMEBASE = 0x0123456789AB
DECODER_CAPTURE_WORDS = 0x155
DECODER_STROBE_SEQUENCE = 0x3C
DECODER_DROPS = 3


def decoder_packets(rng):
    """Request packets as lists of (data, last)."""
    packets = []

    def write(target, address, values, last_at=None, extra=0, reserved=0):
        count = len(values) - 1
        words = [header_word(OPCODE_WRITE, target, address, count, reserved)] + list(values)
        words += [rng.getrandbits(32) for _ in range(extra)]
        if last_at is not None:
            words = words[:last_at + 1]
        packets.append([(word, index == len(words) - 1) for index, word in enumerate(words)])

    def read(target, address, count, extra=0, opcode=OPCODE_READ):
        words = [header_word(opcode, target, address, count)]
        words += [rng.getrandbits(32) for _ in range(extra)]
        packets.append([(word, index == len(words) - 1) for index, word in enumerate(words)])

    # top registers
    read(TARGET_TOP, 0x000, 12)
    write(TARGET_TOP, 0x004, [0xFFFFF123, 0x0000FFFF, 0x111, 0x7FF, 0x800, 0xABC])
    read(TARGET_TOP, 0x004, 5)
    read(TARGET_TOP, 0x00B, 0)
    read(TARGET_TOP, 0x00A, 1)
    write(TARGET_TOP, 0x001, [0x0000FFFF])
    read(TARGET_TOP, 0x001, 2)
    write(TARGET_TOP, 0x001, [0x00010000, 0x0, 0x00000002])
    read(TARGET_TOP, 0x001, 2)
    write(TARGET_TOP, 0x000, [0x12345678])
    read(TARGET_TOP, 0x00B, 3)
    # axis registers and tables
    for axis in range(4):
        write(axis, 0x000, [1, 0xFFFF0000 | axis, 0x123, 0x456, 0x789, 0xABC, 0xDEF, 0x321, 100])
        read(axis, 0x000, 10)
    write(2, 0x200, [rng.getrandbits(32) for _ in range(16)])
    read(2, 0x200, 15)
    read(1, 0x1FE, 3)
    read(3, 0x3FD, 4)
    read(0, 0x008, 7)
    write(3, 0x3FE, [1, 2, 3])
    write(0, 0xFFE, [5, 6, 7, 8])
    read(0, 0xFFE, 3)
    # malformed
    read(0, 0x000, 0, opcode=0)
    read(1, 0x000, 2, extra=3, opcode=3)
    read(5, 0x000, 0)
    write(15, 0x002, [1, 2], extra=1)
    write(1, 0x002, [7, 8, 9, 10], last_at=2)
    write(1, 0x002, [7, 8, 9, 10], last_at=0)
    write(2, 0x003, [11, 12], extra=3)
    read(3, 0x002, 1, extra=2)
    write(0, 0x000, [0x40, 0x41, 0x42], last_at=2, reserved=0xF)
    write(0, 0x009, [1, 2, 3, 4], last_at=1)
    write(0, 0x009, [1, 2], extra=1)
    read(TARGET_TOP, 0x00C, 2, extra=1)
    read(0, 0x0FF, 1)

    # random packets around the edges of both maps
    edges = [0x000, 0x001, 0x008, 0x009, 0x00A, 0x00B, 0x00C, 0x0FE, 0x100, 0x1FF, 0x200, 0x3FE, 0x3FF, 0x400, 0xFFD]
    for _ in range(160):
        opcode = rng.choice([OPCODE_WRITE] * 6 + [OPCODE_READ] * 6 + [0, 3, 15])
        target = rng.choice([0, 1, 2, 3, 4, 4, 4, 5, 15] if rng.random() < 0.1 else [0, 1, 2, 3, 4])
        address = (rng.choice(edges) + rng.randint(-2, 2)) & 0xFFF
        count = rng.choice([0, 0, 1, 2, 3, 5, 9])
        length = rng.random()
        if opcode == OPCODE_WRITE:
            values = [rng.getrandbits(32) for _ in range(count + 1)]
            if length < 0.15:
                write(target, address, values, last_at=rng.randint(0, count))
            elif length < 0.3:
                write(target, address, values, extra=rng.randint(1, 3))
            else:
                write(target, address, values)
        else:
            read(target, address, count, extra=rng.randint(1, 3) if length < 0.2 else 0, opcode=opcode)
        if rng.random() < 0.05:
            read(TARGET_TOP, 0x000, 12)
    return packets


def write_decoder_vectors(directory, seed):
    rng = random.Random(seed)
    packets = decoder_packets(rng)
    axes = [AxisFixture(axis) for axis in range(4)]
    top = TopRegisters(DECODER_TIMEBASE, DECODER_CAPTURE_WORDS, DECODER_STROBE_SEQUENCE, reference_lost=0)
    for _ in range(DECODER_DROPS):
        top.group_dropped()
    top.lost()
    words = [word for packet in packets for word in packet]
    responses = ConfigDecoder(axes, top).run(words)
    end = 1 << 35
    with open(directory / "decoder_requests.hex", "w") as handle:
        handle.write("// decoder_requests.hex written by model/top.py\n")
        for data, last in words:
            handle.write(f"{(int(last) << 32) | data:09x}\n")
        handle.write(f"{end:09x}\n")
    with open(directory / "decoder_responses.hex", "w") as handle:
        handle.write("// decoder_responses.hex written by model/top.py\n")
        for data, last in responses:
            handle.write(f"{(int(last) << 32) | data:09x}\n")
        handle.write(f"{end:09x}\n")
    return len(packets), len(words), len(responses)


def capture_stimulus(rng):
    """Per cycle (group_valid, pos_ready) for the capture bench."""
    cycles = []

    def strobes(count, interval, ready):
        for index in range(count):
            gap = interval(index) if callable(interval) else interval
            for position in range(gap):
                cycles.append((position == 0, ready(len(cycles)) if callable(ready) else ready))

    twenty = lambda index: 7 if index % 3 == 2 else 6
    strobes(12, twenty, True)                                 # bypass at 20 MHz
    strobes(10, 4, True)                                      # 33 MHz, bus busy every cycle
    strobes(150, twenty, False)                               # fill and drop
    strobes(1, 2, True)                                       # controller takes two words
    strobes(3, twenty, False)                                 # two entries free: dropped
    strobes(60, twenty, lambda cycle: cycle % 2 == 0)         # drain at half rate
    strobes(60, twenty, lambda cycle: rng.random() < 0.75)
    strobes(40, lambda index: rng.choice([5, 6, 7, 9]), lambda cycle: rng.random() < 0.9)
    strobes(30, twenty, lambda cycle: (cycle // 3) % 2 == 0)
    strobes(25, twenty, True)                                 # drain and return to bypass
    strobes(1, 60, True)
    return cycles


def write_capture_vectors(directory, seed):
    rng = random.Random(seed + 1)
    stimulus = capture_stimulus(rng)
    model = CaptureBuffer()
    groups = []
    expected = []
    drops = 0
    delivered = 0
    for group_valid, pos_ready in stimulus:
        valid, data, last, words, dropped = model.outputs()
        expected.append((valid, data if valid else 0, last, words, dropped))
        data_in = None
        if group_valid:
            data_in = [rng.getrandbits(64) for _ in range(GROUP_WORDS)]
            groups.append(data_in)
        if model.step(group_valid, data_in, pos_ready) is not None:
            delivered += 1
        drops += int(model.group_dropped)
    with open(directory / "capture_control.hex", "w") as handle:
        handle.write("// capture_control.hex written by model/top.py\n")
        for group_valid, pos_ready in stimulus:
            handle.write(f"{(int(group_valid) << 1) | int(pos_ready):x}\n")
        handle.write("4\n")
    with open(directory / "capture_groups.hex", "w") as handle:
        handle.write("// capture_groups.hex written by model/top.py\n")
        for group in groups:
            for word in group:
                handle.write(f"{word:016x}\n")
    with open(directory / "capture_expected.hex", "w") as handle:
        handle.write("// capture_expected.hex written by model/top.py\n")
        for valid, data, last, words, dropped in expected:
            flags = (int(dropped) << 12) | (words << 2) | (int(last) << 1) | int(valid)
            handle.write(f"{flags:04x}{data:016x}\n")
    return len(stimulus), len(groups), drops, delivered


def reference_stimulus(rng):
    """Per cycle (crossing_valid, crossing_instant) for the reference bench."""
    cycles = []
    cycle = 0

    def beat(periods, period_samples, jitter=0.0):
        nonlocal cycle
        instant = (cycle + 30) * 256.0
        for _ in range(periods):
            instant += period_samples * 256.0 + rng.uniform(-jitter, jitter)
            while len(cycles) < int(instant / 256.0) - 20:
                cycles.append((0, 0))
            cycles.append((1, int(instant) & 0xFFFFFFFF))
        cycle = len(cycles)

    def quiet(count):
        nonlocal cycle
        cycles.extend([(0, 0)] * count)
        cycle = len(cycles)

    quiet(80)                       # no reference after reset
    beat(40, 133.33 / 20.0, 20.0)   # 20 MHz
    beat(30, 133.33 / 32.6, 10.0)   # 32.6 MHz
    beat(20, 133.33 / 7.4, 30.0)    # 7.4 MHz, gaps of 18 samples
    quiet(30)                       # reference lost
    beat(30, 133.33 / 12.6, 5.0)
    quiet(25)
    beat(12, 2.0)
    quiet(30)
    beat(12, 1.0)                   # a crossing every cycle: rate saturates
    beat(20, 133.33 / 20.0, 0.0)
    quiet(60)
    return cycles


def write_reference_vectors(directory, seed):
    rng = random.Random(seed + 2)
    stimulus = reference_stimulus(rng)
    model = ReferenceAccumulator()
    expected = []
    for valid, instant in stimulus:
        expected.append(model.outputs())
        model.step(valid, instant)
    with open(directory / "reference_stimulus.hex", "w") as handle:
        handle.write("// reference_stimulus.hex written by model/top.py\n")
        for valid, instant in stimulus:
            handle.write(f"{(valid << 32) | instant:09x}\n")
        handle.write(f"{1 << 35:09x}\n")
    with open(directory / "reference_expected.hex", "w") as handle:
        handle.write("// reference_expected.hex written by model/top.py\n")
        for ref_valid, instant, count, rate, lost in expected:
            flags = (lost << 1) | ref_valid
            handle.write(f"{flags:x}{instant:08x}{count:06x}{rate:06x}\n")
    rates = sorted({rate for _, _, _, rate, _ in expected if rate})
    return len(stimulus), len(rates)


class ResetAndStrobe:
    """Reset synchronizer, timebase and strobe synchronizer, edge by edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.release = [0, 0]           # synchronizer stages
        self.partition_reset_n = 0
        self.strobe_reset_n = 0
        self.timebase = 0
        self.strobe = StrobeSynchronizer()

    def outputs(self):
        strobe = self.strobe
        return (self.release[1], self.partition_reset_n, self.strobe_reset_n, strobe.strobe_valid,
                self.timebase, strobe.strobe_instant, strobe.strobe_sequence, strobe.next_sequence)

    def step(self, rst_n, strobe):
        if not rst_n:
            self.reset()
            return
        reset_n = self.release[1]
        if self.strobe_reset_n:
            self.strobe.step(strobe, self.timebase)
        self.strobe_reset_n = reset_n
        self.partition_reset_n = reset_n
        if reset_n:
            self.timebase = (self.timebase + 1) & ((1 << 48) - 1)
        self.release = [1, self.release[0]]


def reset_stimulus():
    """Per edge (rst_n, strobe): resets in mid-traffic and strobes near each release."""
    edges = []

    def episode(strobe_in_reset, first_high_edge, strobes, period=4):
        edges.extend([(0, strobe_in_reset)] * 3)
        for edge in range(first_high_edge):
            edges.append((1, strobe_in_reset if edge < 2 else 0))
        for index in range(strobes * period):
            edges.append((1, int(index % period < period // 2)))
        edges.extend([(1, 0)] * 6)

    episode(1, 3, 1)                # high through reset, low at R2, high at R3: ignored
    episode(0, 3, 2)                # first high sample at R3: ignored
    episode(0, 4, 3)                # first high sample at R4: the first strobe taken
    episode(1, 9, 300)              # sequence wraps, strobes every 4 cycles
    episode(0, 20, 5, period=7)     # 19 MHz
    return edges


def write_reset_vectors(directory):
    model = ResetAndStrobe()
    stimulus = reset_stimulus()
    expected = []
    strobes = 0
    for rst_n, strobe in stimulus:
        model.step(rst_n, strobe)
        expected.append(model.outputs())
        strobes += expected[-1][3]
    with open(directory / "reset_stimulus.hex", "w") as handle:
        handle.write("// reset_stimulus.hex written by model/top.py\n")
        for rst_n, strobe in stimulus:
            handle.write(f"{(rst_n << 1) | strobe:x}\n")
        handle.write("4\n")
    with open(directory / "reset_expected.hex", "w") as handle:
        handle.write("// reset_expected.hex written by model/top.py\n")
        for reset_n, partition_n, strobe_n, valid, timebase, instant, sequence, next_sequence in expected:
            flags = (reset_n << 3) | (partition_n << 2) | (strobe_n << 1) | valid
            handle.write(f"{flags:x}{timebase:012x}{instant:08x}{sequence:02x}{next_sequence:02x}\n")
    return len(stimulus), strobes


# ------------------------------------------------------------------
# Checks of the model's own claims
# ------------------------------------------------------------------
def drops_with_room(interval, trials, seed):
    """Groups dropped while the FIFO still had room, strobes every interval cycles."""
    rng = random.Random(seed)
    groups = 0
    dropped = 0
    for _ in range(trials):
        model = CaptureBuffer()
        probability = rng.choice([0.3, 0.5, 0.7, 0.9, 1.0])
        for cycle in range(600):
            group_valid = cycle % interval == 0
            ready = rng.random() < probability
            room = model.fifo_count + 2 <= ADMIT_LIMIT
            model.step(group_valid, [cycle] * GROUP_WORDS, ready)
            groups += int(group_valid)
            dropped += int(model.group_dropped and room)
    return dropped, groups


def bypass_latency():
    """Cycles from the group's word_valid to the fourth word on the bus, FIFO empty."""
    model = CaptureBuffer()
    model.step(True, [1, 2, 3, 4], True)
    cycle = 1
    while True:
        valid, data, last, _, _ = model.outputs()
        if valid and last:
            return cycle
        model.step(False, None, True)
        cycle += 1


def main():
    parser = argparse.ArgumentParser(description="Top-level model and unit-bench vectors")
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "top"))
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    directory = pathlib.Path(arguments.cases)
    directory.mkdir(parents=True, exist_ok=True)
    packets, requests, responses = write_decoder_vectors(directory, arguments.seed)
    print(f"decoder    {packets} packets, {requests} request words, {responses} response words")
    cycles, groups, drops, delivered = write_capture_vectors(directory, arguments.seed)
    print(f"capture    {cycles} cycles, {groups} groups, {drops} dropped, {delivered} words delivered")
    cycles, rates = write_reference_vectors(directory, arguments.seed)
    print(f"reference  {cycles} cycles, {rates} distinct rates")
    edges, strobes = write_reset_vectors(directory)
    print(f"reset      {edges} edges, {strobes} strobes taken")
    print(f"bypass latency {bypass_latency()} cycles from word_valid to the fourth word")
    for interval in (4, 5, 6):
        dropped, groups = drops_with_room(interval, 100, arguments.seed)
        print(f"strobes every {interval} cycles: {dropped} of {groups} groups dropped with room in the FIFO")
    return 0


if __name__ == "__main__":
    sys.exit(main())
