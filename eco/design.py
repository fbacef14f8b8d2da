#!/usr/bin/env python3
"""Design description of the memory test release, pointing at patched copies."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--cases", required=True, help="file of extra bench plusargs, one run a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point every design and bench file at its patched copy
    def moved(path):
        return os.path.join(args.source, path)

    files = [moved(path) for path in design["files"]]
    top_file = moved("rtl/flim_engine.sv")
    files.insert(files.index(top_file), moved("rtl/mem_test.sv"))
    design["files"] = files
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    # Add the memory test runs
    with open(args.cases) as handle:
        cases = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    bench["plusargs"] = bench["plusargs"] + cases

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design: {len(files)} design files, {len(bench['plusargs'])} bench runs, wrote {args.output}")


if __name__ == "__main__":
    main()
