#!/usr/bin/env python3
"""Tie cell split"""

import argparse
import re
import sys

TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
INSTANCE = re.compile(r"^  (\w+) (\\\S+\s+|[\w$]+\s+)\((.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--own", default="sg13g2_slgcp_1:SCE",
                        help="cell:pin whose tied pins get a tie cell each")
    args = parser.parse_args()
    own_cell, own_pin = args.own.split(":")
    text = open(args.netlist).read()

    # Find the tie nets
    tie_cell_of = {}
    for match in INSTANCE.finditer(text):
        cell, _, body = match.groups()
        if cell in TIES:
            tie_cell_of[PIN.search(body).group(2).strip()] = cell
    if not tie_cell_of:
        print("split_ties: no tie cell")
        return 0

    # Hand out the tied pins, a tie cell for every few loads
    count = {"n": 0}
    added = []

    def new_tie(cell):
        count["n"] += 1
        net = f"tie_net_{count['n']}"
        added.append((cell, f"tie_cell_{count['n']}", net))
        return net

    groups = {}

    def reconnect(match):
        cell, name, body = match.groups()
        if cell in TIES:
            return match.group(0)

        def pin(pin_match):
            pin_name, net = pin_match.group(1), pin_match.group(2).strip()
            tie = tie_cell_of.get(net)
            if tie is None:
                return pin_match.group(0)
            if cell == own_cell and pin_name == own_pin:
                return f".{pin_name}({new_tie(tie)})"
            group = groups.setdefault(net, {"net": net, "loads": 0})
            if group["loads"] == args.fanout:
                group["net"], group["loads"] = new_tie(tie), 0
            group["loads"] += 1
            return f".{pin_name}({group['net']})"

        return f"  {cell} {name}({PIN.sub(pin, body)}\n  );\n"

    text = INSTANCE.sub(reconnect, text)

    # Declare the new nets and cells before the end of the module
    wires = "".join(f"  wire {net};\n" for _, _, net in added)
    cells = "".join(f"  {cell} {name} (\n    .{TIES[cell]}({net})\n  );\n" for cell, name, net in added)
    head = text.index(";\n", text.index("module ")) + 2
    tail = text.rindex("endmodule")
    text = text[:head] + wires + text[head:tail] + cells + text[tail:]
    open(args.netlist, "w").write(text)
    print(f"split_ties: {len(added)} tie cells added, at most {args.fanout} loads each, "
          f"{own_cell}/{own_pin} on a tie cell of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
