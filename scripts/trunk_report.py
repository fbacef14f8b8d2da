#!/usr/bin/env python3
# Clock trunk layers and widths

import argparse
import os
import sys
from collections import defaultdict

from check_floorplan import (CheckError, Netlist, layer_index, pin_shapes, read_def, read_lef,
                             shape_box, shape_layers)

CLOCKS = ("core_clk", "link_clk")
TRUNK_LAYERS = ("Metal4", "Metal5")
DOUBLE_WIDTH = 0.40

# A shape below Metal4 is pin access when it lies within this reach of a pin
# of its own net: the via stack and its landing shapes stay inside it.
ACCESS_REACH = 1.0


def read_guides(path):
    guides = defaultdict(list)
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle]
    except OSError as error:
        raise CheckError(f"cannot read route guides {path}: {error}")
    net = None
    for words in lines:
        if not words:
            continue
        if len(words) == 1 and words[0] not in ("(", ")"):
            net = words[0]
        elif len(words) >= 5 and net:
            x1, y1, x2, y2 = (int(value) for value in words[:4])
            guides[net].append((words[4], x1, y1, x2, y2))
    return guides


# Walk each clock tree from its port; a net that feeds a clock buffer or
# clock gate is a trunk net, one that feeds only sinks is a leaf net.
def trunk_nets(netlist):
    trunks = []
    for clock in CLOCKS:
        root = netlist.pin_net.get(("PIN", clock))
        if root is None:
            raise CheckError(f"no net on the clock port {clock}")
        queue = [(root, 0)]
        visited = set()
        while queue:
            net, level = queue.pop(0)
            if net in visited:
                continue
            visited.add(net)
            drives_tree = False
            sinks = 0
            for instance, pin in netlist.loads.get(net, []):
                kind = netlist.kinds.get(instance)
                if kind in ("buffer", "inverter") and pin == "A":
                    drives_tree = True
                    queue.append((output_net(netlist, instance), level + 1))
                elif kind == "clock_gate" and pin == "CLK":
                    drives_tree = True
                    queue.append((netlist.pin_net.get((instance, "GCLK")), level + 1))
                else:
                    sinks += 1
            if drives_tree:
                trunks.append((clock, level, net, sinks))
    return trunks


def output_net(netlist, instance):
    component = netlist.layout["components"][instance]
    for pin, info in netlist.lef["macros"][component["master"]]["pins"].items():
        if info["direction"] == "OUTPUT":
            return netlist.pin_net.get((instance, pin))
    return None


def near_pin(box, pins):
    for x1, y1, x2, y2 in pins:
        if (box[0] >= x1 - ACCESS_REACH and box[1] >= y1 - ACCESS_REACH
                and box[2] <= x2 + ACCESS_REACH and box[3] <= y2 + ACCESS_REACH):
            return True
    return False


def judge_net(layout, lef, net_name, guides):
    net = layout["nets"][net_name]
    dbu = layout["dbu"]
    pins = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            for port in layout["pins"][pin]["ports"]:
                for _, ax, ay, bx, by in port["shapes"]:
                    pins.append(((port["x"] + ax) / dbu, (port["y"] + ay) / dbu,
                                 (port["x"] + bx) / dbu, (port["y"] + by) / dbu))
        else:
            pins += [tuple(shape[1:]) for shape in pin_shapes(layout, lef, instance, pin)]

    lengths = defaultdict(float)
    widths = defaultdict(set)
    faults = []
    access = 0
    shapes = net["shapes"]
    source = "wires"
    if not shapes and guides is not None:
        source = "guides"
        shapes = [{"kind": "guide", "layer": layer, "width": None, "x1": x1 / dbu, "y1": y1 / dbu,
                   "x2": x2 / dbu, "y2": y2 / dbu} for layer, x1, y1, x2, y2 in guides.get(net_name, [])]
    if not shapes:
        return {"source": "none", "lengths": {}, "widths": {}, "access": 0, "faults": ["no wires and no guides"]}

    for shape in shapes:
        layers = shape_layers(shape)
        box = (shape["x1"], shape["y1"], shape["x2"], shape["y2"]) if shape["kind"] == "guide" else shape_box(shape)
        below = any(layer_index(layer) < layer_index("Metal4") for layer in layers)
        above = any(layer_index(layer) > layer_index("Metal5") for layer in layers)
        if shape["kind"] == "guide":
            # A guide is a routing cell, so one that holds a pin is pin access
            inside = any(box[0] <= (x1 + x2) / 2 <= box[2] and box[1] <= (y1 + y2) / 2 <= box[3]
                         for x1, y1, x2, y2 in pins)
            if below and inside:
                access += 1
            elif below or above:
                faults.append(f"guide on {shape['layer']} at {box[0]:.1f},{box[1]:.1f}")
            else:
                lengths[shape["layer"]] += max(box[2] - box[0], box[3] - box[1])
            continue
        if below and near_pin(box, pins):
            access += 1
            continue
        if below or above:
            faults.append(f"{shape['kind']} on {'/'.join(layers)} at {box[0]:.2f},{box[1]:.2f}")
            continue
        if shape["kind"] == "wire":
            length = abs(shape["x2"] - shape["x1"]) + abs(shape["y2"] - shape["y1"])
            lengths[shape["layer"]] += length
            widths[shape["layer"]].add(shape["width"])
            if shape["width"] is None or shape["width"] + 1e-6 < DOUBLE_WIDTH:
                faults.append(f"{shape['layer']} wire {shape['width']} um wide at {box[0]:.2f},{box[1]:.2f}")
    if source == "guides":
        # Guides carry no width: take it from the net's rule
        rule = layout["ndr"].get(net["ndr"] or "", {})
        for layer in TRUNK_LAYERS:
            width = rule.get(layer, {}).get("WIDTH", lef["widths"].get(layer))
            widths[layer].add(width)
            if width is None or width + 1e-6 < DOUBLE_WIDTH:
                faults.append(f"rule {net['ndr'] or 'default'} gives {layer} {width} um")
    spacing = {}
    rule = layout["ndr"].get(net["ndr"] or "", {})
    for layer in TRUNK_LAYERS:
        spacing[layer] = rule.get(layer, {}).get("SPACING", lef["spacings"].get(layer))
        default = lef["spacings"].get(layer)
        if default and (spacing[layer] is None or spacing[layer] + 1e-6 < 2 * default):
            faults.append(f"{layer} spacing {spacing[layer]} um under double ({2 * default:.2f})")
    return {"source": source, "lengths": lengths, "widths": widths, "access": access, "faults": faults,
            "spacing": spacing, "rule": net["ndr"] or "default"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        print(f"trunk_report: reading {args.def_file}")
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, lef)
        guides = read_guides(args.guides) if args.guides else None
        netlist = Netlist(layout, lef)
        trunks = trunk_nets(netlist)
        if not trunks:
            raise CheckError("no trunk nets: the clock ports drive no buffer or clock gate")
        routed = sum(1 for net in layout["nets"].values() if net["shapes"])
        print(f"trunk_report: {len(trunks)} trunk nets, {routed} of {len(layout['nets'])} nets carry wires"
              + (f", guides for {len(guides)} nets" if guides is not None else ""))

        lines.append(f"Clock trunk nets of {os.path.basename(args.def_file)}")
        lines.append("")
        lines.append("A trunk net is a net of the core_clk or link_clk tree that drives a clock buffer, an "
                     "inverter or a clock gate; nets that drive only sinks are leaf nets.")
        lines.append(f"Trunk wires must lie on Metal4 or Metal5 at {DOUBLE_WIDTH:.2f} um or wider with double "
                     f"spacing. Shapes below Metal4 within {ACCESS_REACH} um of a pin of the net are pin access.")
        lines.append("")
        header = f"{'clock':9} {'level':>5} {'net':48} {'from':7} {'rule':14} {'Metal4 um':>10} {'Metal5 um':>10} " \
                 f"{'widths um':14} {'access':>6} {'sinks':>5}  verdict"
        lines.append(header)
        lines.append("-" * len(header))
        failing = 0
        for clock, level, net, sinks in trunks:
            result = judge_net(layout, lef, net, guides)
            widths = ",".join(f"{width:.2f}" for layer in TRUNK_LAYERS
                              for width in sorted(w for w in result["widths"].get(layer, set()) if w is not None))
            verdict = "ok" if not result["faults"] else "FAIL " + "; ".join(result["faults"][:3]) + \
                (f" (+{len(result['faults']) - 3} more)" if len(result["faults"]) > 3 else "")
            failing += bool(result["faults"])
            lines.append(f"{clock:9} {level:5d} {net:48} {result['source']:7} {result.get('rule', '-'):14} "
                         f"{result['lengths'].get('Metal4', 0.0):10.1f} {result['lengths'].get('Metal5', 0.0):10.1f} "
                         f"{widths or '-':14} {result['access']:6d} {sinks:5d}  {verdict}")
        lines.append("")
        summary = f"{len(trunks)} trunk nets, {failing} failing"
        lines.append(summary)
    except CheckError as error:
        print(f"trunk_report: ERROR {error}")
        print("trunk_report: FAIL (could not run)")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"trunk_report: ERROR cannot parse the input: {type(error).__name__} {error}")
        print("trunk_report: FAIL (could not run)")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[6:]:
        if "FAIL" in line:
            print(f"trunk_report: {line}")
    print(f"trunk_report: report written to {args.report}")
    if failing:
        print(f"trunk_report: FAIL {summary}")
        return 1
    print(f"trunk_report: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
