#!/usr/bin/env python3
"""Power windows of a testbench run, from the SRAM pins and the stamp bus."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

OBSERVER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "traffic_observer.sv")

EDGE_LINE = re.compile(r"^traffic_observer: edge ([0-9.]+) read ([0-9a-fx]{2}) write ([0-9a-fx]{2}) "
                       r"lanes ([0-9a-fx]{2}) flags ([0-9a-fx]{2})$")
END_LINE = re.compile(r"^traffic_observer: end ([0-9.]+)$")
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)$")

BEAT = 0x01
FRAME_START = 0x02
FRAME_END = 0x04
PASS_BUSY = 0x08
CLEAR_BUSY = 0x10
ENGINE_ACCESS = 0x20
STAMP_VALID = 0x40

# Fewer cycles than this is no sustained window
MIN_TRAFFIC_CYCLES = 500


def fail(message):
    sys.exit(f"traffic_window: FAIL {message}")


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def load_design(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        design = json.load(handle)
    if not design.get("bench"):
        fail(f"{path} names no bench")
    return design


def bench_plusargs(design, name):
    for plusargs in design["bench"].get("plusargs") or []:
        if run_name(plusargs) == name:
            return plusargs.split()
    fail(f"the bench has no run named {name}")


def first_clock_period(design):
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        fail("the design names no first clock period")
    return float(clocks[0]["period_ns"])


def write_file_list(design, path):
    bench = design["bench"]
    words = []
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        words.append(f"+incdir+{folder}")
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        words.append(f"+define+{define}")
    words += list(design["files"]) + list(bench["files"]) + [OBSERVER]
    for word in words:
        if not word.startswith("+") and not os.path.exists(word):
            fail(f"{word} is missing")
    with open(path, "w") as handle:
        handle.write("\n".join(words) + "\n")


def simulate(design, name, period, simulate_template, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    file_list = os.path.join(out_dir, "files.f")
    write_file_list(design, file_list)

    # Plusargs as sign-off gives them: the run's own, then the period
    command = simulate_template.replace("@FILES@", file_list).replace("@TOP@", design["bench"]["top"])
    command = shlex.split(command) + bench_plusargs(design, name) + [f"+period_ns={period:g}"]
    log = os.path.join(out_dir, "sim.log")
    print(f"traffic_window: {name} at {period:g} ns: {' '.join(command)}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    print(f"traffic_window: {name}: exit {status}, log {log}", flush=True)
    if status != 0:
        fail(f"the simulator exited with {status} (log {log})")
    return log


def read_log(log):
    edges = []
    figures = {}
    end_ns = None
    bench_lines = []
    observer_on = False
    with open(log) as handle:
        for raw in handle:
            line = raw.strip()
            if not line:
                continue
            if line == "traffic_observer: on":
                observer_on = True
                continue
            match = EDGE_LINE.match(line)
            if match:
                fields = match.groups()
                if any("x" in field for field in fields[1:]):
                    fail(f"unknown value in a sampled cycle: {line}")
                edges.append((float(fields[0]),) + tuple(int(field, 16) for field in fields[1:]))
                continue
            match = END_LINE.match(line)
            if match:
                end_ns = float(match.group(1))
                continue
            if line.startswith("traffic_observer:"):
                fail(f"unparsed observer line: {line}")
            bench_lines.append(line)
            match = FIGURE_LINE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)

    if not observer_on:
        fail(f"the observer was not compiled into the run (log {log})")
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in bench_lines):
        fail(f"the testbench run did not pass (log {log})")
    if end_ns is None:
        fail(f"the run printed no end time (log {log})")
    if len(edges) < 2:
        fail(f"the observer sampled no activity (log {log})")
    return edges, figures, end_ns


def popcount(value):
    return bin(value).count("1")


def clock_period(edges):
    steps = sorted(round(later[0] - earlier[0], 3) for earlier, later in zip(edges, edges[1:]))
    period = steps[0]
    if steps.count(period) < len(steps) // 2:
        fail("no steady core clock period among the sampled cycles")
    return period


def window_figures(edges, period, name, from_ns, to_ns, description):
    cycles = round((to_ns - from_ns) / period)
    reads = [0] * 8
    writes = [0] * 8
    stamps = 0
    beats = 0
    engine = 0
    for edge, read, write, lanes, flags in edges:
        if from_ns <= edge < to_ns:
            for bank in range(8):
                reads[bank] += (read >> bank) & 1
                writes[bank] += (write >> bank) & 1
            stamps += popcount(lanes)
            beats += flags & BEAT
            engine += 1 if flags & (PASS_BUSY | CLEAR_BUSY | ENGINE_ACCESS) else 0
    return {
        "name": name,
        "description": description,
        "from_ns": round(from_ns, 3),
        "to_ns": round(to_ns, 3),
        "length_ns": round(to_ns - from_ns, 3),
        "period_ns": period,
        "cycles": cycles,
        "beats_accepted": beats,
        "stamps_accepted": stamps,
        "stamps_per_cycle": round(stamps / cycles, 3) if cycles else 0.0,
        "sram_reads": sum(reads),
        "sram_writes": sum(writes),
        "updates_per_cycle": round(sum(writes) / cycles, 3) if cycles else 0.0,
        "reads_per_bank": reads,
        "writes_per_bank": writes,
        "engine_cycles": engine,
    }


def traffic_window(edges, period):
    half = period / 2.0

    # First frame-start beat accepted after the histogram clear of the bring-up
    clear_seen = False
    start = None
    for index, (edge, _read, _write, _lanes, flags) in enumerate(edges):
        if flags & CLEAR_BUSY:
            clear_seen = True
        if clear_seen and flags & BEAT and flags & FRAME_START:
            start = index
            break
    if not clear_seen:
        fail("no histogram clear seen before the traffic: the bring-up is not where it was")
    if start is None:
        fail("no frame-start beat was accepted")
    if edges[start][4] & FRAME_END:
        fail("the first frame has a single beat")

    end = None
    for index in range(start + 1, len(edges)):
        flags = edges[index][4]
        if flags & BEAT and flags & FRAME_START:
            fail(f"a second frame start at {edges[index][0]:.3f} ns before the first frame's end")
        if flags & BEAT and flags & FRAME_END:
            end = index
            break
    if end is None:
        fail("the first frame's frame-end beat was never accepted")

    # The window runs from the falling edge before the first beat's rising
    # edge to the falling edge after the frame-end beat's, so that every
    # access of the frame's cycles lies inside it and no rising edge, where
    # the registers and SRAMs switch, sits on a bound
    from_ns = edges[start][0] - half
    to_ns = edges[end][0] + half
    for edge, _read, _write, _lanes, flags in edges:
        if from_ns <= edge < to_ns and flags & (PASS_BUSY | CLEAR_BUSY | ENGINE_ACCESS):
            fail(f"the engine or a clear is busy at {edge:.3f} ns, inside the frame's traffic")

    # Sustained traffic offers a beat in every cycle of the frame
    offered = sum(1 for edge, *_rest, flags in edges if from_ns <= edge < to_ns and flags & STAMP_VALID)
    cycles = round((to_ns - from_ns) / period)
    if offered != cycles:
        fail(f"stamp_valid is low in {cycles - offered} of the first frame's {cycles} cycles: no sustained traffic")

    window = window_figures(edges, period, "traffic", from_ns, to_ns,
                            "first frame's stamp traffic, frame-start beat to frame-end beat")
    if window["cycles"] < MIN_TRAFFIC_CYCLES:
        fail(f"the first frame spans only {window['cycles']} cycles")
    if window["sram_writes"] == 0 or window["stamps_accepted"] == 0:
        fail("no stamps or SRAM writes in the first frame")
    return window


def figure_window(edges, period, figures, from_name, to_name):
    for name in (from_name, to_name):
        if name not in figures:
            fail(f"the run printed no FIGURE {name}")
    try:
        from_ns = float(figures[from_name])
        to_ns = float(figures[to_name])
    except ValueError:
        fail(f"FIGURE {from_name} or {to_name} is not a time")
    if to_ns <= from_ns:
        fail(f"FIGURE {to_name} is not after {from_name}")
    return window_figures(edges, period, f"{from_name}..{to_name}", from_ns, to_ns,
                          f"from FIGURE {from_name} to FIGURE {to_name}")


def time_window(edges, period, from_ns, to_ns):
    if to_ns <= from_ns:
        fail(f"the window ends at {to_ns} ns, not after its start at {from_ns} ns")
    return window_figures(edges, period, "configured", from_ns, to_ns,
                          f"from {from_ns} ns to {to_ns} ns")


def config_power(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            fail(f"{path} sets no power.{key}")
    return power


def print_window(label, window):
    print(f"traffic_window: {label}: {window['name']} window {window['from_ns']:.3f} to "
          f"{window['to_ns']:.3f} ns, {window['cycles']} cycles of {window['period_ns']:.3f} ns")
    print(f"traffic_window: {label}:   {window['stamps_accepted']} stamps accepted "
          f"({window['stamps_per_cycle']:.3f} a cycle), {window['sram_reads']} SRAM reads, "
          f"{window['sram_writes']} SRAM writes ({window['updates_per_cycle']:.3f} a cycle), "
          f"{window['engine_cycles']} cycles with the engine or a clear busy")


def write_config(args, label, window, period):
    includes = ", ".join(f'"{path}"' for path in args.config_include)
    lines = [
        f"# {args.config_name}: power and static drop over the sustained stamp traffic of the workload",
        f"# Generated by scripts/traffic_window.py from the run {args.run} of {args.design}",
        f"# at {period:g} ns (make traffic-windows); do not edit.",
        f"include = [{includes}]",
        f'name = "{args.config_name}"',
    ]
    if args.config_design:
        lines.append(f'design = "{args.config_design}"')
    if args.config_patience:
        lines.append(f"patience = {args.config_patience}")
    lines += [
        "",
        f"# The first frame: {window['stamps_accepted']:,} stamps accepted and "
        f"{window['sram_writes']:,} SRAM updates in {window['cycles']:,} cycles",
        f"# ({window['updates_per_cycle']:.3f} updates a cycle), after the bring-up and the register writes,",
        "# with no frame-end pass running",
        "[power]",
        f'workload = "{args.run}"',
        f"from_ns = {window['from_ns']:.3f}",
        f"to_ns = {window['to_ns']:.3f}",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.config)), exist_ok=True)
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"traffic_window: {label}: wrote {args.config}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description whose bench runs")
    parser.add_argument("--run", default="test=workload,seed=1", help="run name, as sign-off names it")
    parser.add_argument("--period-ns", type=float, help="core period; default: the design's first clock")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with @FILES@ for the file list and @TOP@ for the bench")
    parser.add_argument("--out", required=True, help="folder for the file list, log and figures")
    parser.add_argument("--traffic", action="store_true", help="find the sustained traffic window")
    parser.add_argument("--figure-window", nargs=2, metavar=("FROM", "TO"),
                        help="also count the window between two FIGURE times")
    parser.add_argument("--from-config",
                        help="take the run and the window from this configuration's [power] table")
    parser.add_argument("--config", help="sign-off configuration to write with the traffic window")
    parser.add_argument("--config-name")
    parser.add_argument("--config-include", action="append", default=[])
    parser.add_argument("--config-design")
    parser.add_argument("--config-patience", type=int)
    args = parser.parse_args()

    if args.config and not (args.traffic and args.config_name and args.config_include):
        fail("--config needs --traffic, --config-name and --config-include")

    power = None
    if args.from_config:
        power = config_power(args.from_config)
        args.run = power["workload"]

    design = load_design(args.design)
    period = args.period_ns if args.period_ns else first_clock_period(design)
    label = os.path.basename(os.path.normpath(args.out))
    log = simulate(design, args.run, period, args.simulate, args.out)
    edges, figures, end_ns = read_log(log)
    measured = clock_period(edges)
    if abs(measured - period) > 0.01 * period:
        fail(f"the core clock ran at {measured:.3f} ns, not {period:g} ns")

    windows = [window_figures(edges, measured, "whole", 0.0, end_ns, "the whole run")]
    if args.traffic:
        windows.append(traffic_window(edges, measured))
    if args.figure_window:
        windows.append(figure_window(edges, measured, figures, *args.figure_window))
    if power is not None:
        if isinstance(power["from_ns"], str) and isinstance(power["to_ns"], str):
            windows.append(figure_window(edges, measured, figures, power["from_ns"], power["to_ns"]))
        elif isinstance(power["from_ns"], str) or isinstance(power["to_ns"], str):
            fail(f"{args.from_config} mixes a FIGURE name and a time in its window")
        else:
            windows.append(time_window(edges, measured, float(power["from_ns"]), float(power["to_ns"])))
    for window in windows:
        print_window(label, window)

    result = {
        "design": args.design,
        "run": args.run,
        "period_ns": period,
        "simulated_period_ns": measured,
        "end_ns": end_ns,
        "figures": figures,
        "windows": {window["name"]: window for window in windows},
    }
    output = os.path.join(args.out, "windows.json")
    with open(output, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    print(f"traffic_window: {label}: wrote {output}")

    if args.config:
        write_config(args, label, windows[1], period)


if __name__ == "__main__":
    main()
