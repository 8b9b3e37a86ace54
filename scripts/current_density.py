#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply-grid DC current against technology LEF
# ============================================================================

# Usage: openroad -exit -no_init -python scripts/current_density.py DB LEF IR_DIR
# DB is the database that the IR-drop run read, IR_DIR holds its
# NET.current.csv files (amperes per wire segment and per via).

import csv
import sys
from collections import defaultdict
from pathlib import Path

import odb

# Shape index tile and rounding allowance, in database units
BUCKET = 20000
SLACK = 2


def fail(message):
    print(f"check-em FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: current_density.py DB LEF IR_DIR")
database, lef, ir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
for path in [database, lef]:
    if not path.is_file():
        fail(f"{path} is missing")
if not ir.is_dir():
    fail(f"{ir} is missing")

# ----------------------------------------------------------------------------
# Limits from the technology LEF
# ----------------------------------------------------------------------------

# Routing layers give mA per um of width. The kit gives its cut layers in mA
# per cut (Via1 0.4 mA), not per square micron as the LEF syntax reads.
order = []
kinds = {}
limits = {}
layer = None
for number, line in enumerate(lef.read_text().splitlines(), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "LAYER" and len(words) == 2 and layer is None:
        layer = words[1]
        order.append(layer)
    elif layer and words[0] == "TYPE":
        kinds[layer] = words[1]
    elif layer and words[0] == "DCCURRENTDENSITY":
        if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
            fail(f"cannot parse {lef}:{number}: {line.strip()}")
        limits[layer] = float(words[2])
    elif layer and words[0] == "END" and words[1:] == [layer]:
        layer = None
if not limits:
    fail(f"{lef} has no DCCURRENTDENSITY")


def cut_between(lower, upper):
    if lower not in order or upper not in order:
        return None
    first, last = sorted([order.index(lower), order.index(upper)])
    between = [name for name in order[first + 1:last] if kinds.get(name) == "CUT"]
    metals = [name for name in order[first + 1:last] if kinds.get(name) == "ROUTING"]
    if len(between) != 1 or metals:
        return None
    return between[0]


# ----------------------------------------------------------------------------
# Supply shapes from the database
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not supplies:
    fail(f"{database} has no supply net")


def place(transform, box):
    # Orientations of rows and macros only
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    sign = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}.get(transform.getOrient())
    if sign is None:
        fail(f"instance orientation {transform.getOrient()} is not handled")
    xs = sorted([sign[0] * x0, sign[0] * x1])
    ys = sorted([sign[1] * y0, sign[1] * y1])
    dx, dy = transform.getOffset()
    return (xs[0] + dx, ys[0] + dy, xs[1] + dx, ys[1] + dy)


class Shapes:
    def __init__(self):
        self.rects = defaultdict(list)
        self.grid = defaultdict(list)
        self.vias = []
        self.via_grid = defaultdict(list)

    def add(self, layer, rect, origin="grid"):
        index = len(self.rects[layer])
        self.rects[layer].append(rect + (origin,))
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.grid[layer, bx, by].append(index)

    def add_via(self, cut, cuts, rect, boxes):
        index = len(self.vias)
        self.vias.append([cut, cuts, rect, 0.0])
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.via_grid[bx, by].append(index)
        for layer, box in boxes:
            self.add(layer, box)

    def holding(self, layer, points):
        x, y = points[0]
        found = []
        for index in self.grid.get((layer, x // BUCKET, y // BUCKET), []):
            rect = self.rects[layer][index]
            if all(inside(rect, point) for point in points):
                found.append(rect)
        return found

    def via_at(self, cut, points):
        span = (min(p[0] for p in points), min(p[1] for p in points),
                max(p[0] for p in points), max(p[1] for p in points))
        middle = ((span[0] + span[2]) / 2, (span[1] + span[3]) / 2)
        best = None
        for bx in range(span[0] // BUCKET, span[2] // BUCKET + 1):
            for by in range(span[1] // BUCKET, span[3] // BUCKET + 1):
                for index in self.via_grid.get((bx, by), []):
                    via = self.vias[index]
                    rect = via[2]
                    if via[0] != cut or not overlaps(rect, span):
                        continue
                    distance = abs((rect[0] + rect[2]) / 2 - middle[0]) + abs((rect[1] + rect[3]) / 2 - middle[1])
                    if best is None or distance < best[0]:
                        best = (distance, via)
        return best[1] if best else None


def overlaps(rect, span):
    return rect[0] - SLACK <= span[2] and span[0] <= rect[2] + SLACK and rect[1] - SLACK <= span[3] and span[1] <= rect[3] + SLACK


def inside(rect, point):
    return rect[0] - SLACK <= point[0] <= rect[2] + SLACK and rect[1] - SLACK <= point[1] <= rect[3] + SLACK


def via_boxes(sbox):
    definition = sbox.getBlockVia() or sbox.getTechVia()
    x, y = sbox.getViaXY()
    boxes = [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
             for box in definition.getBoxes()]
    cuts = [box for layer, box in boxes if layer.getType() == "CUT"]
    metals = [(layer.getName(), box) for layer, box in boxes if layer.getType() == "ROUTING"]
    if not cuts:
        fail(f"via {definition.getName()} has no cut")
    cut_layers = {layer.getName() for layer, box in boxes if layer.getType() == "CUT"}
    if len(cut_layers) != 1:
        fail(f"via {definition.getName()} spans {len(cut_layers)} cut layers")
    return cut_layers.pop(), len(cuts), metals


shapes = {}
for net in supplies:
    found = Shapes()
    for wire in net.getSWires():
        for sbox in wire.getWires():
            if sbox.isVia():
                cut, cuts, metals = via_boxes(sbox)
                found.add_via(cut, cuts, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), metals)
            else:
                found.add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                found.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and not box.isVia():
                    found.add(box.getTechLayer().getName(), place(transform, box), "pins")
    shapes[net.getName()] = found

# ----------------------------------------------------------------------------
# Segments and vias
# ----------------------------------------------------------------------------

# A wire segment is judged on the narrow side of the widest shape that holds
# both of its ends, because overlapping shapes carry the current together. A
# segment that leaves one shape for another takes the narrower of the two.
# A via's current is the sum over its rows in the file, shared by its cuts.
# The solver joins a via to nodes of its two layers that may lie outside it,
# so a row belongs to the nearest via of its cut layer that the row's span
# overlaps.
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

worst = {}
checked = defaultdict(int)
unplaced = []


def judge(layer, group, value, where):
    checked[layer, group] += 1
    ratio = value / limits[layer]
    if (layer, group) not in worst or ratio > worst[layer, group][0]:
        worst[layer, group] = (ratio, value, where)


def widest(found):
    return max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in found)


for net in supplies:
    name = net.getName()
    path = ir / f"{name}.current.csv"
    if not path.is_file():
        fail(f"{path} is missing for supply net {name}")
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if [field.strip() for field in next(reader, [])] != HEADER:
            fail(f"{path} does not start with the expected header")
        for number, row in enumerate(reader, 2):
            try:
                lower, x0, y0, upper, x1, y1, current = [field.strip() for field in row]
                ends = [(round(float(x0) * dbu), round(float(y0) * dbu)), (round(float(x1) * dbu), round(float(y1) * dbu))]
                amperes = abs(float(current))
            except ValueError:
                fail(f"cannot parse {path}:{number}: {','.join(row)}")
            rows += 1
            where = f"{name} ({float(x0):.2f}, {float(y0):.2f})"
            if lower == upper:
                if lower not in limits:
                    fail(f"{path}:{number}: {lower} has no DCCURRENTDENSITY")
                found = shapes[name].holding(lower, ends)
                if found:
                    width = widest(found)
                else:
                    first = shapes[name].holding(lower, ends[:1])
                    second = shapes[name].holding(lower, ends[1:])
                    if not first or not second:
                        unplaced.append(f"{path.name}:{number}")
                        continue
                    width = min(widest(first), widest(second))
                    found = first + second
                group = "grid" if any(rect[4] == "grid" for rect in found) else "pins"
                judge(lower, group, amperes * 1000.0 / (width / dbu), where)
            else:
                cut = cut_between(lower, upper)
                if cut is None:
                    fail(f"{path}:{number}: {lower} and {upper} are not joined by one cut layer")
                via = shapes[name].via_at(cut, ends)
                if via is None:
                    unplaced.append(f"{path.name}:{number}")
                    continue
                via[3] += amperes
    if rows == 0:
        fail(f"{path} has no segment")

    for cut, cuts, rect, amperes in shapes[name].vias:
        if amperes > 0.0:
            if cut not in limits:
                fail(f"{cut} has no DCCURRENTDENSITY")
            where = f"{name} ({(rect[0] + rect[2]) / 2 / dbu:.2f}, {(rect[1] + rect[3]) / 2 / dbu:.2f}), {cuts} cuts"
            judge(cut, "grid", amperes * 1000.0 / cuts, where)

if unplaced:
    fail(f"{len(unplaced)} rows lie on no supply shape of the database, first {unplaced[0]}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"  {'layer':10s} {'shapes':9s} {'items':>7s} {'worst':>9s} {'limit':>6s} {'unit':6s} {'ratio':>6s}  at")
for key in sorted(worst, key=lambda key: (order.index(key[0]), key[1])):
    layer, group = key
    ratio, value, where = worst[key]
    unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
    print(f"  {layer:10s} {group:9s} {checked[key]:7d} {value:9.4f} {limits[layer]:6.2f} {unit:6s} {ratio:6.3f}  {where}")

key = max(worst, key=lambda key: worst[key][0])
ratio = worst[key][0]
summary = (f"worst {ratio:.3f} of the limit on {key[0]} ({key[1]}), {sum(checked.values())} segments and vias "
           f"on {len(supplies)} supply nets ({ir})")
if ratio > 1.0:
    fail(summary)
print(f"check-em PASS: {summary}")
