#!/usr/bin/env python3
# Cells that layout adds, by stage and cause

import argparse
import collections
import os
import re
import sys

CAUSES = (
    ("placer", "placer repair in global placement"),
    ("setup", "setup repair"),
    ("design", "design repair (fan-out, slew, load)"),
    ("ports", "port buffers"),
    ("planned", "planned reset release and scan enable trees"),
    ("clock", "clock trees"),
    ("hold_buffer", "hold buffers"),
    ("delay", "delay cells"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("synth_buffer", "synthesis buffers and inverters"),
    ("synth_logic", "synthesis logic gates"),
    ("synth_tie", "synthesis tie cells"),
    ("synth_flop", "synthesis flops and clock gates"),
)
CAUSE_LABELS = dict(CAUSES)
REPAIR_CAUSES = ("placer", "setup", "design")

# Names that the repair and clock tree steps give their cells. Setup repair
# names made during global placement are the placer's own.
NAME_RULES = (
    (re.compile(r"^(rebuffer|split|clone|remap|gain|sizeup|swap)\d+$"), "setup"),
    (re.compile(r"^(fanout|load_slew|wire|max_length|max_cap|max_slew|slew|cap)\d+$"), "design"),
    (re.compile(r"^(input|output)\d+$"), "ports"),
    (re.compile(r"^(reset_tree|scan_enable_tree)_L\d+_\d+$"), "planned"),
    (re.compile(r"^(clkbuf|clkload|clkinv)_"), "clock"),
    (re.compile(r"^sram_lead_"), "clock"),
    (re.compile(r"^sram_clock_delay"), "clock"),
    (re.compile(r"^(core_clk|link_clk)_root\d*$"), "clock"),
    (re.compile(r"^hold\d+$"), "hold"),
)
ROOT_BUFFER = NAME_RULES[7][0]

TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
FLOP_MASTER = re.compile(r"^sg13g2_(s?dfr\w*|dll\w*|slgcp\w*|lgcp\w*)$")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")

# The stage logs' figures are read through the layout tool's table
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
from layout_log import LogLineError, figures_of  # noqa: E402

GROUPS = ("sram_read", "forwarding", "crossbar_grant", "pipe_divider", "seq_divider", "sram_inputs", "other")
NO_PATH = "no path"
SLACK_BINS = ((0.2, "under 0.2"), (0.5, "0.2 to 0.5"), (1.0, "0.5 to 1"), (2.0, "1 to 2"), (None, "over 2"))


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"cell_breakdown: {message}", flush=True)


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise BreakdownError(f"no LEF {path}")
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, master in masters.items():
        if master["area"] is None or master["class"] is None:
            raise BreakdownError(f"LEF macro {name} has no size or class")
    return masters


def read_netlist(path):
    """Instances of a flat netlist, by name."""
    if not os.path.isfile(path):
        raise BreakdownError(f"no netlist {path}")
    instance = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|[\w$]+)\s*\(")
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise BreakdownError(f"{path} holds no cell instances")
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, and the pins of each net up to its first attribute."""
    if not os.path.isfile(path):
        raise BreakdownError(f"no DEF {path}")
    cells = {}
    nets = {}
    declared = {}
    section = None
    pins = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[unescape(words[1])] = words[2]
                continue
            if section != "NETS":
                continue
            if words[0] == "-":
                pins = []
                nets[unescape(words[1])] = pins
                words = words[2:]
            index = 0
            while pins is not None and index < len(words):
                if words[index] in ("+", ";"):
                    pins = None
                elif words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    pins.append((unescape(words[index + 1]), words[index + 2]))
                    index += 3
                index += 1
    for section, found in (("COMPONENTS", cells), ("NETS", nets)):
        if declared.get(section) != len(found):
            raise BreakdownError(f"{path}: read {len(found)} of {declared.get(section)} {section.lower()}")
    return cells, nets


def net_ends(cells, nets, masters):
    """Driver of each net, and the input and output nets of each cell."""
    drivers = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                drivers.setdefault(net, ("port", pin))
                continue
            direction = masters[cells[instance]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = ("cell", instance)
                outputs[instance].append(net)
            elif direction == "INPUT":
                inputs[instance].append(net)
    return drivers, inputs, outputs


def tied_cells(cells, drivers, inputs, outputs):
    """Buffers and inverters held by a tie cell, directly or through others."""
    held = {net for net, (kind, name) in drivers.items() if kind == "cell" and TIE_MASTER.match(cells[name])}
    buffers = [name for name, master in cells.items() if BUFFER_MASTER.match(master) and inputs[name]]
    tied = set()
    changed = True
    while changed:
        changed = False
        for name in buffers:
            if name not in tied and all(net in held for net in inputs[name]):
                tied.add(name)
                held.update(outputs[name])
                changed = True
    return tied


def chain_heads(cells, drivers, inputs):
    """The port or cell at the head of the buffer and inverter chain in front of each cell."""
    heads = {}
    for name in cells:
        current = name
        for _ in range(len(cells)):
            if not inputs[current] or inputs[current][0] not in drivers:
                heads[name] = "undriven"
                break
            kind, source = drivers[inputs[current][0]]
            if kind == "port":
                heads[name] = source
                break
            if not BUFFER_MASTER.match(cells[source]):
                heads[name] = "logic"
                break
            current = source
        else:
            raise BreakdownError(f"the buffer chain in front of {name} closes on itself")
    return heads


def build_history(netlist, stage_defs, masters):
    """Each instance with its master at every stage, the tied buffers of each stage, the final chain heads."""
    stages = [stage for stage, _ in stage_defs]
    history = {}
    tied = {}
    heads = {}
    for index, (stage, path) in enumerate(stage_defs):
        progress(f"reading {stage} from {path}")
        cells, nets = read_def(path)
        for name, master in cells.items():
            if master not in masters:
                raise BreakdownError(f"{path}: master {master} of {name} is in no LEF")
            history.setdefault(name, [None] * len(stages))[index] = master
        drivers, inputs, outputs = net_ends(cells, nets, masters)
        tied[stage] = tied_cells(cells, drivers, inputs, outputs)
        if index == len(stage_defs) - 1:
            heads = chain_heads(cells, drivers, inputs)
        progress(f"{stage}: {len(cells)} components, {len(tied[stage])} buffers and inverters on tie nets")

    # Stages are told apart by names, so a name must never come back
    for name, row in history.items():
        present = [index for index, master in enumerate(row) if master is not None]
        if present[-1] - present[0] + 1 != len(present):
            raise BreakdownError(f"{name} leaves at one stage and is back at a later one")

    # The first stage holds synthesis' cells, with flops swapped for scan flops
    first = {name for name, row in history.items() if row[0] is not None}
    missing = sorted(set(netlist) - first)
    extra = sorted(first - set(netlist))
    if missing or extra:
        raise BreakdownError(f"{stages[0]} differs from the netlist: missing {missing[:5]}, extra {extra[:5]}")
    return stages, history, tied, heads


def layout_cause(name, master, first_stage, placer_stage):
    """Cause of a cell that synthesis did not make, by its name and master."""
    if TIE_MASTER.match(master):
        return "tie"
    if ANTENNA_MASTER.match(master):
        return "antenna"
    for pattern, cause in NAME_RULES:
        if not pattern.match(name):
            continue
        if cause == "setup" and first_stage == placer_stage:
            return "placer"
        if cause == "hold":
            return "delay" if DELAY_MASTER.match(master) else "hold_buffer"
        return cause
    return None


def synthesis_cause(master):
    if TIE_MASTER.match(master):
        return "synth_tie"
    if BUFFER_MASTER.match(master):
        return "synth_buffer"
    if FLOP_MASTER.match(master):
        return "synth_flop"
    return "synth_logic"


def classify(netlist, stages, history, masters, placer_stage):
    """One cause for each cell's whole life, hold cells split by their last master."""
    cells = []
    unknown = []
    for name, row in history.items():
        present = [index for index, master in enumerate(row) if master is not None]
        last_master = row[present[-1]]
        if masters[last_master]["class"] != "CORE" and not ANTENNA_MASTER.match(last_master):
            continue
        if name in netlist:
            cause = synthesis_cause(netlist[name])
        else:
            cause = layout_cause(name, last_master, stages[present[0]], placer_stage)
            if cause is None:
                unknown.append(f"{name} ({last_master})")
                continue
        cells.append({"name": name, "cause": cause, "row": row, "first": present[0], "last": present[-1]})
    if unknown:
        raise BreakdownError(f"{len(unknown)} cells match no cause, such as {', '.join(unknown[:8])}")
    return cells


def stage_changes(cells, stages, masters, netlist, tied):
    """Cells added, removed and resized, with their area, by cause and stage."""
    table = collections.defaultdict(lambda: dict.fromkeys(
        ("added", "added_area", "removed", "removed_area", "removed_tied", "resized", "resized_area"), 0))
    for cell in cells:
        row = cell["row"]
        for index, stage in enumerate(stages):
            entry = table[(cell["cause"], stage)]
            master = row[index]
            before = netlist.get(cell["name"]) if index == 0 else row[index - 1]
            if master is not None and before is None:
                entry["added"] += 1
                entry["added_area"] += masters[master]["area"]
            elif master is None and before is not None:
                entry["removed"] += 1
                entry["removed_area"] += masters[before]["area"]
                entry["removed_tied"] += cell["name"] in tied[stages[index - 1]]
            elif master is not None and master != before:
                entry["resized"] += 1
                entry["resized_area"] += masters[master]["area"] - masters[before]["area"]
    return table


def read_logs(log_paths):
    """Figures of the repair and clock tree steps, in the order of each log."""
    figures = {}
    for stage, path in log_paths:
        if not os.path.isfile(path):
            raise BreakdownError(f"no log {path}")
        found = []
        with open(path) as handle:
            for line in handle:
                try:
                    found.extend(figures_of(line))
                except LogLineError as error:
                    raise BreakdownError(f"{path}: {error}")
        if not found:
            raise BreakdownError(f"{path} holds no repair or clock tree figures")
        figures[stage] = found
    return figures


def log_sum(figures, stage, key, position=0):
    return sum(int(float(values[position])) for found, _, values in figures.get(stage, []) if found == key)


def cross_check(table, cells, stages, figures):
    """Hold the database counts to the stage logs where a log gives the count outright."""
    lines = []
    failures = []

    def check(stage, label, database, log):
        state = "agrees" if database == log else "DIFFERS"
        lines.append([stage, label, database, log, state])
        if database != log:
            failures.append(f"{stage}: {label} {database} in the database, {log} in the log")

    def made_at(stage, test):
        return sum(1 for cell in cells if stages[cell["first"]] == stage and test(cell["name"]))

    for stage in stages:
        if stage not in figures:
            continue
        ports = log_sum(figures, stage, "port_inputs") + log_sum(figures, stage, "port_outputs")
        if ports or table[("ports", stage)]["added"]:
            check(stage, "port buffers added", table[("ports", stage)]["added"], ports)
        check(stage, "hold buffers and delay cells added",
              table[("hold_buffer", stage)]["added"] + table[("delay", stage)]["added"], log_sum(figures, stage, "hold_buffers"))
        clock = table[("clock", stage)]["added"] - table[("clock", stage)]["removed"]
        tree = log_sum(figures, stage, "tree_buffers")
        if tree or clock:
            built = (tree - log_sum(figures, stage, "sram_lead") + log_sum(figures, stage, "cts")
                     + made_at(stage, lambda name: name.startswith("sram_lead_"))
                     + made_at(stage, lambda name: ROOT_BUFFER.match(name)))
            check(stage, "clock tree cells added (tree, SRAM clock, roots)", clock, built)
        shared = log_sum(figures, stage, "ties", 1)
        if shared:
            check(stage, "shared SRAM tie cells added", made_at(stage, lambda name: name.startswith("sram_tie_")), shared)
    return lines, failures


def read_paths(path):
    """The session's settings and the worst setup path through each timed cell."""
    if not os.path.isfile(path):
        raise BreakdownError(f"no path report {path}")
    session = {}
    paths = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "session" and len(fields) == 3:
                session[fields[1]] = fields[2]
            elif fields[0] == "cell" and len(fields) == 8:
                _, name, master, slack, group, role, endpoint, startpoint = fields
                if group not in GROUPS + (NO_PATH,):
                    raise BreakdownError(f"{path}:{number}: unknown group {group}")
                paths[name] = {"master": master, "slack": float(slack) if slack else None, "group": group,
                               "role": role, "endpoint": endpoint, "startpoint": startpoint}
            else:
                raise BreakdownError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended:
        raise BreakdownError(f"{path} is cut short (no end line)")
    for key in ("odb", "spef", "libraries", "period", "worst"):
        if key not in session:
            raise BreakdownError(f"{path} does not give the session's {key}")
    return session, paths


def slack_bin(slack):
    if slack is None:
        return NO_PATH
    for bound, label in SLACK_BINS:
        if bound is None or slack < bound:
            return label


def text_table(header, rows, left=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(str(cell).ljust(width) if column < left else str(cell).rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def signed(value, digits=0):
    if digits:
        return "0" if round(value, digits) == 0 else f"{value:+,.{digits}f}"
    return f"{value:+,d}" if value else "0"


def stage_tables(table, stages):
    out = []
    for title, kind in (("Net change of cells by cause and stage (added less removed)", "count"),
                        ("Net change of cell area by cause and stage, um2 (added less removed, resizing included)",
                         "area")):

        def figure(cause, stage):
            entry = table[(cause, stage)]
            if kind == "count":
                return entry["added"] - entry["removed"]
            return entry["added_area"] - entry["removed_area"] + entry["resized_area"]

        digits = 0 if kind == "count" else 1
        rows = []
        for cause, label in CAUSES:
            values = [figure(cause, stage) for stage in stages]
            rows.append([label] + [signed(value, digits) for value in values] + [signed(sum(values), digits)])
        totals = [sum(figure(cause, stage) for cause, _ in CAUSES) for stage in stages]
        rows.append(["all"] + [signed(value, digits) for value in totals] + [signed(sum(totals), digits)])
        out += [title] + text_table(["cause"] + stages + ["net"], rows) + [""]

    out.append("Cells added, removed and resized at each stage, by cause (area in um2)")
    rows = []
    for stage in stages:
        for cause, label in CAUSES:
            entry = table[(cause, stage)]
            if not (entry["added"] or entry["removed"] or entry["resized"]):
                continue
            removed = str(entry["removed"])
            if entry["removed_tied"]:
                removed += f" ({entry['removed_tied']} on tie nets)"
            rows.append([f"{stage} {label}", entry["added"], f"{entry['added_area']:,.1f}", removed,
                         f"{entry['removed_area']:,.1f}", entry["resized"], signed(entry["resized_area"], 1)])
    out += text_table(["stage and cause", "added", "area", "removed", "area", "resized", "area change"], rows)
    return out + [""]


def area_change(cells, new, old, netlist, masters):
    """Area from a cell's master at stage old, or in the netlist, to its master at stage new."""
    total = 0.0
    for cell in cells:
        before = netlist[cell["name"]] if old is None else cell["row"][old]
        total += masters[cell["row"][new]]["area"] - masters[before]["area"]
    return total


def synthesis_resized(final, netlist, masters, last):
    out = ["Synthesis cells in the final layout whose master differs from the netlist (area in um2)"]
    rows = []
    for cause in ("synth_flop", "synth_logic", "synth_buffer", "synth_tie"):
        group = [cell for cell in final if cell["cause"] == cause and cell["row"][last] != netlist[cell["name"]]]
        swapped = [cell for cell in group if cell["row"][0] != netlist[cell["name"]]]
        resized = [cell for cell in group if cell["row"][last] != cell["row"][0]]

        rows.append([CAUSE_LABELS[cause], len(group), signed(area_change(group, last, None, netlist, masters), 1),
                     len(swapped), signed(area_change(swapped, 0, None, netlist, masters), 1), len(resized),
                     signed(area_change(resized, last, 0, netlist, masters), 1)])
    out += text_table(["cells", "changed", "area change", "scan swap", "area", "resized in layout", "area"], rows)
    return out + [""]


def final_by_cause(final, masters, last, tied_final):
    out = ["Final layout by cause"]
    rows = []
    for cause, label in CAUSES:
        group = [cell for cell in final if cell["cause"] == cause]
        rows.append([label, len(group), f"{sum(masters[cell['row'][last]]['area'] for cell in group):,.1f}"])
    out += text_table(["cause", "cells", "area um2"], rows)
    resized = collections.Counter(cell["cause"] for cell in final if cell["cause"] in REPAIR_CAUSES + ("ports",)
                                  and DELAY_MASTER.match(cell["row"][last]))
    if resized:
        out.append("Delay cells that hold repair made by resizing, counted under their own cause: "
                   + ", ".join(f"{CAUSE_LABELS[cause]} {count}" for cause, count in sorted(resized.items())))
    if tied_final:
        out.append(f"Buffers and inverters on tie nets in the final layout: {len(tied_final)}")
    return out + [""]


def log_tables(figures, checks):
    out = ["Stage logs"]
    rows = [[stage, key, label, " ".join(values)] for stage, found in figures.items() for key, label, values in found]
    out += text_table(["stage", "message", "counts", "figures"], rows, left=3) + [""]
    out.append("Database counts against the stage logs")
    out += text_table(["stage", "count", "database", "log", ""], checks, left=2)
    return out + [""]


def slack_tables(repair, paths, session, heads):
    out = ["Repair cells of the final layout: worst setup path through each at the slow corner",
           f"Database {session['odb']}, parasitics {session['spef']}, core period {session['period']} ns",
           f"Liberty {session['libraries']}",
           f"Worst setup slack of the session {session['worst']} ns", ""]
    labels = [label for _, label in SLACK_BINS] + [NO_PATH]

    def row(title, members, worst=True):
        bins = collections.Counter(slack_bin(path["slack"]) for path in members)
        slacks = [path["slack"] for path in members if path["slack"] is not None]
        shown = f"{min(slacks):+.3f}" if worst and slacks else ""
        return [title, len(members), shown] + [bins[label] for label in labels]

    rows = []
    for cause in REPAIR_CAUSES:
        members = [paths[cell["name"]] for cell in repair if cell["cause"] == cause]
        for group in GROUPS + (NO_PATH,):
            grouped = [path for path in members if path["group"] == group]
            if grouped:
                rows.append(row(f"{CAUSE_LABELS[cause]}, {group}", grouped))
        rows.append(row(f"{CAUSE_LABELS[cause]}, all", members, False))
    rows.append(row("all repair cells", [paths[cell["name"]] for cell in repair], False))
    out += text_table(["cause and group", "cells", "worst"] + labels, rows) + [""]

    unconstrained = collections.Counter(heads[cell["name"]] for cell in repair if paths[cell["name"]]["slack"] is None)
    if unconstrained:
        out.append("Cells on no constrained path, by the port or cell at the head of their buffer chain: "
                   + ", ".join(f"{head} {count}" for head, count in unconstrained.most_common()))
    recovery = collections.Counter(cell["cause"] for cell in repair if paths[cell["name"]]["role"] == "recovery")
    if recovery:
        out.append("Cells whose worst path ends in a recovery check (reset release): "
                   + ", ".join(f"{CAUSE_LABELS[cause]} {count}" for cause, count in sorted(recovery.items())))
    return out + [""]


def run(args):
    masters = read_lef(args.lef)
    netlist = read_netlist(args.netlist)
    stage_defs = [tuple(item.split("=", 1)) for item in args.stage]
    stages, history, tied, heads = build_history(netlist, stage_defs, masters)
    if args.placer_stage not in stages:
        raise BreakdownError(f"the placer's stage {args.placer_stage} is not among {stages}")
    cells = classify(netlist, stages, history, masters, args.placer_stage)
    table = stage_changes(cells, stages, masters, netlist, tied)
    figures = read_logs([tuple(item.split("=", 1)) for item in args.log])
    checks, failures = cross_check(table, cells, stages, figures)

    # Every change adds up to the final layout
    last = len(stages) - 1
    final = [cell for cell in cells if cell["last"] == last]
    antennas = sum(1 for cell in final if cell["cause"] == "antenna")
    synth_cells = [master for master in netlist.values() if masters[master]["class"] == "CORE"]
    synth_area = sum(masters[master]["area"] for master in synth_cells)
    final_area = sum(masters[cell["row"][last]]["area"] for cell in final)
    net_count = sum(entry["added"] - entry["removed"] for entry in table.values())
    net_area = sum(entry["added_area"] - entry["removed_area"] + entry["resized_area"] for entry in table.values())
    if len(synth_cells) + net_count != len(final) or abs(synth_area + net_area - final_area) > 0.01:
        raise BreakdownError(f"synthesis ({len(synth_cells)} cells, {synth_area:.2f} um2) and the changes "
                             f"({net_count:+d}, {net_area:+.2f} um2) do not give the final layout "
                             f"({len(final)}, {final_area:.2f} um2)")

    out = [f"Cell breakdown of {args.title}", "",
           f"Synthesis: {len(synth_cells)} cells, {synth_area:,.1f} um2 ({args.netlist})",
           f"Final layout: {len(final) - antennas} cells and {antennas} antenna diodes, {len(final)} in all, "
           f"{final_area:,.1f} um2, fill aside",
           f"Added by layout: {len(final) - len(synth_cells):+d} cells, {final_area - synth_area:+,.1f} um2", ""]
    out += stage_tables(table, stages)
    out += synthesis_resized(final, netlist, masters, last)
    out += final_by_cause(final, masters, last, [cell for cell in final if cell["name"] in tied[stages[last]]])
    out += log_tables(figures, checks)

    # Repair cells that remain, and their slack
    repair = sorted((cell for cell in final if cell["cause"] in REPAIR_CAUSES), key=lambda cell: cell["name"])
    if args.repair_list:
        with open(args.repair_list, "w") as handle:
            handle.writelines(f"{cell['name']}\n" for cell in repair)
        progress(f"wrote {len(repair)} repair cells to {args.repair_list}")
    if args.paths:
        session, paths = read_paths(args.paths)
        missing = [cell["name"] for cell in repair if cell["name"] not in paths]
        if missing:
            raise BreakdownError(f"{len(missing)} repair cells are not timed, such as {missing[:5]}")
        out += slack_tables(repair, paths, session, heads)
        if args.repair_paths:
            with open(args.repair_paths, "w") as handle:
                handle.write("name\tcause\tmaster\tslack_ns\tgroup\tcheck\tendpoint\tstartpoint\tchain_head\n")
                for cell in repair:
                    path = paths[cell["name"]]
                    slack = "" if path["slack"] is None else f"{path['slack']:.4f}"
                    handle.write("\t".join([cell["name"], cell["cause"], cell["row"][last], slack, path["group"],
                                            path["role"], path["endpoint"], path["startpoint"],
                                            heads[cell["name"]]]) + "\n")
    else:
        out += ["Repair cells of the final layout: not timed in this run", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("\t".join(["name", "cause"] + stages) + "\n")
            for cell in sorted(cells, key=lambda cell: cell["name"]):
                handle.write("\t".join([cell["name"], cell["cause"]] + [master or "-" for master in cell["row"]]) + "\n")
    progress(f"wrote {args.output}")
    if failures:
        raise BreakdownError("database and logs disagree: " + "; ".join(failures))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--placer-stage", default="place_global", help="stage saved after timing-driven placement")
    parser.add_argument("--log", action="append", required=True, help="NAME=LOG of a stage")
    parser.add_argument("--paths", help="worst path through each repair cell, from the timing session")
    parser.add_argument("--repair-list", help="file for the names of the final layout's repair cells")
    parser.add_argument("--repair-paths", help="file for each repair cell's cause, group and slack")
    parser.add_argument("--cells", help="file for the cause and masters of every cell")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        run(args)
    except BreakdownError as error:
        print(f"cell_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
