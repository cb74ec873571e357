#!/usr/bin/env python3
# Half-band decimator design

import argparse
import itertools
import pathlib

import numpy as np

LENGTH = 19
SCALE_BITS = 10
MAX_TERMS = 3
SAMPLE_RATE_MHZ = 160.0
PASSBAND_MHZ = 30.0
STOPBAND_TARGET_DB = -44.0
CANDIDATES = 5
GRID = 2000

# Carry-save rows that a symmetric pair of taps costs, by terms in the coefficient
PAIR_ROWS = {0: 0, 1: 2, 2: 4, 3: 5}


def signed_digits(value):
    """Canonical signed-digit form as a list of (sign, power), highest first."""
    digits = []
    power = 0
    while value != 0:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, power))
            value -= digit
        value >>= 1
        power += 1
    return digits[::-1]


def term_count(value):
    return len(signed_digits(value))


def format_digits(value):
    if value == 0:
        return "0"
    text = ""
    for sign, power in signed_digits(value):
        text += (" - " if sign < 0 else " + ") + "2^%d" % power
    return text[3:] if text.startswith(" + ") else "-" + text[3:]


def zero_phase(side, omega):
    """H(w) = 1/2 + 2 * sum of side[m] cos((2m + 1) w), side in units of 1."""
    offsets = np.arange(1, 2 * len(side), 2)
    return 0.5 + 2.0 * np.cos(np.outer(omega, offsets)) @ side


def stopband_grid():
    stop_edge = np.pi * (1.0 - 2.0 * PASSBAND_MHZ / SAMPLE_RATE_MHZ)
    return np.linspace(stop_edge, np.pi, GRID)


def minimax_side(count, iterations=400):
    # Lawson's iteration turns the weighted least-squares fit into a minimax fit.
    omega = stopband_grid()
    basis = 2.0 * np.cos(np.outer(omega, np.arange(1, 2 * count, 2)))
    target = -0.5 * np.ones(len(omega))
    weight = np.ones(len(omega)) / len(omega)
    for _ in range(iterations):
        root = np.sqrt(weight)
        side = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ side - target)
        weight = weight * error
        weight /= weight.sum()
    return side


def pair_rows(values):
    return sum(PAIR_ROWS[term_count(v)] for v in values)


def quantize(side):
    # Take the cheapest combination of nearby signed-power-of-two values that meets the target
    scale = 2 ** SCALE_BITS
    omega = stopband_grid()
    choices = []
    for value in side * scale:
        reach = max(12, int(abs(value) / 4))
        low = int(np.floor(value)) - reach
        high = int(np.ceil(value)) + reach
        nearby = [v for v in range(low, high + 1) if term_count(v) <= MAX_TERMS]
        nearby.sort(key=lambda v: abs(v - value))
        choices.append(nearby[:CANDIDATES])
    target = 10 ** (STOPBAND_TARGET_DB / 20)
    best = None
    for combination in itertools.product(*choices):
        peak = np.max(np.abs(zero_phase(np.array(combination) / scale, omega)))
        cost = pair_rows(combination) if peak <= target else 1000
        if best is None or (cost, peak) < (best[0], best[1]):
            best = (cost, peak, combination)
    return list(best[2])


def response_at(coefficients, omega):
    taps = np.array(coefficients, dtype=float) / 2 ** SCALE_BITS
    center = (len(taps) - 1) / 2
    offsets = np.arange(len(taps)) - center
    return np.cos(np.outer(omega, offsets)) @ taps


def full_response(coefficients, points=4096):
    omega = np.linspace(0.0, np.pi, points)
    return omega, response_at(coefficients, omega)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", type=pathlib.Path,
                        help="write the coefficient module to this path")
    arguments = parser.parse_args()

    # Fit the continuous half-band filter
    count = (LENGTH + 1) // 4
    side = minimax_side(count)
    continuous = np.max(np.abs(zero_phase(side, stopband_grid())))
    print("continuous stopband peak %.2f dB" % (20 * np.log10(continuous)))

    # Quantize to signed powers of two
    side_integers = quantize(side)
    center = (LENGTH - 1) // 2
    coefficients = [0] * LENGTH
    coefficients[center] = 2 ** (SCALE_BITS - 1)
    for m, value in enumerate(side_integers):
        coefficients[center - 2 * m - 1] = value
        coefficients[center + 2 * m + 1] = value

    # Measure the response
    omega, response = full_response(coefficients)
    frequency = omega / np.pi * SAMPLE_RATE_MHZ / 2
    passband = frequency <= PASSBAND_MHZ
    stopband = frequency >= SAMPLE_RATE_MHZ / 2 - PASSBAND_MHZ
    ripple = np.max(np.abs(response[passband] - 1.0))
    peak = np.max(np.abs(response[stopband]))
    terms = sum(term_count(v) for v in coefficients)
    rows = pair_rows(side_integers) + 2

    print("length %d, F = %d, at most %d terms per coefficient, %d terms in all"
          % (LENGTH, SCALE_BITS, MAX_TERMS, terms))
    print("%d carry-save rows per part, centre and rounding included" % rows)
    print("passband 0 to %.1f MHz, ripple %.5f (%.3f dB)"
          % (PASSBAND_MHZ, ripple, 20 * np.log10(1 + ripple)))
    print("stopband %.1f to %.1f MHz, peak %.2f dB"
          % (SAMPLE_RATE_MHZ / 2 - PASSBAND_MHZ, SAMPLE_RATE_MHZ / 2,
             20 * np.log10(peak)))
    # Evaluate single frequencies exactly, because the grid has no point at 40 MHz
    gain = response_at(coefficients, np.array([0.0, np.pi / 2]))
    print("gain at 0 Hz %.5f, at 40 MHz %.5f" % tuple(gain))
    print()
    for k, value in enumerate(coefficients):
        if value != 0:
            print("h[%2d] = %5d = %s" % (k, value, format_digits(value)))
    print()
    listed_mhz = np.arange(0, 81, 4)
    listed = response_at(coefficients, listed_mhz / (SAMPLE_RATE_MHZ / 2) * np.pi)
    for mhz, value in zip(listed_mhz, listed):
        level = 20 * np.log10(max(abs(value), 1e-12))
        print("%3d MHz %8.2f dB" % (mhz, level))

    # Write the generated module
    if arguments.write:
        lines = ["# Generated by model/design_halfband.py, do not edit",
                 "",
                 "SCALE_BITS = %d" % SCALE_BITS,
                 "",
                 "COEFFICIENTS = ["]
        for k in range(0, LENGTH, 8):
            row = ", ".join("%d" % v for v in coefficients[k:k + 8])
            lines.append("    " + row + ",")
        lines.append("]")
        arguments.write.write_text("\n".join(lines) + "\n")
        print("wrote %s" % arguments.write)


if __name__ == "__main__":
    main()
