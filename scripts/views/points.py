#!/usr/bin/env python3
# ============================================================================
# points.py : port loads and slews of one model comparison
# ============================================================================

import re
import sys


def read_pins(path):
    pins = {}
    name = None
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            name = match.group(1)
            pins[name] = {}
            continue
        match = re.match(r"\s*(direction|capacitance)\s*:\s*([\w.]+)\s*;", line)
        if match and name is not None and match.group(1) not in pins[name]:
            pins[name][match.group(1)] = match.group(2)
    return pins


# Every distinct index_1 axis of the file
def read_axes(path):
    return {tuple(float(value) for value in axis.split(","))
            for axis in re.findall(r'index_1\s*\(\s*"([^"]+)"\s*\)', open(path).read())}


def template_axis(path, variable):
    text = open(path).read()
    for body in re.findall(r"lu_table_template\s*\(\s*\w+\s*\)\s*\{([^}]*)\}", text):
        if re.search(rf"variable_1\s*:\s*{variable}\s*;", body):
            axis = re.search(r'index_1\s*\(\s*"([^"]+)"\s*\)', body)
            if axis:
                return tuple(float(value) for value in axis.group(1).split(","))
    return None


# The two points of an axis on either side of value, or None when value lies
# on a point or outside the axis
def bracket(axis, value):
    for low, high in zip(axis, axis[1:]):
        if low < value < high:
            return low, high
    return None


def fail(message):
    sys.exit(f"points.py FAIL: {message}")


kind, model_path, cells_path, out_path = sys.argv[1:5]
value = float(sys.argv[5]) if len(sys.argv) > 5 and sys.argv[5] else None
model_name = model_path.rsplit("/", 1)[-1]
cells_name = cells_path.rsplit("/", 1)[-1]
pins = read_pins(model_path)
inputs = sorted(name for name, fields in pins.items() if fields.get("direction") == "input")
outputs = sorted(name for name, fields in pins.items() if fields.get("direction") == "output")
if not inputs or not outputs:
    fail(f"{model_name} has {len(inputs)} input and {len(outputs)} output pins")

# ----------------------------------------------------------------------------
# Lines of kind, port, value and source
# ----------------------------------------------------------------------------

lines = []
if kind == "twin":
    # An abutted instance's chain_out_* pins drive its twin's chain_in_*
    # pins with no wire between them
    chain = [name for name in outputs if name.startswith("chain_out_")]
    if not chain:
        fail(f"{model_name} has no chain_out_* pins")
    loads = []
    for name in chain:
        twin = name.replace("chain_out_", "chain_in_", 1)
        if "capacitance" not in pins.get(twin, {}):
            fail(f"{name} has no twin pin {twin} with a capacitance in {model_name}")
        load = float(pins[twin]["capacitance"])
        if load <= 0:
            fail(f"{twin} has a capacitance of {load} pF in {model_name}")
        lines.append(("load", name, f"{load:.4f}", f"capacitance of {twin} in {model_name}"))
        loads.append(load)
    summary = (f"{len(chain)} chain outputs at the capacitance of the twin's chain_in pin in {model_name}, "
               f"{min(loads):.4f} to {max(loads):.4f} pF")

elif kind == "load":
    if value is None:
        fail("no load given")
    axes = read_axes(model_path)
    if not axes:
        fail(f"{model_name} has no table axis")
    brackets = {bracket(axis, value) for axis in axes}
    if None in brackets:
        fail(f"a load of {value} pF lies on a point or outside an axis of {model_name}")
    between = ", ".join(f"{low} and {high}" for low, high in sorted(brackets))
    lines = [("load", name, f"{value:.4f}", f"between points {between} pF of {model_name}")
             for name in outputs]
    summary = f"{len(outputs)} outputs at {value:.4f} pF, between the points {between} pF of {model_name}"

elif kind == "slew":
    # The model's arcs carry no input slew axis, so the slew is placed
    # between points of the kit's axis, on which the macro's own input
    # cells are characterized
    if value is None:
        fail("no slew given")
    axis = template_axis(cells_path, "input_net_transition")
    if axis is None:
        fail(f"{cells_name} has no template over input_net_transition")
    points = bracket(axis, value)
    if points is None:
        fail(f"a slew of {value} ns lies on a point or outside the axis of {cells_name}")
    low, high = points
    model_axis = template_axis(model_path, "input_net_transition")
    lines = [("slew", name, f"{value:.4f}", f"between points {low} and {high} ns of {cells_name}")
             for name in inputs]
    summary = (f"{len(inputs)} inputs at {value:.4f} ns, between the points {low} and {high} ns of the "
               f"input_net_transition axis of {cells_name}; "
               + ("the model has no such axis" if model_axis is None else
                  f"the model's axis is {', '.join(str(point) for point in model_axis)}"))

else:
    fail(f"unknown comparison {kind}")

with open(out_path, "w") as out:
    for line in lines:
        out.write("\t".join(line) + "\n")
print(f"points.py {kind}: {summary}")
