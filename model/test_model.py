# Reference model self-test

import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reggiano_model as model
from reggiano_model import Event

CORDIC_GAIN = float(np.prod([np.sqrt(1 + 2.0 ** (-2 * i)) for i in range(14)]))
SHIFTS = (12, 7, 2)
TERMS = 3
SETTLED = 2200


def signed_bins():
    k = np.arange(1024)
    return np.where(k >= 512, k - 1024, k)


# Floating-point reference
class Physics:
    """Exact rotation, expansion and filtering on true air time."""

    def __init__(self, sample_i, sample_q, air_time, freq, shifts=SHIFTS):
        turns = (freq * air_time.astype(object)) % (1 << 32)
        turns = np.array([float(v) for v in turns]) / 2 ** 32
        rotated = (sample_i + 1j * sample_q) * 16 * CORDIC_GAIN / 4 * np.exp(2j * np.pi * turns)
        power = np.abs(rotated) ** 2
        magnitude = power / 2 ** 15
        factors = [2.0 ** 16, magnitude, magnitude ** 2 / 2 ** 16]
        coefficients, scale = np.asarray(model.COEFFICIENTS), model.SCALE_BITS
        self.filtered = []
        for t in range(TERMS):
            term = rotated * factors[t] / 2.0 ** shifts[t]
            self.filtered.append(np.convolve(term, coefficients.astype(float))[:len(term)] / 2 ** scale)
        self.first_time = None

    def spectrum(self, first_sample, phase):
        """Spectrum of 1,024 outputs from sample position first_sample + phase, one in two."""
        start = first_sample + phase
        window = np.array([f[start:start + 2048:2] for f in self.filtered]) / 8
        return np.fft.fft(window, axis=1) / 1024


def transmit_events(rng, first_cycle, first_time, count, rms=520.0):
    blocks = (count + 255) // 256
    spectrum = np.zeros((blocks, 256), dtype=complex)
    bins = np.r_[1:91, 166:256]
    spectrum[:, bins] = rng.choice([-1, 1], (blocks, len(bins))) + 1j * rng.choice([-1, 1], (blocks, len(bins)))
    signal = np.fft.ifft(spectrum, axis=1).ravel()[:count]
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    limit = 2.6 * rms
    signal = np.where(np.abs(signal) > limit, signal * limit / np.maximum(np.abs(signal), 1e-9), signal)
    sample_i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    sample_q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    events = [Event(first_cycle + 7 * n, model.KIND_TRANSMIT,
                    {"i": int(sample_i[n]), "q": int(sample_q[n]), "time": (first_time + n) % 65536})
              for n in range(count)]
    return events, sample_i, sample_q


def register_events(cycle, freq, lms_shift=(2, 2, 1)):
    events = []
    for address, data in ((model.ADDRESS_OFFSET_FREQ, freq),
                          (model.ADDRESS_TERM_SHIFT, sum(s << 5 * t for t, s in enumerate(SHIFTS))),
                          (model.ADDRESS_LMS_SHIFT, sum(s << 5 * t for t, s in enumerate(lms_shift))),
                          (model.ADDRESS_CONTROL, 3)):
        events.append(Event(cycle, model.KIND_AXI_WRITE, {"address": address, "data": data, "strobes": 15}))
        cycle += 128
    return events


def true_coupling():
    ks = signed_bins()
    scale = (11000, 2500, 1500)
    return np.array([scale[t] * (1 + 0.2 * np.cos(2 * np.pi * ks * 0.8 / 1024 + t))
                     * np.exp(-2j * np.pi * ks * (3.0 + t) / 1024 + 1j * (0.7 + t)) for t in range(TERMS)])


def burst_events(rng, cycle, tag, spectrum, coupling, indices, noise=1.0):
    leakage = np.sum(coupling * spectrum, axis=0) / 16384
    events = []
    for n, k in enumerate(indices):
        value = leakage[k] + noise * (rng.standard_normal() + 1j * rng.standard_normal()) / np.sqrt(2)
        events.append(Event(cycle + 4 * n, model.KIND_TONE,
                            {"i": int(np.clip(round(value.real), -32768, 32767)),
                             "q": int(np.clip(round(value.imag), -32768, 32767)),
                             "index": int(k), "tag": tag, "first": int(n == 0), "last": int(n == len(indices) - 1)}))
    return events


def residual_ratio(result, tag, indices=None):
    burst = [b for b in result.bursts if b.tag == tag][-1]
    assert burst.tones, f"burst {tag} was not cancelled"
    rows = [t for t in burst.tones if indices is None or t[0] in indices]
    received = np.array([[t[1], t[2]] for t in rows], dtype=float)
    residual = np.array([[t[3], t[4]] for t in rows], dtype=float)
    return 10 * np.log10(np.sum(received ** 2) / max(np.sum(residual ** 2), 1e-9))


# Unit checks
def check_units():
    print("unit: transform against a floating-point FFT")
    rng = np.random.default_rng(5)
    frame_i = rng.integers(-6000, 6000, (3, 1024))
    frame_q = rng.integers(-6000, 6000, (3, 1024))
    bins_i, bins_q = model.fft1024(frame_i, frame_q)
    reference = np.fft.fft(frame_i + 1j * frame_q, axis=1) / 1024
    error = np.abs(bins_i + 1j * bins_q - reference)
    assert error.max() < 6, error.max()
    assert np.abs(reference).mean() > 50

    print("unit: CORDIC against an exact rotation")
    sample_i = rng.integers(-2048, 2048, 2000)
    sample_q = rng.integers(-2048, 2048, 2000)
    phase = rng.integers(0, 1 << 32, 2000)
    rotated_i, rotated_q = model.cordic_rotate(sample_i, sample_q, phase)
    exact = (sample_i + 1j * sample_q) * 4 * CORDIC_GAIN * np.exp(2j * np.pi * phase / 2 ** 32)
    assert np.abs(rotated_i + 1j * rotated_q - exact).max() < 4

    print("unit: extended time across a wrap and a gap")
    assert model.extend_time(100, 65535, 0, 7) == 101
    gap = 16080 * 7 - 1120 * 7
    assert model.extend_time(5000, 1000, (1000 + 16080) % 65536, gap) == 5000 + 16080
    assert model.extend_time(0, 60000, 60000 + 40000 - 65536, 40000 * 7) == 40000

    print("unit: spans and presence")
    spans = model.HistorySpans()
    for m in range(100, 3000):
        spans.write(m & 0x7FFF, m == 100)
    assert spans.newest.start == 3000 - 1 - 2047 and spans.newest.end == 2999
    assert list(spans.present([951, 952, 2999, 3000])) == [False, True, True, False]
    spans.write(3200, True)
    assert spans.older.valid and spans.present([2999])[0] and not spans.present([3100])[0]
    spans.write(3201 + 2047, False)
    assert not spans.older.valid

    print("unit: packing")
    assert model.spectrum_location(1, 0x3FF) == (255, 7)
    assert model.coupling_location(261) == (5, 1)
    assert model.unpack_lane(model.pack_lane(-5, 7)) == (-5, 7)
    assert model.phase_generator(1023, 127) == (model.PHASE_COS[1023], model.PHASE_SIN[1023])
    assert model.phase_generator(1, 127) == (model.PHASE_COS[1], model.PHASE_SIN[1]) and model.PHASE_SIN[1] > 0


# Physics checks
def known_coupling_check():
    """A known coupling cancels a leakage computed in floating point."""
    rng = np.random.default_rng(11)
    freq = 0x0A3D70A4
    first_time = 30000
    tx, sample_i, sample_q = transmit_events(rng, SETTLED, first_time, 6000)
    physics = Physics(sample_i, sample_q, np.arange(6000) + first_time, freq)
    coupling = true_coupling()
    initial = [[(int(round(c.real)), int(round(c.imag))) for c in coupling[t]] for t in range(TERMS)]
    events = register_events(100, freq) + tx
    start = 30000
    newest = first_time + (start - SETTLED) // 7
    window_start = (newest - 2700) >> 1
    events.append(Event(start, model.KIND_SYMBOL, {"tag": 1, "time": window_start << 7, "listen": 0}))
    spectrum = physics.spectrum(2 * window_start + 1 - first_time, 0)
    events += burst_events(rng, start + 5200, 1, spectrum, coupling, rng.permutation(1024))
    events.sort(key=lambda e: e.cycle)
    result = model.ReggianoModel(TERMS).run(events, initial_coupling=initial)
    assert not result.hazards, result.hazards[:3]
    return residual_ratio(result, 1)


def learning_events(rng, freq, symbols, fraction_last, lead_change=0, gap=0):
    """Listen symbols at zero fraction, then one normal symbol with the given fraction."""
    first_time = 12000
    split = (symbols * 5600 + 24000) // 7 + 1500
    count = split + (4200 if gap else 0)
    tx, sample_i, sample_q = transmit_events(rng, SETTLED, first_time, count)
    air = np.arange(count) + first_time
    if gap:
        # Move the second packet past the gap, with a new lead
        tx = tx[:split]
        second, second_i, second_q = transmit_events(rng, 0, 0, 4200)
        second_time = first_time + split + gap
        second_cycle = tx[-1].cycle + 7 * (gap + 1) - lead_change * 7
        for n, event in enumerate(second):
            event.cycle = second_cycle + 7 * n
            event.fields["time"] = (second_time + n) % 65536
        tx += second
        sample_i = np.concatenate([sample_i[:split], second_i])
        sample_q = np.concatenate([sample_q[:split], second_q])
        air = np.concatenate([air[:split], second_time + np.arange(4200)])
    physics = Physics(sample_i, sample_q, air, freq)
    coupling = true_coupling()
    events = register_events(100, freq, (2, 2, 1)) + tx
    indices = np.r_[16:400, 624:1008]
    cycle_of = {e.fields["time"]: e.cycle for e in tx}
    position_of = {int(t) % 65536: n for n, t in enumerate(air)}
    tags = []

    def add_symbol(cycle, tag, listen, frac):
        newest = max(t for t, c in cycle_of.items() if c < cycle - 300 and c > cycle - 3000)
        window_start = (newest - 2700) >> 1
        events.append(Event(cycle, model.KIND_SYMBOL, {"tag": tag, "time": window_start << 7 | frac,
                                                        "listen": int(listen)}))
        base = position_of[(2 * window_start + 1) % 65536]
        spectrum = physics.spectrum(base, 0 if frac == 0 else 1)
        events.extend(burst_events(rng, cycle + 5000, tag, spectrum, coupling, rng.permutation(indices)))
        tags.append(tag)

    for n in range(symbols):
        add_symbol(26000 + 5600 * n, n % 16, True, 0)
    last = tx[-1].cycle - 600
    add_symbol(last - 5000 - 4 * len(indices) - 300, 15, False, fraction_last)
    events.append(Event(last + 200, model.KIND_END))
    events.sort(key=lambda e: e.cycle)
    return events, indices


def fraction_check(symbols=24):
    """Coupling learned at zero fraction cancels a half-sample start on negative bins."""
    rng = np.random.default_rng(12)
    events, indices = learning_events(rng, 0x0A3D70A4, symbols, 64)
    result = model.ReggianoModel(TERMS).run(events)
    assert not result.hazards, result.hazards[:3]
    negative = set(range(624, 1008))
    learned = residual_ratio(result, (symbols - 1) % 16)
    return learned, residual_ratio(result, 15, negative), residual_ratio(result, 15, set(range(16, 400)))


def offset_check(symbols=24):
    """Coupling learned in one packet cancels the next after 100.5 us and a new lead."""
    rng = np.random.default_rng(13)
    freq = round(2 ** 32 * 1e6 / 160e6)
    events, indices = learning_events(rng, freq, symbols, 0, lead_change=1120, gap=16080)
    result = model.ReggianoModel(TERMS).run(events)
    assert not result.hazards, result.hazards[:3]
    return residual_ratio(result, (symbols - 1) % 16), residual_ratio(result, 15)


def hazard_check():
    """The hazard check rejects a start whose window is still being written."""
    rng = np.random.default_rng(14)
    tx, _, _ = transmit_events(rng, SETTLED, 1000, 4000)
    start = 25000
    newest = 1000 + (start - SETTLED) // 7
    window_start = (newest - 2046) >> 1
    events = tx + [Event(start, model.KIND_SYMBOL, {"tag": 0, "time": window_start << 7, "listen": 0})]
    events.sort(key=lambda e: e.cycle)
    window = model.ReggianoModel(TERMS).run(events).hazards

    # End the window about 150 cycles before the start, so that a slower front end lands its last writes after it
    window_end = (newest - 22) >> 1
    events = tx + [Event(start, model.KIND_SYMBOL, {"tag": 0, "time": (window_end - 1023) << 7, "listen": 0})]
    events.sort(key=lambda e: e.cycle)
    finished = model.ReggianoModel(TERMS).run(events).hazards

    # Write a lane by AXI while its own tone updates it
    events = register_events(100, 0) + transmit_events(rng, SETTLED, 1000, 4000)[0]
    events.append(Event(start - 2000, model.KIND_SYMBOL, {"tag": 1, "time": (window_start - 150) << 7, "listen": 1}))
    events += burst_events(rng, start + 3200, 1, np.ones((TERMS, 1024)), true_coupling(), range(64))
    events.append(Event(start + 3200 + 4 * 20 - 138, model.KIND_AXI_WRITE,
                        {"address": model.ADDRESS_COUPLING_INDEX, "data": 20, "strobes": 15}))
    events.append(Event(start + 3200 + 4 * 20 - 10, model.KIND_AXI_WRITE,
                        {"address": model.ADDRESS_COUPLING_DATA, "data": 0x01000100, "strobes": 15}))
    events.sort(key=lambda e: e.cycle)
    lane = [h for h in model.ReggianoModel(TERMS).run(events).hazards if h.startswith("lane")]
    return window, finished, lane


def term_switch_check(off):
    """A run with TERM_OFF set against one in which the same terms start from zero coupling."""
    rng = np.random.default_rng(15)
    tx, _, _ = transmit_events(rng, SETTLED, 30000, 6000)
    coupling = true_coupling()
    initial = [[(int(round(c.real)), int(round(c.imag))) for c in coupling[t]] for t in range(TERMS)]
    zeroed = [[(0, 0)] * 1024 if off >> t & 1 else initial[t] for t in range(TERMS)]
    start = 30000
    newest = 30000 + (start - SETTLED) // 7
    window_start = (newest - 2700) >> 1
    events = register_events(100, 0x0A3D70A4) + tx
    events.append(Event(start, model.KIND_SYMBOL, {"tag": 1, "time": window_start << 7 | 33, "listen": 1}))
    events += burst_events(rng, start + 5200, 1, np.ones((TERMS, 1024)), coupling, rng.permutation(1024)[:300])
    plain = sorted(events, key=lambda e: e.cycle)
    events.append(Event(start + 1000, model.KIND_AXI_WRITE, {"address": model.ADDRESS_TERM_OFF, "data": off,
                                                             "strobes": 15}))
    events.sort(key=lambda e: e.cycle)
    switched = model.ReggianoModel(TERMS).run(events, initial_coupling=initial)
    reference = model.ReggianoModel(TERMS).run(plain, initial_coupling=zeroed)
    assert not switched.hazards and not reference.hazards

    # Compare tones, then the lanes of the terms that were off and on
    same = [(t.out_i, t.out_q, t.cancelled) for t in switched.tones] == \
           [(t.out_i, t.out_q, t.cancelled) for t in reference.tones]
    start_lanes = model.CouplingBanks(TERMS)
    for t in range(TERMS):
        for k in range(1024):
            start_lanes.write(t, k, *initial[t][k])
    held = all(np.array_equal(switched.coupling.lanes[t], start_lanes.lanes[t]) for t in range(TERMS) if off >> t & 1)
    adapted = all(np.array_equal(switched.coupling.lanes[t], reference.coupling.lanes[t])
                  and not np.array_equal(switched.coupling.lanes[t], start_lanes.lanes[t])
                  for t in range(TERMS) if not off >> t & 1)
    received = all(t[1:3] == t[3:5] for t in switched.bursts[-1].tones) and len(switched.bursts[-1].tones) == 300
    return same, held, adapted, received


def hold_check(hold, off=0):
    """A run with LMS_HOLD set, against one with TERM_OFF alone."""
    rng = np.random.default_rng(16)
    tx, _, _ = transmit_events(rng, SETTLED, 30000, 6000)
    coupling = true_coupling()
    initial = [[(int(round(c.real)), int(round(c.imag))) for c in coupling[t]] for t in range(TERMS)]
    start = 30000
    newest = 30000 + (start - SETTLED) // 7
    window_start = (newest - 2700) >> 1
    events = register_events(100, 0x0A3D70A4) + tx
    events.append(Event(start, model.KIND_SYMBOL, {"tag": 1, "time": window_start << 7 | 33, "listen": 1}))
    events += burst_events(rng, start + 5200, 1, np.ones((TERMS, 1024)), coupling, rng.permutation(1024)[:300])
    if off:
        events.append(Event(start + 1128, model.KIND_AXI_WRITE, {"address": model.ADDRESS_TERM_OFF, "data": off,
                                                                 "strobes": 15}))
    plain = sorted(events, key=lambda e: e.cycle)
    events.append(Event(start + 1000, model.KIND_AXI_WRITE, {"address": model.ADDRESS_LMS_HOLD, "data": hold,
                                                             "strobes": 15}))
    events.sort(key=lambda e: e.cycle)
    held_run = model.ReggianoModel(TERMS).run(events, initial_coupling=initial)
    reference = model.ReggianoModel(TERMS).run(plain, initial_coupling=initial)
    assert not held_run.hazards and not reference.hazards

    # Compare the lanes of held and free terms with their start, then the whole run with TERM_OFF alone
    start_lanes = model.CouplingBanks(TERMS)
    for t in range(TERMS):
        for k in range(1024):
            start_lanes.write(t, k, *initial[t][k])
    held = all(np.array_equal(held_run.coupling.lanes[t], start_lanes.lanes[t]) for t in range(TERMS) if hold >> t & 1)
    adapted = all(not np.array_equal(held_run.coupling.lanes[t], start_lanes.lanes[t])
                  for t in range(TERMS) if not hold >> t & 1)
    cancelled = all(t.cancelled for t in held_run.tones) and len(held_run.tones) == 300
    same = [(t.out_i, t.out_q) for t in held_run.tones] == [(t.out_i, t.out_q) for t in reference.tones] \
        and np.array_equal(held_run.coupling.lanes, reference.coupling.lanes)
    return held, adapted, cancelled, same


# Deliberate faults
def unsigned_phase(index, frac):
    theta = (index * frac) % (1 << 17)
    i = ((theta + 64) >> 7) % 1024
    return int(model.PHASE_COS[i]), int(model.PHASE_SIN[i])


def sample_count_time(previous_extended, previous_time, time, gap_cycles):
    return (previous_extended + 1) % (1 << 32)


def reversed_rotation(sample_i, sample_q, phase):
    return CORRECT["cordic_rotate"](sample_i, sample_q, (-np.asarray(phase)) % (1 << 32))


CORRECT = {name: getattr(model, name) for name in ("phase_generator", "extend_time", "cordic_rotate")}
FAULTS = {
    "unsigned-index": ("phase_generator", unsigned_phase),
    "sample-accumulator": ("extend_time", sample_count_time),
    "reversed-rotation": ("cordic_rotate", reversed_rotation),
}


def with_fault(name, check, *arguments):
    target, replacement = FAULTS[name]
    setattr(model, target, replacement)
    try:
        return check(*arguments)
    finally:
        setattr(model, target, CORRECT[target])


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against physics.")
    parser.add_argument("--quick", action="store_true", help="fewer learning symbols")
    arguments = parser.parse_args()
    symbols = 16 if arguments.quick else 24
    passed = 0
    failed = 0

    def verdict(name, condition, text):
        nonlocal passed, failed
        print(f"{'PASS' if condition else 'FAIL'} {name}: {text}")
        if condition:
            passed += 1
        else:
            failed += 1

    try:
        check_units()
        verdict("units", True, "transform, CORDIC, extended time, spans and packing")
    except AssertionError as error:
        verdict("units", False, f"assertion failed {error}")

    print("physics: known coupling, no LMS")
    ratio = known_coupling_check()
    verdict("known coupling", ratio > 30, f"residual {ratio:.1f} dB below the leakage")
    broken = with_fault("reversed-rotation", known_coupling_check)
    verdict("known coupling fails on a reversed rotation", broken < 10, f"{broken:.1f} dB")

    print("physics: learned at zero fraction, used at half a sample")
    learned, negative, positive = fraction_check(symbols)
    verdict("fraction on negative bins", negative > learned - 6 and negative > 12,
            f"learned {learned:.1f} dB, negative bins {negative:.1f} dB, positive bins {positive:.1f} dB")
    _, broken, positive = with_fault("unsigned-index", fraction_check, symbols)
    verdict("fraction fails with an unsigned index", broken < 3,
            f"negative bins {broken:.1f} dB, positive bins {positive:.1f} dB")

    print("physics: offset phase across a 100.5 us gap and a new lead")
    learned, after = offset_check(symbols)
    verdict("offset phase", after > learned - 6 and after > 12, f"learned {learned:.1f} dB, next packet {after:.1f} dB")
    _, broken = with_fault("sample-accumulator", offset_check, symbols)
    verdict("offset phase fails with a per-sample accumulator", broken < 3, f"next packet {broken:.1f} dB")

    print("hazards: a start on a window still being written or just finished, a lane written during its update")
    window, finished, lane = hazard_check()
    verdict("window hazard", len(window) > 0, window[0] if window else "none reported")
    verdict("window finished just before the start", len(finished) > 0, finished[0] if finished else "none reported")
    verdict("lane hazard", len(lane) > 0, lane[0] if lane else "none reported")

    print("switch: one term off, every term off, and a model that ignores TERM_OFF")
    same, held, adapted, _ = term_switch_check(2)
    verdict("term 1 off", same and held and adapted,
            f"tones as with zero coupling {same}, lanes held {held}, other terms adapt alike {adapted}")
    same, held, _, received = term_switch_check(7)
    verdict("every term off", same and held and received, f"tones leave as received {received}, lanes held {held}")
    switch = model.ReggianoModel.term_off_to_tones
    model.ReggianoModel.term_off_to_tones = lambda self, number: None
    try:
        same, held, _, _ = term_switch_check(2)
    finally:
        model.ReggianoModel.term_off_to_tones = switch
    verdict("term switch fails when the tone path ignores it", not same and not held,
            f"tones as with zero coupling {same}, lanes held {held}")

    print("hold: one term held, held and off, and a model that ignores LMS_HOLD")
    held, adapted, cancelled, _ = hold_check(2)
    verdict("term 1 held", held and adapted and cancelled,
            f"lanes held {held}, other terms adapt {adapted}, every tone cancelled {cancelled}")
    held, adapted, _, same = hold_check(2, off=2)
    verdict("term 1 held and off", held and adapted and same, f"as with TERM_OFF alone {same}")
    hold_at = model.ReggianoModel.hold_at
    model.ReggianoModel.hold_at = lambda self, cycle: 0
    try:
        held, _, _, _ = hold_check(2)
    finally:
        model.ReggianoModel.hold_at = hold_at
    verdict("hold fails when the steps ignore it", not held, f"lanes held {held}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
