#!/usr/bin/env python3
# Bad LEF views for the pin comparison

import argparse
import re
import sys


def port_span(text, name):
    pin = re.search(rf"^\s*PIN {re.escape(name)}\s*$(.*?)^\s*END {re.escape(name)}\s*$", text, re.M | re.S)
    if pin is None:
        sys.exit(f"alter_lef: no pin {name} in the LEF")
    port = re.search(r"^\s*PORT\s*$.*^\s*END\s*$", pin.group(1), re.M | re.S)
    if port is None:
        sys.exit(f"alter_lef: pin {name} has no PORT")
    start = pin.start(1) + port.start()
    return start, start + len(port.group(0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--swap-pins", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()

    # Exchange the two pins' ports, later one first so the earlier span holds
    first, second = args.swap_pins
    spans = sorted([port_span(text, first), port_span(text, second)])
    (one_start, one_end), (two_start, two_end) = spans
    text = text[:one_start] + text[two_start:two_end] + text[one_end:two_start] + text[one_start:one_end] + text[two_end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"alter_lef: the ports of {first} and {second} swapped in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
