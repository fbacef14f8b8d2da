#!/usr/bin/env python3
# Floorplan and scan check of the placed layout

import argparse
import re
import sys
from collections import defaultdict

ROUTING_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UPRIGHT = {"E", "W", "FE", "FW"}
SCAN_CHAINS = 8
LINK_CHAIN = 7

# Utilization is judged on the synthesized area, which the outline is solved
# from, so a point of tolerance covers the snap to whole rows and sites.
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.002
CLOCK_PIN_REACH = 40.0
MACRO_NORTH_REACH = 20.0
# One DEF unit at 1000 a micron, for sizes that are given rounded to it
SIZE_TOLERANCE = 0.005


class CheckError(Exception):
    pass


def layer_index(name):
    return ROUTING_ORDER.index(name) if name in ROUTING_ORDER else -1


# LEF: macro sizes, pins and via layers
def read_lef(paths):
    lef = {"macros": {}, "vias": {}, "widths": {}, "spacings": {}, "sites": {}}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        with handle:
            stack = []
            macro = pin = via = layer = site = None
            for raw in handle:
                words = raw.replace(";", " ; ").split()
                if not words:
                    continue
                head = words[0]
                if head == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif head == "SIZE" and site is not None and macro is None:
                    lef["sites"][site] = (float(words[1]), float(words[3]))
                    site = None
                elif head == "LAYER" and len(words) >= 2 and macro is None and via is None:
                    layer = words[1]
                elif head == "WIDTH" and layer and macro is None and via is None and len(words) >= 5 \
                        and float(words[1]) == 0.0:
                    lef["spacings"].setdefault(layer, float(words[2]))
                elif head == "WIDTH" and layer and macro is None and via is None and len(words) == 3:
                    lef["widths"].setdefault(layer, float(words[1]))
                elif head == "SPACING" and layer and macro is None and via is None and len(words) == 3:
                    lef["spacings"].setdefault(layer, float(words[1]))
                elif head.upper() == "VIA" and macro is None and len(words) >= 2:
                    via = words[1]
                    lef["vias"][via] = []
                    layer = None
                elif head == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    lef["macros"][words[1]] = macro
                    layer = None
                elif head == "SIZE" and macro is not None and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "PIN" and macro is not None:
                    pin = {"shapes": [], "direction": "", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                    stack.append(words[1])
                elif head == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif head == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif head == "LAYER" and (pin is not None or via is not None):
                    layer = words[1]
                    if via is not None and macro is None:
                        lef["vias"][via].append(layer)
                elif head == "RECT" and pin is not None and layer:
                    values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    pin["shapes"].append((layer, *values[:4]))
                elif head == "END" and len(words) >= 2:
                    if pin is not None and stack and words[1] == stack[-1]:
                        pin = None
                        stack.pop()
                    elif via is not None and words[1] == via:
                        via = None
                    elif macro is not None and words[1] in lef["macros"] and lef["macros"][words[1]] is macro:
                        macro = None
    return lef


def orient_box(orient, width, height, box):
    x1, y1, x2, y2 = box
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    transform = transforms[orient]
    ax, ay = transform(x1, y1)
    bx, by = transform(x2, y2)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF reader: die, components, pins, nets with their wiring, special nets
def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r"\"[^\"]*\"|\(|\)|;|[^\s();]+", text)


def statements(tokens, start):
    """Yield the statements of a section up to its END, and the index after it."""
    items = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return items, index + 2
        current.append(token)
        if token == ";":
            items.append(current)
            current = []
        index += 1
    raise CheckError("DEF section without END")


def read_points(words, index):
    points = []
    while index < len(words) and words[index] == "(":
        values = []
        index += 1
        while words[index] != ")":
            values.append(words[index])
            index += 1
        index += 1
        points.append(values)
    return points, index


def parse_routing(words, index, layout, special, net_name, default_width):
    """Parse ROUTED/FIXED/COVER wiring from words[index:]; return shapes."""
    shapes = []
    dbu = layout["dbu"]
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            break
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            if word == "NOSHIELD":
                continue
            layer = words[index]
            index += 1
            width = None
            taper = False
            if special and index < len(words) and re.match(r"^-?\d+$", words[index]):
                width = int(words[index]) / dbu
                index += 1
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "+", "SHAPE"):
                if words[index] == "TAPER":
                    taper = True
                    index += 1
                elif words[index] in ("TAPERRULE", "STYLE", "MASK"):
                    taper = taper or words[index] == "TAPERRULE"
                    index += 2
                elif words[index] == "+" and index + 1 < len(words) and words[index + 1] == "SHAPE":
                    index += 3
                elif words[index] == "SHAPE":
                    index += 2
                else:
                    break
            if width is None:
                width = default_width(layer, taper)
            previous = None
            while index < len(words) and words[index] not in ("NEW", ";", "+"):
                if words[index] == "(":
                    points, index = read_points(words, index)
                    for values in points:
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                        if previous is not None:
                            shapes.append({"kind": "wire", "layer": layer, "width": width, "special": special,
                                           "x1": previous[0] / dbu, "y1": previous[1] / dbu,
                                           "x2": x / dbu, "y2": y / dbu})
                        previous = (x, y)
                elif words[index] == "RECT":
                    # A patch is written as ( dx1 dy1 dx2 dy2 ) or as two points
                    points, index = read_points(words, index + 1)
                    ax, ay, bx, by = [int(value) for point in points for value in point][:4]
                    px, py = previous if previous else (0, 0)
                    shapes.append({"kind": "patch", "layer": layer, "width": None,
                                   "x1": (px + ax) / dbu, "y1": (py + ay) / dbu,
                                   "x2": (px + bx) / dbu, "y2": (py + by) / dbu})
                elif words[index] == "VIRTUAL":
                    points, index = read_points(words, index + 1)
                    values = points[0]
                    previous = (int(values[0]), int(values[1]))
                elif words[index] == "MASK":
                    index += 2
                elif words[index] == "DO" and special:
                    index += 6
                elif previous is not None and re.match(r"^[A-Za-z_]", words[index]):
                    via = words[index]
                    layers = layout["via_layers"].get(via)
                    if layers is not None:
                        layers = sorted((item for item in layers if layer_index(item) >= 0), key=layer_index)
                    if not layers:
                        raise CheckError(f"net {net_name}: via {via} is not defined in the LEF or the DEF")
                    px, py = previous[0] / dbu, previous[1] / dbu
                    shapes.append({"kind": "via", "name": via, "layers": layers, "layer": layers[0],
                                   "width": None, "x1": px, "y1": py, "x2": px, "y2": py})
                    index += 1
                    if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                else:
                    index += 1
            continue
        if word == "RECT" and special:
            layer = words[index + 1]
            index += 2
            if words[index] == "+":
                index += 3
            points, index = read_points(words, index)
            (ax, ay), (bx, by) = [(int(p[0]), int(p[1])) for p in points]
            shapes.append({"kind": "patch", "layer": layer, "width": None,
                           "x1": ax / dbu, "y1": ay / dbu, "x2": bx / dbu, "y2": by / dbu})
            continue
        if word == "POLYGON" and special:
            layer = words[index + 1]
            points, index = read_points(words, index + 2)
            xs = [int(p[0]) for p in points if p[0] != "*"]
            ys = [int(p[1]) for p in points if p[1] != "*"]
            shapes.append({"kind": "patch", "layer": layer, "width": None,
                           "x1": min(xs) / dbu, "y1": min(ys) / dbu, "x2": max(xs) / dbu, "y2": max(ys) / dbu})
            continue
        index += 1
    return shapes, index


def read_def(path, lef):
    tokens = tokens_of(path)
    layout = {"dbu": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "special": {}, "rows": [],
              "blockages": [], "placement_blockages": [], "ndr": {}, "via_layers": dict(lef["vias"]), "path": path}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS":
            layout["dbu"] = int(tokens[index + 3])
            index += 4
        elif token == "DIEAREA":
            points, after = read_points(tokens, index + 1)
            xs = [int(p[0]) for p in points]
            ys = [int(p[1]) for p in points]
            dbu = layout["dbu"]
            layout["die"] = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
            index = after
        elif token == "ROW" and tokens[index + 6] == "DO":
            x, y = int(tokens[index + 3]), int(tokens[index + 4])
            step = int(tokens[index + 11]) if tokens[index + 10] == "STEP" else 0
            height = lef["sites"].get(tokens[index + 2], (0.0, 3.78))[1]
            layout["rows"].append((x / layout["dbu"], y / layout["dbu"],
                                   (x + int(tokens[index + 7]) * step) / layout["dbu"], y / layout["dbu"] + height))
            index += 8
        elif token == "VIAS" and tokens[index + 2] == ";":
            items, index = statements(tokens, index + 3)
            for words in items:
                name = words[1]
                layers = []
                for position, word in enumerate(words):
                    if word == "LAYERS":
                        layers = words[position + 1:position + 4]
                    elif word in ("RECT", "POLYGON") and words[position - 1] == "+":
                        layers.append(words[position + 1])
                layout["via_layers"][name] = sorted(set(layers), key=lambda item: (layer_index(item), item))
        elif token == "NONDEFAULTRULES":
            items, index = statements(tokens, index + 3)
            for words in items:
                rule = {}
                for position, word in enumerate(words):
                    if word == "LAYER":
                        entry = {}
                        cursor = position + 2
                        while cursor < len(words) and words[cursor] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                            entry[words[cursor]] = int(words[cursor + 1]) / layout["dbu"]
                            cursor += 2
                        rule[words[position + 1]] = entry
                layout["ndr"][words[1]] = rule
        elif token == "COMPONENTS":
            items, index = statements(tokens, index + 3)
            for words in items:
                component = {"master": words[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
                for position, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                        component["status"] = word
                        component["x"] = int(words[position + 2]) / layout["dbu"]
                        component["y"] = int(words[position + 3]) / layout["dbu"]
                        component["orient"] = words[position + 5]
                layout["components"][words[1]] = component
        elif token == "PINS":
            items, index = statements(tokens, index + 3)
            for words in items:
                pin = {"net": words[1], "direction": "", "use": "SIGNAL", "ports": []}
                port = None
                position = 2
                while position < len(words):
                    word = words[position]
                    if word == "NET":
                        pin["net"] = words[position + 1]
                    elif word == "DIRECTION":
                        pin["direction"] = words[position + 1]
                    elif word == "USE":
                        pin["use"] = words[position + 1]
                    elif word == "PORT" or (word == "LAYER" and port is None):
                        port = {"shapes": [], "x": None, "y": None, "orient": "N"}
                        pin["ports"].append(port)
                        if word == "PORT":
                            position += 1
                            continue
                    if word == "LAYER":
                        layer = words[position + 1]
                        cursor = position + 2
                        while words[cursor] != "(":
                            cursor += 1
                        points, cursor = read_points(words, cursor)
                        (ax, ay), (bx, by) = [(int(p[0]), int(p[1])) for p in points[:2]]
                        port["shapes"].append((layer, ax, ay, bx, by))
                        position = cursor
                        continue
                    if word in ("PLACED", "FIXED", "COVER") and port is not None:
                        port["x"] = int(words[position + 2])
                        port["y"] = int(words[position + 3])
                        port["orient"] = words[position + 5]
                    position += 1
                layout["pins"][words[1]] = pin
        elif token == "BLOCKAGES":
            items, index = statements(tokens, index + 3)
            layout["blockages"] = [" ".join(words) for words in items]
            for words in items:
                layout["placement_blockages"].extend(read_placement_blockage(words, layout["dbu"]))
        elif token in ("NETS", "SPECIALNETS"):
            special = token == "SPECIALNETS"
            items, index = statements(tokens, index + 3)
            for words in items:
                read_net(words, layout, lef, special)
        else:
            index += 1
    if layout["die"] is None:
        raise CheckError(f"{path}: no DIEAREA")
    return layout


# Rectangles of a placement blockage, each with whether it is hard
def read_placement_blockage(words, dbu):
    if words[1:2] != ["PLACEMENT"]:
        return []
    hard = not any(word in ("SOFT", "PARTIAL") for word in words)
    boxes = []
    for position, word in enumerate(words):
        if word == "RECT":
            points, _ = read_points(words, position + 1)
            (ax, ay), (bx, by) = [(int(point[0]), int(point[1])) for point in points[:2]]
            boxes.append(((min(ax, bx) / dbu, min(ay, by) / dbu, max(ax, bx) / dbu, max(ay, by) / dbu), hard))
    return boxes


def read_net(words, layout, lef, special):
    name = words[1]
    net = {"name": name, "connections": [], "use": "SIGNAL", "ndr": None, "shapes": []}
    index = 2
    while index < len(words) and words[index] == "(":
        cursor = index + 1
        values = []
        while words[cursor] != ")":
            values.append(words[cursor])
            cursor += 1
        if len(values) >= 2:
            net["connections"].append((values[0], values[1]))
        index = cursor + 1
    # Find the rule before the wiring, because the width of a regular wire follows it
    for position in range(index, len(words) - 1):
        if words[position] == "+" and words[position + 1] == "NONDEFAULTRULE":
            net["ndr"] = words[position + 2]
        elif words[position] == "+" and words[position + 1] == "USE":
            net["use"] = words[position + 2]

    def default_width(layer, taper):
        if not taper and net["ndr"] and layer in layout["ndr"].get(net["ndr"], {}):
            return layout["ndr"][net["ndr"]][layer].get("WIDTH", lef["widths"].get(layer))
        return lef["widths"].get(layer)

    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                shapes, index = parse_routing(words, index + 1, layout, special, name, default_width)
                net["shapes"].extend(shapes)
                continue
            if special and keyword in ("RECT", "POLYGON"):
                shapes, index = parse_routing(words, index + 1, layout, special, name, default_width)
                net["shapes"].extend(shapes)
                continue
        index += 1
    (layout["special"] if special else layout["nets"])[name] = net


# Geometry helpers
def component_box(layout, lef, name):
    component = layout["components"][name]
    macro = lef["macros"].get(component["master"])
    if macro is None:
        raise CheckError(f"no LEF macro for {component['master']} ({name})")
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_shapes(layout, lef, instance, pin_name):
    component = layout["components"][instance]
    macro = lef["macros"][component["master"]]
    pin = macro["pins"].get(pin_name)
    if pin is None:
        return []
    width, height = macro["size"]
    boxes = []
    for layer, *box in pin["shapes"]:
        x1, y1, x2, y2 = orient_box(component["orient"], width, height, box)
        boxes.append((layer, component["x"] + x1, component["y"] + y1, component["x"] + x2, component["y"] + y2))
    return boxes


# Regular wires extend half their width past each point. Special wires end
# flush at their points, as OpenROAD reads and writes them.
def shape_box(shape):
    half = (shape["width"] or 0.0) / 2
    along_x = along_y = 0.0 if shape.get("special") else half
    if shape["y1"] == shape["y2"]:
        across_x, across_y = along_x, half
    elif shape["x1"] == shape["x2"]:
        across_x, across_y = half, along_y
    else:
        across_x = across_y = half
    return (min(shape["x1"], shape["x2"]) - across_x, min(shape["y1"], shape["y2"]) - across_y,
            max(shape["x1"], shape["x2"]) + across_x, max(shape["y1"], shape["y2"]) + across_y)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, tolerance=SIZE_TOLERANCE):
    return outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance \
        and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance


def shape_layers(shape):
    return shape["layers"] if shape["kind"] == "via" else [shape["layer"]]


# Settings from the flow's make file
def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error}")
    return settings


def synthesized_area(report_path, plan_path):
    if report_path:
        try:
            with open(report_path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read synthesis report {report_path}: {error}")
        match = re.search(r"Chip area for (?:module|top module) '?\\?[\w]+'?:\s*([\d.]+)", text)
        if match is None:
            match = re.search(r"^area\s+([\d.]+)", text, re.M)
        if match is None:
            raise CheckError(f"no total area in {report_path}")
        return float(match.group(1)), report_path
    if plan_path:
        try:
            with open(plan_path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read floorplan record {plan_path}: {error}")
        cells = re.search(r"set plan_cell_area ([\d.]+)", text)
        macros = re.search(r"set plan_macro_area ([\d.]+)", text)
        if not cells or not macros:
            raise CheckError(f"no cell or macro area in {plan_path}")
        return float(cells.group(1)) + float(macros.group(1)), plan_path
    raise CheckError("neither a synthesis report nor a floorplan record given")


# Checks
class Checker:
    def __init__(self, layout, lef, keepout_size=None):
        self.layout = layout
        self.lef = lef
        self.keepout_size = keepout_size
        self.failures = []
        self.passes = 0

    def verdict(self, item, ok, detail):
        status = "pass" if ok else "FAIL"
        print(f"check_floorplan: {status:4} {item}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures.append(item)

    # Keep-out at the southwest corner, by its own size where given, else a
    # quarter of the die's width by a third of its height
    def regions(self):
        x1, y1, x2, y2 = self.layout["die"]
        if self.keepout_size is not None:
            width, height = self.keepout_size
            return (x1, y1, x1 + width, y1 + height)
        keepout = (x1, y1, x1 + (x2 - x1) / 4, y1 + (y2 - y1) / 3)
        return keepout

    def check_outline(self, settings):
        x1, y1, x2, y2 = self.layout["die"]
        aspect = (x2 - x1) / (y2 - y1)
        target = float(settings.get("DIE_ASPECT", "0") or 0)
        self.verdict("aspect", abs(aspect - 2.0) <= 2.0 * ASPECT_TOLERANCE and target == 2.0,
                     f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, {aspect:.4f}:1 (settings DIE_ASPECT {target})")

    def check_fixed_outline(self, rows, width, height):
        x1, y1, x2, y2 = self.layout["die"]
        core = self.core_box()

        # Rows are cut around the keep-out and the SRAMs, so count their heights
        row_origins = sorted({round(row[1], 3) for row in self.layout["rows"]})
        ok = len(row_origins) == rows and abs(x2 - x1 - width) <= SIZE_TOLERANCE \
            and abs(y2 - y1 - height) <= SIZE_TOLERANCE
        self.verdict("fixed outline", ok,
                     f"{len(row_origins)} rows in {len(self.layout['rows'])} pieces, die {x2 - x1:.2f} x {y2 - y1:.2f} um, "
                     f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um; "
                     f"fixed at {rows} rows, die {width:.2f} x {height:.2f} um")

    def check_utilization(self, settings, used_area, source, halo, fixed_outline=False):
        core = self.core_box()
        keepout = self.regions()
        blocked = (keepout[0], keepout[1], keepout[2] + halo, keepout[3] + halo)
        cut_x = max(0.0, min(core[2], blocked[2]) - max(core[0], blocked[0]))
        cut_y = max(0.0, min(core[3], blocked[3]) - max(core[1], blocked[1]))
        free = (core[2] - core[0]) * (core[3] - core[1]) - cut_x * cut_y
        utilization = 100.0 * used_area / free

        # A fixed outline states its utilization rather than meeting 52%
        if fixed_outline:
            print(f"check_floorplan: note utilization: {used_area:.0f} um2 (from {source}) over {free:.0f} um2 "
                  f"free core = {utilization:.2f}% in the fixed outline (reported, not held to 52%)")
            return
        target = 100.0 * float(settings.get("CORE_UTILIZATION", "0") or 0)
        ok = abs(utilization - 52.0) <= UTILIZATION_TOLERANCE and abs(target - 52.0) < 1e-6
        self.verdict("utilization", ok,
                     f"{used_area:.0f} um2 (from {source}) over {free:.0f} um2 free core = {utilization:.2f}% "
                     f"(target 52% +/- {UTILIZATION_TOLERANCE}, settings CORE_UTILIZATION {target:.0f}%)")

    def core_box(self):
        rows = self.layout["rows"]
        if not rows:
            return self.layout["die"]
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))

    def check_keepout(self, halo):
        keepout = self.regions()
        halo_box = (keepout[0], keepout[1], keepout[2] + halo, keepout[3] + halo)
        cells_in = []
        cells_halo = []
        for name, component in self.layout["components"].items():
            if component["status"] == "UNPLACED":
                continue
            box = component_box(self.layout, self.lef, name)
            if overlaps(box, keepout):
                cells_in.append(f"{name} {fmt_box(box)}")
            elif overlaps(box, halo_box):
                cells_halo.append(f"{name} {fmt_box(box)}")
        self.verdict("keep-out cells", not cells_in, f"{len(cells_in)} cells in the keep-out {fmt_box(keepout)}"
                     + (f", e.g. {cells_in[:3]}" if cells_in else ""))
        self.verdict("keep-out halo cells", not cells_halo,
                     f"{len(cells_halo)} cells in the {halo:.0f} um halo" + (f", e.g. {cells_halo[:3]}" if cells_halo else ""))

        wires = []
        for net in self.layout["nets"].values():
            for shape in net["shapes"]:
                if overlaps(shape_box(shape), keepout) and \
                        any(layer_index(layer) < layer_index("TopMetal2") for layer in shape_layers(shape)):
                    wires.append(f"{net['name']} {shape['layer']} {fmt_box(shape_box(shape))}")
        self.verdict("keep-out routing", not wires, f"{len(wires)} signal shapes below TopMetal2 in the keep-out"
                     + (f", e.g. {wires[:3]}" if wires else ""))

        grid_in = []
        grid_halo = []
        for net in self.layout["special"].values():
            for shape in net["shapes"]:
                layers = shape_layers(shape)
                if not any(0 <= layer_index(layer) < layer_index("TopMetal2") for layer in layers):
                    continue
                box = shape_box(shape)
                if overlaps(box, keepout):
                    grid_in.append(f"{net['name']} {shape['layer']} {fmt_box(box)}")
                elif overlaps(box, halo_box):
                    grid_halo.append(f"{net['name']} {shape['layer']} {fmt_box(box)}")
        self.verdict("keep-out grid", not grid_in, f"{len(grid_in)} grid shapes below TopMetal2 in the keep-out"
                     + (f", e.g. {grid_in[:3]}" if grid_in else ""))
        self.verdict("keep-out halo grid", not grid_halo, f"{len(grid_halo)} grid shapes in the halo"
                     + (f", e.g. {grid_halo[:3]}" if grid_halo else ""))

    def check_keepout_rows(self, halo):
        keepout = self.regions()
        halo_box = tuple(round(value, 3) for value in (keepout[0], keepout[1], keepout[2] + halo, keepout[3] + halo))
        rows_in = [fmt_box(row) for row in self.layout["rows"] if overlaps(row, halo_box)]
        hard = [box for box, is_hard in self.layout["placement_blockages"] if is_hard]
        covering = [box for box in hard if covers(box, halo_box)]
        self.verdict("keep-out rows", not rows_in and bool(covering),
                     f"{len(rows_in)} rows in the halo box {fmt_box(halo_box, 2)}"
                     + (f", e.g. {rows_in[:3]}" if rows_in else "")
                     + (f"; covered by the placement blockage {fmt_box(covering[0], 2)}" if covering else
                        f"; none of the {len(hard)} hard placement blockages covers it"
                        + (f", e.g. {', '.join(fmt_box(box, 2) for box in hard[:3])}" if hard else "")))

    def pin_place(self, name):
        pin = self.layout["pins"][name]
        for port in pin["ports"]:
            if port["x"] is not None:
                layers = [shape[0] for shape in port["shapes"]]
                return port["x"] / self.layout["dbu"], port["y"] / self.layout["dbu"], layers
        return None

    def edge_of(self, x, y):
        x1, y1, x2, y2 = self.layout["die"]
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        return min(distances, key=distances.get)

    def check_pins(self, halo):
        keepout = self.regions()
        halo_east = keepout[2] + halo
        wrong = []
        counts = defaultdict(int)
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            place = self.pin_place(name)
            if place is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y, layers = place
            edge = self.edge_of(x, y)
            base = name.split("[")[0]
            if base.startswith("stamp_"):
                expected = "south"
                if edge == "south" and x <= halo_east:
                    wrong.append(f"{name} at x {x:.1f} within the keep-out or its halo")
            elif base in ("core_clk", "core_rst_n"):
                expected = "south"
                if edge == "south" and not (halo_east < x <= halo_east + CLOCK_PIN_REACH):
                    wrong.append(f"{name} at x {x:.1f}, not within {CLOCK_PIN_REACH:.0f} um east of the halo "
                                 f"({halo_east:.1f})")
                if base == "core_clk" and layers != ["Metal4"]:
                    wrong.append(f"core_clk on {layers}, not Metal4")
            elif base.startswith("link_"):
                expected = "east"
            elif base in ("scan_en", "test_mode", "scan_in", "scan_out"):
                expected = "west"
            else:
                expected = None
                wrong.append(f"{name} has no planned edge")
            if expected and edge != expected:
                wrong.append(f"{name} on the {edge} edge, planned {expected}")
            if expected:
                counts[expected] += 1
        summary = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
        self.verdict("pin sides", not wrong, f"{summary}" + (f"; {len(wrong)} wrong: {wrong[:5]}" if wrong else ""))

    def check_macros(self, sram_master):
        macros = [(name, component) for name, component in self.layout["components"].items()
                  if component["master"] == sram_master]
        problems = []
        if len(macros) != 8:
            problems.append(f"{len(macros)} SRAMs, 8 expected")
        core_top = self.core_box()[3]
        placed = []
        for name, component in macros:
            box = component_box(self.layout, self.lef, name)
            if component["orient"] not in UPRIGHT:
                problems.append(f"{name} orientation {component['orient']} is not upright")
            if core_top - box[3] > MACRO_NORTH_REACH:
                problems.append(f"{name} top at y {box[3]:.1f}, {core_top - box[3]:.1f} um below the core's north edge")
            placed.append((box[0], name, box, self.pin_side(name)))
        placed.sort()
        channels = []
        for pair in range(len(placed) // 2):
            west, east = placed[2 * pair], placed[2 * pair + 1]
            if west[3] != "east" or east[3] != "west":
                problems.append(f"pair {pair}: pins face {west[3]} and {east[3]}, not each other")
            channels.append(east[2][0] - west[2][2])
        self.verdict("macros", not problems,
                     f"{len(macros)} SRAMs, channels {', '.join(f'{width:.1f}' for width in channels)} um"
                     + (f"; {problems[:4]}" if problems else ""))

    def pin_side(self, instance):
        box = component_box(self.layout, self.lef, instance)
        sides = defaultdict(int)
        component = self.layout["components"][instance]
        for pin_name, pin in self.lef["macros"][component["master"]]["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            for layer, x1, y1, x2, y2 in pin_shapes(self.layout, self.lef, instance, pin_name):
                distances = {"west": x1 - box[0], "east": box[2] - x2, "south": y1 - box[1], "north": box[3] - y2}
                sides[min(distances, key=distances.get)] += 1
        return max(sides, key=sides.get) if sides else "none"

    def check_layers(self, settings):
        top = settings.get("MAX_ROUTING_LAYER") or settings.get("SIGNAL_LAYERS", "").split("-")[-1]
        ok = top in ROUTING_ORDER and layer_index(top) <= layer_index("TopMetal1")
        self.verdict("routing layer setting", ok, f"top signal layer {top or 'not set'} (at most TopMetal1)")
        used = []
        for kind in ("nets", "special"):
            for net in self.layout[kind].values():
                for shape in net["shapes"]:
                    if "TopMetal2" in shape_layers(shape):
                        used.append(net["name"])
        for name, pin in self.layout["pins"].items():
            for port in pin["ports"]:
                if any(shape[0] == "TopMetal2" for shape in port["shapes"]):
                    used.append(f"pin {name}")
        self.verdict("TopMetal2", not used, f"{len(used)} shapes on TopMetal2" + (f", e.g. {sorted(set(used))[:3]}" if used else ""))

    def check_reference(self, reference, sram_master, scope="all"):
        if scope == "pins":
            print("check_floorplan: note reference scope pins: the pin sides and the order along each side "
                  "are held, the outline, rows, SRAMs, blockages and pin positions are not")
        else:
            self.check_reference_outline(reference, sram_master)
        self.check_reference_pins(reference)

    def check_reference_outline(self, reference, sram_master):
        same_die = self.layout["die"] == reference.layout["die"]
        same_rows = sorted(self.layout["rows"]) == sorted(reference.layout["rows"])
        x1, y1, x2, y2 = self.layout["die"]
        self.verdict("reference outline", same_die and same_rows,
                     f"die {fmt_box(self.layout['die'])}, {x2 - x1:.2f} x {y2 - y1:.2f} um, "
                     f"{len(self.layout['rows'])} rows; reference die {fmt_box(reference.layout['die'])}, "
                     f"{len(reference.layout['rows'])} rows" + ("" if same_rows else ", rows differ"))

        # Macros and blockages
        def macros(layout):
            return {name: (component["status"], component["x"], component["y"], component["orient"])
                    for name, component in layout["components"].items() if component["master"] == sram_master}
        ours, theirs = macros(self.layout), macros(reference.layout)
        moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
        extra = sorted(set(self.layout["blockages"]) ^ set(reference.layout["blockages"]))
        if len(self.layout["blockages"]) != len(reference.layout["blockages"]) and not extra:
            extra = ["blockage counts differ"]
        self.verdict("reference SRAM keep-out", bool(theirs) and not moved and not extra,
                     f"{len(ours)} SRAMs and {len(self.layout['blockages'])} blockages against the reference's "
                     f"{len(theirs)} and {len(reference.layout['blockages'])}"
                     + (f"; SRAMs placed otherwise: {moved[:3]}" if moved else "")
                     + (f"; blockages in one only: {extra[:3]}" if extra else ""))

    # Pin sides and the order along each side
    def check_reference_pins(self, reference):
        def sides(checker):
            placed = {}
            for name, pin in checker.layout["pins"].items():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                place = checker.pin_place(name)
                if place is None:
                    placed[name] = ("unplaced", 0.0, 0.0)
                    continue
                x, y, _ = place
                placed[name] = (checker.edge_of(x, y), x, y)
            return placed
        ours, theirs = sides(self), sides(reference)
        missing = sorted(set(ours) ^ set(theirs))
        wrong_side = sorted(name for name in set(ours) & set(theirs) if ours[name][0] != theirs[name][0])
        self.verdict("reference pin sides", bool(theirs) and not missing and not wrong_side,
                     f"{len(ours)} signal pins against the reference's {len(theirs)}"
                     + (f"; in one only: {missing[:5]}" if missing else "")
                     + (f"; {len(wrong_side)} on another side: "
                        + ", ".join(f"{name} {ours[name][0]} (reference {theirs[name][0]})" for name in wrong_side[:5])
                        if wrong_side else ""))

        def along(placed, edge):
            coordinate = 1 if edge in ("south", "north") else 2
            return sorted((name for name in placed if placed[name][0] == edge),
                          key=lambda name: (placed[name][coordinate], name))
        out_of_order = []
        counts = []
        for edge in ("south", "east", "north", "west"):
            mine, reference_order = along(ours, edge), along(theirs, edge)
            counts.append(f"{len(mine)} {edge}")
            for position, (name, expected) in enumerate(zip(mine, reference_order)):
                if name != expected:
                    out_of_order.append(f"{edge} pin {position} is {name}, reference {expected}")
                    break
            if len(mine) != len(reference_order):
                out_of_order.append(f"{len(mine)} {edge} pins, reference {len(reference_order)}")
        moved_pins = sorted(name for name in set(ours) & set(theirs) if ours[name] != theirs[name])
        self.verdict("reference pin order", not out_of_order,
                     f"{', '.join(counts)} in the reference's order; pins at other positions: {len(moved_pins)}"
                     + (f" {moved_pins[:3]}" if moved_pins else "")
                     + (f"; {out_of_order[:4]}" if out_of_order else ""))


def fmt_box(box, digits=1):
    return "(" + " ".join(f"{value:.{digits}f}" for value in box) + ")"


# Scan chains
def cell_kind(lef, master):
    pins = lef["macros"].get(master, {}).get("pins", {})
    if "SCD" in pins and "SCE" in pins:
        return "scan_flop"
    if "GCLK" in pins:
        return "clock_gate"
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    inputs = [name for name in signal if pins[name]["direction"] == "INPUT"]
    outputs = [name for name in signal if pins[name]["direction"] == "OUTPUT"]
    if inputs == ["A"] and len(outputs) == 1:
        return "inverter" if outputs == ["Y"] else "buffer"
    if "CLK" in pins:
        return "flop"
    if master.startswith("sg13g2_tie"):
        return "tie"
    return "logic"


class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for name, net in layout["nets"].items():
            for instance, pin in net["connections"]:
                self.pin_net[(instance, pin)] = name
                if instance == "PIN":
                    direction = layout["pins"].get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    else:
                        self.loads[name].append(("PIN", pin))
                    continue
                master = layout["components"].get(instance, {}).get("master")
                lef_pin = lef["macros"].get(master, {}).get("pins", {}).get(pin)
                if lef_pin and lef_pin["direction"] == "OUTPUT":
                    self.driver[name] = (instance, pin)
                else:
                    self.loads[name].append((instance, pin))
        self.kinds = {name: cell_kind(lef, component["master"]) for name, component in layout["components"].items()}

    def trace_back(self, net, through_gates):
        """Walk a net back through buffers (and clock gates); return the root."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return ("none", None)
            instance, pin = driver
            if instance == "PIN":
                return ("port", pin)
            kind = self.kinds.get(instance)
            if kind in ("buffer", "inverter"):
                net = self.pin_net.get((instance, "A"))
            elif kind == "clock_gate" and through_gates:
                net = self.pin_net.get((instance, "CLK"))
            elif kind == "tie":
                return ("constant", instance)
            else:
                return ("cell", instance)
            if net is None:
                return ("none", None)
        return ("loop", None)


def output_pin_net(netlist, instance):
    master = netlist.layout["components"][instance]["master"]
    for pin, info in netlist.lef["macros"][master]["pins"].items():
        if info["direction"] == "OUTPUT":
            return netlist.pin_net.get((instance, pin))
    return None


# Timing repair can string a dozen buffers and inverters between a flop's Q
# and the next scan input, where Q also feeds logic
SCAN_BUFFER_DEPTH = 32


def leads_to_scan(netlist, net, chain, depth=SCAN_BUFFER_DEPTH):
    if net is None or depth == 0:
        return False
    for instance, pin in netlist.loads.get(net, []):
        if instance == "PIN" and pin == f"scan_out[{chain}]":
            return True
        if netlist.kinds.get(instance) == "scan_flop" and pin == "SCD":
            return True
        if netlist.kinds.get(instance) in ("buffer", "inverter") and pin == "A" \
                and leads_to_scan(netlist, output_pin_net(netlist, instance), chain, depth - 1):
            return True
    return False


def check_chains(checker, unstitched_ok):
    layout, lef = checker.layout, checker.lef
    netlist = Netlist(layout, lef)
    flops = [name for name, kind in netlist.kinds.items() if kind == "scan_flop"]
    plain = [name for name, kind in netlist.kinds.items() if kind == "flop"]
    domain = {}
    for flop in flops:
        net = netlist.pin_net.get((flop, "CLK"))
        kind, root = netlist.trace_back(net, True) if net else ("none", None)
        domain[flop] = root if kind == "port" else f"?{kind}"
    print(f"check_floorplan: {len(flops)} scan flops, {len(plain)} plain flops; "
          f"{sum(1 for value in domain.values() if value == 'core_clk')} on core_clk, "
          f"{sum(1 for value in domain.values() if value == 'link_clk')} on link_clk")
    checker.verdict("scan flops", not plain and flops and all(value in ("core_clk", "link_clk") for value in domain.values()),
                    f"{len(plain)} flops without scan, "
                    f"{sum(1 for value in domain.values() if value not in ('core_clk', 'link_clk'))} scan flops "
                    "whose clock does not trace to core_clk or link_clk")

    # Shift enables of flops and clock gates
    bad_enable = []
    for name, kind in netlist.kinds.items():
        if kind in ("scan_flop", "clock_gate"):
            net = netlist.pin_net.get((name, "SCE"))
            if net is None or netlist.trace_back(net, False) != ("port", "scan_en"):
                bad_enable.append(name)
    checker.verdict("scan enable", not bad_enable,
                    f"{len(bad_enable)} scan flops or clock gates whose SCE is not on scan_en"
                    + (f", e.g. {bad_enable[:3]}" if bad_enable else ""))

    # Synchronizer first stages
    first_stage = set()
    for flop in flops:
        net = netlist.pin_net.get((flop, "D"))
        kind, source = netlist.trace_back(net, False) if net else ("none", None)
        if kind == "constant" or (kind == "cell" and source in domain and domain[source] != domain[flop]):
            first_stage.add(flop)
        if re.search(r"(^|\.)meta\b", flop.replace("\\", "")):
            first_stage.add(flop)

    stitched = []
    for chain in range(SCAN_CHAINS):
        out_net = netlist.pin_net.get(("PIN", f"scan_out[{chain}]"))
        kind, root = netlist.trace_back(out_net, False) if out_net else ("none", None)
        stitched.append(kind == "cell" and netlist.kinds.get(root) == "scan_flop")
    if not any(stitched):
        checker.verdict("scan chains", unstitched_ok, "not stitched yet: no scan_out is driven by a scan flop"
                        + (" (allowed before stitching)" if unstitched_ok else ""))
        return

    seen = {}
    problems = []
    for chain in range(SCAN_CHAINS):
        members = []
        net = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        ended = False
        for _ in range(len(flops) + 1000):
            if net is None:
                problems.append(f"chain {chain}: broken after {len(members)} flops")
                break
            nexts = []
            buffers = []
            for instance, pin in netlist.loads.get(net, []):
                if instance == "PIN" and pin == f"scan_out[{chain}]":
                    ended = True
                elif instance == "PIN" and pin.startswith("scan_out"):
                    problems.append(f"chain {chain} reaches {pin}")
                elif netlist.kinds.get(instance) == "scan_flop" and pin == "SCD":
                    nexts.append(("flop", instance))
                elif netlist.kinds.get(instance) in ("buffer", "inverter") and pin == "A":
                    buffers.append(instance)

            # Follow a buffer only where it leads on to scan data, because Q also feeds logic
            if not nexts and not ended:
                nexts = [("buffer", instance) for instance in buffers
                         if leads_to_scan(netlist, output_pin_net(netlist, instance), chain)]
            if ended:
                break
            if len(nexts) != 1:
                problems.append(f"chain {chain}: {len(nexts)} scan paths after {len(members)} flops")
                break
            kind, instance = nexts[0]
            if kind == "flop":
                if instance in seen:
                    problems.append(f"{instance} in chains {seen[instance]} and {chain}")
                    break
                seen[instance] = chain
                members.append(instance)
                net = netlist.pin_net.get((instance, "Q"))
            else:
                net = output_pin_net(netlist, instance)
        domains = sorted({domain[flop] for flop in members})
        expected = "link_clk" if chain == LINK_CHAIN else "core_clk"
        last = members[-1] if members else None
        state = "ok"
        if not ended:
            state = "open"
        elif domains != [expected]:
            problems.append(f"chain {chain}: clocks {domains}, expected {expected}")
        if last in first_stage:
            problems.append(f"chain {chain} ends on the synchronizer first stage {last}")
        print(f"check_floorplan: chain {chain}: {len(members)} flops, {','.join(domains)}, "
              f"last {last}, {state}")
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, e.g. {missing[:3]}")
    link_outside = [flop for flop in flops if domain[flop] == "link_clk" and seen.get(flop) != LINK_CHAIN]
    if link_outside:
        problems.append(f"{len(link_outside)} link_clk flops outside chain {LINK_CHAIN}")
    checker.verdict("scan chains", not problems, f"{len(seen)} of {len(flops)} scan flops in {SCAN_CHAINS} chains"
                    + (f"; {problems[:5]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth-report")
    parser.add_argument("--floorplan-record")
    parser.add_argument("--sram", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--unstitched-ok", action="store_true")
    parser.add_argument("--reference", help="DEF of a layout whose outline, SRAM keep-out and pins must be kept")
    parser.add_argument("--reference-scope", choices=("all", "pins"), default="all",
                        help="pins: hold only the reference's pin sides and the order along each side")
    parser.add_argument("--keepout-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep-out size in um (default a quarter of the die's width by a third of its height)")
    parser.add_argument("--fixed-outline", nargs=3, metavar=("ROWS", "DIE_WIDTH", "DIE_HEIGHT"),
                        help="rows and die size in um that the outline is fixed at")
    args = parser.parse_args()
    if args.reference_scope != "all" and not args.reference:
        parser.error("--reference-scope needs --reference")
    fixed_outline = None
    if args.fixed_outline:
        try:
            fixed_outline = (int(args.fixed_outline[0]), float(args.fixed_outline[1]), float(args.fixed_outline[2]))
        except ValueError:
            parser.error(f"--fixed-outline takes a row count and the die width and height: {args.fixed_outline}")

    try:
        print(f"check_floorplan: reading {len(args.lef)} LEF files")
        lef = read_lef(args.lef)
        print(f"check_floorplan: reading {args.def_file}")
        layout = read_def(args.def_file, lef)
        settings = read_settings(args.settings)
        print(f"check_floorplan: {len(layout['components'])} components, {len(layout['pins'])} pins, "
              f"{len(layout['nets'])} nets, {len(layout['special'])} special nets")
        if not layout["components"] or not layout["pins"]:
            raise CheckError("the DEF holds no components or no pins")

        checker = Checker(layout, lef, args.keepout_size)
        reference = None
        if args.reference:
            print(f"check_floorplan: reading the reference {args.reference}")
            reference = Checker(read_def(args.reference, lef), lef)
        halo = float(settings.get("KEEPOUT_HALO", "20") or 20)
        if halo != 20.0:
            checker.verdict("halo setting", False, f"KEEPOUT_HALO {halo}, planned 20 um")
        if args.keepout_size:
            print(f"check_floorplan: keep-out {args.keepout_size[0]:.2f} x {args.keepout_size[1]:.2f} um by its own size, "
                  f"halo {halo:.0f} um")

        used_area, source = synthesized_area(args.synth_report, args.floorplan_record)
        checker.check_outline(settings)
        if fixed_outline:
            checker.check_fixed_outline(*fixed_outline)
        checker.check_utilization(settings, used_area, source, halo,
                                  fixed_outline=reference is not None or fixed_outline is not None)
        checker.check_keepout(halo)
        checker.check_keepout_rows(halo)
        checker.check_pins(halo)
        checker.check_macros(args.sram)
        checker.check_layers(settings)
        if reference is not None:
            checker.check_reference(reference, args.sram, args.reference_scope)
        check_chains(checker, args.unstitched_ok)
    except CheckError as error:
        print(f"check_floorplan: ERROR {error}")
        print("check_floorplan: FAIL (could not run)")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: ERROR cannot parse the input: {type(error).__name__} {error}")
        print("check_floorplan: FAIL (could not run)")
        return 1

    if checker.failures:
        print(f"check_floorplan: FAIL {len(checker.failures)} of {len(checker.failures) + checker.passes} items: "
              f"{', '.join(checker.failures)}")
        return 1
    print(f"check_floorplan: PASS {checker.passes} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
