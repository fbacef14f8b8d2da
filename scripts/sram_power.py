#!/usr/bin/env python3
"""Expected SRAM power of each power window, from its access counts."""

import argparse
import itertools
import json
import os
import re
import sys

BANKS = 8

# Pins of each port's clock condition, as the bank wrapper drives them: port A
# reads with MEN and REN on one net and WEN tied low, port B writes with MEN
# and WEN on one net and REN tied low.
PORTS = {
    "A": {"clock": "A_CLK", "access": ("A_MEN", "A_REN"), "low": ("A_WEN",), "count": "reads_per_bank"},
    "B": {"clock": "B_CLK", "access": ("B_MEN", "B_WEN"), "low": ("B_REN",), "count": "writes_per_bank"},
}


def fail(message):
    sys.exit(f"sram_power: FAIL {message}")


def block_after(text, start):
    """Text between the brace that follows start and its partner."""
    open_at = text.find("{", start)
    if open_at < 0:
        fail("unbalanced Liberty group")
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced Liberty group")


def scalar(block, name):
    match = re.search(name + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)', block)
    if not match:
        fail(f"no scalar {name} in an internal_power group")
    return float(match.group(1))


def read_liberty(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")

    # Units: internal energy in pJ a toggle, leakage in nW
    if not re.search(r'leakage_power_unit\s*:\s*"1nW"', text):
        fail(f"{path}: leakage power unit is not 1nW")
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text):
        fail(f"{path}: load unit is not 1 pF, so energies are not pJ at 1 V")
    leakage = re.findall(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", text)
    if len(leakage) != 1:
        fail(f"{path}: expected one cell_leakage_power, found {len(leakage)}")

    clocks = {}
    for port in PORTS.values():
        match = re.search(r"\bpin\s*\(\s*" + port["clock"] + r"\s*\)", text)
        if not match:
            fail(f"{path}: no pin {port['clock']}")
        pin = block_after(text, match.end())
        groups = []
        for group in re.finditer(r"\binternal_power\s*\(\s*\)", pin):
            body = block_after(pin, group.end())
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
            if not when:
                fail(f"{path}: an internal_power group of {port['clock']} has no condition")
            groups.append((when.group(1), scalar(body, "rise_power") + scalar(body, "fall_power")))
        if not groups:
            fail(f"{path}: {port['clock']} has no internal power")
        clocks[port["clock"]] = groups
    return clocks, float(leakage[0])


def condition(when, state):
    expression = when.replace("&", " and ").replace("|", " or ").replace("!", " not ")
    if re.search(r"[^A-Za-z_0-9 ()]", expression):
        fail(f"unexpected operator in condition {when}")
    try:
        return bool(eval(expression, {"__builtins__": {}}, state))
    except NameError as error:
        fail(f"condition {when} names a pin that is not modelled ({error})")


def state_of(port, access):
    state = {pin: access for pin in port["access"]}
    state.update({pin: False for pin in port["low"]})
    return state


def energy_counted(groups, port, accesses, cycles):
    """pJ over the window with each cycle's real pin state."""
    busy = sum(energy for when, energy in groups if condition(when, state_of(port, True)))
    idle = sum(energy for when, energy in groups if condition(when, state_of(port, False)))
    return accesses * busy + (cycles - accesses) * idle


def energy_independent(groups, port, accesses, cycles):
    """pJ over the window with each pin's duty taken as independent of the others."""
    duty = accesses / cycles
    pins = list(port["access"]) + list(port["low"])
    total = 0.0
    for values in itertools.product((False, True), repeat=len(pins)):
        state = dict(zip(pins, values))
        chance = 1.0
        for pin, value in state.items():
            high = duty if pin in port["access"] else 0.0
            chance *= high if value else 1.0 - high
        if chance == 0.0:
            continue
        total += chance * sum(energy for when, energy in groups if condition(when, state))
    return total * cycles


def window_power(window, clocks, leakage_nw):
    cycles = window["cycles"]
    length = window["length_ns"]
    if cycles <= 0 or length <= 0:
        fail(f"window {window['name']} is empty")
    counted = 0.0
    independent = 0.0
    for port in PORTS.values():
        counts = window[port["count"]]
        if len(counts) != BANKS:
            fail(f"window {window['name']} has {len(counts)} banks")
        groups = clocks[port["clock"]]
        for accesses in counts:
            counted += energy_counted(groups, port, accesses, cycles)
            independent += energy_independent(groups, port, accesses, cycles)

    # pJ / ns = mW
    leakage = BANKS * leakage_nw * 1e-6
    return counted / length + leakage, independent / length + leakage, leakage


def signoff_figure(value, window):
    """Macro power of sign-off: a report.json, whose window must match, or a recorded figure."""
    if os.path.exists(value):
        with open(value) as handle:
            figures = json.load(handle).get("figures", {})
        if "macro_power_mw" not in figures or "workload_ns" not in figures:
            fail(f"{value} has no macro power or workload length")
        if abs(figures["workload_ns"] - window["length_ns"]) > window["period_ns"]:
            fail(f"{value} judged {figures['workload_ns']:.1f} ns, the window is {window['length_ns']:.1f} ns")
        return float(figures["macro_power_mw"]), value
    try:
        return float(value), "recorded"
    except ValueError:
        fail(f"{value} is neither a report nor a figure")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="SRAM Liberty at sign-off's power corner")
    parser.add_argument("--windows", action="append", required=True, help="windows.json of a window run")
    parser.add_argument("--signoff", action="append", default=[],
                        help="RUN/WINDOW=REPORT.json or RUN/WINDOW=MW: sign-off's macro power of a window")
    args = parser.parse_args()

    clocks, leakage_nw = read_liberty(args.liberty)
    print(f"sram_power: {os.path.basename(args.liberty)}")
    for port in PORTS.values():
        access = sum(e for w, e in clocks[port["clock"]] if condition(w, state_of(port, True)))
        print(f"sram_power:   {port['clock']} {access:.4f} pJ an access ({'+'.join(port['access'])} high)")
    print(f"sram_power:   leakage {leakage_nw:.1f} nW a macro")

    references = {}
    for entry in args.signoff:
        if "=" not in entry:
            fail(f"--signoff {entry} is not RUN/WINDOW=VALUE")
        label, value = entry.split("=", 1)
        references[label] = value

    seen = set()
    for path in args.windows:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            result = json.load(handle)
        run = os.path.basename(os.path.dirname(os.path.abspath(path)))
        for name, window in result["windows"].items():
            label = f"{run}/{name}"
            seen.add(label)
            counted, independent, leakage = window_power(window, clocks, leakage_nw)
            print(f"sram_power: {label}: {window['from_ns']:.3f} to {window['to_ns']:.3f} ns, "
                  f"{window['cycles']} cycles of {window['period_ns']:.3f} ns, "
                  f"{window['sram_reads']} reads, {window['sram_writes']} writes "
                  f"({window['sram_reads'] / window['cycles'] / BANKS:.3f} and "
                  f"{window['sram_writes'] / window['cycles'] / BANKS:.3f} a bank and cycle)")
            line = (f"sram_power: {label}:   {counted:.2f} mW from the accesses, {independent:.2f} mW "
                    f"with independent pin duties (leakage {leakage * 1000:.1f} uW)")
            if label in references:
                figure, source = signoff_figure(references[label], window)
                line += f"; sign-off {figure:.2f} mW ({source})"
            print(line)

    missing = sorted(set(references) - seen)
    if missing:
        fail(f"no window {', '.join(missing)}")


if __name__ == "__main__":
    main()
