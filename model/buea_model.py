#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass, field

import numpy as np


# CONSTANTS
CIC_RATE = 256
CIC_BITS = 46
BLOCK_SIZE = 32
FRAMES_PER_DWELL = 16
BLOCK_SAMPLES = CIC_RATE * BLOCK_SIZE
DWELL_SAMPLES = BLOCK_SAMPLES * FRAMES_PER_DWELL
TAPS = 256
TAPS_PER_BRANCH = TAPS // BLOCK_SIZE
RANGE_WORDS = BLOCK_SIZE * FRAMES_PER_DWELL
COUNT_BITS = 27
COUNT_DELAY = 3  # the time count is 0 at edge E_p + 3

LANES = 6  # the design's LANES, also read from CONFIG
SLOT_BASE = 0x200
SLOT_STRIDE = 16
POWER_WORDS = 256

PPS_PERIOD_DEFAULT = 102400000
PPS_TOLERANCE_DEFAULT = 256
EXCISION_DEFAULT = 0x144

# Results of the k = 0 and k = N/4 butterflies are saturated like the
# twiddle products, because only a = max, b = min can overflow them.
fft_overflows = {"fft32": 0, "fft16": 0}


# ARITHMETIC
def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


POWER_SHIFT = 6
POWER_MAX = (1 << 24) - 1
LOAD_BLOCKS = 7


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return high if x > high else low if x < low else x


def wrap(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


def bitrev(j, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (j & 1)
        j >>= 1
    return result


def bitrev5(j):
    return bitrev(j, 5)


def bitrev4(j):
    return bitrev(j, 4)


def rotl9(a, r):
    r %= 9
    return ((a << r) | (a >> (9 - r))) & 0x1FF


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def pack_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def unpack_word(word):
    i_value = (word >> 16) & 0xFFFF
    q_value = word & 0xFFFF
    return (i_value - 0x10000 if i_value >> 15 else i_value,
            q_value - 0x10000 if q_value >> 15 else q_value)


def as_pairs(samples):
    pairs = []
    for sample in samples:
        if isinstance(sample, complex):
            pairs.append((int(sample.real), int(sample.imag)))
        else:
            pairs.append((int(sample[0]), int(sample[1])))
    return pairs


# CHIRP NCO
SINE_TABLE = [math.floor(8191 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)
              for i in range(256)]
_SINE_TABLE_ARRAY = np.array(SINE_TABLE, dtype=np.int64)


def sinv(theta):
    quadrant = (theta >> 8) & 3
    index = theta & 0xFF
    value = SINE_TABLE[255 - index if quadrant & 1 else index]
    return -value if quadrant & 2 else value


def cosv(theta):
    return sinv((theta + 256) & 0x3FF)


def sine_array(theta):
    theta = np.asarray(theta, dtype=np.int64)
    quadrant = (theta >> 8) & 3
    index = theta & 0xFF
    value = _SINE_TABLE_ARRAY[np.where(quadrant & 1, 255 - index, index)]
    return np.where(quadrant & 2, -value, value)


def cosine_array(theta):
    return sine_array((np.asarray(theta, dtype=np.int64) + 256) & 0x3FF)


def nco_state(start_freq, rate, count):
    """Frequency F and phase P for samples 0 .. count-1 of a sweep."""
    n = np.arange(count, dtype=np.int64)
    frequency = np.mod((start_freq & 0xFFFFFFFF) * (1 << 16) + n * signed32(rate), 1 << 48)
    phase = np.zeros(count, dtype=np.int64)
    if count > 1:
        phase[1:] = np.cumsum(frequency[:-1] >> 16) & 0xFFFFFFFF
    return frequency, phase


def nco(start_freq, rate, count):
    """Table index theta (10 bits) for samples 0 .. count-1 of a sweep."""
    return nco_state(start_freq, rate, count)[1] >> 22


def nco_reference(start_freq, rate, count):
    frequency = (start_freq & 0xFFFFFFFF) << 16
    phase = 0
    states = []
    for _ in range(count):
        states.append((frequency, phase))
        phase = (phase + (frequency >> 16)) & 0xFFFFFFFF
        frequency = (frequency + signed32(rate)) & ((1 << 48) - 1)
    return states


# MIXER
def mixer(samples, theta):
    """14-bit samples and table indices to 14-bit (I, Q) arrays."""
    x = np.asarray(samples, dtype=np.int64)
    i_values = np.clip((x * cosine_array(theta) + 4096) >> 13, -8192, 8191)
    q_values = np.clip((-(x * sine_array(theta)) + 4096) >> 13, -8192, 8191)
    return i_values, q_values


# CIC DECIMATOR
def _sign_extend(values, bits):
    masked = values & np.uint64((1 << bits) - 1)
    signed = masked.astype(np.int64)
    return np.where(signed >= (1 << (bits - 1)), signed - (1 << bits), signed)


def cic(samples):
    """One component (I or Q) of mixer output to 16-bit CIC outputs z[m]."""
    x = np.asarray(samples, dtype=np.int64)
    outputs = len(x) // CIC_RATE
    x = x[:outputs * CIC_RATE]

    # Integrators and combs run modulo 2**64, which is exact modulo 2**46.
    value = x.view(np.uint64)
    for _ in range(4):
        value = np.cumsum(value, dtype=np.uint64)
    value = value[CIC_RATE - 1::CIC_RATE]
    for _ in range(4):
        value = np.diff(value, prepend=np.uint64(0))

    comb = _sign_extend(value, CIC_BITS)
    return np.clip((comb + (1 << 29)) >> 30, -32768, 32767)


def cic_reference(samples):
    a1 = a2 = a3 = a4 = 0
    previous = [0, 0, 0, 0]
    outputs = []
    for n, x in enumerate(samples):
        a1 = wrap(a1 + int(x), CIC_BITS)
        a2 = wrap(a2 + a1, CIC_BITS)
        a3 = wrap(a3 + a2, CIC_BITS)
        a4 = wrap(a4 + a3, CIC_BITS)
        if n % CIC_RATE == CIC_RATE - 1:
            value = a4
            for stage in range(4):
                difference = wrap(value - previous[stage], CIC_BITS)
                previous[stage] = value
                value = difference
            outputs.append(sat(rnd(value, 30), 16))
    return outputs


# DECHIRP LANE
def dechirp_lane(samples, start_freq, rate):
    """Sweep samples to the lane's complex CIC outputs as (I, Q) arrays."""
    theta = nco(start_freq, rate, len(samples))
    i_values, q_values = mixer(samples, theta)
    return cic(i_values), cic(q_values)


def blocks_from_cic(i_values, q_values):
    count = len(i_values) // BLOCK_SIZE
    return [[(int(i_values[BLOCK_SIZE * b + n]), int(q_values[BLOCK_SIZE * b + n]))
             for n in range(BLOCK_SIZE)] for b in range(count)]


# POLYPHASE FILTER
def polyphase(coef, blocks):
    """Branch outputs v[p] (18-bit pairs) of one block.

    blocks[t] holds block b - t as 32 (I, Q) pairs, t = 0 .. 7. A missing
    entry or None stands for a block before the start of the sweep.
    """
    outputs = []
    for p in range(BLOCK_SIZE):
        acc_i = 0
        acc_q = 0
        for t in range(TAPS_PER_BRANCH):
            if t >= len(blocks) or blocks[t] is None:
                continue
            tap = coef[BLOCK_SIZE * t + p]
            sample_i, sample_q = blocks[t][p]
            acc_i += tap * sample_i
            acc_q += tap * sample_q
        outputs.append((sat(rnd(acc_i, 16), 18), sat(rnd(acc_q, 16), 18)))
    return outputs


# FFT
def _twiddles(size):
    return [(math.floor(32767 * math.cos(2 * math.pi * k / size) + 0.5),
             math.floor(-32767 * math.sin(2 * math.pi * k / size) + 0.5))
            for k in range(size // 2)]


_TWIDDLES = {32: _twiddles(32), 16: _twiddles(16)}


def fft_dif(samples, size, width, name):
    data = as_pairs(samples)
    if len(data) != size:
        raise ValueError(f"{name} takes {size} samples, got {len(data)}")
    limit = 1 << (width - 1)
    for i_value, q_value in data:
        if not (-limit <= i_value < limit and -limit <= q_value < limit):
            raise ValueError(f"{name} input ({i_value}, {q_value}) exceeds {width} bits")

    twiddles = _TWIDDLES[size]
    stages = size.bit_length() - 1
    for g in range(stages):
        span = (size // 2) >> g
        for i in range(size):
            offset = i % (2 * span)
            if offset >= span:
                continue
            a_i, a_q = data[i]
            b_i, b_q = data[i + span]
            k = offset << g
            data[i] = (rnd(a_i + b_i, 1), rnd(a_q + b_q, 1))
            e_i = a_i - b_i
            e_q = a_q - b_q
            if k == 0:
                result = (rnd(e_i, 1), rnd(e_q, 1))
            elif k == size // 4:
                result = (rnd(e_q, 1), rnd(-e_i, 1))
            else:
                w_i, w_q = twiddles[k]
                result = (rnd(e_i * w_i - e_q * w_q, 16), rnd(e_i * w_q + e_q * w_i, 16))
            clamped = (sat(result[0], width), sat(result[1], width))
            if clamped != result and k in (0, size // 4):
                fft_overflows[name] += 1
            data[i + span] = clamped
    return data


def fft32(samples):
    """32 complex 18-bit inputs in natural order to bins in output order (position j holds bin bitrev5(j))."""
    return fft_dif(samples, 32, 18, "fft32")


def fft16(samples):
    """16 complex 16-bit inputs in natural order to bins in output order (position j holds bin bitrev4(j))."""
    return fft_dif(samples, 16, 16, "fft16")


# EXCISION
@dataclass
class ExcisionSettings:
    ashift: int = 4
    threshold: int = 4
    blank_enable: int = 1

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xF, (value >> 4) & 0xF, (value >> 8) & 1)


def power_address(lane, subband):
    return ((lane & 7) << 5) | subband


def excision_frame(bins, lane, load_block, power, settings=None):
    """One frame of 32 FFT bins in position order to 32 words {I16, Q16}.

    power is the power SRAM as a list of 256 values, updated in place.
    Returns the words and the blanked flags, both in position order.
    """
    settings = settings or ExcisionSettings()
    words = []
    blanked = []
    noise_floor = 0
    for j, (i_value, q_value) in enumerate(as_pairs(bins)):
        subband = bitrev5(j)
        address = power_address(lane, subband)

        # Power and long-term power
        p = min((i_value * i_value + q_value * q_value) >> POWER_SHIFT, POWER_MAX)
        if load_block:
            average = p << 8
        else:
            average = power[address] + (((p << 8) - power[address]) >> settings.ashift)
        power[address] = average
        level = average >> 8

        # Noise floor
        if j == 0:
            noise_floor = level
        blank = bool(settings.blank_enable) and p > (noise_floor << settings.threshold)
        difference = level - noise_floor
        clipped = noise_floor if difference > noise_floor else difference
        noise_floor += clipped >> 3

        if blank:
            i_value = 0
            q_value = 0
        words.append(pack_word(sat(rnd(i_value, 2), 16), sat(rnd(q_value, 2), 16)))
        blanked.append(blank)
    return words, blanked


# RANGE COMPRESSION
class RangeBuffer:
    """One lane's 512 x 32 corner-turn buffer with the rotating address map."""

    def __init__(self):
        self.memory = [0] * RANGE_WORDS
        self.rotation = 0

    def write(self, frame, subband, word):
        self.memory[rotl9(BLOCK_SIZE * frame + subband, self.rotation)] = word

    def read_dwell(self):
        rotation = (self.rotation + 5) % 9
        words = [self.memory[rotl9(r, rotation)] for r in range(RANGE_WORDS)]
        self.rotation = rotation
        return words


def range_readout(column_words):
    """512 words in column order (r = 16k + f) to the 512 output words {I16, Q16}."""
    output = []
    for k in range(BLOCK_SIZE):
        column = [unpack_word(word) for word in column_words[16 * k:16 * k + 16]]
        output.extend(pack_word(i_value, q_value) for i_value, q_value in fft16(column))
    return output


# SCHEDULE
@dataclass
class Slot:
    ctrl: int = 0
    start: int = 0
    freq: int = 0
    rate: int = 0

    @property
    def armed(self):
        return self.ctrl & 1

    @property
    def length(self):
        return (self.ctrl >> 8) & 0xFF


def slot_address(lane, register):
    """Ring address of SLOT_CTRL, START_COUNT, START_FREQ or RATE (register 0 to 3)."""
    return SLOT_BASE + SLOT_STRIDE * lane + register


@dataclass
class Settings:
    coef: list
    slots: list
    pps_period: int = PPS_PERIOD_DEFAULT
    pps_tolerance: int = PPS_TOLERANCE_DEFAULT
    excision: int = EXCISION_DEFAULT


@dataclass
class Sweep:
    lane: int
    start_edge: int
    length: int
    freq: int
    rate: int


def accepted_pulses(pps_edges, settings):
    accepted = []
    for edge in sorted(pps_edges):
        if not accepted:
            accepted.append(edge)
            continue
        distance = edge - accepted[-1]
        valid = distance <= settings.pps_period + settings.pps_tolerance
        if not valid or distance >= settings.pps_period - settings.pps_tolerance:
            accepted.append(edge)
    return accepted


def sweep_schedule(pps_edges, settings, last_edge):
    """Sweeps started up to last_edge, with edges counted from the first pulse's E_p."""
    pulses = accepted_pulses(pps_edges, settings)
    sweeps = []
    for lane, slot in enumerate(settings.slots):
        if not slot.armed or slot.length == 0:
            continue
        busy_until = -1
        for index, pulse in enumerate(pulses):
            # the flag clears at E_p + period + tolerance + 1 unless a pulse is accepted first,
            # and an accepted pulse restarts the count only three edges after its own E_p
            epoch_end = settings.pps_period + settings.pps_tolerance + 1 + pulse
            if index + 1 < len(pulses) and pulses[index + 1] < epoch_end:
                epoch_end = pulses[index + 1] + COUNT_DELAY
            elif index + 1 < len(pulses):
                epoch_end = min(epoch_end, pulses[index + 1] + COUNT_DELAY)
            edge = pulse + COUNT_DELAY + (slot.start & ((1 << COUNT_BITS) - 1))
            while edge < epoch_end and edge <= last_edge:
                if edge >= busy_until:
                    sweeps.append(Sweep(lane, edge, slot.length, slot.freq, slot.rate))
                    busy_until = edge + slot.length * DWELL_SAMPLES
                edge += 1 << COUNT_BITS
    return sweeps


# WHOLE CHAIN
@dataclass
class LaneResult:
    words: list = field(default_factory=list)
    blanked: list = field(default_factory=list)  # per block: number of blanked bins
    trace: list = field(default_factory=list)


def run_chain(adc, pps_edges, settings, lanes, keep_trace=False):
    """Model the chain on ADC samples indexed by edge from the first pulse's E_p.

    Returns one LaneResult per lane. Words carry the last flag in bit 32.
    """
    adc = np.asarray(adc, dtype=np.int64)
    excision = ExcisionSettings.from_register(settings.excision)
    coef = [wrap(c, 18) for c in settings.coef]
    power = [0] * 256
    results = [LaneResult() for _ in range(lanes)]
    buffers = [RangeBuffer() for _ in range(lanes)]

    # Sweeps and their blocks, oldest block first and lanes in order on a tie
    sweeps = sweep_schedule(pps_edges, settings, len(adc) - 1)
    queue = []
    for sweep in sweeps:
        count = sweep.length * DWELL_SAMPLES
        samples = np.zeros(count, dtype=np.int64)
        available = adc[sweep.start_edge:sweep.start_edge + count]
        samples[:len(available)] = available
        i_values, q_values = dechirp_lane(samples, sweep.freq, sweep.rate)
        blocks = blocks_from_cic(i_values, q_values)
        for b in range(len(blocks)):
            finish = sweep.start_edge + (b + 1) * BLOCK_SAMPLES - 1
            queue.append((finish, sweep.lane, b, blocks))
    queue.sort(key=lambda entry: (entry[0], entry[1]))

    for finish, lane, b, blocks in queue:
        history = [blocks[b - t] if b - t >= 0 else None for t in range(TAPS_PER_BRANCH)]
        branches = polyphase(coef, history)
        bins = fft32(branches)
        words, blanked = excision_frame(bins, lane, b < LOAD_BLOCKS, power, excision)
        frame = b % FRAMES_PER_DWELL
        for j, word in enumerate(words):
            buffers[lane].write(frame, bitrev5(j), word)
        results[lane].blanked.append(sum(blanked))
        if keep_trace:
            results[lane].trace.append({"block": b, "edge": finish, "input": blocks[b],
                                        "branches": branches, "bins": bins,
                                        "words": words, "blanked": blanked})
        if frame == FRAMES_PER_DWELL - 1:
            output = range_readout(buffers[lane].read_dwell())
            output[-1] |= 1 << 32
            results[lane].words.extend(output)
    return results


# GAIN LOOP
def near_full(sample, headroom):
    """A sample that does not fit in 14 - headroom signed bits."""
    if headroom == 0:
        return False
    limit = 1 << (13 - headroom)
    return sample >= limit or sample < -limit


class GainSettings:
    def __init__(self, hold=0x10, decay=0x14, enable=1, headroom=0, settle=0):
        self.hold = hold
        self.decay = decay
        self.enable = enable
        self.headroom = headroom
        self.settle = settle

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFF, (word >> 8) & 0x1F, (word >> 16) & 1, (word >> 20) & 3, (word >> 24) & 1)


class GainLoop:
    """The gain loop at clk_smp edges, from the port registers to adc_atten
    and adc_blank. edge() takes the pins and the working settings that hold
    in the cycle before the edge, and returns the outputs after it."""

    def __init__(self):
        self.data_port = 0
        self.ovr_port = 0
        self.atten_state = 0
        self.atten_changed = 0
        self.blank_settle = 0
        self.hold_count = 0
        self.quiet_count = 0
        self.adc_atten = 0
        self.adc_blank = 0

    def edge(self, adc_data, adc_ovr, settings):
        limit = (1 << settings.decay) - 1
        full = near_full(self.data_port, settings.headroom)
        step_up = self.ovr_port and self.atten_state != 31 and self.hold_count == 0
        step_down = (not self.ovr_port and not full and self.quiet_count >= limit
                     and self.atten_state != 0)
        if not settings.enable:
            atten_next = 0
        elif step_up:
            atten_next = self.atten_state + 1
        elif step_down:
            atten_next = self.atten_state - 1
        else:
            atten_next = self.atten_state

        if not settings.enable:
            hold_next = 0
        elif step_up and settings.hold != 0:
            hold_next = settings.hold - 1
        elif self.hold_count != 0:
            hold_next = self.hold_count - 1
        else:
            hold_next = 0

        if not settings.enable or self.ovr_port or full or self.quiet_count >= limit:
            quiet_next = 0
        else:
            quiet_next = self.quiet_count + 1

        self.adc_atten = self.atten_state
        self.adc_blank = int(self.atten_changed or (settings.settle and self.blank_settle))
        self.blank_settle = self.atten_changed
        self.atten_changed = int(atten_next != self.atten_state)
        self.atten_state = atten_next
        self.hold_count = hold_next
        self.quiet_count = quiet_next
        self.data_port = adc_data
        self.ovr_port = int(bool(adc_ovr))
        return self.adc_atten, self.adc_blank


# LANE-COUNT BUDGETS
SAMPLE_CLOCK_HZ = 102.4e6
FABRIC_CLOCK_HZ = 62.5e6
BLOCK_CYCLES_LIMIT = 512
STAGING_DEPTH = 48
FRAME_SPREAD = 31         # cycles between the first and last write of a frame
READOUT_LATENCY = 64      # clk_smp cycles from pending to the first column's words in clk_fab
TURN_WORDS = 2 * FRAMES_PER_DWELL
STATED_READY_CYCLES = 16  # one word in 16 clk_fab cycles


def fabric_cycles(sample_cycles):
    return math.floor(sample_cycles * FABRIC_CLOCK_HZ / SAMPLE_CLOCK_HZ)


def staging_peak(lanes, block_cycles=BLOCK_CYCLES_LIMIT):
    """Most words in one lane's staging when every lane's block ends in the
    same cycle and the back end takes them in lane order, each in
    block_cycles. Later samples arrive every CIC_RATE cycles and the block
    leaves one word a cycle once it is taken."""
    peak = 0
    for lane in range(lanes):
        taken = lane * block_cycles
        for cycle in range(taken + BLOCK_SIZE + 1):
            popped = min(max(cycle - taken, 0), BLOCK_SIZE)
            peak = max(peak, BLOCK_SIZE + cycle // CIC_RATE - popped)
    return peak


def power_words(lanes):
    return len({power_address(lane, subband) for lane in range(lanes) for subband in range(BLOCK_SIZE)})


def drain_cycles(lanes):
    """clk_smp cycles for every lane's readout to leave at one word per clk_fab cycle."""
    return lanes * RANGE_WORDS * SAMPLE_CLOCK_HZ / FABRIC_CLOCK_HZ


def ready_budget(lanes, cycles_per_word=STATED_READY_CYCLES):
    """The frame 0 deadline of the last lane to be taken, in clk_fab cycles.

    Frame 15 may be taken (lanes - 1) block budgets late and the next frame 0
    at once. Every other lane may take one turn before the last lane's first,
    and all those words count as delivered at the host's rate.
    """
    deadline = fabric_cycles(BLOCK_SAMPLES - (lanes - 1) * BLOCK_CYCLES_LIMIT - FRAME_SPREAD)
    words = lanes * TURN_WORDS
    latency = fabric_cycles(READOUT_LATENCY)
    return {"deadline": deadline, "words": words, "latency": latency,
            "margin": deadline - words * cycles_per_word - latency}


def slowest_ready(lanes):
    """The most clk_fab cycles per word at which nothing is lost."""
    budget = ready_budget(lanes)
    return (budget["deadline"] - budget["latency"]) // budget["words"]


def lane_budgets(lanes, block_cycles=BLOCK_CYCLES_LIMIT):
    ready = ready_budget(lanes)
    return {
        "staging_words": staging_peak(lanes),
        "staging_depth": STAGING_DEPTH,
        "power_words": power_words(lanes),
        "power_depth": POWER_WORDS,
        "backend_busy": lanes * block_cycles,
        "backend_limit": lanes * BLOCK_CYCLES_LIMIT,
        "block_period": BLOCK_SAMPLES,
        "drain_cycles": drain_cycles(lanes),
        "ready_deadline": ready["deadline"],
        "ready_words": ready["words"],
        "ready_margin": ready["margin"],
        "ready_slowest": slowest_ready(lanes),
        "frame_words_at_rate": fabric_cycles(BLOCK_SAMPLES) // STATED_READY_CYCLES,
        "last_slot": slot_address(lanes - 1, 3),
    }


def print_budgets(lanes, block_cycles):
    budget = lane_budgets(lanes, block_cycles)
    busy = 100 * budget["backend_busy"] / budget["block_period"]
    rows = [
        ("CONFIG, rng_lane", f"{lanes}, 0 to {lanes - 1}"),
        ("slot registers", f"0x{SLOT_BASE:04X} to 0x{budget['last_slot']:04X}"),
        ("staging, worst wait", f"{budget['staging_words']} of {budget['staging_depth']} words"),
        ("power memory", f"{budget['power_words']} of {budget['power_depth']} words"),
        ("back end busy", f"{lanes} x {block_cycles} = {budget['backend_busy']} of {budget['block_period']} "
                          f"cycles ({busy:.1f}%), at most {budget['backend_limit']}"),
        ("readouts at the port rate", f"{budget['drain_cycles']:.0f} of {budget['block_period']} cycles"),
        (f"one word in {STATED_READY_CYCLES} clk_fab", f"{budget['ready_words']} words against a deadline of "
                                                   f"{budget['ready_deadline']}, margin {budget['ready_margin']}"),
        ("slowest rate, nothing lost", f"one word in {budget['ready_slowest']} clk_fab cycles"),
        ("later frames", f"{budget['frame_words_at_rate']} words a frame period, {budget['ready_words']} needed"),
    ]
    for label, value in rows:
        print(f"{label:<28}{value}")


# SELF-TEST
def selftest(seed=1):
    rng = np.random.default_rng(seed)
    passed = 0
    failed = 0

    def check(name, good, detail=""):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name} {detail}")

    # FFTs against numpy
    for size, width, function in ((32, 18, fft32), (16, 16, fft16)):
        positions = [bitrev(j, size.bit_length() - 1) for j in range(size)]
        for trial in range(200):
            scale = 1 << (width - 2)
            data = rng.integers(-scale, scale, size=(size, 2))
            result = np.array(function([tuple(row) for row in data]), dtype=np.float64)
            reference = np.fft.fft(data[:, 0] + 1j * data[:, 1]) / size
            expected = reference[positions]
            error = max(np.max(np.abs(result[:, 0] - expected.real)),
                        np.max(np.abs(result[:, 1] - expected.imag)))
            check(f"fft{size} trial {trial}", error <= 4.0, f"error {error:.2f}")

    # CIC against a direct boxcar convolution
    kernel = np.ones(1, dtype=np.int64)
    for _ in range(4):
        kernel = np.convolve(kernel, np.ones(CIC_RATE, dtype=np.int64))
    for trial in range(4):
        count = CIC_RATE * 40
        if trial == 0:
            x = np.full(count, 8191, dtype=np.int64)
        elif trial == 1:
            x = np.full(count, -8192, dtype=np.int64)
        else:
            x = rng.integers(-8192, 8192, size=count)
        direct = np.convolve(x, kernel)[CIC_RATE - 1:count:CIC_RATE]
        expected = np.clip((direct + (1 << 29)) >> 30, -32768, 32767)
        check(f"cic boxcar {trial}", np.array_equal(cic(x), expected))
        if trial >= 2:
            check(f"cic recursion {trial}", list(cic(x)) == cic_reference(x))

    # NCO against the recursion
    for start_freq, rate in ((0x12345678, 0x0001F00D), (0xFFFF0000, 0xFFF00001)):
        states = nco_reference(start_freq, rate, 3000)
        frequency, phase = nco_state(start_freq, rate, 3000)
        check(f"nco {start_freq:08x}", [(int(f), int(p)) for f, p in zip(frequency, phase)] == states)

    # near-full boundaries from the specification's headroom table
    for headroom, outside, inside in ((1, (4096, -4097), (4095, -4096)),
                                      (2, (2048, -2049), (2047, -2048)),
                                      (3, (1024, -1025), (1023, -1024))):
        check(f"near full h={headroom}",
              all(near_full(x, headroom) for x in outside)
              and not any(near_full(x, headroom) for x in inside))
    check("near full h=0", not near_full(8191, 0) and not near_full(-8192, 0))

    # decay timing: one overrange, then a near-full sample at the limit
    for headroom, sample, steps in ((0, 4096, True), (1, 4096, False), (1, 4095, True),
                                    (1, -4097, False), (1, -4096, True)):
        loop = GainLoop()
        settings = GainSettings(hold=1, decay=3, headroom=headroom)
        # edge 0 takes the overrange, edge 1 steps and restarts the count,
        # edge 2 shows the step
        trace = [loop.edge(0, 1 if edge == 0 else 0, settings)[0] for edge in range(3)]
        down_edge = None
        for edge in range(3, 40):
            atten, _ = loop.edge(sample if edge == 8 else 0, 0, settings)
            if atten == 0 and down_edge is None:
                down_edge = edge
        # the step is due at edge 1 + 8 and shows at 10; the sample taken at
        # edge 8 arrives at the limit, and a near-full one moves both by 8
        expected = 10 if steps else 18
        check(f"decay h={headroom} x={sample}", trace[2] == 1 and down_edge == expected,
              f"down at {down_edge}, expected {expected}")

    # settle: the cycle after each change is blanked too, and a run of
    # changes stays blanked throughout
    for settle in (0, 1):
        loop = GainLoop()
        settings = GainSettings(hold=1, decay=0, settle=settle)
        # overrange at edges 0 to 2 and 10; decay 0 steps down at every quiet edge
        blanks = [loop.edge(0, int(edge in (0, 1, 2, 10)), settings)[1] for edge in range(20)]
        blanked = [edge for edge, blank in enumerate(blanks) if blank]
        # changes show at 2 to 4 (up), 5 to 7 (down), 12 (up) and 13 (down)
        expected = list(range(2, 8)) + [12, 13]
        if settle:
            expected = list(range(2, 9)) + [12, 13, 14]
        check(f"blank settle={settle}", blanked == expected, f"blanked {blanked}, expected {expected}")
    check("settle from GAIN", GainSettings.from_word(0x01011410).settle == 1
          and GainSettings.from_word(0x00311FFF).settle == 0)

    # lane-count budgets over the accepted range of LANES
    for lanes in range(3, 9):
        budget = lane_budgets(lanes)
        check(f"staging {lanes} lanes", budget["staging_words"] <= STAGING_DEPTH,
              f"{budget['staging_words']} words")
        check(f"power memory {lanes} lanes", budget["power_words"] == BLOCK_SIZE * lanes <= POWER_WORDS)
        check(f"back end {lanes} lanes", budget["backend_limit"] <= BLOCK_SAMPLES)
        check(f"drain {lanes} lanes", budget["drain_cycles"] < BLOCK_SAMPLES)
        check(f"later frames {lanes} lanes", budget["frame_words_at_rate"] >= budget["ready_words"])
        holds = budget["ready_margin"] >= 0
        check(f"one in {STATED_READY_CYCLES} {lanes} lanes", holds == (lanes <= 6),
              f"margin {budget['ready_margin']}")

    # the six-lane figures of the specification
    budget = lane_budgets(6, 406)
    figures = {"staging_words": 42, "power_words": 192, "backend_busy": 2436, "ready_deadline": 3418,
               "ready_margin": 307, "ready_slowest": 17, "last_slot": 0x253}
    for name, value in figures.items():
        check(f"six lanes {name}", budget[name] == value, f"{budget[name]}, expected {value}")
    check("six lanes drain", round(budget["drain_cycles"]) == 5033, f"{budget['drain_cycles']:.1f}")
    check("four lanes margin", lane_budgets(4)["ready_margin"] == 1956)
    check("slowest rates", [slowest_ready(lanes) for lanes in (4, 7, 8)] == [31, 13, 10])

    print(f"selftest: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Buea-CRX reference model")
    parser.add_argument("--selftest", action="store_true",
                        help="check the FFTs, CIC, NCO, gain loop and lane-count budgets")
    parser.add_argument("--budgets", action="store_true", help="print the figures that follow from the lane count")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--block-cycles", type=int, default=BLOCK_CYCLES_LIMIT,
                        help="back-end cycles per block, such as a bench's BLOCK_CYCLES")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    if arguments.budgets:
        print_budgets(arguments.lanes, arguments.block_cycles)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
