# Reggiano-SIC case generator

import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reggiano_model as model
from reggiano_model import Event

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

# Stimulus timing
AXI_SPACING = 128
QUIET_SPACING = 64
SETTLED = 2200
TONE_SPACING = 4
SYMBOL_SPACING = 15232
BURST_DELAY = 5200
WINDOW_LEAD = 2700
TERMS = 3


def bit_reverse(value, bits=10):
    return model.bit_reverse(value, bits)


class TransmitRun:
    """Samples every 7 cycles from first_cycle, with consecutive times."""

    def __init__(self, first_cycle, first_time, count):
        self.first_cycle = first_cycle
        self.first_time = first_time
        self.count = count

    def time_at(self, cycle):
        return self.first_time + (cycle - self.first_cycle) // model.CYCLES_PER_SAMPLE

    def cycle_of(self, time):
        return self.first_cycle + (time - self.first_time) * model.CYCLES_PER_SAMPLE

    @property
    def last_cycle(self):
        return self.cycle_of(self.first_time + self.count - 1)


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.bursts = []
        self.coupling_truth = None
        self.noise = 1.0
        self.notes = []
        self.checks = []

    # Stimulus
    def add(self, cycle, kind, **fields):
        event = Event(int(cycle), kind, fields)
        self.events.append(event)
        return event

    def ofdm(self, count, rms=520.0, occupied=90):
        blocks = (count + 255) // 256
        spectrum = np.zeros((blocks, 256), dtype=complex)
        bins = np.r_[1:occupied + 1, 256 - occupied:256]
        symbols = (self.rng.choice([-1, 1], (blocks, len(bins))) + 1j * self.rng.choice([-1, 1], (blocks, len(bins))))
        spectrum[:, bins] = symbols
        signal = np.fft.ifft(spectrum, axis=1).ravel()[:count]
        signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
        limit = 2.6 * rms
        magnitude = np.abs(signal)
        signal = np.where(magnitude > limit, signal * limit / np.maximum(magnitude, 1e-9), signal)
        return (np.clip(np.round(signal.real), -2048, 2047).astype(int),
                np.clip(np.round(signal.imag), -2048, 2047).astype(int))

    def transmit(self, first_cycle, first_time, count, exclude=(), rms=520.0):
        sample_i, sample_q = self.ofdm(count, rms)
        run = TransmitRun(first_cycle, first_time, count)
        for n in range(count):
            cycle = first_cycle + n * model.CYCLES_PER_SAMPLE
            if any(low <= cycle <= high for low, high in exclude):
                continue
            self.add(cycle, model.KIND_TRANSMIT, i=int(sample_i[n]), q=int(sample_q[n]),
                     time=(first_time + n) % (1 << 16))
        return run

    def symbol(self, cycle, tag, window_start, frac, listen):
        return self.add(cycle, model.KIND_SYMBOL, tag=tag, time=((window_start & 0x7FFF) << 7) | frac,
                        listen=int(listen))

    def symbol_on(self, run, cycle, tag, listen, frac=None, lead=WINDOW_LEAD):
        """A start whose window ends well before the newest sample at its cycle."""
        if frac is None:
            frac = int(self.rng.integers(1, 128))
        window_start = (run.time_at(cycle) - lead) >> 1
        return self.symbol(cycle, tag, window_start, frac, listen)

    def burst(self, cycle, tag, indices, symbol, spacing=TONE_SPACING, leakage=True):
        self.burst_on([cycle + n * spacing for n in range(len(indices))], tag, indices, symbol, leakage)
        return cycle + len(indices) * spacing

    def burst_on(self, cycles, tag, indices, symbol, leakage=True, amplitude=3000):
        """A burst with one tone in each of the given cycles, random up to amplitude where there is no leakage."""
        tones = []
        for n, (cycle, index) in enumerate(zip(cycles, indices)):
            tones.append(self.add(cycle, model.KIND_TONE, i=0, q=0, index=int(index), tag=tag,
                                  first=int(n == 0), last=int(n == len(indices) - 1)))
        self.bursts.append((tones, symbol, leakage, amplitude))
        return tones

    def write(self, cycle, address, data, strobes=15, spacing=AXI_SPACING, timed=False, anchored=False):
        self.add(cycle, model.KIND_AXI_WRITE, address=address, data=data & 0xFFFFFFFF, strobes=strobes,
                 timed=int(timed), anchored=int(anchored))
        return cycle + spacing

    def read(self, cycle, address, spacing=AXI_SPACING):
        self.add(cycle, model.KIND_AXI_READ, address=address)
        return cycle + spacing

    def write_lane(self, cycle, term, index, value_i, value_q, spacing=AXI_SPACING):
        cycle = self.write(cycle, model.ADDRESS_COUPLING_INDEX, term << 16 | index, spacing=spacing)
        return self.write(cycle, model.ADDRESS_COUPLING_DATA, model.pack_lane(value_i, value_q), spacing=spacing)

    def read_lane(self, cycle, term, index, spacing=AXI_SPACING):
        cycle = self.write(cycle, model.ADDRESS_COUPLING_INDEX, term << 16 | index, spacing=spacing)
        return self.read(cycle, model.ADDRESS_COUPLING_DATA, spacing=spacing)

    def read_counters(self, cycle):
        for address in (model.ADDRESS_UNCANCELLED, model.ADDRESS_LOST, model.ADDRESS_DROPPED,
                        model.ADDRESS_IRQ_STATUS, model.ADDRESS_STATUS):
            cycle = self.read(cycle, address)
        return cycle

    def setup(self, cycle, offset_freq=0, term_shift=None, lms_shift=None, control=3):
        cycle = self.read(cycle, model.ADDRESS_ID)
        if offset_freq:
            cycle = self.write(cycle, model.ADDRESS_OFFSET_FREQ, offset_freq)
        if term_shift is not None:
            cycle = self.write(cycle, model.ADDRESS_TERM_SHIFT, pack_fields(term_shift))
        if lms_shift is not None:
            cycle = self.write(cycle, model.ADDRESS_LMS_SHIFT, pack_fields(lms_shift))
        cycle = self.write(cycle, model.ADDRESS_IRQ_ENABLE, 7)
        cycle = self.write(cycle, model.ADDRESS_CONTROL, control)
        cycle = self.read(cycle, model.ADDRESS_CONTROL)
        return cycle

    def end(self, cycle):
        self.add(cycle, model.KIND_END)

    # Leakage
    def smooth_coupling(self, scale=(11000, 2500, 1500), delay=(3.0, 4.5, 2.0)):
        ks = np.arange(1024)
        ks = np.where(ks >= 512, ks - 1024, ks)
        truth = []
        for t in range(TERMS):
            ripple = 1 + 0.2 * np.cos(2 * np.pi * ks * 0.8 / 1024 + t)
            phase = np.exp(-2j * np.pi * ks * delay[t] / 1024 + 1j * (0.7 + t))
            truth.append(scale[t] * ripple * phase)
        return np.array(truth)

    def leakage(self, record, index):
        spectrum = (record.spectrum_i[:, index] + 1j * record.spectrum_q[:, index])
        value = np.sum(self.coupling_truth[:, index] * spectrum) / 16384
        ks = index - 1024 if index >= 512 else index
        value *= np.exp(2j * np.pi * ks * record.frac / (1 << 17))
        value += self.noise * (self.rng.standard_normal() + 1j * self.rng.standard_normal()) / np.sqrt(2)
        return int(np.clip(np.round(value.real), -32768, 32767)), int(np.clip(np.round(value.imag), -32768, 32767))

    # Model runs
    def build(self):
        self.events.sort(key=lambda e: e.cycle)
        first = model.ReggianoModel(TERMS, check_hazards=False).run(self.events)
        records = {id(self.events[r.event]): r for r in first.symbols}
        if self.coupling_truth is None:
            self.coupling_truth = self.smooth_coupling()
        for tones, symbol, leakage, amplitude in self.bursts:
            record = records.get(id(symbol)) if symbol is not None else None
            for tone in tones:
                if leakage and record is not None:
                    tone.fields["i"], tone.fields["q"] = self.leakage(record, tone.fields["index"])
                else:
                    tone.fields["i"] = int(self.rng.integers(-amplitude, amplitude))
                    tone.fields["q"] = int(self.rng.integers(-amplitude, amplitude))
        # An access that an AXI reset abandons may stand close to it, and so may one after an anchored write
        axi = [e for e in self.events if e.kind in (model.KIND_AXI_WRITE, model.KIND_AXI_READ, model.KIND_AXI_RESET)]
        close = [b.cycle for a, b in zip(axi, axi[1:])
                 if b.cycle - a.cycle < QUIET_SPACING and model.KIND_AXI_RESET not in (a.kind, b.kind)
                 and not a.fields.get("anchored")]
        assert not close, f"{self.name}: AXI events closer than {QUIET_SPACING} cycles at {close[:3]}"
        result = model.ReggianoModel(TERMS, check_hazards=True).run(self.events)
        if result.hazards:
            for text in result.hazards[:20]:
                print(f"  hazard: {text}")
            raise SystemExit(f"{self.name}: {len(result.hazards)} timing hazards")

        # Fill in the expected AXI answers
        for number, answer in result.axi.items():
            event = self.events[number]
            if answer.abandoned:
                event.fields.update(expect=0, mask=0, response=model.OKAY)
            else:
                event.fields.update(expect=answer.data if event.kind == model.KIND_AXI_READ else 0,
                                    mask=answer.mask if event.kind == model.KIND_AXI_READ else 0,
                                    response=answer.response)
        self.result = result
        return result

    # Files
    def encode(self, event):
        fields = event.fields
        kind = event.kind
        if kind == model.KIND_TRANSMIT:
            payload = (fields["i"] & 0xFFF) | (fields["q"] & 0xFFF) << 12 | fields["time"] << 24
        elif kind == model.KIND_SYMBOL:
            payload = fields["tag"] | fields["time"] << 4 | fields["listen"] << 26
        elif kind == model.KIND_TONE:
            payload = ((fields["i"] & 0xFFFF) | (fields["q"] & 0xFFFF) << 16 | fields["index"] << 32 | fields["tag"] << 42
                       | fields["first"] << 46 | fields["last"] << 47)
        elif kind == model.KIND_AXI_WRITE:
            payload = (fields["address"] | fields["data"] << 12 | fields["strobes"] << 44 | fields["response"] << 48
                       | fields.get("timed", 0) << 50 | fields.get("anchored", 0) << 51)
        elif kind == model.KIND_AXI_READ:
            payload = fields["address"] | fields["expect"] << 12 | fields["mask"] << 44 | fields["response"] << 76
        elif kind in (model.KIND_CORE_RESET, model.KIND_AXI_RESET):
            payload = fields["length"]
        else:
            payload = 0
        return f"{event.cycle << 96 | kind << 88 | payload:032x}"

    def save(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stim.hex"), "w") as stream:
            for event in self.events:
                stream.write(self.encode(event) + "\n")
        with open(os.path.join(folder, "expect.hex"), "w") as stream:
            for tone in sorted(self.result.tones, key=lambda t: t.cycle):
                word = ((tone.out_i & 0xFFFF) | (tone.out_q & 0xFFFF) << 16 | tone.index << 32 | tone.tag << 42
                        | int(tone.first) << 46 | int(tone.last) << 47 | int(tone.cancelled) << 48)
                stream.write(f"{tone.cycle << 96 | word:032x}\n")
            stream.write("f" * 32 + "\n")
        with open(os.path.join(folder, "README"), "w") as stream:
            stream.write(f"Generated by model/make_cases.py ({self.name}). Do not edit.\n\n")
            stream.write(self.summary.strip() + "\n")
            stream.write(f"\nHalf-band table: {len(model.COEFFICIENTS)} taps, F = {model.SCALE_BITS}.\n")

    def report(self):
        kinds = [e.kind for e in self.events]
        cycles = max(e.cycle for e in self.events)
        axi = sum(kinds.count(k) for k in (model.KIND_AXI_WRITE, model.KIND_AXI_READ, model.KIND_AXI_RESET))
        print(f"{self.name}: {cycles} cycles, {kinds.count(model.KIND_TONE)} tones, {axi} AXI events, "
              f"{kinds.count(model.KIND_TRANSMIT)} transmit samples, {kinds.count(model.KIND_SYMBOL)} symbols")
        for burst in self.result.bursts:
            if not burst.tones:
                print(f"  burst at {burst.first_cycle} tag {burst.tag}: uncancelled")
                continue
            received = np.array([[t[1], t[2]] for t in burst.tones], dtype=float)
            residual = np.array([[t[3], t[4]] for t in burst.tones], dtype=float)
            power_in = np.mean(received ** 2) * 2
            power_out = np.mean(residual ** 2) * 2
            ratio = 10 * np.log10(power_in / max(power_out, 1e-9)) if power_in else 0.0
            kind = "listen" if burst.listen else "normal"
            print(f"  burst at {burst.first_cycle} tag {burst.tag} ({kind}, {len(burst.tones)} tones): "
                  f"received {power_in:9.1f}, residual {power_out:9.1f}, {ratio:5.1f} dB")
        names = {model.ADDRESS_UNCANCELLED: "uncancelled", model.ADDRESS_LOST: "lost",
                 model.ADDRESS_DROPPED: "dropped", model.ADDRESS_STATUS: "status", model.ADDRESS_IRQ_STATUS: "irq"}
        reads = []
        for number, answer in sorted(self.result.axi.items()):
            event = self.events[number]
            if event.kind == model.KIND_AXI_READ and event.fields["address"] in names:
                reads.append(f"{names[event.fields['address']]}={answer.data:#x}")
        for n in range(0, len(reads), 5):
            print("  read " + " ".join(reads[n:n + 5]))
        responses = [a.response for a in self.result.axi.values() if not a.abandoned]
        print(f"  AXI responses: {responses.count(model.OKAY)} OKAY, {responses.count(model.SLVERR)} SLVERR, "
              f"{responses.count(model.DECERR)} DECERR, {sum(a.abandoned for a in self.result.axi.values())} abandoned")
        for check in self.checks:
            check(self)
        for note in self.notes:
            print(f"  {note}")


def pack_fields(values):
    return sum(v << (5 * t) for t, v in enumerate(values))


# Shifts below the defaults let terms 1 and 2 use their range without clamping
# a sample, and let LMS converge within a few symbols instead of thousands.
OFFSET_FREQ = 0x0A3D70A4
TERM_SHIFT = (12, 7, 2)
LMS_SHIFT = (2, 2, 1)


def shuffled(case, indices):
    indices = list(indices)
    case.rng.shuffle(indices)
    return indices


def case_workload():
    case = Case("workload", 101, """
Sustained traffic: transmit samples every 7 cycles from start to end, seven
symbols 15,232 cycles apart with full bursts of 1,024 tones in shuffled order
at one tone per 4 cycles, nonzero fractional times, and listen symbols mixed
with normal ones. The receive tones are leakage through a fixed coupling plus
noise, so the residual falls as LMS converges. During each listen burst,
coupling lanes that the burst has already updated are read while LMS steps
are queued. Counters, status and coupling lanes are read at the end.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)

    # Probe read-only and unlisted addresses
    cycle = case.write(cycle, model.ADDRESS_ID, 0x12345678)
    cycle = case.read(cycle, model.ADDRESS_ID)
    cycle = case.read(cycle, 0x02C)
    cycle = case.write(cycle, 0x03C, 0xFFFFFFFF)
    run = case.transmit(SETTLED, 40000, 18000)
    listen = [1, 1, 0, 1, 1, 0, 1]
    start = 21500
    for n, flag in enumerate(listen):
        symbol = case.symbol_on(run, start + n * SYMBOL_SPACING, n, flag)
        # Start every other burst on an odd cycle, so that AXI accesses meet
        # the tone slots in all four phases and not only in the even ones.
        first_tone = symbol.cycle + BURST_DELAY + n % 2
        order = shuffled(case, range(1024))
        case.burst(first_tone, n, order, symbol)

        # Read lanes updated earlier in the burst while LMS keeps the banks busy
        if flag:
            for m in range(8):
                at = first_tone + 800 + 400 * m
                index = order[(at - first_tone) // TONE_SPACING - 150]
                case.read_lane(at, (1, 0, 1, 2)[m % 4], index)
    cycle = start + (len(listen) - 1) * SYMBOL_SPACING + BURST_DELAY + 4096 + 200
    cycle = case.read_counters(cycle)
    for index in (0, 1, 300, 511, 512, 700, 1023):
        for term in range(TERMS):
            cycle = case.read_lane(cycle, term, index)
    case.end(max(cycle, run.last_cycle) + 200)
    return case


def case_core_reset():
    case = Case("core_reset", 202, """
Core reset in mid-traffic. rst_n falls during a tone burst and while a
transform runs, with a coupling read outstanding, which completes with
SLVERR. Tones presented while rst_n is low are lost. A coupling read in the
first cycle after the reset ends gets SLVERR because the sweep runs. During
the sweep the status shows the core not ready, a burst passes uncancelled
and is counted, and a symbol start is dropped without a count. After the
sweep, coupling lanes are written by AXI, transmit resumes and a new symbol
cancels again.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    first = 21500
    reset_start = first + 2 * SYMBOL_SPACING + BURST_DELAY + 2500
    reset_length = 64
    sweep_end = reset_start + reset_length + model.SWEEP_CYCLES + 2
    exclude = [(reset_start - 12, reset_start + 12), (reset_start + reset_length - 12, reset_start + reset_length + 12),
               (sweep_end - 12, sweep_end + 12)]
    run = case.transmit(SETTLED, 5000, 16000, exclude)

    # Run traffic before the reset
    symbol = case.symbol_on(run, first, 1, True)
    case.burst(first + BURST_DELAY, 1, shuffled(case, range(0, 1024, 4)), symbol)
    symbol = case.symbol_on(run, first + SYMBOL_SPACING, 2, False)
    case.burst(symbol.cycle + BURST_DELAY, 2, shuffled(case, range(0, 1024, 4)), symbol)
    third = first + 2 * SYMBOL_SPACING
    symbol = case.symbol_on(run, third, 3, False)
    interrupted = shuffled(case, range(1024))[:(reset_start - 16 - (third + BURST_DELAY)) // TONE_SPACING]
    tones = []
    for n, index in enumerate(interrupted):
        tones.append(case.add(third + BURST_DELAY + n * TONE_SPACING, model.KIND_TONE, i=0, q=0, index=index,
                              tag=3, first=int(n == 0), last=0))
    case.bursts.append((tones, symbol, True, None))
    case.symbol_on(run, third + BURST_DELAY + 1000, 4, False)

    # Reset the core with a coupling read outstanding
    case.write(reset_start - 300, model.ADDRESS_COUPLING_INDEX, 0 << 16 | 40)
    case.read(reset_start - 4, model.ADDRESS_COUPLING_DATA)
    case.add(reset_start, model.KIND_CORE_RESET, length=reset_length)

    # Present tones while rst_n is low, which must be lost
    for n in range(3):
        case.add(reset_start + 20 + 4 * n, model.KIND_TONE, i=1000 + n, q=-1000 - n, index=100 + n, tag=3,
                 first=0, last=0)
    cycle = case.read(reset_start + reset_length, model.ADDRESS_COUPLING_DATA)
    cycle = case.read(cycle + 200, model.ADDRESS_STATUS)
    cycle = case.read_counters(cycle)
    case.burst(reset_start + 1200, 7, shuffled(case, range(16)), None, leakage=False)
    case.symbol_on(run, reset_start + 1500, 8, False)

    # Write lanes and resume after the sweep
    cycle = case.read_counters(sweep_end + 100)
    written = list(range(8, 1024, 32))
    values = {}
    for index in written:
        for term in range(2):
            value = case.rng.integers(-12000, 12000, 2)
            values[term, index] = value
            cycle = case.write_lane(cycle, term, index, int(value[0]), int(value[1]))
    resume = sweep_end + 20
    after = first + 4 * SYMBOL_SPACING + 8000
    assert run.time_at(after) - WINDOW_LEAD - 100 > run.time_at(resume)
    case.coupling_truth = np.zeros((TERMS, 1024), dtype=complex)
    for (term, index), value in values.items():
        case.coupling_truth[term, index] = value[0] + 1j * value[1]
    symbol = case.symbol_on(run, after, 9, False)
    case.burst(after + BURST_DELAY, 9, shuffled(case, written), symbol)
    symbol = case.symbol_on(run, after + SYMBOL_SPACING, 10, True)
    case.burst(symbol.cycle + BURST_DELAY, 10, shuffled(case, written), symbol)
    cycle = after + SYMBOL_SPACING + BURST_DELAY + 400
    cycle = case.read_counters(cycle)
    for index in written[:4]:
        cycle = case.read_lane(cycle, 0, index)
    case.end(max(cycle, run.last_cycle) + 200)
    return case


def case_r1_lanes():
    case = Case("r1_lanes", 303, """
Lane writes without a write mask. Three listen bursts present the tones of 32
coupling words in bit-reversed order (0, 512, 256, 768, ...), so the four
lanes of a word follow each other, and some tones come again 40 tones later
in the same burst. During each burst AXI writes land on a lane whose word
mates are being updated by LMS (the lane itself is not in the burst). At the
end every touched lane of every term is read back and compared exactly.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    run = case.transmit(SETTLED, 20000, 8600)
    start = 21500
    order = [bit_reverse(p) for p in range(128)]
    touched = set(order)
    for n in range(3):
        # Leave out one lane-1 tone per written word
        targets = [order[p + 2] for p in (4 + 8 * n, 60 + 8 * n, 116 + 4 * n)]
        indices = [k for k in order if k not in targets]
        for p in range(4 * n, len(indices), 9):
            if p + 40 < len(indices):
                indices.insert(p + 40, indices[p])
        symbol = case.symbol_on(run, start + n * SYMBOL_SPACING, n + 1, True)
        burst_start = symbol.cycle + BURST_DELAY
        case.burst(burst_start, n + 1, indices, symbol)
        for m, target in enumerate(targets):
            mate = target - 256
            position = indices.index(mate)
            effect = burst_start + position * TONE_SPACING + model.LMS_QUEUE_EDGE
            write_at = effect - model.AXI_EFFECT_CYCLES
            value = case.rng.integers(-9000, 9000, 2)
            case.write(write_at - AXI_SPACING, model.ADDRESS_COUPLING_INDEX, (m % TERMS) << 16 | target)
            case.write(write_at, model.ADDRESS_COUPLING_DATA, model.pack_lane(int(value[0]), int(value[1])))
            case.notes.append(f"AXI write of term {m % TERMS} lane {target} during the update of tone {mate}")
            touched.add(target)
    words = sorted({k & 255 for k in touched})
    cycle = start + 2 * SYMBOL_SPACING + BURST_DELAY + 1200
    cycle = case.read_counters(cycle)
    quiet = cycle
    for word in words:
        for lane in range(4):
            for term in range(TERMS):
                cycle = case.read_lane(cycle, term, word + 256 * lane, spacing=QUIET_SPACING)

    # Leave room in case the read-back runs slower than its stamps
    case.end(max(cycle + (cycle - quiet) // 2, run.last_cycle) + 200)
    return case


def write_couplings(case, cycle, indices, terms=(0, 1), low=-12000, high=12000):
    """Writes random lanes and makes them the leakage coupling."""
    case.coupling_truth = np.zeros((TERMS, 1024), dtype=complex)
    for index in indices:
        for term in terms:
            value = case.rng.integers(low, high, 2)
            case.coupling_truth[term, index] = value[0] + 1j * value[1]
            cycle = case.write_lane(cycle, term, index, int(value[0]), int(value[1]))
    return cycle


def case_axi_reset():
    case = Case("axi_reset", 404, """
AXI reset in mid-traffic. aresetn falls during a cancelled tone burst, with a
coupling read outstanding (the bench abandons it). The first access after the
reset reads a different coupling lane and must return that lane with OKAY,
never the old answer. The registers read back at their defaults, the burst
in progress stays cancelled, the next burst passes uncancelled and is
counted, and cancelling works again once CONTROL is written.
""")
    cycle = case.setup(100, 0, None, LMS_SHIFT)
    run = case.transmit(SETTLED, 3000, 10000)
    indices = list(range(0, 1024, 32))
    write_couplings(case, SETTLED + 50, indices)
    first = 21500
    symbol = case.symbol_on(run, first, 1, True)
    case.burst(first + BURST_DELAY, 1, shuffled(case, indices), symbol)
    second = first + SYMBOL_SPACING
    symbol = case.symbol_on(run, second, 2, False)
    case.burst(second + BURST_DELAY, 2, shuffled(case, indices * 8), symbol)

    # Reset the AXI side with a coupling read outstanding
    reset_start = second + BURST_DELAY + 500
    reset_length = 32
    case.write(reset_start - 300, model.ADDRESS_COUPLING_INDEX, 0 << 16 | 40)
    case.read(reset_start - 4, model.ADDRESS_COUPLING_DATA)
    case.add(reset_start, model.KIND_AXI_RESET, length=reset_length)
    cycle = case.read(reset_start + 2 * reset_length + 2, model.ADDRESS_COUPLING_DATA)
    for address in (model.ADDRESS_CONTROL, model.ADDRESS_OFFSET_FREQ, model.ADDRESS_TERM_SHIFT,
                    model.ADDRESS_LMS_SHIFT, model.ADDRESS_IRQ_ENABLE, model.ADDRESS_IRQ_STATUS,
                    model.ADDRESS_COUPLING_INDEX):
        cycle = case.read(cycle, address)
    cycle = case.read_lane(cycle, 1, 40)

    # Keep cancelling off until CONTROL is written
    third = second + SYMBOL_SPACING
    symbol = case.symbol_on(run, third, 3, False)
    case.burst(third + BURST_DELAY, 3, shuffled(case, indices), symbol)
    cycle = case.read_counters(third + BURST_DELAY + 400)
    cycle = case.write(cycle, model.ADDRESS_CONTROL, 1)
    fourth = third + SYMBOL_SPACING
    symbol = case.symbol_on(run, fourth, 4, False)
    case.burst(fourth + BURST_DELAY, 4, shuffled(case, indices), symbol)
    cycle = case.read_counters(fourth + BURST_DELAY + 400)
    case.end(max(cycle, run.last_cycle) + 200)
    return case


def case_r3_silence():
    case = Case("r3_silence", 505, """
Stale span after a long silence. A first packet trains the coupling on two
listen symbols and stops. After 56,800 cycles without a sample (over 50 us)
a second packet starts with timestamps just after the first, as if tx_time
had wrapped. A listen symbol whose window lies in the first packet's span
finds no sample present, so its tones leave unchanged (with zero spectrum)
and LMS is suppressed. AXI reads before and after show no coupling change,
and a later symbol inside the second packet cancels normally.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    first_time = 10000
    first_count = 6000
    first = case.transmit(SETTLED, first_time, first_count)
    indices = shuffled(case, range(0, 1024, 8))
    start = 21500
    for n in range(2):
        symbol = case.symbol_on(first, start + n * SYMBOL_SPACING, n + 1, True)
        case.burst(symbol.cycle + BURST_DELAY, n + 1, indices, symbol)
    probe = sorted(indices)[::8]
    cycle = start + SYMBOL_SPACING + BURST_DELAY + 800
    for index in probe:
        for term in range(TERMS):
            cycle = case.read_lane(cycle, term, index)

    # Start the second packet with timestamps just after the old span
    old_end = (first_time + first_count - 1) >> 1
    resume = first.last_cycle + 56800
    second_time = 2 * (old_end + 200)
    second = case.transmit(resume, second_time, 4200)
    stale = resume + 200 * 14
    window_start = old_end - 1000
    symbol = case.symbol(stale, 3, window_start, 37, True)
    case.burst(stale + BURST_DELAY, 3, indices, symbol, leakage=False)
    cycle = stale + BURST_DELAY + 4 * len(indices) + 400
    for index in probe:
        for term in range(TERMS):
            cycle = case.read_lane(cycle, term, index)
    def unchanged(case):
        lanes = [a.data for n, a in sorted(case.result.axi.items())
                 if case.events[n].kind == model.KIND_AXI_READ and case.events[n].fields["address"] == model.ADDRESS_COUPLING_DATA]
        half = len(probe) * TERMS
        assert lanes[:half] == lanes[half:2 * half], "stale symbol changed the coupling"
        assert any(lanes[:half]), "coupling was never trained"
        print(f"  {half} coupling lanes equal before and after the stale symbol")
    case.checks.append(unchanged)
    fresh = resume + 21000
    symbol = case.symbol_on(second, fresh, 4, False)
    case.burst(fresh + BURST_DELAY, 4, indices, symbol)
    cycle = case.read_counters(fresh + BURST_DELAY + 4 * len(indices) + 400)
    case.notes.append(f"silence from {first.last_cycle} to {resume}, stale window {window_start} to {window_start + 1023}")
    case.end(max(cycle, second.last_cycle) + 200)
    return case


def case_r4_skip():
    case = Case("r4_skip", 606, """
A burst that never comes. Symbols start 5,000 cycles apart and each burst of
32 tones follows 5,100 cycles after its start, so it begins after the next
start. The burst of the fourth symbol (tag 3) is skipped. Two starts later
both halves are held and the start reclaims the older, never read half,
which is counted lost. Seventeen symbols follow the skipped one, tag 3
comes round again, and every later burst is checked against the model.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    run = case.transmit(SETTLED, 7000, 19000)
    indices = list(range(5, 1024, 32))
    write_couplings(case, SETTLED + 50, indices)
    start = 21500
    for n in range(21):
        symbol = case.symbol_on(run, start + 5000 * n, n % 16, False)
        if n != 3:
            case.burst(symbol.cycle + 5100, n % 16, shuffled(case, indices), symbol)
    cycle = case.read_counters(start + 5000 * 20 + 5100 + 400)
    case.end(max(cycle, run.last_cycle) + 200)
    return case


# Term 0 clamps from a rotated part of 8,192, terms 1 and 2 only above 9,400
CLAMP_SHIFT = (11, 7, 2)


def clamp_q_only(case, time, phase):
    """Sets the sample of this time so that term 0 clamps in Q alone.

    A magnitude of 1,336 rotates to about 8,800, between the two limits.
    """
    sample = next(e for e in case.events if e.kind == model.KIND_TRANSMIT and e.fields["time"] == time % (1 << 16))
    limit = 1 << 18
    for degrees in range(-30, 31):
        angle = np.pi / 2 - 2 * np.pi * phase / (1 << 32) + np.radians(degrees)
        value_i, value_q = int(round(1336 * np.cos(angle))), int(round(1336 * np.sin(angle)))
        rotated_i, rotated_q = model.cordic_rotate([value_i], [value_q], [phase])
        _, _, flags = model.expand_terms(rotated_i, rotated_q, [[s] for s in CLAMP_SHIFT], TERMS)
        raw_i = int(rotated_i[0]) * (1 << 16) >> CLAMP_SHIFT[0]
        raw_q = int(rotated_q[0]) * (1 << 16) >> CLAMP_SHIFT[0]
        if abs(raw_q) > limit and abs(raw_i) < limit - 1 and not flags[1:].any():
            sample.fields.update(i=value_i, q=value_q)
            case.notes.append(f"sample at time {time} is ({value_i}, {value_q}), rotated ({rotated_i[0]}, {rotated_q[0]})")
            return
    raise SystemExit(f"{case.name}: no sample at time {time} clamps Q alone")


def case_r5_sifs():
    case = Case("r5_sifs", 707, """
Two transmit packets 16 us apart in air time, both 20 us ahead of it. A
symbol whose window starts 3 us before the first packet's end is started
after the second packet has begun, so its tail of the first packet comes
from the older span and the rest of the window (the gap) reads zero. The
burst is cancelled with that spectrum. Symbols before and after check
normal cancelling in each packet. A fourth symbol listens on a window that
begins with the second packet's first sample, which the half-band filters
must take with their delay lines cleared of the first packet. TERM_SHIFT is
lowered in the gap, and one sample of that window clamps only the Q part of
term 0. That flag alone must keep LMS from adapting.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    first_time = 10000
    first_count = 5000
    first = case.transmit(SETTLED, first_time, first_count)
    gap = 2560
    second_time = first_time + first_count + gap
    second = case.transmit(first.last_cycle + 7 * (gap + 1), second_time, 7000, rms=300.0)
    indices = list(range(3, 1024, 32))
    write_couplings(case, SETTLED + 50, indices)
    symbol = case.symbol_on(first, 21500, 1, False)
    case.burst(21500 + BURST_DELAY, 1, shuffled(case, indices), symbol)
    old_end = (first_time + first_count - 1) >> 1
    window_start = old_end - 240
    newest = (second_time >> 1) + 100
    across = second.cycle_of(2 * newest)
    symbol = case.symbol(across, 2, window_start, 50, False)
    case.burst(across + BURST_DELAY, 2, shuffled(case, indices), symbol)

    # Lower the term 0 shift while no sample is in flight
    case.write(first.last_cycle + 7000, model.ADDRESS_TERM_SHIFT, pack_fields(CLAMP_SHIFT))

    # Listen on the first samples of the second packet, with a clamped Q
    second_start = second_time >> 1
    opening = second.cycle_of(2 * (second_start + 1200))
    spike = second_time + 1001

    # Extended time equals tx_time here, because both packets keep to air time
    clamp_q_only(case, spike, OFFSET_FREQ * spike % (1 << 32))
    symbol = case.symbol(opening, 4, second_start, 20, True)
    case.burst(opening + BURST_DELAY, 4, shuffled(case, indices), symbol)
    def suppressed(case):
        record = next(r for r in case.result.symbols if r.tag == 4)
        assert record.present == 1024 and not record.lms_ok, "clamped window was not flagged"
        print("  listen window of tag 4 is whole and flagged")
    case.checks.append(suppressed)
    later = across + SYMBOL_SPACING + 6000
    symbol = case.symbol_on(second, later, 3, False)
    case.burst(later + BURST_DELAY, 3, shuffled(case, indices), symbol)
    cycle = case.read_counters(later + BURST_DELAY + 600)
    case.notes.append(f"window {window_start} to {window_start + 1023}, first packet ends at {old_end}, "
                      f"second starts at {second_time >> 1}")
    case.end(max(cycle, second.last_cycle) + 200)
    return case


def case_tag_reuse():
    case = Case("tag_reuse", 808, """
Tag reuse. Symbols start 5,200 cycles apart and each burst ends before the
next start. The burst of tag 5 never comes, so its half stays filled while
the following symbols use the other half. Sixteen symbols later tag 5 starts
again: the old half is freed and counted lost, and the new burst must be
cancelled with the new spectrum.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    run = case.transmit(SETTLED, 9000, 20000)
    indices = list(range(17, 1024, 32))
    write_couplings(case, SETTLED + 50, indices)
    start = 21500
    for n in range(22):
        symbol = case.symbol_on(run, start + 5200 * n, n % 16, False)
        if n != 5:
            case.burst(symbol.cycle + 5000, n % 16, shuffled(case, indices), symbol)
    cycle = case.read_counters(start + 5200 * 21 + 5000 + 400)
    case.end(max(cycle, run.last_cycle) + 200)
    return case


def case_drop_busy():
    case = Case("drop_busy", 909, """
Dropped starts. A start 1,000 cycles after the previous one finds the
transform running and is dropped and counted, so its burst passes
uncancelled and is counted too. A second dropped start carries the tag of a
filled half that is still waiting for its burst, and that half must survive
because a start dropped as busy changes nothing else. The status shows the
transform busy, and the counters are read at the end.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    run = case.transmit(SETTLED, 11000, 9000)
    indices = list(range(9, 1024, 32))
    write_couplings(case, SETTLED + 50, indices)
    first = 21500
    symbol = case.symbol_on(run, first, 1, False)
    case.symbol_on(run, first + 1000, 2, False)
    case.read(first + 1500, model.ADDRESS_STATUS)
    case.burst(first + BURST_DELAY, 1, shuffled(case, indices), symbol)
    case.burst(first + BURST_DELAY + 400, 2, shuffled(case, indices), None)
    second = first + SYMBOL_SPACING
    held = case.symbol_on(run, second, 3, False)
    other = case.symbol_on(run, second + 4700, 4, False)
    case.symbol_on(run, second + 5500, 3, False)
    case.burst(second + 9000, 3, shuffled(case, indices), held)
    case.burst(second + 9400, 4, shuffled(case, indices), other)
    cycle = case.read_counters(second + 10000)
    case.end(max(cycle, run.last_cycle) + 200)
    return case


def case_long_wrap():
    case = Case("long_wrap", 1010, """
One transmit run of more than 65,536 samples, so tx_time and the history
index wrap. The last symbol's window straddles the wrap of the history index
and ends shortly before the newest sample. It must cancel normally. An early
symbol checks the same coupling before the wrap.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    first_time = 1000
    window_start = 32768 - 300
    newest = 2 * window_start + 2200
    count = newest - first_time + 1200
    run = case.transmit(SETTLED, first_time, count)
    indices = list(range(11, 1024, 32))
    write_couplings(case, SETTLED + 50, indices)
    symbol = case.symbol_on(run, 21500, 1, False)
    case.burst(21500 + BURST_DELAY, 1, shuffled(case, indices), symbol)
    last = run.cycle_of(newest) + 3
    symbol = case.symbol(last, 2, window_start, 90, False)
    case.burst(last + BURST_DELAY, 2, shuffled(case, indices), symbol)
    cycle = case.read_counters(last + BURST_DELAY + 600)
    case.notes.append(f"run of {count} samples, window {window_start} to {(window_start + 1023) & 0x7FFF}")
    case.end(max(cycle, run.last_cycle) + 200)
    return case


def case_offset_phase():
    case = Case("offset_phase", 1111, """
Oscillator phase tied to air time. OFFSET_FREQ is 1 MHz. The first packet,
12.5 us ahead of air time, trains the coupling on four listen symbols. After
100.5 us of air time without transmission the second packet arrives 22 us
ahead of air time, and its symbol is cancelled with the learned coupling.
""")
    freq = round(2 ** 32 * 1e6 / 160e6)
    cycle = case.setup(100, freq, TERM_SHIFT, LMS_SHIFT)
    first_time = 20000
    first_lead = 2000
    first = case.transmit(SETTLED, first_time, 4400)
    indices = list(range(13, 1024, 8))
    start = SETTLED + 7 * 2300
    for n in range(4):
        symbol = case.symbol_on(first, start + 4600 * n, n + 1, True, frac=0, lead=first_lead + 100)
        case.burst(symbol.cycle + 5000, n + 1, shuffled(case, indices), symbol)
    gap = 16080
    lead_change = 1520
    second_time = first_time + 4400 + gap
    second_cycle = first.last_cycle + 7 * (gap + 1 - lead_change)
    second = case.transmit(second_cycle, second_time, 3000)
    later = second_cycle + 7 * 2300
    symbol = case.symbol_on(second, later, 5, False, lead=first_lead + 100)
    case.burst(later + 5000, 5, shuffled(case, indices), symbol)
    cycle = case.read_counters(later + 5000 + 4 * len(indices) + 400)
    for index in indices[:4]:
        cycle = case.read_lane(cycle, 0, index)
    case.notes.append(f"first packet ends at cycle {first.last_cycle}, second starts at {second_cycle}")
    case.end(max(cycle, second.last_cycle) + 200)
    return case


def case_history_overwrite():
    case = Case("history_overwrite", 1212, """
Window as it stood at the start. Every coupling lane of term 0 is written to
(16384, 0) and every lane of terms 1 and 2 to (30000, 0), then TERM_SHIFT
13, 11, 8, LMS_SHIFT 10, 8, 6, OFFSET_FREQ 0 and CONTROL 3. A first packet of
random samples (about 700 rms per part, tx_time 12,039 to 15,461, 12.95 us
ahead of air time) ends 30 cycles before a start of tag 5 with window start
6,040 and fractional time 0, so the newest index is w0 + 1,690. A second
packet follows after 6.25 us of air time with a lead of 19.1 us and reaches
tx_* 60 cycles after the start. Its first index (8,230) shares the address
of window sample w0 + 142, and the samples after it overwrite window
addresses while the transform runs. A burst of tag 5 with all 1,024 indices
in shuffled order, one tone every 4 cycles from 5,000 cycles after the
start, must be cancelled with the spectrum of the window as it stood at the
start, and the counters are read after it.

Held writes in the history. A start of tag 6, 14,789 cycles after the first
and while the second packet continues, takes window start 8,230 and
fractional time 0. Its window holds the 314 samples written to the first
window's addresses during the first transform, and its last sample reaches
tx_* 400 cycles before the start. A burst of tag 6 with all 1,024 indices in
shuffled order, one tone every 4 cycles from 5,000 cycles after the start,
must be cancelled with the spectrum of that window as the second packet
wrote it. The generator checks that losing any one of the held writes, or
writing its neighbour's word in its place, changes tones of this burst. The
counters are read again at the end.
""")
    indices = range(1024)
    cycle = flat_coupling_setup(case)

    # Place the start so that the first packet's last sample is 30 cycles before it
    first_time, last_time = 12039, 15461
    start = cycle + 400 + (last_time - first_time) * model.CYCLES_PER_SAMPLE + 30
    first = case.transmit(start - 30 - (last_time - first_time) * model.CYCLES_PER_SAMPLE, first_time,
                          last_time - first_time + 1, rms=700 * np.sqrt(2))
    window_start = 6040
    symbol = case.symbol(start, 5, window_start, 0, False)
    second_time = 16460
    second = case.transmit(start + 60, second_time, 3000, rms=700 * np.sqrt(2))
    case.burst(start + 5000, 5, shuffled(case, indices), symbol)
    case.read_counters(start + 5000 + 4 * len(indices) + 400)

    # Start again once the second packet has written a whole window from its first index
    held_start = 8230
    restart = second.cycle_of(2 * (held_start + model.WINDOW - 1) + 1) + 400
    again = case.symbol(restart, 6, held_start, 0, False)

    # Shuffle from a generator of its own, so the first burst's noise stays as it was
    tone_order = np.random.default_rng(1213).permutation(model.WINDOW).tolist()
    case.burst(restart + 5000, 6, tone_order, again)
    cycle = case.read_counters(restart + 5000 + 4 * len(indices) + 400)

    def held_writes(case):
        record = next(r for r in case.result.symbols if r.tag == 5)
        return record, writes_during_transform(case, record)

    def kept(case):
        record, held = held_writes(case)
        assert record.present == 1024 and isinstance(record.half, int), "window not whole or start not taken"
        overwritten = [case.result.writes[n] for n in held]
        assert overwritten, "no window address is written during the transform"

        # Compare with a run that leaves out the second packet
        alone = [e for e in case.events if not (e.kind == model.KIND_TRANSMIT and e.cycle >= second.first_cycle)]
        reference = model.ReggianoModel(TERMS, check_hazards=False).run(alone)
        other = next(r for r in reference.symbols if r.tag == 5)
        same = np.array_equal(record.spectrum_i, other.spectrum_i) and np.array_equal(record.spectrum_q, other.spectrum_q)
        assert same, "spectrum depends on the second packet"
        print(f"  {len(overwritten)} window addresses written during the transform, the first in cycle "
              f"{overwritten[0][0]} with index {overwritten[0][1]}; spectrum as without the second packet")

    def restored(case):
        record = next(r for r in case.result.symbols if r.tag == 6)
        assert record.present == 1024 and isinstance(record.half, int), "second window not whole or start not taken"
        assert record.cycle - start >= model.TRANSFORM_SETTLED_CYCLES, "second start before the first transform ends"
        _, held = held_writes(case)
        positions, changed = held_write_changes(case, record, held)
        print(f"  second window holds the {len(held)} held writes at offsets {min(positions)} to {max(positions)}; "
              f"losing one or writing its neighbour changes {changed.min()} to {changed.max()} tones")
    case.checks += [kept, restored]
    case.notes.append(f"first packet from cycle {first.first_cycle} to {first.last_cycle}, start at {start}, "
                      f"second packet from {second.first_cycle} to {second.last_cycle}, second start at {restart}")
    case.end(max(cycle, second.last_cycle) + 200)
    return case


# Transmit lead over air time, in cycles
CYCLES_PER_US = 1120
LEAD_LOW = round(12.5 * CYCLES_PER_US)
LEAD_HIGH = round(22 * CYCLES_PER_US)
LEAD_CHANGE = round(9.5 * CYCLES_PER_US)
FIRST_LEAD = 14100

# Single samples of odd time after the start of the write-rate case
RATE_SAMPLES = 472


def case_history_rate():
    case = Case("history_rate", 1414, """
Front end at its highest write rate. Every coupling lane of term 0 is
written to (16384, 0) and every lane of terms 1 and 2 to (30000, 0), then
TERM_SHIFT 13, 11, 8, LMS_SHIFT 10, 8, 6, OFFSET_FREQ 0 and CONTROL 3. A
first packet of random samples (about 700 rms per part, tx_time 14,520 to
18,001, 12.59 us ahead of air time) ends 30 cycles before a start of tag 5
with window start 7,300 and fractional time 0, so the newest index is
w0 + 1,700, the latest that a start allows. From the cycle after the start,
472 single samples follow 7 cycles apart with tx_time 2(w0 + 2,048 + k) + 1
for k = 0 to 471 (18,697 to 19,639). Each has an odd time and starts a run
of its own, so each writes one history word, and index w0 + 2,048 + k shares
the address of window sample w0 + k. The front end thus writes the history
once every 7 cycles, while the lead of the single samples grows from 16.91
to 19.86 us. A continuous packet of 2,800 samples carries on from tx_time
19,640 at that lead, and its first index (9,820) shares the address of
window sample w0 + 472. In the 4,500 cycles after the start, 555 writes land
on window addresses, 471 of them 7 cycles after the one before. A burst of
tag 5 with all 1,024 indices in shuffled order, one tone every 4 cycles from
5,000 cycles after the start, must be cancelled with the spectrum of the
window as it stood at the start, and the counters are read after it.

Held writes in the history. A start of tag 6, 18,034 cycles after the first,
takes window start 9,820 and fractional time 0, and the last sample of its
window reaches tx_* 400 cycles before the start. Its window holds the 83
samples that the continuous packet wrote to the first window's addresses
during the first transform, at offsets 0 to 82. A burst of tag 6 with all
1,024 indices in shuffled order, one tone every 4 cycles from 5,000 cycles
after the start, must be cancelled with the spectrum of that window as the
continuous packet wrote it. The generator checks that losing any one of
those writes, or writing its neighbour's word in its place, changes tones of
this burst. The counters are read again at the end.
""")
    rms = 700 * np.sqrt(2)
    cycle = flat_coupling_setup(case)

    # Place the start so that the first packet's last sample, index w0 + 1,700, is 30 cycles before it
    window_start = 7300
    first_time = 2 * (window_start - 40)
    last_time = 2 * (window_start + 1700) + 1
    span = (last_time - first_time) * model.CYCLES_PER_SAMPLE
    start = cycle + 400 + span + 30
    first = case.transmit(start - 30 - span, first_time, last_time - first_time + 1, rms=rms)
    symbol = case.symbol(start, 5, window_start, 0, False)

    # Send single samples of odd time, each a run of its own, on the addresses of window samples w0 + k
    single_i, single_q = case.ofdm(RATE_SAMPLES, rms)
    singles = []
    for k in range(RATE_SAMPLES):
        time = 2 * (window_start + model.HISTORY_DEPTH + k) + 1
        singles.append(case.add(start + 1 + model.CYCLES_PER_SAMPLE * k, model.KIND_TRANSMIT,
                                i=int(single_i[k]), q=int(single_q[k]), time=time))

    # Carry on from the last single sample with a continuous packet at the same lead
    rest = case.transmit(singles[-1].cycle + model.CYCLES_PER_SAMPLE, singles[-1].fields["time"] + 1, 2800, rms=rms)
    assert rest.first_time + rest.count <= 1 << 16, "tx_time wraps"
    case.burst(start + 5000, 5, shuffled(case, range(model.WINDOW)), symbol)
    case.read_counters(start + 5000 + 4 * model.WINDOW + 400)

    # Start again once the continuous packet has written a whole window from its first index
    held_start = rest.first_time >> 1
    restart = rest.cycle_of(2 * (held_start + model.WINDOW - 1) + 1) + 400
    newest = rest.time_at(restart - 1) >> 1
    assert held_start + model.WINDOW - 1 <= newest <= held_start + 1700, "second start outside its window's range"
    again = case.symbol(restart, 6, held_start, 0, False)
    case.burst(restart + 5000, 6, shuffled(case, range(model.WINDOW)), again)
    cycle = case.read_counters(restart + 5000 + 4 * model.WINDOW + 400)

    # Measure each lead from the first packet's, in cycles from tx_* to air time
    air_offset = FIRST_LEAD + (start - 30) - model.CYCLES_PER_SAMPLE * last_time

    def leads(events):
        return [model.CYCLES_PER_SAMPLE * e.fields["time"] + air_offset - e.cycle for e in events]

    def lead_range(case):
        samples = [e for e in case.events if e.kind == model.KIND_TRANSMIT]
        packets = {"first packet": [e for e in samples if e.cycle < start], "single samples": singles,
                   "continuous packet": [e for e in samples if e.cycle >= rest.first_cycle]}
        every = [value for events in packets.values() for value in leads(events)]
        assert LEAD_LOW <= min(every) and max(every) <= LEAD_HIGH, "lead outside 12.5 to 22 us"
        assert max(every) - min(every) <= LEAD_CHANGE, "lead changes by more than 9.5 us"
        text = []
        for name, events in packets.items():
            low, high = min(leads(events)) / CYCLES_PER_US, max(leads(events)) / CYCLES_PER_US
            text.append(f"{name} {low:.2f} us" if low == high else f"{name} {low:.2f} to {high:.2f} us")
        print("  lead: " + ", ".join(text))

    def rate(case):
        record = next(r for r in case.result.symbols if r.tag == 5)
        assert record.present == 1024 and isinstance(record.half, int), "window not whole or start not taken"
        writes = case.result.writes
        held = writes_during_transform(case, record)
        cycles = [writes[n][0] for n in held]
        fast = sum(b - a == model.CYCLES_PER_SAMPLE for a, b in zip(cycles, cycles[1:]))
        assert fast >= 400, f"only {fast} window writes come 7 cycles after the one before"

        # Compare with a run that leaves out every sample after the start
        alone = [e for e in case.events if not (e.kind == model.KIND_TRANSMIT and e.cycle > start)]
        reference = model.ReggianoModel(TERMS, check_hazards=False).run(alone)
        other = next(r for r in reference.symbols if r.tag == 5)
        same = np.array_equal(record.spectrum_i, other.spectrum_i) and np.array_equal(record.spectrum_q, other.spectrum_q)
        assert same, "spectrum depends on the samples after the start"
        print(f"  {len(held)} window addresses written during the transform, from cycle {cycles[0]} to {cycles[-1]}, "
              f"{fast} of them 7 cycles after the one before; spectrum as without the samples after the start")

    def restored(case):
        record = next(r for r in case.result.symbols if r.tag == 6)
        assert record.present == 1024 and isinstance(record.half, int), "second window not whole or start not taken"
        assert record.cycle - start >= model.TRANSFORM_SETTLED_CYCLES, "second start before the first transform ends"
        writes = case.result.writes
        first_record = next(r for r in case.result.symbols if r.tag == 5)
        held = [n for n in writes_during_transform(case, first_record) if writes[n][1] >= held_start]
        assert held, "no write of the continuous packet during the first transform"
        positions, changed = held_write_changes(case, record, held)
        print(f"  second window holds the {len(held)} writes of the continuous packet made during the first "
              f"transform, at offsets {min(positions)} to {max(positions)}; losing one or writing its neighbour "
              f"changes {changed.min()} to {changed.max()} tones")
    case.checks += [lead_range, rate, restored]
    case.notes.append(f"first packet from cycle {first.first_cycle} to {first.last_cycle}, start at {start}, "
                      f"single samples from {singles[0].cycle} to {singles[-1].cycle}, continuous packet from "
                      f"{rest.first_cycle} to {rest.last_cycle}, second start at {restart}")
    case.end(max(cycle, rest.last_cycle) + 200)
    return case


def flat_coupling_setup(case):
    """Writes every coupling lane, (16384, 0) for term 0 and (30000, 0) for the others, then the other registers."""
    case.coupling_truth = np.zeros((TERMS, 1024), dtype=complex)
    case.coupling_truth[0] = 16384
    case.coupling_truth[1:] = 30000
    cycle = SETTLED + 50
    for term in range(TERMS):
        value = int(case.coupling_truth[term, 0].real)
        for index in range(1024):
            cycle = case.write_lane(cycle, term, index, value, 0, spacing=QUIET_SPACING)
    cycle = case.write(cycle, model.ADDRESS_TERM_SHIFT, pack_fields((13, 11, 8)))
    cycle = case.write(cycle, model.ADDRESS_LMS_SHIFT, pack_fields((10, 8, 6)))
    cycle = case.write(cycle, model.ADDRESS_OFFSET_FREQ, 0)
    return case.write(cycle, model.ADDRESS_CONTROL, 3)


def writes_during_transform(case, record):
    """History writes that land on the record's window addresses while its transform may run."""
    addresses = set(((record.window_start + np.arange(model.WINDOW)) % model.HISTORY_DEPTH).tolist())
    return [n for n, w in enumerate(case.result.writes)
            if record.cycle <= w[0] <= record.cycle + model.TRANSFORM_CYCLES
            and w[1] % model.HISTORY_DEPTH in addresses]


def held_write_changes(case, record, held):
    """Offsets of the held writes in the record's window, and how many tones of its burst change without each."""
    writes = case.result.writes
    window_start = record.window_start
    positions = [writes[n][1] - window_start for n in held]
    assert min(positions) >= 0 and max(positions) < model.WINDOW, "held writes outside the second window"

    # Rebuild the second window from the writes and find the word each held write replaced
    latest = {}
    replaced = {}
    for n, entry in enumerate(writes):
        if entry[0] >= record.cycle:
            break
        address = entry[1] % model.HISTORY_DEPTH
        replaced[n] = latest.get(address)
        latest[address] = n
    window = [latest[(window_start + w) % model.HISTORY_DEPTH] for w in range(model.WINDOW)]
    assert [writes[n][1] for n in window] == list(range(window_start, window_start + model.WINDOW)), \
        "second window not written by one packet alone"
    assert all(replaced[n] is not None for n in held), "held write to an address never written before"
    frame_i = np.stack([writes[n][3] for n in window], axis=1)
    frame_q = np.stack([writes[n][4] for n in window], axis=1)
    spectrum_i, spectrum_q = model.fft1024(frame_i >> 3, frame_q >> 3)
    assert np.array_equal(spectrum_i, record.spectrum_i) and np.array_equal(spectrum_q, record.spectrum_q), \
        "second window not rebuilt"

    # Lose each held write, then write its neighbour's word in its place
    variants_i = []
    variants_q = []
    for number, n in enumerate(held):
        neighbour = held[number + 1] if number + 1 < len(held) else held[number - 1]
        for word in (replaced[n], neighbour):
            changed_i = frame_i.copy()
            changed_q = frame_q.copy()
            changed_i[:, positions[number]] = writes[word][3]
            changed_q[:, positions[number]] = writes[word][4]
            variants_i.append(changed_i)
            variants_q.append(changed_q)
    bins_i, bins_q = model.fft1024(np.array(variants_i) >> 3, np.array(variants_q) >> 3)

    # Cancel every tone of the burst with each variant
    burst = next(b for b in case.result.bursts if b.tag == record.tag)
    tones = np.array(burst.tones, dtype=np.int64)
    tone_index = tones[:, 0]
    phases = np.array([model.phase_generator(int(k), record.frac) for k in tone_index])
    coupling = [(int(case.coupling_truth[t, 0].real), int(case.coupling_truth[t, 0].imag)) for t in range(TERMS)]

    def outputs(values_i, values_q):
        lanes = [(values_i[..., t, tone_index], values_q[..., t, tone_index]) for t in range(TERMS)]
        return model.cancel_tone(tones[:, 1], tones[:, 2], lanes, coupling, phases[:, 0], phases[:, 1])

    out_i, out_q = outputs(record.spectrum_i, record.spectrum_q)
    assert np.array_equal(out_i, tones[:, 3]) and np.array_equal(out_q, tones[:, 4]), "tones not rebuilt"
    other_i, other_q = outputs(bins_i, bins_q)
    changed = np.sum((other_i != out_i) | (other_q != out_q), axis=1)
    assert changed.min() > 0, f"{np.sum(changed == 0)} changes to held writes leave the tones alone"
    return positions, changed


class LaneProbe:
    """Coupling lanes read over AXI, kept by label for the case's own checks."""

    def __init__(self, case):
        self.case = case
        self.reads = {}

    def read(self, cycle, label, indices, terms=range(TERMS)):
        for index in indices:
            for term in terms:
                cycle = self.case.write(cycle, model.ADDRESS_COUPLING_INDEX, term << 16 | index, spacing=QUIET_SPACING)
                event = self.case.add(cycle, model.KIND_AXI_READ, address=model.ADDRESS_COUPLING_DATA)
                self.reads.setdefault(label, {})[term, index] = event
                cycle += QUIET_SPACING
        return cycle

    def lanes(self, label, result=None):
        number = {id(e): n for n, e in enumerate(self.case.events)}
        answers = (result or self.case.result).axi
        return {key: answers[number[id(event)]].data for key, event in self.reads[label].items()}


def answer(case, event):
    number = next(n for n, e in enumerate(case.events) if e is event)
    return case.result.axi[number].data


def case_term_off():
    case = Case("term_off", 1212, """
Per-term switch (TERM_OFF). The register reads 0 after reset, keeps only the
bits of built terms, takes byte strobes and answers OKAY at 0x02C, while its
misaligned neighbours and other unlisted addresses still give DECERR. A timed
write to TERM_OFF gives the bench its write latency. Listen bursts then run
with each term off alone, and the coupling read back shows that term's lanes
held while the others adapt. With every term off, cancelled tones leave equal
to the received ones. In one listen burst, anchored writes switch bits at
exact cycles, on even and on odd tone phases, so that the last tone with the
old value is the one in cycle b - 2 or b - 5 and the first with the new value
the one in cycle b + 2 or b - 1. A COUPLING_DATA write to the switched-off
term, started so that its handshake is no earlier than b + 15 and so just
after the last step of the old value, and a later one, must both read back as
written. A further burst with
the bits cleared adapts from the held coefficients. A core reset sweeps the
lanes and leaves TERM_OFF set, and the next burst runs with term 1 off. Last,
an AXI reset during a cancelled burst with two bits set turns every term on
again for the tones after it, and TERM_OFF is read in the first AXI cycle
after the reset.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    off = model.ADDRESS_TERM_OFF

    # Probe the register and its neighbours
    checked = [case.add(cycle, model.KIND_AXI_READ, address=off)]
    cycle += AXI_SPACING
    for address, data, strobes in ((off, 0xFFFFFFFF, 15), (off, 0, 0b1110), (off, 0xFFFFFFA2, 0b0001),
                                   (0x02D, 0x7, 15), (0x03C, 0x5, 15), (off, 0xFFFFFF05, 0b1110)):
        cycle = case.write(cycle, address, data, strobes)
        checked.append(case.add(cycle, model.KIND_AXI_READ, address=off))
        cycle += AXI_SPACING
    for address in (0x02E, 0x03C, 0x028):
        cycle = case.read(cycle, address)

    # Measure the write latency that the anchored writes rely on
    cycle = case.write(cycle, off, 0, timed=True)
    checked.append(case.add(cycle, model.KIND_AXI_READ, address=off))
    cycle += AXI_SPACING

    def register_values(case):
        values = [answer(case, event) for event in checked]
        assert values == [0, 7, 7, 2, 2, 2, 2, 0], values
        print(f"  TERM_OFF reads {values}")
    case.checks.append(register_values)

    # Keep transmit away from the edges of the core reset
    first = 21500
    reset_start = first + 7000 * 7 + 8500
    reset_length = 64
    sweep_end = reset_start + reset_length + model.SWEEP_CYCLES + 2
    exclude = [(reset_start - 12, reset_start + 12), (reset_start + reset_length - 12, reset_start + reset_length + 12),
               (sweep_end - 12, sweep_end + 12)]
    late = first + 7000 * 7 + 41500
    run = case.transmit(SETTLED, 6000, (late + 1000 - SETTLED) // model.CYCLES_PER_SAMPLE, exclude)
    probe = LaneProbe(case)

    # Train every term, then switch off one term, then all
    base = list(range(1, 1024, 4))
    watched = base[::64]
    switches = [0, 1, 2, 4, 7]
    bursts = []
    for n, value in enumerate(switches):
        start = first + 7000 * n
        if n:
            case.write(start + 1000, off, value)
        symbol = case.symbol_on(run, start, n + 1, True)
        bursts.append(case.burst_on([start + 5000 + 4 * m for m in range(len(base))], n + 1,
                                    shuffled(case, base), symbol))
        probe.read(start + 6200, n, watched)

    def each_term_off(case):
        for n, value in enumerate(switches[1:4], 1):
            before, after = probe.lanes(n - 1), probe.lanes(n)
            for key in before:
                held = value >> key[0] & 1
                assert (before[key] == after[key]) == bool(held), f"burst {n}: lane {key} {before[key]:#x} {after[key]:#x}"
            print(f"  TERM_OFF {value}: {len(before) // TERMS} lanes of its term held, the other terms adapted")
    case.checks.append(each_term_off)

    def every_term_off(case):
        outputs = {t.cycle: t for t in case.result.tones}
        for tone in bursts[4]:
            out = outputs[tone.cycle + model.TONE_LATENCY]
            assert out.cancelled and (out.out_i, out.out_q) == (tone.fields["i"], tone.fields["q"]), out
        assert probe.lanes(3) == probe.lanes(4), "a lane moved with every term off"
        print(f"  every term off: {len(bursts[4])} cancelled tones leave as received, no lane moves")
    case.checks.append(every_term_off)

    # Switch bits on exact tones in one listen burst
    start = first + 7000 * 5
    case.write(start + 1000, off, 0)
    symbol = case.symbol_on(run, start, 6, True)
    burst_start = start + 5000
    order = shuffled(case, base)
    cycles = [burst_start + 4 * m + (m >= 170) for m in range(len(order))]
    key_tones = (60, 61, 150, 160, 161, 199, 200)
    keys = [order[m] for m in key_tones]
    probe.read(start + 1200, "before", keys)
    case.burst_on(cycles, 6, order, symbol)
    first_switch = cycles[60] + 2
    second_switch = cycles[160] + 2
    third_switch = cycles[200] + 1
    held_value = case.rng.integers(-9000, 9000, 4)
    case.write(burst_start + 42, model.ADDRESS_COUPLING_INDEX, 1 << 16 | keys[0])
    case.write(first_switch, off, 2, anchored=True)
    case.write(first_switch + 14, model.ADDRESS_COUPLING_DATA, model.pack_lane(*map(int, held_value[:2])),
               timed=True)
    case.write(burst_start + 352, model.ADDRESS_COUPLING_INDEX, 1 << 16 | keys[2])
    case.write(burst_start + 480, model.ADDRESS_COUPLING_DATA, model.pack_lane(*map(int, held_value[2:])))
    case.write(second_switch, off, 0, anchored=True)
    case.write(third_switch, off, 5, anchored=True)
    probe.read(burst_start + 1200, "after", keys)
    case.notes.append(f"anchored writes at {first_switch}, {second_switch} and {third_switch}, "
                      f"tones at {[cycles[m] for m in key_tones]}")

    def shifted(case, shift):
        events = [Event(e.cycle + shift if e.fields.get("anchored") else e.cycle, e.kind, dict(e.fields))
                  for e in case.events]
        events.sort(key=lambda e: e.cycle)
        tones = model.ReggianoModel(TERMS, check_hazards=False).run(events).tones
        return {t.cycle - model.TONE_LATENCY: (t.out_i, t.out_q) for t in tones}

    def exact_tones(case):
        # Check that a switch one cycle off would change the tone at its edge
        outputs = shifted(case, 0)
        early, late = shifted(case, -1), shifted(case, 1)
        for c in (first_switch - 2, second_switch - 2):
            assert early[c] != outputs[c], f"tone at {c} is the same whether or not it takes the new value"
        assert late[third_switch - 1] != outputs[third_switch - 1], "tone at b - 1 does not show the switch"

        used = {c: value for c, _, value in case.result.tone_log}
        assert [used[cycles[m]] for m in key_tones] == [0, 2, 2, 2, 0, 0, 5], [used[cycles[m]] for m in key_tones]
        before, after = probe.lanes("before"), probe.lanes("after")
        moved = {key: before[key] != after[key] for key in before}
        expected = {60: (1, None, 1), 61: (1, 0, 1), 160: (1, 0, 1), 161: (1, 1, 1), 199: (1, 1, 1),
                    200: (0, 1, 0)}
        for m, pattern in expected.items():
            for term, flag in enumerate(pattern):
                if flag is not None:
                    assert moved[term, order[m]] == bool(flag), f"tone {m} term {term}"
        written = [model.pack_lane(*map(int, held_value[:2])), model.pack_lane(*map(int, held_value[2:]))]
        assert [after[1, keys[0]], after[1, keys[2]]] == written
        print(f"  switches land on tones {key_tones}, written lanes read back as written")
    case.checks.append(exact_tones)

    # Resume adapting from the held coefficients
    start = first + 7000 * 5 + 10000
    case.write(start + 1000, off, 0)
    symbol = case.symbol_on(run, start, 7, True)
    case.burst_on([start + 5000 + 4 * m for m in range(len(order))], 7, shuffled(case, order), symbol)
    probe.read(start + 6200, "resumed", keys)

    def resumed(case):
        after, resumed = probe.lanes("after"), probe.lanes("resumed")
        for term in (0, 2):
            assert after[term, keys[-1]] and after[term, keys[-1]] != resumed[term, keys[-1]]
        print("  terms 0 and 2 adapt again from their held lanes")
    case.checks.append(resumed)

    # Sweep the lanes by a core reset with term 1 off
    case.write(reset_start - 500, off, 2)
    case.add(reset_start, model.KIND_CORE_RESET, length=reset_length)
    during = case.add(reset_start + 16, model.KIND_AXI_READ, address=off)
    cycle = probe.read(sweep_end + 100, "swept", keys[-2:])
    after_reset = case.add(cycle, model.KIND_AXI_READ, address=off)
    cycle += AXI_SPACING
    indices = list(range(2, 1024, 85))
    for index in indices:
        for term in range(TERMS):
            value = case.rng.integers(-12000, 12000, 2)
            cycle = case.write_lane(cycle, term, index, int(value[0]), int(value[1]), spacing=QUIET_SPACING)
    later = first + 7000 * 7 + 34500
    assert run.time_at(later) - WINDOW_LEAD - 100 > run.time_at(sweep_end + 20) and cycle < later
    symbol = case.symbol_on(run, later, 8, False)
    case.burst(later + 5000, 8, shuffled(case, indices * 4), symbol)

    def swept(case):
        lanes = probe.lanes("swept")
        assert answer(case, during) == 2 and answer(case, after_reset) == 2
        assert not any(lanes.values()) and any(probe.lanes("resumed").values())
        print("  core reset zeroes the lanes and keeps TERM_OFF")
    case.checks.append(swept)

    # Reset the AXI side in mid-burst with two terms off
    case.write(later + 5600, off, 3)
    symbol = case.symbol_on(run, late, 9, False)
    tone_start = late + 5000
    axi_reset = tone_start + 500
    reset_cycles = 32
    spaced = [tone_start + 4 * m for m in range(260)]
    spaced = [c for c in spaced if not axi_reset - model.AXI_RESET_EARLY <= c <= axi_reset + model.AXI_RESET_LATE]
    across = case.burst_on(spaced, 9, shuffled(case, indices * 22), symbol)
    case.add(axi_reset, model.KIND_AXI_RESET, length=reset_cycles)
    cycle = axi_reset + 2 * reset_cycles + 2
    first_access = case.add(cycle, model.KIND_AXI_READ, address=off)
    cycle = case.read(cycle + AXI_SPACING, model.ADDRESS_CONTROL)

    def axi_reset_on(case):
        used = {c: value for c, _, value in case.result.tone_log}
        values = [used[t.cycle] for t in across]
        split = sum(t.cycle < axi_reset for t in across)
        assert values == [3] * split + [0] * (len(values) - split) and 0 < split < len(values)
        assert answer(case, first_access) == 0
        print(f"  AXI reset at {axi_reset}: {split} tones with terms 0 and 1 off, {len(values) - split} with all on")
    case.checks.append(axi_reset_on)
    case.end(max(cycle, spaced[-1], run.last_cycle) + 200)
    return case


def observed(events):
    """Read answers and output tones of a run, which a design must reproduce."""
    result = model.ReggianoModel(TERMS, check_hazards=False).run(events)
    reads = [(n, result.axi[n].data) for n, e in enumerate(events) if e.kind == model.KIND_AXI_READ]
    tones = [(t.cycle, t.out_i, t.out_q, t.cancelled) for t in result.tones]
    return reads, tones


def case_lms_hold():
    case = Case("lms_hold", 1313, """
Per-term LMS hold (LMS_HOLD). The register reads 0 after reset, keeps only the
bits of built terms, takes byte strobes and answers OKAY at 0x038 for reads
and writes, and writing it leaves TERM_OFF alone. A timed write to LMS_HOLD
gives the bench its write latency. Listen bursts run with each term held
alone and with every term held, and the coupling read back shows the held
lanes unchanged while the other terms adapt. A burst with term 1 both held
and off leaves it out of the estimate and its lanes as they were. In one
listen burst, anchored writes set and clear bits so that the tone in cycle
b - 16 is the last with the old value (set and clear) or the one in cycle
b - 15 the first with the new value (set and clear). A COUPLING_DATA write to
a held term just after the set, and one in mid-burst, read back as written
after that burst and after a further listen burst. A core reset with terms 1
and 2 held keeps LMS_HOLD, read in the reset and in the first cycle after it,
and the held terms stay at zero after the sweep, except for a written lane,
until the bit of term 1 is cleared. Last, two AXI resets, each in a listen
burst with term 0 held, let the tones from cycle r - 15 to r - 2 step term 0,
with r taken exactly from the AXI edge at which aresetn is first sampled low.
The first burst has tones in cycles r - 16 and r - 1 and the second in r - 15
and r - 2, so that moving r by one cycle either way changes a lane read back.
Their tones are large and unrelated to the leakage, because steps at the
default LMS_SHIFT are otherwise often zero. LMS_HOLD is read in the first AXI
cycle after each reset.
""")
    cycle = case.setup(100, OFFSET_FREQ, TERM_SHIFT, LMS_SHIFT)
    hold = model.ADDRESS_LMS_HOLD
    off = model.ADDRESS_TERM_OFF

    # Probe the register and its neighbours
    checked = [case.add(cycle, model.KIND_AXI_READ, address=hold)]
    cycle += AXI_SPACING
    for address, data, strobes in ((hold, 0xFFFFFFFF, 15), (hold, 0, 0b1110), (hold, 0xFFFFFFA2, 0b0001),
                                   (0x039, 0x7, 15), (0x03C, 0x5, 15), (hold, 0xFFFFFF05, 0b1110),
                                   (hold, 0x1, 0b0001), (hold, 0x4, 0b0001), (hold, 0x8, 0b0001),
                                   (off, 0x5, 15)):
        cycle = case.write(cycle, address, data, strobes)
        checked.append(case.add(cycle, model.KIND_AXI_READ, address=hold))
        cycle += AXI_SPACING
    for address in (0x039, 0x03A, 0x03C):
        cycle = case.read(cycle, address)
    other = case.add(cycle, model.KIND_AXI_READ, address=off)
    cycle += AXI_SPACING
    cycle = case.write(cycle, off, 0)

    # Measure the write latency that the anchored writes rely on
    cycle = case.write(cycle, hold, 0, timed=True)
    checked.append(case.add(cycle, model.KIND_AXI_READ, address=hold))
    cycle += AXI_SPACING

    def register_values(case):
        values = [answer(case, event) for event in checked]
        assert values == [0, 7, 7, 2, 2, 2, 2, 1, 4, 0, 0, 0], values
        assert answer(case, other) == 5
        print(f"  LMS_HOLD reads {values}, TERM_OFF {answer(case, other)}")
    case.checks.append(register_values)

    # Keep transmit away from the edges of the core reset
    first = 21500
    anchored_start = first + 7000 * 5
    resumed_start = anchored_start + 10000
    reset_start = resumed_start + 11000
    reset_length = 96
    sweep_end = reset_start + reset_length + model.SWEEP_CYCLES + 2
    after_sweep = sweep_end + 19800
    last_start = after_sweep + 14000
    exclude = [(reset_start - 12, reset_start + 12), (reset_start + reset_length - 12, reset_start + reset_length + 12),
               (sweep_end - 12, sweep_end + 12)]
    run = case.transmit(SETTLED, 6000, (last_start + 1000 - SETTLED) // model.CYCLES_PER_SAMPLE, exclude)
    probe = LaneProbe(case)

    # Hold each term alone, then every term, then one term both held and off
    base = list(range(1, 1024, 4))
    watched = base[::64]
    settings = [(1, 0), (2, 0), (4, 0), (7, 0), (2, 2)]
    bursts = []
    for n, (value, switched) in enumerate(settings):
        start = first + 7000 * n
        case.write(start + 1000, hold, value)
        if switched:
            case.write(start + 1000 + AXI_SPACING, off, switched)
        symbol = case.symbol_on(run, start, n + 1, True)
        bursts.append(case.burst_on([start + 5000 + 4 * m for m in range(len(base))], n + 1,
                                    shuffled(case, base), symbol))
        probe.read(start + 6200, n, watched)

    def each_term_held(case):
        for n, (value, switched) in enumerate(settings):
            after = probe.lanes(n)
            before = probe.lanes(n - 1) if n else {key: 0 for key in after}
            for key in after:
                held = bool(value >> key[0] & 1)
                assert (before[key] == after[key]) == held, f"burst {n}: lane {key} {before[key]:#x} {after[key]:#x}"
            print(f"  LMS_HOLD {value} TERM_OFF {switched}: {len(after) // TERMS} lanes per term, held terms unchanged, "
                  f"the others adapted")
        used = {c: value for c, _, value in case.result.tone_log}
        assert all(used[tone.cycle] == 2 for tone in bursts[4])
        outputs = {t.cycle: t for t in case.result.tones}
        moved = sum((outputs[t.cycle + model.TONE_LATENCY].out_i, outputs[t.cycle + model.TONE_LATENCY].out_q)
                    != (t.fields["i"], t.fields["q"]) for t in bursts[3])
        assert moved > 0.9 * len(bursts[3]), moved
        print(f"  every term held: {moved} of {len(bursts[3])} tones still cancelled by the held lanes")
    case.checks.append(each_term_held)

    # Set and clear bits on exact tones in one listen burst
    case.write(anchored_start + 1000, off, 0)
    case.write(anchored_start + 1000 + AXI_SPACING, hold, 0)
    symbol = case.symbol_on(run, anchored_start, 6, True)
    burst_start = anchored_start + 5000
    order = shuffled(case, base)
    cycles = [burst_start + 4 * m + (m >= 130) for m in range(len(order))]
    key_tones = (40, 41, 80, 81, 149, 150, 180, 199, 200)
    keys = [order[m] for m in key_tones]
    probe.read(anchored_start + 1300, "before", keys)
    case.burst_on(cycles, 6, order, symbol)
    set_early = cycles[40] + 16
    clear_early = cycles[80] + 16
    set_late = cycles[150] + 15
    clear_late = cycles[200] + 15
    written = [model.pack_lane(*map(int, case.rng.integers(-9000, 9000, 2))) for _ in range(2)]
    case.write(burst_start + 42, model.ADDRESS_COUPLING_INDEX, 1 << 16 | order[40])
    anchors = [case.add(set_early, model.KIND_AXI_WRITE, address=hold, data=6, strobes=15, timed=0, anchored=1)]
    case.write(set_early + 2, model.ADDRESS_COUPLING_DATA, written[0], timed=True)
    anchors.append(case.add(clear_early, model.KIND_AXI_WRITE, address=hold, data=2, strobes=15, timed=0, anchored=1))
    case.write(clear_early + 2, model.ADDRESS_COUPLING_INDEX, 1 << 16 | order[180])
    case.write(clear_early + 2 + AXI_SPACING, model.ADDRESS_COUPLING_DATA, written[1])
    anchors.append(case.add(set_late, model.KIND_AXI_WRITE, address=hold, data=3, strobes=15, timed=0, anchored=1))
    anchors.append(case.add(clear_late, model.KIND_AXI_WRITE, address=hold, data=2, strobes=15, timed=0, anchored=1))
    probe.read(burst_start + 1300, "after", keys)
    case.notes.append(f"anchored writes at {set_early}, {clear_early}, {set_late} and {clear_late}, "
                      f"tones at {[cycles[m] for m in key_tones]}")

    def exact_tones(case):
        used = {c: value for c, _, value in case.result.step_log}
        assert [used[cycles[m]] for m in key_tones] == [0, 6, 6, 2, 2, 3, 3, 3, 2], [used[cycles[m]] for m in key_tones]
        before, after = probe.lanes("before"), probe.lanes("after")
        pattern = {40: (1, None, 1), 41: (1, 0, 0), 80: (1, 0, 0), 81: (1, 0, 1), 149: (1, 0, 1), 150: (0, 0, 1),
                   180: (0, None, 1), 199: (0, 0, 1), 200: (1, 0, 1)}
        for m, flags in pattern.items():
            for term, flag in enumerate(flags):
                if flag is not None:
                    assert (before[term, order[m]] != after[term, order[m]]) == bool(flag), f"tone {m} term {term}"
        assert [after[1, order[40]], after[1, order[180]]] == written
        print(f"  hold switches land on tones {key_tones}, written lanes read back as written")

        # Check that moving an anchored write one cycle changes what the bench sees
        reference = observed(case.events)
        for anchor, shift, name in ((anchors[0], -1, "set, b - 16"), (anchors[1], -1, "clear, b - 16"),
                                    (anchors[2], 1, "set, b - 15"), (anchors[3], 1, "clear, b - 15")):
            events = [Event(e.cycle + shift if e is anchor else e.cycle, e.kind, dict(e.fields)) for e in case.events]
            assert observed(events) != reference, f"anchored {name} is not decisive"
            print(f"  anchored {name}: moving it by {shift:+d} cycle changes the lanes read back")
    case.checks.append(exact_tones)

    # Keep the written lanes through a further listen burst
    symbol = case.symbol_on(run, resumed_start, 7, True)
    case.burst_on([resumed_start + 5000 + 4 * m for m in range(len(order))], 7, shuffled(case, order), symbol)
    probe.read(resumed_start + 6200, "resumed", keys)

    def kept(case):
        after, resumed = probe.lanes("after"), probe.lanes("resumed")
        assert [resumed[1, order[40]], resumed[1, order[180]]] == written
        assert all(after[1, k] == resumed[1, k] for k in keys)
        assert all(after[t, k] != resumed[t, k] for t in (0, 2) for k in keys)
        print("  term 1 lanes, written ones included, unchanged by a further listen burst")
    case.checks.append(kept)

    # Sweep the lanes by a core reset with terms 1 and 2 held
    case.write(reset_start - 500, hold, 6)
    case.add(reset_start, model.KIND_CORE_RESET, length=reset_length)
    during = case.add(reset_start + 16, model.KIND_AXI_READ, address=hold)
    rising = case.add(reset_start + reset_length, model.KIND_AXI_READ, address=hold)
    cycle = case.read(reset_start + reset_length + AXI_SPACING, model.ADDRESS_CONTROL)
    cycle = case.read(cycle, model.ADDRESS_LMS_SHIFT)
    swept = case.add(sweep_end, model.KIND_AXI_READ, address=hold)
    cycle = probe.read(sweep_end + 100, "swept", keys[:3])
    cycle = case.write_lane(cycle, 1, keys[1], -7000, 5000, spacing=QUIET_SPACING)
    assert run.time_at(after_sweep) - WINDOW_LEAD - 100 > run.time_at(sweep_end + 20) and cycle < after_sweep
    symbol = case.symbol_on(run, after_sweep, 8, True)
    case.burst(after_sweep + 5000, 8, shuffled(case, base), symbol)
    probe.read(after_sweep + 6200, "zero", keys[:3])

    # Clear the hold of term 1 alone
    start = after_sweep + 7000
    case.write(start + 1000, hold, 4)
    symbol = case.symbol_on(run, start, 9, True)
    case.burst(start + 5000, 9, shuffled(case, base), symbol)
    probe.read(start + 6200, "cleared", keys[:3])

    def held_at_zero(case):
        assert [answer(case, event) for event in (during, rising, swept)] == [6, 6, 6]
        swept_lanes, zero, cleared = probe.lanes("swept"), probe.lanes("zero"), probe.lanes("cleared")
        assert not any(swept_lanes.values())
        for k in keys[:3]:
            assert zero[0, k] != 0 and zero[2, k] == 0 and cleared[2, k] == 0
            assert zero[1, k] == (model.pack_lane(-7000, 5000) if k == keys[1] else 0)
            assert cleared[1, k] != zero[1, k]
        print("  core reset keeps LMS_HOLD, held terms stay at zero but for the written lane, term 1 adapts once cleared")
    case.checks.append(held_at_zero)

    # Reset the AXI side in two listen bursts with term 0 held
    case.write(last_start + 1000, model.ADDRESS_LMS_SHIFT, pack_fields([20] * TERMS))
    case.write(last_start + 1000 + AXI_SPACING, hold, 1)
    symbol = case.symbol_on(run, last_start, 10, True)
    tone_start = last_start + 5000
    first_reset = tone_start + 480
    r = reset_defaults_cycle(first_reset)

    # Place the last tone that keeps the hold in cycle r - 16 and the first that steps no term in r - 1
    held_steps = list(range(r - 16, tone_start - 1, -4))[::-1]
    all_steps = [r - 11, r - 5]
    no_steps = [r - 1 + 4 * m for m in range(30)]
    resets = [reset_in_burst(case, probe, "first reset", first_reset, tone_start, 10, symbol, last_start + 1300,
                             held_steps, all_steps, no_steps)]
    cycle = resets[0]["cycle"]

    # Enable the tone path again for a second burst, whose window lies in the history already written
    second_start = last_start + 6000
    lead = WINDOW_LEAD + (second_start - run.last_cycle) // model.CYCLES_PER_SAMPLE
    symbol = case.symbol_on(run, second_start, 11, True, lead=lead)
    cycle = case.write(cycle, model.ADDRESS_CONTROL, 3)
    cycle = case.write(cycle, hold, 1)
    tone_start = last_start + 12000
    second_reset = tone_start + 480
    r = reset_defaults_cycle(second_reset)

    # Place the first tone that steps the held term in cycle r - 15 and the last that steps every term in r - 2
    held_steps = list(range(r - 19, tone_start - 1, -4))[::-1]
    all_steps = [r - 15, r - 11, r - 6, r - 2]
    no_steps = [r + 2 + 4 * m for m in range(30)]
    resets.append(reset_in_burst(case, probe, "second reset", second_reset, tone_start, 11, symbol, cycle,
                                 held_steps, all_steps, no_steps))
    cycle = resets[1]["cycle"]

    def axi_reset_steps(case):
        for reset in resets:
            label = reset["label"]
            before, after = probe.lanes(label + " before"), probe.lanes(label + " after")
            for k in reset["edges"]:
                assert before[0, k] == after[0, k] and before[1, k] != after[1, k], (label, k)
            for k in reset["middle"]:
                assert before[0, k] != after[0, k], (label, k)
            for k in reset["later"]:
                assert all(before[t, k] == after[t, k] for t in range(TERMS)), (label, k)
            assert answer(case, reset["first access"]) == 0
            print(f"  {label} at {reset['event'].cycle}, r = {reset['r']}: tones at {reset['all steps']} step held "
                  f"term 0, those up to {reset['held steps'][-1]} do not, those from {reset['no steps'][0]} step "
                  f"no term")

        # Check that moving r by one cycle either way changes the lane of the tone at the boundary
        for reset, shift, offset in ((resets[0], -1, -16), (resets[0], 1, -1), (resets[1], -1, -2),
                                     (resets[1], 1, -15)):
            label = reset["label"]
            index = reset["index at"][reset["r"] + offset]
            number = next(n for n, e in enumerate(case.events) if e is reset["event"])
            moved = model.ReggianoModel(TERMS, check_hazards=False)
            moved.axi_reset_shifts = {number: shift}
            moved.run(case.events)
            lanes, shifted = probe.lanes(label + " after"), probe.lanes(label + " after", moved)
            changed = [t for t in range(TERMS) if lanes[t, index] != shifted[t, index]]
            held_only = offset in (-16, -15)
            assert 0 in changed and (not held_only or changed == [0]), f"{label}: r {shift:+d} changes {changed}"
            print(f"  {label}: r {shift:+d} would change terms {changed} of the tone in cycle r {offset:+d}")
    case.checks.append(axi_reset_steps)
    case.end(max(cycle, run.last_cycle) + 200)
    return case


def reset_defaults_cycle(cycle):
    """Cycle r of an AXI reset event, from which the registers read their defaults."""
    return cycle + (cycle & 1) + model.AXI_RESET_SAMPLED + model.AXI_RESET_DEFAULTS


def reset_in_burst(case, probe, label, reset_cycle, tone_start, tag, symbol, probe_cycle, held_steps, all_steps,
                   no_steps):
    """A listen burst with term 0 held, an AXI reset in it, and its lanes read before and after."""
    spaced = held_steps + all_steps + no_steps
    assert spaced[0] >= tone_start and all(b - a >= TONE_SPACING for a, b in zip(spaced, spaced[1:]))

    # Send large tones unrelated to the leakage, because steps at the default LMS_SHIFT are otherwise often zero
    tones = case.burst_on(spaced, tag, shuffled(case, range(1, 1024, 4))[:len(spaced)], symbol, leakage=False,
                          amplitude=30000)
    index_at = {tone.cycle: tone.fields["index"] for tone in tones}
    edges = [index_at[c] for c in held_steps[-2:]]
    middle = [index_at[c] for c in all_steps]
    later = [index_at[c] for c in no_steps[:2]]
    cycle = probe.read(probe_cycle, label + " before", edges + middle + later)
    assert cycle < tone_start
    event = case.add(reset_cycle, model.KIND_AXI_RESET, length=32)

    # Read LMS_HOLD in the first AXI cycle after the reset, then the other registers
    cycle = reset_cycle + 2 * 32 + 2
    first_access = case.add(cycle, model.KIND_AXI_READ, address=model.ADDRESS_LMS_HOLD)
    cycle += AXI_SPACING
    for address in (model.ADDRESS_CONTROL, model.ADDRESS_LMS_SHIFT, model.ADDRESS_TERM_OFF):
        cycle = case.read(cycle, address)
    cycle = probe.read(max(cycle, no_steps[-1] + 200), label + " after", edges + middle + later)
    return {"label": label, "event": event, "r": reset_defaults_cycle(reset_cycle), "index at": index_at,
            "edges": edges, "middle": middle, "later": later, "first access": first_access, "cycle": cycle,
            "held steps": held_steps, "all steps": all_steps, "no steps": no_steps}


BUILDERS = {
    "workload": case_workload,
    "core_reset": case_core_reset,
    "r1_lanes": case_r1_lanes,
    "axi_reset": case_axi_reset,
    "r3_silence": case_r3_silence,
    "r4_skip": case_r4_skip,
    "r5_sifs": case_r5_sifs,
    "tag_reuse": case_tag_reuse,
    "drop_busy": case_drop_busy,
    "long_wrap": case_long_wrap,
    "offset_phase": case_offset_phase,
    "term_off": case_term_off,
    "lms_hold": case_lms_hold,
    "history_overwrite": case_history_overwrite,
    "history_rate": case_history_rate,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--dry-run", action="store_true", help="build and report without writing files")
    arguments = parser.parse_args()
    for name in arguments.names or list(BUILDERS):
        print(f"building {name}")
        case = BUILDERS[name]()
        case.build()
        case.report()
        if not arguments.dry_run:
            case.save()


if __name__ == "__main__":
    main()
