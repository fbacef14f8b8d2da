#!/usr/bin/env python3
# LEF view against the routed DEF

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class ParseError(Exception):
    pass


def statements(text):
    """Split a DEF text into lists of words, one list for each statement."""
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";") if part.split()]


def section(text, name, path):
    found = re.search(r"^\s*" + name + r"\b.*?;(.*?)^\s*END\s+" + name + r"\b", text, re.M | re.S)
    if found is None:
        raise ParseError(f"{path} has no {name} section")
    return found.group(1)


def transform(rect, origin, orientation):
    if orientation not in ORIENTATIONS:
        raise ParseError(f"pin orientation {orientation} is not known")
    turn = ORIENTATIONS[orientation]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    """Units, die area, pins and blockages of a DEF, in database units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if units is None or die is None:
        raise ParseError(f"{path} has no UNITS or no rectangular DIEAREA")

    pins = {}
    for words in statements(section(text, "PINS", path)):
        if words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": set()}
        ports = []
        current = {"rects": [], "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise ParseError(f"pin {name}: unread word '{word}'")
            key = words[index + 1]
            if key == "PORT":
                if current["rects"] or current["place"]:
                    ports.append(current)
                current = {"rects": [], "place": None}
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                x1, y1, x2, y2 = int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])
                current["rects"].append((layer, (x1, y1, x2, y2)))
                index += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                current["place"] = ((int(words[index + 3]), int(words[index + 4])), words[index + 6])
                index += 7
            elif key in ("NET", "DIRECTION", "USE"):
                pin[{"NET": "net", "DIRECTION": "direction", "USE": "use"}[key]] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                pin["special"] = True
                index += 2
            else:
                raise ParseError(f"pin {name}: '+ {key}' is not read by this script")
        ports.append(current)
        for port in ports:
            if port["place"] is None:
                raise ParseError(f"pin {name} has a port without placement")
            origin, orientation = port["place"]
            for layer, rect in port["rects"]:
                pin["shapes"].add((layer, transform(rect, origin, orientation)))
        pins[name] = pin

    routing = []
    placement = []
    blockage_text = re.search(r"^\s*BLOCKAGES\b.*?;(.*?)^\s*END\s+BLOCKAGES\b", text, re.M | re.S)
    for words in statements(blockage_text.group(1) if blockage_text else ""):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if "RECT" not in words or len(numbers) < 4:
            continue
        rect = tuple(numbers[-4:])
        if words[1] == "LAYER":
            routing.append((words[2], rect))
        elif words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            placement.append(rect)

    return {
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "pins": pins,
        "routing_blockages": routing,
        "placement_blockages": placement,
    }


def read_lef(path, units):
    """Size, pins and obstructions of the one macro in a LEF, in database units."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.replace(";", " ; ").split()

    def value(word):
        return round(float(word) * units)

    def skip_statement(index):
        while tokens[index] != ";":
            index += 1
        return index + 1

    macro = None
    pin = None
    in_port = in_obs = False
    layer = None
    pins = {}
    obstructions = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            if macro is not None:
                raise ParseError(f"{path} holds more than one macro")
            macro = {"name": tokens[index + 1], "size": None}
            index += 2
        elif word == "SIZE" and macro is not None:
            macro["size"] = (value(tokens[index + 1]), value(tokens[index + 3]))
            index = skip_statement(index)
        elif word == "PIN" and macro is not None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            pins[tokens[index + 1]] = pin
            index += 2
        elif word == "PORT":
            in_port, layer = True, None
            index += 1
        elif word == "OBS":
            in_obs, layer = True, None
            index += 1
        elif word == "END":
            if in_port:
                in_port = False
                index += 1
            elif in_obs:
                in_obs = False
                index += 1
            else:
                if pin is not None and tokens[index + 1] in pins:
                    pin = None
                index += 2
        elif word in ("DIRECTION", "USE") and pin is not None and not in_port:
            pin[word.lower()] = tokens[index + 1]
            index = skip_statement(index)
        elif word == "LAYER" and (in_port or in_obs):
            layer = tokens[index + 1]
            index = skip_statement(index)
        elif word == "RECT" and (in_port or in_obs):
            numbers = tokens[index + 1:index + 7]
            if numbers[0] == "MASK":
                numbers = numbers[2:]
            if layer is None:
                raise ParseError(f"{path}: RECT before any LAYER")
            shape = (layer, tuple(value(number) for number in numbers[:4]))
            if in_port:
                pin["shapes"].add(shape)
            else:
                obstructions.append(shape)
            index = skip_statement(index)
        elif word in ("POLYGON", "VIA") and (in_port or in_obs):
            raise ParseError(f"{path}: {word} shapes are not read by this script")
        else:
            index = skip_statement(index)
    if macro is None or macro["size"] is None:
        raise ParseError(f"{path} has no macro with a SIZE")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def routing_layers(path):
    """Routing layers of a technology LEF, from the bottom up."""
    with open(path) as handle:
        text = handle.read()
    layers = []
    for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", found.group(2), re.M):
            layers.append(found.group(1))
    if not layers:
        raise ParseError(f"{path} has no routing layer")
    return layers


def covers(rects, target):
    """Whether the union of rectangles covers the target rectangle."""
    x1, y1, x2, y2 = target
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x1, x2, *[rect[0] for rect in clipped], *[rect[2] for rect in clipped]})
    ys = sorted({y1, y2, *[rect[1] for rect in clipped], *[rect[3] for rect in clipped]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
            if not any(a <= middle_x <= c and b <= middle_y <= d for a, b, c, d in clipped):
                return False
    return True


def microns(rect, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in rect) + ")"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF view of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--chip-layer", default="TopMetal2", help="lowest layer left to the chip")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    lines = []
    failures = 0
    items = 0

    def result(good, text):
        nonlocal failures, items
        failures += not good
        items += 1
        line = f"handoff_lef: {'pass' if good else 'FAIL'} {text}"
        lines.append(line)
        print(line, flush=True)

    try:
        layout = read_def(args.def_file)
        units = layout["units"]
        view = read_lef(args.lef, units)
        layers = routing_layers(args.tech_lef)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"handoff_lef: FAIL could not read the inputs: {error}")
        sys.exit(1)
    if args.chip_layer not in layers:
        print(f"handoff_lef: FAIL {args.chip_layer} is not a routing layer of {args.tech_lef}")
        sys.exit(1)
    below = layers[:layers.index(args.chip_layer)]
    chip_layers = layers[layers.index(args.chip_layer):]
    print(f"handoff_lef: {len(view['pins'])} pins in {args.lef}, {len(layout['pins'])} in {args.def_file}", flush=True)

    # Outline
    x1, y1, x2, y2 = layout["die"]
    result((x1, y1) == (0, 0) and view["size"] == (x2 - x1, y2 - y1),
           f"outline: LEF size {view['size'][0] / units:.3f} x {view['size'][1] / units:.3f} um, "
           f"DEF die {microns(layout['die'], units)}")

    # Pins: names, direction, use, layers and shapes
    missing = sorted(set(layout["pins"]) - set(view["pins"]))
    extra = sorted(set(view["pins"]) - set(layout["pins"]))
    result(not missing, f"pins of the DEF in the LEF: {len(missing)} missing" + (f" ({', '.join(missing[:5])})" if missing else ""))
    result(not extra, f"pins of the LEF in the DEF: {len(extra)} unknown" + (f" ({', '.join(extra[:5])})" if extra else ""))
    moved = []
    changed = []
    for name in sorted(set(layout["pins"]) & set(view["pins"])):
        placed, abstract = layout["pins"][name], view["pins"][name]
        if placed["direction"] != abstract["direction"] or placed["use"] != abstract["use"]:
            changed.append(f"{name} ({placed['direction']} {placed['use']} in the DEF, "
                           f"{abstract['direction']} {abstract['use']} in the LEF)")
        if placed["shapes"] != abstract["shapes"]:
            only_def = sorted(placed["shapes"] - abstract["shapes"])
            only_lef = sorted(abstract["shapes"] - placed["shapes"])
            where = only_def[0] if only_def else only_lef[0]
            moved.append(f"{name} ({len(only_def)} DEF shapes and {len(only_lef)} LEF shapes differ, "
                         f"first {where[0]} {microns(where[1], units)})")
    shapes = sum(len(pin["shapes"]) for pin in layout["pins"].values())
    result(not changed, f"pin direction and use: {len(changed)} differ" + (f": {'; '.join(changed[:3])}" if changed else ""))
    result(not moved, f"pin layers and positions: {shapes} shapes compared, {len(moved)} pins differ"
           + (f": {'; '.join(moved[:3])}" if moved else ""))

    # Keep-out and its halo, blocked on every layer below the chip's
    keepouts = sorted({rect for _, rect in layout["routing_blockages"]})
    result(bool(keepouts), f"keep-out: {len(keepouts)} routing blockage rectangles in the DEF")
    for keepout in keepouts:
        halos = [rect for rect in layout["placement_blockages"]
                 if rect[0] <= keepout[0] and rect[1] <= keepout[1] and rect[2] >= keepout[2] and rect[3] >= keepout[3]]
        if not halos:
            result(False, f"keep-out {microns(keepout, units)}: no placement blockage holds it and its halo")
            continue
        halo = min(halos, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
        open_layers = [layer for layer in below
                       if not covers([rect for name, rect in view["obstructions"] if name == layer], halo)]
        result(not open_layers, f"keep-out {microns(keepout, units)} with halo {microns(halo, units)}: "
               f"obstructed on {len(below) - len(open_layers)} of {len(below)} layers from {below[0]} to {below[-1]}"
               + (f", open on {', '.join(open_layers)}" if open_layers else ""))

    # Layers left to the chip
    on_chip = sorted({layer for layer, _ in view["obstructions"] if layer in chip_layers}
                     | {layer for pin in view["pins"].values() for layer, _ in pin["shapes"] if layer in chip_layers})
    result(not on_chip, f"{', '.join(chip_layers)} free for the chip: "
           + (f"the LEF has shapes on {', '.join(on_chip)}" if on_chip else "no pin or obstruction"))

    # Obstructions by layer
    for layer in layers:
        count = sum(1 for name, _ in view["obstructions"] if name == layer)
        if count:
            lines.append(f"handoff_lef: obstructions on {layer}: {count} rectangles")

    with open(args.report, "w") as handle:
        handle.write(f"LEF view {args.lef} against the routed DEF {args.def_file}\n\n")
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"handoff_lef: FAIL {failures} of {items} items")
        sys.exit(1)
    print(f"handoff_lef: PASS {items} items, report in {args.report}")


if __name__ == "__main__":
    main()
