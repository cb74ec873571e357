#!/usr/bin/env python3
# Timing gap between two stages

import argparse
import statistics
import sys


def read_slack(paths):
    slack = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"gap: FAIL cannot read {path}: {error}")
        if not lines:
            sys.exit(f"gap: FAIL {path} is empty")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 4 or words[0] not in ("setup", "hold") or words[1] not in ("slow", "fast"):
                sys.exit(f"gap: FAIL {path} line {number} is not 'check corner endpoint slack': {line}")
            try:
                slack[(words[0], words[1], words[2])] = float(words[3])
            except ValueError:
                sys.exit(f"gap: FAIL {path} line {number} has no slack: {line}")
    return slack


def main():
    parser = argparse.ArgumentParser(description="Compare endpoint slack of an estimate with the routed timing")
    parser.add_argument("estimate", help="slack file of the estimate, such as 6_global_route_slack.txt")
    parser.add_argument("routed", nargs="+", help="slack files of the routed timing, one a corner")
    parser.add_argument("--near", type=float, default=40.0, help="judge endpoints whose routed slack is under this (ps)")
    arguments = parser.parse_args()

    estimate = read_slack([arguments.estimate])
    routed = read_slack(arguments.routed)
    print(f"gap: estimate {arguments.estimate}, routed {', '.join(arguments.routed)}")
    print(f"gap: endpoints with routed slack under {arguments.near:.0f} ps; a positive gap means the estimate was optimistic")
    found = 0
    for check, corner in (("setup", "slow"), ("hold", "slow"), ("hold", "fast")):
        pairs = [(estimate[key] - routed[key], key[2], estimate[key], routed[key]) for key in routed
                 if key[0] == check and key[1] == corner and key in estimate and routed[key] < arguments.near]
        if not pairs:
            print(f"gap: {check} {corner}: no endpoint in both files")
            continue
        found += 1
        gaps = sorted(pair[0] for pair in pairs)
        worst = max(pairs)
        tail = gaps[int(0.99 * (len(gaps) - 1))]
        sram = [pair[0] for pair in pairs if "u_macro/" in pair[1]]
        print(f"gap: {check} {corner}: {len(pairs)} endpoints, median {statistics.median(gaps):+.1f} ps, "
              f"99th percentile {tail:+.1f} ps, largest {worst[0]:+.1f} ps at {worst[1]} "
              f"(estimate {worst[2]:.1f}, routed {worst[3]:.1f})")
        if sram:
            print(f"gap: {check} {corner}: {len(sram)} SRAM pins, median {statistics.median(sram):+.1f} ps, largest {max(sram):+.1f} ps")
    if found == 0:
        sys.exit("gap: FAIL no endpoint was found in both files")


if __name__ == "__main__":
    main()
