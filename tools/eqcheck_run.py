#!/usr/bin/env python3
"""Equivalence of a gate netlist against the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def run(command, cwd=None):
    print("eqcheck_run: " + " ".join(command), flush=True)
    return subprocess.call(command, cwd=cwd)


def strip_port(text, top, port):
    """Turn an output port of the top module into an inner wire."""
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"eqcheck_run: module {top} not found in the netlist")
    header_end = text.index(";", start.end())
    header = text[start.start():header_end]
    body_end = text.find("endmodule", header_end)
    body = text[header_end:body_end]

    # Remove the port from the header list
    ansi = re.search(r"\boutput\b[^,;)]*\b" + re.escape(port) + r"\b", header)
    if ansi:
        width = re.search(r"\[[^\]]*\]", ansi.group(0))
        header = header.replace(ansi.group(0), "")
        body = f";\n  wire {width.group(0) if width else ''} {port}" + body
    else:
        header = re.sub(r",\s*" + re.escape(port) + r"\b", "", header)
        header = re.sub(r"\(\s*" + re.escape(port) + r"\s*,", "(", header)
        body = re.sub(r"\boutput\b(\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)", r"wire\1", body)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    header = re.sub(r"\(\s*,", "(", header)
    return text[:start.start()] + header + body + text[body_end:]


def job_needs(hints_file):
    """Keys that the hints ask the job for, from their head lines."""
    needs = {}
    if not os.path.exists(hints_file):
        return needs
    with open(hints_file) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            found = re.match(r"#\s*the job needs\s+(.*)", line)
            if found:
                for item in found.group(1).split(","):
                    key, _, value = item.partition(":")
                    if key.strip() and value.strip():
                        needs[key.strip()] = value.strip()
    return needs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--queue-depth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--scan", choices=["auto", "yes", "no"], default="auto")
    parser.add_argument("--scan-port", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Prepare the real folder, with the inputs one folder below
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    rtl = [os.path.realpath(path) for path in args.rtl.split()]

    # Copy the netlist, without the scan outputs once chains are stitched
    with open(args.netlist) as handle:
        netlist = handle.read()
    scan = re.search(r"\bsg13g2_sdf\w*", netlist) is not None
    if args.scan != "auto":
        scan = args.scan == "yes"
    if scan:
        netlist = strip_port(netlist, args.top, args.scan_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    print(f"eqcheck_run: {args.netlist} {'has scan flops' if scan else 'has no scan flops'}", flush=True)

    # Copy the hints of the synthesis run
    hint_paths = []
    needs = {}
    if args.hints and os.path.isdir(args.hints):
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))
        hint_paths = ["in/hints"]
        needs = job_needs(os.path.join(inputs, "hints", "hints.lec"))

    # Write the reference
    reference = os.path.join(inputs, "ref.v")
    command = [args.synth, "ref", "--top", args.top, "-G", f"QUEUE_DEPTH={args.queue_depth}",
               "-o", reference, "--findings", os.path.join(inputs, "ref.findings"),
               "--threads", args.threads]
    for lib in libs:
        command += ["--lib", lib]
    if scan:
        command += ["--remove-port", args.scan_port]
    if run(command + rtl) != 0:
        sys.exit("eqcheck_run: the reference could not be written")

    # Let x of the reference match anything only where the RTL has one
    with open(os.path.join(inputs, "ref.findings")) as handle:
        findings = [line.strip() for line in handle if line.strip()]
    loose = [line for line in findings
             if line.split()[0] in ("x", "undriven", "full_case", "parallel_case", "z")]
    for line in loose:
        print(f"eqcheck_run: reference finding {line}")

    # Write the job
    clocks = args.clocks.split()
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if scan:
        lines.append(f"constants: {{{args.scan_enable}: 0}}")
    if hint_paths:
        lines.append("hints: [" + ", ".join(f"'{path}'" for path in hint_paths) + "]")
    for key, value in needs.items():
        lines.append(f"{key}: {value}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Run the proof in the real folder
    status = run([args.equiv, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or reference refused", 5: "could not run"}.get(status, "failed")
    print(f"eqcheck_run: exit {status}, {verdict}", flush=True)
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
