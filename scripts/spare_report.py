#!/usr/bin/env python3
# Spare cell survey and coverage

import argparse
import bisect
import glob
import os
import re
import sys
import time

# Recognize masters by name prefix
SKIPPED = ("FILLER", "DECAP")
TAP = "TAPCELL"
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
TIE_PREFIXES = ("TIELO", "TIEHI")

# Find the regions from these macros and register names
HISTORY_MASTER = "fakeram7_2048x39"
SPECTRUM_MASTER = "fakeram7_256x256"
COUPLING_MASTER = "fakeram_256x128"
FFT_PREFIXES = ("u_fft.",)
FRONT_PREFIXES = ("u_transmit_input.", "u_offset_oscillator.", "u_term_expander.", "g_history", "u_symbol_scheduler.")
AXI_GATE = "axi_clock_gate"

# Expect this content in every spare group, the flop aside in some
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
FLOP_TIED_PINS = ("CLK", "D", "SI", "SE")
GROUP_CONTENT = {
    FLOP_MASTER: 1,
    "INVx1_ASAP7_75t_R": 1,
    "NAND2x1_ASAP7_75t_R": 2,
    "NOR2x1_ASAP7_75t_R": 2,
    "AND2x2_ASAP7_75t_R": 1,
    "AO22x1_ASAP7_75t_R": 1,
    "XOR2xp5_ASAP7_75t_R": 1,
    "BUFx4_ASAP7_75t_R": 1,
    "HB1xp67_ASAP7_75t_R": 1,
    "TIELOx1_ASAP7_75t_R": 1,
    "TIEHIx1_ASAP7_75t_R": 1,
}

# Parse DEF statements
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
SECTIONS = ("COMPONENTS", "PINS", "NETS")


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def is_skipped(master):
    return master.startswith(SKIPPED)


def is_macro(master):
    return master.startswith("fake")


class Report:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def table(self, headers, rows):
        cells = [[str(value) for value in row] for row in [headers] + rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
        for index, row in enumerate(cells):
            parts = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
            self.say("  ".join(parts).rstrip())
            if index == 0:
                self.say("  ".join("-" * width for width in widths))
        self.say()

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


class Master:
    __slots__ = ("name", "width", "height", "directions")

    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.directions = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]


def lef_paths():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    paths = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    macros = sorted(glob.glob(os.path.join(platform, "**", "fake*.lef"), recursive=True))
    if not macros:
        raise ReadError(f"no macro LEF under {platform}")
    return paths + macros


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        master = None
        pin = None
        skip_to = None
        site = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue

                # Skip property definitions, whose lines also begin with MACRO
                if skip_to:
                    if words[0] == "END" and words[1:2] == [skip_to]:
                        skip_to = None
                    continue

                # Read the site sizes
                if site:
                    if words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and words[1:2] == [site]:
                        site = None
                    continue

                # Enter a cell, a site or the property definitions
                if master is None:
                    if words[0] == "MACRO":
                        master = masters.setdefault(words[1], Master(words[1]))
                    elif words[0] == "SITE":
                        site = words[1]
                    elif words[0] == "PROPERTYDEFINITIONS":
                        skip_to = "PROPERTYDEFINITIONS"
                    continue

                # Read the size and the pin directions of a cell
                if words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master.directions[pin] = words[1].rstrip(";")
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    for master in masters.values():
        if master.width is None:
            raise ReadError(f"LEF macro {master.name} has no SIZE")
    return masters, sites


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "width", "height", "centre_x", "centre_y")


class Row:
    __slots__ = ("name", "site", "x", "y", "count", "step", "height")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.by_name = {}
        self.port_directions = {}
        self.net_pins = {}
        self.net_ports = {}
        self.pin_net = {}


def read_def(path, masters, sites, with_nets):
    layout = Layout(path)
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ReadError(error.strerror)
    counts = {}
    found = set()
    section = None
    statement = []
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if not text or text.startswith("#"):
                    continue
                words = text.split()
                if words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] == "ROW":
                    layout.rows.append(read_row(text, number, sites, layout.units))
                elif re.match(r"^[A-Z]+$", words[0]) and (words[1:2] and words[1].isdigit() or words[0] == "PROPERTYDEFINITIONS"):
                    section = words[0]
                    found.add(section)
                    if words[1:2] and words[1].isdigit():
                        counts[section] = int(words[1])
                    statement = []
                continue

            # Close the current section
            if text == f"END {section}":
                if statement:
                    raise ReadError(f"line {number}: {section} ends inside a statement")
                section = None
                continue
            if section not in SECTIONS or (section == "NETS" and not with_nets):
                continue

            # Gather one statement up to its semicolon
            if not statement and not text.startswith("-"):
                if not text:
                    continue
                raise ReadError(f"line {number}: cannot parse '{text[:60]}' in {section}")
            if section == "NETS" and statement and statement[-1] is None:
                if text.endswith(";"):
                    statement = []
                continue
            if section == "NETS":
                plus = re.search(r"(^|\s)\+\s", text)
                if plus or text.endswith(";"):
                    end = plus.start() if plus else len(text) - 1
                    statement.append(text[:end])
                    read_net(layout, " ".join(statement), number)
                    statement = [] if text.endswith(";") else [None]
                else:
                    statement.append(text)
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(layout, whole, number, masters)
            else:
                read_port(layout, whole, number)

    # Check that every section was read whole
    if not ended:
        raise ReadError("no END DESIGN, the file is cut short")
    if section is not None:
        raise ReadError(f"section {section} has no END")
    for name, value in (("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise ReadError(f"no {name}")
    if not layout.rows:
        raise ReadError("no ROW")
    for name in SECTIONS:
        if name not in found:
            raise ReadError(f"no {name} section")
    if len(layout.components) != counts["COMPONENTS"]:
        raise ReadError(f"COMPONENTS declares {counts['COMPONENTS']} and holds {len(layout.components)}")
    if len(layout.port_directions) != counts["PINS"]:
        raise ReadError(f"PINS declares {counts['PINS']} and holds {len(layout.port_directions)}")
    if with_nets and len(layout.net_pins) != counts["NETS"]:
        raise ReadError(f"NETS declares {counts['NETS']} and holds {len(layout.net_pins)}")
    for instance, pin in layout.pin_net:
        if instance not in layout.by_name:
            raise ReadError(f"net {layout.pin_net[(instance, pin)]} connects {instance}, which is not a component")
    return layout


def read_row(text, number, sites, units):
    match = ROW.match(text)
    if not match or units is None:
        raise ReadError(f"line {number}: cannot parse row '{text[:60]}'")
    if int(match.group(7)) != 1:
        raise ReadError(f"line {number}: row {match.group(1)} is vertical")
    if match.group(2) not in sites:
        raise ReadError(f"line {number}: site {match.group(2)} is not in the LEF")
    row = Row()
    row.name = match.group(1)
    row.site = match.group(2)
    row.x = int(match.group(3))
    row.y = int(match.group(4))
    row.count = int(match.group(6))
    row.step = int(match.group(8))
    row.height = round(sites[row.site][1] * units)
    return row


def read_component(layout, text, number, masters):
    words = text.split()
    placement = PLACEMENT.search(text)
    if len(words) < 3 or words[0] != "-" or not placement:
        raise ReadError(f"line {number}: cannot parse component '{text[:80]}'")
    master = masters.get(words[2])
    if master is None:
        raise ReadError(f"line {number}: master {words[2]} is not in the LEF")
    component = Component()
    component.name = unescape(words[1])
    component.master = words[2]
    component.x = int(placement.group(2))
    component.y = int(placement.group(3))
    component.orient = placement.group(4)
    width = round(master.width * layout.units)
    height = round(master.height * layout.units)
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270"):
        width, height = height, width
    component.width = width
    component.height = height
    component.centre_x = component.x + width / 2
    component.centre_y = component.y + height / 2
    if component.name in layout.by_name:
        raise ReadError(f"line {number}: component {component.name} appears twice")
    layout.by_name[component.name] = component
    layout.components.append(component)


def read_port(layout, text, number):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"line {number}: cannot parse pin '{text[:80]}'")
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
    layout.port_directions[unescape(words[1])] = direction.group(1) if direction else "INOUT"


def read_net(layout, text, number):
    words = text.split(None, 2)
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"line {number}: cannot parse net '{text[:80]}'")
    name = unescape(words[1])
    rest = words[2] if len(words) > 2 else ""
    if CONNECTION.sub("", rest).strip():
        raise ReadError(f"line {number}: cannot parse the connections of net {name}")
    pins = []
    ports = []
    for instance, pin in CONNECTION.findall(rest):
        if instance == "PIN":
            ports.append(unescape(pin))
        else:
            instance = unescape(instance)
            pins.append((instance, pin))
            layout.pin_net[(instance, pin)] = name
    if name in layout.net_pins:
        raise ReadError(f"line {number}: net {name} appears twice")
    layout.net_pins[name] = pins
    if ports:
        layout.net_ports[name] = ports


class Regions:
    def __init__(self, layout, report):
        units = layout.units

        # Take the core as the bounding box of the rows
        core_x0 = min(row.x for row in layout.rows)
        core_y0 = min(row.y for row in layout.rows)
        core_x1 = max(row.x + row.count * row.step for row in layout.rows)
        core_y1 = max(row.y + row.height for row in layout.rows)

        # Find the macros of each kind
        def boxes(master_name):
            found = sorted((component.x, component.y, component.x + component.width, component.y + component.height)
                           for component in layout.components if component.master == master_name)
            if not found:
                raise ReadError(f"no macro {master_name}")
            return found

        history = boxes(HISTORY_MASTER)
        spectrum = boxes(SPECTRUM_MASTER)
        coupling = boxes(COUPLING_MASTER)
        slice_y0 = min(box[1] for box in spectrum + coupling)
        slice_y1 = max(box[3] for box in spectrum + coupling)
        history_y0 = min(box[1] for box in history)
        history_x1 = max(box[2] for box in history)

        # Pair each spectrum bank with the coupling bank to its east
        channels = []
        for term, bank in enumerate(spectrum):
            east = [box for box in coupling if box[0] >= bank[2]]
            if not east:
                raise ReadError(f"no coupling bank east of spectrum bank {term}")
            channels.append((bank[2], east[0][0]))

        # Split the north area between the front end and the FFT
        fft_xs = []
        front_xs = []
        for component in layout.components:
            if not is_register(component.master) or component.name.startswith("spare_"):
                continue
            if component.centre_y < history_y0 or component.centre_x < history_x1:
                continue
            if component.name.startswith(FFT_PREFIXES):
                fft_xs.append(component.centre_x)
            elif component.name.startswith(FRONT_PREFIXES):
                front_xs.append(component.centre_x)
        if not fft_xs or not front_xs:
            raise ReadError("the north area lacks registers of the FFT or of the front end")
        fft_x = sum(fft_xs) / len(fft_xs)
        front_x = sum(front_xs) / len(front_xs)
        split = round((fft_x + front_x) / 2)

        # Tile the core with the region boxes
        self.boxes = [("axi", core_x0, core_y0, core_x1, slice_y0)]
        for term, (x0, x1) in enumerate(channels):
            self.boxes.append((f"channel{term}", x0, slice_y0, x1, slice_y1))
        self.boxes.append(("tone", core_x0, slice_y1, core_x1, history_y0))
        self.boxes.append(("front", history_x1, history_y0, split, core_y1))
        self.boxes.append(("fft", split, history_y0, core_x1, core_y1))
        x = core_x0
        for x0, x1 in channels:
            if x0 > x:
                self.boxes.append(("rest", x, slice_y0, x0, slice_y1))
            x = x1
        if x < core_x1:
            self.boxes.append(("rest", x, slice_y0, core_x1, slice_y1))
        self.boxes.append(("rest", core_x0, history_y0, history_x1, core_y1))
        self.names = []
        for box in self.boxes:
            if box[0] not in self.names:
                self.names.append(box[0])

        report.say("Regions")
        report.say()
        report.table(["region", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)"],
                     [[name] + [f"{value / units:.3f}" for value in (x0, y0, x1, y1)] for name, x0, y0, x1, y1 in self.boxes])
        report.say(f"core {core_x0 / units:.3f} {core_y0 / units:.3f} to {core_x1 / units:.3f} {core_y1 / units:.3f} um, "
                   f"from the rows")
        report.say(f"front and fft split at x = {split / units:.3f} um, midway between the register centroids "
                   f"of the front end ({front_x / units:.3f} um, {len(front_xs)} registers) "
                   f"and the FFT ({fft_x / units:.3f} um, {len(fft_xs)} registers) in the north area")
        report.say()

    def find(self, x, y):
        for name, x0, y0, x1, y1 in self.boxes:
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        return "rest"

    def spans(self, y, x0, x1):
        """Regions along a horizontal line from x0 to x1, as (name, start, end)."""
        pieces = sorted((box[1], box[3], box[0]) for box in self.boxes if box[2] <= y < box[4])
        spans = []
        x = x0
        for start, end, name in pieces:
            start, end = max(start, x0), min(end, x1)
            if end <= start:
                continue
            if start > x:
                spans.append(("rest", x, start))
            spans.append((name, max(start, x), end))
            x = max(x, end)
        if x < x1:
            spans.append(("rest", x, x1))
        return spans


class Grid:
    """Bucket index of points for nearest-point and range queries."""

    def __init__(self, size):
        self.size = size
        self.buckets = {}
        self.extent = None

    def add(self, x, y, item):
        key = (int(x // self.size), int(y // self.size))
        self.buckets.setdefault(key, []).append((x, y, item))

    def bounds(self):
        keys = list(self.buckets)
        return (min(key[0] for key in keys), min(key[1] for key in keys),
                max(key[0] for key in keys), max(key[1] for key in keys))

    def nearest(self, x, y):
        if not self.buckets:
            return None, None
        if self.extent is None:
            self.extent = self.bounds()
        column, line = int(x // self.size), int(y // self.size)
        low_x, low_y, high_x, high_y = self.extent
        limit = max(abs(column - low_x), abs(column - high_x), abs(line - low_y), abs(line - high_y))
        best = None
        best_item = None
        for ring in range(limit + 1):
            # Stop once no bucket of this ring can hold a closer point
            if best is not None and best <= (ring - 1) * self.size:
                break
            for key in ring_keys(column, line, ring):
                for point_x, point_y, item in self.buckets.get(key, ()):
                    distance = abs(point_x - x) + abs(point_y - y)
                    if best is None or distance < best:
                        best, best_item = distance, item
        return best, best_item

    def within(self, x, y, reach):
        column, line = int(x // self.size), int(y // self.size)
        span = int(reach // self.size) + 1
        for key_x in range(column - span, column + span + 1):
            for key_y in range(line - span, line + span + 1):
                for point_x, point_y, item in self.buckets.get((key_x, key_y), ()):
                    if abs(point_x - x) + abs(point_y - y) <= reach:
                        yield item


def ring_keys(column, line, ring):
    if ring == 0:
        yield column, line
        return
    for key_x in range(column - ring, column + ring + 1):
        yield key_x, line - ring
        yield key_x, line + ring
    for key_y in range(line - ring + 1, line + ring):
        yield column - ring, key_y
        yield column + ring, key_y


def block_summary(layout, report):
    units = layout.units
    kept = [component for component in layout.components if not is_skipped(component.master)]
    cells = [component for component in kept if not is_macro(component.master)]
    taps = [component for component in cells if component.master.startswith(TAP)]
    area = sum(component.width * component.height for component in cells) / units / units
    tap_area = sum(component.width * component.height for component in taps) / units / units
    report.say("Block")
    report.say()
    report.table(["figure", "value"], [
        ["instances", len(layout.components)],
        ["instances without filler and decap", len(kept)],
        ["macros", sum(1 for component in kept if is_macro(component.master))],
        ["taps and end caps", len(taps)],
        ["standard-cell area, taps included (um2)", f"{area:.2f}"],
        ["tap area (um2)", f"{tap_area:.2f}"],
    ])
    return len(kept), area


def free_runs(layout):
    """Free site runs of every row, as (start, end) site indices."""
    heights = {}
    for row in layout.rows:
        heights.setdefault(row.y, row.height)
    row_ys = sorted(heights)
    tallest = max(heights.values())

    # Collect the x extents that cover each row height
    taken = {y: [] for y in row_ys}
    for component in layout.components:
        top = component.y + component.height
        index = bisect.bisect_right(row_ys, component.y - tallest)
        while index < len(row_ys) and row_ys[index] < top:
            row_y = row_ys[index]
            if row_y + heights[row_y] > component.y:
                taken[row_y].append((component.x, component.x + component.width))
            index += 1

    # Sweep each row for runs of sites that no component covers
    runs = []
    for row in layout.rows:
        row_x1 = row.x + row.count * row.step
        covered = []
        for x0, x1 in taken[row.y]:
            if x1 <= row.x or x0 >= row_x1:
                continue
            covered.append((max(0, (x0 - row.x) // row.step), min(row.count, -((row.x - x1) // row.step))))
        covered.sort()
        free = []
        site = 0
        for start, end in covered:
            if start > site:
                free.append((site, start))
            site = max(site, end)
        if site < row.count:
            free.append((site, row.count))
        runs.append(free)
    return runs


def survey(arguments, masters, sites, report):
    layout = load(arguments.definition[0], masters, sites, False, report)
    units = layout.units
    block_summary(layout, report)
    regions = Regions(layout, report)

    # Find the free gaps of every row
    report.say(f"spares: finding free gaps of at least {arguments.min_sites} sites")
    runs = free_runs(layout)
    segments = {name: {} for name in regions.names}
    for row, free in zip(layout.rows, runs):
        middle = row.y + row.height / 2
        for name, x0, x1 in regions.spans(middle, row.x, row.x + row.count * row.step):
            first = max(0, -int((row.x + row.step / 2 - x0) // row.step))
            last = min(row.count, -int((row.x + row.step / 2 - x1) // row.step))
            if last <= first:
                continue
            entry = segments[name].setdefault(row.name, {"row": row, "sites": 0, "free": 0, "gaps": 0, "gap_sites": 0,
                                                         "x0": x0, "x1": x1})
            entry["sites"] += last - first
            entry["x0"] = min(entry["x0"], x0)
            entry["x1"] = max(entry["x1"], x1)
            for start, end in free:
                start, end = max(start, first), min(end, last)
                if end <= start:
                    continue
                entry["free"] += end - start
                if end - start >= arguments.min_sites:
                    entry["gaps"] += 1
                    entry["gap_sites"] += end - start

    # Sum the placed cell area of each region
    placed = {name: 0.0 for name in regions.names}
    for component in layout.components:
        if is_skipped(component.master) or is_macro(component.master):
            continue
        placed[regions.find(component.centre_x, component.centre_y)] += component.width * component.height / units / units

    # Tabulate the regions
    rows = []
    histogram = []
    for name in regions.names:
        entries = list(segments[name].values())
        sites_total = sum(entry["sites"] for entry in entries)
        area = sum(entry["sites"] * entry["row"].step * entry["row"].height for entry in entries) / units / units
        rows.append([name, len(entries), sites_total, sum(entry["free"] for entry in entries),
                     sum(entry["gaps"] for entry in entries), sum(entry["gap_sites"] for entry in entries),
                     f"{area:.1f}", f"{placed[name]:.1f}", f"{100 * placed[name] / area:.1f}" if area else "-"])
        counts = [0, 0, 0, 0]
        for entry in entries:
            counts[min(entry["gaps"], 3)] += 1
        histogram.append([name] + counts)
    total = [sum(row[column] for row in rows) for column in range(1, 6)]
    total_area = sum(float(row[6]) for row in rows)
    total_placed = sum(placed.values())
    total[0] = len({entry["row"].name for name in regions.names for entry in segments[name].values()})
    rows.append(["all"] + total + [f"{total_area:.1f}", f"{total_placed:.1f}", f"{100 * total_placed / total_area:.1f}"])
    report.say(f"Free gaps of at least {arguments.min_sites} sites "
               f"(cell area without filler and decap, taps included, by cell centre)")
    report.say()
    report.table(["region", "rows", "sites", "free sites", "gaps", "gap sites", "row area um2", "cell area um2", "util %"], rows)
    report.say("A row that crosses a region boundary counts in both regions, with its sites and gaps cut at the boundary.")
    report.say()
    report.say(f"Rows by number of gaps of at least {arguments.min_sites} sites")
    report.say()
    report.table(["region", "0 gaps", "1 gap", "2 gaps", "3+ gaps"], histogram)

    # List the fullest rows of each region
    fullest = []
    for name in regions.names:
        entries = sorted(segments[name].values(),
                         key=lambda entry: (entry["free"] / (entry["sites"] * entry["row"].step / units), entry["row"].y))
        for entry in entries[:3]:
            width = entry["sites"] * entry["row"].step / units
            fullest.append([name, entry["row"].name, f"{entry['row'].y / units:.3f}",
                            f"{entry['x0'] / units:.2f} to {entry['x1'] / units:.2f}",
                            entry["sites"], entry["free"], f"{entry['free'] / width:.2f}", entry["gaps"]])
    report.say("Fullest rows of each region (fewest free sites per um)")
    report.say()
    report.table(["region", "row", "y (um)", "x (um)", "sites", "free sites", "free per um", "gaps"], fullest)
    return None


class Clocks:
    """Clock roots and gate chains of nets, traced through buffers, inverters and clock gates."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.results = {}

    def step(self, net):
        layout = self.layout
        for port in layout.net_ports.get(net, ()):
            if layout.port_directions.get(port) == "INPUT":
                return "root", port
        drivers = [(instance, pin) for instance, pin in layout.net_pins.get(net, ())
                   if self.masters[layout.by_name[instance].master].directions.get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return "dead", None
        instance, pin = drivers[0]
        master = self.masters[layout.by_name[instance].master]
        if master.name.startswith("ICG") and pin == "GCLK":
            return "up", layout.pin_net.get((instance, "CLK")), instance
        inputs = master.inputs()
        if len(inputs) == 1 and (master.name.startswith(BUFFER_PREFIXES) or len(master.outputs()) == 1):
            return "up", layout.pin_net.get((instance, inputs[0])), None
        return "dead", None

    def trace(self, net):
        """Root port and gate chain of a net, or None when it reaches no input port."""
        path = []
        links = {}
        while net not in self.results:
            path.append(net)
            kind, *rest = self.step(net)
            if kind == "up" and rest[0] is not None and rest[0] not in links and rest[0] != net:
                links[net] = rest
                net = rest[0]
                continue
            path.pop()
            self.results[net] = ((), rest[0]) if kind == "root" else None
            break
        for net in reversed(path):
            upstream, gate = links[net]
            above = self.results[upstream]
            self.results[net] = None if above is None else (above[0] + ((gate,) if gate else ()), above[1])
        return self.results[net]


def domain_of(chain, root):
    return "aclk" if any(AXI_GATE in gate for gate in chain) else root


def coverage(arguments, masters, sites, report):
    layout = load(arguments.definition[0], masters, sites, True, report)
    failures = []
    instances, cell_area = block_summary(layout, report)
    regions = Regions(layout, report)

    # Collect the spares by group
    spares = [component for component in layout.components if component.name.startswith("spare_")]
    groups = {}
    for component in spares:
        match = SPARE_NAME.match(component.name)
        if not match:
            failures.append(f"spare {component.name} has no group number")
            continue
        groups.setdefault(int(match.group(1)), []).append(component)
    report.say(f"spares: {len(spares)} spare cells in {len(groups)} groups")
    report.say()
    if not spares:
        failures.append("no spare cell found")

    # Read the spares that a metal change used
    used = set()
    if arguments.used:
        try:
            used = read_used(arguments.used)
        except OSError as error:
            raise ReadError(f"{arguments.used}: {error.strerror}")
        names = {component.name for component in spares}
        unknown = sorted(used - names)
        if unknown:
            failures.append(f"used spares that the layout lacks: {len(unknown)}, first {unknown[0]}")
        if not used:
            failures.append(f"{arguments.used} lists no spare")
        used_table(spares, used, report)

    # Hold the spares to the instance and area budgets
    spare_area = spare_tables(layout, regions, spares, groups, masters, report)
    low, high = arguments.budget_instances
    instance_share = 100 * len(spares) / instances
    area_share = 100 * spare_area / cell_area
    report.say(f"spare instances {len(spares)} of {instances} (filler and decap aside) = {instance_share:.2f}%, "
               f"budget {low:g} to {high:g}%")
    report.say(f"spare area {spare_area:.2f} of {cell_area:.2f} um2 standard-cell area (taps included) = {area_share:.2f}%, "
               f"budget under {arguments.budget_area:g}%")
    report.say()
    if not low <= instance_share <= high:
        failures.append(f"spare instances are {instance_share:.2f}% of all, outside {low:g} to {high:g}%")
    if area_share >= arguments.budget_area:
        failures.append(f"spare area is {area_share:.2f}% of the standard-cell area, not under {arguments.budget_area:g}%")

    failures += check_groups(layout, groups, masters, report, used)
    registers = [component for component in layout.components
                 if is_register(component.master) and (not component.name.startswith("spare_") or component.name in used)]
    report.say(f"spares: {len(registers)} registers, used spare flops included")

    # Measure the coverage of the spares that are still free
    free_groups = {}
    for number, members in groups.items():
        free = [member for member in members if member.name not in used and not member.master.startswith(TIE_PREFIXES)]
        if free:
            free_groups[number] = free
    report.say(f"spares: {len(free_groups)} groups keep an unused cell")
    distance_failures = group_distances(layout, regions, registers, free_groups, arguments.bar, report)
    register_clocks, leaf_nets, untraced = trace_clocks(layout, masters, registers, report)
    if untraced:
        failures.append(f"registers whose clock reaches no input port: {len(untraced)}, first {untraced[0]}")
    flops = [component for component in spares if is_register(component.master) and component.name not in used]
    distance_failures += flop_distances(layout, regions, registers, register_clocks, leaf_nets, flops, arguments, report)

    # After a metal change the coverage of the unused spares is given against the bar of the plan, which
    # held for the full set of spares, and a miss is reported without failing
    if used:
        for text in distance_failures:
            report.say(f"spares: below the bar with the unused spares alone: {text}")
    else:
        failures += distance_failures
    return failures


def spare_tables(layout, regions, spares, groups, masters, report):
    units = layout.units

    # Count the spares by master and by region
    spare_area = sum(component.width * component.height for component in spares) / units / units
    by_master = {}
    for component in spares:
        counts = by_master.setdefault(component.master, {name: 0 for name in regions.names})
        counts[regions.find(component.centre_x, component.centre_y)] += 1
    rows = []
    for master_name in sorted(by_master):
        counts = by_master[master_name]
        master = masters[master_name]
        total = sum(counts.values())
        rows.append([master_name, total, f"{total * master.width * master.height:.2f}"] + [counts[name] for name in regions.names])
    rows.append(["all", len(spares), f"{spare_area:.2f}"] +
                [sum(by_master[master][name] for master in by_master) for name in regions.names])
    report.say("Spare cells by master and region (by cell centre)")
    report.say()
    report.table(["master", "count", "area um2"] + regions.names, rows)

    # Count the groups of each region by their centres
    rows = []
    for name in regions.names:
        here = [members for members in groups.values() if regions.find(*group_centre(members)) == name]
        cells = [member for members in here for member in members]
        rows.append([name, len(here), sum(1 for member in cells if is_register(member.master)), len(cells),
                     f"{sum(member.width * member.height for member in cells) / units / units:.2f}"])
    report.say("Spare groups by region (by group centre, the centroid of its cells)")
    report.say()
    report.table(["region", "groups", "flops", "cells", "area um2"], rows)
    return spare_area


def read_used(path):
    used = set()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                used.add(fields[0])
    return used


def used_table(spares, used, report):
    masters = sorted({component.master for component in spares if component.name in used})
    groups = {}
    for component in spares:
        if component.name in used:
            number = int(SPARE_NAME.match(component.name).group(1))
            groups.setdefault(number, []).append(component.master)
    report.say(f"Spares used: {len(used)} cells in {len(groups)} groups")
    report.say()
    report.table(["master", "used", "of"], [[master, sum(1 for component in spares if component.master == master and component.name in used),
                                           sum(1 for component in spares if component.master == master)] for master in masters])
    rows = []
    for number in sorted(groups):
        kinds = sorted(set(groups[number]))
        text = ", ".join(f"{groups[number].count(kind)} {kind.split('_')[0]}" for kind in kinds)
        rows.append([f"spare_{number}", text])
    report.say("Used cells by group")
    report.say()
    report.table(["group", "used"], [[name, text] for name, text in rows])


def group_centre(members):
    return (sum(member.centre_x for member in members) / len(members),
            sum(member.centre_y for member in members) / len(members))


def tie_driver(layout, masters, net, names):
    """Return the tie cell of the group that drives a net, or None."""
    drivers = [instance for instance, driver_pin in layout.net_pins.get(net, ())
               if masters[layout.by_name[instance].master].directions.get(driver_pin) == "OUTPUT"]
    if len(drivers) == 1 and drivers[0] in names and layout.by_name[drivers[0]].master.startswith(TIE_PREFIXES):
        return drivers[0]
    return None


def check_groups(layout, groups, masters, report, used=frozenset()):
    failures = []

    # Compare each group with the full group, with and without its flop
    without_flop = dict(GROUP_CONTENT, **{FLOP_MASTER: 0})
    full = {master: number for master, number in GROUP_CONTENT.items() if number}
    partial = {master: number for master, number in without_flop.items() if number}
    spread = {master: {} for master in GROUP_CONTENT}
    odd_groups = []
    for number in sorted(groups):
        content = {}
        for member in groups[number]:
            content[member.master] = content.get(member.master, 0) + 1
        for master in GROUP_CONTENT:
            found = content.get(master, 0)
            spread[master][found] = spread[master].get(found, 0) + 1
        if content != full and content != partial:
            odd_groups.append((number, content))
    rows = []
    for master, number in GROUP_CONTENT.items():
        found = ", ".join(f"{value} in {groups_found}" for value, groups_found in sorted(spread[master].items()))
        rows.append([master, number, without_flop[master], found or "-"])
    for master in sorted({member.master for members in groups.values() for member in members} - set(GROUP_CONTENT)):
        rows.append([master, 0, 0, "unexpected"])
    report.say("Group content: cells of each master expected per group with and without the flop, "
               "and found (cells in so many groups)")
    report.say()
    report.table(["master", "full", "no flop", "found"], rows)
    for number, content in odd_groups[:10]:
        report.say(f"group {number} holds " + ", ".join(f"{found} {master}" for master, found in sorted(content.items())))
    if odd_groups:
        report.say()
        failures.append(f"groups that hold neither the full group nor the full group without its flop: {len(odd_groups)}, "
                        f"first group {odd_groups[0][0]}")

    # Check the tie cells, the inputs and the flop's tied pins
    missing_ties = [number for number, members in groups.items()
                    if not any(member.master.startswith("TIELO") for member in members)
                    or not any(member.master.startswith("TIEHI") for member in members)]
    if missing_ties:
        failures.append(f"groups without both tie cells: {len(missing_ties)}, first group {min(missing_ties)}")
    loose_pins = []
    open_inputs = []
    used_tied = []
    loose_free = []
    for number, members in sorted(groups.items()):
        names = {member.name for member in members}
        for member in members:
            for pin in masters[member.master].inputs():
                if (member.name, pin) not in layout.pin_net:
                    open_inputs.append(f"{member.name}/{pin}")
            if member.master.startswith(TIE_PREFIXES):
                continue
            inputs = masters[member.master].inputs()
            tied = [pin for pin in inputs if tie_driver(layout, masters, layout.pin_net.get((member.name, pin)), names)]
            outputs = [layout.pin_net.get((member.name, pin)) for pin in masters[member.master].outputs()]
            driving = [net for net in outputs if net and len(layout.net_pins.get(net, ())) > 1]

            # A used spare drives a load and is off its ties: a flop on every tied pin, a gate on one input at least
            if member.name in used:
                off = [pin for pin in inputs if pin not in tied]
                if is_register(member.master):
                    still = [pin for pin in FLOP_TIED_PINS if pin in tied]
                    if still or not driving:
                        used_tied.append(f"{member.name}/{','.join(still) or 'QN'}")
                elif not off or not driving:
                    used_tied.append(f"{member.name}")
                continue

            # An unused spare has every input on its group's ties and its output open
            if len(tied) != len(inputs) or driving:
                loose_free.append(f"{member.name} ({len(inputs) - len(tied)} inputs untied, output {'driving' if driving else 'open'})")
            if not is_register(member.master):
                continue
            for pin in FLOP_TIED_PINS:
                net = layout.pin_net.get((member.name, pin))
                if not tie_driver(layout, masters, net, names):
                    loose_pins.append(f"{member.name}/{pin} on net {net}")
    for text in loose_pins[:10]:
        report.say(f"spare flop pin not tied within its group: {text}")
    for text in open_inputs[:10]:
        report.say(f"spare input unconnected: {text}")
    if loose_pins or open_inputs:
        report.say()
    for text in used_tied[:10]:
        report.say(f"used spare still on its ties or driving nothing: {text}")
    for text in loose_free[:10]:
        report.say(f"unused spare off its ties or driving a net: {text}")
    if used_tied or loose_free:
        report.say()
    if used:
        report.say(f"spares: {len(used)} used spares checked off their ties, the others on them")
    if loose_pins:
        failures.append(f"spare flop pins off the tie nets of their own group: {len(loose_pins)}, first {loose_pins[0]}")
    if used_tied:
        failures.append(f"used spares still on their ties or driving nothing: {len(used_tied)}, first {used_tied[0]}")
    if loose_free:
        failures.append(f"unused spares off their ties or driving a net: {len(loose_free)}, first {loose_free[0]}")
    if open_inputs:
        failures.append(f"unconnected spare inputs: {len(open_inputs)}, first {open_inputs[0]}")
    return failures


def group_distances(layout, regions, registers, groups, bar, report):
    units = layout.units

    # Measure each register's distance to the nearest group centre
    grid = Grid(20 * units)
    for number, members in groups.items():
        grid.add(*group_centre(members), number)
    distances = {name: [] for name in regions.names}
    for register in registers:
        distance, _ = grid.nearest(register.centre_x, register.centre_y)
        distances[regions.find(register.centre_x, register.centre_y)].append(
            (distance / units if distance is not None else None, register.name))
    report.say(f"Distance from each register to the nearest group centre (um, Manhattan, bar {bar:g} um)")
    report.say()
    return distance_table(regions, distances, bar, "register", "a spare group", report)


def trace_clocks(layout, masters, registers, report):
    report.say("spares: tracing the clock of every register")
    clocks = Clocks(layout, masters)
    register_clocks = {}
    leaf_nets = {}
    untraced = []
    for register in registers:
        net = layout.pin_net.get((register.name, "CLK"))
        result = clocks.trace(net) if net else None
        if result is None:
            untraced.append(register.name)
            continue
        chain, root = result
        register_clocks[register.name] = (domain_of(chain, root), chain)
        leaf_nets[net] = (domain_of(chain, root), chain)
    for name in untraced[:10]:
        report.say(f"register clock not traced to an input port: {name}")

    # Count the leaf nets and registers of each domain
    rows = []
    for domain in sorted({domain for domain, _ in leaf_nets.values()}):
        rows.append([domain, sum(1 for value in leaf_nets.values() if value[0] == domain),
                     sum(1 for value in register_clocks.values() if value[0] == domain)])
    gated = sum(1 for _, chain in register_clocks.values() if any(AXI_GATE not in gate for gate in chain))
    gates = {gate for _, chain in register_clocks.values() for gate in chain if AXI_GATE not in gate}
    report.say()
    report.table(["domain", "leaf nets", "registers"], rows)
    report.say(f"{gated} registers sit behind one of {len(gates)} synthesis clock gates")
    report.say()
    return register_clocks, leaf_nets, untraced


def flop_distances(layout, regions, registers, register_clocks, leaf_nets, flops, arguments, report):
    units = layout.units
    reach = arguments.reach * units

    # Index the instances on every leaf net
    pins = Grid(max(reach, units))
    pin_count = 0
    for net in leaf_nets:
        for instance, _ in layout.net_pins[net]:
            component = layout.by_name[instance]
            pins.add(component.centre_x, component.centre_y, net)
            pin_count += 1
    report.say(f"spares: {len(leaf_nets)} leaf nets with {pin_count} pins indexed")

    # Find the leaf clocks within reach of each spare flop
    flop_grids = {}
    for flop in flops:
        for key in {leaf_nets[net] for net in pins.within(flop.centre_x, flop.centre_y, reach)}:
            flop_grids.setdefault(key, Grid(20 * units)).add(flop.centre_x, flop.centre_y, flop.name)
    report.say(f"spares: {len(flops)} spare flops reach {len(flop_grids)} distinct gated clocks")
    report.say()

    # Measure each register's distance to the nearest spare flop that serves it
    # A flop serves a register from a leaf clock of the same domain whose gate chain begins the register's own.
    distances = {name: [] for name in regions.names}
    for register in registers:
        if register.name not in register_clocks:
            continue
        domain, chain = register_clocks[register.name]
        best = None
        for length in range(len(chain) + 1):
            grid = flop_grids.get((domain, chain[:length]))
            if grid is None:
                continue
            distance, _ = grid.nearest(register.centre_x, register.centre_y)
            if best is None or distance < best:
                best = distance
        distances[regions.find(register.centre_x, register.centre_y)].append(
            (best / units if best is not None else None, f"{register.name} ({domain})"))
    report.say(f"Distance from each register to the nearest spare flop that serves it "
               f"(um, Manhattan, reach {arguments.reach:g} um, bar {arguments.bar:g} um)")
    report.say()
    return distance_table(regions, distances, arguments.bar, "register (domain)", "a spare flop that serves them", report)


def distance_table(regions, distances, bar, heading, target, report):
    failures = []
    rows = []
    for name in regions.names:
        values = distances[name]
        if not values:
            rows.append([name, 0, "-", "no registers", "-", "-"])
            continue
        served = [value for value in values if value[0] is not None]
        over = sum(1 for value, _ in values if value is None or value > bar)
        mean = f"{sum(value for value, _ in served) / len(served):.2f}" if served else "-"
        if len(served) < len(values):
            farthest = "some with none at all"
            rows.append([name, len(values), "none", next(register for value, register in values if value is None), mean, over])
        else:
            largest, register = max(served)
            farthest = f"the farthest at {largest:.2f} um"
            rows.append([name, len(values), f"{largest:.2f}", register, mean, over])
        if over:
            failures.append(f"region {name}: {over} of {len(values)} registers lie over {bar:g} um from {target}, {farthest}")
    report.table(["region", "registers", "largest", heading, "mean", "over bar"], rows)
    return failures


def count_spares(arguments, masters, sites, report):
    listed = []
    for path in arguments.definition:
        layout = load(path, masters, sites, False, report)
        units = layout.units
        spares = {component.name: (component.master, f"{component.x / units:.4f}", f"{component.y / units:.4f}", component.orient)
                  for component in layout.components if component.name.startswith("spare_")}
        report.say(f"Spare cells of {path}")
        report.say()
        report.table(["name", "master", "x (um)", "y (um)", "orient"], [[name, *place] for name, place in sorted(spares.items())])
        report.say(f"spares: {len(spares)} spare cells in {path}")
        report.say()
        listed.append(spares)

    # Compare each file with the first
    failures = []
    first = listed[0]
    for path, spares in zip(arguments.definition[1:], listed[1:]):
        missing = sorted(set(first) - set(spares))
        extra = sorted(set(spares) - set(first))
        changed = sorted(name for name in set(first) & set(spares) if first[name] != spares[name])
        for name in missing[:10]:
            report.say(f"only in {arguments.definition[0]}: {name} " + " ".join(first[name]))
        for name in extra[:10]:
            report.say(f"only in {path}: {name} " + " ".join(spares[name]))
        for name in changed[:10]:
            report.say(f"changed: {name} " + " ".join(first[name]) + " against " + " ".join(spares[name]))
        if missing or extra or changed:
            report.say()
            failures.append(f"{path} lacks {len(missing)} spares of {arguments.definition[0]}, adds {len(extra)} "
                            f"and changes the master or place of {len(changed)}")
    if not any(listed):
        failures.append("no spare cell found")
    return failures


def load(path, masters, sites, with_nets, report):
    report.say(f"spares: reading {path}")
    start = time.time()
    try:
        layout = read_def(path, masters, sites, with_nets)
    except (ReadError, ValueError, IndexError) as error:
        raise ReadError(f"{path}: {error}")
    report.say(f"spares: {len(layout.components)} components, {len(layout.rows)} rows"
               + (f", {len(layout.net_pins)} nets" if with_nets else "") + f" in {time.time() - start:.1f} s")
    report.say()
    return layout


def percent_range(text):
    try:
        low, high = (float(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not two percentages such as 1,2")
    return low, high


def main():
    parser = argparse.ArgumentParser(description="Survey the free sites for spare cells, or check their coverage")
    parser.add_argument("mode", choices=["survey", "coverage", "count"])
    parser.add_argument("--def", dest="definition", metavar="FILE", action="append", required=True,
                        help="DEF file, given twice for count")
    parser.add_argument("--min-sites", type=int, default=25, help="shortest gap counted, in sites")
    parser.add_argument("--bar", type=float, default=25.0, help="largest distance to a spare, um")
    parser.add_argument("--reach", type=float, default=10.0, help="distance from a spare flop to a clock pin it can take, um")
    parser.add_argument("--budget-instances", type=percent_range, default="1,2",
                        help="spare share of instances, lowest and highest percent")
    parser.add_argument("--budget-area", type=float, default=2.0, help="spare share of cell area, percent, exclusive")
    parser.add_argument("--used", metavar="FILE", help="list of the spares that a metal change used, for coverage")
    parser.add_argument("--out", metavar="FILE", help="also write the report to this file")
    arguments = parser.parse_args()
    if arguments.mode == "count" and len(arguments.definition) < 2:
        parser.error("count takes two DEF files")
    if arguments.mode != "count" and len(arguments.definition) != 1:
        parser.error(f"{arguments.mode} takes one DEF file")

    report = Report()
    start = time.time()
    try:
        report.say("spares: reading the LEF views")
        masters, sites = read_lef(lef_paths())
        mode = {"survey": survey, "coverage": coverage, "count": count_spares}[arguments.mode]
        failures = mode(arguments, masters, sites, report)
        report.say(f"spares: {arguments.mode} took {time.time() - start:.1f} s")
        status = 0
        for failure in failures or []:
            report.say(f"spares: FAIL {failure}")
            status = 1
        if failures == []:
            report.say("spares: PASS")
    except ReadError as error:
        report.say(f"spares: FAIL cannot read {error}")
        status = 2
    if arguments.out:
        try:
            report.write(arguments.out)
        except OSError as error:
            print(f"spares: FAIL cannot write {arguments.out}: {error.strerror}")
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
