#!/usr/bin/env python3
"""Design description of the 125 MHz grade: release 1.1's, at the grade's core period."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="release 1.1's design description of the patched copies")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    found = 0
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
            found += 1
    if found != 1:
        raise SystemExit(f"design: {found} core_clk entries in {args.design}, expected one")
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design: core_clk at {args.period} ns, wrote {args.output}")


if __name__ == "__main__":
    main()
