#!/usr/bin/env python3
"""Testbench runs in the simulator, from the design description."""

import argparse
import json
import os
import subprocess
import sys

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [
    os.path.join(KIT_REF, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT_REF, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", default="poppy")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--define", action="append", default=[], help="extra define for the bench")
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=COPY: simulate COPY in place of the design file FILE")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        sys.exit(f"bench_run: {args.design} is missing")
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench:
        sys.exit(f"bench_run: {args.design} names no bench")
    os.makedirs(args.out, exist_ok=True)

    # Write the file list: design, bench, then kit models for cells and macros left undefined
    words = []
    for folder in design.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for folder in bench.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for define in (design.get("defines") or []) + (bench.get("defines") or []) + args.define:
        words.append(f"+define+{define}")
    files = list(design["files"])
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            sys.exit(f"bench_run: {original} is no design file")
        files[files.index(original)] = copy
    words += files + bench["files"]
    for model in KIT_MODELS:
        words += ["-v", model]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(words) + "\n")

    period = None
    clocks = design.get("clocks") or []
    if clocks and clocks[0].get("period_ns"):
        period = clocks[0]["period_ns"]

    # Run each entry of the bench
    runs = bench.get("plusargs") or [""]
    passed = 0
    failed = 0
    for index, plusargs in enumerate(runs):
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        log = os.path.join(args.out, f"run{index}.log")
        command = [args.sim, "sim", "-f", file_list, "--top", bench["top"], "--seed", args.seed]
        command += plusargs.split()
        if period is not None:
            command.append(f"+period_ns={period}")
        print(f"bench_run: {name}: {' '.join(command)}", flush=True)
        with open(log, "w") as handle:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        last = lines[-1] if lines else ""
        good = status == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        for line in lines:
            if line.startswith("FIGURE"):
                print(f"bench_run: {name}: {line}")
        print(f"bench_run: {name}: {'pass' if good else 'FAIL'} (exit {status}, log {log})", flush=True)
        if good:
            passed += 1
        else:
            failed += 1

    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
