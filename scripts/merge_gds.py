#!/usr/bin/env python3
# GDS merge of the routed layout

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--tech", required=True, help="run-time copy of the kit's .lyt")
    parser.add_argument("--map", required=True, help="run-time copy of the kit's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the DEF with the technology's options, cells from their layouts
    # The reader takes relative paths from the DEF's folder, so all are made
    # absolute first.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"merge_gds: read {args.def_file}")

    # Check that every placed cell has a layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top}")
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.name.startswith("VIA_"):
            continue
        if child.is_empty() and child.child_cells() == 0:
            empty.append(child.name)
    if empty:
        sys.exit(f"merge_gds: cells without a layout: {', '.join(sorted(empty)[:20])}")

    # Keep only the top cell's tree and write it
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    layout.write(args.output, save_options)
    print(f"merge_gds: wrote {args.output}, {top.child_cells()} child cells")


if __name__ == "__main__":
    main()
