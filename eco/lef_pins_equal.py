#!/usr/bin/env python3
"""Pins of two LEF views of one block, compared shape by shape."""

# Antenna figures follow the wiring inside the block behind each pin, so
# they are reported apart and do not fail the comparison

import argparse
import re
import sys


def pins(path, macro):
    text = open(path).read()
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M)
    if not start:
        sys.exit(f"lef_pins_equal: FAIL {path} has no macro {macro}")
    body = text[start.end():text.index(f"END {macro}", start.end())]
    found = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        shapes = [line for line in lines if not line.startswith("ANTENNA")]
        antenna = [line for line in lines if line.startswith("ANTENNA")]
        found[match.group(1)] = (shapes, antenna)
    return found


def macro_size(path, macro):
    text = open(path).read()
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text[start.end():], re.M) if start else None
    if not size:
        sys.exit(f"lef_pins_equal: FAIL {path} gives no SIZE for the macro {macro}")
    return float(size.group(1)), float(size.group(2))


# Die edge of each signal pin, nearest to the centre of its shapes, and its
# place along that edge
def pin_edges(found, size):
    width, height = size
    placed = {}
    for name, (shapes, _) in found.items():
        if "USE POWER ;" in shapes or "USE GROUND ;" in shapes:
            continue
        boxes = [[float(value) for value in line.rstrip(" ;").split()[-4:]] for line in shapes if line.startswith("RECT")]
        if not boxes:
            placed[name] = ("unplaced", 0.0, 0.0, 0.0)
            continue
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        distances = {"south": y, "east": width - x, "north": height - y, "west": x}
        edge = min(distances, key=distances.get)
        placed[name] = (edge, x if edge in ("south", "north") else y, x, y)
    return placed


def along(placed, edge):
    return sorted((name for name in placed if placed[name][0] == edge), key=lambda name: (placed[name][1], name))


# Which edge each pin is on, and the order of the pins along each edge
def compare_sides_and_order(args):
    reference_size = macro_size(args.reference, args.macro)
    view_size = macro_size(args.view, args.macro)
    reference = pin_edges(pins(args.reference, args.macro), reference_size)
    view = pin_edges(pins(args.view, args.macro), view_size)

    faults = [f"pin {name} is missing" for name in sorted(set(reference) - set(view))]
    faults += [f"pin {name} is new" for name in sorted(set(view) - set(reference))]
    faults += [f"pin {name} on the {view[name][0]} edge, reference {reference[name][0]}"
               for name in sorted(set(view) & set(reference)) if view[name][0] != reference[name][0]]

    counts = []
    for edge in ("south", "east", "north", "west"):
        mine, theirs = along(view, edge), along(reference, edge)
        counts.append(f"{len(mine)} {edge}")
        for position, (name, expected) in enumerate(zip(mine, theirs)):
            if name != expected:
                faults.append(f"{edge} edge: pin {position} is {name}, reference {expected}")
                break
        if len(mine) != len(theirs):
            faults.append(f"{edge} edge: {len(mine)} pins, reference {len(theirs)}")
    moved = sorted(name for name in set(view) & set(reference)
                   if abs(view[name][2] - reference[name][2]) > 0.0005 or abs(view[name][3] - reference[name][3]) > 0.0005)

    lines = [f"LEF view {args.view} against {args.reference}, pin sides and order", "",
             f"view {view_size[0]:.2f} x {view_size[1]:.2f} um, reference {reference_size[0]:.2f} x {reference_size[1]:.2f} um",
             f"{len(reference)} signal pins in the reference, {len(view)} in the view ({', '.join(counts)}), "
             f"{len(faults)} differing in side or order"]
    lines += faults
    lines += ["", f"{len(moved)} pins at other positions along their edges: " + " ".join(moved)]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if faults:
        for fault in faults[:10]:
            print(f"lef_pins_equal: {fault}")
        print(f"lef_pins_equal: FAIL pin sides and order differ ({len(faults)} {'fault' if len(faults) == 1 else 'faults'}), "
              f"report in {args.report}")
        return 1
    print(f"lef_pins_equal: PASS {len(view)} signal pins on the reference's edges in its order ({', '.join(counts)}), "
          f"{len(moved)} at other positions")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sides-and-order", action="store_true",
                        help="compare only the die edge of each pin and the order of the pins along each edge")
    args = parser.parse_args()
    if args.sides_and_order:
        return compare_sides_and_order(args)

    reference = pins(args.reference, args.macro)
    view = pins(args.view, args.macro)
    faults = []
    antenna = []
    for name in sorted(set(reference) | set(view)):
        if name not in view:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        elif reference[name][0] != view[name][0]:
            faults.append(f"pin {name} differs")
        elif reference[name][1] != view[name][1]:
            antenna.append(name)
    lines = [f"LEF view {args.view} against {args.reference}", "",
             f"{len(reference)} pins in the reference, {len(view)} in the view, {len(faults)} differing "
             "in direction, use, layer or shape"]
    lines += faults
    lines += ["", f"{len(antenna)} pins with other antenna figures (the wiring behind them changed): "
              + " ".join(antenna)]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if faults:
        for fault in faults[:10]:
            print(f"lef_pins_equal: {fault}")
        print(f"lef_pins_equal: FAIL {len(faults)} pins differ")
        return 1
    print(f"lef_pins_equal: PASS {len(view)} pins, each with the shapes and layers of the reference, "
          f"{len(antenna)} with other antenna figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
