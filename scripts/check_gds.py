import collections
import re
import sys

import pya

# gds, placement (the DEF) and empty (cells that may have no shapes) come from klayout -rd

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def finish():
    print(f"gds: {'FAIL (%d)' % len(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# placed cells and outline of the DEF
placed = collections.Counter()
die = None
units = 1000
inside = False
with open(placement) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            placed[line.split()[2]] += 1

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds} does not read: {error}".replace("\n", " "))
    finish()

tops = [cell.name for cell in layout.top_cells()]
print(f"gds: top cells {' '.join(tops)}, {layout.cells()} cells, {layout.dbu * 1000:g} nm database unit")
if tops != ["kratie_ni"]:
    fail(f"the top cell is not kratie_ni alone: {tops}")
    finish()
top = layout.top_cell()

# outline
box = top.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
print("gds: outline %.3f %.3f %.3f %.3f um, DEF die %s um" % (*outline, " ".join(f"{value:.3f}" for value in die)))
if die is None or any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
    fail("the top cell's outline differs from the DEF's die area")

# cells without shapes
allowed = re.compile(empty)
hollow = [cell.name for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty()]
stray = [name for name in hollow if not allowed.fullmatch(name)]
print(f"gds: cells without shapes {' '.join(sorted(hollow)) or 'none'}")
if stray:
    fail(f"{len(stray)} cells have no shapes, first {' '.join(sorted(stray)[:5])}")

# placed cells against the DEF
found = collections.Counter()
for instance in top.each_inst():
    found[instance.cell.name] += instance.size()
missing = {master: count - found[master] for master, count in placed.items() if found[master] != count}
print(f"gds: {sum(found[master] for master in placed)} placements of {len(placed)} cells, DEF {sum(placed.values())}")
for master, difference in sorted(missing.items())[:5]:
    fail(f"{master} is placed {found[master]} times, in the DEF {placed[master]} times")

finish()
