#!/usr/bin/env python3
# Cells of a layout by the step that added them

import argparse
import re
import sys

# Instance name prefixes that the repair and tree steps give their cells
KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_length|wire)\d+$")),
    ("clock buffers", re.compile(r"^(clkbuf_|sram_clock_buffer_)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
]
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a DEF by the step that added them")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        sys.exit(f"census: FAIL cannot read {arguments.def_file}: {error}")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"census: FAIL {arguments.def_file} has no COMPONENTS section")
    counts = {name: 0 for name, _ in KINDS}
    counts["other cells"] = 0
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        if SKIPPED.match(master) or master.startswith("fake"):
            continue
        for kind, pattern in KINDS:
            if pattern.match(name):
                counts[kind] += 1
                break
        else:
            counts["other cells"] += 1
    total = sum(counts.values())
    print(f"census: {arguments.def_file}")
    for kind, count in counts.items():
        print(f"census: {kind:15s} {count:7d}")
    print(f"census: {'all cells':15s} {total:7d} (taps, fill, decaps and macros aside)")


if __name__ == "__main__":
    main()
