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


def template_axes(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        templates[name] = {int(number): (variable, re.search(rf'index_{number}\s*\(\s*"([^"]+)"', body))
                           for number, variable in re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body)}
    return templates


def parse_axis(text):
    return tuple(float(value) for value in text.split(","))


# Every distinct axis of the file's tables over one of the variables, each
# table's own index in place of its template's
def read_axes(path, variables):
    text = open(path).read()
    templates = template_axes(text)
    axes = set()
    for name, body in re.findall(r"\w+\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}", text):
        for number, (variable, template_index) in templates.get(name, {}).items():
            if variable not in variables:
                continue
            index = re.search(rf'index_{number}\s*\(\s*"([^"]+)"', body) or template_index
            if index:
                axes.add(parse_axis(index.group(1)))
    return axes


def template_axis(path, variable):
    for numbered in template_axes(open(path).read()).values():
        for name, index in numbered.values():
            if name == variable and index:
                return parse_axis(index.group(1))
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
    axes = read_axes(model_path, ("total_output_net_capacitance",))
    if not axes:
        fail(f"{model_name} has no load axis")
    brackets = {bracket(axis, value) for axis in axes}
    if None in brackets:
        fail(f"a load of {value} pF lies on a point or outside an axis of {model_name}")
    between = ", ".join(f"{low} and {high}" for low, high in sorted(brackets))
    lines = [("load", name, f"{value:.4f}", f"between points {between} pF of {model_name}")
             for name in outputs]
    summary = f"{len(outputs)} outputs at {value:.4f} pF, between the points {between} pF of {model_name}"

elif kind == "slew":
    # The slew must lie between points of the model's slew axes and of the
    # kit's, on which the macro's own input cells are characterized
    if value is None:
        fail("no slew given")
    axis = template_axis(cells_path, "input_net_transition")
    if axis is None:
        fail(f"{cells_name} has no template over input_net_transition")
    points = bracket(axis, value)
    if points is None:
        fail(f"a slew of {value} ns lies on a point or outside the axis of {cells_name}")
    axes = read_axes(model_path, ("input_net_transition", "related_pin_transition", "constrained_pin_transition"))
    if not axes:
        fail(f"{model_name} has no slew axis")
    brackets = {bracket(model_axis, value) for model_axis in axes}
    if None in brackets:
        fail(f"a slew of {value} ns lies on a point or outside an axis of {model_name}")
    low, high = points
    between = ", ".join(f"{model_low} and {model_high}" for model_low, model_high in sorted(brackets))
    lines = [("slew", name, f"{value:.4f}", f"between points {between} ns of {model_name}, "
              f"{low} and {high} ns of {cells_name}") for name in inputs]
    summary = (f"{len(inputs)} inputs at {value:.4f} ns, between the points {between} ns of the slew axes of "
               f"{model_name} and {low} and {high} ns of the input_net_transition axis of {cells_name}")

else:
    fail(f"unknown comparison {kind}")

with open(out_path, "w") as out:
    for line in lines:
        out.write("\t".join(line) + "\n")
print(f"points.py {kind}: {summary}")
