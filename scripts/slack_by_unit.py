#!/usr/bin/env python3
"""Failing setup endpoints by unit"""

import collections
import re
import sys


def unit_of(endpoint):
    # Keep the instance path, at most two levels deep, without the register name
    name = endpoint.split("/")[0]
    parts = name.split(".")[:-1]
    if not parts:
        return "(ports)" if "/" not in endpoint else "(top)"
    return ".".join(parts[:2])


def main():
    report = sys.argv[1]
    row = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)")
    worst = {}
    total = collections.Counter()
    count = collections.Counter()
    group = ""
    for line in open(report):
        if line.startswith("max_delay/setup group"):
            group = line.split()[-1]
        match = row.match(line)
        if not match:
            continue
        key = (group, unit_of(match.group(1)))
        slack = float(match.group(4))
        count[key] += 1
        total[key] += slack
        worst[key] = min(worst.get(key, 0.0), slack)

    # Print the units, worst first
    print(f"{'clock':6} {'unit':44} {'ends':>6} {'worst ps':>9} {'total ps':>10}")
    for key in sorted(worst, key=lambda key: worst[key]):
        print(f"{key[0]:6} {key[1]:44} {count[key]:6d} {worst[key]:9.1f} {total[key]:10.1f}")
    print(f"{sum(count.values())} failing endpoints in {len(worst)} units")


if __name__ == "__main__":
    main()
