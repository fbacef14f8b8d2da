#!/usr/bin/env python3
# Clock trunk layers and widths

import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import CheckError, cell_kind, layer_index, orient_box, read_lef

CLOCKS = ("core_clk", "link_clk")
TRUNK_LAYERS = ("Metal4", "Metal5")
LOWEST_TRUNK = layer_index("Metal4")
HIGHEST_TRUNK = layer_index("Metal5")

# A pin's via stack may step aside by up to this much between two cuts, as
# the router offsets a via to clear a neighbour; a larger step is routing.
STACK_STEP = 0.5
SNAP = 1e-6

HEADER = """\
Clock trunk nets of {design}

A trunk net is a net of the core_clk or link_clk tree, from the clock port
through buffers, inverters and clock gates, that loads a clock buffer, an
inverter or a clock gate. A leaf net is one whose loads are flops and SRAM
clock pins alone. Antenna diodes are no loads.

Every trunk wire must lie on Metal4 or Metal5 at {double:.2f} um or wider, under
a rule with double spacing on both layers. Pin access is the exception: a
via stack from a pin up to Metal4, with steps of at most {step} um between
its cuts, the wires that join its cuts and the patches at its cuts. A
narrower Metal4 or Metal5 wire at the top of a stack counts as its landing
only where the via's own metal and the net's full-width wires cover it
whole. Any other shape below Metal4 or above Metal5, and any other narrow
wire, fails.
"""


# LEF vias with the metal of each layer
def read_lef_vias(paths):
    vias = {}
    for path in paths:
        via = layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ; ").split()
                if not words:
                    continue
                head = words[0].upper()
                if head == "VIA" and len(words) >= 2 and words[1] != ";":
                    via = words[1]
                    vias[via] = defaultdict(list)
                elif via and head == "LAYER":
                    layer = words[1]
                elif via and head == "RECT" and layer:
                    values = [float(word) for word in words[1:5]]
                    vias[via][layer].append(tuple(values))
                elif via and head == "END" and len(words) >= 2 and words[1] == via:
                    via = layer = None
                elif head == "MACRO":
                    break
    return vias


def tokens_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r"\"[^\"]*\"|\(|\)|;|[^\s();]+", text)


def section(tokens, index):
    """Return the statements of a section and the index after its END."""
    items = []
    current = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            return items, index + 2
        if token == ";":
            items.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise CheckError("DEF section without END")


def read_points(words, index):
    points = []
    while index < len(words) and words[index] == "(":
        index += 1
        values = []
        while words[index] != ")":
            values.append(words[index])
            index += 1
        points.append(values)
        index += 1
    return points, index


# DEF vias: rule-built arrays get their outline from cuts and enclosures
def def_via(words, dbu):
    shapes = defaultdict(list)
    fields = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            keyword = words[index + 1]
            if keyword == "RECT":
                layer = words[index + 2]
                points, index = read_points(words, index + 3)
                (ax, ay), (bx, by) = [(int(p[0]) / dbu, int(p[1]) / dbu) for p in points[:2]]
                shapes[layer].append((ax, ay, bx, by))
                continue
            fields[keyword] = words[index + 2:index + 8]
            index += 2
            continue
        index += 1
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"][:3]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][:2])
        space_x, space_y = (int(value) for value in fields.get("CUTSPACING", ["0", "0"])[:2])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
        enclosure = [int(value) for value in fields.get("ENCLOSURE", ["0"] * 4)[:4]]
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        for layer, (enclosure_x, enclosure_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            half_x, half_y = array_x / 2 + enclosure_x, array_y / 2 + enclosure_y
            shapes[layer].append((-half_x / dbu, -half_y / dbu, half_x / dbu, half_y / dbu))
        shapes[cut].append((-array_x / 2 / dbu, -array_y / 2 / dbu, array_x / 2 / dbu, array_y / 2 / dbu))
    return shapes


def read_routing(words, index, layout, net):
    """Read the wiring that follows + ROUTED, FIXED or COVER up to the next option."""
    dbu = layout["dbu"]
    while index < len(words) and words[index] not in ("+",):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
        layer = words[index]
        index += 1
        rule = net["ndr"]
        taper = False
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if words[index] == "TAPER":
                rule, taper = None, True
                index += 1
            else:
                if words[index] == "TAPERRULE":
                    rule, taper = words[index + 1], True
                index += 2
        width = layout["ndr"].get(rule, {}).get(layer, {}).get("WIDTH") if rule else None
        if width is None:
            width = layout["lef"]["widths"].get(layer)
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                points, index = read_points(words, index)
                for values in points:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) / dbu if len(values) > 2 else None
                    if previous is not None:
                        net["shapes"].append({"kind": "wire", "layer": layer, "width": width, "taper": taper,
                                              "x1": previous[0] / dbu, "y1": previous[1] / dbu,
                                              "x2": x / dbu, "y2": y / dbu,
                                              "ext1": previous[2], "ext2": extension})
                    previous = (x, y, extension)
            elif word == "RECT":
                points, index = read_points(words, index + 1)
                ax, ay, bx, by = (int(value) for value in points[0][:4])
                px, py = previous[:2] if previous else (0, 0)
                net["shapes"].append({"kind": "patch", "layer": layer, "taper": taper,
                                      "x": px / dbu, "y": py / dbu,
                                      "box": ((px + ax) / dbu, (py + ay) / dbu, (px + bx) / dbu, (py + by) / dbu)})
            elif word == "VIRTUAL":
                points, index = read_points(words, index + 1)
                previous = (int(points[0][0]), int(points[0][1]), None)
            elif word == "MASK":
                index += 2
            elif re.match(r"^[A-Za-z_]", word) and previous is not None:
                shapes = layout["vias"].get(word)
                if shapes is None:
                    raise CheckError(f"net {net['name']}: via {word} is defined in neither the LEF nor the DEF")
                layers = sorted((name for name in shapes if layer_index(name) >= 0), key=layer_index)
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                net["shapes"].append({"kind": "via", "name": word, "layers": layers, "taper": taper,
                                      "x": previous[0] / dbu, "y": previous[1] / dbu})
            else:
                index += 1
    return index


def read_def(path, lef, vias, wiring_of):
    tokens = tokens_of(path) + [";"] * 3
    layout = {"dbu": 1000, "design": "", "components": {}, "pins": {}, "nets": {}, "ndr": {},
              "vias": dict(vias), "lef": lef}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "DESIGN" and tokens[index + 2] == ";" and not layout["design"]:
            layout["design"] = tokens[index + 1]
            index += 3
        elif token == "UNITS":
            layout["dbu"] = int(tokens[index + 3])
            index += 4
        elif token == "VIAS" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3)
            for words in items:
                layout["vias"][words[1]] = def_via(words, layout["dbu"])
        elif token == "NONDEFAULTRULES" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3)
            for words in items:
                rule = {}
                for position, word in enumerate(words):
                    if word == "LAYER" and words[position - 1] == "+":
                        entry = {}
                        cursor = position + 2
                        while cursor + 1 < len(words) and words[cursor] in ("WIDTH", "SPACING", "WIREEXT",
                                                                             "DIAGWIDTH"):
                            entry[words[cursor]] = int(words[cursor + 1]) / layout["dbu"]
                            cursor += 2
                        rule[words[position + 1]] = entry
                layout["ndr"][words[1]] = rule
        elif token == "COMPONENTS" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3)
            for words in items:
                component = {"master": words[2], "x": 0.0, "y": 0.0, "orient": "N"}
                for position, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                        component["x"] = int(words[position + 2]) / layout["dbu"]
                        component["y"] = int(words[position + 3]) / layout["dbu"]
                        component["orient"] = words[position + 5]
                layout["components"][words[1]] = component
        elif token == "PINS" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3)
            for words in items:
                layout["pins"][words[1]] = read_pin(words, layout["dbu"])
        elif token == "NETS" and tokens[index + 2] == ";":
            items, index = section(tokens, index + 3)
            for words in items:
                read_net(words, layout, wiring_of)
        else:
            index += 1
    if not layout["nets"]:
        raise CheckError(f"{path}: no NETS section")
    return layout


def read_pin(words, dbu):
    pin = {"net": words[1], "direction": "", "ports": []}
    port = None
    position = 2
    while position < len(words):
        word = words[position]
        if word == "NET":
            pin["net"] = words[position + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[position + 1]
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"shapes": [], "x": 0, "y": 0, "orient": "N"}
            pin["ports"].append(port)
        if word == "LAYER":
            cursor = position + 2
            while words[cursor] != "(":
                cursor += 1
            points, cursor = read_points(words, cursor)
            (ax, ay), (bx, by) = [(int(p[0]), int(p[1])) for p in points[:2]]
            port["shapes"].append((words[position + 1], ax, ay, bx, by))
            position = cursor
            continue
        if word in ("PLACED", "FIXED", "COVER") and port is not None:
            port["x"], port["y"] = int(words[position + 2]), int(words[position + 3])
            port["orient"] = words[position + 5]
        position += 1
    boxes = []
    for port in pin["ports"]:
        for layer, ax, ay, bx, by in port["shapes"]:
            x1, y1, x2, y2 = orient_box(port["orient"], 0, 0, (ax, ay, bx, by))
            boxes.append((layer, (port["x"] + x1) / dbu, (port["y"] + y1) / dbu,
                          (port["x"] + x2) / dbu, (port["y"] + y2) / dbu))
    pin["boxes"] = boxes
    return pin


def read_net(words, layout, wiring_of):
    net = {"name": words[1], "connections": [], "use": "SIGNAL", "ndr": None, "shapes": [], "routed": False}
    points, index = read_points(words, 2)
    net["connections"] = [(values[0], values[1]) for values in points if len(values) >= 2]
    for position in range(index, len(words) - 2):
        if words[position] == "+" and words[position + 1] == "NONDEFAULTRULE":
            net["ndr"] = words[position + 2]
        elif words[position] == "+" and words[position + 1] == "USE":
            net["use"] = words[position + 2]
    # Wiring is read only for clock nets, which keeps a full layout quick
    keep = net["use"] == "CLOCK" or wiring_of is None or net["name"] in wiring_of
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            net["routed"] = True
            if not keep:
                break
            index = read_routing(words, index + 1, layout, net)
            continue
        index += 1
    layout["nets"][net["name"]] = net


# Tree walk from the clock ports
class Tree:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.pin_net = {}
        self.kinds = {}
        for name, component in layout["components"].items():
            self.kinds[name] = cell_kind(lef, component["master"])
        for name, net in layout["nets"].items():
            for instance, pin in net["connections"]:
                self.pin_net[(instance, pin)] = name

    def direction(self, instance, pin):
        master = self.layout["components"].get(instance, {}).get("master")
        return self.lef["macros"].get(master, {}).get("pins", {}).get(pin, {}).get("direction", "")

    def output_net(self, instance):
        master = self.layout["components"][instance]["master"]
        for pin, info in self.lef["macros"][master]["pins"].items():
            if info["direction"] == "OUTPUT":
                return self.pin_net.get((instance, pin))
        return None

    def trunk_nets(self):
        trunks = []
        for clock in CLOCKS:
            root = self.pin_net.get(("PIN", clock))
            if root is None:
                raise CheckError(f"no net on the clock port {clock}")
            queue = [(root, 0)]
            visited = set()
            while queue:
                net, level = queue.pop(0)
                if net is None or net in visited:
                    continue
                visited.add(net)
                buffers = gates = sinks = 0
                for instance, pin in self.layout["nets"][net]["connections"]:
                    if instance == "PIN" or self.direction(instance, pin) != "INPUT":
                        continue
                    kind = self.kinds.get(instance)
                    if kind in ("buffer", "inverter"):
                        buffers += 1
                        queue.append((self.output_net(instance), level + 1))
                    elif kind == "clock_gate" and pin == "CLK":
                        gates += 1
                        queue.append((self.pin_net.get((instance, "GCLK")), level + 1))
                    elif kind != "logic" or not self.layout["components"][instance]["master"].startswith(
                            "sg13g2_antenna"):
                        sinks += 1
                if buffers or gates:
                    trunks.append({"clock": clock, "level": level, "net": net, "buffers": buffers,
                                   "gates": gates, "sinks": sinks})
        return trunks


# Geometry
def wire_box(shape):
    half = shape["width"] / 2
    ext1 = half if shape["ext1"] is None else shape["ext1"]
    ext2 = half if shape["ext2"] is None else shape["ext2"]
    x1, y1, x2, y2 = shape["x1"], shape["y1"], shape["x2"], shape["y2"]
    if y1 == y2:
        if x1 > x2:
            x1, x2, ext1, ext2 = x2, x1, ext2, ext1
        return (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    if y1 > y2:
        y1, y2, ext1, ext2 = y2, y1, ext2, ext1
    return (x1 - half, y1 - ext1, x2 + half, y2 + ext2)


def via_boxes(layout, shape, layer):
    return [(shape["x"] + ax, shape["y"] + ay, shape["x"] + bx, shape["y"] + by)
            for ax, ay, bx, by in layout["vias"][shape["name"]].get(layer, [])]


def overlaps(a, b):
    return a[0] <= b[2] + SNAP and b[0] <= a[2] + SNAP and a[1] <= b[3] + SNAP and b[1] <= a[3] + SNAP


def covered(box, cover):
    """True when the union of the boxes in cover holds box whole."""
    xs = sorted({box[0], box[2]} | {value for item in cover for value in (item[0], item[2])
                                    if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for item in cover for value in (item[1], item[3])
                                    if box[1] < value < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(item[0] - SNAP <= middle[0] <= item[2] + SNAP and item[1] - SNAP <= middle[1] <= item[3] + SNAP
                       for item in cover):
                return False
    return True


def net_pin_boxes(layout, lef, net):
    boxes = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            boxes += layout["pins"][pin]["boxes"]
            continue
        component = layout["components"][instance]
        macro = lef["macros"].get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF macro for {component['master']} ({instance})")
        width, height = macro["size"]
        for layer, *box in macro["pins"].get(pin, {}).get("shapes", []):
            x1, y1, x2, y2 = orient_box(component["orient"], width, height, box)
            boxes.append((layer, component["x"] + x1, component["y"] + y1,
                          component["x"] + x2, component["y"] + y2))
    return boxes


def pin_stacks(layout, shapes, pins):
    """Group the vias below Metal4 into stacks that rise from a pin."""
    vias = [shape for shape in shapes if shape["kind"] == "via" and layer_index(shape["layers"][0]) < LOWEST_TRUNK]
    stack_of = {}
    stacks = []
    for number, via in enumerate(vias):
        bottom = via["layers"][0]
        landing = via_boxes(layout, via, bottom)
        if any(layer == bottom and any(overlaps(box, (x1, y1, x2, y2)) for box in landing)
               for layer, x1, y1, x2, y2 in pins):
            stack_of[number] = len(stacks)
            stacks.append([number])
    grown = True
    while grown:
        grown = False
        for number, via in enumerate(vias):
            if number in stack_of:
                continue
            for other, stack in list(stack_of.items()):
                below = vias[other]
                if below["layers"][-1] == via["layers"][0] and \
                        abs(below["x"] - via["x"]) + abs(below["y"] - via["y"]) <= STACK_STEP + SNAP:
                    stack_of[number] = stack
                    stacks[stack].append(number)
                    grown = True
                    break
    return vias, stack_of, stacks


def judge_net(layout, lef, net, double_width, default_spacing):
    pins = net_pin_boxes(layout, lef, net)
    shapes = net["shapes"]
    result = {"lengths": defaultdict(float), "widths": defaultdict(set), "access": 0, "landings": 0,
              "faults": [], "rule": net["ndr"] or "default"}
    faults = result["faults"]
    if not net["routed"]:
        faults.append("no wires")
        return result

    vias, stack_of, stacks = pin_stacks(layout, shapes, pins)
    # Cuts of each stack by layer, and the top cut of each stack that reaches Metal4
    stack_points = defaultdict(list)
    tops = []
    for number, stack in stack_of.items():
        via = vias[number]
        for layer in via["layers"]:
            stack_points[layer].append((stack, via["x"], via["y"]))
        if via["layers"][-1] == "Metal4":
            tops.append(via)

    # A stack's reach on a layer is the box around its cuts there
    reach = defaultdict(dict)
    for layer, points in stack_points.items():
        for stack, px, py in points:
            box = reach[layer].get(stack, (px, py, px, py))
            reach[layer][stack] = (min(box[0], px), min(box[1], py), max(box[2], px), max(box[3], py))

    def stack_at(layer, x, y):
        return {stack for stack, box in reach[layer].items()
                if box[0] - SNAP <= x <= box[2] + SNAP and box[1] - SNAP <= y <= box[3] + SNAP}

    full_width = defaultdict(list)
    for shape in shapes:
        if shape["kind"] == "wire" and shape["layer"] in TRUNK_LAYERS \
                and shape["width"] + SNAP >= double_width[shape["layer"]]:
            full_width[shape["layer"]].append(wire_box(shape))

    stacked = {id(vias[number]) for number in stack_of}
    for shape in shapes:
        if shape["kind"] == "via":
            low, high = layer_index(shape["layers"][0]), layer_index(shape["layers"][-1])
            if low >= LOWEST_TRUNK and high <= HIGHEST_TRUNK:
                continue
            if high > HIGHEST_TRUNK:
                faults.append(f"via on {'/'.join(shape['layers'])} ({shape['name']}) above Metal5 "
                              f"at {shape['x']:.2f},{shape['y']:.2f}")
            elif id(shape) in stacked:
                result["access"] += 1
            else:
                faults.append(f"via on {'/'.join(shape['layers'])} ({shape['name']}) off a pin stack "
                              f"at {shape['x']:.2f},{shape['y']:.2f}")
            continue
        layer = shape["layer"]
        index = layer_index(layer)
        if shape["kind"] == "patch":
            box = shape["box"]
            if LOWEST_TRUNK <= index <= HIGHEST_TRUNK:
                continue
            if index < LOWEST_TRUNK and stack_at(layer, shape["x"], shape["y"]):
                result["access"] += 1
            else:
                faults.append(f"patch on {layer} at {box[0]:.2f},{box[1]:.2f}")
            continue
        box = wire_box(shape)
        length = abs(shape["x2"] - shape["x1"]) + abs(shape["y2"] - shape["y1"])
        if index < LOWEST_TRUNK:
            # A wire below Metal4 only joins two cuts of one stack
            if stack_at(layer, shape["x1"], shape["y1"]) & stack_at(layer, shape["x2"], shape["y2"]):
                result["access"] += 1
            else:
                faults.append(f"{layer} wire of {length:.2f} um at {box[0]:.2f},{box[1]:.2f}")
            continue
        if index > HIGHEST_TRUNK:
            faults.append(f"{layer} wire of {length:.2f} um at {box[0]:.2f},{box[1]:.2f}")
            continue
        result["lengths"][layer] += length
        result["widths"][layer].add(round(shape["width"], 3))
        if shape["width"] + SNAP >= double_width[layer]:
            continue
        # A narrow wire at a stack's top is its landing only if it adds no metal
        landing = [via for via in tops if layer == "Metal4" and
                   any(overlaps(box, item) for item in via_boxes(layout, via, layer))]
        cover = [item for via in landing for item in via_boxes(layout, via, layer)] + full_width[layer]
        if landing and covered(box, cover):
            result["landings"] += 1
            result["lengths"][layer] -= length
            continue
        faults.append(f"{layer} wire {shape['width']:.2f} um wide, {length:.2f} um long"
                      f"{' (taper)' if shape['taper'] else ''} at {box[0]:.2f},{box[1]:.2f}")

    rule = layout["ndr"].get(net["ndr"] or "", {})
    result["spacing"] = {}
    for layer in TRUNK_LAYERS:
        spacing = rule.get(layer, {}).get("SPACING")
        result["spacing"][layer] = spacing
        if spacing is None or spacing + SNAP < 2 * default_spacing[layer]:
            faults.append(f"rule {result['rule']} gives {layer} spacing {spacing} um, under "
                          f"{2 * default_spacing[layer]:.2f}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        print(f"trunk_report: reading {args.def_file}")
        lef = read_lef(args.lef)
        vias = read_lef_vias(args.lef)
        double_width = {layer: 2 * lef["widths"][layer] for layer in TRUNK_LAYERS}
        default_spacing = {layer: lef["spacings"][layer] for layer in TRUNK_LAYERS}
        layout = read_def(args.def_file, lef, vias, None)
        trunks = Tree(layout, lef).trunk_nets()
        if not trunks:
            raise CheckError("no trunk nets: the clock ports drive no buffer")
        routed = sum(1 for net in layout["nets"].values() if net["routed"])
        print(f"trunk_report: {len(trunks)} trunk nets, {routed} of {len(layout['nets'])} nets carry wires")

        lines += HEADER.format(design=layout["design"], double=min(double_width.values()),
                               step=STACK_STEP).splitlines()
        lines.append("")
        header = (f"{'clock':9} {'level':>5} {'net':44} {'rule':12} {'Metal4 um':>10} {'Metal5 um':>10} "
                  f"{'widths um':11} {'spacing um':11} {'access':>6} {'landing':>7} {'buffers':>7} "
                  f"{'gates':>5} {'sinks':>5}  verdict")
        lines.append(header)
        lines.append("-" * len(header))
        failing = 0
        totals = defaultdict(float)
        for trunk in trunks:
            result = judge_net(layout, lef, layout["nets"][trunk["net"]], double_width, default_spacing)
            widths = ",".join(f"{width:.2f}" for width in sorted(set().union(*result["widths"].values()))) \
                if result["widths"] else "-"
            spacing = ",".join("-" if value is None else f"{value:.2f}"
                               for value in result.get("spacing", {}).values()) or "-"
            faults = result["faults"]
            verdict = "ok" if not faults else "FAIL " + "; ".join(faults[:3]) + \
                (f" (+{len(faults) - 3} more)" if len(faults) > 3 else "")
            failing += bool(faults)
            for layer in TRUNK_LAYERS:
                totals[layer] += result["lengths"].get(layer, 0.0)
            lines.append(f"{trunk['clock']:9} {trunk['level']:5d} {trunk['net']:44} {result['rule']:12} "
                         f"{result['lengths'].get('Metal4', 0.0):10.1f} {result['lengths'].get('Metal5', 0.0):10.1f} "
                         f"{widths:11} {spacing:11} {result['access']:6d} {result['landings']:7d} "
                         f"{trunk['buffers']:7d} {trunk['gates']:5d} {trunk['sinks']:5d}  {verdict}")
        lines.append("")
        summary = (f"{len(trunks)} trunk nets, {failing} failing, {totals['Metal4']:.1f} um on Metal4 and "
                   f"{totals['Metal5']:.1f} um on Metal5")
        lines.append(summary)
    except CheckError as error:
        print(f"trunk_report: ERROR {error}")
        print("trunk_report: FAIL (could not run)")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"trunk_report: ERROR cannot parse the input: {type(error).__name__} {error}")
        print("trunk_report: FAIL (could not run)")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if " FAIL " in line:
            print(f"trunk_report: {line}")
    print(f"trunk_report: report written to {args.report}")
    if failing:
        print(f"trunk_report: FAIL {summary}")
        return 1
    print(f"trunk_report: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
