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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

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
