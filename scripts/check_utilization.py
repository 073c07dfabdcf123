#!/usr/bin/env python3
import argparse
import re
import sys

TARGET_PCT = 56.0
TOLERANCE_PCT = 1.0
ROW_HEIGHT = 0.27


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_layout(path):
    rows = []
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    x0 = min(x for x, _, _ in rows) / dbu
    y0 = min(y for _, y, _ in rows) / dbu
    x1 = max(x + width for x, _, width in rows) / dbu
    y1 = max(y for _, y, _ in rows) / dbu + ROW_HEIGHT
    return (x1 - x0) * (y1 - y0), masters


def netlist_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s", line)
            if found:
                masters.append(found.group(1))
    return masters


def read_instances(path):
    instances = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                instances[words[1]] = words[2]
    return instances


def area(masters, sizes, leave_out=None):
    missing = sorted({m for m in masters if m not in sizes})
    if missing:
        print(f"FAIL no LEF size for {', '.join(missing[:5])}")
        sys.exit(1)
    return sum(sizes[m] for m in masters if not (leave_out and re.match(leave_out, m)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the latest placed stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco-base", help="final DEF of the base, when the placed DEF is a revision patched onto it")
    parser.add_argument("--revised-synth", help="fresh synthesis of the revised RTL, reported and not judged")
    args = parser.parse_args()
    sizes = cell_sizes(args.lef)

    # the starting figure counts the synthesized cells, each flop at the area of its scan twin, and the macros
    synthesized = [re.sub(r"^DFF([HL])QNx", r"SDF\1x", m) for m in netlist_masters(args.synth)]
    core, _ = read_layout(args.floorplan)
    cells = area(synthesized, sizes)
    start = 100.0 * cells / core
    print(f"floorplan {args.floorplan}: core {core:.1f} um2, synthesized cells with scan flops and macros "
          f"{cells:.1f} um2, starting utilization {start:.2f}%")

    # a revision starts from the base's cells and adds what its patch and repair add, since its layout is the
    # base's with those cells placed in it. fill and decaps are layout, not logic.
    if args.eco_base:
        base = read_instances(args.eco_base)
        revision = read_instances(args.placed)
        logic = re.compile(r"(FILLER|DECAP)")
        added = [m for name, m in revision.items() if name not in base and not logic.match(m)]
        removed = [m for name, m in base.items() if name not in revision and not logic.match(m)]
        resized = [(base[name], m) for name, m in revision.items() if name in base and base[name] != m]
        delta = area(added, sizes) - area(removed, sizes)
        delta += area([new for _, new in resized], sizes) - area([old for old, _ in resized], sizes)
        print(f"revision against {args.eco_base}: {len(added)} cells added, {len(removed)} removed, "
              f"{len(resized)} resized, {delta:+.1f} um2")
        cells += delta
        start = 100.0 * cells / core
        print(f"revision: synthesized cells of the base with the revision's cells {cells:.1f} um2, "
              f"starting utilization {start:.2f}%")
    if args.revised_synth:
        fresh = [re.sub(r"^DFF([HL])QNx", r"SDF\1x", m) for m in netlist_masters(args.revised_synth)]
        fresh_area = area(fresh, sizes)
        print(f"note: a fresh synthesis of the revised RTL ({args.revised_synth}, {len(fresh)} cells) would start at "
              f"{100.0 * fresh_area / core:.2f}%; it guides the patch and is not placed, so it is not judged")

    # the placed figure counts every placed cell with taps, buffers and the clock tree, but no fill
    core, masters = read_layout(args.placed)
    cells = area(masters, sizes, r"FILLER")
    placed = 100.0 * cells / core
    print(f"placed {args.placed}: core {core:.1f} um2, cells and macros {cells:.1f} um2, "
          f"utilization {placed:.2f}% ({placed - start:+.2f} points from the start)")
    if abs(start - TARGET_PCT) > TOLERANCE_PCT:
        print(f"FAIL starting utilization {start:.2f}% is more than {TOLERANCE_PCT:.0f} point from {TARGET_PCT:.0f}%")
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
