#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist in Yosys JSON form")
    parser.add_argument("--top", default="kratie_ni")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, plain or gzip")
    parser.add_argument("--macro-area", action="append", default=[], metavar="CELL=UM2",
                        help="footprint area of a macro, in place of its Liberty area")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    areas = liberty_areas(args.lib)
    for item in args.macro_area:
        cell, value = item.split("=")
        areas[cell] = float(value)

    driver_of = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        driver_of[bit] = name

    # a unit is the first level of an instance path. cells named at the top, such as the inverters behind the
    # flops of a port, belong to the unit that drives their first input.
    def unit_of(name, seen=()):
        if "." in name:
            return name.split(".", 1)[0]
        cell = module["cells"][name]
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for bit in cell["connections"][pin]:
                driver = driver_of.get(bit) if isinstance(bit, int) else None
                if driver and driver not in seen and len(seen) < 8:
                    return unit_of(driver, seen + (name,))
        return "top"

    counts = {}
    missing = set()
    for name, cell in module["cells"].items():
        unit = unit_of(name)
        kind = cell["type"]
        if kind not in areas:
            missing.add(kind)
        entry = counts.setdefault(unit, [0, 0.0])
        entry[0] += 1
        entry[1] += areas.get(kind, 0.0)
    if missing:
        sys.exit("no area for " + " ".join(sorted(missing)))

    with open(args.output, "w") as out:
        out.write(f"{'unit':<16} {'cells':>8} {'area_um2':>10}\n")
        for unit in sorted(counts):
            out.write(f"{unit:<16} {counts[unit][0]:>8} {counts[unit][1]:>10.1f}\n")
        out.write(f"{'total':<16} {sum(c[0] for c in counts.values()):>8} "
                  f"{sum(c[1] for c in counts.values()):>10.1f}\n")


if __name__ == "__main__":
    main()
