# Reggiano-SIC reference model

import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from halfband_coefficients import COEFFICIENTS, SCALE_BITS

# Time base
CYCLES_PER_SAMPLE = 7
SILENCE_CYCLES = 56000
SWEEP_CYCLES = 2048
TONE_LATENCY = 12
LMS_QUEUE_EDGE = 16
HISTORY_DEPTH = 2048
WINDOW = 1024

# Nominal timing for events that the specification leaves open
FRONT_END_LATENCY = 40
TRANSFORM_CYCLES = 4500
AXI_EFFECT_CYCLES = 24
AXI_DONE_CYCLES = 48
ANCHOR_LEAD_CYCLES = 24

# Uncertainty windows for the hazard checks
HISTORY_WRITE_SLACK = 300
TRANSFORM_SURE_CYCLES = 3072
TRANSFORM_SETTLED_CYCLES = 4500
AXI_WINDOW_CYCLES = 120
COUPLING_SEES_CYCLES = 64
AXI_RESET_EARLY = 8
AXI_RESET_LATE = 24

# The bench lowers aresetn after the first AXI edge at or after the event, so
# the first edge that samples it low (cycle a) is the next one. The registers
# read their defaults from cycle r = a + 2.
AXI_RESET_SAMPLED = 2
AXI_RESET_DEFAULTS = 2

OKAY = 0
SLVERR = 2
DECERR = 3

FREE, FILLING, FILLED, READING = 0, 1, 2, 3


# Arithmetic helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def round14(value):
    return (value + 8192) >> 14


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSE_10 = np.array([bit_reverse(p, 10) for p in range(1024)])


# Offset oscillator

def extend_time(previous_extended, previous_time, time, gap_cycles):
    ticks = gap_cycles // CYCLES_PER_SAMPLE
    difference = (time - previous_time) % (1 << 16)
    elapsed = ticks + ((difference - ticks + (1 << 15)) % (1 << 16)) - (1 << 15)
    return (previous_extended + elapsed) % (1 << 32)


class TransmitInput:
    """Run detection and extended time of the accepted samples."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.last_accept = None
        self.previous_time = None
        self.previous_extended = None
        self.new_run_next = True

    def accept(self, cycle, time):
        new_run = self.new_run_next or time != (self.previous_time + 1) % (1 << 16)
        if self.last_accept is None:
            extended = time
        else:
            extended = extend_time(self.previous_extended, self.previous_time, time, cycle - self.last_accept)
        self.previous_time = time
        self.previous_extended = extended
        self.last_accept = cycle
        self.new_run_next = False
        return new_run, extended

    def silence(self, cycle):
        """True in the one cycle that clears the spans after a silence."""
        if self.last_accept is None or self.new_run_next or cycle - self.last_accept != SILENCE_CYCLES:
            return False
        self.new_run_next = True
        return True


CORDIC_ANGLES = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 32))
                 for i in range(14)]


def cordic_rotate(sample_i, sample_q, phase):
    x0 = np.asarray(sample_i, dtype=np.int64) * 16
    y0 = np.asarray(sample_q, dtype=np.int64) * 16
    phase = np.asarray(phase, dtype=np.int64)

    # Rotate by the quadrant
    quadrant = (phase >> 30) & 3
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x0, -y0, -x0], y0)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y0, x0, -y0], -x0)
    z = phase & ((1 << 30) - 1)

    # Run the micro-rotations
    for i, angle in enumerate(CORDIC_ANGLES):
        up = z >= 0
        x, y, z = (np.where(up, x - (y >> i), x + (y >> i)),
                   np.where(up, y + (x >> i), y - (x >> i)),
                   np.where(up, z - angle, z + angle))
    return x >> 2, y >> 2


# Term expander

def expand_terms(rotated_i, rotated_q, shifts, terms):
    ri = np.asarray(rotated_i, dtype=np.int64)
    rq = np.asarray(rotated_q, dtype=np.int64)
    shifts = np.broadcast_to(np.asarray(shifts, dtype=np.int64), (terms,) + ri.shape)
    power = ri * ri + rq * rq
    magnitude = power >> 15
    magnitude2 = (magnitude * magnitude) >> 16
    factors = [np.full_like(ri, 1 << 16), magnitude, magnitude2]
    term_i = np.empty((terms,) + ri.shape, dtype=np.int64)
    term_q = np.empty_like(term_i)
    flags = np.empty(term_i.shape, dtype=bool)
    for t in range(terms):
        raw_i = (ri * factors[t]) >> shifts[t]
        raw_q = (rq * factors[t]) >> shifts[t]
        term_i[t] = saturate(raw_i, 19)
        term_q[t] = saturate(raw_q, 19)
        flags[t] = (term_i[t] != raw_i) | (term_q[t] != raw_q)
    return term_i, term_q, flags


# Half-band decimator

class HalfbandDecimator:
    def __init__(self):
        self.coefficients = np.asarray(COEFFICIENTS, dtype=np.int64)
        self.scale_bits = SCALE_BITS
        self.clear()

    def clear(self):
        taps = len(self.coefficients)
        self.delay_i = np.zeros(taps - 1, dtype=np.int64)
        self.delay_q = np.zeros(taps - 1, dtype=np.int64)
        self.delay_flag = np.zeros(1, dtype=bool)

    def run(self, term_i, term_q, flags, times):
        taps = len(self.coefficients)
        full_i = np.concatenate([self.delay_i, term_i])
        full_q = np.concatenate([self.delay_q, term_q])
        sum_i = np.convolve(full_i, self.coefficients, mode="valid")
        sum_q = np.convolve(full_q, self.coefficients, mode="valid")
        half = 1 << (self.scale_bits - 1)
        raw_i = (sum_i + half) >> self.scale_bits
        raw_q = (sum_q + half) >> self.scale_bits
        out_i = saturate(raw_i, 19)
        out_q = saturate(raw_q, 19)
        full_flags = np.concatenate([self.delay_flag, flags])
        recent = full_flags[1:] | full_flags[:-1]
        out_flag = (out_i != raw_i) | (out_q != raw_q) | recent
        self.delay_i = full_i[len(full_i) - (taps - 1):]
        self.delay_q = full_q[len(full_q) - (taps - 1):]
        self.delay_flag = full_flags[-1:]
        odd = (np.asarray(times) & 1) == 1
        return out_i[odd], out_q[odd], out_flag[odd], np.asarray(times)[odd] >> 1


# History and spans

@dataclass
class Span:
    valid: bool = False
    start: int = 0
    end: int = 0


class HistorySpans:
    MASK = (1 << 15) - 1

    def __init__(self):
        self.clear()

    def clear(self):
        self.newest = Span()
        self.older = Span()

    def write(self, index, new_run):
        if new_run or not self.newest.valid:
            self.older = Span(self.newest.valid, self.newest.start, self.newest.end)
            self.newest = Span(True, index, index)
        else:
            self.newest.end = index
        if ((self.newest.end - self.newest.start) & self.MASK) > HISTORY_DEPTH - 1:
            self.newest.start = (self.newest.end - (HISTORY_DEPTH - 1)) & self.MASK
        if self.older.valid and ((self.newest.end - self.older.end) & self.MASK) > HISTORY_DEPTH - 1:
            self.older = Span()

    def present(self, indices):
        indices = np.asarray(indices, dtype=np.int64)
        if not self.newest.valid:
            return np.zeros(indices.shape, dtype=bool)
        inside = np.zeros(indices.shape, dtype=bool)
        for span in (self.newest, self.older):
            if span.valid:
                inside |= ((indices - span.start) & self.MASK) <= ((span.end - span.start) & self.MASK)
        recent = ((self.newest.end - indices) & self.MASK) <= HISTORY_DEPTH - 1
        return inside & recent

    def copy(self):
        other = HistorySpans()
        other.newest = Span(self.newest.valid, self.newest.start, self.newest.end)
        other.older = Span(self.older.valid, self.older.start, self.older.end)
        return other


class HistoryBanks:
    """Bit 38 flag, 37:19 I, 18:0 Q, kept here as three arrays per term."""

    def __init__(self, terms):
        self.terms = terms
        self.clear()

    def clear(self):
        self.data_i = np.zeros((self.terms, HISTORY_DEPTH), dtype=np.int64)
        self.data_q = np.zeros((self.terms, HISTORY_DEPTH), dtype=np.int64)
        self.flag = np.zeros((self.terms, HISTORY_DEPTH), dtype=bool)

    def write(self, index, data_i, data_q, flag):
        # Keep the last write to each address of the batch
        address = np.asarray(index) % HISTORY_DEPTH
        reverse = address[::-1]
        _, first = np.unique(reverse, return_index=True)
        keep = len(address) - 1 - first
        self.data_i[:, address[keep]] = data_i[:, keep]
        self.data_q[:, address[keep]] = data_q[:, keep]
        self.flag[:, address[keep]] = flag[:, keep]

    def window(self, start, spans):
        indices = (start + np.arange(WINDOW)) & HistorySpans.MASK
        present = spans.present(indices)
        address = indices % HISTORY_DEPTH
        window_i = np.where(present, self.data_i[:, address] >> 3, 0)
        window_q = np.where(present, self.data_q[:, address] >> 3, 0)
        lms_ok = bool(present.all() and not self.flag[:, address].any())
        return window_i, window_q, lms_ok, present


# Transform

def twiddle_tables(length):
    k = np.arange(length)
    cosine = np.round(16384 * np.cos(2 * np.pi * k / length)).astype(np.int64)
    sine = np.round(-16384 * np.sin(2 * np.pi * k / length)).astype(np.int64)
    return cosine, sine


TWIDDLES = {1024 >> (2 * s): twiddle_tables(1024 >> (2 * s)) for s in range(4)}


def fft1024(frame_i, frame_q):
    """Stage arithmetic on frames of shape (..., 1024); returns bins in order."""
    xi = np.array(frame_i, dtype=np.int64)
    xq = np.array(frame_q, dtype=np.int64)
    lead = xi.shape[:-1]
    for stage in range(5):
        length = 1024 >> (2 * stage)
        quarter = length // 4
        shape = lead + (1024 // length, 4, quarter)
        ai = xi.reshape(shape)
        aq = xq.reshape(shape)

        # First butterfly
        a0i = (ai[..., 0, :] + ai[..., 2, :]) >> 1
        a0q = (aq[..., 0, :] + aq[..., 2, :]) >> 1
        a2i = (ai[..., 0, :] - ai[..., 2, :]) >> 1
        a2q = (aq[..., 0, :] - aq[..., 2, :]) >> 1
        a1i = (ai[..., 1, :] + ai[..., 3, :]) >> 1
        a1q = (aq[..., 1, :] + aq[..., 3, :]) >> 1
        a3i = (ai[..., 1, :] - ai[..., 3, :]) >> 1
        a3q = (aq[..., 1, :] - aq[..., 3, :]) >> 1
        bi, bq = a3q, -a3i

        # Second butterfly
        yi = [(a0i + a1i) >> 1, (a0i - a1i) >> 1, (a2i + bi) >> 1, (a2i - bi) >> 1]
        yq = [(a0q + a1q) >> 1, (a0q - a1q) >> 1, (a2q + bq) >> 1, (a2q - bq) >> 1]

        # Twiddles
        if stage < 4:
            cosine, sine = TWIDDLES[length]
            n = np.arange(quarter)
            for slot, k in ((1, 2 * n), (2, n), (3, 3 * n)):
                c = cosine[k]
                s = sine[k]
                ti = saturate(round14(yi[slot] * c - yq[slot] * s), 16)
                tq = saturate(round14(yi[slot] * s + yq[slot] * c), 16)
                yi[slot], yq[slot] = ti, tq

        xi = np.stack(yi, axis=-2).reshape(lead + (1024,))
        xq = np.stack(yq, axis=-2).reshape(lead + (1024,))
    return xi[..., BIT_REVERSE_10], xq[..., BIT_REVERSE_10]


# Spectrum and coupling packing

def spectrum_location(half, index):
    return (half << 7) | (index & 127), (index >> 7) & 7


def spectrum_fill_lane(position):
    return bit_reverse(position & 7, 3)


def coupling_location(index):
    return index & 255, (index >> 8) & 3


def pack_lane(value_i, value_q):
    return ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)


def unpack_lane(word):
    return signed(word >> 16, 16), signed(word, 16)


class SpectrumBanks:
    """Words of eight 32-bit lanes, two halves of 128 words per term."""

    def __init__(self, terms):
        self.lanes = np.zeros((terms, 256, 8), dtype=np.int64)

    def fill(self, half, bins_i, bins_q):
        for position in range(1024):
            k = int(BIT_REVERSE_10[position])
            word, lane = spectrum_location(half, k)
            assert lane == spectrum_fill_lane(position)
            self.lanes[:, word, lane] = (bins_i[:, k] & 0xFFFF) << 16 | (bins_q[:, k] & 0xFFFF)

    def read(self, half, index):
        word, lane = spectrum_location(half, index)
        return [unpack_lane(int(v)) for v in self.lanes[:, word, lane]]


class CouplingBanks:
    def __init__(self, terms):
        self.terms = terms
        self.clear()

    def clear(self):
        self.lanes = np.zeros((self.terms, 256, 4), dtype=np.int64)

    def read(self, term, index):
        word, lane = coupling_location(index)
        return unpack_lane(int(self.lanes[term, word, lane]))

    def write(self, term, index, value_i, value_q):
        word, lane = coupling_location(index)
        self.lanes[term, word, lane] = pack_lane(value_i, value_q)

    def add(self, term, index, step_i, step_q):
        value_i, value_q = self.read(term, index)
        self.write(term, index, saturate(value_i + step_i, 16), saturate(value_q + step_q, 16))


# Phase generator

PHASE_COS = np.round(16384 * np.cos(2 * np.pi * np.arange(1024) / 1024)).astype(np.int64)
PHASE_SIN = np.round(16384 * np.sin(2 * np.pi * np.arange(1024) / 1024)).astype(np.int64)


def phase_generator(index, frac):
    theta = (signed(index, 10) * frac) % (1 << 17)
    i = ((theta + 64) >> 7) % 1024
    return int(PHASE_COS[i]), int(PHASE_SIN[i])


# Tone equalizer

def cancel_tone(rx_i, rx_q, spectrum, coupling, cosine, sine):
    product_i = 0
    product_q = 0
    for (s_i, s_q), (c_i, c_q) in zip(spectrum, coupling):
        product_i += c_i * s_i - c_q * s_q
        product_q += c_i * s_q + c_q * s_i
    estimate_i = saturate(round14(product_i), 18)
    estimate_q = saturate(round14(product_q), 18)
    rotated_i = saturate(round14(estimate_i * cosine - estimate_q * sine), 18)
    rotated_q = saturate(round14(estimate_i * sine + estimate_q * cosine), 18)
    return saturate(rx_i - rotated_i, 16), saturate(rx_q - rotated_q, 16)


def lms_steps(out_i, out_q, spectrum, cosine, sine, shifts):
    back_i = saturate(round14(out_i * cosine + out_q * sine), 18)
    back_q = saturate(round14(out_q * cosine - out_i * sine), 18)
    steps = []
    for (s_i, s_q), shift in zip(spectrum, shifts):
        gradient_i = back_i * s_i + back_q * s_q
        gradient_q = back_q * s_i - back_i * s_q
        steps.append((saturate(gradient_i >> shift, 16), saturate(gradient_q >> shift, 16)))
    return steps


# Register file

ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_IRQ_STATUS = 0x00C
ADDRESS_IRQ_ENABLE = 0x010
ADDRESS_OFFSET_FREQ = 0x014
ADDRESS_TERM_SHIFT = 0x018
ADDRESS_LMS_SHIFT = 0x01C
ADDRESS_UNCANCELLED = 0x020
ADDRESS_LOST = 0x024
ADDRESS_DROPPED = 0x028
ADDRESS_TERM_OFF = 0x02C
ADDRESS_COUPLING_INDEX = 0x030
ADDRESS_COUPLING_DATA = 0x034
ADDRESS_LMS_HOLD = 0x038

IDENTIFIER = 0x52534943


class RegisterFile:
    def __init__(self, terms):
        self.terms = terms
        self.reset()

    def reset(self):
        self.control = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.offset_freq = 0
        self.term_shift = sum(13 << (5 * t) for t in range(self.terms))
        self.lms_shift = sum(20 << (5 * t) for t in range(self.terms))
        self.term_off = 0
        self.coupling_index = 0
        self.lms_hold = 0

    @property
    def cancel_enable(self):
        return bool(self.control & 1)

    @property
    def lms_enable(self):
        return bool(self.control & 2)

    def term_shifts(self):
        return [(self.term_shift >> (5 * t)) & 31 for t in range(self.terms)]

    def lms_shifts(self):
        return [(self.lms_shift >> (5 * t)) & 31 for t in range(self.terms)]

    def coupling_target(self):
        return (self.coupling_index >> 16) & 3, self.coupling_index & 1023

    @staticmethod
    def merge(old, data, strobes, mask):
        byte_mask = sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)
        return ((old & ~byte_mask) | (data & byte_mask)) & mask

    def write(self, address, data, strobes):
        field_mask = (1 << (5 * self.terms)) - 1
        if address == ADDRESS_CONTROL:
            self.control = self.merge(self.control, data, strobes, 0x3)
        elif address == ADDRESS_IRQ_STATUS:
            cleared = self.merge(0, data, strobes, 0x7)
            self.irq_status &= ~cleared
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = self.merge(self.irq_enable, data, strobes, 0x7)
        elif address == ADDRESS_OFFSET_FREQ:
            self.offset_freq = self.merge(self.offset_freq, data, strobes, 0xFFFFFFFF)
        elif address == ADDRESS_TERM_SHIFT:
            self.term_shift = self.merge(self.term_shift, data, strobes, field_mask)
        elif address == ADDRESS_LMS_SHIFT:
            self.lms_shift = self.merge(self.lms_shift, data, strobes, field_mask)
        elif address == ADDRESS_TERM_OFF:
            self.term_off = self.merge(self.term_off, data, strobes, (1 << self.terms) - 1)
        elif address == ADDRESS_COUPLING_INDEX:
            self.coupling_index = self.merge(self.coupling_index, data, strobes, 0x303FF)
        elif address == ADDRESS_LMS_HOLD:
            self.lms_hold = self.merge(self.lms_hold, data, strobes, (1 << self.terms) - 1)
        elif address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_UNCANCELLED, ADDRESS_LOST, ADDRESS_DROPPED):
            pass
        else:
            return DECERR
        return OKAY


# Symbol scheduling

@dataclass
class Half:
    state: int = FREE
    tag: int = 0
    frac: int = 0
    listen: bool = False
    lms_ok: bool = False
    filled_order: int = 0
    symbol: int = -1


@dataclass
class Counters:
    uncancelled: int = 0
    lost: int = 0
    dropped: int = 0


class SymbolScheduler:
    def __init__(self, listener=None):
        self.listener = listener
        self.reset()

    def reset(self):
        self.halves = [Half(), Half()]
        self.counters = Counters()
        self.transform_end = None
        self.fill_sequence = 0

    def count(self, name):
        setattr(self.counters, name, (getattr(self.counters, name) + 1) & 0xFFFF)
        if self.listener is not None:
            self.listener(name)

    def busy(self, cycle):
        return self.transform_end is not None and cycle < self.transform_end

    def start(self, cycle, tag):
        """Returns the chosen half, or None when the start is dropped."""
        if self.busy(cycle):
            self.count("dropped")
            return None
        for half in self.halves:
            if half.state == FILLED and half.tag == tag:
                half.state = FREE
                self.count("lost")
        free = [h for h, half in enumerate(self.halves) if half.state == FREE]
        if free:
            chosen = free[0]
        else:
            filled = [h for h, half in enumerate(self.halves) if half.state == FILLED]
            if not filled:
                self.count("dropped")
                return None
            chosen = min(filled, key=lambda h: self.halves[h].filled_order)
            self.count("lost")
        self.halves[chosen].state = FILLING
        self.transform_end = cycle + TRANSFORM_CYCLES
        return chosen

    def finish(self, chosen, tag, frac, listen, lms_ok, symbol):
        self.fill_sequence += 1
        self.halves[chosen] = Half(FILLED, tag, frac, listen, lms_ok, self.fill_sequence, symbol)
        self.transform_end = None

    def take(self, tag):
        for h, half in enumerate(self.halves):
            if half.state == FILLED and half.tag == tag:
                half.state = READING
                return h
        return None

    def release(self, chosen):
        self.halves[chosen].state = FREE


# Top level

KIND_TRANSMIT = 1
KIND_SYMBOL = 2
KIND_TONE = 3
KIND_AXI_WRITE = 4
KIND_AXI_READ = 5
KIND_CORE_RESET = 6
KIND_AXI_RESET = 7
KIND_END = 8


@dataclass
class Event:
    cycle: int
    kind: int
    fields: dict = field(default_factory=dict)


@dataclass
class ToneOut:
    cycle: int
    out_i: int
    out_q: int
    index: int
    tag: int
    first: bool
    last: bool
    cancelled: bool


@dataclass
class AxiResult:
    event: int
    start: int
    effect: int
    response: int
    data: int = 0
    mask: int = 0xFFFFFFFF
    abandoned: bool = False
    forced: bool = False


@dataclass
class SymbolRecord:
    event: int
    cycle: int
    tag: int
    window_start: int
    frac: int
    listen: bool
    half: object
    spectrum_i: np.ndarray
    spectrum_q: np.ndarray
    lms_ok: bool
    present: int


@dataclass
class BurstRecord:
    first_cycle: int
    tag: int
    half: object
    symbol: int
    listen: bool
    tones: list = field(default_factory=list)


class ReggianoModel:
    def __init__(self, terms=3, check_hazards=True):
        self.terms = terms
        self.check_hazards = check_hazards
        self.hazards = []

        # Cycles by which to move r of an AXI reset, by event number, to show that a case depends on it
        self.axi_reset_shifts = {}

    # Core reset windows
    def in_core_reset(self, cycle):
        """Registered reset low or sweep running."""
        for start, length in self.core_resets:
            if start + 1 <= cycle <= start + length + SWEEP_CYCLES + 1:
                return True
        return False

    def tone_lost(self, cycle):
        return any(start - (TONE_LATENCY - 2) <= cycle <= start + length for start, length in self.core_resets)

    def hazard(self, text):
        self.hazards.append(text)

    def run(self, events, initial_coupling=None):
        self.events = events
        # The testbench's own reset ends just before cycle 0, and its sweep follows
        self.core_resets = [(-17, 16)] + [(e.cycle, e.fields["length"]) for e in events if e.kind == KIND_CORE_RESET]
        self.registers = RegisterFile(self.terms)
        self.scheduler = SymbolScheduler(self.counted)
        self.spectra = SpectrumBanks(self.terms)
        self.coupling = CouplingBanks(self.terms)
        if initial_coupling is not None:
            for t in range(self.terms):
                for k in range(1024):
                    value = initial_coupling[t][k]
                    self.coupling.write(t, k, int(value[0]), int(value[1]))
        self.history = HistoryBanks(self.terms)
        self.spans = HistorySpans()
        self.decimators = [HalfbandDecimator() for _ in range(self.terms)]
        self.tones = []
        self.axi = {}
        self.symbols = []
        self.bursts = []
        self.lane_log = {}
        self.register_log = []
        self.tone_log = []

        # Front end state
        self.pending = []
        self.writes = []
        self.write_position = 0
        self.transmit_input = TransmitInput()
        self.awaiting_first_output = False
        self.silence_clears = []
        self.count_log = []
        self.axi_reset_log = []
        self.last_start = None

        # TERM_OFF as the tone path takes it, one cycle after the tone
        self.tone_term_off = 0

        # LMS_HOLD from the cycle of each change, as the steps take it
        self.hold_changes = [(None, 0)]
        self.step_log = []

        # Burst state
        self.burst = None

        queue = []
        order = 0

        def push(cycle, priority, action, *args):
            nonlocal order
            heapq.heappush(queue, (cycle, priority, order, action, args))
            order += 1

        # External events at the cycle when the core sees them
        axi_events = []
        end_cycle = max(e.cycle for e in events)
        for number, event in enumerate(events):
            if event.kind == KIND_TRANSMIT:
                push(event.cycle + 1, 3, self.transmit, event)
            elif event.kind == KIND_SYMBOL:
                push(event.cycle + 1, 5, self.symbol_start, number, event)
            elif event.kind == KIND_TONE:
                push(event.cycle, 6, self.tone, event)
            elif event.kind == KIND_CORE_RESET:
                push(event.cycle + 1, 0, self.core_reset, event)
            elif event.kind in (KIND_AXI_WRITE, KIND_AXI_READ, KIND_AXI_RESET):
                axi_events.append((number, event))
            elif event.kind == KIND_END:
                end_cycle = event.cycle

        # AXI master, one event at a time in file order
        free_at = 0
        previous = None
        for number, event in axi_events:
            if event.kind == KIND_AXI_RESET:
                start = event.cycle
                finish = start + 2 * event.fields["length"] + 2
                if previous is not None and self.axi[previous].effect + AXI_DONE_CYCLES - AXI_EFFECT_CYCLES > start:
                    self.axi[previous].abandoned = True

                # Clear the registers in the cycle before r, because a tone takes them one cycle after it is on rx_*
                sampled = start + (start & 1) + AXI_RESET_SAMPLED
                defaults = sampled + AXI_RESET_DEFAULTS + self.axi_reset_shifts.get(number, 0)
                push(defaults - 1, 1, self.axi_reset, event, start, finish, defaults)
                free_at = finish
                previous = None
                continue
            # An anchored write has BVALID first high in its own cycle
            if event.fields.get("anchored"):
                effect = event.cycle
                start = effect - ANCHOR_LEAD_CYCLES
                if start < free_at:
                    self.hazard(f"anchored write {number} at {event.cycle} meets the access before it")
            else:
                start = max(event.cycle, free_at)
                if start != event.cycle:
                    self.hazard(f"AXI event {number} at {event.cycle} waits until {start}")
                effect = start + AXI_EFFECT_CYCLES
            self.axi[number] = AxiResult(number, start, effect, OKAY)
            push(effect, 2, self.axi_access, number, event)
            if event.kind == KIND_AXI_WRITE and event.fields["address"] == ADDRESS_TERM_OFF:
                push(effect - 1, 2, self.term_off_to_tones, number)
            free_at = effect + 2 if event.fields.get("anchored") else start + AXI_DONE_CYCLES
            previous = number

        self.push = push
        while queue:
            cycle, _, _, action, args = heapq.heappop(queue)
            if cycle > end_cycle + 64:
                break
            self.now = cycle
            action(*args)

        self.flush_front_end(end_cycle + 64)
        self.apply_writes(end_cycle + 64)
        if self.check_hazards:
            self.check_lane_hazards()
            self.check_register_hazards()
        return self

    # Transmit input, oscillator, expander and decimators
    def transmit(self, event):
        cycle = self.now
        if self.check_hazards and self.near_reset_boundary(cycle):
            self.hazard(f"transmit sample at {cycle} near a core reset boundary")
        if self.in_core_reset(cycle):
            return
        time = event.fields["time"]
        new_run, extended = self.transmit_input.accept(cycle, time)
        phase = (self.registers.offset_freq * extended) % (1 << 32)
        self.register_log.append(("sample", cycle))
        self.pending.append((cycle, event.fields["i"], event.fields["q"], time, new_run, phase,
                             tuple(self.registers.term_shifts())))
        self.push(cycle + SILENCE_CYCLES, 4, self.silence_check)

    def silence_check(self):
        if not self.in_core_reset(self.now) and self.transmit_input.silence(self.now):
            self.flush_front_end(self.now)
            self.apply_writes(self.now)
            self.spans.clear()
            self.silence_clears.append(self.now)

    def flush_front_end(self, cycle):
        if not self.pending:
            return
        pending = self.pending
        self.pending = []

        # Split into runs
        starts = sorted({0} | {n for n, p in enumerate(pending) if p[4]}) + [len(pending)]
        for a, b in zip(starts[:-1], starts[1:]):
            block = pending[a:b]
            if block[0][4]:
                for decimator in self.decimators:
                    decimator.clear()
                self.awaiting_first_output = True
            cycles = np.array([p[0] for p in block], dtype=np.int64)
            sample_i = np.array([p[1] for p in block], dtype=np.int64)
            sample_q = np.array([p[2] for p in block], dtype=np.int64)
            times = np.array([p[3] for p in block], dtype=np.int64)
            phases = np.array([p[5] for p in block], dtype=np.int64)
            shifts = np.array([p[6] for p in block], dtype=np.int64).T
            rotated_i, rotated_q = cordic_rotate(sample_i, sample_q, phases)
            term_i, term_q, flags = expand_terms(rotated_i, rotated_q, shifts, self.terms)
            outputs = [self.decimators[t].run(term_i[t], term_q[t], flags[t], times) for t in range(self.terms)]
            odd = (times & 1) == 1
            write_cycles = cycles[odd] + FRONT_END_LATENCY
            index = outputs[0][3]
            data_i = np.stack([o[0] for o in outputs])
            data_q = np.stack([o[1] for o in outputs])
            flag = np.stack([o[2] for o in outputs])
            for n in range(len(index)):
                self.writes.append((int(write_cycles[n]), int(index[n]), self.awaiting_first_output,
                                    data_i[:, n], data_q[:, n], flag[:, n]))
                self.awaiting_first_output = False

    def apply_writes(self, cycle):
        """Applies the history writes made before the cycle."""
        stop = self.write_position
        while stop < len(self.writes) and self.writes[stop][0] < cycle:
            stop += 1
        batch = self.writes[self.write_position:stop]
        if batch:
            for entry in batch:
                self.spans.write(entry[1], entry[2])
            index = np.array([e[1] for e in batch])
            data_i = np.stack([e[3] for e in batch], axis=1)
            data_q = np.stack([e[4] for e in batch], axis=1)
            flag = np.stack([e[5] for e in batch], axis=1)
            self.history.write(index, data_i, data_q, flag)
        self.write_position = stop

    # Symbol starts and transforms
    def saved_history(self):
        history = HistoryBanks(self.terms)
        history.data_i = self.history.data_i.copy()
        history.data_q = self.history.data_q.copy()
        history.flag = self.history.flag.copy()
        return history, self.spans.copy(), self.write_position

    def window_timing_hazard(self, cycle, window_start, window, saved):
        """True when some landing time of the writes near the start gives another window.

        The writes land in order, so every possible outcome is the saved state plus a prefix of the writes that
        follow it, up to the last one whose sample came before the start.
        """
        history, spans, position = saved
        while True:
            other = history.window(window_start, spans)
            if not (np.array_equal(other[3], window[3]) and np.array_equal(other[0], window[0])
                    and np.array_equal(other[1], window[1]) and other[2] == window[2]):
                return True

            # Samples on tx_* from the start's own cycle on never reach its window
            if position >= len(self.writes) or self.writes[position][0] - FRONT_END_LATENCY >= cycle:
                return False
            entry = self.writes[position]
            spans.write(entry[1], entry[2])
            address = entry[1] % HISTORY_DEPTH
            history.data_i[:, address] = entry[3]
            history.data_q[:, address] = entry[4]
            history.flag[:, address] = entry[5]
            position += 1

    def symbol_start(self, number, event):
        cycle = self.now
        tag = event.fields["tag"]
        time = event.fields["time"]
        window_start = time >> 7
        frac = time & 127
        listen = bool(event.fields["listen"])
        if self.check_hazards and self.near_reset_boundary(cycle):
            self.hazard(f"symbol at {cycle} near a core reset boundary")
        self.flush_front_end(cycle)
        if self.check_hazards:
            self.apply_writes(cycle - HISTORY_WRITE_SLACK)
            saved = self.saved_history()
        self.apply_writes(cycle)
        window = self.history.window(window_start, self.spans)
        window_i, window_q, lms_ok, present = window

        # Check that the window does not depend on the front end's latency
        if self.check_hazards:
            if self.window_timing_hazard(cycle, window_start, window, saved):
                self.hazard(f"symbol at {cycle}: window depends on history write timing")
            for clear in self.silence_clears:
                if abs(clear - cycle) < HISTORY_WRITE_SLACK:
                    self.hazard(f"symbol at {cycle}: silence clear at {clear}")
            if self.last_start is not None and TRANSFORM_SURE_CYCLES <= cycle - self.last_start < TRANSFORM_SETTLED_CYCLES:
                self.hazard(f"symbol at {cycle}: previous transform may or may not be over")

        bins_i, bins_q = fft1024(window_i, window_q)
        if self.in_core_reset(cycle):
            chosen = None
            dropped = "reset"
        else:
            chosen = self.scheduler.start(cycle, tag)
            dropped = None if chosen is not None else "dropped"
        record = SymbolRecord(number, cycle, tag, window_start, frac, listen, chosen if chosen is not None else dropped,
                              bins_i, bins_q, lms_ok, int(present.sum()))
        self.symbols.append(record)
        if chosen is not None:
            self.last_start = cycle
            self.push(cycle + TRANSFORM_CYCLES, 4, self.transform_done, chosen, record)

    def transform_done(self, chosen, record):
        if self.scheduler.halves[chosen].state != FILLING or self.scheduler.transform_end != self.now:
            return
        # A window with no sample present leaves its half free
        if record.present == 0:
            self.scheduler.release(chosen)
            self.scheduler.transform_end = None
            return
        self.spectra.fill(chosen, record.spectrum_i, record.spectrum_q)
        self.scheduler.finish(chosen, record.tag, record.frac, record.listen, record.lms_ok, self.symbols.index(record))

    # Tone path
    def tone(self, event):
        cycle = self.now
        fields = event.fields
        if self.tone_lost(cycle):
            return
        in_reset = self.in_core_reset(cycle)
        cancelled = False
        if fields["first"]:
            if self.burst is not None and self.burst.half is not None and self.check_hazards:
                self.hazard(f"tone at {cycle}: burst starts before the previous one ended")
            self.register_log.append(("first", cycle))
            if self.check_hazards and self.near_reset_boundary(cycle):
                self.hazard(f"burst at {cycle} near a core reset boundary")
            half = None
            if not in_reset:
                half = self.scheduler.take(fields["tag"])

            # A matching half is freed at once while cancelling is disabled
            if half is not None and not self.registers.cancel_enable:
                self.scheduler.release(half)
                half = None
            if half is None:
                self.scheduler.count("uncancelled")
            symbol = self.scheduler.halves[half].symbol if half is not None else -1
            listen = half is not None and self.scheduler.halves[half].listen and self.scheduler.halves[half].lms_ok
            self.burst = BurstRecord(cycle, fields["tag"], half, symbol, listen)
            self.bursts.append(self.burst)
        burst = self.burst
        out_i, out_q = fields["i"], fields["q"]
        if burst is not None and burst.half is not None and not in_reset:
            half = self.scheduler.halves[burst.half]
            cosine, sine = phase_generator(fields["index"], half.frac)
            spectrum = self.spectra.read(burst.half, fields["index"])

            # Zero the spectrum lane of every term that is off
            off = self.tone_term_off
            spectrum = [(0, 0) if off >> t & 1 else lane for t, lane in enumerate(spectrum)]
            coupling = [self.coupling.read(t, fields["index"]) for t in range(self.terms)]
            for t in range(self.terms):
                if not off >> t & 1:
                    self.lane_log.setdefault((t, fields["index"]), []).append(("tone", cycle))
            out_i, out_q = cancel_tone(fields["i"], fields["q"], spectrum, coupling, cosine, sine)
            cancelled = True
            self.register_log.append(("cancel", cycle))
            self.tone_log.append((cycle, fields["index"], off))
            if burst.listen:
                self.register_log.append(("lms", cycle))
                self.register_log.append(("hold", cycle + LMS_QUEUE_EDGE - 1))
            if burst.listen and self.registers.lms_enable:
                steps = lms_steps(out_i, out_q, spectrum, cosine, sine, self.registers.lms_shifts())
                self.push(cycle + LMS_QUEUE_EDGE, 2, self.lms_write, fields["index"], steps, cycle)
            burst.tones.append((fields["index"], fields["i"], fields["q"], out_i, out_q))
        self.tones.append(ToneOut(cycle + TONE_LATENCY, out_i, out_q, fields["index"], fields["tag"],
                                  bool(fields["first"]), bool(fields["last"]), cancelled))
        if fields["last"] and burst is not None:
            if burst.half is not None and not in_reset:
                self.scheduler.release(burst.half)
            self.register_log.append(("last", cycle))
            self.burst = None

    def hold_at(self, cycle):
        value = 0
        for change, hold in self.hold_changes:
            if change is None or change <= cycle:
                value = hold
        return value

    def lms_write(self, index, steps, tone_cycle):
        if self.in_core_reset(self.now):
            return

        # Drop the steps of held terms, as registered one cycle before they are queued
        hold = self.hold_at(tone_cycle + LMS_QUEUE_EDGE - 1)
        self.step_log.append((tone_cycle, index, hold))
        for t, (step_i, step_q) in enumerate(steps):
            if hold >> t & 1:
                continue
            self.coupling.add(t, index, step_i, step_q)

            # A zero step leaves its lane as it is, in whatever order it lands
            if step_i or step_q:
                self.lane_log.setdefault((t, index), []).append(("lms", self.now))

    def term_off_to_tones(self, number):
        result = self.axi[number]
        if result.forced or result.abandoned:
            return
        fields = self.events[number].fields
        self.tone_term_off = RegisterFile.merge(self.registers.term_off, fields["data"], fields.get("strobes", 15),
                                                (1 << self.terms) - 1)

    # Resets
    def near_reset_boundary(self, cycle, before=8, after=8):
        for start, length in self.core_resets:
            for boundary in (start + 1, start + length + 1, start + length + SWEEP_CYCLES + 2):
                if boundary - before <= cycle <= boundary + after:
                    return True
        return False

    def core_reset(self, event):
        length = event.fields["length"]
        self.scheduler.reset()
        self.coupling.clear()
        self.history.clear()
        self.spans.clear()
        self.pending = []
        self.writes = []
        self.write_position = 0
        for decimator in self.decimators:
            decimator.clear()
        self.transmit_input.reset()
        self.burst = None
        self.last_start = None
        self.register_log.append(("core_reset", self.now))

        # End coupling accesses in flight with SLVERR
        for number, result in self.axi.items():
            event = self.events[number]
            if event.fields.get("address") != ADDRESS_COUPLING_DATA:
                continue
            if result.start < self.now <= result.start + AXI_WINDOW_CYCLES:
                if result.start < self.now - 1 - 8:
                    self.hazard(f"coupling access {number} may complete before the core reset at {self.now}")
                result.response = SLVERR
                result.data = 0
                result.mask = 0
                result.forced = True

    def axi_reset(self, event, start, finish, defaults):
        before = RegisterFile(self.terms)
        before.__dict__.update(self.registers.__dict__)
        self.registers.reset()
        self.tone_term_off = 0
        self.hold_changes.append((defaults, 0))
        self.axi_reset_log.append((start, finish, before))
        self.register_log.append(("axi_reset", start))
        length = event.fields["length"]
        for number, result in self.axi.items():
            if result.abandoned and length < 16:
                self.hazard(f"AXI reset at {start} too short to be sure no coupling access is pending")

    # AXI accesses
    def axi_access(self, number, event):
        result = self.axi[number]
        if result.forced or result.abandoned:
            return
        address = event.fields["address"]
        registers = self.registers
        coupling = address == ADDRESS_COUPLING_DATA
        if coupling and self.check_hazards and self.near_reset_boundary(self.now, AXI_WINDOW_CYCLES, 8):
            if not self.in_core_reset(result.start) or not self.in_core_reset(result.start + AXI_WINDOW_CYCLES):
                self.hazard(f"coupling access {number} at {result.start} near a core reset boundary")
        if event.kind == KIND_AXI_WRITE:
            self.register_log.append(("write", self.now, address))
            if coupling:
                term, index = registers.coupling_target()
                if term >= self.terms or self.in_core_reset(self.now):
                    result.response = SLVERR
                else:
                    value_i, value_q = unpack_lane(event.fields["data"])
                    self.coupling.write(term, index, value_i, value_q)
                    self.lane_log.setdefault((term, index), []).append(("axi", self.now, result.start))
            else:
                result.response = registers.write(address, event.fields["data"], event.fields.get("strobes", 15))
                if address == ADDRESS_LMS_HOLD:
                    self.hold_changes.append((self.now, registers.lms_hold))
            return

        # Reads
        self.register_log.append(("read", self.now, address))
        result.response = OKAY
        field_mask = (1 << (5 * self.terms)) - 1
        counters = self.scheduler.counters
        simple = {
            ADDRESS_ID: (IDENTIFIER, 0xFFFFFFFF),
            ADDRESS_CONTROL: (registers.control, 0x3),
            ADDRESS_IRQ_STATUS: (registers.irq_status, 0x7),
            ADDRESS_IRQ_ENABLE: (registers.irq_enable, 0x7),
            ADDRESS_OFFSET_FREQ: (registers.offset_freq, 0xFFFFFFFF),
            ADDRESS_TERM_SHIFT: (registers.term_shift, field_mask),
            ADDRESS_LMS_SHIFT: (registers.lms_shift, field_mask),
            ADDRESS_UNCANCELLED: (counters.uncancelled, 0xFFFF),
            ADDRESS_LOST: (counters.lost, 0xFFFF),
            ADDRESS_DROPPED: (counters.dropped, 0xFFFF),
            ADDRESS_TERM_OFF: (registers.term_off, 0xFFFFFFFF),
            ADDRESS_COUPLING_INDEX: (registers.coupling_index, 0x303FF),
            ADDRESS_LMS_HOLD: (registers.lms_hold, 0xFFFFFFFF),
        }
        if address in simple:
            result.data, result.mask = simple[address]
        elif address == ADDRESS_STATUS:
            # Mask coupling_pending, which follows the testbench's AXI timing
            result.data = self.status()
            result.mask = 0x3FD
        elif coupling:
            term, index = registers.coupling_target()
            if term >= self.terms or self.in_core_reset(self.now):
                result.response = SLVERR
                result.data = 0
                result.mask = 0
            else:
                value_i, value_q = self.coupling.read(term, index)
                result.data = pack_lane(value_i, value_q)
                self.lane_log.setdefault((term, index), []).append(("axi_read", self.now, result.start))
        else:
            result.response = DECERR
            result.data = 0

    def status(self):
        halves = self.scheduler.halves
        ready = 0 if self.in_core_reset(self.now) else 1
        busy = 1 if self.scheduler.busy(self.now) else 0
        return ready | busy << 2 | self.terms << 3 | halves[0].state << 6 | halves[1].state << 8

    def counted(self, name):
        self.count_log.append(self.now)
        self.registers.irq_status |= {"uncancelled": 1, "lost": 2, "dropped": 4}[name]

    # Hazard checks
    def check_lane_hazards(self):
        for lane, log in self.lane_log.items():
            reads = [entry[1] for entry in log if entry[0] == "tone"]
            steps = [entry[1] for entry in log if entry[0] == "lms"]
            writes = [entry[1:] for entry in log if entry[0] == "axi"]
            lane_reads = [entry[1:] for entry in log if entry[0] == "axi_read"]
            for c in reads:
                for q in steps:
                    if c + 2 - COUPLING_SEES_CYCLES - 16 < q <= c + 6:
                        self.hazard(f"lane {lane}: tone at {c} near LMS step queued at {q}")

                # A tone before the handshakes has the old value
                for e, start in writes:
                    if start <= c and c + 2 <= e + AXI_WINDOW_CYCLES + COUPLING_SEES_CYCLES:
                        self.hazard(f"lane {lane}: tone at {c} near AXI write at {e}")

            # A step queued by the stamp is queued before the access
            for e, start in writes + lane_reads:
                for q in steps:
                    if start < q <= e + AXI_WINDOW_CYCLES:
                        self.hazard(f"lane {lane}: AXI access at {e} near LMS step queued at {q}")

    def check_register_hazards(self):
        times = {}
        for entry in self.register_log:
            times.setdefault(entry[0], []).append(entry[1])

        def meets(name, low, high):
            return any(low <= c <= high for c in times.get(name, []))

        sensitive = {
            ADDRESS_CONTROL: ("first", "lms"),
            ADDRESS_OFFSET_FREQ: ("sample",),
            ADDRESS_TERM_SHIFT: ("sample",),
            ADDRESS_LMS_SHIFT: ("lms",),
            ADDRESS_TERM_OFF: ("cancel",),
            ADDRESS_LMS_HOLD: ("hold",),
        }
        changes = list(self.count_log) + times.get("first", []) + times.get("last", [])
        for record in self.symbols:
            changes.append(record.cycle)
            if isinstance(record.half, int):
                changes += [record.cycle + TRANSFORM_SURE_CYCLES, record.cycle + TRANSFORM_SETTLED_CYCLES]
        for start, length in self.core_resets:
            changes += [start + 1, start + length + SWEEP_CYCLES + 2]
        for number, result in self.axi.items():
            event = self.events[number]
            low, high = result.start, result.start + AXI_WINDOW_CYCLES
            address = event.fields.get("address")
            if event.kind == KIND_AXI_WRITE and address in sensitive and not event.fields.get("anchored"):
                for name in sensitive[address]:
                    if meets(name, low, high):
                        self.hazard(f"AXI write {number} at {low} meets a {name} event")
            if event.kind == KIND_AXI_READ and address in (
                    ADDRESS_UNCANCELLED, ADDRESS_LOST, ADDRESS_DROPPED, ADDRESS_IRQ_STATUS, ADDRESS_STATUS):
                if any(low - 8 <= c <= high for c in changes):
                    self.hazard(f"AXI read {number} at {low} meets a state change")
        for start, finish, before in self.axi_reset_log:
            defaults = RegisterFile(self.terms)
            low, high = start - 8, finish + 8
            if before.control & 1 and meets("first", low, high):
                self.hazard(f"AXI reset at {start} meets a burst start")
            if (before.offset_freq, before.term_shift) != (defaults.offset_freq, defaults.term_shift):
                if meets("sample", low, high):
                    self.hazard(f"AXI reset at {start} meets a transmit sample")
            if before.lms_shift != defaults.lms_shift and meets("lms", low, high):
                self.hazard(f"AXI reset at {start} meets an LMS tone")
            if before.term_off and meets("cancel", start - AXI_RESET_EARLY, start + AXI_RESET_LATE):
                self.hazard(f"AXI reset at {start} meets a cancelled tone while a term is off")
