#!/usr/bin/env python3
# Strip under the westmost SRAM pair

import argparse
import collections
import os
import re
import struct
import sys
import zlib

SEQUENTIAL_MASTER = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*|s?lgcp\w*)$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv)_|^sram_lead_|^sram_clock_delay|^(core_clk|link_clk)_root\d*$")
BANK_NAME = re.compile(r"^g_bank\[(\d+)\]$")
# Pins that are no data: clocks, scan and resets
CONTROL_PINS = {"CLK", "GCLK", "SCD", "SCE", "RESET_B", "SET_B", "A_CLK", "B_CLK"}
READ_PINS = re.compile(r"^[AB]_DOUT\[\d+\]$")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

UNITS = (
    ("g_bank[0].u_queue", "queue, bank 0"),
    ("g_bank[1].u_queue", "queue, bank 1"),
    ("g_bank[0].u_pipeline", "pipeline, bank 0"),
    ("g_bank[1].u_pipeline", "pipeline, bank 1"),
    ("u_crossbar", "crossbar"),
    ("u_ingress", "ingress"),
    ("clock tree", "clock tree"),
    ("other", "other"),
)
FLOWS = (
    ("crossbar_queue", "crossbar to queue"),
    ("queue_sram", "queue to SRAM in"),
    ("engine_sram", "engine, test to SRAM in"),
    ("sram_read", "SRAM read data"),
)

# Usage bands of the congestion map: upper bound and colour
BANDS = (
    (0.70, (30, 40, 120)),
    (0.80, (40, 110, 200)),
    (0.90, (60, 170, 80)),
    (1.00, (230, 210, 40)),
    (1.10, (240, 130, 30)),
    (None, (210, 30, 30)),
)
BLOCKED_COLOUR = (150, 150, 150)
BACKGROUND = (255, 255, 255)


class StripError(Exception):
    pass


def progress(message):
    print(f"strip_report: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def require_file(path):
    if not os.path.isfile(path):
        raise StripError(f"no file {path}")
    return path


# Floorplan

def read_plan(path):
    plan = {}
    numbers = r"\{([-\d. ]+)\}"
    in_pins = False
    with open(require_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if in_pins:
                in_pins = text != "}"
                continue
            if not text or text.startswith("#"):
                continue
            if text == "set plan_pins {":
                in_pins = True
                continue
            match = re.fullmatch(r"set plan_(\w+) " + numbers, text)
            if match:
                plan[match.group(1)] = tuple(float(value) for value in match.group(2).split())
                continue
            match = re.fullmatch(r"set plan_(\w+) \[list ((?:" + numbers + r" ?)+)\]", text)
            if match:
                plan[match.group(1)] = [tuple(float(value) for value in box.split())
                                        for box in re.findall(numbers, match.group(2))]
                continue
            match = re.fullmatch(r"dict set plan_macros (\d+) \{([-\d.]+) ([-\d.]+) (\w+)\}", text)
            if match:
                plan.setdefault("macros", {})[int(match.group(1))] = (
                    float(match.group(2)), float(match.group(3)), match.group(4))
                continue
            if re.fullmatch(r"set plan_macros \[dict create\]|set plan_\w+ [-\w.]+", text):
                continue
            raise StripError(f"{path}:{number}: line not understood: {text}")
    for key, size in (("die", 4), ("core", 4), ("keepout", 4), ("keepout_halo", 4)):
        if len(plan.get(key, ())) != size:
            raise StripError(f"{path}: no plan_{key} box")
    for key in ("macros", "channels", "mouths"):
        if not plan.get(key):
            raise StripError(f"{path}: no plan_{key}")
    return plan


# Kit views

def read_lef(paths):
    """Site, and each macro's class, size and signal pins (direction, centre)."""
    sites = {}
    masters = {}
    for path in paths:
        macro = site = pin = None
        in_port = in_properties = False
        with open(require_file(path)) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "PROPERTYDEFINITIONS" or in_properties:
                    in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif keyword == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif keyword == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                elif keyword == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif keyword == "END" and len(words) == 2 and site is not None and words[1] == site:
                    site = None
                elif macro is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif keyword == "PIN":
                    pin = {"direction": None, "box": None}
                    macro["pins"][words[1]] = pin
                elif pin is not None and keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and keyword == "PORT":
                    in_port = pin["box"] is None
                elif pin is not None and keyword == "RECT" and in_port:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    box = pin.get("rects", (x1, y1, x2, y2))
                    pin["rects"] = (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))
                elif pin is not None and keyword == "END" and len(words) == 1 and in_port:
                    in_port = False
                    pin["box"] = pin.pop("rects", None)
                elif pin is not None and keyword == "END" and len(words) == 2:
                    pin = None
    if not masters:
        raise StripError("the LEF files hold no macros")
    return sites, masters


def place_point(x, y, width, height, orient):
    """A point of a master in the die, its origin placed at (0, 0)."""
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# Placed layout

def def_statements(lines, start, end_word):
    """Statements of one DEF section, each joined onto one line, and the index of its end."""
    statements = []
    statement = []
    for index in range(start, len(lines)):
        text = lines[index].strip()
        if text.startswith("END " + end_word):
            if statement:
                raise StripError(f"DEF {end_word} section ends inside a statement: {' '.join(statement)[:120]}")
            return statements, index
        if not text:
            continue
        statement.append(text)
        if text.endswith(";"):
            statements.append(" ".join(statement))
            statement = []
    raise StripError(f"DEF {end_word} section has no end")


def read_def(path, masters, sites):
    layout = {"rows": [], "cells": {}, "ports": {}, "nets": {}}
    with open(require_file(path)) as handle:
        lines = handle.read().split("\n")
    readers = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net}
    scale = None
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            scale = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            layout["die"] = [float(value) for value in re.findall(r"-?\d+", text)]
        elif text.startswith("ROW "):
            match = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text)
            if not match:
                raise StripError(f"{path}:{index + 1}: row not understood: {text}")
            site, x, y, _, across, up, step_x, step_y = match.groups()
            if site not in sites:
                raise StripError(f"{path}: site {site} is in no LEF")
            layout["rows"].append((site, float(x), float(y), int(across), int(up), float(step_x), float(step_y)))
        elif re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", text):
            section = text.split()[0]
            statements, index = def_statements(lines, index + 1, section)
            for statement in statements:
                try:
                    readers[section](statement, layout)
                except StripError as error:
                    raise StripError(f"{path}: {error}")
        index += 1
    if scale is None or "die" not in layout:
        raise StripError(f"{path}: no units or die area")
    layout["scale"] = scale
    for key in ("rows", "cells", "nets"):
        if not layout[key]:
            raise StripError(f"{path}: no {key}")
    for cell in layout["cells"].values():
        if cell["master"] not in masters or masters[cell["master"]]["size"] is None:
            raise StripError(f"{path}: master {cell['master']} has no size in the LEF files")
    return layout


def read_component(text, layout):
    match = re.fullmatch(r"- (\S+) (\S+)(.*) ;", text)
    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match or not placed or placed.group(4) not in ORIENTATIONS:
        raise StripError(f"component not understood or not placed: {text[:160]}")
    layout["cells"][unescape(match.group(1))] = {"master": match.group(2), "x": float(placed.group(2)), "y": float(placed.group(3)),
                             "orient": placed.group(4)}


def read_port(text, layout):
    match = re.match(r"- (\S+) \+ NET (\S+)", text)
    if not match:
        raise StripError(f"pin not understood: {text[:160]}")
    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    layout["ports"][unescape(match.group(1))] = {
        "point": (float(placed.group(2)), float(placed.group(3))) if placed else None,
        "direction": direction.group(1) if direction else None}


def read_net(text, layout):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise StripError(f"net not understood: {text[:160]}")
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        if position + 3 >= len(words) or words[position + 3] != ")":
            raise StripError(f"net {words[1]}: connection not understood: {text[:160]}")
        pins.append((unescape(words[position + 1]), words[position + 2]))
        position += 4
    if position < len(words) and words[position] not in ("+", ";"):
        raise StripError(f"net {words[1]}: word {words[position]} not understood")
    use = re.search(r"\+ USE (\w+)", text)
    layout["nets"][unescape(words[1])] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}


# Cells and their units

class Design:
    def __init__(self, layout, masters, sites):
        self.layout = layout
        self.masters = masters
        self.scale = layout["scale"]
        self.cells = layout["cells"]
        self.site_size = sites
        self.net_of = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, entry in layout["nets"].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            for cell, pin in entry["pins"]:
                if cell == "PIN":
                    port = layout["ports"].get(pin)
                    if port is None:
                        raise StripError(f"net {net} names port {pin}, which the PINS section lacks")
                    if port["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if cell not in self.cells:
                    raise StripError(f"net {net} names cell {cell}, which the COMPONENTS section lacks")
                direction = self.pin_of(cell, pin)["direction"]
                self.net_of[cell][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    def master(self, cell):
        return self.masters[self.cells[cell]["master"]]

    def pin_of(self, cell, pin):
        entry = self.master(cell)["pins"].get(pin)
        if entry is None:
            raise StripError(f"cell {cell}: pin {pin} is not in the LEF of {self.cells[cell]['master']}")
        return entry

    def is_block(self, cell):
        return self.master(cell)["class"] == "BLOCK"

    def is_sequential(self, cell):
        return self.is_block(cell) or bool(SEQUENTIAL_MASTER.match(self.cells[cell]["master"]))

    def is_clock_tree(self, cell):
        return bool(CLOCK_TREE_NAME.match(cell))

    def box(self, cell):
        entry = self.cells[cell]
        width, height = self.master(cell)["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["x"] / self.scale, entry["y"] / self.scale
        return (x, y, x + width, y + height)

    def centre(self, cell):
        x1, y1, x2, y2 = self.box(cell)
        return ((x1 + x2) / 2, (y1 + y2) / 2)

    def pin_point(self, cell, pin):
        if cell == "PIN":
            point = self.layout["ports"][pin]["point"]
            if point is None:
                raise StripError(f"port {pin} has no place")
            return (point[0] / self.scale, point[1] / self.scale)
        box = self.pin_of(cell, pin)["box"]
        if box is None:
            return self.centre(cell)
        entry = self.cells[cell]
        width, height = self.master(cell)["size"]
        x, y = place_point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width, height, entry["orient"])
        return (entry["x"] / self.scale + x, entry["y"] / self.scale + y)

    def half_perimeter(self, net):
        points = [self.pin_point(cell, pin) for cell, pin in self.layout["nets"][net]["pins"]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def standard_cells(self):
        return [cell for cell in self.cells if not self.is_block(cell)]

    def area(self, cell):
        width, height = self.master(cell)["size"]
        return width * height

    # Cones through the logic between sequential cells

    def logic_outputs(self, cell):
        return [net for pin, net in self.net_of[cell].items() if self.pin_of(cell, pin)["direction"] == "OUTPUT"]

    def logic_inputs(self, cell):
        return [net for pin, net in self.net_of[cell].items() if self.pin_of(cell, pin)["direction"] != "OUTPUT"]

    def forward(self, nets):
        seen = set(nets)
        queue = list(nets)
        while queue:
            for cell, _ in self.loads[queue.pop()]:
                if cell == "PIN" or self.is_sequential(cell) or self.is_clock_tree(cell):
                    continue
                for net in self.logic_outputs(cell):
                    if net not in seen:
                        seen.add(net)
                        queue.append(net)
        return seen

    def backward(self, nets):
        seen = set(nets)
        queue = list(nets)
        while queue:
            cell, _ = self.driver.get(queue.pop(), ("PIN", None))
            if cell == "PIN" or self.is_sequential(cell) or self.is_clock_tree(cell):
                continue
            for net in self.logic_inputs(cell):
                if net not in seen:
                    seen.add(net)
                    queue.append(net)
        return seen

    def data_outputs(self, cells, pins=None):
        return {net for cell in cells for pin, net in self.net_of[cell].items()
                if self.pin_of(cell, pin)["direction"] == "OUTPUT" and pin not in CONTROL_PINS
                and (pins is None or pins.match(pin))}

    def data_inputs(self, cells):
        return {net for cell in cells for pin, net in self.net_of[cell].items()
                if self.pin_of(cell, pin)["direction"] != "OUTPUT" and pin not in CONTROL_PINS}


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if BANK_NAME.match(parts[0]) and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def attribute_cells(design):
    """Unit of every cell: by name, else by the units that its logic feeds."""
    units = {cell: "clock tree" if design.is_clock_tree(cell) else unit_of_name(cell) for cell in design.cells}

    def is_logic(cell):
        return cell != "PIN" and units[cell] is None and not design.is_sequential(cell)

    def loads_of(cell):
        return [load for net in design.logic_outputs(cell) for load, _ in design.loads[net]]

    # Walk the logic depth first without recursion, since cones run deep
    # A load still open on the walk closes a loop and adds nothing.
    reach = {}
    for start in design.cells:
        if not is_logic(start) or start in reach:
            continue
        stack = [start]
        opened = set()
        while stack:
            cell = stack[-1]
            if cell in reach:
                stack.pop()
                continue
            if cell not in opened:
                opened.add(cell)
                children = [load for load in loads_of(cell) if is_logic(load) and load not in reach and load not in opened]
                if children:
                    stack.extend(children)
                    continue
            found = set()
            for load in loads_of(cell):
                if load == "PIN":
                    found.add("ports")
                elif is_logic(load):
                    found |= reach.get(load, set())
                else:
                    found.add(units[load] or "unnamed")
            reach[cell] = found
            stack.pop()
    for cell, found in reach.items():
        units[cell] = next(iter(found)) if len(found) == 1 else ("shared" if found else "unconnected")
    return units


def report_unit(unit):
    known = dict(UNITS)
    if unit in known:
        return unit
    return "other"


# Gcells and the router's report

def read_gcells(path, scale):
    gcells = collections.defaultdict(list)
    with open(require_file(path)) as handle:
        header = handle.readline().split()
        if header[:2] != ["#", "dbu"] or float(header[2]) != scale:
            raise StripError(f"{path}: first line is not '# dbu {scale:g}'")
        columns = handle.readline().split()
        if columns != ["layer", "x1", "y1", "x2", "y2", "capacity", "usage"]:
            raise StripError(f"{path}: column line not understood")
        for number, line in enumerate(handle, 3):
            words = line.split()
            if len(words) != 7:
                raise StripError(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                box = tuple(float(value) / scale for value in words[1:5])
                gcells[words[0]].append((box, float(words[5]), float(words[6])))
            except ValueError:
                raise StripError(f"{path}:{number}: line not understood: {line.strip()}")
    if not gcells:
        raise StripError(f"{path}: no gcells")
    return gcells


def read_congestion(path):
    """Markers of the router's congestion report: (box, capacity, usage, overflow)."""
    markers = []
    marker = None
    with open(require_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                marker = {"type": text.split(":", 1)[1].strip()}
                markers.append(marker)
                continue
            if marker is None:
                raise StripError(f"{path}:{number}: line before any marker: {text}")
            if text.startswith("srcs:"):
                continue
            match = re.fullmatch(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)", text)
            if match:
                marker["capacity"], marker["usage"], marker["overflow"] = (int(value) for value in match.groups())
                continue
            match = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
            if match:
                marker["box"] = tuple(float(value) for value in match.groups()[:4])
                continue
            raise StripError(f"{path}:{number}: line not understood: {text}")
    for marker in markers:
        if "overflow" not in marker or "box" not in marker:
            raise StripError(f"{path}: a marker lacks its figures or box")
    return markers


# Picture

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", "<": "001010100010001",
    ">": "100010001010100", "-": "000000111000000", " ": "000000000000000", "B": "110101110101110",
    "L": "100100100100111", "O": "111101101101111", "C": "111100100100111", "K": "101101110101101",
    "E": "111100110100111", "D": "110101101101110",
}


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(colour)

    def fill(self, x1, y1, x2, y2, colour):
        for y in range(max(0, y1), min(self.height, y2)):
            self.pixels[y][3 * max(0, x1):3 * min(self.width, x2)] = bytes(colour) * (min(self.width, x2) - max(0, x1))

    def frame(self, x1, y1, x2, y2, colour, width=2):
        self.fill(x1, y1, x2, y1 + width, colour)
        self.fill(x1, y2 - width, x2, y2, colour)
        self.fill(x1, y1, x1 + width, y2, colour)
        self.fill(x2 - width, y1, x2, y2, colour)

    def text(self, x, y, words, colour, size=3):
        for glyph in words:
            bits = FONT[glyph]
            for row in range(5):
                for column in range(3):
                    if bits[3 * row + column] == "1":
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, colour)
            x += 4 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def band_colour(ratio):
    for bound, colour in BANDS:
        if bound is None or ratio <= bound:
            return colour
    return BANDS[-1][1]


def draw_map(path, die, gcell_max, blocked, outlines, marks, pixels_per_um=0.5):
    legend = 60
    width = int(round(die[2] * pixels_per_um))
    height = int(round(die[3] * pixels_per_um))
    picture = Picture(width, height + legend)

    def to_pixels(box):
        return (int(round(box[0] * pixels_per_um)), height - int(round(box[3] * pixels_per_um)),
                int(round(box[2] * pixels_per_um)), height - int(round(box[1] * pixels_per_um)))

    for box, ratio in gcell_max.items():
        colour = BLOCKED_COLOUR if box in blocked else band_colour(ratio)
        picture.fill(*to_pixels(box), colour)
    for box, colour in outlines:
        picture.frame(*to_pixels(box), colour)
    for point, colour in marks:
        x1, y1, _, _ = to_pixels((point[0], point[1], point[0], point[1]))
        picture.fill(x1 - 5, y1 - 5, x1 + 5, y1 + 5, (0, 0, 0))
        picture.fill(x1 - 3, y1 - 3, x1 + 3, y1 + 3, colour)

    # Draw the legend below the die
    labels = ("<70%", "70-80", "80-90", "90-100", "100-110", ">110%")
    x = 10
    for (_, colour), label in zip(BANDS, labels):
        picture.fill(x, height + 15, x + 30, height + 45, colour)
        picture.text(x + 38, height + 23, label, (0, 0, 0))
        x += 60 + 12 * len(label)
    picture.fill(x, height + 15, x + 30, height + 45, BLOCKED_COLOUR)
    picture.text(x + 38, height + 23, "BLOCKED", (0, 0, 0))
    picture.write(path)


# Report

def box_text(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"


def point_text(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def centroid(points):
    if not points:
        raise StripError("centroid of no cells")
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def ratio_stats(entries):
    ratios = [usage / capacity for _, capacity, usage in entries if capacity > 0]
    if not ratios:
        return None
    return {"gcells": len(ratios), "mean": sum(ratios) / len(ratios), "max": max(ratios),
            "over": sum(1 for ratio in ratios if ratio > 1.0),
            "overflow": sum(max(0.0, usage - capacity) for _, capacity, usage in entries if capacity > 0)}


def build_report(args):
    lines = []
    figures = []

    def say(text=""):
        lines.append(text)

    def figure(key, value):
        figures.append((key, value))

    progress(f"reading {args.plan}")
    plan = read_plan(args.plan)
    progress("reading the LEF files")
    sites, masters = read_lef(args.lef)
    progress(f"reading {args.def_file}")
    layout = read_def(args.def_file, masters, sites)
    design = Design(layout, masters, sites)
    progress(f"{len(design.cells)} cells and {len(layout['nets'])} nets read")

    die = plan["die"]
    core = plan["core"]
    halo = plan["keepout_halo"]
    die_def = [value / design.scale for value in layout["die"]]
    if any(abs(a - b) > 0.01 for a, b in zip(die_def, die)):
        raise StripError(f"the DEF die {die_def} is not the plan's {list(die)}")

    # Find the SRAMs and their channels
    banks = {}
    for cell in design.cells:
        if design.is_block(cell):
            match = re.match(r"g_bank\[(\d+)\]\.", cell)
            if not match:
                raise StripError(f"block {cell} belongs to no bank")
            banks[int(match.group(1))] = {"sram": cell, "box": design.box(cell)}
    if len(banks) != len(plan["macros"]):
        raise StripError(f"{len(banks)} SRAMs in the DEF, {len(plan['macros'])} in the plan")
    for bank, entry in banks.items():
        x, y, _ = plan["macros"][bank]
        if abs(entry["box"][0] - x) > 0.01 or abs(entry["box"][1] - y) > 0.01:
            raise StripError(f"SRAM of bank {bank} at {point_text(entry['box'])}, the plan has ({x}, {y})")
        for index, channel in enumerate(plan["channels"]):
            if abs(entry["box"][2] - channel[0]) < 0.01 or abs(entry["box"][0] - channel[2]) < 0.01:
                entry["channel"] = index
        if "channel" not in entry:
            raise StripError(f"SRAM of bank {bank} faces no channel")
        mouth = plan["mouths"][entry["channel"]]
        entry["mouth"] = ((mouth[0] + mouth[2]) / 2, mouth[1])

    # Box the strip of the westmost pair
    west = min(range(len(plan["channels"])), key=lambda index: plan["channels"][index][0])
    pair = sorted((bank for bank in banks if banks[bank]["channel"] == west), key=lambda bank: banks[bank]["box"][0])
    if len(pair) != 2:
        raise StripError(f"the westmost channel has {len(pair)} SRAMs")
    sram_south = min(banks[bank]["box"][1] for bank in pair)
    strip = (core[0], halo[3], banks[pair[1]]["box"][2], sram_south)
    if strip[3] <= strip[1]:
        raise StripError(f"the strip {box_text(strip)} is empty")

    say(f"Strip report: {args.title}, {args.stage} stage")
    say("=" * len(lines[-1]))
    say()
    say(f"die {die[2]:.2f} x {die[3]:.2f} um, core {box_text(core)}")
    say(f"keep-out {box_text(plan['keepout'])}, with its halo {box_text(halo)}")
    say(f"westmost pair: banks {pair[0]} and {pair[1]}, channel {box_text(plan['channels'][west])}")
    say(f"strip: core west edge to the east edge of bank {pair[1]}'s SRAM, halo top to the SRAMs' south edge")
    say(f"  {box_text(strip)}, {strip[2] - strip[0]:.2f} x {strip[3] - strip[1]:.2f} um")
    figure("die (um)", f"{die[2]:.2f} x {die[3]:.2f}")
    figure("strip (um)", f"{strip[2] - strip[0]:.2f} x {strip[3] - strip[1]:.2f}")

    # Centroids and distances
    progress("placing the units")
    units = attribute_cells(design)
    named = collections.defaultdict(list)
    for cell in design.cells:
        unit = unit_of_name(cell)
        if unit is not None and not design.is_block(cell):
            named[unit].append(cell)
    for unit in ["u_crossbar", "u_ingress"] + [f"g_bank[{bank}].u_queue" for bank in sorted(banks)]:
        if not named[unit]:
            raise StripError(f"no cells named {unit}.* in {args.def_file}")
    crossbar = centroid([design.centre(cell) for cell in named["u_crossbar"]])
    crossbar_boxes = [design.box(cell) for cell in named["u_crossbar"]]
    crossbar_box = (min(box[0] for box in crossbar_boxes), min(box[1] for box in crossbar_boxes),
                    max(box[2] for box in crossbar_boxes), max(box[3] for box in crossbar_boxes))
    ingress = centroid([design.centre(cell) for cell in named["u_ingress"]])
    say()
    say("Places (um; centroid = mean of the centres of the cells named after the unit)")
    say("-------------------------------------------------------------------------------")
    say(f"crossbar: {len(named['u_crossbar'])} cells, centroid {point_text(crossbar)}, box {box_text(crossbar_box)}")
    say(f"ingress: {len(named['u_ingress'])} cells, centroid {point_text(ingress)}")
    figure("crossbar centroid", point_text(crossbar))
    figure("ingress centroid", point_text(ingress))
    say()
    say("channel  mouth (x, y)        crossbar to mouth")
    for index, mouth in enumerate(plan["mouths"]):
        point = ((mouth[0] + mouth[2]) / 2, mouth[1])
        say(f"{index:>7}  {point_text(point):<18}  {manhattan(crossbar, point):>8.1f}")
        figure(f"crossbar to mouth {index}", f"{manhattan(crossbar, point):.1f}")
    say()
    say("bank  queue cells  queue centroid      to its mouth  to crossbar  in strip  queue box")
    queue_centres = {}
    for bank in sorted(banks):
        cells = named[f"g_bank[{bank}].u_queue"]
        point = queue_centres[bank] = centroid([design.centre(cell) for cell in cells])
        boxes = [design.box(cell) for cell in cells]
        queue_box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))
        in_strip = sum(1 for cell in cells if inside(design.centre(cell), strip))
        say(f"{bank:>4}  {len(cells):>11}  {point_text(point):<18}  {manhattan(point, banks[bank]['mouth']):>12.1f}"
            f"  {manhattan(point, crossbar):>11.1f}  {in_strip:>8}  {box_text(queue_box)}")
        figure(f"queue {bank} centroid", point_text(point))
        figure(f"queue {bank} to mouth", f"{manhattan(point, banks[bank]['mouth']):.1f}")
        figure(f"queue {bank} to crossbar", f"{manhattan(point, crossbar):.1f}")
        figure(f"queue {bank} cells in strip", f"{in_strip} of {len(cells)}")

    # Wire length of the data flows
    progress("tracing the data flows")
    crossbar_out = design.forward(design.data_outputs(named["u_crossbar"]))
    engine_out = design.forward(design.data_outputs(named["u_engine"] + named["u_mem_test"]))
    if not named["u_engine"] or not named["u_mem_test"]:
        raise StripError("no cells named u_engine.* or u_mem_test.*")
    flows = collections.defaultdict(dict)
    for bank in sorted(banks):
        queue = named[f"g_bank[{bank}].u_queue"]
        sram = banks[bank]["sram"]
        sram_in = design.backward(design.data_inputs([sram]))
        flows["crossbar_queue"][bank] = crossbar_out & design.backward(design.data_inputs(queue))
        flows["queue_sram"][bank] = design.forward(design.data_outputs(queue)) & sram_in
        flows["engine_sram"][bank] = engine_out & sram_in
        flows["sram_read"][bank] = design.forward(design.data_outputs([sram], READ_PINS))
    say()
    say("Data-flow wires: half-perimeter length of the nets on paths between the units")
    say("-----------------------------------------------------------------------------")
    say("crossbar to queue: from the crossbar's flops to the queue's data pins, through logic;")
    say("queue to SRAM in, engine, test to SRAM in: from the queue's, or the lifetime engine's")
    say("and memory test's, flops to the bank's SRAM inputs (clocks aside); SRAM read data: from")
    say("A_DOUT and B_DOUT to the first flops. A net on the paths of several banks counts in")
    say("each bank's row and once in the row of all. Length in um, nets in brackets.")
    say()
    say("bank" + "".join(f"{label:>26}" for _, label in FLOWS))
    for bank in sorted(banks):
        row = f"{bank:>4}"
        for key, label in FLOWS:
            nets = flows[key][bank]
            if not nets:
                raise StripError(f"no {label} nets for bank {bank}")
            length = sum(design.half_perimeter(net) for net in nets)
            row += f"{length:>18.0f} ({len(nets):>5})"
            figure(f"{label}, bank {bank} (um)", f"{length:.0f}")
        say(row)
    row = " all"
    for key, label in FLOWS:
        nets = set().union(*flows[key].values())
        length = sum(design.half_perimeter(net) for net in nets)
        row += f"{length:>18.0f} ({len(nets):>5})"
        figure(f"{label}, all banks (um)", f"{length:.0f}")
    say(row)

    # Density of the strip and of the rest of the core
    progress("measuring the strip")
    row_area_strip = row_area = 0.0
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        width, height = sites[site]
        x, y = x / design.scale, y / design.scale
        box = (x, y, x + (across - 1) * step_x / design.scale + width, y + (up - 1) * step_y / design.scale + height)
        row_area += (box[2] - box[0]) * (box[3] - box[1])
        row_area_strip += overlap(box, strip)
    by_unit = collections.defaultdict(lambda: {"area": 0.0, "named": 0.0, "cells": 0})
    rest = collections.defaultdict(lambda: {"area": 0.0, "named": 0.0, "cells": 0})
    for cell in design.standard_cells():
        box = design.box(cell)
        area = (box[2] - box[0]) * (box[3] - box[1])
        share = overlap(box, strip)
        unit = report_unit(units[cell])
        for table, part, counted in ((by_unit, share, inside(design.centre(cell), strip)),
                                     (rest, area - share, not inside(design.centre(cell), strip))):
            table[unit]["area"] += part
            table[unit]["cells"] += counted
            if unit_of_name(cell) is not None and unit != "clock tree":
                table[unit]["named"] += part
    strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
    cell_area_strip = sum(entry["area"] for entry in by_unit.values())
    cell_area_rest = sum(entry["area"] for entry in rest.values())
    if row_area_strip <= 0 or cell_area_strip <= 0:
        raise StripError(f"no rows or no cells in the strip {box_text(strip)}")
    say()
    say("Density (cells cut at the region's edge: each counts with the part of its area inside;")
    say("cell counts by centre)")
    say("-" * 87)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    say(f"{'':<24}{'strip':>14}{'rest of core':>16}")
    say(f"{'area (um2)':<24}{strip_area:>14.0f}{core_area - strip_area:>16.0f}")
    say(f"{'row area (um2)':<24}{row_area_strip:>14.0f}{row_area - row_area_strip:>16.0f}")
    say(f"{'cell area (um2)':<24}{cell_area_strip:>14.0f}{cell_area_rest:>16.0f}")
    say(f"{'density':<24}{cell_area_strip / row_area_strip:>14.1%}{cell_area_rest / (row_area - row_area_strip):>16.1%}")
    figure("strip row area (um2)", f"{row_area_strip:.0f}")
    figure("strip cell area (um2)", f"{cell_area_strip:.0f}")
    figure("strip density", f"{cell_area_strip / row_area_strip:.1%}")
    figure("rest density", f"{cell_area_rest / (row_area - row_area_strip):.1%}")
    say()
    say("By unit: a unit holds its named cells (flops, clock gates) and the logic cells whose")
    say("outputs reach its cells alone; logic that feeds several units counts as other.")
    say()
    say(f"{'unit':<20}{'strip cells':>12}{'area um2':>10}{'named':>9}{'share':>7}{'rest cells':>12}{'area um2':>10}{'share':>7}")
    for unit, label in UNITS:
        inner, outer = by_unit[unit], rest[unit]
        say(f"{label:<20}{inner['cells']:>12}{inner['area']:>10.0f}{inner['named']:>9.0f}"
            f"{inner['area'] / cell_area_strip:>7.1%}{outer['cells']:>12}{outer['area']:>10.0f}"
            f"{outer['area'] / cell_area_rest:>7.1%}")
        figure(f"strip area, {label} (um2)", f"{inner['area']:.0f}")
    say(f"{'all':<20}{sum(entry['cells'] for entry in by_unit.values()):>12}{cell_area_strip:>10.0f}{'':>16}"
        f"{sum(entry['cells'] for entry in rest.values()):>12}{cell_area_rest:>10.0f}")
    others = collections.Counter()
    for cell in design.standard_cells():
        if report_unit(units[cell]) == "other":
            others[units[cell] or "unnamed"] += overlap(design.box(cell), strip)
    say("largest parts of other in the strip (um2): "
        + ", ".join(f"{unit} {area:.0f}" for unit, area in others.most_common(5) if area > 0))

    # Routing demand from the global route
    progress(f"reading {args.gcells}")
    gcells = read_gcells(args.gcells, design.scale)
    markers = read_congestion(args.congestion)
    blocked_boxes = [plan["keepout"]] + [banks[bank]["box"] for bank in banks]
    say()
    say("Routing demand on the global route (usage over capacity of each gcell; the router")
    say("counts the layer adjustment and blockages as usage, so an empty gcell starts at the")
    say("adjustment's share; gcells by centre, SRAMs and the keep-out left out of the rest)")
    say("-" * 87)
    say(f"{'layer':<10}{'strip mean':>11}{'max':>8}{'over 100%':>10}{'overflow':>9}"
        f"{'rest mean':>12}{'max':>8}{'over 100%':>10}{'overflow':>9}")
    gcell_max = {}
    blocked = set()
    regions = {"strip": collections.defaultdict(list), "rest": collections.defaultdict(list)}
    for layer, entries in gcells.items():
        for box, capacity, usage in entries:
            point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if capacity > 0:
                gcell_max[box] = max(gcell_max.get(box, 0.0), usage / capacity)
            if any(inside(point, block) for block in blocked_boxes):
                blocked.add(box)
                continue
            if inside(point, strip):
                regions["strip"][layer].append((box, capacity, usage))
            elif inside(point, core):
                regions["rest"][layer].append((box, capacity, usage))
    for region, layers in regions.items():
        maxima = collections.defaultdict(float)
        for entries in layers.values():
            for box, capacity, usage in entries:
                if capacity > 0:
                    maxima[box] = max(maxima[box], usage / capacity)
        layers["all layers"] = [(box, 1.0, ratio) for box, ratio in maxima.items()]
    for layer in list(gcells) + ["all layers"]:
        row = f"{layer:<10}"
        for region, width in (("strip", 11), ("rest", 12)):
            stats = ratio_stats(regions[region][layer])
            if stats is None:
                raise StripError(f"no {layer} gcells with capacity in the {region}")
            if layer == "all layers":
                stats["overflow"] = sum(ratio_stats(entries)["overflow"] for name, entries in regions[region].items()
                                        if name != layer and ratio_stats(entries))
            row += f"{stats['mean']:>{width}.1%}{stats['max']:>8.1%}{stats['over']:>10}{stats['overflow']:>9.0f}"
            figure(f"{region} {layer}: mean, max, gcells over 100%",
                   f"{stats['mean']:.1%}, {stats['max']:.1%}, {stats['over']}")
        say(row)
    fullest = sorted(((usage / capacity, layer, box) for layer, entries in regions["strip"].items() if layer != "all layers"
                      for box, capacity, usage in entries if capacity > 0), reverse=True)[:5]
    say("fullest gcells of the strip, by lower-left corner: " + "; ".join(f"{layer} {ratio:.0%} at {point_text(box)}"
                                                   for ratio, layer, box in fullest))
    strip_gcells = len({box for entries in regions["strip"].values() for box, _, _ in entries})
    rest_gcells = len({box for entries in regions["rest"].values() for box, _, _ in entries})
    say(f"gcells: {strip_gcells} in the strip, {rest_gcells} in the rest of the core")
    overflow = sum(marker["overflow"] for marker in markers)
    strip_overflow = sum(marker["overflow"] for marker in markers
                         if inside(((marker["box"][0] + marker["box"][2]) / 2, (marker["box"][1] + marker["box"][3]) / 2), strip))
    say()
    say(f"router's congestion report: {len(markers)} markers, total overflow {overflow} tracks, "
        f"{strip_overflow} of them in the strip")
    figure("router overflow (tracks), in strip", f"{overflow}, {strip_overflow}")

    # Draw the congestion map
    outlines = [(strip, (255, 255, 255)), (plan["keepout"], (0, 0, 0)), (halo, (200, 0, 200))]
    outlines += [(banks[bank]["box"], (0, 0, 0)) for bank in banks]
    marks = [(crossbar, (0, 0, 0))] + [(banks[bank]["mouth"], (0, 220, 220)) for bank in banks]
    marks += [(queue_centres[bank], (255, 255, 255)) for bank in pair]
    draw_map(args.picture, die, gcell_max, blocked, outlines, marks)
    say()
    say(f"congestion map: {args.picture}")
    say("  colour of each gcell: highest usage over capacity of its layers; dark blue under 70%,")
    say("  blue 70-80%, green 80-90%, yellow 90-100%, orange 100-110%, red over 110%;")
    say("  grey under the SRAMs (black frames) and the keep-out (black), halo magenta, strip white;")
    say(f"  squares: crossbar centroid black, channel mouths cyan, queue centroids of banks {pair[0]} and {pair[1]} white")
    return lines, figures


def write_figures(path, figures):
    with open(path, "w") as handle:
        for key, value in figures:
            handle.write(f"{key}\t{value}\n")


def compare(entries, output):
    columns = []
    keys = []
    for entry in entries:
        label, _, path = entry.partition("=")
        values = {}
        with open(require_file(path)) as handle:
            for number, line in enumerate(handle, 1):
                parts = line.rstrip("\n").split("\t")
                if len(parts) != 2:
                    raise StripError(f"{path}:{number}: line not understood")
                values[parts[0]] = parts[1]
                if parts[0] not in keys:
                    keys.append(parts[0])
        columns.append((label, values))
    width = max(len(key) for key in keys) + 2
    lines = [f"{'figure':<{width}}" + "".join(f"{label:>26}" for label, _ in columns)]
    for key in keys:
        lines.append(f"{key:<{width}}" + "".join(f"{values.get(key, '-'):>26}" for _, values in columns))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", default="layout")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--plan")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gcells")
    parser.add_argument("--congestion")
    parser.add_argument("--output")
    parser.add_argument("--figures")
    parser.add_argument("--picture")
    parser.add_argument("--compare", nargs="+", metavar="LABEL=FIGURES")
    args = parser.parse_args()
    try:
        if args.compare:
            compare(args.compare, args.output)
            return 0
        for name in ("plan", "def_file", "gcells", "congestion", "output", "figures", "picture"):
            if not getattr(args, name):
                raise StripError(f"--{name.replace('_file', '')} is missing")
        if not args.lef:
            raise StripError("--lef is missing")
        lines, figures = build_report(args)
    except StripError as error:
        print(f"strip_report: FAIL {error}", flush=True)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_figures(args.figures, figures)
    print("\n".join(lines))
    progress(f"report in {args.output}, figures in {args.figures}, map in {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
