#!/usr/bin/env python3
"""Compare the wiring of every clock net of the base's final DEF with the revision's."""

import argparse
import collections
import gzip
import re
import sys


class ParseError(Exception):
    pass


def fail(message):
    print(f"CLOCK WIRES FAIL: {message}")
    sys.exit(1)


# cell views
def read_lef(path, pins):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins.setdefault(master, {})
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
            elif master and words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = {"direction": "INPUT", "clock": False, "supply": False}
            elif master and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin]["direction"] = words[1]
            elif master and pin and words[0] == "USE":
                pins[master][pin]["clock"] = words[1] == "CLOCK"
                pins[master][pin]["supply"] = words[1] in ("POWER", "GROUND")


# macros mark their clock pins in Liberty only
def read_liberty_clocks(path, pins):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    cell = None
    pin = None
    for match in re.finditer(r"\b(cell|pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|\bclock\s*:\s*true\b", text):
        if match.group(1) == "cell":
            cell = match.group(2)
        elif match.group(1) == "pin":
            pin = match.group(2)
        elif cell in pins and pin in pins[cell]:
            pins[cell][pin]["clock"] = True


# DEF
def sections(path):
    found = {}
    name = None
    lines = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if name is None and words and words[0] in ("COMPONENTS", "NETS"):
                name = words[0]
                lines = []
            elif name and words[:2] == ["END", name]:
                found[name] = lines
                name = None
            elif name:
                lines.append((number, line))
    for name in ("COMPONENTS", "NETS"):
        if name not in found:
            raise ParseError(f"{path}: no {name} section")
    return found


def read_components(path, lines):
    components = {}
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and len(words) >= 3:
            components[words[1]] = words[2]
        elif words[0] != "+" and words[0] != ";":
            raise ParseError(f"{path}:{number}: unparsed component line: {line.strip()}")
    return components


def statements(path, lines):
    tokens = []
    first = None
    for number, line in lines:
        for word in line.split():
            if first is None:
                if word != "-":
                    raise ParseError(f"{path}:{number}: unparsed net line: {line.strip()}")
                first = number
            if word == ";":
                yield first, tokens
                tokens = []
                first = None
            else:
                tokens.append(word)
    if tokens:
        raise ParseError(f"{path}:{first}: net statement without its end")


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"{where}: {token} is not a coordinate") from None


ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def parse_net(path, line, tokens):
    where = f"{path}:{line}"
    net = {"name": tokens[1], "pins": set(), "use": "SIGNAL", "wiring": collections.Counter()}
    position = 2
    end = len(tokens)

    def take():
        nonlocal position
        if position >= end:
            raise ParseError(f"{where}: net {net['name']} ends early")
        position += 1
        return tokens[position - 1]

    # connections
    while position < end and tokens[position] == "(":
        take()
        instance = take()
        pin = take()
        closing = take()
        if closing == "+" and position < end and tokens[position] == "SYNTHESIZED":
            take()
            closing = take()
        if closing != ")":
            raise ParseError(f"{where}: unparsed connection of net {net['name']}")
        net["pins"].add((instance, pin))

    # attributes and wiring
    while position < end:
        if take() != "+":
            raise ParseError(f"{where}: unparsed word {tokens[position - 1]} in net {net['name']}")
        keyword = take()
        if keyword == "USE":
            net["use"] = take()
        elif keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            take()
        elif keyword in ROUTE_KINDS:
            position = parse_wiring(where, net, tokens, position)
        else:
            raise ParseError(f"{where}: unparsed attribute {keyword} in net {net['name']}")
    return net


def parse_wiring(where, net, tokens, position):
    end = len(tokens)
    wiring = net["wiring"]
    while True:
        if position >= end:
            raise ParseError(f"{where}: wiring of net {net['name']} ends early")
        layer = tokens[position]
        position += 1
        style = ""
        mask = ""
        point = None
        while position < end and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "TAPER":
                style = "TAPER"
                position += 1
            elif word in ("TAPERRULE", "STYLE"):
                style = f"{word} {tokens[position + 1]}"
                position += 2
            elif word == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif word == "(":
                if position + 3 < end and tokens[position + 3] == ")":
                    fields = tokens[position + 1:position + 3]
                    extension = -1
                    position += 4
                elif position + 4 < end and tokens[position + 4] == ")":
                    fields = tokens[position + 1:position + 3]
                    extension = number(tokens[position + 3], where)
                    position += 5
                else:
                    raise ParseError(f"{where}: unparsed point in net {net['name']}")
                if point is None and "*" in fields:
                    raise ParseError(f"{where}: first point of a path in net {net['name']} repeats a coordinate")
                x = point[0] if fields[0] == "*" else number(fields[0], where)
                y = point[1] if fields[1] == "*" else number(fields[1], where)
                new = (x, y, extension)
                if point is not None:
                    ends = sorted([point, new])
                    wiring[("wire", layer, style, mask, ends[0], ends[1])] += 1
                point = new
                mask = ""
            elif word == "RECT":
                if position + 6 >= end or tokens[position + 1] != "(" or tokens[position + 6] != ")" or point is None:
                    raise ParseError(f"{where}: unparsed RECT in net {net['name']}")
                box = [number(token, where) for token in tokens[position + 2:position + 6]]
                wiring[("rect", layer, style, mask, point[0] + box[0], point[1] + box[1],
                        point[0] + box[2], point[1] + box[3])] += 1
                position += 7
                mask = ""
            elif word == "VIRTUAL":
                raise ParseError(f"{where}: VIRTUAL wiring in net {net['name']} is not read")
            elif re.fullmatch(r"[A-Za-z_][\w\[\]<>.$/-]*", word) and point is not None:
                orient = ""
                if position + 1 < end and tokens[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = tokens[position + 1]
                    position += 1
                wiring[("via", word, orient, mask, point[0], point[1])] += 1
                position += 1
                mask = ""
            else:
                raise ParseError(f"{where}: unparsed word {word} in the wiring of net {net['name']}")
        if position < end and tokens[position] == "NEW":
            position += 1
            continue
        return position


def read_def(path, cell_pins):
    found = sections(path)
    components = read_components(path, found["COMPONENTS"])
    nets = {}
    for line, tokens in statements(path, found["NETS"]):
        if len(tokens) < 2:
            raise ParseError(f"{path}:{line}: net statement without a name")
        net = parse_net(path, line, tokens)
        nets[net["name"]] = net
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance != "PIN" and instance not in components:
                raise ParseError(f"{path}: net {net['name']} reaches {instance}, which is not a component")
            if instance != "PIN" and pin not in cell_pins.get(components[instance], {}):
                raise ParseError(f"{path}: no LEF view has pin {pin} of {components[instance]}")
    return components, nets


# clock nets
# the nets marked CLOCK, the nets on a clock pin, and every net above them through buffers, inverters and
# cells with a clock input (clock gates)
def clock_nets(components, nets, cell_pins):
    driver = {}
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance != "PIN" and cell_pins[components[instance]][pin]["direction"] == "OUTPUT":
                driver[net["name"]] = instance
    pins_of = collections.defaultdict(dict)
    for net in nets.values():
        for instance, pin in net["pins"]:
            pins_of[instance][pin] = net["name"]

    found = set()
    todo = []
    for net in nets.values():
        clocked = any(instance != "PIN" and cell_pins[components[instance]][pin]["clock"]
                      and cell_pins[components[instance]][pin]["direction"] == "INPUT"
                      for instance, pin in net["pins"])
        if net["use"] == "CLOCK" or clocked:
            todo.append(net["name"])
    while todo:
        name = todo.pop()
        if name in found:
            continue
        found.add(name)
        instance = driver.get(name)
        if instance is None:
            continue
        views = cell_pins[components[instance]]
        inputs = [pin for pin, view in views.items() if view["direction"] == "INPUT" and not view["supply"]]
        outputs = [pin for pin, view in views.items() if view["direction"] == "OUTPUT"]
        clock_inputs = [pin for pin in inputs if views[pin]["clock"]]
        if len(inputs) == 1 and len(outputs) == 1:
            upstream = inputs
        else:
            upstream = clock_inputs
        for pin in upstream:
            if pin in pins_of[instance]:
                todo.append(pins_of[instance][pin])
    return found


# a wire split where a new branch leaves it is still kept: the base's wires are looked for in the revision's
# wires of the same layer, style and track, merged where they touch
def tracks(wiring):
    spans = collections.defaultdict(list)
    for element in wiring:
        key = track(element)
        if key:
            spans[key[0]].append(key[1])
    merged = {}
    for key, found in spans.items():
        found.sort()
        joined = [list(found[0])]
        for low, high in found[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[key] = joined
    return merged


def track(element):
    if element[0] != "wire":
        return None
    _, layer, style, mask, start, end = element
    if start[1] == end[1]:
        return (layer, style, mask, "y", start[1]), (start[0], end[0])
    if start[0] == end[0]:
        return (layer, style, mask, "x", start[0]), (start[1], end[1])
    return None


def not_kept(base, revision):
    revision_tracks = tracks(revision)
    missing = []
    for element in sorted(base):
        key = track(element)
        if key is None:
            if element not in revision:
                missing.append(element)
        elif not any(low <= key[1][0] and key[1][1] <= high for low, high in revision_tracks.get(key[0], [])):
            missing.append(element)
    return missing


def describe(element):
    kind = element[0]
    if kind == "wire":
        _, layer, style, mask, start, end = element
        text = f"{layer} ({start[0]} {start[1]}) to ({end[0]} {end[1]})"
    elif kind == "via":
        _, name, orient, mask, x, y = element
        text = f"{name}{' ' + orient if orient else ''} at ({x} {y})"
        style = ""
    else:
        _, layer, style, mask, *box = element
        text = f"{layer} rect ({box[0]} {box[1]}) ({box[2]} {box[3]})"
    if style:
        text += f" {style}"
    if mask:
        text += f" mask {mask}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--show", type=int, default=5, help="differing elements listed for each net")
    args = parser.parse_args()

    try:
        cell_pins = {}
        for path in args.lef:
            read_lef(path, cell_pins)
        for path in args.liberty:
            read_liberty_clocks(path, cell_pins)
        base_components, base_nets = read_def(args.base, cell_pins)
        revision_components, revision_nets = read_def(args.revision, cell_pins)
    except (OSError, ParseError) as error:
        fail(str(error))

    base_clocks = clock_nets(base_components, base_nets, cell_pins)
    revision_clocks = clock_nets(revision_components, revision_nets, cell_pins)
    if not base_clocks:
        fail(f"{args.base} has no clock net")
    marked = sum(base_nets[name]["use"] == "CLOCK" for name in base_clocks)
    print(f"{len(base_clocks)} clock nets in the base, {marked} of them marked CLOCK")

    # a net with the base's pins must keep its wiring exactly. a net that gains pins passes only where each new
    # pin is a clock pin of a cell that the base lacks and every base wire, via and patch is kept.
    failures = []
    gaining = []
    elements = 0
    for name in sorted(base_clocks):
        base = base_nets[name]
        revision = revision_nets.get(name)
        if revision is None:
            failures.append(f"net {name} is missing from the revision")
            continue
        elements += sum(base["wiring"].values())
        if not base["wiring"]:
            failures.append(f"net {name} has no wiring in the base")
            continue
        lost_pins = base["pins"] - revision["pins"]
        new_pins = revision["pins"] - base["pins"]
        added = revision["wiring"] - base["wiring"]
        if new_pins:
            missing = not_kept(base["wiring"], revision["wiring"])
        else:
            missing = sorted((base["wiring"] - revision["wiring"]).elements())
        if lost_pins:
            failures.append(f"net {name} loses pins {' '.join(sorted('/'.join(pin) for pin in lost_pins))}")
        foreign = [pin for pin in new_pins if pin[0] == "PIN" or pin[0] in base_components
                   or not cell_pins[revision_components[pin[0]]][pin[1]]["clock"]]
        if foreign:
            failures.append(f"net {name} gains pins of the base or pins that are no clock pins: "
                            f"{' '.join(sorted('/'.join(pin) for pin in foreign))}")
        split = []
        if new_pins and not missing:
            split = sorted((base["wiring"] - revision["wiring"]).elements())
            added = collections.Counter(not_kept(added, base["wiring"]))
        if missing or (added and not new_pins):
            lines = [f"net {name}: {len(missing)} of {sum(base['wiring'].values())} base elements "
                     f"not kept, {sum(added.values())} added"]
            lines += [f"    missing {describe(element)}" for element in missing[:args.show]]
            lines += [f"    added {describe(element)}" for element in sorted(added)[:args.show]]
            failures.append("\n".join(lines))
        elif new_pins and not lost_pins and not foreign:
            gaining.append((name, new_pins, added, split))

    new_clocks = sorted(revision_clocks - base_clocks)
    for name in new_clocks:
        failures.append(f"clock net {name} of the revision is not a clock net of the base")

    for name, new_pins, added, split in gaining:
        print(f"gains {name}: clock pins {' '.join(sorted('/'.join(pin) for pin in new_pins))}, "
              f"{sum(added.values())} elements added, every base element kept, {len(split)} base wires split "
              f"where a branch leaves them")
        for element in split:
            print(f"    split {describe(element)}")
        for element in sorted(added):
            print(f"    added {describe(element)}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"CLOCK WIRES FAIL: {len(failures)} faults in {len(base_clocks)} clock nets")
        return 1
    print(f"CLOCK WIRES PASS: {len(base_clocks)} clock nets, {elements} segments, vias and patches of the base "
          f"kept; {len(gaining)} nets gain wiring to clock pins of new cells only "
          f"({sum(sum(added.values()) for _, _, added, _ in gaining)} elements)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
