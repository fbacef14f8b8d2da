#!/usr/bin/env python3
# SRAM tie wire

import argparse
import collections
import re
import sys

# The SRAM is placed turned, so its pin edge is a vertical side
SRAM_WIDTH = 219770
SRAM_HEIGHT = 685490


def read_def(path):
    text = open(path).read()
    components = {}
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name, body = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        segments = []
        for route in re.finditer(r"(?:ROUTED|NEW) (Metal\d)((?: \( [-\d* ]+\))+)", body):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", route.group(2)):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    segments.append((route.group(1), previous, (x, y)))
                previous = (x, y)
        nets.append((name, connections, segments))
    return components, nets


def length(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clipped(a, b, box):
    x1, y1, x2, y2 = box
    if a[0] == b[0] and x1 <= a[0] <= x2:
        low, high = sorted((a[1], b[1]))
        return max(0, min(high, y2) - max(low, y1))
    if a[1] == b[1] and y1 <= a[1] <= y2:
        low, high = sorted((a[0], b[0]))
        return max(0, min(high, x2) - max(low, x1))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--band", type=float, default=20.0, help="band beside each pin edge, um")
    args = parser.parse_args()
    components, nets = read_def(args.def_path)
    srams = {name for name, value in components.items() if value[0].startswith("RM_")}
    if not srams:
        sys.exit("tie_wire: FAIL no SRAM in the DEF")
    print(f"tie_wire: reading {args.def_path}, {len(srams)} SRAMs")

    # Tie nets that reach SRAM pins
    lengths = []
    pins = 0
    for name, connections, segments in nets:
        drivers = [i for i, _ in connections if components.get(i, ("",))[0].startswith("sg13g2_tie")]
        loads = [i for i, _ in connections if i in srams]
        if drivers and loads:
            lengths.append(sum(length(a, b) for _, a, b in segments) / 1000)
            pins += len(loads)
    if not lengths:
        sys.exit("tie_wire: FAIL no tie net reaches an SRAM pin")
    lengths.sort()
    print(f"tie_wire: {len(lengths)} tie nets on {pins} SRAM pins, {sum(lengths):.0f} um of wire, "
          f"median {lengths[len(lengths) // 2]:.1f} um, longest {lengths[-1]:.1f} um")

    # Wire of all nets in a band outside each SRAM's pin edge
    band = round(args.band * 1000)
    boxes = []
    for name in srams:
        _, x, y, orient = components[name]
        east = orient in ("W", "FE")
        edge = x + SRAM_WIDTH if east else x
        boxes.append((edge, y, edge + band, y + SRAM_HEIGHT) if east else (edge - band, y, edge, y + SRAM_HEIGHT))
    layers = collections.Counter()
    for _, _, segments in nets:
        for layer, a, b in segments:
            for box in boxes:
                layers[layer] += clipped(a, b, box) / 1000
    total = sum(layers.values())
    by_layer = ", ".join(f"{layer} {value:.0f}" for layer, value in sorted(layers.items()))
    print(f"tie_wire: {total:.0f} um of wire within {args.band:g} um of the pin edges ({by_layer})")


if __name__ == "__main__":
    main()
