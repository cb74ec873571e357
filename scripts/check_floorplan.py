#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys

ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
HISTORY_MASTER = "fakeram7_2048x39"
SPECTRUM_MASTER = "fakeram7_256x256"
COUPLING_MASTER = "fakeram_256x128"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_release_macros(path):
    """Macro origins and orientations by master, in the order of their instance names."""
    text = open(path).read()
    block = re.search(r"^set release_macros \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        return {}
    macros = {}
    for line in block.group(1).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            macros[words[0]] = [tuple(entry.split()) for entry in re.findall(r"\{([^{}]+)\}", words[1])]
    return macros


def read_lef_sizes(paths):
    """Size of every LEF macro and the side of the die-facing edge its signal pins lie on."""
    sizes = {}
    pin_sides = {}
    for path in paths:
        macro = None
        pin = None
        pin_xs = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin_xs = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "RECT" and pin:
                pin_xs.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if pin_xs and macro in sizes:
                    middle = sum(pin_xs) / len(pin_xs)
                    pin_sides[macro] = "west" if middle < sizes[macro][0] / 2 else "east"
                macro = None
    return sizes, pin_sides


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        location = None
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
        components[words[1].replace("\\", "")] = (words[2], location)
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
        }
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, int(count_y), int(step_y) / units))
    blockages = re.findall(r"-\s+PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text.split("BLOCKAGES", 1)[1] if "\nBLOCKAGES" in text else "", re.S)
    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        words = statement.split()
        name = words[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", statement))
    return {"units": units, "die": die, "components": components, "pins": pins, "rows": rows,
            "blockages": blockages, "nets": nets, "routed_layers": routed_layers}


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, location) in layout["components"].items():
        if not master.startswith(("fakeram", "fakeregfile")):
            continue
        width, height = sizes[master]
        x, y, orientation = location
        boxes[name] = (master, orientation, (x, y, x + width, y + height))
    return boxes


def placed_area(layout, sizes, include):
    total = 0.0
    for master, location in layout["components"].values():
        if master in sizes and include(master):
            total += sizes[master][0] * sizes[master][1]
    return total


def trace_chains(layout):
    """Follow each chain from scan_in[i] through SI pins and buffers to scan_out[i]."""
    pin_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    loads = layout["nets"]
    chains = []
    for index in range(64):
        port = f"scan_in[{index}]"
        net = pin_net.get(("PIN", port))
        if net is None:
            break
        length = 0
        reached = False
        seen = set()
        while net and net not in seen:
            # Search through buffers for the next scan input or the scan output
            frontier = [net]
            step = None
            while frontier and step is None:
                current = frontier.pop(0)
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    master = layout["components"].get(instance, ("", None))[0]
                    if instance == "PIN" and pin.startswith("scan_out"):
                        reached = True
                    elif pin == "SI" and master.startswith("SDF"):
                        step = pin_net.get((instance, "QN"))
                        length += 1
                        break
                    elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                        following = pin_net.get((instance, "Y"))
                        if following and following not in seen:
                            frontier.append(following)
            net = step
        chains.append((length, reached))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("--start-def", help="floorplan DEF for the starting utilization (default: 2_floorplan.def beside the placed DEF)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, pin_sides = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))))
    layout = read_def(arguments.placed_def)
    start_def = arguments.start_def or os.path.join(os.path.dirname(arguments.placed_def), "2_floorplan.def")
    check = Checker()
    print(f"check: {arguments.placed_def}")

    # Core and die: release 1.0's outline, as the settings fix it
    margin = float(settings["core_margin"])
    die = layout["die"]
    row_ys = sorted({y for _, y, _, _, _ in layout["rows"]})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = (die[0] + margin, row_ys[0], die[2] - margin, row_ys[-1] + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    want_core = [float(value) for value in settings["core_box"].split()]
    want_die = [float(value) for value in settings["die_box"].split()]
    check.report("core", all(abs(a - b) < 1e-3 for a, b in zip(core, want_core)),
                 f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {core_width:.3f} x {core_height:.3f} um "
                 f"(release 1.0: {settings['core_box']}), height / width {core_height / core_width:.4f}")

    # Die outline: 1.2 times as tall as wide within 0.1%, around the core
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    die_aspect = float(settings["die_aspect"])
    die_ratio = die_height / die_width
    south, north = core[1] - die[1], die[3] - core[3]
    check.report("die", all(abs(a - b) < 1e-3 for a, b in zip(die, want_die))
                 and abs(die_ratio - die_aspect) <= 0.001 * die_aspect and min(south, north) >= margin,
                 f"die {die_width:.3f} x {die_height:.3f} um (release 1.0: {settings['die_box']}), height / width {die_ratio:.5f} "
                 f"(target {die_aspect} within 0.1%), margins {south:.3f} um south and {north:.3f} um north")

    # Starting utilization: cells, taps and macros over the core
    target = float(settings["core_utilization"])
    if os.path.exists(start_def):
        start = read_def(start_def)
        start_area = placed_area(start, sizes, lambda master: True)
        utilization = start_area / core_area
        check.report("starting utilization", abs(utilization - target) <= 0.005,
                     f"{100 * utilization:.2f}% of {core_area:.0f} um2 (target {100 * target:.0f}% within 0.5 points)")
    else:
        check.report("starting utilization", False, f"{start_def} is missing")
    placed = placed_area(layout, sizes, lambda master: True) / core_area
    print(f"note  utilization after placement {100 * placed:.2f}%")

    # Macros: orientation, core, overlap
    boxes = macro_boxes(layout, sizes)
    bad_orientation = [f"{name} {orientation}" for name, (_, orientation, _) in boxes.items() if orientation not in ALLOWED_ORIENTATIONS]
    check.report("macro orientations", not bad_orientation and len(boxes) == 13,
                 f"{len(boxes)} macros, all in R0, MX, MY or R180" if not bad_orientation else "turned: " + ", ".join(bad_orientation))
    outside = [name for name, (_, _, box) in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    check.report("macros inside the core", not outside, "all inside" if not outside else ", ".join(outside))
    release = read_release_macros(arguments.settings)
    moved = []
    for master, origins in release.items():
        names = sorted((name for name in boxes if boxes[name][0] == master),
                       key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
        if len(names) != len(origins):
            moved.append(f"{len(names)} macros of {master}, release 1.0 has {len(origins)}")
            continue
        for name, (want_x, want_y, want_orientation) in zip(names, origins):
            _, orientation, box = boxes[name]
            if abs(box[0] - float(want_x)) > 1e-3 or abs(box[1] - float(want_y)) > 1e-3 or ALLOWED_ORIENTATIONS.get(orientation, orientation) != want_orientation:
                moved.append(f"{name} at {box[0]:.3f} {box[1]:.3f} {ALLOWED_ORIENTATIONS.get(orientation, orientation)}")
    check.report("macro origins", release and not moved,
                 f"all {sum(len(origins) for origins in release.values())} at release 1.0's origin and orientation" if release and not moved
                 else ("no release_macros in the settings" if not release else ", ".join(moved)))
    names = sorted(boxes)
    overlaps = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a][2], boxes[b][2])]
    check.report("macro overlap", not overlaps, "none" if not overlaps else ", ".join(overlaps))

    # History column and slice orientations
    def by_master(master):
        return sorted((name for name in boxes if boxes[name][0] == master), key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
    histories = by_master(HISTORY_MASTER)
    expected = ["MY", "R0", "MY"]
    found = [ALLOWED_ORIENTATIONS.get(boxes[name][1], boxes[name][1]) for name in histories]
    check.report("history orientations", found == expected, f"H0, H1, H2 are {', '.join(found)} (expected MY, R0, MY)")
    slices = [(ALLOWED_ORIENTATIONS.get(boxes[s][1], boxes[s][1]), ALLOWED_ORIENTATIONS.get(boxes[c][1], boxes[c][1]))
              for s, c in zip(by_master(SPECTRUM_MASTER), by_master(COUPLING_MASTER))]
    check.report("slice orientations", slices == [("MY", "R0")] * 3,
                 ", ".join(f"S{index} {s} C{index} {c}" for index, (s, c) in enumerate(slices)) + " (expected MY and R0)")

    # Pins of every macro face an open channel at least as wide as the history channel
    channel = float(settings["history_channel"]) - 0.5
    blocked = []
    for name, (master, orientation, box) in boxes.items():
        side = pin_sides.get(master, "west")
        if orientation in ("FN", "S"):
            side = "east" if side == "west" else "west"
        front = (box[0] - channel, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + channel, box[3])
        if front[0] < core[0] - 1e-3 or front[2] > core[2] + 1e-3:
            blocked.append(f"{name} faces the core edge")
        for other, (_, _, other_box) in boxes.items():
            if other != name and overlap(front, other_box):
                blocked.append(f"{name} faces {other}")
    check.report("macro pins face a channel", not blocked, f"every pin edge has {channel + 0.5:.0f} um free" if not blocked else ", ".join(blocked))

    # Keep-outs: no row inside a halo, and placement blockages present
    halo = float(settings["macro_halo"])
    intruding = set()
    for x, y, width, count_y, step_y in layout["rows"]:
        row = (x, y, x + width, y + 0.27)
        for name, (_, _, box) in boxes.items():
            if overlap(row, (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)):
                intruding.add(name)
    check.report("macro halos", not intruding, f"no row within {halo} um of a macro" if not intruding else "rows near " + ", ".join(sorted(intruding)))
    check.report("placement blockages", len(layout["blockages"]) > 0, f"{len(layout['blockages'])} in the narrow gaps")

    # Pin sides
    sides = {"rx_": "west", "out_": "east", "tx_": "north"}
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = next((side for prefix, side in sides.items() if name.startswith(prefix)), "south")
        x, y = pin["at"] if pin["at"] else (None, None)
        edges = {"west": x is not None and abs(x - die[0]) < 1.0, "east": x is not None and abs(x - die[2]) < 1.0,
                 "south": y is not None and abs(y - die[1]) < 1.0, "north": y is not None and abs(y - die[3]) < 1.0}
        if not edges[want]:
            wrong.append(f"{name} not on the {want} edge")
    signal_pins = sum(1 for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    check.report("pin sides", not wrong, f"{signal_pins} pins on their edges" if not wrong else ", ".join(wrong[:10]))

    # Scan chains, when stitched
    chains = trace_chains(layout)
    lengths = [length for length, _ in chains]
    if not lengths or max(lengths) == 0:
        print("note  scan chains not stitched yet")
    else:
        ends = all(reached for _, reached in chains)
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.report("scan chains", len(chains) == int(settings["scan_chain_count"]) and ends and spread <= 0.10,
                     f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%, "
                     f"{'all reach scan_out' if ends else 'some do not reach scan_out'}")

    # Signal layers
    used = {pin["layer"] for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    used |= layout["routed_layers"]
    outside_layers = sorted(used - SIGNAL_LAYERS)
    check.report("signal layers", not outside_layers, f"{', '.join(sorted(used))} within M1 to M7" if not outside_layers else "on " + ", ".join(outside_layers))

    print(f"check: {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
