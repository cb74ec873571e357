#!/usr/bin/env python3
"""Nets whose connections or wires differ between two layouts"""

import argparse
import re
import sys
from pathlib import Path


def read_nets(path):
    """Return a dict of net name to its DEF entry with the spacing made even."""
    text = Path(path).read_text()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        nets[fields[1]] = " ".join(fields[2:])
    if not nets:
        raise ValueError(f"{path} lists no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the nets that a change connected or routed again")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--out", required=True, help="file for the net names, one a line")
    args = parser.parse_args()

    print(f"nets: reading {args.start} and {args.final}")
    try:
        before = read_nets(args.start)
        after = read_nets(args.final)
    except (OSError, ValueError) as error:
        print(f"nets: FAIL {error}")
        return 2

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    differing = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    names = sorted(set(added) | set(removed) | set(differing))
    Path(args.out).write_text("".join(f"{name}\n" for name in names))
    print(f"nets: {len(added)} added, {len(removed)} removed, {len(differing)} with other pins or wires; {len(names)} listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
