#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict, deque

LISTED = 20


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# liberty

def open_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.width = {}
        self.flag = defaultdict(set)
        self.groups = {}
        self.memory = False
        self.gating = None
        self.kind = None

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def classify(self):
        ff = self.groups.get("ff")
        latch = self.groups.get("latch")
        self.asynchronous = set()
        self.clocks = set()
        self.data = set()
        if ff or latch:
            group = ff or latch
            self.kind = "ff" if ff else "latch"
            self.asynchronous = names_in(group.get("clear")) | names_in(group.get("preset"))
            self.clocks = names_in(group.get("clocked_on" if ff else "enable"))
            self.data = names_in(group.get("next_state" if ff else "data_in"))
            if self.data - {"D"} and self.data != {"D", "SE", "SI"}:
                fail(f"cell {self.name} samples {sorted(self.data)}, not D or the scan pins D, SE and SI")
        elif self.gating:
            self.kind = "icg"
            self.clocks = self.flag["clock_gate_clock_pin"]
            self.data = self.flag["clock_gate_enable_pin"] | self.flag["clock_gate_test_pin"]
            if len(self.clocks) != 1 or set(self.inputs()) != self.clocks | self.data:
                fail(f"clock gate {self.name} has pins the check does not know")
        elif self.memory:
            self.kind = "macro"
            self.clocks = self.flag["clock"]
        elif "statetable" in self.groups:
            fail(f"cell {self.name} has a state table outside a clock gate")
        elif not self.direction:
            self.kind = "physical"
        elif all(pin in self.function for pin in self.outputs()):
            self.kind = "comb"
            self.depends = {pin: [out for out in self.outputs() if pin in names_in(self.function[out])]
                            for pin in self.inputs()}
        else:
            fail(f"cell {self.name} has outputs without a function and is no memory")
        for pin, way in self.direction.items():
            if way not in ("input", "output"):
                fail(f"cell {self.name} pin {pin} has direction {way}")


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\n|[{}();:,]|[^\s{}();:,"\\]+|\s+', re.S)


def parse_cell(name, text, types):
    words = []
    covered = 0
    for found in LIBERTY_TOKEN.finditer(text):
        if found.start() != covered:
            break
        covered = found.end()
        word = found.group()
        if not word.isspace() and not word.startswith(("\\", "/*")):
            words.append(word)
    if covered != len(text):
        fail(f"Liberty of {name} has text the check does not read: {text[covered:covered + 40]!r}")
    cell = Cell(name)
    stack = []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            stack.pop()
            at += 1
            if not stack:
                break
            continue
        following = words[at + 1] if at + 1 < len(words) else ""
        if following == ":":
            value = words[at + 2].strip('"')
            end = at + 3 if at + 3 < len(words) and words[at + 3] == ";" else at + 2
            group, argument = stack[-1] if stack else ("", "")
            if group in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                if word == "direction" and value != "internal":
                    cell.direction[argument] = value
                elif word == "function":
                    cell.function[argument] = value
                elif word == "bus_type":
                    if value not in types:
                        fail(f"cell {name} bus {argument} has type {value}, not defined in its library")
                    cell.width[argument] = types[value]
                elif value == "true":
                    cell.flag[word].add(argument)
            elif group in ("ff", "latch"):
                cell.groups[group][word] = value
            elif group == "cell" and word == "clock_gating_integrated_cell":
                cell.gating = value
            at = end + 1
        elif following == "(":
            end = words.index(")", at)
            argument = "".join(part.strip('"') for part in words[at + 2:end])
            at = end + 1
            if at < len(words) and words[at] == "{":
                stack.append((word, argument))
                if word in ("ff", "latch", "statetable"):
                    cell.groups[word] = {}
                elif word == "memory":
                    cell.memory = True
                at += 1
            elif at < len(words) and words[at] == ";":
                at += 1
        else:
            fail(f"Liberty of {name}: unexpected {word!r} {following!r}")
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open_text(path)
        types = {}
        for found in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", found.group(2))
            if width:
                types[found.group(1)] = int(width.group(1))
        starts = [(found.start(), found.group(1))
                  for found in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = parse_cell(name, text[start:end], types)
                cells[name].classify()
    return cells


# verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            fail(f"unparsed text on line {line}: {text[position:position + 60].splitlines()[0]!r}")
        kind = found.lastgroup
        value = found.group()
        if kind != "space":
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n") if kind == "space" else 0
        position = found.end()


def constant_bits(literal, line):
    if "'" not in literal:
        fail(f"unsized number {literal} on line {line}")
    width, rest = literal.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_each = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_each is None:
        if base == "d" and digits.isdigit():
            digits, bits_each = format(int(digits), "b"), 1
        else:
            fail(f"number {literal} on line {line}")
    text = ""
    for digit in digits:
        text += digit * bits_each if digit in "xz" else format(int(digit, 16), f"0{bits_each}b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in text]


class Netlist:
    def __init__(self, path):
        self.at = 0
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.modules = []
        try:
            with open(path) as handle:
                self.stream = list(tokens(handle.read()))
            self.parse()
        except CheckError as error:
            fail(f"unparsed netlist {path}: {error}")

    def peek(self):
        if self.at >= len(self.stream):
            fail("netlist ends inside a module")
        return self.stream[self.at]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            fail(f"expected {expected!r} on line {line}, found {value!r}")
        self.at += 1
        return kind, value, line

    def take_name(self):
        kind, value, line = self.take()
        if kind != "name":
            fail(f"expected a name on line {line}, found {value!r}")
        return value

    def take_number(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            fail(f"expected an index on line {line}, found {value!r}")
        return int(value)

    def bits_of(self, name, line):
        if name not in self.vectors:
            fail(f"undeclared net {name} on line {line}")
        span = self.vectors[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value, line = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                kind, value, line = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    fail(f"expected , or }} on line {line}, found {value!r}")
        if kind == "number":
            return constant_bits(value, line)
        if kind != "name":
            fail(f"unexpected {value!r} on line {line}")
        if self.peek()[1] != "[":
            return self.bits_of(value, line)
        self.take("[")
        high = self.take_number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
        self.take("]")
        whole = self.bits_of(value, line)
        if self.vectors[value] is None:
            fail(f"index into scalar {value} on line {line}")
        step = -1 if high >= low else 1
        picked = [f"{value}[{index}]" for index in range(high, low + step, step)]
        if any(bit not in whole for bit in picked):
            fail(f"index out of range of {value} on line {line}")
        return picked

    def declaration(self, keyword):
        span = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take_name()
            self.vectors[name] = span
            if keyword != "wire":
                self.ports[name] = keyword
            kind, value, line = self.take()
            if value == ";":
                return
            if value != ",":
                fail(f"expected , or ; on line {line}, found {value!r}")

    def instance(self, cell, line):
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            kind, value, pin_line = self.take()
            if value != ".":
                fail(f"connection by position in {name} on line {pin_line}")
            pin = self.take_name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((name, cell, pins, line))

    def parse(self):
        while self.at < len(self.stream):
            kind, value, line = self.take()
            if value != "module":
                fail(f"expected module on line {line}, found {value!r}")
            self.modules.append(self.take_name())
            if len(self.modules) > 1:
                fail(f"second module {self.modules[-1]} on line {line}: only flat netlists are read")
            self.take("(")
            while self.take()[1] != ")":
                pass
            self.take(";")
            while True:
                kind, value, line = self.take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "wire"):
                    self.declaration(value)
                elif value == "assign":
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right):
                        fail(f"assignment of {len(right)} bits to {len(left)} on line {line}")
                    self.aliases += list(zip(left, right))
                elif kind == "name" and self.peek()[1] != "#":
                    self.instance(value, line)
                else:
                    fail(f"unparsed statement {value!r} on line {line}")
        if not self.modules:
            fail("no module in the netlist")


# graph

class Design:
    def __init__(self, netlist, cells, physical):
        self.cells = cells
        self.physical = 0
        canonical = {}

        def root(bit):
            while canonical.get(bit, bit) != bit:
                bit = canonical[bit]
            return bit

        for left, right in netlist.aliases:
            a, b = root(left), root(right)
            if a != b:
                if a.startswith("1'b"):
                    a, b = b, a
                canonical[a] = b
        self.net = root

        self.driver = {}
        self.sinks = defaultdict(list)
        self.instances = {}
        self.ports = netlist.ports
        self.vectors = netlist.vectors
        self.outputs = set()
        for name, direction in netlist.ports.items():
            for bit in netlist.bits_of(name, 0):
                if direction == "input":
                    self.driver[root(bit)] = ("port", bit)
                else:
                    self.outputs.add(root(bit))

        for name, cell_name, pins, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None or cell.kind == "physical":
                if not pins and any(fnmatch.fnmatchcase(cell_name, pattern) for pattern in physical):
                    self.physical += 1
                    continue
                known = "a physical cell with pins" if cell else "in no Liberty file given"
                fail(f"cell {cell_name} ({name}, line {line}) is {known}")
            joined = {}
            for pin, bits in pins.items():
                if pin not in cell.direction:
                    fail(f"{name} ({cell_name}, line {line}) has no pin {pin} in its Liberty")
                if len(bits) != cell.width.get(pin, 1) and bits:
                    fail(f"{name}.{pin} on line {line} has {len(bits)} bits, its Liberty {cell.width.get(pin, 1)}")
                joined[pin] = [root(bit) for bit in bits]
                for bit in joined[pin]:
                    if cell.direction[pin] == "output":
                        if bit in self.driver:
                            fail(f"net {bit} has two drivers, {self.where(self.driver[bit])} and {name}/{pin}")
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
            self.instances[name] = (cell, joined)

    def where(self, place):
        return place[1] if place[0] == "port" else f"{place[0]}/{place[1]}"

    def cell_of(self, name):
        return self.instances[name][0]

    def pin_nets(self, name, pin):
        return self.instances[name][1].get(pin, [])

    def forward(self, sources):
        parent = {net: None for net in sources}
        queue = deque(sources)
        reached = []
        while queue:
            net = queue.popleft()
            for name, pin in self.sinks.get(net, ()):
                cell = self.cell_of(name)
                if cell.kind != "comb":
                    reached.append((name, pin, net))
                    continue
                for out in cell.depends[pin]:
                    for following in self.pin_nets(name, out):
                        if following not in parent:
                            parent[following] = (name, pin, net)
                            queue.append(following)
        return reached, parent

    def through_buffers(self, net):
        while True:
            place = self.driver.get(net)
            if place is None or place[0] == "port":
                return net
            cell = self.cell_of(place[0])
            if cell.kind != "comb" or len(cell.inputs()) != 1:
                return net
            net = self.pin_nets(place[0], cell.inputs()[0])[0]

    def clock_root(self, net):
        for _ in range(1000):
            place = self.driver.get(net)
            if place is None:
                return f"undriven {net}"
            if place[0] == "port":
                return place[1]
            cell = self.cell_of(place[0])
            if cell.kind == "comb" and len(cell.inputs()) == 1:
                net = self.pin_nets(place[0], cell.inputs()[0])[0]
            elif cell.kind == "icg":
                net = self.pin_nets(place[0], next(iter(cell.clocks)))[0]
            else:
                return self.where(place)
        fail(f"clock of {net} does not end in 1000 cells")

    def clock_of(self, name):
        cell = self.cell_of(name)
        roots = {self.clock_root(net) for pin in cell.clocks for net in self.pin_nets(name, pin)}
        return ",".join(sorted(roots))

    def buffered_sinks(self, net):
        found = []
        queue = [net]
        while queue:
            current = queue.pop()
            for name, pin in self.sinks.get(current, ()):
                cell = self.cell_of(name)
                if cell.kind == "comb" and len(cell.inputs()) == 1:
                    for out in cell.outputs():
                        queue += self.pin_nets(name, out)
                else:
                    found.append((name, pin))
        return found

    def path(self, parent, net):
        steps = []
        while parent.get(net) is not None:
            name, pin, net = parent[net]
            steps.append(f"{name}/{pin}")
        source = self.driver.get(net)
        steps.append(self.where(source) if source else net)
        return " <- ".join(steps)


def register_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"_reg(?=\[|$)", "", name))


# reset analysis

def asserted_flops(design, port):
    if design.ports.get(port) != "input" or design.vectors[port] is not None:
        fail(f"no one-bit input port {port}")
    sources = {design.net(port)}
    flops = {}
    while True:
        reached, parent = design.forward(sources)
        added = False
        for name, pin, net in reached:
            cell = design.cell_of(name)
            if cell.kind in ("ff", "latch") and pin in cell.asynchronous and name not in flops:
                flops[name] = design.path(parent, net)
                for out in cell.outputs():
                    sources.update(design.pin_nets(name, out))
                added = True
        if not added:
            return flops, sources


# the first flop of the re-timing pair may take the asserted reset: it samples it through buffers alone, on the
# synchronizer's clock, and drives only data inputs of plain flops of that clock (and scan inputs)
def first_stage(design, name, pin, sources, flops):
    cell = design.cell_of(name)
    if cell.kind != "ff" or cell.asynchronous or pin != "D":
        return None
    sampled = design.through_buffers(design.pin_nets(name, "D")[0])
    place = design.driver.get(sampled)
    if sampled not in sources or place is None or place[0] not in flops:
        return None
    clock = design.clock_of(place[0])
    if design.clock_of(name) != clock:
        return None
    second = []
    for out in cell.outputs():
        for net in design.pin_nets(name, out):
            for sink, sink_pin in design.buffered_sinks(net):
                sink_cell = design.cell_of(sink)
                if sink_cell.kind == "ff" and sink_pin == "SI":
                    continue
                if (sink_cell.kind != "ff" or sink_pin != "D" or sink_cell.asynchronous
                        or design.clock_of(sink) != clock):
                    return None
                second.append(sink)
    return second or None


def analyse(design, port):
    flops, sources = asserted_flops(design, port)
    reached, parent = design.forward(sources)
    result = {
        "flops": flops,
        "data": {},
        "scan enable": {},
        "clock": {},
        "clock-gate enable": {},
        "latch": {},
        "macro input": {},
        "scan input": {},
        "asynchronous": {},
        "retime": {},
        "outputs": sorted(net for net in design.outputs if net in parent),
    }
    for name, pin, net in reached:
        cell = design.cell_of(name)
        key = f"{name}/{pin}"
        trail = design.path(parent, net)
        if name in flops and (pin in cell.data or pin in cell.asynchronous):
            continue
        if cell.kind in ("ff", "latch") and pin in cell.asynchronous:
            result["asynchronous"][key] = trail
        elif pin in cell.clocks:
            result["clock"][key] = trail
        elif cell.kind == "macro":
            result["macro input"][key] = trail
        elif cell.kind == "icg":
            result["clock-gate enable"][key] = trail
        elif cell.kind == "latch":
            result["latch"][key] = trail
        elif pin == "SI":
            # scan_en is 0 in function, so a scan input is listed and not judged
            result["scan input"][key] = trail
        elif pin == "SE":
            result["scan enable"][key] = trail
        else:
            second = first_stage(design, name, pin, sources, flops)
            if second:
                result["retime"][name] = second
            else:
                result["data"][name] = trail
    return result


def groups_of(names):
    groups = defaultdict(list)
    for name in sorted(names):
        groups[register_of(name.split("/")[0])].append(name)
    return groups


def show_groups(names, limit):
    groups = groups_of(names)
    width = max(len(group) for group in groups)
    shown = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    for group, members in shown[:limit]:
        print(f"  {group:<{width}}  {len(members)}")
    if len(shown) > limit:
        print(f"  ... {len(shown) - limit} more registers")


def report(design, port, judged):
    result = analyse(design, port)
    flops = result["flops"]
    domain = ",".join(sorted({design.clock_of(name) for name in flops})) if flops else "none"
    print(f"{port}: {len(flops)} flops asserted asynchronously (clock {domain})")
    for name, trail in sorted(flops.items()):
        print(f"  {name} <- {trail}")
    problems = []
    if not flops:
        problems.append(f"no flop with an asynchronous set or reset from {port}, so no synchronizer was found")
    for name, second in sorted(result["retime"].items()):
        print(f"  re-timing first stage {name}, then {', '.join(sorted(second))}")
    data = result["data"]
    if data:
        verb = "FAIL" if judged else "note"
        print(f"{verb} {port}: {len(data)} flops in {len(groups_of(data))} registers take the asynchronously "
              f"asserted reset at their data input")
        show_groups(data, 1000 if judged else 12)
        if judged:
            print(f"first {min(LISTED, len(data))} of {len(data)}, one a register before the second bits:")
            members = groups_of(data)
            turns = {name: (turn, group) for group, names in members.items() for turn, name in enumerate(names)}
            for name in sorted(data, key=lambda name: turns[name])[:LISTED]:
                print(f"  {name}/D <- {data[name]}")
            problems.append(f"{len(data)} flops take it at their data input")
    for kind in ("scan enable", "clock", "clock-gate enable", "latch", "macro input"):
        found = result[kind]
        if found:
            verb = "FAIL" if judged else "note"
            print(f"{verb} {port}: {len(found)} {kind} pins reached")
            for key in sorted(found)[:LISTED]:
                print(f"  {key} <- {found[key]}")
            if judged:
                problems.append(f"{len(found)} {kind} pins reached")
    print(f"{port}: {len(result['scan input'])} scan inputs (SI, unused while scan_en is 0), "
          f"{len(result['asynchronous'])} asynchronous set or reset pins of other flops, "
          f"{len(result['outputs'])} output ports reached")
    for key in sorted(result["scan input"])[:5]:
        print(f"  scan input {key} <- {result['scan input'][key]}")
    for net in result["outputs"][:5]:
        print(f"  output {net}")
    return problems, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--reset", required=True, help="reset port whose paths are judged")
    parser.add_argument("--note", action="append", default=[], help="reset port reported only")
    parser.add_argument("--physical", action="append", default=["TAPCELL*", "FILLER*", "DECAP*"])
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        used = {cell for _, cell, _, _ in netlist.instances}
        cells = read_liberty(args.lib, used)
        design = Design(netlist, cells, args.physical)
        print(f"netlist {args.netlist}: {len(design.instances)} cells, "
              f"{design.physical} physical cells without pins")
        problems, result = report(design, args.reset, True)
        for port in args.note:
            print()
            report(design, port, False)
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    print()
    if problems:
        print(f"FAIL {args.reset}: " + "; ".join(problems))
        sys.exit(1)
    print(f"RESET PATHS PASS {args.reset}: no data input takes its asynchronously asserted reset, "
          f"{len(result['retime'])} re-timing first stages, {len(result['flops'])} synchronizer flops, "
          f"{len(result['scan input'])} scan inputs")


if __name__ == "__main__":
    main()
