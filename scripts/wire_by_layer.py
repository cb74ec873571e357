#!/usr/bin/env python3
"""Signal wire length and via count by layer, before and after a change"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)")


def measure(path):
    """Return the DEF units and, per layer, the wire length in DEF units and the via count."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    wires = {}
    vias = {}
    for entry in section.group(1).split(";"):
        for statement in re.split(r"(?=\b(?:ROUTED|NEW)\b)", entry):
            fields = statement.split()
            if len(fields) < 2 or fields[0] not in ("ROUTED", "NEW"):
                continue
            layer = fields[1]
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
            points = POINT.findall(statement)
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    wires[layer] = wires.get(layer, 0) + abs(nx - x) + abs(ny - y)
                x, y = nx, ny
            tail = statement.split(")")[-1].split()
            if tail and not tail[0].startswith(("RECT", "+")) and re.match(r"^[A-Za-z]", tail[0]):
                vias[tail[0]] = vias.get(tail[0], 0) + 1
    return units, wires, vias


def main():
    parser = argparse.ArgumentParser(description="Compare the signal wires of two layouts by layer")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    args = parser.parse_args()
    print(f"wires: reading {args.start} and {args.final}")
    try:
        units, before_wires, before_vias = measure(args.start)
        _, after_wires, after_vias = measure(args.final)
    except (OSError, ValueError, AttributeError) as error:
        print(f"wires: FAIL {error}")
        return 2
    print(f"{'layer':10} {'before um':>12} {'after um':>12} {'added um':>10}")
    for layer in sorted(set(before_wires) | set(after_wires)):
        before = before_wires.get(layer, 0) / units
        after = after_wires.get(layer, 0) / units
        print(f"{layer:10} {before:12.1f} {after:12.1f} {after - before:10.1f}")
    print(f"{'via':22} {'before':>8} {'after':>8} {'added':>8}")
    for via in sorted(set(before_vias) | set(after_vias)):
        before = before_vias.get(via, 0)
        after = after_vias.get(via, 0)
        if before != after:
            print(f"{via:22} {before:8d} {after:8d} {after - before:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
