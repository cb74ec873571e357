#!/usr/bin/env python3
"""Cell counts by unit"""

import collections
import re
import sys


def main():
    netlist, report = sys.argv[1], sys.argv[2]
    cell_pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    counts = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for line in open(netlist):
        match = cell_pattern.match(line)
        if not match:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        unit = re.sub(r"\[\d+\]$", "[*]", unit)
        counts[unit] += 1
        if master.startswith(("DFF", "SDF")):
            kinds[unit]["flops"] += 1
        elif master.startswith("ICG"):
            kinds[unit]["clock gates"] += 1
        elif master.endswith("_SL"):
            kinds[unit]["slvt"] += 1

    # Write the table, largest unit first
    total = sum(counts.values())
    slvt = sum(kind["slvt"] for kind in kinds.values())
    with open(report, "w") as out:
        out.write(f"{'unit':32} {'cells':>8} {'flops':>8} {'gates':>6} {'slvt':>7}\n")
        for unit, count in counts.most_common():
            kind = kinds[unit]
            out.write(f"{unit:32} {count:8d} {kind['flops']:8d} {kind['clock gates']:6d} {kind['slvt']:7d}\n")
        out.write(f"{'total':32} {total:8d} {sum(k['flops'] for k in kinds.values()):8d} "
                  f"{sum(k['clock gates'] for k in kinds.values()):6d} {slvt:7d}\n")
        out.write(f"SLVT share {100.0 * slvt / total:.1f}% of cells\n")
    print(f"cells: {total} in {len(counts)} units, SLVT {100.0 * slvt / total:.1f}%, see {report}")


if __name__ == "__main__":
    main()
