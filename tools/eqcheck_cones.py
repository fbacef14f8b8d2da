#!/usr/bin/env python3
"""Equivalence of two combinational gate modules, output by output."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"eqcheck_cones: {message}", flush=True)
    sys.exit(2)


def without_outputs(text, top, outputs):
    """Turn outputs of a written cone module into inner wires."""
    for output in outputs:
        name = re.escape(output)
        text, header = re.subn(r"(\bmodule\s+" + re.escape(top) + r"\s*\([^)]*?),\s*" + name + r"\b", r"\1", text)
        text, declared = re.subn(r"\n\s*output\s+" + name + r"\s*;", f"\n  wire {output};", text)
        if header != 1 or declared != 1:
            fail(f"cannot take output {output} off module {top}")
    return text


def run_round(args, libs, folder, outputs):
    """Run the checker once and return the outputs that differ."""
    lines = [
        "input_paths: ['in/reference.v', 'in/implementation.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: strict",
        "registers: paired",
        "no_guess: true",
        f"max_reported_differences: {outputs + 1}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Run in the real folder
    command = [args.equiv, "--config", "job.yaml"]
    print("eqcheck_cones: " + " ".join(command) + f" in {folder}", flush=True)
    try:
        with open(os.path.join(folder, "console.log"), "w") as console:
            status = subprocess.call(command, cwd=folder, stdout=console, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"the checker did not start: {error}")
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        fail(f"exit {status} and no report, see {folder}/console.log")
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    print(f"eqcheck_cones: {outputs} outputs, exit {status}, {verdict}", flush=True)
    if report.get("why"):
        print(f"eqcheck_cones: {report['why']}", flush=True)

    # Every output must be a compare point of both modules
    for design in report.get("designs", []):
        points = design["compare_points"]
        skipped = sum(points["skipped"].values())
        if (points["top_outputs"] != outputs or points["one_sided"] or points["open"]
                or points["broken"] or skipped):
            fail(f"{design['role']} has {points['top_outputs']} of {outputs} outputs as compare points, "
                 f"{points['one_sided']} one-sided, {points['open']} open, {points['broken']} broken, "
                 f"{skipped} skipped")
    if report.get("assumes"):
        fail("the verdict rests on " + "; ".join(report["assumes"]))

    # Only exit 0 proves the outputs, and exit 1 must name one that differs
    if status == 0 and verdict == "EQUIVALENT":
        return []
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    if status != 1 or verdict != "NOT-EQUIVALENT" or not differences:
        fail(f"no answer, see {folder}/eqcheck.log")
    names = sorted({difference["candidate"] for difference in differences})
    print(f"eqcheck_cones: differ {' '.join(names)}", flush=True)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--implementation", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--outputs", required=True, type=int, help="outputs that each module must have")
    parser.add_argument("--result", required=True, help="file to list the outputs that differ")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="600")
    parser.add_argument("--rounds", default=20, type=int)
    parser.add_argument("--equiv", default="eqcheck")
    args = parser.parse_args()

    # Prepare the real folder, with the inputs one folder below each round's
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(args.reference) as handle:
        reference = handle.read()
    with open(args.implementation) as handle:
        implementation = handle.read()
    result = os.path.realpath(args.result)
    if os.path.exists(result):
        os.remove(result)
    libs = [os.path.realpath(lib) for lib in args.liberty]

    # The checker may stop before it has listed every output that differs,
    # so each round takes the outputs found so far off both modules, until
    # one round proves the rest
    differ = []
    for number in range(1, args.rounds + 1):
        folder = os.path.join(work, f"round{number}")
        os.makedirs(os.path.join(folder, "in"))
        with open(os.path.join(folder, "in", "reference.v"), "w") as handle:
            handle.write(without_outputs(reference, args.top, differ))
        with open(os.path.join(folder, "in", "implementation.v"), "w") as handle:
            handle.write(without_outputs(implementation, args.top, differ))
        found = run_round(args, libs, folder, args.outputs - len(differ))
        if not found:
            break
        if set(found) & set(differ):
            fail("a round named an output that was already taken off")
        differ += found
    else:
        fail(f"outputs still differ after {args.rounds} rounds")

    with open(result, "w") as handle:
        handle.write("".join(f"{name}\n" for name in differ))
    print(f"eqcheck_cones: {args.outputs - len(differ)} outputs proved, {len(differ)} differ", flush=True)
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
