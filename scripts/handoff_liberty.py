#!/usr/bin/env python3
# Liberty view against the block's own port timing

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--role", required=True, help="corner role of the grade: slow, typical or fast")
    parser.add_argument("--view", required=True, help="Liberty view of the block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", required=True, help="cell and SRAM Liberty of the corner")
    parser.add_argument("--grade", required=True, help="the grade's derate script")
    parser.add_argument("--top", default="flim_engine")
    parser.add_argument("--port", action="append", required=True, metavar="CLOCK:PORT")
    parser.add_argument("--case-zero", default="scan_en test_mode", help="ports held at 0, as in the functional mode")
    parser.add_argument("--slew", type=float, default=0.0966, help="input transition in ns")
    parser.add_argument("--load", type=float, default=0.18, help="output load in pF")
    parser.add_argument("--tolerance", type=float, default=0.002, help="largest difference in ns")
    parser.add_argument("--block-timer", default="sta", help="timer command for the block, as the view was written")
    parser.add_argument("--view-timer", default="sta", help="timer command for the view, as the chip reads it")
    parser.add_argument("--lefs", default="", help="LEF files, for a block timer that needs them")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Write a top that holds the view's cell alone, with the block's ports
def write_wrapper(netlist, top, path):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if start is None:
        sys.exit(f"handoff_liberty: FAIL module {top} not in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([\w\\\[\]$.]+)\s*;", body, re.M)
    if not declarations:
        sys.exit(f"handoff_liberty: FAIL no port declarations in {top}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_view ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in declarations]
    lines.append(f"  {top} u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(names)


# Run one session of the timer and read its port times
def run_session(args, session, timer, lefs, libs, netlist, top):
    log = os.path.join(args.out, f"{session}.log")
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_SESSION": session,
        "HANDOFF_LEFS": lefs,
        "HANDOFF_CORNER": args.corner,
        "HANDOFF_LIBS": libs,
        "HANDOFF_NETLIST": netlist,
        "HANDOFF_TOP": top,
        "HANDOFF_SPEF": args.spef,
        "HANDOFF_GRADE": args.grade,
        "HANDOFF_PORTS": " ".join(args.port),
        "HANDOFF_CASE_ZERO": args.case_zero,
        "HANDOFF_SLEW": str(args.slew),
        "HANDOFF_LOAD": str(args.load),
        "SIGNOFF_ROLE": args.role,
    })
    print(f"handoff_liberty: {args.corner}: timing the {session}, log in {log}", flush=True)
    with open(log, "w") as handle:
        command = shlex.split(timer) + ["-no_init", "-exit", os.path.join(HERE, "handoff_liberty.tcl")]
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        text = handle.read()
    times = {}
    for grade, clock, port, kind, value in re.findall(r"^arc (\w+) (\S+) (\S+) (\w+) (\S+)$", text, re.M):
        times[(grade, port, kind)] = float(value)
    if status != 0 or f"handoff_liberty: {session} session done" not in text:
        failures = re.findall(r"^.*(?:FAIL|Error).*$", text, re.M)
        sys.exit(f"handoff_liberty: FAIL {session} session of {args.corner} ended with {status}: "
                 + ("; ".join(failures[:3]) or "see " + log))
    return times


def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)

    wrapper = os.path.join(args.out, "view_top.v")
    count = write_wrapper(args.netlist, args.top, wrapper)
    print(f"handoff_liberty: {args.corner}: view top with {count} port declarations", flush=True)

    block = run_session(args, "block", args.block_timer, args.lefs, args.libs, args.netlist, args.top)
    view = run_session(args, "view", args.view_timer, "", args.view, wrapper, f"{args.top}_view")

    # Compare each port time
    # Input checks are compared with the grade on both sides. Clock-to-output
    # times are compared without it, and with it the view must not be
    # optimistic: a late time no earlier and an early time no later.
    rows = []
    failures = 0
    for entry in args.port:
        port = entry.split(":", 1)[1]
        kinds = [kind for kind in ("setup", "hold", "late", "early") if ("graded", port, kind) in block]
        if not kinds:
            print(f"handoff_liberty: FAIL {port} was not timed")
            failures += 1
            continue
        for kind in kinds:
            comparisons = [("graded", "equal")] if kind in ("setup", "hold") else [("plain", "equal"), ("graded", kind)]
            for grade, rule in comparisons:
                key = (grade, port, kind)
                if key not in view:
                    print(f"handoff_liberty: FAIL {port} {kind} missing from the view's session")
                    failures += 1
                    continue
                difference = view[key] - block[key]
                if rule == "equal":
                    good = abs(difference) <= args.tolerance
                elif rule == "late":
                    good = difference >= -args.tolerance
                else:
                    good = difference <= args.tolerance
                failures += not good
                rows.append((port, kind, grade, block[key], view[key], difference, "pass" if good else "FAIL"))

    report = os.path.join(args.out, f"liberty_{args.corner}.txt")
    with open(report, "w") as handle:
        handle.write(f"Liberty view {args.view} against the block ({args.netlist}, {args.spef})\n")
        handle.write(f"block timed by '{args.block_timer}', view by '{args.view_timer}'\n")
        handle.write(f"corner {args.corner}, grade role {args.role}, clocks propagated, input transition "
                     f"{args.slew} ns, output load {args.load} pF, tolerance {args.tolerance} ns\n")
        handle.write("setup and hold: ns before and after the clock edge at the port; late and early: clock to output in ns\n\n")
        handle.write(f"{'port':<20} {'time':<6} {'derates':<8} {'block':>9} {'view':>9} {'view-block':>11}  result\n")
        for port, kind, grade, block_time, view_time, difference, result in rows:
            line = f"{port:<20} {kind:<6} {grade:<8} {block_time:9.4f} {view_time:9.4f} {difference:11.4f}  {result}"
            handle.write(line + "\n")
            print(f"handoff_liberty: {args.corner}: {line}")
    print(f"handoff_liberty: {args.corner}: report in {report}")
    if failures:
        print(f"handoff_liberty: FAIL {args.corner}: {failures} port times differ")
        sys.exit(1)
    print(f"handoff_liberty: PASS {args.corner}: {len(rows)} port times agree")


if __name__ == "__main__":
    main()
