#!/usr/bin/env python3
# Floorplan geometry for flim_engine

import argparse
import math
import re
import sys

NM = 1000
GRID = 5


def to_nm(value):
    return int(round(value * NM / GRID)) * GRID


def um(value):
    return f"{value / NM:.3f}"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--top", default="flim_engine")
    parser.add_argument("--output", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--rows", type=int, default=0,
                        help="fixed number of rows; 0 solves them for the utilization")
    parser.add_argument("--core-margin", type=float, default=10.0)
    parser.add_argument("--keepout-halo", type=float, default=20.0)
    parser.add_argument("--keepout-size", type=float, nargs=2, default=None, metavar=("WIDTH", "HEIGHT"),
                        help="keep-out width and height in um; the default is a quarter of the die's width "
                             "by a third of its height")
    parser.add_argument("--channel", type=float, default=120.0)
    parser.add_argument("--pair-gap", type=float, default=20.0)
    parser.add_argument("--mouth-depth", type=float, default=0.0)
    parser.add_argument("--south-layer", default="Metal2")
    parser.add_argument("--side-layer", default="Metal3")
    parser.add_argument("--clock-layer", default="Metal4")
    parser.add_argument("--cell-area", type=float, default=0.0,
                        help="standard cell area in um2 in place of the netlist's")
    return parser.parse_args()


# Read sizes and pin shapes from LEF
def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    macro = "__properties__"
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    macro = None
                elif words[0] == "MACRO" and macro is None:
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    if macro is not None:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    elif site == "CoreSite":
                        sizes["__site__"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes


def read_macro_pins(path):
    name = None
    width = height = None
    pins = []
    current = None
    use = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and current is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                current = words[1]
                use = None
            elif words[0] == "USE" and current is not None:
                use = words[1]
            elif words[0] == "RECT" and current is not None and use == "SIGNAL":
                pins.append((current, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == current:
                current = None
    return name, width, height, pins


# Find the edge that carries every signal pin
def pin_edge(width, height, pins):
    edges = {"south": 0, "north": 0, "west": 0, "east": 0}
    for _, x1, y1, x2, y2 in pins:
        if y1 <= 0.01:
            edges["south"] += 1
        elif y2 >= height - 0.01:
            edges["north"] += 1
        elif x1 <= 0.01:
            edges["west"] += 1
        elif x2 >= width - 0.01:
            edges["east"] += 1
    edge = max(edges, key=edges.get)
    if edges[edge] != len(pins):
        sys.exit(f"floorplan: signal pins lie on several macro edges: {edges}")
    return edge


# Outward normal of a macro edge after an orientation
NORMALS = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
ROTATIONS = {
    "R90": lambda x, y: (-y, x),
    "R270": lambda x, y: (y, -x),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


def upright_orientations(edge):
    facing = {}
    for orient, rotate in ROTATIONS.items():
        direction = rotate(*NORMALS[edge])
        facing.setdefault(direction, orient)
    return facing[(1, 0)], facing[(-1, 0)]


def read_netlist(path, top, sizes):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        names = [name.strip() for name in match.group(4).split(",")]
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in names:
            ports[name] = (match.group(1), width)

    cell_area = 0.0
    cell_count = 0
    macros = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", body, re.M):
        master, instance = match.group(1), match.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if master.startswith("RM_"):
            macros.append((instance.lstrip("\\"), master))
        else:
            cell_area += width * height
            cell_count += 1
    return ports, cell_area, cell_count, macros


# Keep-out size of a die: its own size where given, else its fractions
def keepout_size(args, width, height):
    if args.keepout_size is not None:
        return args.keepout_size[0], args.keepout_size[1]
    return width / 4, height / 3


# Solve the die height for the target utilization
def solve_height(args, used_area):
    def free_area(height):
        width = args.aspect * height
        margin = args.core_margin
        core = (width - 2 * margin) * (height - 2 * margin)
        keepout_width, keepout_height = keepout_size(args, width, height)
        keepout = (keepout_width + args.keepout_halo - margin) * (keepout_height + args.keepout_halo - margin)
        return core - keepout

    low, high = 100.0, 10000.0
    for _ in range(100):
        middle = (low + high) / 2
        if used_area / free_area(middle) > args.utilization:
            low = middle
        else:
            high = middle
    return high, free_area


def expand_bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


def spread(names, first, last, pitch_limit, track):
    count = len(names)
    if count == 0:
        return []
    pitch = min(pitch_limit, (last - first) / max(count - 1, 1))
    pitch = max(track, math.floor(pitch / track) * track)
    length = pitch * (count - 1)
    start = first + ((last - first) - length) / 2
    start = math.floor(start / track) * track
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def main():
    args = parse_arguments()
    sizes = read_lef_sizes(args.lef + [args.macro_lef])
    site_width, row_height = sizes["__site__"]

    macro_name, macro_width, macro_height, macro_pins = read_macro_pins(args.macro_lef)
    edge = pin_edge(macro_width, macro_height, macro_pins)
    face_east, face_west = upright_orientations(edge)
    upright_width, upright_height = macro_height, macro_width
    print(f"floorplan: {macro_name} pins on its {edge} edge; {face_east} faces east, {face_west} faces west")

    ports, cell_area, cell_count, macros = read_netlist(args.netlist, args.top, sizes)
    if len(macros) != 8:
        sys.exit(f"floorplan: expected 8 SRAM macros in the netlist, found {len(macros)}")
    if args.cell_area > 0:
        print(f"floorplan: netlist cell area {cell_area:.0f} um2 replaced by {args.cell_area:.0f} um2")
        cell_area = args.cell_area
    macro_area = len(macros) * macro_width * macro_height
    used_area = cell_area + macro_area
    print(f"floorplan: {cell_count} cells, {cell_area:.0f} um2; macros {macro_area:.0f} um2")

    # Snap the core to whole rows and sites
    height, free_area = solve_height(args, used_area)
    margin_x = math.ceil(args.core_margin / site_width) * to_nm(site_width)
    margin_y = math.ceil(args.core_margin / row_height) * to_nm(row_height)
    rows = math.ceil((height - 2 * margin_y / NM) / row_height)

    # Keep the outline that was fixed at RTL freeze
    if args.rows > 0:
        print(f"floorplan: {args.rows} rows fixed, {rows} would give the utilization")
        rows = args.rows
    core_height = rows * to_nm(row_height)
    die_height = core_height + 2 * margin_y
    die_width = to_nm(args.aspect * die_height / NM)
    sites = math.floor((die_width - 2 * margin_x) / to_nm(site_width))
    core_width = sites * to_nm(site_width)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0, 0, die_width, die_height)
    utilization = used_area / free_area(die_height / NM)
    print(f"floorplan: die {um(die_width)} x {um(die_height)} um, core {um(core_width)} x {um(core_height)} um, "
          f"{rows} rows, utilization {100 * utilization:.1f}%")

    # Keep-out in the southwest corner
    halo = to_nm(args.keepout_halo)
    keepout_width, keepout_height = keepout_size(args, die_width / NM, die_height / NM)
    keepout = (0, 0, to_nm(keepout_width), to_nm(keepout_height))
    print(f"floorplan: keep-out {um(keepout[2])} x {um(keepout[3])} um "
          f"({'its own size' if args.keepout_size is not None else 'a quarter by a third of the die'}), "
          f"halo {um(halo)} um")
    keepout_halo = (0, 0, keepout[2] + halo, keepout[3] + halo)

    # Macro row along the north edge, pushed east
    macro_w = to_nm(upright_width)
    macro_h = to_nm(upright_height)
    channel = to_nm(args.channel)
    pair_gap = to_nm(args.pair_gap)
    pair_width = 2 * macro_w + channel
    row_width = 4 * pair_width + 3 * pair_gap
    row_west = core[2] - row_width
    row_south = core[3] - macro_h
    placements = []
    channels = []
    backs = []
    for pair in range(4):
        west = row_west + pair * (pair_width + pair_gap)
        placements.append((2 * pair, west, row_south, face_east))
        placements.append((2 * pair + 1, west + macro_w + channel, row_south, face_west))
        channels.append((west + macro_w, row_south, west + macro_w + channel, core[3]))
        if pair > 0:
            backs.append((west - pair_gap, row_south, west, core[3]))
    print(f"floorplan: macro row x {um(row_west)} to {um(core[2])}, y {um(row_south)} to {um(core[3])}; "
          f"channel 0 at x {um(channels[0][0])} to {um(channels[0][2])}")

    # Stamp pins along the south edge
    track_v = to_nm(site_width)
    south_first = math.ceil((keepout_halo[2] + to_nm(5.0)) / track_v) * track_v
    south_last = die_width - to_nm(20.0)
    pins = []
    pins.append(("core_clk", args.clock_layer, south_first + 2 * track_v, 0))
    pins.append(("core_rst_n", args.south_layer, south_first + 12 * track_v, 0))
    lanes_first = south_first + to_nm(20.0)
    middle_names = ["stamp_valid", "stamp_frame_start", "stamp_frame_end", "stamp_ready"]
    middle_width = to_nm(40.0)
    slot = (south_last - lanes_first - middle_width) // 8
    for lane in range(8):
        names = [f"stamp_lane_valid[{lane}]"] + [f"stamp_data[{20 * lane + bit}]" for bit in range(20)]
        first = lanes_first + lane * slot + (middle_width if lane >= 4 else 0)
        for name, x in spread(names, first + slot // 10, first + slot - slot // 10, to_nm(10.0), track_v):
            pins.append((name, args.south_layer, x, 0))
        if lane == 3:
            middle_first = first + slot
            for name, x in spread(middle_names, middle_first, middle_first + middle_width, to_nm(8.0), track_v):
                pins.append((name, args.south_layer, x, 0))

    # Link pins on the east edge, below the macro row
    track_h = to_nm(row_height / 9)
    east_names = []
    for name in ["link_out_data", "link_out_type", "link_out_valid", "link_out_ready",
                 "link_clk", "link_rst_n", "link_cfg_ready", "link_cfg_valid", "link_cfg_last", "link_cfg_data"]:
        east_names += expand_bits(name, ports[name][1])
    for name, y in spread(east_names, core[1] + to_nm(40.0), row_south - to_nm(40.0), to_nm(8.0), track_h):
        pins.append((name, args.side_layer, die_width, y))

    # Test pins on the west edge, above the keep-out
    west_names = ["scan_en", "test_mode"] + expand_bits("scan_in", ports["scan_in"][1]) \
        + expand_bits("scan_out", ports["scan_out"][1])
    west_first = keepout_halo[3] + to_nm(20.0)
    for name, y in spread(west_names, west_first, west_first + to_nm(8.0) * len(west_names), to_nm(8.0), track_h):
        pins.append((name, args.side_layer, 0, y))

    expected = sum(width for _, width in ports.values())
    placed = {name for name, *_ in pins}
    missing = []
    for port, (_, width) in ports.items():
        for name in expand_bits(port, width):
            if name not in placed:
                missing.append(name)
    if missing or len(placed) != expected:
        sys.exit(f"floorplan: ports without a place: {missing[:10]}")

    # Soft blockages in the channel mouths
    mouths = []
    if args.mouth_depth > 0:
        depth = to_nm(args.mouth_depth)
        for x1, y1, x2, _ in channels:
            mouths.append((x1, y1, x2, y1 + depth))

    def box(values):
        return "{" + " ".join(um(value) for value in values) + "}"

    with open(args.output, "w") as out:
        out.write("# Generated from the netlist and the macro LEF\n")
        out.write(f"set plan_die {box(die)}\n")
        out.write(f"set plan_core {box(core)}\n")
        out.write(f"set plan_keepout {box(keepout)}\n")
        out.write(f"set plan_keepout_halo {box(keepout_halo)}\n")
        out.write(f"set plan_utilization {100 * utilization:.2f}\n")
        out.write(f"set plan_cell_area {cell_area:.1f}\n")
        out.write(f"set plan_macro_area {macro_area:.1f}\n")
        out.write(f"set plan_macro_master {macro_name}\n")
        out.write("set plan_macros [dict create]\n")
        for bank, x, y, orient in placements:
            out.write(f"dict set plan_macros {bank} {{{um(x)} {um(y)} {orient}}}\n")
        out.write("set plan_channels [list")
        for channel_box in channels:
            out.write(f" {box(channel_box)}")
        out.write("]\n")
        out.write("set plan_backs [list")
        for back in backs:
            out.write(f" {box(back)}")
        out.write("]\n")
        out.write("set plan_mouths [list")
        for mouth in mouths:
            out.write(f" {box(mouth)}")
        out.write("]\n")
        out.write("set plan_pins {\n")
        for name, layer, x, y in pins:
            out.write(f"  {{{{{name}}} {layer} {um(x)} {um(y)}}}\n")
        out.write("}\n")
    print(f"floorplan: {len(pins)} pins placed, written {args.output}")


if __name__ == "__main__":
    main()
