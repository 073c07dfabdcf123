#!/usr/bin/env python3
import argparse
import math
import os
import sys

SITE = 0.054
ROW = 0.27
EDGE = 2 * ROW
UTILIZATION = 0.56
RATIO = 1.5


def read_figures(synth_dir):
    figures = {}
    with open(os.path.join(synth_dir, "cell_summary.txt")) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = float(value)
    with open(os.path.join(synth_dir, "unit_counts.txt")) as handle:
        totals = [line.split() for line in handle if line.startswith("total")]
    if not totals:
        sys.exit("no total in unit_counts.txt")
    return float(totals[0][2]), figures["scan_area_added_um2"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="folder of the synthesis reports")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    synthesized, scan = read_figures(args.synth)
    cells = synthesized + scan
    core = cells / UTILIZATION

    # whole rows and sites, the rows first so that the height comes nearest 3:2
    rows = round(math.sqrt(core / RATIO) / ROW)
    sites = round(core / (rows * ROW) / SITE)
    width = round(sites * SITE, 3)
    height = round(rows * ROW, 3)
    die_width = round(width + 2 * EDGE, 3)
    die_height = round(height + 2 * EDGE, 3)

    with open(args.output, "w") as out:
        out.write(f"# written by scripts/outline.py from the synthesized area: {synthesized:.1f} um2 of cells and macros\n")
        out.write(f"# and {scan:.1f} um2 of scan flops at {100 * UTILIZATION:.0f}%, {sites} sites by {rows} rows\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {EDGE:.3f} {EDGE:.3f} {die_width - EDGE:.3f} {die_height - EDGE:.3f}\n")
    print(f"core {width:.3f} x {height:.3f} um ({sites} sites by {rows} rows, ratio {width / height:.3f}), "
          f"{cells:.1f} um2 at {100 * cells / (width * height):.1f}%")


if __name__ == "__main__":
    main()
