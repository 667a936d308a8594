"""Bit-true, sample-accurate reference model of the Pordenone-BB baseband."""

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from tables import arctangent_a0, cosine_k0, reciprocal_c0



def package_channels():
    package = Path(__file__).resolve().parent.parent / "rtl" / "pordenone_pkg.sv"
    match = re.search(r"localparam int NUM_CHANNELS = (\d+);", package.read_text())
    return int(match.group(1))


NUM_CHANNELS = package_channels()
NUM_ANTENNAS = 4
NUM_BASELINES = 3
NUM_SLOTS = 12
HISTORY_ROWS = 256
CODE_LENGTH = 1023
BLOCK_VERSION = 0x01

MASK16 = 0xFFFF
MASK24 = 0xFFFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

CHIP_RATE_HZ = 1.023e6
L1_HZ = 1575.42e6

ADDR_BLOCK_ID = 0x0000
ADDR_BLOCK_STATUS = 0x0004
ADDR_CONTROL = 0x0008
ADDR_CHANNEL_ENABLE = 0x000C
ADDR_IRQ_STATUS = 0x0010
ADDR_IRQ_ENABLE = 0x0014
ADDR_LOOP_GAINS = 0x0018
ADDR_EPOCH = 0x001C
ADDR_DUMP_OVERRUN = 0x0020
ADDR_STATE_VALID = 0x0024
ADDR_SCORER_CONTROL = 0x0028
ADDR_SCORER_STATUS = 0x002C
ADDR_CANDIDATE_CYCLES = 0x0030
ADDR_DUMP_CYCLES = 0x0034
ADDR_MEAS_SKIPPED = 0x0038
BASE_CHANNEL = 0x0100
BASE_PREDICTED = 0x0800
BASE_SCORE = 0x0900
BASE_FILTER_STATE = 0x1000
BASE_HISTORY = 0x4000

CH_PRN = 0
CH_CODE_RATE = 1
CH_CODE_PHASE = 2
CH_CARRIER_RATE = 3
CH_OFFSET1 = 4
CH_OFFSET2 = 5
CH_OFFSET3 = 6
CH_STATUS = 7

IRQ_TIC = 1 << 0
IRQ_CANDIDATE_DONE = 1 << 1
IRQ_DUMP_OVERRUN = 1 << 2

CONTROL_LOOP_ENABLE = 1 << 0
CONTROL_HISTORY_HOLD = 1 << 1


class AccessError(Exception):
    pass


class NotModelled(Exception):
    pass


class UnknownValue(Exception):
    pass


def channel_address(channel, index):
    return BASE_CHANNEL + 0x20 * channel + 4 * index


def predicted_address(baseline, pair):
    return BASE_PREDICTED + 4 * (6 * baseline + pair)


def predicted_word(low, high):
    return (high & MASK16) << 16 | (low & MASK16)


def score_address(slot):
    return BASE_SCORE + 4 * slot


def filter_state_address(word, half):
    return BASE_FILTER_STATE + 8 * word + 4 * half


def history_address(baseline, memory, row, half):
    return BASE_HISTORY + 2048 * (3 * baseline + memory) + 8 * row + 4 * half


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# c/a generator

G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}

_code_cache = {}


def ca_code(prn):
    if prn not in G2_TAPS:
        prn = 1
    if prn in _code_cache:
        return _code_cache[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    first, second = G2_TAPS[prn]
    chips = np.zeros(CODE_LENGTH, dtype=np.int64)
    for n in range(CODE_LENGTH):
        chips[n] = g1[9] ^ g2[first - 1] ^ g2[second - 1]
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    chips.setflags(write=False)
    _code_cache[prn] = chips
    return chips


# sample decoding

def decode_samples(sample_data):
    data = np.asarray(sample_data, dtype=np.int64)
    inphase = np.empty((len(data), NUM_ANTENNAS), dtype=np.int64)
    quadrature = np.empty((len(data), NUM_ANTENNAS), dtype=np.int64)
    for antenna in range(NUM_ANTENNAS):
        nibble = data >> (4 * antenna)
        inphase[:, antenna] = (1 - 2 * ((nibble >> 3) & 1)) * (1 + 2 * ((nibble >> 2) & 1))
        quadrature[:, antenna] = (1 - 2 * ((nibble >> 1) & 1)) * (1 + 2 * (nibble & 1))
    return inphase, quadrature


# carrier replica

REPLICA_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
REPLICA_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


# function units

RECIPROCAL_C0 = reciprocal_c0()
ARCTANGENT_A0 = arctangent_a0()
COSINE_K0 = cosine_k0()


def normalize(values):
    largest = max(abs(value) for value in values)
    shift = max(0, largest.bit_length() - 11)
    return [value >> shift for value in values]


def reciprocal(divisor):
    """Return (R, k) with R * 2**-(15 + k) close to 1 / divisor."""
    k = divisor.bit_length() - 1
    # divisors wider than 16 bits are truncated to 16 bits, so the products of the
    # single-difference discriminator lose their low bits here
    u = divisor << (15 - k) if k <= 15 else divisor >> (k - 15)
    j = (u >> 11) & 0xF
    t = u & 0x7FF
    slope = RECIPROCAL_C0[j] - RECIPROCAL_C0[j + 1]
    return RECIPROCAL_C0[j] - ((slope * t) >> 11), k


def ratio(numerator, denominator):
    if denominator == 0:
        return 0
    r, k = reciprocal(denominator)
    product = numerator * r
    value = product >> (k - 1) if k >= 1 else product << 1
    return min(65535, value)


def arctangent(r):
    j = r >> 12
    t = r & 0xFFF
    slope = ARCTANGENT_A0[j + 1] - ARCTANGENT_A0[j]
    return ARCTANGENT_A0[j] + ((slope * t) >> 12)


def atan2(y, x):
    ax = abs(x)
    ay = abs(y)
    if ax == 0 and ay == 0:
        return 0
    if ay <= ax:
        g = arctangent(ratio(ay, ax))
    else:
        g = 16384 - arctangent(ratio(ax, ay))
    if x < 0:
        g = 32768 - g
    if y < 0:
        g = -g
    return signed(g, 16)


def cosine(residual):
    j = (residual >> 4) & 0xF
    t = residual & 0xF
    slope = COSINE_K0[j + 1] - COSINE_K0[j]
    return COSINE_K0[j] + ((slope * t) >> 4)


# discriminators

def sign_of(value):
    return -1 if value < 0 else 1


def carrier_error(prompt_i, prompt_q):
    return atan2(sign_of(prompt_i) * prompt_q, abs(prompt_i))


def difference_error(antenna_i, antenna_q, reference_i, reference_q):
    re = antenna_i * reference_i + antenna_q * reference_q
    im = antenna_q * reference_i - antenna_i * reference_q
    return atan2(im, re)


def envelope(i, q):
    return max(abs(i), abs(q)) + (min(abs(i), abs(q)) >> 1)


def code_error(early_i, early_q, late_i, late_q):
    early = envelope(early_i, early_q)
    late = envelope(late_i, late_q)
    return sign_of(early - late) * ratio(abs(early - late), early + late)


# loop filters

def filter_terms(error, kp, ki):
    scaled = (error << 16) & MASK48
    scaled = signed(scaled, 48)
    proportional = (scaled >> kp) & MASK32
    integral = (scaled >> ki) & MASK32
    return proportional, integral


@dataclass
class Gains:
    carrier_kp: int = 0
    carrier_ki: int = 0
    code_kp: int = 0
    code_ki: int = 0
    difference_kp: int = 0
    difference_ki: int = 0

    @classmethod
    def from_register(cls, value):
        fields = [(value >> (5 * i)) & 0x1F for i in range(6)]
        return cls(*fields)

    def register(self):
        fields = [self.carrier_kp, self.carrier_ki, self.code_kp, self.code_ki,
                  self.difference_kp, self.difference_ki]
        value = 0
        for i, gain in enumerate(fields):
            value |= (gain & 0x1F) << (5 * i)
        return value


@dataclass
class FilterState:
    carrier_base: int = 0
    carrier_integ: int = 0
    code_base: int = 0
    code_integ: int = 0
    difference_integ: list = field(default_factory=lambda: [0, 0, 0])

    def words(self):
        return [
            (self.carrier_base << 32) | self.carrier_integ,
            (self.code_base << 32) | self.code_integ,
            (self.difference_integ[0] << 32) | self.difference_integ[1],
            self.difference_integ[2] << 32,
        ]

    @classmethod
    def from_words(cls, words):
        return cls(words[0] >> 32, words[0] & MASK32, words[1] >> 32, words[1] & MASK32,
                   [words[2] >> 32, words[2] & MASK32, words[3] >> 32])


@dataclass
class Errors:
    carrier: int
    code: int
    difference: list


def discriminate(dump_values):
    values = normalize([signed(value, 24) for value in dump_values])
    prompt = [(values[2 * a], values[2 * a + 1]) for a in range(NUM_ANTENNAS)]
    early_i, early_q, late_i, late_q = values[8:12]
    reference_i, reference_q = prompt[0]
    return Errors(
        carrier=carrier_error(reference_i, reference_q),
        code=code_error(early_i, early_q, late_i, late_q),
        difference=[difference_error(*prompt[b + 1], reference_i, reference_q)
                    for b in range(NUM_BASELINES)],
    )


def loop_update(errors, gains, state, offsets):
    """Return the new filter state, carrier rate, code rate and offsets."""
    proportional, integral = filter_terms(errors.carrier, gains.carrier_kp, gains.carrier_ki)
    carrier_integ = (state.carrier_integ + integral) & MASK32
    carrier_rate = (state.carrier_base + carrier_integ + proportional) & MASK32

    proportional, integral = filter_terms(errors.code, gains.code_kp, gains.code_ki)
    code_integ = (state.code_integ + integral) & MASK32
    code_rate = (state.code_base + code_integ + proportional) & MASK32

    difference_integ = []
    new_offsets = []
    for b in range(NUM_BASELINES):
        proportional, integral = filter_terms(errors.difference[b], gains.difference_kp,
                                              gains.difference_ki)
        integ = (state.difference_integ[b] + integral) & MASK32
        step = signed(integ + proportional, 32) >> 16
        difference_integ.append(integ)
        new_offsets.append((offsets[b] + step) & MASK24)

    new_state = FilterState(state.carrier_base, carrier_integ, state.code_base, code_integ,
                            difference_integ)
    return new_state, carrier_rate, code_rate, new_offsets


# tracking channel

class Channel:
    def __init__(self, number):
        self.number = number
        self.prn = 0
        self.code_rate = 0
        self.code_phase = 0
        self.carrier_rate = 0
        self.offsets = [0, 0, 0]
        self.enabled = False
        self.ready = False
        self.chip = 0
        self.fraction = 0
        self.carrier_phase = 0
        self.code = ca_code(1)
        self.sums = [0] * 12
        self.dump_values = [0] * 12
        self.dump_pending = False
        self.samples_taken = 0

    def start(self):
        self.enabled = True
        self.code = ca_code(self.prn)
        self.sums = [0] * 12
        self.dump_pending = False
        self.carrier_phase = 0
        self.fraction = (self.code_phase & MASK16) << 16
        start_chip = (self.code_phase >> 16) & 0x3FF
        self.chip = start_chip if start_chip < CODE_LENGTH else 0
        self.ready = True
        self.samples_taken = 0

    def stop(self):
        self.enabled = False
        self.dump_pending = False

    def samples_to_epoch(self):
        if self.code_rate == 0:
            return None
        needed = (CODE_LENGTH - self.chip) * (1 << 32) - self.fraction
        return -(-needed // self.code_rate)

    def accumulate(self, inphase, quadrature):
        count = len(inphase)
        steps = np.arange(count, dtype=np.int64)
        code_total = self.fraction + steps * self.code_rate
        chips = (self.chip + (code_total >> 32)) % CODE_LENGTH
        fractions = code_total & MASK32
        late_half = fractions >= (1 << 31)

        prompt = self.code[chips]
        early = np.where(late_half, self.code[(chips + 1) % CODE_LENGTH], prompt)
        late = np.where(late_half, prompt, self.code[(chips - 1) % CODE_LENGTH])

        phase = ((self.carrier_phase + steps * self.carrier_rate) & MASK32) >> 16
        for antenna in range(NUM_ANTENNAS):
            offset = self.offsets[antenna - 1] & MASK16 if antenna else 0
            index = ((phase + offset) & MASK16) >> 13
            cos = REPLICA_COS[index]
            sin = REPLICA_SIN[index]
            mixed_i = inphase[:, antenna] * cos + quadrature[:, antenna] * sin
            mixed_q = quadrature[:, antenna] * cos - inphase[:, antenna] * sin
            chip_sign = 1 - 2 * prompt
            self.sums[2 * antenna] += int(np.dot(chip_sign, mixed_i))
            self.sums[2 * antenna + 1] += int(np.dot(chip_sign, mixed_q))
            if antenna == 0:
                early_sign = 1 - 2 * early
                late_sign = 1 - 2 * late
                self.sums[8] += int(np.dot(early_sign, mixed_i))
                self.sums[9] += int(np.dot(early_sign, mixed_q))
                self.sums[10] += int(np.dot(late_sign, mixed_i))
                self.sums[11] += int(np.dot(late_sign, mixed_q))

        code_end = self.fraction + count * self.code_rate
        self.chip = (self.chip + (code_end >> 32)) % CODE_LENGTH
        self.fraction = code_end & MASK32
        self.carrier_phase = (self.carrier_phase + count * self.carrier_rate) & MASK32
        self.samples_taken += count

    def dump(self):
        """Close the code period; return True when a pending dump was replaced."""
        overrun = self.dump_pending
        self.dump_values = [value & MASK24 for value in self.sums]
        self.sums = [0] * 12
        self.dump_pending = True
        return overrun

    def take(self, inphase, quadrature, on_dump):
        """Run sample sets through the channel; call on_dump(index) after each epoch."""
        position = 0
        total = len(inphase)
        while position < total:
            to_epoch = self.samples_to_epoch()
            count = total - position if to_epoch is None else min(total - position, to_epoch)
            self.accumulate(inphase[position:position + count],
                            quadrature[position:position + count])
            position += count
            if count == to_epoch:
                on_dump(position - 1)


# block

class Block:
    def __init__(self, num_channels=NUM_CHANNELS):
        self.num_channels = num_channels
        self.channels = [Channel(c) for c in range(num_channels)]
        self.control = 0
        self.channel_enable = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.loop_gains = 0
        self.tic_count = 0
        self.history_row = 0
        self.dump_overrun = 0
        self.state_valid = 0
        self.valid_epochs = [0] * NUM_SLOTS
        self.filter_state = [None] * 64
        self.history = [[[None] * HISTORY_ROWS for _ in range(NUM_SLOTS)]
                        for _ in range(NUM_BASELINES)]
        self.predicted = [0] * (NUM_BASELINES * NUM_SLOTS)
        self.scores = [0] * NUM_SLOTS
        self.held_scores = None
        self.unread = False
        self.candidate_count = 0
        self.serve_dumps = True
        self.write_backs = 0
        self.next_served = 0

    # loop engine

    def serve(self):
        """Take every pending dump round-robin, as the engine does between sample sets."""
        for step in range(self.num_channels):
            number = (self.next_served + step) % self.num_channels
            channel = self.channels[number]
            if channel.enabled and channel.dump_pending:
                channel.dump_pending = False
                self.retire(channel)
                self.next_served = (number + 1) % self.num_channels

    def retire(self, channel):
        if not self.control & CONTROL_LOOP_ENABLE:
            return
        number = channel.number
        if self.state_valid >> number & 1:
            words = self.filter_state[4 * number:4 * number + 4]
            state = FilterState.from_words(words)
        else:
            state = FilterState(carrier_base=channel.carrier_rate, code_base=channel.code_rate)
        errors = discriminate(channel.dump_values)
        gains = Gains.from_register(self.loop_gains)
        state, carrier_rate, code_rate, offsets = loop_update(errors, gains, state,
                                                              channel.offsets)
        self.filter_state[4 * number:4 * number + 4] = state.words()
        channel.carrier_rate = carrier_rate
        channel.code_rate = code_rate
        channel.offsets = offsets
        self.state_valid |= 1 << number
        self.write_backs += 1

    # sample sets and tics

    def samples(self, sample_data):
        """Feed sample sets; return the sorted (index, channel) list of dumps."""
        inphase, quadrature = decode_samples(sample_data)
        dumps = []
        for channel in self.channels:
            if not (channel.enabled and channel.ready):
                continue

            def on_dump(index, channel=channel):
                if channel.dump():
                    self.dump_overrun |= 1 << channel.number
                    self.irq_status |= IRQ_DUMP_OVERRUN
                dumps.append((index, channel.number))
                if self.serve_dumps:
                    channel.dump_pending = False
                    self.retire(channel)

            channel.take(inphase, quadrature, on_dump)
        dumps.sort()
        return dumps

    def tic(self):
        self.tic_count = (self.tic_count + 1) & MASK16
        self.irq_status |= IRQ_TIC
        if self.control & CONTROL_HISTORY_HOLD:
            return
        row = self.history_row
        for channel in self.channels:
            if not channel.enabled:
                self.valid_epochs[channel.number] = 0
                continue
            for b in range(NUM_BASELINES):
                self.history[b][channel.number][row] = (channel.offsets[b] >> 8) & MASK16
            self.valid_epochs[channel.number] = min(HISTORY_ROWS,
                                                    self.valid_epochs[channel.number] + 1)
        self.history_row = (row + 1) % HISTORY_ROWS

    def stream(self, entries):
        """Run stream entries {tic, sample_valid, sample_data}; a tic acts before its set."""
        dumps = []
        pending = []

        def flush():
            if pending:
                for index, number in self.samples([entry & MASK16 for _, entry in pending]):
                    dumps.append((pending[index][0], number))
                pending.clear()

        for position, entry in enumerate(entries):
            if entry >> 17 & 1:
                flush()
                self.tic()
            if entry >> 16 & 1:
                pending.append((position, entry))
        flush()
        return dumps

    # scorer

    def candidate(self):
        scores = []
        row_pointer = self.history_row
        for slot in range(NUM_SLOTS):
            count = self.valid_epochs[slot]
            total = 0
            for b in range(NUM_BASELINES):
                prediction = self.predicted[12 * b + slot]
                for row in range(HISTORY_ROWS):
                    if (row_pointer - 1 - row) % HISTORY_ROWS >= count:
                        continue
                    value = self.history[b][slot][row]
                    if value is None:
                        raise UnknownValue(f"history b{b} slot {slot} row {row}")
                    total += cosine((value - prediction) & 0xFF)
            scores.append(signed(total, 20))
        return scores

    def start_candidate(self):
        if self.held_scores is not None:
            return
        scores = self.candidate()
        if self.unread:
            self.held_scores = scores
            return
        self.finish_candidate(scores)

    def finish_candidate(self, scores):
        self.scores = scores
        self.unread = True
        self.candidate_count = (self.candidate_count + 1) & 0xFF
        self.irq_status |= IRQ_CANDIDATE_DONE

    # register access

    def write(self, address, data):
        data &= MASK32
        n = self.num_channels
        if address == ADDR_CONTROL:
            self.control = data & 0x3
        elif address == ADDR_CHANNEL_ENABLE:
            self.write_channel_enable(data & ((1 << n) - 1))
        elif address == ADDR_IRQ_STATUS:
            self.irq_status &= ~data & 0xF
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif address == ADDR_LOOP_GAINS:
            self.loop_gains = data & 0x3FFFFFFF
        elif address == ADDR_DUMP_OVERRUN:
            self.dump_overrun &= ~data & ((1 << n) - 1)
        elif address == ADDR_SCORER_CONTROL:
            if data & 1:
                self.start_candidate()
        elif BASE_CHANNEL <= address < BASE_CHANNEL + 0x20 * n and address % 4 == 0:
            channel = self.channels[(address - BASE_CHANNEL) // 0x20]
            index = (address % 0x20) // 4
            if index == CH_STATUS:
                raise AccessError(f"write to read-only {address:#06x}")
            if index == CH_PRN:
                channel.prn = data & 0x3F
            elif index == CH_CODE_RATE:
                channel.code_rate = data
            elif index == CH_CODE_PHASE:
                channel.code_phase = data & 0x3FFFFFF
            elif index == CH_CARRIER_RATE:
                channel.carrier_rate = data
            else:
                channel.offsets[index - CH_OFFSET1] = data & MASK24
        elif BASE_PREDICTED <= address < BASE_PREDICTED + 4 * 18 and address % 4 == 0:
            word = (address - BASE_PREDICTED) // 4
            self.predicted[2 * word] = data & MASK16
            self.predicted[2 * word + 1] = data >> 16 & MASK16
        elif self.is_mapped(address):
            raise AccessError(f"write to read-only {address:#06x}")
        else:
            raise AccessError(f"unmapped {address:#06x}")

    def write_channel_enable(self, value):
        for channel in self.channels:
            bit = 1 << channel.number
            if value & bit and not self.channel_enable & bit:
                channel.start()
                self.state_valid &= ~bit
                self.valid_epochs[channel.number] = 0
            elif not value & bit and self.channel_enable & bit:
                channel.stop()
        self.channel_enable = value

    def is_mapped(self, address):
        n = self.num_channels
        if address % 4:
            return False
        return (address <= ADDR_MEAS_SKIPPED
                or BASE_CHANNEL <= address < BASE_CHANNEL + 0x20 * n
                or BASE_PREDICTED <= address < BASE_PREDICTED + 4 * 18
                or BASE_SCORE <= address < BASE_SCORE + 4 * NUM_SLOTS
                or BASE_FILTER_STATE <= address < BASE_FILTER_STATE + 8 * 64
                or BASE_HISTORY <= address < BASE_HISTORY + 2048 * 9)

    def read(self, address):
        if not self.is_mapped(address):
            raise AccessError(f"unmapped {address:#06x}")
        n = self.num_channels
        simple = {
            ADDR_BLOCK_ID: 0x50420000 | BLOCK_VERSION << 8 | n,
            ADDR_BLOCK_STATUS: 0,
            ADDR_CONTROL: self.control,
            ADDR_CHANNEL_ENABLE: self.channel_enable,
            ADDR_IRQ_STATUS: self.irq_status,
            ADDR_IRQ_ENABLE: self.irq_enable,
            ADDR_LOOP_GAINS: self.loop_gains,
            ADDR_EPOCH: self.history_row << 16 | self.tic_count,
            ADDR_DUMP_OVERRUN: self.dump_overrun,
            ADDR_STATE_VALID: self.state_valid,
            ADDR_SCORER_CONTROL: 0,
            ADDR_SCORER_STATUS: self.candidate_count << 8 | self.unread << 2
            | (self.held_scores is not None) << 1,
        }
        if address in simple:
            return simple[address]
        if address <= ADDR_MEAS_SKIPPED:
            raise NotModelled(f"{address:#06x} counts cycles")
        if address < BASE_PREDICTED:
            channel = self.channels[(address - BASE_CHANNEL) // 0x20]
            index = (address % 0x20) // 4
            values = {
                CH_PRN: channel.prn,
                CH_CODE_RATE: channel.code_rate,
                CH_CODE_PHASE: channel.code_phase,
                CH_CARRIER_RATE: channel.carrier_rate,
                CH_STATUS: (channel.enabled and channel.dump_pending) << 1 | channel.ready,
            }
            if index in values:
                return int(values[index])
            return signed(channel.offsets[index - CH_OFFSET1], 24) & MASK32
        if address < BASE_SCORE:
            word = (address - BASE_PREDICTED) // 4
            return self.predicted[2 * word + 1] << 16 | self.predicted[2 * word]
        if address < BASE_FILTER_STATE:
            slot = (address - BASE_SCORE) // 4
            value = signed(self.scores[slot], 20) & MASK32
            if slot == NUM_SLOTS - 1:
                self.read_last_score()
            return value
        if address < BASE_HISTORY:
            word = self.filter_state[(address - BASE_FILTER_STATE) // 8]
            if word is None:
                raise UnknownValue(f"filter state {address:#06x}")
            return word >> 32 if address & 4 else word & MASK32
        offset = address - BASE_HISTORY
        memory = offset // 2048
        row = (offset % 2048) // 8
        half = (offset // 4) & 1
        baseline = memory // 3
        value = 0
        for position in range(2):
            slot = 4 * (memory % 3) + 2 * half + position
            field_value = self.history[baseline][slot][row]
            if field_value is None:
                raise UnknownValue(f"history {address:#06x}")
            value |= field_value << (16 * position)
        return value

    def read_last_score(self):
        self.unread = False
        if self.held_scores is not None:
            scores = self.held_scores
            self.held_scores = None
            self.finish_candidate(scores)


# synthetic four-antenna signal

@dataclass
class Satellite:
    prn: int
    code_phase: float
    doppler: float
    carrier_phase: float = 0.0
    antenna_phases: tuple = (0.0, 0.0, 0.0)
    amplitude: float = 1.0
    bit_flips: tuple = ()


def code_rate_register(chips_per_second, sample_rate):
    return int(round(chips_per_second / sample_rate * 2**32)) & MASK32


def carrier_rate_register(doppler, sample_rate):
    return int(round(doppler / sample_rate * 2**32)) & MASK32


def chip_rate(satellite):
    return CHIP_RATE_HZ * (1 + satellite.doppler / L1_HZ)


def synthesize(satellites, count, sample_rate, noise=1.0, seed=1):
    generator = np.random.default_rng(seed)
    time = np.arange(count) / sample_rate
    signal = (generator.normal(0.0, noise, (NUM_ANTENNAS, count))
              + 1j * generator.normal(0.0, noise, (NUM_ANTENNAS, count)))
    for satellite in satellites:
        code_position = satellite.code_phase + chip_rate(satellite) * time
        chips = ca_code(satellite.prn)[np.floor(code_position).astype(np.int64) % CODE_LENGTH]
        modulation = (1 - 2 * chips).astype(float)
        if satellite.bit_flips:
            periods = np.floor(code_position / CODE_LENGTH).astype(np.int64)
            flips = np.zeros(count, dtype=np.int64)
            for period in satellite.bit_flips:
                flips += periods >= period
            modulation *= 1 - 2 * (flips % 2)
        phase = satellite.carrier_phase + satellite.doppler * time
        differences = (0.0,) + tuple(satellite.antenna_phases)
        for antenna in range(NUM_ANTENNAS):
            rotation = np.exp(2j * np.pi * (phase + differences[antenna]))
            signal[antenna] += satellite.amplitude * modulation * rotation

    threshold = np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    data = np.zeros(count, dtype=np.int64)
    for antenna in range(NUM_ANTENNAS):
        for component, bit in ((signal[antenna].real, 2), (signal[antenna].imag, 0)):
            sign = (component < 0).astype(np.int64)
            magnitude = (np.abs(component) >= threshold).astype(np.int64)
            data |= (sign << (4 * antenna + bit + 1)) | (magnitude << (4 * antenna + bit))
    return data
