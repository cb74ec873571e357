#!/usr/bin/env python3
# Front end golden model and case generator

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from halfband_coefficients import COEFFICIENTS, SCALE_BITS

SILENCE_CYCLES = 56000
ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 32) for i in range(14)]

# Fixed latencies of the RTL, counted from the cycle in which a sample is accepted
SAMPLE_LATENCY = 1
ROTATED_LATENCY = 24
EXPANDED_LATENCY = 33
DECIMATED_LATENCY = 37

KIND_SAMPLE = 1
KIND_SWEEP = 2
KIND_FREQ = 3
KIND_SHIFT = 4
KIND_RESET = 5
KIND_END = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def cordic(sample_i, sample_q, phase):
    x = sample_i * 16
    y = sample_q * 16
    quadrant = phase >> 30
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    z = phase & ((1 << 30) - 1)
    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    return x >> 2, y >> 2


def expand(r_i, r_q, shifts, terms):
    power = r_i * r_i + r_q * r_q
    magnitude = power >> 15
    fourth = (magnitude * magnitude) >> 16
    raws = [(r_i << 16, r_q << 16), (r_i * magnitude, r_q * magnitude),
            (r_i * fourth, r_q * fourth)]
    result = []
    for t in range(terms):
        parts = []
        clamped = False
        for raw in raws[t]:
            shifted = raw >> shifts[t]
            value = saturate(shifted, 19)
            clamped |= value != shifted
            parts.append(value)
        result.append((parts[0], parts[1], clamped))
    return result


class FrontEnd:
    def __init__(self, terms):
        self.terms = terms
        self.reset()

    def reset(self):
        self.seen = False
        self.run_open = False
        self.previous_time = 0
        self.last_accept = None
        self.reset_end = None
        self.extended = 0
        self.run_samples = [[] for _ in range(self.terms)]

    def accept(self, cycle, tx_i, tx_q, tx_time, freq_at, shift_at, streams):
        base = self.last_accept if self.seen else self.reset_end
        count = cycle - base

        # A sample in the cycle that would clear keeps the run open
        new_run = (not self.run_open) or tx_time != (self.previous_time + 1) % 65536
        first = not self.seen
        gap = (count // 7) % 2 ** 32
        streams["s"].append((cycle + SAMPLE_LATENCY, tx_i, tx_q, tx_time, new_run, gap, first))

        # Extended time and phase
        if first:
            self.extended = tx_time
        else:
            d = (tx_time - self.previous_time) % 65536
            w = count // 7
            elapsed = w + ((d - w + 32768) % 65536) - 32768
            self.extended = (self.extended + elapsed) % 2 ** 32
        phase = (freq_at(cycle + 2) * self.extended) % 2 ** 32
        r_i, r_q = cordic(signed(tx_i, 12), signed(tx_q, 12), phase)
        streams["r"].append((cycle + ROTATED_LATENCY, r_i, r_q, tx_time, new_run))

        # Terms
        shifts = shift_at(cycle + EXPANDED_LATENCY - 1)
        terms = expand(r_i, r_q, shifts, self.terms)
        streams["e"].append((cycle + EXPANDED_LATENCY, terms, tx_time, new_run))

        # Decimation on odd times
        if new_run:
            self.run_samples = [[] for _ in range(self.terms)]
            self.decimator_new_run = True
        for t in range(self.terms):
            self.run_samples[t].append(terms[t])
        if tx_time & 1:
            outputs = []
            for t in range(self.terms):
                history = self.run_samples[t]
                parts = []
                clamped = False
                for part in range(2):
                    v = 0
                    for k, h in enumerate(COEFFICIENTS):
                        if k < len(history):
                            v += h * history[-1 - k][part]
                    scaled = (v + (1 << (SCALE_BITS - 1))) >> SCALE_BITS
                    value = saturate(scaled, 19)
                    clamped |= value != scaled
                    parts.append(value)
                flagged = any(sample[2] for sample in history[-2:])
                outputs.append((parts[0], parts[1], clamped or flagged))
            streams["d"].append((cycle + DECIMATED_LATENCY, outputs, tx_time >> 1,
                                 self.decimator_new_run))
            self.decimator_new_run = False

        self.seen = True
        self.run_open = True
        self.previous_time = tx_time
        self.last_accept = cycle

    def idle(self, cycle, streams):
        if self.run_open and cycle - self.last_accept == SILENCE_CYCLES:
            streams["silence"].append((cycle + 1,))
            self.run_open = False


def simulate(events, end, terms):
    """Run the events (cycle, kind, values) cycle by cycle at the port."""
    streams = {"s": [], "r": [], "e": [], "d": [], "silence": []}
    front = FrontEnd(terms)
    front.reset_end = 0
    by_cycle = {}
    for event in events:
        by_cycle.setdefault(event[0], []).append(event)

    freq_changes = [(0, 0)]
    shift_changes = [(0, [13, 13, 13])]
    for cycle, kind, *values in sorted(events, key=lambda e: e[0]):
        if kind == KIND_FREQ:
            freq_changes.append((cycle, values[0]))
        elif kind == KIND_SHIFT:
            shift_changes.append((cycle, values[0]))

    def value_at(changes, cycle):
        current = changes[0][1]
        for start, value in changes:
            if start <= cycle:
                current = value
        return current

    sweep = False
    reset_left = 0
    pending = None
    for cycle in range(end):
        registered = pending
        pending = None
        for event in by_cycle.get(cycle, []):
            if event[1] == KIND_SWEEP:
                sweep = bool(event[2])
            elif event[1] == KIND_RESET:
                reset_left = event[2]
        if reset_left > 0:
            reset_left -= 1
            front.reset()
            front.reset_end = cycle + 1
            continue
        for event in by_cycle.get(cycle, []):
            if event[1] == KIND_SAMPLE:
                pending = event[2:]
        if registered is not None and not sweep:
            front.accept(cycle, *registered, lambda c: value_at(freq_changes, c),
                         lambda c: value_at(shift_changes, c), streams)
        else:
            front.idle(cycle, streams)
    return streams


def word(cycle, payload):
    return "%08x%056x" % (cycle & 0xFFFFFFFF, payload)


def write_case(folder, events, end, terms):
    folder.mkdir(parents=True, exist_ok=True)
    streams = simulate(events, end, terms)

    lines = []
    for cycle, kind, *values in sorted(events, key=lambda e: e[0]):
        if kind == KIND_SAMPLE:
            tx_i, tx_q, tx_time = values
            payload = tx_i | tx_q << 12 | tx_time << 24
        elif kind == KIND_SHIFT:
            payload = sum(s << (5 * t) for t, s in enumerate(values[0]))
        else:
            payload = values[0]
        lines.append(word(cycle, kind << 216 | payload))
    lines.append(word(end, KIND_END << 216))
    (folder / "stim.hex").write_text("\n".join(lines) + "\n")

    def finish(name, rows):
        (folder / name).write_text("\n".join(rows + ["f" * 64]) + "\n")

    finish("s.hex", [word(c, i | q << 12 | t << 24 | n << 40 | g << 41 | f << 73)
                     for c, i, q, t, n, g, f in streams["s"]])
    finish("r.hex", [word(c, (i & 0xFFFF) | (q & 0xFFFF) << 16 | t << 32 | n << 48)
                     for c, i, q, t, n in streams["r"]])

    def term_bits(terms_list):
        bits = 0
        for t, (i, q, sat) in enumerate(terms_list):
            bits |= ((i & 0x7FFFF) | (q & 0x7FFFF) << 19 | sat << 38) << (39 * t)
        return bits

    finish("e.hex", [word(c, term_bits(x) | t << 117 | n << 133)
                     for c, x, t, n in streams["e"]])
    finish("d.hex", [word(c, term_bits(x) | m << 117 | n << 132)
                     for c, x, m, n in streams["d"]])
    finish("silence.hex", [word(c[0], 0) for c in streams["silence"]])
    counts = {name: len(rows) for name, rows in streams.items()}
    return counts


def random_sample(generator):
    return generator.randrange(4096), generator.randrange(4096)


def full_scale_sample(generator):
    # Samples near the corners drive the terms into saturation
    pick = generator.choice([0x7FF, 0x800, 0x7F0, 0x810])
    return pick, generator.choice([0x7FF, 0x800])


def case_random(generator):
    events = [(0, KIND_FREQ, generator.randrange(2 ** 32)),
              (0, KIND_SHIFT, [13, 13, 13])]
    cycle = 50
    time = generator.randrange(65536)
    for _ in range(600):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7
    return events, cycle + 100


def case_gaps(generator):
    events = [(0, KIND_FREQ, generator.randrange(2 ** 32)),
              (0, KIND_SHIFT, [generator.randrange(8, 16) for _ in range(3)])]
    cycle = 40
    time = generator.randrange(65536)
    for _ in range(700):
        roll = generator.random()
        if roll < 0.05:
            time = generator.randrange(65536)
        elif roll < 0.08:
            time = (time + generator.randrange(2, 5)) % 65536
        else:
            time = (time + 1) % 65536
        sample = full_scale_sample(generator) if generator.random() < 0.1 else random_sample(generator)
        events.append((cycle, KIND_SAMPLE, *sample, time))
        cycle += generator.choice([7, 7, 7, 8, 9, 13, 20, 61])
    # Low shifts saturate the third- and fifth-order terms
    events.append((cycle + 200, KIND_SHIFT, [9, 4, 2]))
    cycle += 400
    for _ in range(200):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7
    return events, cycle + 100


def case_wrap(generator):
    events = [(0, KIND_FREQ, generator.randrange(2 ** 32)),
              (0, KIND_SHIFT, [13, 13, 13])]
    cycle = 30
    time = 65536 - 150
    for _ in range(300):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7
    # Drop samples while the sweep is active, then a second lap of the timestamp
    events.append((cycle + 3, KIND_SWEEP, 1))
    for _ in range(10):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7
    events.append((cycle + 3, KIND_SWEEP, 0))
    cycle += 50
    time = (time + 65536 - 40) % 65536
    for _ in range(200):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7
    return events, cycle + 100


def case_silence(generator):
    events = [(0, KIND_FREQ, generator.randrange(2 ** 32)),
              (0, KIND_SHIFT, [12, 13, 14])]
    cycle = 20
    time = generator.randrange(65536)
    for _ in range(100):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7
    last = cycle - 7

    # A sample one cycle before the clear keeps the run open
    cycle = last + SILENCE_CYCLES - 1
    events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
    time = (time + 1) % 65536
    last = cycle

    # A silence of more than 2^16 ticks, so that the timestamp has wrapped in it
    silence = 520011
    cycle = last + silence
    time = (time + silence // 7) % 65536
    for _ in range(60):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7

    # A sample in the cycle that would clear prevents the clear
    last = cycle - 7
    cycle = last + SILENCE_CYCLES
    events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
    time = (time + 1) % 65536
    for _ in range(40):
        cycle += 7
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536

    # A second clear, then a core reset and samples again
    cycle += SILENCE_CYCLES + 200
    events.append((cycle, KIND_RESET, 5))
    cycle += 60
    time = generator.randrange(65536)
    for _ in range(60):
        events.append((cycle, KIND_SAMPLE, *random_sample(generator), time))
        time = (time + 1) % 65536
        cycle += 7
    return events, cycle + 100


CASES = {"random": case_random, "gaps": case_gaps, "wrap": case_wrap,
         "silence": case_silence}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--terms", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for name, make in CASES.items():
        generator = random.Random("%s-%d" % (name, arguments.seed))
        events, end = make(generator)
        counts = write_case(arguments.folder / name, events, end, arguments.terms)
        print("case %s: %d cycles, %s" % (name, end, ", ".join(
            "%d %s" % (n, k) for k, n in counts.items())))


if __name__ == "__main__":
    main()
