#!/usr/bin/env python3
# Bad layouts for the floorplan check

import argparse
import re
import sys


def swap_pins(lines, first, second):
    # Find the placement line of each pin inside PINS
    places = {}
    current = None
    in_pins = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[:1] == ["-"]:
            current = words[1]
        if in_pins and current in (first, second) and re.search(r"\+ (FIXED|PLACED) \(", line):
            places[current] = number
    if set(places) != {first, second}:
        sys.exit(f"alter_def: pins {first} and {second} not both placed in the DEF")

    # Exchange their positions
    pattern = r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)"
    one, two = places[first], places[second]
    at_one = re.search(pattern, lines[one]).group(0)
    at_two = re.search(pattern, lines[two]).group(0)
    lines[one] = lines[one].replace(at_one, at_two)
    lines[two] = lines[two].replace(at_two, at_one)
    print(f"alter_def: {first} and {second} swapped: {at_one} and {at_two}")


def move_die(lines, step):
    for number, line in enumerate(lines):
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            x1, y1, x2, y2 = (int(value) for value in match.groups())
            lines[number] = f"DIEAREA ( {x1 + step} {y1} ) ( {x2 + step} {y2} ) ;\n"
            print(f"alter_def: die moved east by {step} DEF units")
            return
    sys.exit("alter_def: no two-point DIEAREA in the DEF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN")
    parser.add_argument("--move-die", type=int, metavar="DBU")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    if args.swap_pins:
        swap_pins(lines, *args.swap_pins)
    if args.move_die:
        move_die(lines, args.move_die)
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
