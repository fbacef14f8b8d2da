#!/usr/bin/env python3
"""Clock gating and tie fan-out of a synthesized netlist"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_instances(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        yield cell, name, dict(PIN.findall(pins))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock-gate", default="sg13g2_slgcp_1")
    parser.add_argument("--flop", default="sg13g2_dfrbp")
    parser.add_argument("--tie", default="sg13g2_tie")
    parser.add_argument("--max-tie-fanout", type=int, default=0)
    args = parser.parse_args()

    # Collect drivers and loads
    instances = list(read_instances(args.netlist))
    loads = collections.Counter()
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if net and pin not in ("Q", "Q_N", "GCLK", "L_HI", "L_LO", "X", "Y"):
                loads[net] += 1

    # Count flops behind a gate
    gated_nets = {pins["GCLK"] for cell, _, pins in instances if cell == args.clock_gate}
    flops = [pins for cell, _, pins in instances if cell.startswith(args.flop)]
    gated = sum(1 for pins in flops if pins.get("CLK") in gated_nets)
    share = 100.0 * gated / len(flops) if flops else 0.0
    print(f"clock gates {len(gated_nets)}")
    print(f"flops {len(flops)}, behind a gate {gated} ({share:.1f}%)")

    # Count test enables by net
    sce = collections.Counter(pins.get("SCE") for cell, _, pins in instances if cell == args.clock_gate)
    shared = max(sce.values()) if sce else 0
    print(f"clock gate SCE nets {len(sce)}, most gates on one net {shared}")

    # Measure tie fan-out
    ties = [(name, pins.get("L_HI") or pins.get("L_LO")) for cell, name, pins in instances
            if cell.startswith(args.tie)]
    worst = max((loads[net] for _, net in ties), default=0)
    print(f"tie cells {len(ties)}, largest tie fan-out {worst}")
    if args.max_tie_fanout and worst > args.max_tie_fanout:
        print(f"netlist_stats: a tie cell drives {worst} pins, over {args.max_tie_fanout}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
