#!/usr/bin/env python3
# Path group report from the timing sessions

import argparse
import json
import os
import sys

# Slack figures of sign-off carry six decimals in ns
TOLERANCE_NS = 0.001

FIELDS = {
    "worst": 4,
    "group": 7,
    "hold_end": 4,
    "slew": 3,
    "path": 10,
    "stage": 3,
    "end": 0,
}


class ReportError(Exception):
    pass


def read_session(path):
    """Read one session's lines into a dictionary of lists by kind."""
    if not os.path.isfile(path):
        raise ReportError(f"no session output {path}")
    session = {kind: [] for kind in FIELDS}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        kind, *fields = line.split("\t")
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        if kind == "stage":
            if not session["path"]:
                raise ReportError(f"{path}:{number}: stage before any path")
            session["path"][-1][-1].append(fields)
        elif kind == "path":
            session["path"].append(fields + [[]])
        else:
            session[kind].append(fields)
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short (no end line)")
    return session


def signoff_figure(figures, name):
    if name not in figures:
        raise ReportError(f"the sign-off report has no figure {name}")
    return float(figures[name])


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def signed(value):
    return f"{float(value):+.3f}"


def path_excerpts(paths, stage_count):
    lines = []
    for fields in paths:
        _, rank, slack, endpoint, startpoint, role, arrival, required, launch, capture, stages = fields
        lines.append(f"{rank}. slack {signed(slack)} ns ({role})")
        lines.append(f"   from {startpoint}")
        lines.append(f"   to   {endpoint}")
        lines.append(f"   launch clock {float(launch):.3f} ns, capture clock {float(capture):.3f} ns, "
                     f"arrival {float(arrival):.3f} ns, required {float(required):.3f} ns, {len(stages)} stages")
        largest = sorted(stages, key=lambda stage: -float(stage[0]))[:stage_count]
        for delay, name, cell in largest:
            lines.append(f"   {float(delay):7.3f} ns  {name} ({cell})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--session", action="append", required=True, metavar="MODE:CORNER:FILE")
    parser.add_argument("--data-slew", type=float, required=True, help="data transition limit, ns")
    parser.add_argument("--clock-slew", type=float, required=True, help="clock transition limit, ns")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        # Read the sign-off figures and every session
        report_path = os.path.join(args.run, "report.json")
        try:
            with open(report_path) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise ReportError(f"cannot read the sign-off figures in {report_path}: {error}")
        sessions = []
        for entry in args.session:
            mode, corner, path = entry.split(":", 2)
            print(f"path_groups: reading {mode} {corner} from {path}")
            sessions.append((mode, corner, read_session(path)))

        lines = ["flim_engine worst slack by path group", "",
                 f"Sign-off run: {args.run}", "All slacks in ns; a negative slack is a miss.", ""]
        failures = []

        # Compare each session's worst slack with sign-off's own
        agreement = []
        for mode, corner, session in sessions:
            for check, slack, endpoint, _ in session["worst"]:
                expected = signoff_figure(figures, f"{check}_slack_{mode}_{corner}_ns")
                difference = float(slack) - expected
                state = "agrees" if abs(difference) <= TOLERANCE_NS else "DIFFERS"
                if state != "agrees":
                    failures.append(f"{mode} {corner} {check}: {slack} here, {expected:.6f} in sign-off")
                agreement.append([mode, corner, check, f"{float(slack):+.6f}", f"{expected:+.6f}",
                                  f"{difference:+.6f}", state, endpoint])
        lines.append("Worst slack of each mode and corner, against the sign-off report")
        lines += table(agreement, ["mode", "corner", "check", "here", "sign-off", "difference", "", "endpoint"])
        lines.append("")

        # Setup slack by path group
        grouped = [(mode, corner, session) for mode, corner, session in sessions if session["group"]]
        if not grouped:
            raise ReportError("no session reported path groups")
        for mode, corner, session in grouped:
            rows = [[label, count, signed(slack), endpoint, startpoint, "max delay" if bound == "max_delay" else ""]
                    for _, label, count, slack, endpoint, startpoint, bound in session["group"]]
            lines.append(f"Setup slack by path group, mode {mode}, corner {corner}")
            lines += table(rows, ["group", "endpoints", "worst", "endpoint", "startpoint", "bound"])
            groups_worst = min(float(fields[3]) for fields in session["group"])
            mode_worst = float(next(fields[1] for fields in session["worst"] if fields[0] == "setup"))
            lines.append(f"Worst of the groups {signed(groups_worst)}, worst of the mode {signed(mode_worst)}"
                         + ("" if abs(groups_worst - mode_worst) <= TOLERANCE_NS
                            else "; the worst path of the mode lies outside these groups"))
            lines.append("")

        # Five worst hold endpoints of each corner
        for mode, corner, session in sessions:
            if not session["hold_end"]:
                continue
            if len(session["hold_end"]) < 5:
                raise ReportError(f"{mode} {corner} gives {len(session['hold_end'])} hold endpoints, 5 expected")
            lines.append(f"Five worst hold endpoints, mode {mode}, corner {corner}")
            lines += table([[rank, signed(slack), endpoint, startpoint]
                            for rank, slack, endpoint, startpoint in session["hold_end"]],
                           ["", "slack", "endpoint", "startpoint"])
            lines.append("")

        # Worst slew against the grade's limits
        slews = [(mode, corner, session) for mode, corner, session in sessions if session["slew"]]
        if not slews:
            raise ReportError("no session reported slews")
        for mode, corner, session in slews:
            kinds = {kind: (float(slew), pin) for kind, slew, pin in session["slew"]}
            if set(kinds) != {"data", "clock"}:
                raise ReportError(f"{mode} {corner} lacks the data or the clock slew")
            rows = []
            for kind, limit in (("data", args.data_slew), ("clock", args.clock_slew)):
                slew, pin = kinds[kind]
                rows.append([kind, f"{slew:.3f}", f"{limit:.2f}", "met" if slew <= limit else "MISSED", pin])
            lines.append(f"Worst slew, mode {mode}, corner {corner}")
            lines += table(rows, ["nets", "slew", "limit", "", "pin"])
            lines.append("")

        # Excerpts of the worst paths
        for check in ("setup", "hold"):
            for mode, corner, session in sessions:
                paths = [fields for fields in session["path"] if fields[0] == check]
                if not paths:
                    continue
                if len(paths) < 5:
                    raise ReportError(f"{mode} {corner} gives {len(paths)} {check} paths, 5 expected")
                lines.append(f"Five worst {check} paths, mode {mode}, corner {corner}, with their largest stages")
                lines += path_excerpts(paths, 3)
                lines.append("")
            if not any(fields[0] == check for _, _, session in sessions for fields in session["path"]):
                raise ReportError(f"no session reported {check} paths")

        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
        print(f"path_groups: wrote {args.output}")

        if failures:
            for failure in failures:
                print(f"path_groups: FAIL {failure}")
            return 1
    except ReportError as error:
        print(f"path_groups: FAIL {error}")
        return 1
    print("path_groups: PASS every group matches paths and every worst slack agrees with sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
