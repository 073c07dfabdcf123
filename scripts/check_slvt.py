#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 28.0
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def masters(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                yield line.split()[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    for master in masters(args.def_file):
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not found:
            continue
        if PHYSICAL.match(master):
            physical += 1
        else:
            counts[found.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.def_file}")
        sys.exit(1)
    share = 100.0 * counts["SL"] / total
    print(f"layout {args.def_file}")
    print(f"standard cells {total} (tap, fill and decap cells left out: {physical})")
    print(f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"SLVT share {share:.2f}%, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        print("FAIL SLVT share over the limit")
        sys.exit(1)
    print("SLVT PASS")


if __name__ == "__main__":
    main()
