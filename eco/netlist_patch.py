#!/usr/bin/env python3
"""Functional patch of the routed netlist for the retry pacing revision.

No tool computes a functional patch, so this script finds one by simulation. Three flat netlists are read:
the routed base, and two syntheses that keep the retry grant wires, one of the base RTL and one of the revised
RTL. Register, macro and port values are drawn at random from their names, so every netlist sees the same
values, and each net gets a signature of its value over all draws.

The base grant wires mark the nets of the routed netlist that carry a grant. Each is driven again by a copy of
the revised grant logic, and the copy reuses every routed net whose signature it needs. Endpoints that still
differ from the revised synthesis get their cones the same way, and new registers become scan flops on the
clock leaf and scan chain of the nearest register of their clock. Cells that no longer drive anything are
removed. The patch is checked by simulating the patched netlist against the revised synthesis at every
register, macro and output. It is written as OpenROAD Tcl for the layout and as a summary in JSON.
"""

import argparse
import gzip
import hashlib
import itertools
import json
import os
import re
import sys
from collections import defaultdict

WIDTH = 65536
MASK = (1 << WIDTH) - 1
RARE = 32


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell = {"name": match.group(1), "pins": {}, "seq": False, "clock_gate": False}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and depth == cell_depth + 1:
                    pin = {"direction": None, "function": None, "bus": match.group(1) == "bus"}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped) and depth == cell_depth + 1:
                    cell["seq"] = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell["clock_gate"] = True
                    cell["seq"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return eval("lambda v: (" + expression + ") & MASK")


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){}.,;=:]")


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.alias = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif head == "assign":
                left = self.bits(tokens[1:tokens.index("=")])
                right = self.bits(tokens[tokens.index("=") + 1:])
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif head in library:
                self.instance(tokens)
            else:
                raise SystemExit(f"unparsed statement: {statement.strip()[:120]}")

    def declare(self, tokens):
        kind = tokens[0]
        width = None
        rest = tokens[1:]
        if rest and rest[0].startswith("["):
            high, low = (int(x) for x in rest[0][1:-1].split(":"))
            width = (high, low)
            rest = rest[1:]
        for token in rest:
            if token == ",":
                continue
            name = clean(token)
            if width:
                self.ranges[name] = width
            if kind in ("input", "output"):
                self.ports[name] = kind

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ",", "(", ")"):
                index += 1
                continue
            match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
            if match:
                size = int(match.group(1))
                value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
                result.extend("1'b1" if (value >> i) & 1 else "1'b0" for i in range(size - 1, -1, -1))
                index += 1
                continue
            name = clean(token)
            if index + 1 < len(tokens) and tokens[index + 1].startswith("[") and not token.startswith("\\"):
                select = tokens[index + 1][1:-1]
                if ":" in select:
                    high, low = (int(x) for x in select.split(":"))
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{i}]" for i in range(high, low + step, step))
                else:
                    result.append(f"{name}[{int(select)}]")
                index += 2
                continue
            result.extend(self.expand(name))
            index += 1
        return result

    def instance(self, tokens):
        master = tokens[0]
        name = clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = self.bits(tokens[start:end])
                if nets:
                    if len(nets) == 1 and not self.library[master]["pins"].get(pin, {}).get("bus"):
                        pins[pin] = nets[0]
                    else:
                        width = len(nets)
                        for position, net in enumerate(nets):
                            pins[f"{pin}[{width - 1 - position}]"] = net
                index = end + 1
            else:
                index += 1
        self.cells[name] = {"master": master, "pins": pins}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        entry = self.library[cell["master"]]["pins"].get(base)
        if entry is None:
            raise SystemExit(f"pin {pin} of {cell['master']} is not in the libraries")
        return entry["direction"]

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in list(cell["pins"].items()):
                net = self.resolve(net)
                cell["pins"][pin] = net
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            for bit in self.expand(port):
                if kind == "output":
                    self.loads[self.resolve(bit)].append(("", bit))


def register_key(name):
    """a register's name without the mapping suffix, which differs between syntheses ($_DFF_P_, $_SDFF_PP0_)"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# registers held at a level in the upper half of the draws, where the revised grant is held back often enough
# to be seen. purely random draws hit it in about one draw of 6,000.
BIAS = {}
UPPER = MASK ^ ((1 << (WIDTH // 2)) - 1)


# in the third quarter of the draws every bus bit takes the value of its index modulo 16, so that stamps and
# counts meet as equal. random draws almost never make two 16-bit stamps equal, and a net that orders two
# stamps then looks like one that orders them the other way round.
THIRD = ((1 << (3 * WIDTH // 4)) - 1) ^ ((1 << (WIDTH // 2)) - 1)


def draw(key):
    digest = hashlib.sha256(key.encode()).digest()
    return int.from_bytes(hashlib.shake_256(digest).digest(WIDTH // 8), "little") & MASK


# counterexamples of a formal check, one draw each at the bottom of the draws
PATTERNS = []


def mangled(key):
    return ("port_" + re.sub(r"\W", "_", key[5:])) if key.startswith("port:") else "reg_" + re.sub(r"\W", "_", key)


def seed_value(key):
    value = draw(key)
    match = re.match(r"^(?:port:)?.*\[(\d+)\](?:/QN)?$", key)
    if match:
        index = int(match.group(1)) % 16
        shared = draw(f"bit {index}")
        if key.endswith("/QN"):
            shared ^= MASK
        value = (value & ~THIRD) | (shared & THIRD)
    if key in BIAS:
        value = (value & ~UPPER) | (BIAS[key] & UPPER)
    name = mangled(key)
    for position, pattern in enumerate(PATTERNS):
        value = (value & ~(1 << position)) | (pattern.get(name, 0) << position)
    return value


def is_sequential(library, master):
    entry = library[master]
    if entry["seq"]:
        return True
    return not any(pin["function"] for pin in entry["pins"].values() if pin["direction"] == "output") \
        and not master.startswith("TIE")


def simulate(netlist, held, functions, extra=None):
    """signature of every net; held gives port values, extra overrides the driver of some nets"""
    library = netlist.library
    values = {"1'b0": 0, "1'b1": MASK}
    for port, kind in netlist.ports.items():
        if kind == "input":
            for bit in netlist.expand(port):
                values[netlist.resolve(bit)] = held.get(bit, seed_value("port:" + bit))
    order = []
    pending = {}
    waiting = defaultdict(list)
    for name, cell in netlist.cells.items():
        master = cell["master"]
        if is_sequential(library, master):
            for pin, net in cell["pins"].items():
                if netlist.direction(cell, pin) == "output":
                    values[net] = seed_value(f"{register_key(name)}/{pin}")
            continue
        if master.startswith("TIEHI"):
            values[cell["pins"]["H"]] = MASK
            continue
        if master.startswith("TIELO"):
            values[cell["pins"]["L"]] = 0
            continue
        inputs = [net for pin, net in cell["pins"].items() if netlist.direction(cell, pin) == "input"]
        pending[name] = len(inputs)
        for net in inputs:
            waiting[net].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    known = set(values)
    for net in known:
        for name in waiting.get(net, ()):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        cell = netlist.cells[name]
        inputs = {pin: values.get(net, 0) for pin, net in cell["pins"].items()
                  if netlist.direction(cell, pin) == "input"}
        for pin, net in cell["pins"].items():
            if netlist.direction(cell, pin) != "output":
                continue
            values[net] = functions[(cell["master"], pin)](inputs)
            if extra and net in extra:
                values[net] = extra[net](values)
            for load in waiting.get(net, ()):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit(f"{len(stuck)} cells have inputs that nothing drives or that form a loop, e.g. {stuck[:5]}")
    return values


def endpoints(netlist):
    """register, clock gate, macro and output inputs, by name"""
    library = netlist.library
    result = {}
    for name, cell in netlist.cells.items():
        entry = library[cell["master"]]
        if not is_sequential(library, cell["master"]):
            continue
        for pin, net in cell["pins"].items():
            if netlist.direction(cell, pin) != "input" or pin in ("CLK", "SE", "SI", "rclk", "wclk"):
                continue
            if entry["seq"] and not entry["clock_gate"] and pin != "D":
                continue
            result[f"{register_key(name)}/{pin}"] = net
    for port, kind in netlist.ports.items():
        if kind == "output" and not port.startswith("scan_out"):
            for bit in netlist.expand(port):
                result[bit] = netlist.resolve(bit)
    return result


def passes(master):
    return master.startswith(("BUF", "HB", "INV"))


def clock_root(netlist, net):
    """the clock port behind a clock net, through buffers, inverters and clock gates"""
    for _ in range(64):
        if net in netlist.ports:
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return net
        cell = netlist.cells[driver[0]]
        if netlist.library[cell["master"]]["clock_gate"]:
            net = cell["pins"]["CLK"]
        elif passes(cell["master"]):
            net = cell["pins"]["A"]
        else:
            return net
    return net


def scan_chains(netlist):
    """chain number of every scan flop, traced from the scan inputs"""
    chains = {}
    for port in netlist.expand("scan_in"):
        chain = int(port.split("[")[1].rstrip("]"))
        frontier = [netlist.resolve(port)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, ()):
                if not name:
                    continue
                cell = netlist.cells[name]
                master = cell["master"]
                if pin == "SI":
                    chains[name] = chain
                    frontier.append(cell["pins"]["QN"])
                elif master.startswith("DLL") and pin == "D":
                    frontier.append(cell["pins"]["Q"])
                elif passes(master) and pin == "A":
                    frontier.append(cell["pins"]["Y"])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--cut", action="append", required=True, help="kept wire of both syntheses")
    parser.add_argument("--select", action="append", default=[],
                        help="CUT=SELECT:OTHER: the revised cut is the base cut where the revised synthesis' kept "
                             "wire SELECT is 1, and its kept wire OTHER elsewhere")
    parser.add_argument("--reference", required=True, help="the revised RTL's own synthesis")
    parser.add_argument("--patterns", action="append", default=[],
                        help="a counterexample of a formal check, as lines of input and level, to draw as well")
    parser.add_argument("--bias", action="append", default=[],
                        help="REGISTER=0|1: the register's stored level in the upper half of the draws")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 during the comparison")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--check-list", help="writes the endpoints that the formal check compares")
    parser.add_argument("--netlist", help="writes the patched netlist, dead cells swept, for a formal check")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    functions = {}
    for master, entry in library.items():
        for pin, data in entry["pins"].items():
            if data["direction"] == "output" and data["function"] and not entry["seq"]:
                functions[(master, pin)] = compile_function(data["function"])
    for path in args.patterns:
        pattern = {}
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    name, level = line.split()
                    pattern[name] = int(level)
        PATTERNS.append(pattern)
    for item in args.bias:
        register, level = item.rsplit("=", 1)
        # the flops have only an inverted output, so the drawn value is the complement of the stored level
        BIAS[f"{register}/QN"] = 0 if level == "1" else MASK
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[port] = MASK if level == "1" else 0

    routed = Netlist(args.routed, library)
    base = Netlist(args.base, library)
    revised = Netlist(args.revised, library)
    for netlist in (routed, base, revised):
        netlist.build()
    routed_values = simulate(routed, held, functions)
    base_values = simulate(base, held, functions)
    revised_values = simulate(revised, held, functions)

    routed_ends = endpoints(routed)
    base_ends = endpoints(base)
    revised_ends = endpoints(revised)

    # the routed netlist must equal the base synthesis at every endpoint
    base_misses = [key for key, net in base_ends.items()
                   if key in routed_ends and routed_values[routed_ends[key]] != base_values[net]]
    missing = [key for key in base_ends if key not in routed_ends]
    print(f"endpoints: routed {len(routed_ends)}, base synthesis {len(base_ends)}, revised {len(revised_ends)}")
    print(f"routed against base synthesis: {len(base_misses)} differ, {len(missing)} not in the routed netlist")
    if base_misses or missing:
        print("FAIL the routed netlist does not match the base synthesis:", (base_misses + missing)[:10])
        return 1

    input_bits = {routed.resolve(bit) for port, kind in routed.ports.items() if kind == "input"
                  for bit in routed.expand(port)}

    def informative(value):
        ones = bin(value).count("1")
        return RARE <= ones <= WIDTH - RARE

    # only the kept wires whose value the revision changes are cut
    cuts = []
    for wire in args.cut:
        bits = sorted(net for net in base_values if net == wire or re.fullmatch(re.escape(wire) + r"\[\d+\]", net))
        if not bits:
            print(f"note: kept wire {wire} is not in the base synthesis, which merged it, and is not cut")
        for cut in bits:
            if cut not in revised_values:
                print(f"note: kept wire {cut} is not in the revised synthesis, and is not cut")
            elif base_values[cut] != revised_values[cut]:
                cuts.append(cut)
    selects = {}
    for item in args.select:
        cut, pair = item.split("=")
        selects[cut] = tuple(pair.split(":"))
    print(f"kept wires that the revision changes: {' '.join(cuts)}")
    for cut, (select, other) in selects.items():
        if cut not in cuts or select not in revised_values or other not in revised_values:
            print(f"FAIL the select or the other term of {cut} is missing")
            return 1
        chosen = (revised_values[select] & base_values[cut]) | (~revised_values[select] & revised_values[other])
        if revised_values[cut] != chosen & MASK:
            print(f"FAIL the revised {cut} is not the choice of {select} between the base {cut} and {other}")
            return 1

    # grant nets of the routed netlist: the same or the opposite value as a base grant wire
    substitutions = []
    for cut in cuts:
        old = base_values[cut]
        if not informative(old):
            print(f"FAIL kept wire {cut} changes too seldom to be found")
            return 1
        for net, value in routed_values.items():
            if value == old:
                substitutions.append((net, cut, False))
            elif value == old ^ MASK:
                substitutions.append((net, cut, True))
    substituted = {net for net, _, _ in substitutions}

    # a grant net whose driver is a buffer or inverter of another follows that one
    roots = []
    for net, cut, inverted in substitutions:
        driver = routed.driver.get(net)
        if driver is None:
            print(f"FAIL grant net {net} has no driver")
            return 1
        cell = routed.cells[driver[0]]
        inputs = [n for p, n in cell["pins"].items() if routed.direction(cell, p) == "input"]
        if len(inputs) == 1 and inputs[0] in substituted:
            continue
        roots.append((net, cut, inverted))
    print(f"grant nets in the routed netlist: {len(substitutions)}, of which {len(roots)} are patched")

    # nets whose value the patch changes must not be reused. a grant net with a select keeps its driver and
    # value, and only its loads move.
    kept = {net for net, cut, _ in roots if cut in selects}
    tainted = set()
    frontier = [net for net in substituted if net not in kept]
    for net in kept:
        for name, pin in routed.loads.get(net, ()):
            if name and not is_sequential(library, routed.cells[name]["master"]):
                cell = routed.cells[name]
                frontier.extend(n for p, n in cell["pins"].items() if routed.direction(cell, p) == "output")
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in routed.loads.get(net, ()):
            if not name:
                continue
            cell = routed.cells[name]
            if is_sequential(library, cell["master"]):
                continue
            for out_pin, out_net in cell["pins"].items():
                if routed.direction(cell, out_pin) == "output":
                    frontier.append(out_net)

    # nets of the routed netlist by value, outside the grants' fanout. a value with few ones or zeros says too
    # little to reuse a net.
    index = {}
    for net, value in routed_values.items():
        if net.startswith("1'b") or net in tainted:
            continue
        if value not in index or index[value] in input_bits:
            index[value] = net

    patch = {"cells": {}, "nets": [], "connect": [], "disconnect": [], "move": [], "interpose": []}
    created = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        patch["nets"].append(name)
        return name

    def new_cell(master, pins, name=None):
        counter["cell"] += 1
        name = name or f"eco_cell_{counter['cell']}"
        patch["cells"][name] = {"master": master, "pins": pins}
        return name

    def gate(master, inputs):
        out = new_net()
        pins = dict(inputs)
        pins["Y"] = out
        new_cell(master, pins)
        return out

    inverters = {}

    def inverter_of(net):
        if net not in inverters:
            inverters[net] = gate("INVx2_ASAP7_75t_R", {"A": net})
        return inverters[net]

    port_buffers = {}

    def usable(value):
        net = index.get(value)
        if net is None or net in tainted or not informative(value):
            return None
        # an input that the base left unread gets a buffer of its own, as every input has
        if net in input_bits:
            if net not in port_buffers:
                port_buffers[net] = gate("BUFx2_ASAP7_75t_R", {"A": net})
            return port_buffers[net]
        return net

    def resolve(net):
        """a routed-netlist net that carries the revised netlist's net"""
        if net in ("1'b0", "1'b1"):
            return net
        if net in created:
            return created[net]
        value = revised_values[net]
        found = None if net in dependent else usable(value)
        if found:
            created[net] = found
            return found
        driver = revised.driver.get(net)
        if driver is None:
            raise SystemExit(f"revised net {net} has no driver and no match")
        name, pin = driver
        cell = revised.cells[name]
        if is_sequential(library, cell["master"]):
            raise SystemExit(f"revised register output {name}/{pin} has no match in the routed netlist")
        opposite = None if net in dependent else usable(value ^ MASK)
        if opposite:
            created[net] = inverter_of(opposite)
            return created[net]
        pins = {}
        out = new_net()
        created[net] = out
        for cell_pin, cell_net in cell["pins"].items():
            if revised.direction(cell, cell_pin) == "input":
                pins[cell_pin] = resolve(cell_net)
            elif cell_pin == pin:
                pins[cell_pin] = out
        new_cell(cell["master"], pins)
        return out

    routed_names = {register_key(name): name for name in routed.cells}

    # a revised net that a grant or a new register reaches has a new function, which may differ from a net of
    # the routed netlist only in held-back cycles that no draw hits. such a net is never taken by its value,
    # and its gate is copied instead.
    new_outputs = [cell["pins"]["QN"] for name, cell in revised.cells.items()
                   if library[cell["master"]]["seq"] and not library[cell["master"]]["clock_gate"]
                   and register_key(name) not in routed_names]
    dependent = set()
    frontier = list(cuts) + new_outputs
    while frontier:
        net = frontier.pop()
        if net in dependent:
            continue
        dependent.add(net)
        for name, pin in revised.loads.get(net, ()):
            if name and not is_sequential(library, revised.cells[name]["master"]):
                cell = revised.cells[name]
                frontier.extend(n for p, n in cell["pins"].items() if revised.direction(cell, p) == "output")
    print(f"revised nets that a grant or a new register reaches: {len(dependent)}")

    # new registers, with their outputs as new nets
    new_registers = [name for name, cell in revised.cells.items()
                     if library[cell["master"]]["seq"] and not library[cell["master"]]["clock_gate"]
                     and register_key(name) not in routed_names]
    for name in new_registers:
        cell = revised.cells[name]
        created[cell["pins"]["QN"]] = new_net()
        patch["cells"][name] = {"master": cell["master"], "pins": {"QN": created[cell["pins"]["QN"]]},
                                "register": True}

    # grants. with a select, each grant net gets a choice between its own driver and the other term (their
    # inverses on an inverted net), and keeps its loads. without one, the grant net is driven by a copy of
    # the revised grant's logic.
    select_nets = {cut: (resolve(select), resolve(other)) for cut, (select, other) in selects.items()}
    for net, cut, inverted in roots:
        if cut in select_nets:
            select, other = select_nets[cut]
            if inverted:
                other = inverter_of(other)
            ahead = new_net()
            out = new_net()
            new_cell("AO22x1_ASAP7_75t_R", {"A1": select, "A2": ahead, "B1": inverter_of(select), "B2": other,
                                             "Y": out})
            patch["interpose"].append([net, ahead, out])
            if not inverted and cut not in created:
                created[cut] = net
        else:
            source = resolve(cut)
            if inverted:
                source = inverter_of(source)
            driver = routed.driver[net]
            patch["disconnect"].append([driver[0], driver[1], net])
            patch["connect"].append(["buffer", source, net])

    extra = {}
    for net, cut, inverted in roots:
        value = revised_values[cut] ^ (MASK if inverted else 0)
        extra[net] = lambda values, value=value: value
    values = simulate(routed, held, functions, extra)
    misses = [key for key, net in revised_ends.items()
              if key in routed_ends and values[routed_ends[key]] != revised_values[net]]

    # cut points. with every grant net of both netlists set to the same free value, an endpoint that still
    # differs reads the grant through terms of its own logic rather than a grant net. a held-back grant is too
    # rare in the draws to show all of them.
    free = {cut: draw(f"free {cut}") for cut in cuts}
    routed_free = {net: (lambda values, value=free[cut] ^ (MASK if inverted else 0): value)
                   for net, cut, inverted in roots}
    revised_free = {cut: (lambda values, value=free[cut]: value) for cut in cuts}
    routed_cut = simulate(routed, held, functions, routed_free)
    revised_cut = simulate(revised, held, functions, revised_free)
    bypass = [key for key, net in revised_ends.items()
              if key in routed_ends and routed_cut[routed_ends[key]] != revised_cut[net]]
    misses = sorted(set(misses) | set(bypass), key=list(revised_ends).index)
    grant_cells = len(patch["cells"])
    print(f"cells for the grants: {grant_cells}; endpoints that read the grants' terms: {len(bypass)}; "
          f"endpoints to patch after the grants: {len(misses)}")

    # the endpoints' cones end at registers, so from here on they may reuse any net by its value after the
    # grants are patched, the grants' fanout included
    index.clear()
    tainted.clear()
    for net, value in values.items():
        if not net.startswith("1'b"):
            if value not in index or index[value] in input_bits:
                index[value] = net

    # the cycles where a revised grant differs from the base's
    held_back = {cut: (base_values[cut] ^ revised_values[cut],) for cut in cuts}

    def repair(old_net, old, new):
        """a net equal to new, made from the endpoint's own net and one found net, or None"""
        found = usable(old ^ new)
        if found:
            return gate("XOR2x1_ASAP7_75t_R", {"A": old_net, "B": found})
        return None

    # near matches. a revised net that differs from a net of the patched netlist only in held-back cycles is
    # that net's revised form, so the net's readers move to a copy of the revised net's gate, which mends every
    # reader at once. only gates whose inputs are all found are copied, so each round costs one gate a net.
    delta = 0
    for cut in held_back:
        delta |= held_back[cut][0]
    outside = ~delta & MASK
    for round_number in range(1, 9):
        cells, rename = patched_cells(routed, library, patch)
        current = netlist_of(routed, library, cells, rename)
        current_values = simulate(current, held, functions)
        current_ends = endpoints(current)
        residual = [key for key, net in revised_ends.items()
                    if key in current_ends and current_values[current_ends[key]] != revised_values[net]]
        exact = {}
        near = {}
        for net, value in current_values.items():
            if not net.startswith("1'b"):
                exact.setdefault(value, net)
                near.setdefault(value & outside, []).append(net)
        chosen = {}
        seen = set()
        frontier = [revised_ends[key] for key in residual]
        while frontier:
            net = frontier.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            value = revised_values[net]
            if value in exact or (value ^ MASK) in exact:
                continue
            driver = revised.driver.get(net)
            if driver is None or is_sequential(library, revised.cells[driver[0]]["master"]):
                continue
            cell = revised.cells[driver[0]]
            inputs = {pin: n for pin, n in cell["pins"].items() if revised.direction(cell, pin) == "input"}
            found = {pin: (n if n.startswith("1'b") else exact.get(revised_values[n])) for pin, n in inputs.items()}
            matches = [m for m in near.get(value & outside, []) if m in current.driver]
            if all(found.values()) and matches:
                chosen.setdefault(matches[0], (net, driver, found))
            else:
                frontier.extend(inputs.values())
        print(f"near-match round {round_number}: {len(residual)} endpoints differ, {len(chosen)} nets to mend")
        if not chosen:
            break
        for old_net, (net, driver, found) in chosen.items():
            # a gate that reads the net's own fanout would close a loop
            fanout = set()
            stack = [old_net]
            while stack:
                item = stack.pop()
                if item in fanout:
                    continue
                fanout.add(item)
                for name, pin in current.loads.get(item, ()):
                    if name and not is_sequential(library, current.cells[name]["master"]):
                        other = current.cells[name]
                        stack.extend(n for p, n in other["pins"].items() if current.direction(other, p) == "output")
            if any(n in fanout for n in found.values()):
                continue
            cell = revised.cells[driver[0]]
            pins = dict(found)
            out = new_net()
            pins[driver[1]] = out
            new_cell(cell["master"], pins)
            created[net] = out
            patch["move"].append([old_net, out])

    cells, rename = patched_cells(routed, library, patch)
    current = netlist_of(routed, library, cells, rename)
    values = simulate(current, held, functions)
    current_ends = endpoints(current)
    misses = [key for key, net in revised_ends.items()
              if key in current_ends and (values[current_ends[key]] != revised_values[net] or key in bypass)]
    index.clear()
    for net, value in values.items():
        if not net.startswith("1'b"):
            if value not in index or index[value] in input_bits:
                index[value] = net
    print(f"cells after the near matches: {len(patch['cells'])}; endpoints that still differ: {len(misses)}")

    # remaining endpoints: a held-back repair where one fits, else their revised cones
    for key in misses:
        name, pin = key.split("/") if "/" in key else ("", key)
        name = routed_names.get(name, name)
        before = len(patch["cells"])
        old_net = current_ends[key]
        net = repair(old_net, values[old_net], revised_values[revised_ends[key]])
        how = "repaired"
        if net is None:
            net = resolve(revised_ends[key])
            how = "revised cone"
        differ = values[current_ends[key]] ^ revised_values[revised_ends[key]]
        inside = {cut: bin(differ & held_back[cut][0]).count("1") for cut in held_back}
        print(f"  {key}: {how}, {len(patch['cells']) - before} cells, differs in {bin(differ).count('1')}, "
              f"inside held-back {inside}")
        patch["disconnect"].append([name, pin, old_net])
        patch["connect"].append([name, pin, net])

    # new registers
    for name in new_registers:
        cell = revised.cells[name]
        before = len(patch["cells"])
        data = resolve(cell["pins"]["D"])
        print(f"  new register {name}: {len(patch['cells']) - before} cells")
        patch["cells"][name]["pins"]["D"] = data

    # each new register goes into the chain of a register of its unit and clock, ahead of that register. a
    # chain takes one new register at most, so the chains of a clock stay within one flop of each other.
    chains = scan_chains(routed)
    clocks = {name: clock_root(routed, cell["pins"]["CLK"]) for name, cell in routed.cells.items()
              if "CLK" in cell["pins"] and name in chains}
    used_chains = set()
    for name in new_registers:
        cell = revised.cells[name]
        root = clock_root(revised, cell["pins"]["CLK"])
        unit = name.split(".")[0]
        candidates = [other for other in clocks if clocks[other] == root and other.split(".")[0] == unit]
        if not candidates:
            print(f"FAIL no register of unit {unit} on {root} to share a clock leaf and chain with {name}")
            return 1
        candidates.sort(key=lambda other: (-len(os.path.commonprefix([other, name])), other))
        free = [other for other in candidates if chains[other] not in used_chains]
        sibling = (free or candidates)[0]
        used_chains.add(chains[sibling])
        patch["cells"][name]["sibling"] = sibling
        print(f"  new register {name}: ahead of {sibling} in chain {chains[sibling]}, clock {root}")

    # resolve() may have added cells after the grants, so the check is made on the final patch
    reference = Netlist(args.reference, library)
    reference.build()
    reference_values = simulate(reference, held, functions)
    reference_ends = endpoints(reference)
    summary = check_patch(routed, revised, library, functions, held, patch, routed_ends, revised_ends,
                          revised_values, roots, (reference_values, reference_ends))
    summary["grant_nets"] = len(substitutions)
    summary["grants_driven_again"] = len(roots)
    summary["endpoints_changed"] = len(misses) + len(roots)
    write_tcl(args.tcl, patch, summary)
    if args.check_list:
        # every endpoint that a grant or a new register reaches, and every patched one, for the formal check
        checked = sorted({key for key, net in revised_ends.items() if net in dependent} |
                         {key for key in misses if key in revised_ends})
        with open(args.check_list, "w") as handle:
            handle.write("\n".join(checked) + "\n")
    with open(args.summary.replace(".json", "_matches.json"), "w") as handle:
        json.dump(created, handle)
    if args.netlist:
        write_netlist(args.netlist, routed, library, patch)
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(json.dumps({k: v for k, v in summary.items() if not isinstance(v, list)}, indent=1))
    return 0 if summary["differ"] == 0 else 1


def patched_cells(routed, library, patch):
    """the routed netlist's cells with the patch applied, dead cells kept, and the renamed nets"""
    cells = {name: {"master": c["master"], "pins": dict(c["pins"])} for name, c in routed.cells.items()}
    for name, cell in patch["cells"].items():
        pins = dict(cell["pins"])
        if cell.get("register"):
            pins["CLK"] = "eco_clock_stub"
        cells[name] = {"master": cell["master"], "pins": pins}

    # an interposed gate takes its net's driver on its input, and drives the net itself
    for net, ahead, source in patch["interpose"]:
        for name, cell in cells.items():
            for pin, pin_net in list(cell["pins"].items()):
                direction = library[cell["master"]]["pins"][pin.split("[")[0]]["direction"]
                if pin_net == net and direction == "output" and name in routed.cells:
                    cell["pins"][pin] = ahead
                elif pin_net == source and direction == "output":
                    cell["pins"][pin] = net

    # a moved net's readers take the gate's output, except the gate itself
    for net, source in patch["move"]:
        for name, cell in cells.items():
            if source in cell["pins"].values():
                continue
            for pin, pin_net in cell["pins"].items():
                if pin_net == net and library[cell["master"]]["pins"][pin.split("[")[0]]["direction"] != "output":
                    cell["pins"][pin] = source
    for name, pin, net in patch["disconnect"]:
        if name in cells:
            del cells[name]["pins"][pin]
    buffers = []
    for name, pin, net in patch["connect"]:
        if name == "buffer":
            buffers.append((pin, net))
        elif name:
            cells[name]["pins"][pin] = net

    # a grant net driven again takes the copy's output net in place of its own
    rename = {net: source for source, net in buffers}
    for cell in cells.values():
        for pin, net in cell["pins"].items():
            if net in rename:
                cell["pins"][pin] = rename[net]
    return cells, rename


def netlist_of(routed, library, cells, rename):
    copy = Netlist.__new__(Netlist)
    copy.library = library
    copy.ranges = routed.ranges
    copy.ports = routed.ports
    copy.alias = {}
    copy.cells = cells
    for net, source in rename.items():
        for port_bit in (b for p, k in routed.ports.items() if k == "output" for b in routed.expand(p)):
            if routed.resolve(port_bit) == net:
                copy.alias[port_bit] = source
    copy.build()
    return copy


def check_patch(routed, revised, library, functions, held, patch, routed_ends, revised_ends, revised_values, roots,
                reference):
    """applies the patch to a copy of the routed netlist, sweeps dead cells and compares every endpoint"""
    cells, rename = patched_cells(routed, library, patch)

    # dead cells
    removed = []
    while True:
        read = defaultdict(int)
        for cell in cells.values():
            for pin, net in cell["pins"].items():
                if library[cell["master"]]["pins"][pin.split("[")[0]]["direction"] != "output":
                    read[net] += 1
        for port, kind in routed.ports.items():
            if kind == "output":
                for bit in routed.expand(port):
                    read[routed.resolve(bit)] += 1
        dead = []
        for name, cell in cells.items():
            master = cell["master"]
            if is_sequential(library, master) or master.startswith(("TAP", "FILL", "DECAP")):
                continue
            outs = [net for pin, net in cell["pins"].items()
                    if library[master]["pins"][pin.split("[")[0]]["direction"] == "output"]
            if outs and all(read[net] == 0 for net in outs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del cells[name]
            if name in routed.cells:
                removed.append(name)

    copy = netlist_of(routed, library, cells, rename)
    values = simulate(copy, held, functions)
    ends = endpoints(copy)
    differ = []
    for key, net in revised_ends.items():
        if key not in ends:
            differ.append(key + " (missing)")
        elif values[ends[key]] != revised_values[net]:
            differ.append(key)
    # the guide is only a guide: the patched netlist must also equal the revised RTL's own synthesis
    reference_values, reference_ends = reference
    for key, net in reference_ends.items():
        if key not in ends:
            differ.append(key + " (missing, reference)")
        elif values[ends[key]] != reference_values[net]:
            differ.append(key + " (reference)")
    added = [name for name in patch["cells"]]
    masters = defaultdict(int)
    for name in added:
        masters[patch["cells"][name]["master"]] += 1
    patch["remove"] = sorted(removed)
    return {"cells_added": len(added), "cells_removed": len(removed), "registers_added": sum(
        1 for c in patch["cells"].values() if c.get("register")), "added_by_master": dict(sorted(masters.items())),
        "removed_cells": sorted(removed), "registers": sorted(
            name for name, c in patch["cells"].items() if c.get("register")), "differ": len(differ), "differ_examples": differ[:20],
        "endpoints_compared": len(revised_ends), "reference_endpoints_compared": len(reference_ends)}


def write_netlist(path, routed, library, patch):
    cells, rename = patched_cells(routed, library, patch)
    for name in patch.get("remove", []):
        cells.pop(name, None)

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "

    def reference(net):
        if net.startswith("1'b"):
            return net
        match = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if match and match.group(1) in routed.ranges:
            return f"{escaped(match.group(1))}[{match.group(2)}]"
        return escaped(net)

    lines = [f"module kratie_ni({', '.join(routed.ports)});"]
    declared = set()
    for port, kind in routed.ports.items():
        width = routed.ranges.get(port)
        lines.append(f"  {kind} {'[%d:%d] ' % width if width else ''}{escaped(port)};")
        declared.add(port)
    nets = set()
    for cell in cells.values():
        nets.update(cell["pins"].values())
    for net in sorted(nets):
        if net.startswith("1'b") or net in declared:
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if match and match.group(1) in routed.ranges:
            continue
        lines.append(f"  wire {escaped(net)};")
    for target, source in routed.alias.items():
        lines.append(f"  assign {reference(target)} = {reference(source)};")
    for name, cell in cells.items():
        pins = ", ".join(f".{pin}({reference(net)})" for pin, net in cell["pins"].items() if "[" not in pin)
        buses = defaultdict(dict)
        for pin, net in cell["pins"].items():
            if "[" in pin:
                base, index = pin[:-1].split("[")
                buses[base][int(index)] = net
        for base, bits in buses.items():
            joined = ", ".join(reference(bits[i]) for i in sorted(bits, reverse=True))
            pins += (", " if pins else "") + f".{base}({{{joined}}})"
        lines.append(f"  {cell['master']} {escaped(name)}({pins});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_tcl(path, patch, summary):
    lines = []
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db [ord::get_db]")
    for net in patch["nets"]:
        lines.append(f"eco_make_net {net}")
    for name, cell in patch["cells"].items():
        if cell.get("register"):
            lines.append(f"eco_make_register {{{name}}} {cell['master']} {{{cell['pins']['D']}}} "
                         f"{{{cell['pins']['QN']}}} {{{cell['sibling']}}}")
        else:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in cell["pins"].items())
            lines.append(f"eco_make_cell {{{name}}} {cell['master']} {{{pins}}}")
    for net, ahead, source in patch["interpose"]:
        lines.append(f"eco_interpose {{{net}}} {{{ahead}}} {{{source}}}")
    for net, source in patch["move"]:
        lines.append(f"eco_move_loads {{{net}}} {{{source}}}")
    for name, pin, net in patch["disconnect"]:
        lines.append(f"eco_disconnect {{{name}}} {{{pin}}} {{{net}}}")
    for name, pin, net in patch["connect"]:
        if name == "buffer":
            lines.append(f"eco_take_driver {{{pin}}} {{{net}}}")
        else:
            lines.append(f"eco_connect {{{name}}} {{{pin}}} {{{net}}}")
    for name in patch.get("remove", []):
        lines.append(f"eco_remove_cell {{{name}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
