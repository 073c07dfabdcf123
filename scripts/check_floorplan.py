#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SITE = 0.054
ROW = 0.27
CHANNEL = 16.0
BACK_SPACING = 0.018
ROW_HALO_X = 0.5
SHORTEST_ROW = 14.0
TAP_REACH = 30.0
PIN_EDGE_STRIP = 1.5
KEEPOUT_DENSITY = 30.0
TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.5
CHAINS = 12
SLVT_SHARE = 28.0
COLUMN_ORIENT = ["FN", "N", "FN", "N", "FN", "N", "FN", "N"]
SOUTH_ROW = ["u_rspbuf_cw", "u_rspbuf_cw", "u_rspbuf_cw", "u_starve",
             "u_starve", "u_rspbuf_ccw", "u_rspbuf_ccw", "u_rspbuf_ccw"]
NORTH_ROW = ["u_rspbuf_cw", "u_rspbuf_cw", "u_retry_cw", "u_retry_cw",
             "u_retry_ccw", "u_retry_ccw", "u_rspbuf_ccw", "u_rspbuf_ccw"]
EDGES = [
    (r"ring_cw_in_|ring_ccw_out_", "west"),
    (r"ring_ccw_in_|ring_cw_out_", "east"),
    (r"slc_", "north"),
    (r"s_axi_|clk$|aclk$|rst_n$|aresetn$|tile_id|scan_", "south"),
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def statements(path, section):
    """The statements of one DEF section, each joined onto one line."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"{section}\b", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                return
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif line.startswith("ROW "):
                parts = line.split()
                design["rows"].append((int(parts[3]), int(parts[4]), int(parts[7]), int(parts[11])))
            elif line.startswith("COMPONENTS"):
                break
    dbu = design["dbu"]
    for text in statements(path, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", text)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status,
                "x": int(x) / dbu if x else None, "y": int(y) / dbu if y else None, "orient": orient}
    for text in statements(path, "PINS"):
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "net": re.search(r"\+ NET (\S+)", text).group(1),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "special": "+ SPECIAL" in text}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        design["nets"][name.replace("\\", "")] = [
            (comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
    for text in statements(path, "BLOCKAGES"):
        partial = re.search(r"PLACEMENT \+ PARTIAL (\S+)", text)
        if partial:
            corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
            design["blockages"].append([float(partial.group(1))] + [int(n) / dbu for corner in corners[:2] for n in corner])
    return design


def read_lef_sizes(paths):
    """Macro sizes, and the x of each signal pin shape in R0."""
    sizes = {}
    pin_x = {}
    for path in paths:
        macro = pin = None
        signal = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, signal = words[1], False
                elif words[0] == "USE" and pin:
                    signal = words[1] == "SIGNAL"
                elif words[0] == "RECT" and pin and signal:
                    pin_x.setdefault(macro, []).append(float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pin_x


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if found:
                values[found.group(1)] = found.group(2).strip()
    return values


def check_settings(config):
    if config.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"routing layers: MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not M7")
    if config.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        fail(f"routing layers: MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    print(f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")


def core_box(design):
    rows = design["rows"]
    x0 = min(r[0] for r in rows) / design["dbu"]
    y0 = min(r[1] for r in rows) / design["dbu"]
    x1 = max(r[0] + r[2] * r[3] for r in rows) / design["dbu"]
    y1 = max(r[1] for r in rows) / design["dbu"] + ROW
    return x0, y0, x1, y1


def check_utilization(design, synth_dir):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    figures = {}
    with open(os.path.join(synth_dir, "cell_summary.txt")) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = float(value)
    with open(os.path.join(synth_dir, "unit_counts.txt")) as handle:
        total = float([line for line in handle if line.startswith("total")][0].split()[2])
    cells = total + figures["scan_area_added_um2"]
    utilization = 100.0 * cells / core
    print(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um ({core:.1f} um2, ratio {(x1 - x0) / (y1 - y0):.3f}), "
          f"synthesized cells with scan flops and macros {cells:.1f} um2, utilization {utilization:.1f}%")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        height = math.sqrt(cells / (TARGET_UTILIZATION / 100.0) / 1.5)
        rows = math.ceil(height / ROW)
        sites = math.ceil(cells / (TARGET_UTILIZATION / 100.0) / (rows * ROW) / SITE)
        fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%; "
             f"the rule gives a core of {sites} sites by {rows} rows ({sites * SITE:.3f} x {rows * ROW:.2f} um)")
    if not 1.4 <= (x1 - x0) / (y1 - y0) <= 1.6:
        fail(f"core ratio {(x1 - x0) / (y1 - y0):.3f} is not near 3:2")


def check_macros(design, sizes, pin_x):
    x0, y0, x1, y1 = core_box(design)
    macros = [(name, c) for name, c in design["components"].items() if c["master"].startswith("fakeregfile")]
    if len(macros) != 16:
        fail(f"{len(macros)} macros, not 16")
        return []
    for name, c in macros:
        width, height = sizes[c["master"]]
        c["box"] = (c["x"], c["y"], c["x"] + width, c["y"] + height)
        left_pins = sum(1 for x in pin_x[c["master"]] if x < width / 2) > len(pin_x[c["master"]]) / 2
        c["pins_east"] = (c["orient"] in ("FN", "S")) == left_pins
        if c["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"macro {name} is {c['status']}")
        if abs((c["x"] - x0) / SITE - round((c["x"] - x0) / SITE)) > 1e-6:
            fail(f"macro {name} at x {c['x']} is off the site grid")
        if abs((c["y"] - y0) / ROW - round((c["y"] - y0) / ROW)) > 1e-6:
            fail(f"macro {name} at y {c['y']} is off the row grid")
        if c["box"][3] > y0 + 2.0 * (y1 - y0) / 3.0 + 1e-6:
            fail(f"macro {name} reaches {c['box'][3]:.2f} um, above the southern two thirds")
    rows = sorted({round(c["y"], 3) for _, c in macros})
    if len(rows) != 2:
        fail(f"macros stand in {len(rows)} rows, not 2")
        return macros
    for row_y, units in zip(rows, (SOUTH_ROW, NORTH_ROW)):
        row = sorted((c["x"], name, c) for name, c in macros if round(c["y"], 3) == row_y)
        if len(row) != 8:
            fail(f"row at {row_y} um holds {len(row)} macros, not 8")
            continue
        for column, ((x, name, c), orient, unit) in enumerate(zip(row, COLUMN_ORIENT, units), 1):
            if c["orient"] != orient:
                fail(f"macro {name} in column {column} is {c['orient']}, not {orient}")
            if not name.startswith(unit + "."):
                fail(f"column {column} of the row at {row_y} um holds {name}, not a macro of {unit}")
            if c["pins_east"] != (column % 2 == 1):
                fail(f"macro {name} in column {column} turns its pins away from its channel")
        edges = [(c["box"][0], c["box"][2]) for _, _, c in row]
        strip_west = edges[0][0] - x0
        strip_east = x1 - edges[-1][1]
        for side, width in (("west", strip_west), ("east", strip_east)):
            if width < SHORTEST_ROW + ROW_HALO_X:
                fail(f"{side} strip is {width:.2f} um wide, too short for tapped rows")
        for pair in range(4):
            channel = edges[2 * pair + 1][0] - edges[2 * pair][1]
            if abs(channel - CHANNEL) > 0.2:
                fail(f"channel {pair + 1} of the row at {row_y} um is {channel:.3f} um, not about {CHANNEL}")
        for back in range(3):
            gap = edges[2 * back + 2][0] - edges[2 * back + 1][1]
            if not BACK_SPACING <= gap < BACK_SPACING + SITE:
                fail(f"backs of columns {2 * back + 2} and {2 * back + 3} are {gap:.3f} um apart, not abutted "
                     f"at the {BACK_SPACING} um metal spacing")
        print(f"row at {row_y} um: strips {strip_west:.2f} and {strip_east:.2f} um, channels "
              + ", ".join(f"{edges[2 * p + 1][0] - edges[2 * p][1]:.3f}" for p in range(4)) + " um")
    return macros


def check_keepouts(design, macros):
    # each pin edge and each gap over a column must carry a third-density blockage of exactly its extent
    keepouts = {tuple(round(v, 3) for v in box[1:]) for box in design["blockages"] if box[0] == KEEPOUT_DENSITY}
    wanted = {}
    for name, c in macros:
        left, bottom, right, top = c["box"]
        if c["pins_east"]:
            wanted[(right, bottom, right + PIN_EDGE_STRIP, top)] = f"pin edge of {name}"
        else:
            wanted[(left - PIN_EDGE_STRIP, bottom, left, top)] = f"pin edge of {name}"
    columns = {}
    for name, c in macros:
        columns.setdefault(round(c["box"][0], 3), []).append(c["box"])
    for left, boxes in sorted(columns.items()):
        if len(boxes) != 2:
            fail(f"column at x {left} um holds {len(boxes)} macros, not 2")
            continue
        south, north = sorted(boxes, key=lambda box: box[1])
        wanted[(south[0], south[3], south[2], north[1])] = f"gap over the column at x {left} um"
    wanted = {tuple(round(v, 3) for v in box): what for box, what in wanted.items()}
    for box, what in sorted(wanted.items()):
        if box not in keepouts:
            fail(f"{what} has no {KEEPOUT_DENSITY:.0f}% blockage at " + " ".join(f"{v:.3f}" for v in box))
    for box in sorted(keepouts - set(wanted)):
        fail(f"{KEEPOUT_DENSITY:.0f}% blockage at " + " ".join(f"{v:.3f}" for v in box) + " is neither a pin edge nor a gap")
    print(f"{len(keepouts & set(wanted))} of {len(wanted)} pin edges and gaps over the columns held to "
          f"{KEEPOUT_DENSITY:.0f}% density")


def check_rows_and_taps(design, macros):
    dbu = design["dbu"]
    taps = {}
    for c in design["components"].values():
        if c["master"].startswith("TAPCELL"):
            taps.setdefault(round(c["y"], 3), []).append(c["x"] + 0.027)
    short = 0
    far = 0
    for x, y, count, step in design["rows"]:
        left, bottom = x / dbu, y / dbu
        right = left + count * step / dbu
        for _, c in macros:
            mx0, my0, mx1, my1 = c["box"]
            if bottom < my1 and bottom + ROW > my0 and left < mx1 + ROW_HALO_X - 1e-6 and right > mx0 - ROW_HALO_X + 1e-6:
                fail(f"row at ({left}, {bottom}) reaches into the keep-out of a macro")
        row_taps = sorted(t for t in taps.get(round(bottom, 3), []) if left <= t <= right)
        beside = any(bottom < c["box"][3] + 1.0 and bottom + ROW > c["box"][1] - 1.0 for _, c in macros)
        if beside and right - left < SHORTEST_ROW and not row_taps:
            short += 1
            fail(f"row piece at ({left:.3f}, {bottom:.3f}) is {right - left:.2f} um long and has no tap")
        points = [left] + row_taps + [right]
        gaps = [row_taps[0] - left if row_taps else float("inf"), right - row_taps[-1] if row_taps else 0]
        gaps += [(b - a) / 2 for a, b in zip(row_taps, row_taps[1:])]
        if max(gaps) > TAP_REACH:
            far += 1
            if far <= 5:
                fail(f"row piece at ({left:.3f}, {bottom:.3f}) has a stretch {max(gaps):.1f} um from any tap")
    print(f"{len(design['rows'])} row pieces, {sum(len(t) for t in taps.values())} taps, "
          f"{short} short pieces without a tap, {far} pieces with a stretch beyond {TAP_REACH} um")


def check_slvt(design):
    logic = [c["master"] for c in design["components"].values()
             if c["master"].endswith(("_L", "_R", "_SL")) and not re.match(r"TAPCELL|FILLER|DECAP", c["master"])]
    share = 100.0 * sum(1 for m in logic if m.endswith("_SL")) / len(logic)
    print(f"SLVT cells {share:.1f}% of {len(logic)}")
    if share > SLVT_SHARE:
        fail(f"SLVT cells are {share:.1f}% of the cells, over {SLVT_SHARE}%")


def check_pins(design):
    x0, y0, x1, y1 = design["die"][0], design["die"][1], design["die"][2], design["die"][3]
    dbu = design["dbu"]
    x1, y1 = x1 / dbu, y1 / dbu
    for name, pin in design["pins"].items():
        if pin["special"]:
            if pin["layer"] != "M9":
                fail(f"supply pin {name} is on {pin['layer']}, not M9")
            continue
        edge = None
        for pattern, side in EDGES:
            if re.match(pattern, name):
                edge = side
                break
        if edge is None:
            fail(f"pin {name} belongs to no interface")
            continue
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        actual = min((pin["x"], "west"), (x1 - pin["x"], "east"), (pin["y"], "south"), (y1 - pin["y"], "north"))[1]
        if actual != edge:
            fail(f"pin {name} is on the {actual} edge, not the {edge} edge")
        expected_layer = "M4" if edge in ("west", "east") else "M5"
        if pin["layer"] != expected_layer:
            fail(f"pin {name} is on {pin['layer']}, not {expected_layer}")
    for name in ("clk", "aclk"):
        if name in design["pins"] and abs(design["pins"][name]["x"] - x1 / 2) > 5.0:
            fail(f"clock pin {name} is {design['pins'][name]['x'] - x1 / 2:.1f} um from the south middle")
    for name, pin in design["pins"].items():
        for inbound, outbound in (("ring_cw_in_", "ring_cw_out_"), ("ring_ccw_out_", "ring_ccw_in_")):
            if name.startswith(inbound):
                twin = design["pins"].get(outbound + name[len(inbound):])
                if twin and abs(twin["y"] - pin["y"]) > 1e-6:
                    fail(f"pin {name} and its twin on the east edge are at different heights")
    print(f"{len(design['pins'])} pins checked")


def source_of(design, net, depth=0):
    """The flop output or input port behind a net, through the buffers and inverter pairs of repair."""
    while net and depth < 16:
        driver = design["drivers"].get(net)
        if driver is None:
            ports = [pin for comp, pin in design["nets"].get(net, []) if comp == "PIN"]
            return ("PIN", ports[0]) if ports else None
        comp, pin = driver
        if pin == "QN":
            return driver
        if not re.match(r"BUF|HB|INV", design["components"][comp]["master"]):
            return None
        net = design["comp_pins"].get((comp, "A"))
        depth += 1
    return None


def clock_port(design, comp):
    net = design["comp_pins"].get((comp, "CLK"))
    for _ in range(16):
        if net is None:
            return None
        driver = design["drivers"].get(net)
        if driver is None:
            ports = [pin for c, pin in design["nets"].get(net, []) if c == "PIN"]
            return ports[0] if ports else None
        inst = driver[0]
        net = design["comp_pins"].get((inst, "CLK")) or design["comp_pins"].get((inst, "A"))
    return None


def check_chains(design):
    comp_pins = {}
    drivers = {}
    for net, entries in design["nets"].items():
        for comp, pin in entries:
            if comp != "PIN":
                comp_pins[(comp, pin)] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = (comp, pin)
    design["comp_pins"] = comp_pins
    design["drivers"] = drivers
    scan = sorted(name for name, c in design["components"].items() if c["master"].startswith("SDF"))
    follower = {}
    for flop in scan:
        source = source_of(design, comp_pins.get((flop, "SI")))
        if source is None:
            fail(f"scan input of {flop} is fed by no flop and no scan port")
        elif source in follower:
            fail(f"{source[0]} feeds the scan inputs of both {follower[source]} and {flop}")
        else:
            follower[source] = flop
    seen = set()
    for chain in range(CHAINS):
        current = ("PIN", f"scan_in[{chain}]")
        members = []
        while current in follower:
            flop = follower[current]
            if flop in seen:
                fail(f"chain {chain} meets {flop} a second time")
                break
            seen.add(flop)
            members.append(flop)
            current = (flop, "QN")
        if not members:
            fail(f"chain {chain} holds no scan flop")
            continue
        port = design["pins"].get(f"scan_out[{chain}]")
        end = source_of(design, port["net"].replace("\\", "")) if port else None
        if end != (members[-1], "QN"):
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        clocks = {clock_port(design, flop) for flop in members}
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {chain} holds flops of clocks {sorted(str(c) for c in clocks)}")
        print(f"chain {chain}: {len(members)} flops on {', '.join(sorted(str(c) for c in clocks))}")
    missing = set(scan) - seen
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    plain = [name for name, c in design["components"].items() if re.match(r"DFF|DHL|DLL", c["master"])]
    if len(plain) != 4 or any(not design["components"][name]["master"].startswith("DFFASRHQN") for name in plain):
        fail(f"flops outside the chains other than the four reset synchronizer flops: {plain}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth", required=True, help="folder of the synthesis reports")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--room", action="store_true", help="expect the half-density areas of global placement")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes, pin_x = read_lef_sizes(args.lef)
    check_settings(settings(args.config))
    check_utilization(design, args.synth)
    macros = check_macros(design, sizes, pin_x)
    check_rows_and_taps(design, macros)
    check_keepouts(design, macros)
    if args.room:
        rooms = [box for box in design["blockages"] if box[0] == 50.0]
        if len(rooms) != 3:
            fail(f"{len(rooms)} half-density areas for the retry pacing change, not 3")
        else:
            print("3 half-density areas for the retry pacing change: " +
                  ", ".join(f"{x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}" for _, x1, y1, x2, y2 in rooms))
    check_pins(design)
    check_slvt(design)
    check_chains(design)
    if failures:
        print(f"{len(failures)} floorplan checks failed")
        sys.exit(1)
    print("floorplan checks pass")


if __name__ == "__main__":
    main()
