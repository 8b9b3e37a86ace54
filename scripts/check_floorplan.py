#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed database against floorplan and scan targets
# ============================================================================

import os
import re
import sys

import odb

HALO = 20.0
CORRIDOR = 110.0
FRONTEND_STRIP = 150.0
UPPER_ROW_END = 150.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Database and settings
# ----------------------------------------------------------------------------

# A routed database adds the tree and repair buffers, so the starting
# utilization is judged on the placed one only
database_path, config_path = sys.argv[1], sys.argv[2]
if sys.argv[3:] not in ([], ["routed"]):
    sys.exit("FAIL usage: check_floorplan.py DATABASE CONFIG [routed]")
routed = sys.argv[3:] == ["routed"]
if not os.path.exists(database_path):
    sys.exit(f"FAIL no placed database at {database_path}")
config = settings(config_path)
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def um(value):
    return value / micron


def box_of(shape):
    return (um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()))


die = block.getDieArea()
width, height = um(die.xMax()), um(die.yMax())
die_points = [(um(p.getX()), um(p.getY())) for p in block.getDieAreaPolygon().getPoints()]
corners = [p for p in die_points if 0 < p[0] < width and 0 < p[1] < height]
check(len(set(corners)) == 1, "die is not an L with one inner corner")
notch_x, notch_y = corners[0] if corners else (0.0, 0.0)
check(abs(width / height - 1.6) < 0.01, f"bounding box {width:.1f} x {height:.1f} is not 1.6:1")
check(abs(height - float(config["ARU_BOX_HEIGHT"])) < 0.005,
      f"bounding box height {height:.2f} is not the frozen {config['ARU_BOX_HEIGHT']}")
check(abs(notch_x / width - 0.30) < 0.01 and abs(notch_y / height - 0.40) < 0.01,
      f"notch {notch_x:.1f} x {notch_y:.1f} is not 30% by 40%")
notch = (0.0, 0.0, notch_x, notch_y)
core = box_of(block.getCoreArea())
core_points = [(um(p.getX()), um(p.getY())) for p in block.getCoreAreaPolygon().getPoints()]
if core_points[0] == core_points[-1]:
    core_points = core_points[:-1]

# ----------------------------------------------------------------------------
# Utilization over the L and keep-outs
# ----------------------------------------------------------------------------

macros = {}
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macros[inst.getName()] = inst
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
        continue
    cell_area += area
    if inst.isPlaced():
        check(not overlaps(box_of(inst.getBBox()), notch), f"cell {inst.getName()} lies in the notch")
macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in macros.values())
utilization = (cell_area + macro_area) / polygon_area(core_points)
start = float(config["ARU_UTILIZATION"])
ceiling = float(config["ARU_UTILIZATION_MAX"])
print(f"utilization over the L: {100 * utilization:.1f}% (starting {100 * start:.0f}%, placed at most "
      f"{100 * ceiling:.0f}%)")
if routed:
    print("utilization not judged on a routed database")
else:
    check(start - 0.01 <= utilization <= ceiling,
          f"utilization {100 * utilization:.1f}% is outside {100 * start:.0f}% to {100 * ceiling:.0f}%")

macro_boxes = {name: box_of(inst.getBBox()) for name, inst in macros.items()}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = box_of(inst.getBBox())
    for name, macro in macro_boxes.items():
        halo = (macro[0] - HALO, macro[1] - HALO, macro[2] + HALO, macro[3] + HALO)
        if overlaps(box, halo):
            failures.append(f"cell {inst.getName()} lies within the halo of {name}")
            break

# ----------------------------------------------------------------------------
# SRAM rows and orientations
# ----------------------------------------------------------------------------

planned = {
    "u_merge/u_cm0": ("MX", "cluster south"),
    "u_merge/u_rl0": ("MX", "cluster south"),
    "u_merge/u_cm1": ("R0", "cluster top"),
    "u_merge/u_rl1": ("R0", "cluster top"),
    "u_centroid/u_sp": ("MX", "above corridor"),
    "u_centroid/u_uv": ("MX", "above corridor"),
    "u_vote/u_ht": ("R0", "north"),
    "u_vote/u_cc": ("R0", "north"),
}
found = {}
for name, inst in macros.items():
    for plan_name in planned:
        if re.fullmatch(re.escape(plan_name).replace("/", "[./]") + r"[./]u_macro", name.replace("\\", "")):
            found[plan_name] = inst
check(len(found) == len(planned) == len(macros), f"SRAMs found {sorted(found)} of {len(macros)} macros")

grid = db.getTech().getManufacturingGrid()
for name, (orientation, row) in planned.items():
    if name not in found:
        continue
    inst = found[name]
    x0, y0, x1, y1 = box_of(inst.getBBox())
    check(inst.getOrient() == orientation, f"{name} is {inst.getOrient()}, planned {orientation}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"), f"{name} is not fixed")
    check(inst.getLocation()[0] % grid == 0 and inst.getLocation()[1] % grid == 0, f"{name} is off the manufacturing grid")
    check(x0 >= core[0] and x1 <= core[2] and y0 >= core[1] and y1 <= core[3], f"{name} leaves the core")
    check(not overlaps((x0, y0, x1, y1), notch), f"{name} overlaps the notch")
    if row == "cluster south":
        check(abs(y0 - core[1]) < 0.01 and x0 >= notch_x + FRONTEND_STRIP,
              f"{name} is not flush south and east of the front-end strip")
    elif row == "cluster top":
        check(y1 <= notch_y - HALO + 0.01 and x0 >= notch_x + FRONTEND_STRIP, f"{name} is not at the top of the cluster band")
    elif row == "above corridor":
        check(y0 >= notch_y + CORRIDOR + HALO - 0.01, f"{name} intrudes into the chain corridor")
    else:
        check(abs(y1 - core[3]) < 0.01, f"{name} is not flush north")
    for other, other_box in macro_boxes.items():
        if other != inst.getName():
            check(not overlaps((x0, y0, x1, y1), other_box), f"{name} overlaps {other}")
for row in ("above corridor", "north"):
    boxes = [box_of(found[n].getBBox()) for n, (_, r) in planned.items() if r == row and n in found]
    if boxes:
        check(min(b[0] for b in boxes) - core[0] >= UPPER_ROW_END and core[2] - max(b[2] for b in boxes) >= UPPER_ROW_END,
              f"row '{row}' leaves under {UPPER_ROW_END:.0f} um free at an end")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check(layers == {"TopMetal1"}, f"supply pin {bterm.getName()} is on {sorted(layers)}, planned TopMetal1")
        continue
    shapes = [(bpin, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    check(len(shapes) == 1, f"pin {bterm.getName()} has {len(shapes)} shapes")
    if shapes:
        box = shapes[0][1]
        pins[bterm.getName()] = (box.getTechLayer().getName(), box_of(box))


def side(name):
    layer, (x0, y0, x1, y1) = pins[name]
    if abs(x0) < 0.01:
        return layer, "west", (y0 + y1) / 2
    if abs(x1 - width) < 0.01:
        return layer, "east", (y0 + y1) / 2
    if abs(y1 - height) < 0.01:
        return layer, "north", (x0 + x1) / 2
    if abs(x0 - notch_x) < 0.01 and y1 <= notch_y:
        return layer, "notch", (y0 + y1) / 2
    return layer, "elsewhere", 0.0


for name in pins:
    layer, edge, offset = side(name)
    if name.startswith("pix_") or name == "core_clk":
        check(edge == "notch" and layer == "Metal3", f"{name} is on {edge} {layer}, planned notch Metal3")
    elif name.startswith("chain_in_"):
        partner = name.replace("chain_in_", "chain_out_")
        check(edge == "west" and layer == "Metal3" and offset > notch_y, f"{name} is on {edge} {layer}")
        check(partner in pins and side(partner) == ("Metal3", "east", offset),
              f"{partner} is not on the east edge at the offset of {name} ({offset:.2f} um)")
    elif name.startswith("chain_out_"):
        check(name.replace("chain_out_", "chain_in_") in pins, f"{name} has no west partner")
    else:
        check(edge == "north", f"{name} is on {edge}, planned north")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers and clock gates."""
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [t for t in drivers[0].getInst().getITerms()
                  if t.getMTerm().getName() in ("A", "CLK") and t.getNet() is not None]
        net = inputs[0].getNet() if inputs else None
    return None


def scan_loads(net):
    """Scan data pins and output ports that a net reaches through buffers."""
    flops, ports, pending, visited = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        ports += [b.getName() for b in current.getBTerms() if b.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
            elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                pending += [t.getNet() for t in inst.getITerms() if t.isOutputSignal()]
    return flops, ports


chains = int(config["ARU_SCAN_CHAINS"])
scan_flops = [i for i in block.getInsts() if i.findITerm("SCD") is not None]
seen = set()
for index in range(chains):
    port = block.findBTerm(f"scan_in[{index}]")
    flops, ports = scan_loads(port.getNet() if port else None)
    length, domains, last, ends = 0, set(), None, False
    while len(flops) == 1 and not ports:
        flop = flops[0]
        if flop.getName() in seen:
            failures.append(f"scan chain {index} loops at {flop.getName()}")
            break
        seen.add(flop.getName())
        domains.add(clock_root(flop.findITerm("CLK")))
        length += 1
        last = flop
        flops, ports = scan_loads(flop.findITerm("Q").getNet())
    ends = not flops and ports == [f"scan_out[{index}]"]
    print(f"scan chain {index}: {length} flops, clocks {sorted(d or '?' for d in domains)}")
    check(length > 0 and ends, f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
    check(len(domains) == 1 and None not in domains, f"scan chain {index} spans clocks {domains}")
    check(last is None or "first_stage" not in last.getName(), f"scan chain {index} ends on a synchronizer's first stage")
check(len(seen) == len(scan_flops), f"{len(scan_flops) - len(seen)} scan flops are on no chain")
for inst in scan_flops:
    enable = inst.findITerm("SCE").getNet()
    check(enable is not None, f"{inst.getName()} has no scan enable")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

check(config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and config.get("MAX_ROUTING_LAYER") in SIGNAL_LAYERS,
      "routing layers are set beyond Metal1 to Metal5")
for name, (layer, _) in pins.items():
    check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                check(layer is None or layer.getName() != "TopMetal2", f"supply {net.getName()} uses TopMetal2")
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING":
                check(layer.getName() in SIGNAL_LAYERS, f"net {net.getName()} is routed on {layer.getName()}")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

unique = sorted(set(failures))
placement = {}
for message in unique:
    if message.startswith("cell ") and " lies " in message:
        cell, where = message[5:].split(" lies ", 1)
        placement.setdefault(where, []).append(cell)
    else:
        print("FAIL", message)
for where, cells in placement.items():
    print(f"FAIL {len(cells)} cells lie {where}, {cells[0]} first")
print(f"{len(unique)} failed checks")
sys.exit(1 if failures else 0)
