#!/usr/bin/env python3
# Hold margin trace tables

import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

ROW = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*?)\s*$")

# Points of the flow in order: the point inside the stage, its label, the
# stage log line that it must equal, and the session on the saved database
# that times the same state. A stage's own estimates on placement are not
# those of a new session on its database, and the repair on global routes is
# timed before the antenna diodes and detailed routes that the database holds.
FLOW_POINTS = [
    ("cts_hold_repaired", "clock tree stage, hold repaired", None, None),
    ("cts_legalized", "clock tree stage, legalized", None, None),
    ("cts_stage", "clock tree stage, trunk cells off the grid", "cts", "cts"),
    ("global_route_stage", "global routes", "global_route", "global_route"),
    ("route_hold_repaired", "global routes, hold repaired", None, None),
    ("global_route_repair_stage", "global routes, legalized and rerouted", "global_route_repair", "global_route_repair"),
    ("eco_before_stage", "routed and extracted", "eco_before", "eco_before"),
    ("eco_hold_repaired", "ECO, hold repaired", None, None),
    ("eco_after_stage", "ECO, routed and extracted", "eco_after", "eco_after"),
    ("final", "final database, own SPEF", "final", "final"),
]
EXACT_SESSIONS = ("global_route", "eco_before", "eco_after", "final")
SHORT_NAMES = {"cts_hold_repaired": "cts rep", "cts_legalized": "cts leg", "cts_stage": "cts",
               "global_route_stage": "gr", "route_hold_repaired": "gr rep", "global_route_repair_stage": "gr leg",
               "eco_before_stage": "eco in", "eco_hold_repaired": "eco rep", "eco_after_stage": "eco out",
               "final": "final", "signoff": "derates", "final_signoff_nominal": "RCX",
               "final_signoff_spef": "scale", "final_signoff_libs": "Liberty", "sta_signoff": "sign-off"}
STAGE_LOGS = {"cts": "cts/cts.log", "global_route": "route/route.log", "global_route_repair": "route/route.log",
              "eco_before": "eco/eco.log", "eco_after": "eco/eco.log", "final": "final/final.log"}

# Views of the final database, each one change on the one before
FINAL_VIEWS = [
    ("final", "flow: own SPEF, kit Liberty, aged slow derates at both corners"),
    ("final_signoff_nominal", "sign-off nominal SPEF"),
    ("final_signoff_spef", "sign-off SPEF of the corner"),
    ("final_signoff_libs", "sign-off SPEF and Liberty files"),
    ("signoff", "sign-off SPEF, Liberty and derates, one corner"),
]


def fail(message):
    sys.exit(f"hold_trace: FAIL {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def signoff_holds(path):
    """Hold slack, endpoint and start point of every endpoint in a sign-off timing file."""
    ends = []
    worst = None
    for line in read_lines(path):
        words = line.split("\t")
        if words[0] == "slack" and words[1] == "min":
            ends.append((float(words[4]), words[5], words[6]))
        elif words[0] == "worst" and words[1] == "min":
            worst = float(words[2])
    if not ends or worst is None:
        fail(f"no hold slacks in {path}")
    ends.sort()
    if abs(ends[0][0] - worst) > 1e-6:
        fail(f"{path}: worst hold {worst} is not the least endpoint slack {ends[0][0]}")
    return ends


def read_paths(path):
    """Clock arrivals and check terms of each reported path, by kind, point, corner and name."""
    paths = {}
    key = None
    body = []

    def close():
        if key is None:
            return
        arrival_at = next((index for index, line in enumerate(body) if line.strip().endswith("data arrival time")), None)
        if arrival_at is None:
            fail(f"{path}: no data arrival in the path of {' '.join(key)}")
        start = None
        for line in body:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
        rows = [ROW.match(line) for line in body]
        data = [(float(row.group(1) or 0), float(row.group(2)), row.group(3)) for row in rows[:arrival_at] if row]
        required = [(float(row.group(1) or 0), float(row.group(2)), row.group(3)) for row in rows[arrival_at + 1:] if row]
        launch = None
        for index, (delay, time, text) in enumerate(data):
            if text == "input external delay" or (start and text.startswith(start + "/") and index > 0):
                launch = data[index - 1][1]
                break
        terms = {"uncertainty": 0.0, "crpr": 0.0, "check": None, "capture": None, "slack": None}
        for index, (delay, time, text) in enumerate(required):
            if text == "clock uncertainty":
                terms["uncertainty"] = delay
            elif text == "clock reconvergence pessimism":
                terms["crpr"] = delay
            elif text in ("library hold time", "output external delay", "library removal time"):
                terms["check"] = delay
            elif text.startswith("slack"):
                terms["slack"] = time
            if terms["capture"] is None and text in ("clock uncertainty", "clock reconvergence pessimism",
                                                      "library hold time", "output external delay",
                                                      "library removal time"):
                terms["capture"] = required[index - 1][1]
        if launch is None or terms["capture"] is None or terms["slack"] is None:
            fail(f"{path}: cannot read the clocks of the path of {' '.join(key)}")
        terms["launch"] = launch
        terms["arrival"] = data[-1][1]
        paths[key] = terms

    for line in read_lines(path):
        if line.startswith("hold_trace_path\t"):
            close()
            key = tuple(line.split("\t")[1:5])
            body = []
        else:
            body.append(line)
    close()
    return paths


def read_point(path, need_paths=True):
    """Rows of one timing session: ends, worst ends and hold cells, with their path terms."""
    rows = {"end": {}, "worst": defaultdict(list), "through": {}, "cell": {}, "all": defaultdict(dict)}
    done = False
    for line in read_lines(path):
        words = line.split("\t")
        kind = words[0]
        if kind == "done":
            done = True
        elif kind == "all":
            rows["all"][words[2]][words[3]] = float(words[4])
        elif kind == "cell":
            rows["cell"][words[3]] = {"master": words[2], "ends": words[5].split() if len(words) > 5 else []}
        elif kind in ("end", "worst", "through"):
            point, corner, name = words[1:4]
            if words[4] == "none":
                record = None
            else:
                record = {"point": point, "slack": float(words[4]), "arrival": float(words[5]), "required": float(words[6]),
                          "check": float(words[7]), "launch_clock": words[8], "capture_clock": words[9],
                          "start": words[10], "end": words[11], "cells": words[12].split() if len(words) > 12 else []}
            if kind == "worst":
                rows["worst"][corner].append((name, record))
            else:
                rows[kind][(corner, name)] = record
        else:
            fail(f"{path}: unknown row {kind}")
    if not done:
        fail(f"{path}: the session did not finish")
    paths_file = os.path.splitext(path)[0] + ".paths"
    if need_paths:
        terms = read_paths(paths_file)
        for kind in ("end", "through"):
            for (corner, name), record in rows[kind].items():
                if record is None:
                    continue
                found = terms.get((kind, record["point"], corner, name))
                if found is None:
                    fail(f"{paths_file}: no path report for {kind} {corner} {name}")
                if abs(found["slack"] - record["slack"]) > 0.0002:
                    fail(f"{paths_file}: {name} slack {found['slack']} in the report against {record['slack']}")
                record.update({term: found[term] for term in ("launch", "capture", "uncertainty", "crpr")})
    return rows


def log_holds(build):
    """Hold WNS of each stage log line, by point and corner."""
    found = {}
    for point, log in STAGE_LOGS.items():
        for line in read_lines(os.path.join(build, log)):
            match = re.match(rf"^{point}: (\w+) corner setup WNS \S+ ns TNS \S+ ns, hold WNS (\S+) ns", line)
            if match:
                found[(point, match.group(1))] = float(match.group(2))
    for point in STAGE_LOGS:
        for corner in ("slow", "fast"):
            if (point, corner) not in found:
                fail(f"no {point} line for the {corner} corner in {os.path.join(build, STAGE_LOGS[point])}")
    return found


def worst_of(point, corner):
    ranked = [record["slack"] for name, record in point["worst"][corner] if record]
    if not ranked:
        fail(f"no worst hold endpoints at the {corner} corner")
    return min(ranked)


def short(name, width=44):
    name = name.replace("g_bank[", "b[").replace(".u_pipeline.u_sram.u_macro", ".sram").replace(".u_pipeline.", ".")
    return name if len(name) <= width else name[: width - 1] + "~"


def fmt(value, sign=True):
    if value is None:
        return "-"
    return f"{value:+.3f}" if sign else f"{value:.3f}"


def table(headers, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)), line]
    for row in rows:
        out.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    out.append(line)
    return out


def end_group(pin, capture_clock):
    if pin.endswith("/SCD") or pin.startswith("scan_out"):
        return "scan"
    if ".u_sram.u_macro/" in pin:
        kind = pin.split("/")[-1]
        for word, label in (("ADDR", "SRAM address"), ("DIN", "SRAM write data"), ("BM", "SRAM bit mask")):
            if word in kind:
                return label
        if re.search(r"_(WEN|REN|MEN)$", kind):
            return "SRAM enable"
        return "SRAM other"
    if capture_clock == "link_clk":
        return "link domain"
    if ".u_pipeline.rd_q[" in pin:
        return "rd_q"
    if ".u_queue." in pin:
        return "queue entries"
    if pin.startswith("u_crossbar."):
        return "crossbar"
    if ".u_pipe_divider." in pin or ".u_seq_divider." in pin:
        return "divider"
    return "other"


def start_group(pin, launch_clock):
    if ".u_sram.u_macro/" in pin:
        return "SRAM read data"
    if "/" not in pin:
        return "scan input" if pin.startswith("scan_in") else "input port"
    if launch_clock == "link_clk":
        return "link domain"
    if ".u_pipeline.rd_q[" in pin:
        return "rd_q"
    if re.search(r"\.u_pipeline\.write_(addr|data)\[", pin):
        return "bank write registers"
    for word, label in ((".u_pipeline.", "bank pipeline"), (".u_queue.", "queue entries"), ("u_crossbar.", "crossbar"),
                        ("u_ingress.", "ingress"), (".u_pipe_divider.", "divider"), (".u_seq_divider.", "divider"),
                        ("u_mem_test.", "memory test"), ("u_engine.", "engine")):
        if word in pin:
            return label
    return "other"


def def_hold_cells(path):
    """Masters of the instances named hold* in a DEF."""
    cells = {}
    inside = False
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside and words[0] == "-" and words[1].startswith("hold"):
            cells[words[1]] = words[2]
    if not cells:
        fail(f"no hold cells in {path}")
    return cells


def read_def(path):
    """Masters and the pins of each net of a DEF."""
    masters = {}
    nets = {}
    section = None
    current = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                current = words[1]
                nets[current] = []
            if current is not None:
                nets[current].extend((instance.replace("\\", ""), pin)
                                     for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
            if line.rstrip().endswith(";"):
                current = None
    if not masters or not nets:
        fail(f"no components or nets in {path}")
    return masters, nets


def unit(name):
    name = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "g_bank[]" else parts[0]


def scan_links(path):
    """Each scan data pin fed from a flop through buffers alone: capture, launch, hold cells, same clock gate."""
    masters, nets = read_def(path)
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if pin in ("Q", "X", "Y", "GCLK"):
                driver[net] = (instance, pin)

    def gate(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net not in driver:
                return "root"
            source, pin = driver[net]
            if "lgcp" in masters[source]:
                return source
            net = net_of.get((source, "A"))
        fail(f"{path}: no end to the clock path of {instance}")

    links = []
    for (instance, pin), net in net_of.items():
        if pin != "SCD":
            continue
        padding = 0
        launch = None
        while net in driver:
            source, out = driver[net]
            if out == "Q":
                launch = source
                break
            if not re.match(r"sg13g2_(buf|dlygate|inv)", masters[source]):
                break
            padding += source.startswith("hold")
            net = net_of.get((source, "A"))
        if launch is not None:
            links.append({"capture": instance, "launch": launch, "padding": padding,
                          "same_gate": gate(instance) == gate(launch)})
    if not links:
        fail(f"no scan links in {path}")
    return links


def cell_kind(master):
    return "delay cell" if master.startswith("sg13g2_dlygate") else "buffer"


def trace_cells(point, def_cells, label):
    """One record a hold cell: kind, binding corner, groups and clock skew of the worst path through it."""
    traced = point["cell"]
    missing = sorted(set(def_cells) - set(traced))
    extra = sorted(set(traced) - set(def_cells))
    if missing or extra:
        fail(f"{label}: {len(missing)} hold cells of the DEF not traced, {len(extra)} traced cells not in the DEF")
    records = []
    for name, master in sorted(def_cells.items()):
        if traced[name]["master"] != master:
            fail(f"{label}: {name} is {traced[name]['master']} in the database and {master} in the DEF")
        paths = [(corner, point["through"].get((corner, name))) for corner in ("slow", "fast")]
        paths = [(corner, record) for corner, record in paths if record]
        if not paths:
            records.append({"name": name, "master": master, "kind": cell_kind(master), "end": "no timed path",
                            "start": "no timed path", "end_pin": "", "start_pin": "", "corner": "-", "skew": None,
                            "slack": None, "ends": len(traced[name]["ends"]), "fanout": " ".join(traced[name]["ends"])})
            continue
        corner, record = min(paths, key=lambda item: item[1]["slack"])
        records.append({
            "name": name, "master": master, "kind": cell_kind(master), "corner": corner, "slack": record["slack"],
            "end_pin": record["end"], "start_pin": record["start"], "fanout": " ".join(traced[name]["ends"]),
            "end": end_group(record["end"], record["capture_clock"]),
            "start": start_group(record["start"], record["launch_clock"]),
            "skew": record["capture"] - record["launch"],
            "fast_skew": next((r["capture"] - r["launch"] for c, r in paths if c == "fast"), None),
            "ends": len(traced[name]["ends"]),
        })
    return records


def movement(points, sequence, ends, corner):
    """Mean changes of the listed endpoints' paths from each point of a sequence to the next."""
    rows = []
    for before, after in zip(sequence, sequence[1:]):
        changes = defaultdict(list)
        edited = 0
        for slack, end, start in ends:
            one = points[before]["end"].get((corner, end))
            two = points[after]["end"].get((corner, end))
            if not one or not two:
                continue
            changes["slack"].append(two["slack"] - one["slack"])
            if "launch" in one and "launch" in two:
                changes["launch"].append(two["launch"] - one["launch"])
                changes["data"].append((two["arrival"] - two["launch"]) - (one["arrival"] - one["launch"]))
                changes["capture"].append(two["capture"] - one["capture"])
                changes["crpr"].append(two["crpr"] - one["crpr"])
            changes["check"].append(two["check"] - one["check"])
            if set(one["cells"]) != set(two["cells"]):
                edited += 1
        if not changes["slack"]:
            fail(f"no endpoint timed at both {before} and {after}")
        mean = {key: statistics.mean(values) if values else None for key, values in changes.items()}
        spread = f"{min(changes['slack']):+.3f} to {max(changes['slack']):+.3f}"
        rows.append([f"{SHORT_NAMES[before]} to {SHORT_NAMES[after]}", fmt(mean["slack"]), spread,
                     fmt(mean.get("launch")), fmt(mean.get("data")), fmt(mean.get("capture")), fmt(mean.get("crpr")),
                     fmt(mean["check"]), str(edited)])
    return table(["step", "slack", "range", "launch", "data", "capture", "CRPR", "check", "paths edited"], rows) + [
        "", "Launch, data, capture, CRPR and check are the changes of the launch clock arrival, the data",
        "path delay, the capture clock arrival, the reconvergence credit and the library hold time. A",
        "slack change is data plus launch less capture, CRPR and check. Paths edited counts endpoints",
        "whose worst path passes other cells after the step."]


def write_ends(args):
    names = []
    for path in (args.signoff_fast, args.signoff_slow):
        for slack, end, start in signoff_holds(path)[: args.count]:
            if end not in names:
                names.append(end)
    with open(args.output, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"hold_trace: {len(names)} endpoints, the worst {args.count} at each sign-off corner, in {args.output}")


def write_tables(args):
    out = []
    print(f"hold_trace: reading the sessions in {args.dir}", flush=True)
    points = {}
    sessions = {}
    for name, label, log, saved in FLOW_POINTS:
        points[name] = read_point(os.path.join(args.dir, name + ".tsv"))
        if saved:
            sessions[saved] = read_point(os.path.join(args.dir, saved + ".tsv"))
    for name in ("final_signoff_nominal", "final_signoff_spef", "final_signoff_libs", "signoff_fast", "signoff_slow",
                 "sta_final", "sta_signoff_fast", "sta_signoff_slow", "reference"):
        points[name] = read_point(os.path.join(args.dir, name + ".tsv"))
    for view in ("signoff", "sta_signoff"):
        points[view] = {kind: {**points[view + "_fast"][kind], **points[view + "_slow"][kind]} for kind in ("end", "worst")}
    signoff = {"fast": signoff_holds(args.signoff_fast), "slow": signoff_holds(args.signoff_slow)}
    logs = log_holds(args.build)

    # Check the points against the stage logs, and sign-off's set-up against sign-off
    for name, label, log, saved in FLOW_POINTS:
        for corner in ("slow", "fast"):
            checks = []
            if log and name != "final":
                checks.append((name, worst_of(points[name], corner)))
            if saved in EXACT_SESSIONS:
                checks.append((saved + " session", worst_of(sessions[saved], corner)))
            for what, mine in checks:
                if abs(mine - logs[(log, corner)]) > args.tolerance:
                    fail(f"{what} {corner}: hold WNS {mine:.4f} against {logs[(log, corner)]:.3f} in the stage log")
    for corner in ("slow", "fast"):
        for slack, end, start in signoff[corner][: args.count]:
            record = points["sta_signoff"]["end"].get((corner, end))
            if record is None or abs(record["slack"] - slack) > args.tolerance:
                fail(f"open timer {corner} {end}: {record and record['slack']} against sign-off's {slack:.4f}")
    print("hold_trace: points agree with the stage logs, and the open timer in sign-off's set-up with sign-off",
          flush=True)

    # Hold WNS at each point
    out += ["Worst hold slack at each point (ns)", ""]
    rows = []
    for name, label, log, saved in FLOW_POINTS:
        row = [label]
        for corner in ("slow", "fast"):
            row.append(fmt(worst_of(points[name], corner)))
            row.append(fmt(logs[(log, corner)]) if log else "-")
            row.append(fmt(worst_of(sessions[saved], corner)) if saved and name != "final" else "-")
        rows.append(row)
    for view, label in (("signoff", "sign-off set-up, the router's timer"), ("sta_signoff", "sign-off set-up, open timer")):
        rows.append([label] + sum(([fmt(worst_of(points[view], corner)), "-", "-"] for corner in ("slow", "fast")), []))
    rows.append(["sign-off"] + sum(([fmt(signoff[corner][0][0]), "-", "-"] for corner in ("slow", "fast")), []))
    out += table(["point", "slow", "log", "saved", "fast", "log", "saved"], rows)
    out += ["", "Points are timed inside the stages run again, and log is the stage's own line. Saved is a new",
            "session on the database that the stage saved.", ""]

    # Worst sign-off endpoints through the flow
    timeline = [name for name, label, log, saved in FLOW_POINTS]
    for corner in ("fast", "slow"):
        ends = signoff[corner][: args.count]
        out += [f"Slack of sign-off's {args.count} worst {corner} corner endpoints at each point (ns)", ""]
        rows = []
        for slack, end, start in ends:
            row = [short(end)]
            for name in timeline:
                record = points[name]["end"].get((corner, end))
                row.append(fmt(record["slack"]) if record else "-")
            row.append(fmt(slack))
            rows.append(row)
        headers = ["endpoint"] + [SHORT_NAMES[name] for name in timeline] + ["sign-off"]
        out += table(headers, rows) + [""]

        out += [f"Change of those {corner} corner slacks from each point to the next (ns, mean over the endpoints)", ""]
        out += movement(points, timeline + ["sta_signoff"], ends, corner) + [""]

    # The final database three ways, endpoint by endpoint
    for corner in ("fast", "slow"):
        ends = signoff[corner][: args.count]
        views = [(name, label) for name, label in FINAL_VIEWS]
        out += [f"Sign-off's {args.count} worst {corner} corner endpoints on the final database (ns)", ""]
        rows = []
        sums = defaultdict(list)
        for slack, end, start in ends:
            records = [points[name]["end"].get((corner, end)) for name, label in views]
            if any(record is None for record in records):
                fail(f"{end} has no {corner} path in every view")
            tool = points["sta_signoff"]["end"][(corner, end)]
            flow_open = points["sta_final"]["end"][(corner, end)]
            steps = [records[index + 1]["slack"] - records[index]["slack"] for index in range(len(records) - 1)]
            steps.append(slack - records[-1]["slack"])
            for index, step in enumerate(steps):
                sums[index].append(step)
            sums["flow_tool"].append(flow_open["slack"] - records[0]["slack"])
            sram = ".u_sram.u_macro/" in end
            rows.append([short(end)] + [fmt(record["slack"]) for record in records] + [fmt(slack)]
                        + [fmt(step) for step in steps]
                        + [fmt(flow_open["slack"] - records[0]["slack"])]
                        + [fmt(records[0]["check"], False) if sram else "-",
                           fmt(records[-1]["check"], False) if sram else "-", fmt(tool["check"], False) if sram else "-"])
        rows.append(["mean"] + [""] * (len(views) + 1) + [fmt(statistics.mean(sums[index])) for index in range(len(views))]
                    + [fmt(statistics.mean(sums["flow_tool"]))] + ["", "", ""])
        headers = ["endpoint", "flow", "+RCX", "+scale", "+Liberty", "+derates", "sign-off",
                   "engine", "scale", "Liberty", "corner", "timer", "open timer", "SRAM hold", "router", "sign-off"]
        out += table(headers, rows)
        out += ["", "Flow to +derates are the router's timer on the final database: the flow's own set-up, then",
                "sign-off's nominal SPEF, then its SPEF scaled for the corner, then sign-off's Liberty files too,",
                "then sign-off's one-corner session with its derates. Engine, scale, Liberty, corner and timer are",
                "the changes from each view to the next, the last to sign-off's own figure. Open timer is the open",
                "timer less the router on the flow's own view. The SRAM hold columns are the library hold time at",
                "SRAM pins in the flow, in the router with sign-off's set-up, and in the open timer with it.", ""]

    # What each view changes on the worst paths
    for corner in ("fast", "slow"):
        out += [f"Change of sign-off's {args.count} worst {corner} corner slacks from each view to the next (ns, mean)", ""]
        out += movement(points, [name for name, label in FINAL_VIEWS] + ["sta_signoff"], signoff[corner][: args.count],
                        corner) + [""]

    # Worst slack chain through the views
    out += ["Worst hold slack of the final database in each view (ns)", ""]
    rows = []
    for name, label in FINAL_VIEWS:
        rows.append([label] + [fmt(worst_of(points[name], corner)) for corner in ("slow", "fast")])
    rows.append(["sign-off"] + [fmt(signoff[corner][0][0]) for corner in ("slow", "fast")])
    rows.append(["open timer, flow set-up and own SPEF"] + [fmt(worst_of(points["sta_final"], corner)) for corner in ("slow", "fast")])
    out += table(["view", "slow", "fast"], rows) + [""]

    # Loss from the repair target to sign-off
    target = args.target
    out += ["Loss from the repair target to sign-off (ns)", ""]
    rows = []
    for corner in ("slow", "fast"):
        final = worst_of(points["final"], corner)
        row = [corner, fmt(target, False), fmt(final), fmt(target - final), fmt(signoff[corner][0][0]),
               fmt(final - signoff[corner][0][0]), fmt(target - signoff[corner][0][0])]
        rows.append(row)
    out += table(["corner", "target", "flow final", "repair to flow", "sign-off", "flow to sign-off", "whole loss"], rows)
    out += [""]

    # Loss of the endpoints that a repair left near its target
    out += [f"Loss to sign-off of the endpoints that a repair left within {args.window:.3f} ns of its target (ns)", ""]
    all_signoff = {corner: {end: slack for slack, end, start in ends} for corner, ends in signoff.items()}
    rows = []
    for name, target, window in (("cts_hold_repaired", args.target, args.window),
                                 ("route_hold_repaired", args.target, args.window),
                                 ("eco_hold_repaired", args.eco_target, args.window),
                                 ("final", None, args.window), ("final", None, 0.15)):
        for corner in ("slow", "fast"):
            slacks = points[name]["all"].get(corner, {})
            if not slacks:
                fail(f"{name}: no endpoint slacks at the {corner} corner")
            floor = target if target is not None else min(slacks.values())
            near = [(end, slack) for end, slack in slacks.items() if slack < floor + window]
            losses = sorted(slack - all_signoff[corner][end] for end, slack in near if end in all_signoff[corner])
            if len(losses) != len(near):
                fail(f"{name} {corner}: {len(near) - len(losses)} endpoints near the target are not in sign-off's file")
            if not losses:
                rows.append([SHORT_NAMES.get(name, name), corner, fmt(floor, False), fmt(window, False), 0,
                             "-", "-", "-", "-"])
                continue
            ninety = losses[min(len(losses) - 1, int(0.9 * len(losses)))]
            least = min(all_signoff[corner][end] for end, slack in near)
            rows.append([SHORT_NAMES.get(name, name), corner, fmt(floor, False), fmt(window, False), len(losses),
                         fmt(statistics.mean(losses)), fmt(ninety), fmt(losses[-1]), fmt(least)])
    out += table(["point", "corner", "from", "within", "endpoints", "mean loss", "90%", "largest",
                  "least at sign-off"], rows)
    out += ["", "The endpoints are those with slack under from plus within at the point. From is the repair's",
            "target, or the point's own worst slack. Loss is the slack at the point less sign-off's slack of",
            "the same endpoint.", ""]

    # Sign-off hold for other margins, each endpoint keeping its measured loss
    out += ["Estimated sign-off hold slack for another repair margin (ns)", ""]
    rows = []
    margins = [round(0.045 + 0.005 * step, 3) for step in range(22)]
    for name in ("cts_hold_repaired", "route_hold_repaired"):
        for corner in ("slow", "fast"):
            slacks = points[name]["all"][corner]
            estimate = []
            for margin in margins:
                worst = min((margin if slack <= args.target + args.padded else max(slack, margin))
                            - (slack - all_signoff[corner][end]) for end, slack in slacks.items())
                estimate.append(worst)
            rows.append([SHORT_NAMES[name], corner] + [fmt(value) for value in estimate])
    out += table(["repair", "corner"] + [f"{margin:.3f}" for margin in margins], rows)
    out += ["", f"An endpoint within {args.padded:.3f} ns of the {args.target:.3f} ns target is taken as padded to the new",
            "margin, and any other endpoint keeps its slack or rises to the margin. Each keeps the loss it has",
            "here from the repair to sign-off. This is an estimate on this layout alone.", ""]

    # Hold cells of both releases
    print("hold_trace: reading the hold cells of both DEF files", flush=True)
    build_cells = def_hold_cells(args.build_def)
    reference_cells = def_hold_cells(args.reference_def)
    mine = trace_cells(points["final"], build_cells, "build")
    theirs = trace_cells(points["reference"], reference_cells, "reference")
    cells_file = os.path.join(args.dir, "hold_cells.tsv")
    with open(cells_file, "w") as handle:
        handle.write("# Generated by scripts/hold_trace.py: each hold cell, the worst hold path through it and its endpoints\n")
        handle.write("\t".join(["release", "cell", "master", "kind", "corner", "slack_ns", "skew_ns", "endpoint_group",
                                "start_group", "endpoint", "start_point", "endpoints"]) + "\n")
        for release, records in (("reference", theirs), ("build", mine)):
            for record in records:
                handle.write("\t".join([release, record["name"], record["master"], record["kind"], record["corner"],
                                        fmt(record["slack"]), fmt(record.get("fast_skew")), record["end"],
                                        record["start"], record["end_pin"], record["start_pin"],
                                        record["fanout"]]) + "\n")
    print(f"hold_trace: wrote {cells_file}")
    out += ["Hold cells (instances hold*) by kind", ""]
    rows = []
    for kind in ("buffer", "delay cell"):
        one = sum(1 for record in theirs if record["kind"] == kind)
        two = sum(1 for record in mine if record["kind"] == kind)
        rows.append([kind, one, two, f"{two - one:+d}"])
    rows.append(["all", len(theirs), len(mine), f"{len(mine) - len(theirs):+d}"])
    out += table(["kind", "reference", "build", "change"], rows) + [""]

    out += ["Hold cells by the saved stage that first holds them", ""]
    rows = []
    for release, paths, records in (("reference", args.reference_stages, theirs), ("build", args.build_stages, mine)):
        seen = set()
        kinds = {record["name"]: record["kind"] for record in records}
        for path in paths:
            found = set(def_hold_cells(path)) & set(kinds)
            new = found - seen
            seen |= found
            rows.append([release, path, sum(1 for name in new if kinds[name] == "buffer"),
                         sum(1 for name in new if kinds[name] == "delay cell")])
        if seen != set(kinds):
            fail(f"{release}: {len(set(kinds) - seen)} hold cells are in none of the stage DEF files")
    out += table(["release", "stage DEF", "buffers", "delay cells"], rows, ["<", "<", ">", ">"])
    out += ["", "Each final hold cell is counted at the first DEF of its release's chain that holds it.", ""]

    for key, title in (("end", "endpoint"), ("start", "start point")):
        out += [f"Hold cells by the {title} group of the worst hold path through each", ""]
        groups = sorted({record[key] for record in mine + theirs})
        rows = []
        for group in groups:
            row = [group]
            for kind in ("buffer", "delay cell"):
                one = sum(1 for record in theirs if record[key] == group and record["kind"] == kind)
                two = sum(1 for record in mine if record[key] == group and record["kind"] == kind)
                row += [one, two, f"{two - one:+d}"]
            skews = [[record["fast_skew"] for record in records if record[key] == group and record.get("fast_skew") is not None]
                     for records in (theirs, mine)]
            row += [fmt(statistics.mean(values)) if values else "-" for values in skews]
            rows.append(row)
        out += table([title + " group", "buffers ref", "build", "change", "delay ref", "build", "change",
                      "skew ref", "build"], rows)
        out += ["", "Skew is the capture less the launch clock arrival of the worst fast corner path, in ns, as a",
                "mean over the cells of the group.", ""]

    out += ["Hold buffers by endpoint group and start point group, where the count changed", ""]
    pairs = Counter((record["end"], record["start"]) for record in mine if record["kind"] == "buffer")
    pairs.subtract(Counter((record["end"], record["start"]) for record in theirs if record["kind"] == "buffer"))
    one = Counter((record["end"], record["start"]) for record in theirs if record["kind"] == "buffer")
    two = Counter((record["end"], record["start"]) for record in mine if record["kind"] == "buffer")
    rows = [[end, start, one[(end, start)], two[(end, start)], f"{change:+d}"]
            for (end, start), change in sorted(pairs.items(), key=lambda item: -abs(item[1])) if change]
    out += table(["endpoint group", "start point group", "reference", "build", "change"], rows, ["<", "<", ">", ">", ">"])
    out += [""]

    out += ["Binding corner of the worst path through each hold cell", ""]
    rows = []
    for corner in ("slow", "fast", "-"):
        rows.append([corner] + [sum(1 for record in records if record["corner"] == corner and record["kind"] == kind)
                                for records in (theirs, mine) for kind in ("buffer", "delay cell")])
    out += table(["corner", "buffers ref", "delay ref", "buffers build", "delay build"], rows) + [""]

    # Scan links of both releases
    print("hold_trace: reading the scan links of both DEF files", flush=True)
    out += ["Scan links (a scan data pin fed by a flop through buffers alone) and their hold cells", ""]
    by_release = {"reference": scan_links(args.reference_def), "build": scan_links(args.build_def)}
    rows = []
    units = sorted({unit(link["capture"]) for links in by_release.values() for link in links})
    totals = {release: Counter() for release in by_release}
    for name in units:
        row = [name]
        counts = {}
        for release, links in by_release.items():
            mine_links = [link for link in links if unit(link["capture"]) == name]
            counts[release] = Counter(
                links=len(mine_links),
                cross=sum(1 for link in mine_links if not link["same_gate"]),
                padded=sum(1 for link in mine_links if link["padding"]),
                padded_cross=sum(1 for link in mine_links if link["padding"] and not link["same_gate"]),
                cells=sum(link["padding"] for link in mine_links))
            totals[release].update(counts[release])
        if counts["reference"]["padded"] == counts["build"]["padded"] and counts["reference"]["cells"] == counts["build"]["cells"]:
            continue
        for release in ("reference", "build"):
            row += [counts[release][key] for key in ("links", "cross", "padded", "padded_cross", "cells")]
        rows.append(row)
    rows.append(["all"] + [totals[release][key] for release in ("reference", "build")
                           for key in ("links", "cross", "padded", "padded_cross", "cells")])
    out += table(["capture unit", "ref links", "other gate", "padded", "of those", "cells",
                  "build links", "other gate", "padded", "of those", "cells"], rows)
    out += ["", "Other gate counts links whose two flops hang below different clock gates, padded those with",
            "hold cells, of those the padded ones below different gates, and cells the hold cells on them. Units",
            "whose padding did not change are left out of the rows but counted in all.", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"hold_trace: wrote {args.output}")


def same_layout(args):
    """Fail unless two DEF files hold the same components and nets."""
    sections = []
    for path in (args.build_def, args.rerun_def):
        lines = read_lines(path)
        try:
            start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS"))
            end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
        except StopIteration:
            fail(f"no components or nets in {path}")
        sections.append(lines[start:end])
    if sections[0] != sections[1]:
        changed = sum(1 for one, two in zip(*sections) if one != two) + abs(len(sections[0]) - len(sections[1]))
        fail(f"{args.rerun_def} differs from {args.build_def} in {changed} lines of components and nets")
    print(f"hold_trace: {args.rerun_def} holds the components and nets of {args.build_def}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    ends = steps.add_parser("ends")
    ends.add_argument("--signoff-fast", required=True)
    ends.add_argument("--signoff-slow", required=True)
    ends.add_argument("--count", type=int, default=20)
    ends.add_argument("--output", required=True)
    tables = steps.add_parser("tables")
    tables.add_argument("--dir", required=True)
    tables.add_argument("--build", required=True)
    tables.add_argument("--signoff-fast", required=True)
    tables.add_argument("--signoff-slow", required=True)
    tables.add_argument("--build-def", required=True)
    tables.add_argument("--reference-def", required=True)
    tables.add_argument("--build-stages", nargs="+", required=True)
    tables.add_argument("--reference-stages", nargs="+", required=True)
    tables.add_argument("--count", type=int, default=20)
    tables.add_argument("--target", type=float, default=0.1)
    tables.add_argument("--eco-target", type=float, default=0.02)
    tables.add_argument("--window", type=float, default=0.01)
    tables.add_argument("--padded", type=float, default=0.005)
    tables.add_argument("--tolerance", type=float, default=0.0015)
    tables.add_argument("--output", required=True)
    layout = steps.add_parser("same-layout")
    layout.add_argument("--build-def", required=True)
    layout.add_argument("--rerun-def", required=True)
    args = parser.parse_args()
    if args.step == "ends":
        write_ends(args)
    elif args.step == "same-layout":
        same_layout(args)
    else:
        write_tables(args)


if __name__ == "__main__":
    main()
