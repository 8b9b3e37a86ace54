#!/usr/bin/env python3
# ============================================================================
# abstract.py : LEF abstract, netlist and pin order of the routed macro
# ============================================================================

import csv
import os
import re
import sys

import odb
from openroad import Design, Tech

# Signal layers and the grid's TopMetal1. TopMetal2 stays free for the chip.
COVERED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

database_path, work = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def um(value):
    return value / micron


def text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
if points[0] == points[-1]:
    points.pop()
die = block.getDieArea()
width, height = die.xMax(), die.yMax()
inner = [p for p in points if 0 < p[0] < width and 0 < p[1] < height]
if die.xMin() != 0 or die.yMin() != 0 or len(points) != 6 or len(inner) != 1:
    sys.exit(f"abstract.py: the die is not an L with one inner corner: {points}")
notch_x, notch_y = inner[0]
if (notch_x, 0) not in points or (0, notch_y) not in points:
    sys.exit("abstract.py: the notch is not at the south-west corner")

# The L as two rectangles: the full width above the notch, and the part east
# of it below
cover = [(0, notch_y, width, height), (notch_x, 0, width, notch_y)]

signed_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
edges = []
for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
    normal = (y1 - y0, x0 - x1) if signed_area > 0 else (y0 - y1, x1 - x0)
    side = {(0, -1): "south", (1, 0): "east", (0, 1): "north", (-1, 0): "west"}[
        ((normal[0] > 0) - (normal[0] < 0), (normal[1] > 0) - (normal[1] < 0))]
    on_box = (x0 == x1 and x0 in (0, width)) or (y0 == y1 and y0 in (0, height))
    if not on_box:
        side = "notch_" + {"south": "north", "north": "south", "east": "west", "west": "east"}[side]
    edges.append((side, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [(box.getTechLayer().getName(), box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(shapes) != 1:
        sys.exit(f"abstract.py: {bterm.getName()} has {len(shapes)} pin shapes")
    layer, box = shapes[0]
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    touching = [edge for edge in edges
                if box.xMin() <= edge[3] and edge[1] <= box.xMax()
                and box.yMin() <= edge[4] and edge[2] <= box.yMax()]
    if len(touching) != 1:
        sys.exit(f"abstract.py: {bterm.getName()} touches {len(touching)} edges of the outline")
    side = touching[0][0]
    along = y if touching[0][1] == touching[0][3] else x
    rows.append((side, along, bterm.getName(), bterm.getIoType().lower(), layer, um(x), um(y)))

order = ["west", "north", "east", "south", "notch_east", "notch_north", "notch_west", "notch_south"]
rows.sort(key=lambda row: (order.index(row[0]), row[1], row[2]))
with open(os.path.join(work, "aru_pins.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um"])
    for side, _, name, direction, layer, x, y in rows:
        writer.writerow([name, direction, side, layer, f"{x:.3f}", f"{y:.3f}"])

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------

# Fillers, taps and decaps carry no signal, so the netlist leaves them out
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {work}/aru.v")

raw = os.path.join(work, "aru.tool.lef")
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
lef = open(raw).read()

# The tool covers the bounding box on every layer that holds a shape, the
# notch and TopMetal2 included. Its obstructions are replaced by the L on the
# covered layers, and the outline is given on the OVERLAP layer.
obstruction = ["  OBS", "    LAYER OVERLAP ;",
               "      POLYGON " + " ".join(f"{text(um(x))} {text(um(y))}" for x, y in points) + " ;"]
for layer in COVERED_LAYERS:
    obstruction.append(f"    LAYER {layer} ;")
    for x0, y0, x1, y1 in cover:
        obstruction.append(f"      RECT {text(um(x0))} {text(um(y0))} {text(um(x1))} {text(um(y1))} ;")
obstruction.append("  END")
lef, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(obstruction) + "\n", lef, flags=re.S | re.M)
if count == 0:
    lef, count = re.subn(r"^END aru\n", "\n".join(obstruction) + "\nEND aru\n", lef, flags=re.M)
if count != 1:
    sys.exit("abstract.py: no place for the obstructions in the tool's abstract")

header = f"# aru abstract from {os.path.basename(database_path)}, written by scripts/views/abstract.py\n"
with open(os.path.join(work, "aru.lef"), "w") as handle:
    handle.write(header + lef)
os.remove(raw)

sides = {}
for row in rows:
    sides[row[0]] = sides.get(row[0], 0) + 1
print(f"abstract.py: notch {text(um(notch_x))} x {text(um(notch_y))} um, "
      f"pins {', '.join(f'{side} {count}' for side, count in sides.items())}, "
      f"{len(physical)} physical-only masters left out of the netlist")
