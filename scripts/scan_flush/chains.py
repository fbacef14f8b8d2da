#!/usr/bin/env python3
# Scan chain lengths of a stitched netlist

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from gating_share import CheckError, read_netlist  # noqa: E402

CHAINS = 8
PASS_THROUGH = {"A": ("X", "Y")}


def clean(net):
    return net.replace("\\", "").replace(" ", "")


# Timing repair can string a dozen buffers and inverters between a flop's Q
# and the next scan input, where Q also feeds logic
SCAN_BUFFER_DEPTH = 32


def leads_to_scan(loads, aliases, net, target, depth=SCAN_BUFFER_DEPTH):
    if depth == 0:
        return False
    for name in [net] + aliases.get(net, []):
        if name == target:
            return True
        for master, instance, pin, pins in loads.get(name, []):
            if pin == "SCD":
                return True
            if pin == "A" and len(pins) == 2 and ("X" in pins or "Y" in pins) \
                    and leads_to_scan(loads, aliases, clean(pins.get("X") or pins["Y"]), target, depth - 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="flim_engine")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        instances, assigns = read_netlist(args.netlist, args.top)
    except CheckError as error:
        print(f"scan_flush: ERROR {error}")
        return 1
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(clean(net), []).append((master, name, pin, pins))
    aliases = {}
    for left, right in assigns.items():
        aliases.setdefault(clean(right), []).append(clean(left))

    lengths = []
    inversions = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        flops = 0
        inverted = 0
        for _ in range(200000):
            names = [net] + aliases.get(net, [])
            if target in names:
                break
            step = None
            buffers = []
            for candidate in names:
                for master, name, pin, pins in loads.get(candidate, []):
                    if pin == "SCD" and "Q" in pins:
                        if step is not None:
                            print(f"scan_flush: ERROR chain {chain} forks at net {net}")
                            return 1
                        step = clean(pins["Q"])
                    elif pin == "A" and len(pins) == 2 and ("X" in pins or "Y" in pins):
                        buffers.append(pins)
            if step is not None:
                flops += 1
            else:
                # Follow a buffer only where it leads on to scan data, because Q also feeds logic
                for pins in buffers:
                    output = clean(pins.get("X") or pins["Y"])
                    if leads_to_scan(loads, aliases, output, target):
                        step = output
                        inverted ^= "Y" in pins
                        break
            if step is None:
                print(f"scan_flush: ERROR chain {chain} breaks after {flops} flops at net {net}")
                return 1
            net = step
        else:
            print(f"scan_flush: ERROR chain {chain} does not end")
            return 1
        if flops == 0:
            print(f"scan_flush: ERROR chain {chain} holds no flop: the netlist is not stitched")
            return 1
        print(f"scan_flush: chain {chain}: {flops} flops{' inverting' if inverted else ''}")
        lengths.append(flops)
        inversions.append(inverted)

    with open(args.output, "w") as handle:
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inversions))}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
