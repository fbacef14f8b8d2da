#!/usr/bin/env python3
"""Cones of a resynthesized netlist that differ from a routed netlist."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

# Random leaves in groups of different one-densities, so that deep AND and OR
# cones also toggle
GROUP = 256
DENSITIES = [(1, "or"), (1, "or"), (2, "or"), (2, "and"), (3, "or"), (3, "and"), (5, "or"), (5, "and")]
WIDTH = GROUP * len(DENSITIES)
MASK = (1 << WIDTH) - 1
TRUSTED_ONES = WIDTH // 32
TIE_OUTPUTS = {"sg13g2_tiehi": ("L_HI", MASK), "sg13g2_tielo": ("L_LO", 0)}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
SCAN_PINS = {"SCD", "SCE"}
INSERTED_PORTS = re.compile(r"^scan_out\[")
PREFIX = "eco_"
LEAF_BITS = {}


# Liberty functions of the combinational cells
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        pins = {}
        kinds = set()
        if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
            kinds.add("sequential")
        if "clock_gating_integrated_cell" in body:
            kinds.add("clock_gate")
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():pin.end() + 4000]
            pin_body = pin_body[:pin_body.find("\n    pin") if "\n    pin" in pin_body else len(pin_body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        cells[name] = (kinds, pins)
    return cells


def compile_function(expression, inputs):
    # Turn a Liberty expression into a Python one over integers
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", python)
    code = compile(python, expression, "eval")
    return lambda v: eval(code) & MASK


# Flat gate netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}\[\],;:.]")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    words = [w[1:] if w.startswith("\\") else w for w in (m.group(0) for m in TOKEN.finditer(text))]

    # Join a bit select written apart from its escaped bus name
    index = 0
    while index < len(words):
        word = words[index]
        if (index + 3 < len(words) and words[index + 1] == "[" and words[index + 2].isdigit()
                and words[index + 3] == "]" and word not in ("input", "output", "inout", "wire")):
            yield f"{word}[{words[index + 2]}]"
            index += 4
            continue
        yield word
        index += 1


class Netlist:
    def __init__(self, path, liberty):
        self.instances = {}
        self.ports = {}
        self.widths = {}
        words = list(tokens_of(open(path).read()))
        index = 0

        def bus_bits(net):
            if net in self.widths:
                high, low = self.widths[net]
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            return [net]

        while index < len(words):
            word = words[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                while words[index] != ";":
                    if words[index] != ",":
                        if width:
                            self.widths[words[index]] = width
                        if word != "wire":
                            self.ports[words[index]] = word
                    index += 1
                index += 1
                continue
            if word in ("module", "endmodule"):
                while index < len(words) and words[index] not in (";", "endmodule"):
                    index += 1
                index += 1
                continue
            if word == "assign":
                sys.exit("cones: assign statements are not handled")
            master = word
            name = words[index + 1]
            if words[index + 2] != "(":
                sys.exit(f"cones: cannot read instance near {master} {name}")
            index += 3
            pins = {}
            while words[index] != ")":
                if words[index] == ".":
                    pin = words[index + 1]
                    index += 3
                    nets = []
                    if words[index] == "{":
                        index += 1
                        while words[index] != "}":
                            if words[index] != ",":
                                nets.extend(bus_bits(words[index]))
                            index += 1
                        index += 1
                    elif words[index] != ")":
                        nets.extend(bus_bits(words[index]))
                        index += 1
                    index += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                else:
                    index += 1
            index += 2
            self.instances[name] = (master, pins)

        # Expand bus ports into bits
        ports = {}
        for port, direction in self.ports.items():
            for bit in bus_bits(port):
                ports[bit] = direction
        self.ports = ports
        self.liberty = liberty
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            kinds, lib_pins = liberty.get(master, (set(), {}))
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = lib_pins.get(base, ("", None))[0] if lib_pins else ""
                if not lib_pins:
                    direction = "output" if base.endswith("DOUT") else "input"
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)

    def kind(self, name):
        master = self.instances[name][0]
        kinds, pins = self.liberty.get(master, (set(), {}))
        if not pins:
            return "macro"
        if "clock_gate" in kinds:
            return "clock_gate"
        if "sequential" in kinds:
            return "flop"
        if master in TIE_OUTPUTS:
            return "tie"
        if not any(direction == "output" for direction, _ in pins.values()):
            return "passive"
        return "logic"


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def uniform_word(key, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:bits // 8], "little")


def random_word(key):
    word = 0
    for group, (terms, join) in enumerate(DENSITIES):
        part = uniform_word(f"{key}/{group}/0", GROUP)
        for term in range(1, terms):
            other = uniform_word(f"{key}/{group}/{term}", GROUP)
            part = part | other if join == "or" else part & other
        word |= part << (GROUP * group)
    return word


def trusted(value):
    ones = bin(value).count("1")
    return TRUSTED_ONES <= ones <= WIDTH - TRUSTED_ONES


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.support = {}
        self.leaf = {}
        self.leaf_index = {}
        self.functions = {}

    def source_key(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "":
            return ("leaf", f"port:{pin}")
        kind = self.netlist.kind(name)
        if kind == "flop":
            return ("leaf", f"reg:{register_key(name)}/{pin}")
        if kind == "macro":
            return ("leaf", f"macro:{name}/{pin}")
        if kind == "clock_gate":
            return ("leaf", f"gate:{name}/{pin}")
        if kind == "tie":
            return ("const", TIE_OUTPUTS[self.netlist.instances[name][0]][1])
        return ("logic", name, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source_key(current)
            if source[0] == "undriven":
                self.values[current] = 0
                self.support[current] = 0
                stack.pop()
                continue
            if source[0] == "leaf":
                self.values[current] = random_word(source[1])
                self.support[current] = 1 << self.leaf_bit(source[1])
                self.leaf[current] = source[1]
                stack.pop()
                continue
            if source[0] == "const":
                self.values[current] = source[1]
                self.support[current] = 0
                stack.pop()
                continue
            _, name, pin = source
            master, pins = self.netlist.instances[name]
            missing = [pins[p] for p in pins if p != pin and pins[p] not in self.values
                       and self.is_input(master, p)]
            if missing:
                stack.extend(missing)
                continue
            function = self.function(master, pin)
            inputs = {p: self.values[n] for p, n in pins.items() if self.is_input(master, p)}
            self.values[current] = function(inputs)
            support = 0
            for p, n in pins.items():
                if self.is_input(master, p):
                    support |= self.support[n]
            self.support[current] = support
            stack.pop()
        return self.values[net]

    def leaf_bit(self, key):
        # Leaves share one numbering in every netlist
        if key not in LEAF_BITS:
            LEAF_BITS[key] = len(LEAF_BITS)
        return LEAF_BITS[key]

    def signature(self, net):
        value = self.value(net)
        return value, self.support[net]

    def is_input(self, master, pin):
        pins = self.netlist.liberty[master][1]
        return pins.get(pin, ("", None))[0] == "input"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = self.netlist.liberty[master][1][pin][1]
            if expression is None:
                sys.exit(f"cones: {master}/{pin} has no function")
            inputs = [p for p, (d, _) in self.netlist.liberty[master][1].items() if d == "input"]
            self.functions[key] = compile_function(expression, inputs)
        return self.functions[key]


# Roots: every data input of a register, clock gate or macro, and every output port
def roots_of(netlist):
    roots = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind not in ("flop", "clock_gate", "macro"):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in CLOCK_PINS or base in SCAN_PINS:
                continue
            if kind == "macro" and base.endswith("DOUT"):
                continue
            if kind in ("flop", "clock_gate") and not netlist.liberty[netlist.instances[name][0]][1][base][0] == "input":
                continue
            label = register_key(name) if kind == "flop" else name
            roots[f"{kind}:{label}/{pin}"] = (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not INSERTED_PORTS.match(port):
            roots[f"port:{port}"] = ("", port, port)
    return roots


# Both sides of every match and patch as gate modules over the same leaves
class ConeModule:
    def __init__(self, letter):
        self.letter = letter
        self.wires = {}
        self.cells = []
        self.outputs = []

    def net(self, netlist, sim, tag, net):
        stack = [net]
        while stack:
            current = stack.pop()
            if (tag, current) in self.wires:
                continue
            source = sim.source_key(current)
            if source[0] == "leaf":
                self.wires[(tag, current)] = f"leaf{LEAF_BITS[source[1]]}"
            elif source[0] == "const":
                self.wires[(tag, current)] = "1'b1" if source[1] else "1'b0"
            elif source[0] == "undriven":
                self.wires[(tag, current)] = "1'b0"
            else:
                master, pins = netlist.instances[source[1]]
                wire = f"{self.letter}{len(self.cells)}"
                self.wires[(tag, current)] = wire
                inputs = [(pin, (tag, pins[pin])) for pin in pins if sim.is_input(master, pin)]
                self.cells.append((master, source[2], wire, inputs))
                stack.extend(input_net for _, (_, input_net) in inputs)
        return self.wires[(tag, net)]

    def gate(self, master, output, inputs):
        wire = f"{self.letter}{len(self.cells)}"
        self.cells.append((master, output, wire, inputs))
        return wire

    def write(self, path, leaves):
        outputs = [f"check{index}" for index in range(len(self.outputs))]
        with open(path, "w") as handle:
            handle.write(f"module cones ({', '.join(leaves + outputs)});\n")
            for leaf in leaves:
                handle.write(f"  input {leaf};\n")
            for output in outputs:
                handle.write(f"  output {output};\n")
            for _, _, wire, _ in self.cells:
                handle.write(f"  wire {wire};\n")
            for master, pin, wire, inputs in self.cells:
                connections = [f".{name}({self.wires[key] if isinstance(key, tuple) else key})"
                               for name, key in inputs]
                connections.append(f".{pin}({wire})")
                handle.write(f"  {master} u_{wire} ({', '.join(connections)});\n")
            for output, wire in zip(outputs, self.outputs):
                handle.write(f"  assign {output} = {wire};\n")
            handle.write("endmodule\n")


# Prove each check: the new netlist's net against the routed net, or the
# new root against its patch gate over the routed root
def proof_failures(old, old_sim, new, new_sim, new_roots, checks, prover, liberty, scratch):
    os.makedirs(scratch, exist_ok=True)
    reference = ConeModule("r")
    implementation = ConeModule("e")
    for check in checks:
        if check[0] == "match":
            _, _, new_net, old_net = check
            reference.outputs.append(reference.net(new, new_sim, "n", new_net))
            implementation.outputs.append(implementation.net(old, old_sim, "o", old_net))
        else:
            _, _, key, master, pins, output = check
            reference.outputs.append(reference.net(new, new_sim, "n", new_roots[key][2]))
            inputs = []
            for pin, (side, net) in sorted(pins.items()):
                if side == "routed":
                    inputs.append((pin, implementation.net(old, old_sim, "o", net)))
                else:
                    inputs.append((pin, implementation.net(new, new_sim, "n", net)))
            implementation.outputs.append(implementation.gate(master, output, inputs))

    leaves = sorted({wire for module in (reference, implementation) for wire in module.wires.values()
                     if wire.startswith("leaf")}, key=lambda name: int(name[4:]))
    reference_path = os.path.join(scratch, "reference.v")
    implementation_path = os.path.join(scratch, "implementation.v")
    reference.write(reference_path, leaves)
    implementation.write(implementation_path, leaves)
    print(f"cones: proving {len(checks)} checks over {len(leaves)} leaves, "
          f"{len(reference.cells)} and {len(implementation.cells)} cells", flush=True)

    # Exit 0 proves every check, and exit 1 lists the outputs that differ
    result = os.path.join(scratch, "differ.txt")
    if os.path.exists(result):
        os.remove(result)
    command = shlex.split(prover) + ["--reference", reference_path, "--implementation", implementation_path,
                                     "--top", "cones", "--outputs", str(len(checks)), "--result", result,
                                     "--out", os.path.join(scratch, "run")]
    for path in liberty:
        command += ["--liberty", path]
    try:
        status = subprocess.call(command)
    except OSError as error:
        sys.exit(f"cones: the proof did not start: {error}")
    if status == 0:
        return []
    if status != 1 or not os.path.exists(result):
        sys.exit(f"cones: the proof gave no answer (exit {status})")
    failed = []
    for line in open(result):
        match = re.fullmatch(r"check(\d+)", line.strip())
        if not match or int(match.group(1)) >= len(checks):
            sys.exit(f"cones: the proof named an unknown output: {line.strip()}")
        check = checks[int(match.group(1))]
        failed.append((check[0], check[1]))
    if not failed:
        sys.exit("cones: the proof failed and named no output")
    return failed


def read_def_places(path):
    places = {}
    units = 1000
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--old-def", required=True, help="routed DEF, for cell places")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prover", required=True, help="command that proves two gate modules equal")
    parser.add_argument("--scratch", required=True, help="folder for the proof")
    args = parser.parse_args()

    liberty = {}
    for path in args.liberty:
        liberty.update(read_liberty(path))
    print(f"cones: {len(liberty)} Liberty cells", flush=True)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    print(f"cones: routed netlist {len(old.instances)} cells, new netlist {len(new.instances)} cells", flush=True)
    old_sim = Simulator(old)
    new_sim = Simulator(new)

    # Compare every root by its value over the same random leaves
    old_roots = roots_of(old)
    new_roots = roots_of(new)
    changed = []
    added = []
    for key, (name, pin, net) in sorted(new_roots.items()):
        signature = new_sim.signature(net)
        if key not in old_roots:
            added.append(key)
            continue
        if old_sim.signature(old_roots[key][2]) != signature:
            changed.append(key)
    removed = sorted(set(old_roots) - set(new_roots))
    print(f"cones: {len(new_roots)} roots, {len(changed)} changed, {len(added)} added, {len(removed)} gone", flush=True)
    if removed:
        for key in removed[:20]:
            print(f"cones: root of the routed netlist missing from the new one: {key}")
        sys.exit("cones: the new netlist lost roots of the routed one")

    # Index the routed netlist's nets by value, driver nets first
    by_value = defaultdict(list)
    for net in list(old.drivers):
        source = old_sim.source_key(net)
        if source[0] == "undriven":
            continue
        if source[0] == "leaf" and source[1].startswith("gate:"):
            continue
        signature = old_sim.signature(net)
        if trusted(signature[0]):
            by_value[signature].append(net)

    # Walk each differing cone back to nets the routed netlist already has.
    # Matches and patches found by simulation are proved afterwards, and
    # the plan is made again without any that fail.
    old_flops = {register_key(n): n for n in old.instances if old.kind(n) == "flop"}
    rejected_matches = set()
    rejected_patches = set()
    sys.setrecursionlimit(100000)

    def make_plan():
        copied = {}
        net_map = {}
        order = []
        used_matches = set()

        def candidates_of(net, signature):
            found = by_value.get(signature, [])
            return [old_net for old_net in found if (net, old_net) not in rejected_matches]

        def map_net(net):
            if net in net_map:
                return net_map[net]
            value = new_sim.value(net)
            signature = new_sim.signature(net)
            source = new_sim.source_key(net)
            if source[0] == "leaf" and not source[1].startswith("port:"):
                instance = new.drivers[net][0]
                kind = new.kind(instance)
                if kind == "flop":
                    old_name = old_flops.get(register_key(instance))
                else:
                    old_name = instance if instance in old.instances else None
                if old_name is None:
                    # A new register or clock gate: its output net is new
                    net_map[net] = ("new", PREFIX + net)
                    return net_map[net]
            candidates = candidates_of(net, signature) if trusted(value) or source[0] == "leaf" else []
            if candidates:
                net_map[net] = ("old", candidates[:8])
                if source[0] != "leaf":
                    for old_net in candidates[:8]:
                        used_matches.add((net, old_net))
                return net_map[net]
            if source[0] == "const":
                net_map[net] = ("new", PREFIX + net)
                tie = "sg13g2_tiehi" if value else "sg13g2_tielo"
                copied[PREFIX + "tie_" + net] = (tie, {TIE_OUTPUTS[tie][0]: net})
                order.append(PREFIX + "tie_" + net)
                return net_map[net]
            if source[0] != "logic":
                sys.exit(f"cones: net {net} of the new netlist has no match ({source})")
            name = source[1]
            net_map[net] = ("new", PREFIX + net)
            master, pins = new.instances[name]
            if PREFIX + name not in copied:
                copied[PREFIX + name] = (master, dict(pins))
                for pin, input_net in pins.items():
                    if new_sim.is_input(master, pin):
                        map_net(input_net)
                order.append(PREFIX + name)
            return net_map[net]

        # Count the cells that a net would need copied, without copying them
        def cost(net, seen):
            if net in net_map or net in seen:
                return 0
            seen.add(net)
            signature = new_sim.signature(net)
            source = new_sim.source_key(net)
            if source[0] != "logic":
                return 0
            if trusted(signature[0]) and candidates_of(net, signature):
                return 0
            master, pins = new.instances[source[1]]
            return 1 + sum(cost(n, seen) for p, n in pins.items() if new_sim.is_input(master, p))

        # Nets of the new cone near its root
        def cone_nets(net, depth_limit):
            found = []
            frontier = [net]
            seen = {net}
            for depth in range(depth_limit):
                following = []
                for current in frontier:
                    source = new_sim.source_key(current)
                    if source[0] != "logic":
                        continue
                    master, pins = new.instances[source[1]]
                    for p, n in pins.items():
                        if new_sim.is_input(master, p) and n not in seen:
                            seen.add(n)
                            following.append(n)
                            found.append(n)
                frontier = following
            return found

        # Keep an old root net where the new function is that net OR or AND
        # one more term. The write stage then keeps its increment, and only
        # the memory test's term is added in front of the register.
        def patch_for(key):
            name, pin, net = new_roots[key]
            old_net = old_roots[key][2]
            new_value = new_sim.value(net)
            old_value = old_sim.value(old_net)
            if new_value in (0, MASK) or old_value in (0, MASK):
                return None
            if old_value & ~new_value & MASK == 0:
                low, high, form = new_value & ~old_value & MASK, new_value, "or"
            elif new_value & ~old_value & MASK == 0:
                low, high, form = new_value, (new_value | ~old_value) & MASK, "and"
            else:
                return None
            full = cost(net, set())
            options = []
            for term in cone_nets(net, 4):
                value = new_sim.value(term)
                if value in (0, MASK):
                    continue
                for inverted in (False, True):
                    if (key, term, inverted) in rejected_patches:
                        continue
                    seen_value = (~value & MASK) if inverted else value
                    if seen_value & ~high & MASK or low & ~seen_value & MASK:
                        continue
                    price = cost(term, set()) + 1
                    if price < full:
                        options.append((price, term, inverted))
            if not options:
                return None
            price, term, inverted = min(options)
            # Pins name a net of the routed netlist or of the new one
            routed = ("routed", old_net)
            fresh = ("new", term)
            if form == "or":
                master, pins = ("sg13g2_nand2b_1", {"A_N": routed, "B": fresh}) if inverted else \
                    ("sg13g2_or2_1", {"A": routed, "B": fresh})
            else:
                master, pins = ("sg13g2_nor2b_1", {"A": fresh, "B_N": routed}) if inverted else \
                    ("sg13g2_and2_1", {"A": routed, "B": fresh})
            return master, pins, term, inverted, form

        hooks = []
        patches = {}
        for key in changed + added:
            name, pin, net = new_roots[key]
            if key in changed:
                old_name, old_pin, old_net = old_roots[key]
                patch = patch_for(key)
                if patch:
                    master, pins, term, inverted, form = patch
                    map_net(term)
                    cell = f"{PREFIX}patch_{len(patches)}"
                    output = "X" if master in ("sg13g2_or2_1", "sg13g2_and2_1") else "Y"
                    patches[cell] = (master, pins, output, f"{cell}_out", key, term, inverted, form)
                    hooks.append((old_name, old_pin, ("new", f"{cell}_out")))
                    continue
                hooks.append((old_name, old_pin, map_net(net)))
            else:
                map_net(net)
        for key in added:
            master, pins = new.instances[new_roots[key][0]]
            for pin, net in pins.items():
                if pin in ("Q", "GCLK", "Q_N"):
                    map_net(net)
        return copied, order, net_map, hooks, patches, used_matches

    # Prove the plan's matches and patches
    def prove(patches, used_matches):
        checks = []
        for cell, (master, pins, output, output_net, key, term, inverted, form) in patches.items():
            checks.append(("patch", (key, term, inverted), key, master, pins, output))
        for new_net, old_net in sorted(used_matches):
            checks.append(("match", (new_net, old_net), new_net, old_net))
        return proof_failures(old, old_sim, new, new_sim, new_roots, checks, args.prover,
                              args.liberty, args.scratch)

    for attempt in range(1, 7):
        copied, order, net_map, hooks, patches, used_matches = make_plan()
        failed = prove(patches, used_matches)
        print(f"cones: plan {attempt}, {len(patches)} patches and {len(used_matches)} net matches, "
              f"{len(failed)} not proved", flush=True)
        if not failed:
            break
        for kind, item in failed:
            if kind == "patch":
                rejected_patches.add(item)
            else:
                rejected_matches.add(item)
    else:
        sys.exit("cones: the plan still holds unproved matches")

    # New registers, clock gates and their pins
    new_cells = {}
    for key in added:
        name, pin, net = new_roots[key]
        if name == "":
            sys.exit(f"cones: new output port {pin} cannot be added by an ECO")
        new_cells.setdefault(name, new.instances[name])
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "GCLK", "Q_N") and net not in net_map:
                sys.exit(f"cones: output {name}/{pin} was not mapped")
    patches = {cell: value[:4] for cell, value in patches.items()}

    # Place each copied cell at the mean of the known places it connects to
    places = read_def_places(args.old_def)
    cell_places = {}
    net_pins = defaultdict(list)
    cells = dict(copied)
    cells.update(new_cells)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in CLOCK_PINS:
                net_pins[net].append(name)
    hooked_places = defaultdict(list)
    for old_name, old_pin, target in hooks:
        if target[0] == "new" and old_name in places:
            hooked_places[target[1]].append(places[old_name])
            if target[1].startswith(PREFIX + "patch_"):
                master, pins, output, output_net = patches[target[1][:-len("_out")]]
                for side, net in pins.values():
                    if side == "new" and net_map.get(net, ("", ""))[0] == "new":
                        hooked_places[net_map[net][1]].append(places[old_name])

    def known_places(net):
        kind, value = net_map.get(net, (None, None))
        spots = []
        if kind == "old":
            # Trees of equal nets, such as the reset's, and wide nets pull
            # every cell to one spot, so only plain nets count
            if len(value) > 1 or len(old.loads.get(value[0], [])) > 16:
                return spots
            for old_net in value[:1]:
                driver = old.drivers.get(old_net)
                if driver and driver[0] in places:
                    spots.append(places[driver[0]])
                for load, _ in old.loads.get(old_net, [])[:4]:
                    if load in places:
                        spots.append(places[load])
        elif kind == "new":
            spots.extend(hooked_places.get(value, []))
        return spots

    for name in cells:
        cell_places[name] = None
    for iteration in range(40):
        for name, (master, pins) in cells.items():
            spots = []
            for pin, net in pins.items():
                if pin in CLOCK_PINS or pin == "RESET_B" or net not in net_map:
                    continue
                spots.extend(known_places(net))
                for other in net_pins[net]:
                    if other != name and cell_places.get(other):
                        spots.append(cell_places[other])
            if spots:
                cell_places[name] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
    patch_places = {}
    for old_name, old_pin, target in hooks:
        if target[1].startswith(PREFIX + "patch_"):
            patch_places[target[1][:-len("_out")]] = places.get(old_name, (0.0, 0.0))
    unplaced = [name for name in cells if not cell_places[name]]
    if unplaced:
        sys.exit(f"cones: no place found for {len(unplaced)} cells, first {unplaced[0]}")

    # Write the edits
    def reference(net):
        kind, value = net_map[net]
        return tcl_name(value) if kind == "new" else "{" + " ".join(tcl_name(v) for v in value[:8]) + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/cones.py from the routed and the resynthesized netlist; do not edit.\n")
        new_nets = sorted({value for kind, value in net_map.values() if kind == "new"})
        for net in new_nets:
            out.write(f"eco_net {tcl_name(net)}\n")
        for name in order:
            master, pins = copied[name]
            x, y = cell_places[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell {tcl_name(name)} {master} {x:.3f} {y:.3f} {{{connections}}}\n")
        for name, (master, pins, output, output_net) in sorted(patches.items()):
            x, y = patch_places[name]
            connections = [f"{output} {tcl_name(output_net)}"]
            for pin, (side, net) in sorted(pins.items()):
                if side == "new":
                    connections.append(f"{pin} {reference(net)}")
                else:
                    connections.append(f"{pin} {{{tcl_name(net)}}}")
            out.write(f"eco_net {tcl_name(output_net)}\n")
            out.write(f"eco_cell {tcl_name(name)} {master} {x:.3f} {y:.3f} {{{' '.join(connections)}}}\n")
        for name, (master, pins) in sorted(new_cells.items()):
            x, y = cell_places[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                connections.append(f"{pin} {reference(net)}")
            out.write(f"eco_register {tcl_name(name)} {master} {x:.3f} {y:.3f} {{{' '.join(connections)}}}\n")
        for name, (master, pins) in sorted(new_cells.items()):
            clock = pins.get("CLK")
            if clock is None:
                continue
            if clock in new.ports:
                out.write(f"eco_clock {tcl_name(name)} CLK port {tcl_name(clock)}\n")
            else:
                out.write(f"eco_clock {tcl_name(name)} CLK net {tcl_name(PREFIX + clock)}\n")
        for old_name, old_pin, target in hooks:
            kind, value = target
            ref = tcl_name(value) if kind == "new" else "{" + " ".join(tcl_name(v) for v in value[:8]) + "}"
            out.write(f"eco_hook {tcl_name(old_name)} {old_pin} {ref}\n")

    with open(args.report, "w") as out:
        out.write(f"roots {len(new_roots)}\nchanged {len(changed)}\nadded {len(added)}\n")
        out.write(f"copied cells {len(order)}\npatch gates {len(patches)}\nnew registers and clock gates {len(new_cells)}\n")
        out.write(f"new nets {len(new_nets)}\nhooked pins {len(hooks)}\n")
        masters = defaultdict(int)
        for name in order:
            masters[copied[name][0]] += 1
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
        out.write("changed roots:\n")
        for key in changed:
            out.write(f"  {key}\n")
    print(f"cones: {len(order)} cells copied, {len(new_cells)} registers and clock gates added, "
          f"{len(hooks)} pins hooked to new cones, {len(new_nets)} new nets", flush=True)


if __name__ == "__main__":
    main()
