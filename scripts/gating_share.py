#!/usr/bin/env python3
# Share of flops behind a clock gate

import argparse
import re
import sys
from collections import defaultdict

# A gate with a test enable takes about the area of three enable
# multiplexers, so every enable register of four bits or more must be gated.
MIN_BITS = 4

# Synthesis keeps the generic cell type of each register in its instance
# name: an enable register shows as $_DFFE_..., $_SDFFE_... or $_DFFSRE_...
ENABLE_MARK = re.compile(r"\$_(?:S?DFFE|DFFSRE|ALDFFE|SDFFCE)_")


class CheckError(Exception):
    pass


def read_liberty(paths):
    kinds = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if "clock_gating_integrated_cell" in body:
                kinds[name] = ("gate", None)
            elif re.search(r"\bff\s*\(", body):
                clock = re.search(r"clocked_on\s*:\s*\"?\s*\(?\s*(\w+)", body)
                kinds[name] = ("flop", clock.group(1) if clock else "CLK")
            else:
                pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}", body)
                inputs = [pin for pin, text_pin in pins if re.search(r"direction\s*:\s*\"?input", text_pin)]
                functions = [re.search(r"function\s*:\s*\"\s*([^\"]+?)\s*\"", text_pin) for _, text_pin in pins]
                functions = [item.group(1) for item in functions if item]
                if len(inputs) == 1 and len(functions) == 1 and functions[0] in (inputs[0], f"!{inputs[0]}",
                                                                                 f"({inputs[0]})", f"!({inputs[0]})"):
                    kinds[name] = ("buffer", inputs[0])
    if not kinds:
        raise CheckError("no cells read from the Liberty files")
    return kinds


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        raise CheckError(f"module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ports):
            pins[pin] = net.strip()
        instances.append((master, name.lstrip("\\"), pins))
    assigns = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+|[\w\[\].$]+)\s*=\s*(\\\S+|[\w\[\].$']+)\s*;", body):
        assigns[left.strip()] = right.strip()
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="flim_engine")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        print(f"gating_share: reading {args.netlist}")
        kinds = read_liberty(args.liberty)
        instances, assigns = read_netlist(args.netlist, args.top)
        if not instances:
            raise CheckError("no cell instances in the netlist")

        # Driver of every net
        driver = {}
        for master, name, pins in instances:
            kind = kinds.get(master, ("other", None))
            if kind[0] == "gate":
                for pin in ("GCLK", "Q", "ENCLK"):
                    if pin in pins:
                        driver[pins[pin]] = ("gate", name, None)
            elif kind[0] == "buffer":
                for pin, net in pins.items():
                    if pin != kind[1]:
                        driver[net] = ("buffer", name, pins.get(kind[1]))

        def gated(net):
            for _ in range(64):
                net = assigns.get(net, net)
                source = driver.get(net)
                if source is None:
                    return None
                if source[0] == "gate":
                    return source[1]
                net = source[2]
            return None

        flops = []
        for master, name, pins in instances:
            kind = kinds.get(master)
            if kind and kind[0] == "flop":
                clock_net = pins.get(kind[1])
                flops.append((name, gated(clock_net) if clock_net else None, bool(ENABLE_MARK.search(name))))
        if not flops:
            raise CheckError("no flops found in the netlist")
        gates = sum(1 for master, _, _ in instances if kinds.get(master, ("",))[0] == "gate")
        if not any(enabled for _, _, enabled in flops):
            raise CheckError("no flop carries an enable mark in its name, so the enable registers cannot be told")
    except CheckError as error:
        print(f"gating_share: ERROR {error}")
        print("gating_share: FAIL (could not run)")
        return 1

    # Group bits by register
    groups = defaultdict(lambda: [0, 0])
    for name, gate, enabled in flops:
        if not enabled:
            continue
        register = re.sub(r"\$_.*$", "", name)
        register = re.sub(r"\\?\[\d+\\?\]$", "", register)
        groups[register][0] += 1
        groups[register][1] += gate is not None

    total = len(flops)
    behind = sum(1 for _, gate, _ in flops if gate)
    enabled = sum(1 for _, _, flag in flops if flag)
    enabled_gated = sum(1 for _, gate, flag in flops if flag and gate)
    ungated = sorted((register, bits, gated_bits) for register, (bits, gated_bits) in groups.items()
                     if bits >= MIN_BITS and gated_bits < bits)
    small = sum(bits - gated_bits for register, (bits, gated_bits) in groups.items() if bits < MIN_BITS)

    lines = [
        f"netlist {args.netlist}",
        f"clock gates {gates}",
        f"flops {total}",
        f"flops behind a clock gate {behind} ({100.0 * behind / total:.1f}%)",
        f"flops with an enable {enabled}, of which gated {enabled_gated} ({100.0 * enabled_gated / max(enabled, 1):.1f}%)",
        f"enable registers {len(groups)}, ungated with {MIN_BITS} bits or more {len(ungated)}, "
        f"ungated bits in smaller registers {small}",
    ]
    lines += [f"  ungated {register}: {bits - gated_bits} of {bits} bits" for register, bits, gated_bits in ungated]
    for line in lines[:6]:
        print(f"gating_share: {line}")
    for line in lines[6:16]:
        print(f"gating_share: {line}")
    if len(lines) > 16:
        print(f"gating_share:   ... {len(lines) - 16} more in the report")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if ungated:
        print(f"gating_share: FAIL {len(ungated)} enable registers of {MIN_BITS} bits or more are not gated "
              f"({100.0 * behind / total:.1f}% of flops behind a gate)")
        return 1
    print(f"gating_share: PASS {100.0 * behind / total:.1f}% of flops behind a gate, every enable register of "
          f"{MIN_BITS} bits or more gated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
