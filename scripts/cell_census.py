#!/usr/bin/env python3
# Cells of a layout by the step that added them

import argparse
import os
import re
import sys

# Instance name prefixes that the repair and tree steps give their cells
KINDS = [
    ("hold buffers", re.compile(r"^hold(\d+|_pad_\d+)$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_length|wire)\d+$")),
    ("clock buffers", re.compile(r"^(clkbuf_|sram_clock_buffer_)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
]
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Short kinds for the cells that a stage adds
STAGE_KINDS = [
    ("tree", re.compile(r"^(clkbuf_|sram_clock_buffer_)")),
    ("hold", re.compile(r"^hold(\d+|_pad_\d+)$")),
    ("repair", re.compile(r"^(rebuffer|split|load_slew|max_length|wire)\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("spare", re.compile(r"^spare_")),
]

# Threshold voltage from the master suffix
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(LEF_FOLDER, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]


def fail(message):
    sys.exit(f"census: FAIL {message}")


def read_components(path):
    components = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    break
            else:
                fail(f"{path} has no COMPONENTS section")
            text = []
            for line in handle:
                if line.startswith("END COMPONENTS"):
                    break
                text.append(line)
            else:
                fail(f"{path} ends inside its COMPONENTS section")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for statement in "".join(text).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        fail(f"{path} has an empty COMPONENTS section")
    return components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read LEF {path}: {error}")
        found = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
        if not found:
            fail(f"LEF {path} holds no MACRO")
        for master, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[master] = float(size.group(1)) * float(size.group(2))
    return sizes


def is_counted(master):
    return not (SKIPPED.match(master) or master.startswith("fake"))


def stage_kind(name):
    for kind, pattern in STAGE_KINDS:
        if pattern.match(name):
            return kind
    return "other"


def print_kinds(path, components):
    counts = {name: 0 for name, _ in KINDS}
    counts["other cells"] = 0
    for name, master in components:
        if not is_counted(master):
            continue
        for kind, pattern in KINDS:
            if pattern.match(name):
                counts[kind] += 1
                break
        else:
            counts["other cells"] += 1
    total = sum(counts.values())
    print(f"census: {path}")
    for kind, count in counts.items():
        print(f"census: {kind:15s} {count:7d}")
    print(f"census: {'all cells':15s} {total:7d} (taps, fill, decaps and macros aside)")


def print_origins(cells, stages, final_label, total_area):
    print()
    print("Cells by origin (first stage DEF that holds the instance name)")
    print(f"{'origin':34s} {'kind':7s} {'cells':>7s} {'area um2':>10s} {'area %':>7s}")
    order = [label for label, _ in stages] + [final_label]
    table = {}
    for name, master, area in cells:
        origin = final_label
        for label, names in stages:
            if name in names:
                origin = label
                break
        key = (origin, stage_kind(name))
        count, summed = table.get(key, (0, 0.0))
        table[key] = (count + 1, summed + area)
    kind_order = [kind for kind, _ in STAGE_KINDS] + ["other"]
    for origin in order:
        origin_count = 0
        origin_area = 0.0
        for kind in kind_order:
            if (origin, kind) not in table:
                continue
            count, area = table[(origin, kind)]
            origin_count += count
            origin_area += area
            print(f"{origin:34s} {kind:7s} {count:7d} {area:10.2f} {100 * area / total_area:7.2f}")
        if origin_count == 0:
            print(f"{origin:34s} {'-':7s} {0:7d} {0.0:10.2f} {0.0:7.2f}")
        elif len([kind for kind in kind_order if (origin, kind) in table]) > 1:
            print(f"{origin:34s} {'all':7s} {origin_count:7d} {origin_area:10.2f} {100 * origin_area / total_area:7.2f}")
    print(f"{'all origins':34s} {'':7s} {len(cells):7d} {total_area:10.2f} {100.0:7.2f}")


def print_masters(cells, total_area, top):
    families = {}
    voltages = {}
    for _, master, area in cells:
        match = VT_SUFFIX.match(master)
        family, voltage = (match.group(1), VT_NAMES[match.group(2)]) if match else (master, "other")
        count, summed = families.get(family, (0, 0.0))
        families[family] = (count + 1, summed + area)
        count, summed = voltages.get(voltage, (0, 0.0))
        voltages[voltage] = (count + 1, summed + area)

    print()
    print(f"Master families, top {top} by area of {len(families)}")
    print(f"{'family':24s} {'cells':>7s} {'area um2':>10s} {'area %':>7s}")
    ranked = sorted(families.items(), key=lambda item: -item[1][1])
    for family, (count, area) in ranked[:top]:
        print(f"{family:24s} {count:7d} {area:10.2f} {100 * area / total_area:7.2f}")
    rest_count = sum(count for _, (count, _) in ranked[top:])
    rest_area = sum(area for _, (_, area) in ranked[top:])
    print(f"{'other families':24s} {rest_count:7d} {rest_area:10.2f} {100 * rest_area / total_area:7.2f}")

    print()
    print("Threshold voltage")
    print(f"{'vt':6s} {'cells':>7s} {'cells %':>8s} {'area um2':>10s} {'area %':>7s}")
    for voltage in ("RVT", "LVT", "SLVT", "other"):
        if voltage not in voltages:
            continue
        count, area = voltages[voltage]
        print(f"{voltage:6s} {count:7d} {100 * count / len(cells):8.2f} {area:10.2f} {100 * area / total_area:7.2f}")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a DEF by the step that added them")
    parser.add_argument("def_file")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="earlier stage DEF, oldest first; a cell's origin is the first one that holds its name")
    parser.add_argument("--final-label", default="final", help="origin of cells that no stage DEF holds")
    parser.add_argument("--masters", action="store_true", help="report area by master family and threshold voltage")
    parser.add_argument("--top", type=int, default=25, help="master families listed")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for the sizes (default: the ASAP7 R, L and SL LEFs)")
    arguments = parser.parse_args()

    components = read_components(arguments.def_file)
    print_kinds(arguments.def_file, components)
    if not arguments.stage and not arguments.masters:
        return

    # Size the counted cells
    sizes = read_sizes(arguments.lef or DEFAULT_LEFS)
    cells = []
    unsized = set()
    for name, master in components:
        if not is_counted(master):
            continue
        if master not in sizes:
            unsized.add(master)
            continue
        cells.append((name, master, sizes[master]))
    if unsized:
        fail(f"no LEF size for {len(unsized)} masters: {' '.join(sorted(unsized)[:10])}")
    total_area = sum(area for _, _, area in cells)
    print()
    print(f"Final layout {arguments.def_file}")
    print(f"Counted cells {len(cells)}, cell area {total_area:.2f} um2 (taps, fill, decaps and fake* macros aside)")

    # Read the names of each stage, oldest first
    stages = []
    for entry in arguments.stage:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            fail(f"--stage wants LABEL=DEF, got {entry}")
        names = {name for name, _ in read_components(path)}
        print(f"Stage {label:32s} {len(names):7d} instances  {path}", flush=True)
        stages.append((label, names))

    if stages:
        print_origins(cells, stages, arguments.final_label, total_area)
    if arguments.masters or stages:
        print_masters(cells, total_area, arguments.top)


if __name__ == "__main__":
    main()
