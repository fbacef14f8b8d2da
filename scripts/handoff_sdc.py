#!/usr/bin/env python3
# Self-contained SDC of a mode and corner, and its read-back

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION_SCRIPT = os.path.join(HERE, "handoff_sdc.tcl")

PORT_DELAY = re.compile(r"^set_(input|output)_delay\b.*$", re.M)
REFERENCE_PIN = re.compile(r" -reference_pin \[get_pins \{([^{}]+)\}\] ")
DERATE = re.compile(r"^set_timing_derate .*$", re.M)
SLACK = re.compile(r"^slack (design|port) (\S+) (setup|hold) (\S+)(?: \S+)?$", re.M)


def parse_arguments():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--mode", required=True)
    common.add_argument("--corner", required=True, help="corner of the hand-off views, such as slow")
    common.add_argument("--kit-corner", required=True, help="the kit's name of the corner, as sign-off gives it")
    common.add_argument("--role", required=True, help="corner role of the grade: slow, typical or fast")
    common.add_argument("--sdc", required=True, help="the mode's SDC, as sign-off reads it")
    common.add_argument("--netlist", required=True)
    common.add_argument("--spef", required=True)
    common.add_argument("--libs", required=True, help="cell and SRAM Liberty of the corner")
    common.add_argument("--lefs", required=True)
    common.add_argument("--top", default="flim_engine")
    common.add_argument("--timer", default="openroad -threads 4", help="timer command of every session")
    common.add_argument("--work", required=True, help="folder for the session logs")

    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)
    write = actions.add_parser("write", parents=[common], help="write the SDC as evaluated on the layout")
    write.add_argument("--output", required=True)
    check = actions.add_parser("check", parents=[common], help="time the block with both SDCs and compare")
    check.add_argument("--written", required=True, help="the written SDC")
    check.add_argument("--port", action="append", default=[], help="port shown in the report")
    check.add_argument("--tolerance", type=float, default=0.001, help="largest difference in ns")
    check.add_argument("--report", required=True)
    return parser.parse_args()


def label(args):
    return f"{args.mode} {args.corner}"


# Run one session of the timer and return its log
def run_session(args, session, sdc, settings):
    writing = "HANDOFF_SDC_WRITE" in settings
    log = os.path.join(args.work, "write.log" if writing else f"{session}.log")
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_SDC_SESSION": session,
        "HANDOFF_SDC_MODE": args.mode,
        "HANDOFF_SDC_CORNER": args.kit_corner,
        "HANDOFF_SDC_ROLE": args.role,
        "HANDOFF_SDC_FILE": sdc,
        "HANDOFF_SDC_LEFS": args.lefs,
        "HANDOFF_SDC_LIBS": args.libs,
        "HANDOFF_SDC_NETLIST": args.netlist,
        "HANDOFF_SDC_TOP": args.top,
        "HANDOFF_SDC_SPEF": args.spef,
    })
    environment.update(settings)
    print(f"handoff_sdc: {label(args)}: {session} session with {sdc}, log in {log}", flush=True)
    command = shlex.split(args.timer) + ["-no_init", "-exit", SESSION_SCRIPT]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log) as handle:
        text = handle.read()
    finished = "wrote" if writing else f"{session} session done"
    if status != 0 or f"handoff_sdc: {finished}" not in text:
        failures = re.findall(r"^.*(?:FAIL|Error|ERROR).*$", text, re.M)
        sys.exit(f"handoff_sdc: FAIL {label(args)}: {session} session ended with {status}: "
                 + ("; ".join(failures[:3]) or "see " + log))
    return text


# Every port delay must count from a named pin, not from the clock, and
# the grade's derates must be there
def reference_pins(path):
    with open(path) as handle:
        text = handle.read()
    if not DERATE.search(text):
        sys.exit(f"handoff_sdc: FAIL {path} sets no derate")
    delays = [line.group(0) for line in PORT_DELAY.finditer(text)]
    if not delays:
        sys.exit(f"handoff_sdc: FAIL {path} sets no port delay")
    pins = set()
    for line in delays:
        found = REFERENCE_PIN.search(line)
        if found is None:
            sys.exit(f"handoff_sdc: FAIL {path}: port delay without a reference pin: {line}")
        pins.add(found.group(1))
    return len(delays), sorted(pins)


def write(args):
    os.makedirs(args.work, exist_ok=True)
    partial = os.path.join(args.work, "written.sdc")
    run_session(args, "original", args.sdc, {"HANDOFF_SDC_WRITE": partial})
    count, pins = reference_pins(partial)
    print(f"handoff_sdc: {label(args)}: {count} port delays, reference pins {', '.join(pins)}")

    with open(partial) as handle:
        body = handle.read()
    with open(partial, "w") as handle:
        handle.write(f"# {args.top} {args.mode} mode at the {args.corner} corner ({args.kit_corner}), "
                     f"grade role {args.role}\n")
        handle.write(f"# Generated by make handoff (scripts/handoff_sdc.py) from {args.sdc} on the routed netlist\n")
        handle.write(body)
    shutil.move(partial, args.output)
    print(f"handoff_sdc: {label(args)}: wrote {args.output}")


def slacks(text):
    found = {}
    for scope, name, check, value in SLACK.findall(text):
        found[(scope, name, check)] = None if value == "none" else float(value)
    return found


def check(args):
    os.makedirs(args.work, exist_ok=True)
    count, pins = reference_pins(args.written)
    written_text = run_session(args, "written", args.written,
                               {"HANDOFF_SDC_REFERENCE_PINS": " ".join("{" + pin + "}" for pin in pins)})

    # The written file must read without a warning
    reading = written_text.split("handoff_sdc: reading", 1)[-1].split("handoff_sdc: read ", 1)[0]
    warnings = re.findall(r"^.*\[WARNING.*$", reading, re.M)
    if warnings:
        sys.exit(f"handoff_sdc: FAIL {label(args)}: {args.written} reads with warnings: " + "; ".join(warnings[:3]))
    references = re.findall(r"^reference (\S+) (\S+)$", written_text, re.M)
    with open(args.written) as handle:
        derates = DERATE.findall(handle.read())

    original = slacks(run_session(args, "original", args.sdc, {}))
    written = slacks(written_text)
    if not original or not written:
        sys.exit(f"handoff_sdc: FAIL {label(args)}: a session reported no slack")

    # Compare every slack
    rows = []
    failures = []
    order = {"design": 0, "port": 1, "worst": 0, "total": 1, "setup": 0, "hold": 1}
    keys = sorted(set(original) | set(written), key=lambda key: (order[key[0]], order.get(key[1], 2), key[1], order[key[2]]))
    for key in keys:
        before = original.get(key)
        after = written.get(key)
        if key not in original or key not in written or (before is None) != (after is None):
            failures.append(f"{key[1]} {key[2]}: {before} with {args.sdc}, {after} with {args.written}")
            continue
        difference = 0.0 if before is None else after - before
        good = abs(difference) <= args.tolerance
        rows.append((key, before, after, difference))
        if not good:
            failures.append(f"{key[1]} {key[2]}: {before:.4f} with {args.sdc}, {after:.4f} with {args.written}")

    timed = [row for row in rows if row[1] is not None]
    largest = max(timed, key=lambda row: abs(row[3]))
    ports = {key[1] for key, _, _, _ in rows if key[0] == "port"}
    shown = [row for row in rows if row[0][0] == "design"]
    for port in args.port:
        matches = [row for row in rows if row[0][:2] == ("port", port)]
        if not matches:
            failures.append(f"{port} was not timed")
        shown += matches

    lines = [
        f"Written SDC {args.written} against {args.sdc}",
        f"{args.mode} mode, {args.corner} corner ({args.kit_corner}), grade role {args.role}",
        f"netlist {args.netlist}, parasitics {args.spef}",
        f"each SDC timed in a session of its own by '{args.timer}', tolerance {args.tolerance} ns",
        "derates of the written SDC:",
    ]
    lines += [f"  {derate}" for derate in derates]
    lines.append(f"{count} port delays, each counted from one of these register clock pins:")
    lines += [f"  {pin} ({cell})" for pin, cell in references]
    lines += ["", f"{'slack':<22} {'check':<6} {'original':>10} {'written':>10} {'difference':>11}  result"]
    for (scope, name, kind), before, after, difference in shown:
        where = f"{name} of design" if scope == "design" else name
        values = "      none       none" if before is None else f"{before:10.4f} {after:10.4f}"
        result = "pass" if abs(difference) <= args.tolerance else "FAIL"
        lines.append(f"{where:<22} {kind:<6} {values} {difference:11.4f}  {result}")
    lines += ["", f"{len(rows)} slacks compared at {len(ports)} ports and of the design, "
                  f"largest difference {abs(largest[3]):.4f} ns ({largest[0][1]} {largest[0][2]})"]
    lines += [f"FAIL {failure}" for failure in failures]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[lines.index("") + 1:]:
        if line:
            print(f"handoff_sdc: {label(args)}: {line}")
    print(f"handoff_sdc: {label(args)}: report in {args.report}")
    if failures:
        print(f"handoff_sdc: FAIL {label(args)}: {len(failures)} slacks differ")
        sys.exit(1)
    print(f"handoff_sdc: PASS {label(args)}: {len(rows)} slacks agree")


def main():
    args = parse_arguments()
    if args.action == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
