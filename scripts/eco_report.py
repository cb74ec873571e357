#!/usr/bin/env python3
"""ECO report of a layout against its start"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
FILL_PREFIXES = ("FILLER", "DECAP")

# Output pins of the ASAP7 standard cells
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}


def read_clock_drivers(text, path):
    """Return the cells that drive a clock net of the DEF."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    drivers = set()
    clock_nets = 0
    unknown = []
    for entry in section.group(1).split(";"):
        if not re.search(r"\+\s+USE\s+CLOCK\b", entry):
            continue
        clock_nets += 1
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        cells = {inst for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS}
        if len(cells) == 1:
            drivers |= cells
        elif cells or not any(inst == "PIN" for inst, _ in pins):
            unknown.append(name)

    # A clock net whose driver cannot be told would hide a moved clock cell
    if clock_nets == 0:
        raise ValueError(f"{path} has no clock nets")
    if unknown:
        raise ValueError(f"{path} has {len(unknown)} clock nets without a single driver, such as {unknown[0]}")
    return drivers


def read_cells(path):
    """Return the DEF's units, a dict of instance name to (master, x, y) and the clock drivers."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not fields:
            continue
        name, master = fields.groups()
        if master.startswith(FILL_PREFIXES):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
        cells[name] = (master, x, y)
    return int(units.group(1)), cells, read_clock_drivers(text, path)


def read_figures(path):
    """Return the figures of one timing run as a dict of floats."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = float(parts[1])
    for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "slew_pins_over", "slew_clock_over", "slew_clock_worst_ps"):
        if key not in figures:
            raise ValueError(f"{path} has no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's layout with its start")
    parser.add_argument("--title", default="Revision B (ECO on revision A)", help="heading of the report")
    parser.add_argument("--start-def", required=True, help="layout before the ECO")
    parser.add_argument("--final-def", required=True, help="layout after the ECO")
    parser.add_argument("--before", required=True, help="folder of the timing figures before the ECO")
    parser.add_argument("--after", required=True, help="folder of the timing figures after the ECO")
    parser.add_argument("--patch-log", help="log of a functional patch, whose cells are counted against its expected count")
    parser.add_argument("--cells-out", help="file that lists every touched instance")
    parser.add_argument("--max-share", type=float, default=3.0, help="touched instances, percent")
    parser.add_argument("--max-move", type=float, default=2.0, help="largest move, um")
    parser.add_argument("--clock-limit", type=float, default=60.0, help="clock transition limit of the revision, ps")
    args = parser.parse_args()

    print(f"eco report: {args.title}")

    # Read the count of cells that the patch added, and the count it expected
    patch = None
    if args.patch_log:
        try:
            text = Path(args.patch_log).read_text()
        except OSError as error:
            print(f"eco report: FAIL {error}")
            return 2
        found = re.search(r"^eco: the patch added (\d+) cells, (\d+) of them flops, expected (\d+)$", text, re.M)
        if not found:
            print(f"eco report: FAIL {args.patch_log} has no count of the patch's cells")
            return 2
        patch = tuple(int(value) for value in found.groups())

    # Read the timing before and after
    print("eco report: reading the timing figures")
    try:
        timing = {}
        for revision, folder in (("before", args.before), ("after", args.after)):
            for mode in MODES:
                for corner, _ in CORNERS:
                    timing[revision, mode, corner] = read_figures(Path(folder) / f"{mode}_{corner}.txt")
    except (OSError, ValueError) as error:
        print(f"eco report: FAIL {error}")
        return 2

    # Read the cells of both layouts
    print(f"eco report: reading {args.start_def} and {args.final_def}")
    try:
        start_units, start, start_clock = read_cells(args.start_def)
        final_units, final, final_clock = read_cells(args.final_def)
    except (OSError, ValueError) as error:
        print(f"eco report: FAIL {error}")
        return 2
    if start_units != final_units:
        print(f"eco report: FAIL the layouts use {start_units} and {final_units} units per micron")
        return 2

    # Sort the instances into added, removed, resized and moved
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = []
    moved = []
    largest_move = 0.0
    largest_name = "none"
    for name in sorted(set(start) & set(final)):
        master, x, y = start[name]
        new_master, new_x, new_y = final[name]
        if master != new_master:
            resized.append(name)
        if (x, y) != (new_x, new_y):
            if None in (x, y, new_x, new_y):
                distance = float("inf")
            else:
                distance = (abs(new_x - x) + abs(new_y - y)) / start_units
            moved.append((name, distance))
            if distance > largest_move:
                largest_move = distance
                largest_name = name
    touched = set(added) | set(removed) | set(resized) | {name for name, _ in moved}
    share = 100.0 * len(touched) / len(start)

    # Find the clock buffers and clock gates that left their origin
    clock_cells = (start_clock | final_clock) & set(start) & set(final)
    clock_moved = [(name, distance) for name, distance in moved if name in clock_cells]

    # Print the timing table
    failures = []
    print()
    print(f"{'Mode':6} {'Corner':6} {'Setup WNS ps':>22} {'Setup TNS ps':>24} {'Hold WNS ps':>20} {'Hold TNS ps':>20}")
    for mode in MODES:
        for corner, label in CORNERS:
            before = timing["before", mode, corner]
            after = timing["after", mode, corner]
            cells = []
            for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
                cells.append(f"{before[key]:9.1f} -> {after[key]:9.1f}")
            print(f"{mode:6} {label:6} {cells[0]:>22} {cells[1]:>24} {cells[2]:>20} {cells[3]:>20}")
            if after["setup_wns_ps"] < 0:
                failures.append(f"setup misses by {-after['setup_wns_ps']:.1f} ps in {mode} at {label}")
            if after["hold_wns_ps"] < 0:
                failures.append(f"hold misses by {-after['hold_wns_ps']:.1f} ps in {mode} at {label}")
            if after["slew_pins_over"] > 0:
                failures.append(f"{after['slew_pins_over']:.0f} pins over a transition limit in {mode} at {label}")
            if after["slew_clock_worst_ps"] > args.clock_limit:
                failures.append(f"a clock pin has {after['slew_clock_worst_ps']:.1f} ps in {mode} at {label}, over {args.clock_limit:g} ps")
    print()
    print(f"{'Mode':6} {'Corner':6} {'Pins over a limit':>22} {'Clock pins over 60 ps':>24} {'Worst clock pin ps':>22}")
    for mode in MODES:
        for corner, label in CORNERS:
            before = timing["before", mode, corner]
            after = timing["after", mode, corner]
            data = f"{before['slew_pins_over']:.0f} -> {after['slew_pins_over']:.0f}"
            clock = f"{before['slew_clock_over']:.0f} -> {after['slew_clock_over']:.0f}"
            worst = f"{before['slew_clock_worst_ps']:.1f} -> {after['slew_clock_worst_ps']:.1f}"
            print(f"{mode:6} {label:6} {data:>22} {clock:>24} {worst:>22}")

    # Print the instances touched
    print()
    print(f"figure eco_cells_start {len(start)}")
    print(f"figure eco_cells_added {len(added)}")
    print(f"figure eco_cells_removed {len(removed)}")
    print(f"figure eco_cells_resized {len(resized)}")
    print(f"figure eco_cells_moved {len(moved)}")
    print(f"figure eco_cells_touched {len(touched)} ({share:.2f}% of all, at most {args.max_share:g}%)")
    print(f"figure eco_largest_move_um {largest_move:.3f} at {largest_name} (at most {args.max_move:g})")
    print(f"figure eco_clock_cells_moved {len(clock_moved)} of {len(clock_cells)}")
    for name, distance in moved:
        if name in clock_cells:
            print(f"eco report: clock cell {name} ({final[name][0]}) moved {distance:.3f} um")
        elif distance > args.max_move:
            print(f"eco report: {name} ({final[name][0]}) moved {distance:.3f} um")
    if patch:
        added_cells, added_flops, expected = patch
        print(f"figure eco_patch_cells {added_cells} ({added_flops} flops, expected {expected})")
        print(f"figure eco_repair_cells {len(added) - added_cells}")
        if added_cells != expected:
            failures.append(f"the patch added {added_cells} cells, expected {expected}")
    if share > args.max_share:
        failures.append(f"{share:.2f}% of the instances are touched")
    if largest_move > args.max_move:
        failures.append(f"{largest_name} moved {largest_move:.3f} um")
    if clock_moved:
        failures.append(f"{len(clock_moved)} of {len(clock_cells)} clock cells left their origin, such as {clock_moved[0][0]} by {clock_moved[0][1]:.3f} um")
    if removed:
        failures.append(f"{len(removed)} instances removed, such as {removed[0]}")

    # Write the list of touched instances
    if args.cells_out:
        lines = [f"added {name} {final[name][0]}" for name in added]
        lines += [f"removed {name} {start[name][0]}" for name in removed]
        lines += [f"resized {name} {start[name][0]} {final[name][0]}" for name in resized]
        lines += [f"moved {name} {distance:.3f}" for name, distance in moved]
        Path(args.cells_out).write_text("\n".join(lines) + "\n")
        print(f"eco report: wrote {args.cells_out}")

    for failure in failures:
        print(f"eco report: FAIL {failure}")
    if failures:
        return 1
    print("eco report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
