#!/usr/bin/env python3
# ============================================================================
# liberty.py : Liberty view from the tool's model and measured arcs
# ============================================================================

import re
import sys

REPLACED_TYPES = ("setup_rising", "hold_rising", "rising_edge", "combinational",
                  "combinational_rise", "combinational_fall")

# Output edge of each table for an arc of each sense, by input edge
SENSES = {"positive_unate": {"rise/rise": "rise", "fall/fall": "fall"},
          "negative_unate": {"fall/rise": "rise", "rise/fall": "fall"}}


def read_arcs(path):
    clocks = {}
    checks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = fields[2]
            continue
        kind, port, clock, edge, value = fields[:5]
        if kind in ("setup", "hold"):
            group = checks.setdefault(port, {}).setdefault((clock, f"{kind}_rising"), {})
            if edge in group:
                sys.exit(f"liberty.py: two {kind} arcs of {port} {edge} against {clock}")
            group[edge] = float(value)
    return clocks, checks


# Check values at each slew of the data inputs and of the clocks, measured
# apart: {port: {(clock, timing type): {edge: {(group, slew): value}}}}
def read_check_sweep(path):
    slews = ["0"]
    shifted = {}
    for line in open(path):
        group, slew, kind, port, clock, edge, value = line.rstrip("\n").split("\t")[:7]
        if kind not in ("setup", "hold"):
            continue
        if slew not in slews:
            slews.append(slew)
        shifted.setdefault(port, {}).setdefault((clock, f"{kind}_rising"), {}) \
            .setdefault(edge, {})[(group, slew)] = float(value)
    return slews, shifted


# Table of one check arc over the constrained pin's slew (rows) and the
# related pin's slew (columns). The data slew acts on the data path and the
# clock slew on the clock tree, so their shifts from the ideal edges add.
def check_table(port, key, edge, base):
    shifts = check_shifts.get(port, {}).get(key, {}).get(edge, {})
    shifts[("data", "0")] = shifts[("clock", "0")] = base
    missing = [f"{group} {slew}" for slew in check_slews for group in ("data", "clock")
               if (group, slew) not in shifts]
    if missing:
        sys.exit(f"liberty.py: {key[1]} {port} {edge} against {key[0]} has no value at slews {', '.join(missing)}")
    return [[shifts[("data", data)] + shifts[("clock", clock)] - base for clock in check_slews]
            for data in check_slews]


# Tables of each output: {(related pin, timing type, sense): {edge: {(slew, load): (delay, slew)}}}.
# Clock-to-output tables relate to the clock's source pin and are the delays
# at each load with ideal clock edges, moved by the shift that each clock
# slew gives at the loads of the constraints. Combinational ones relate to
# the input, with one group for each sense that the input edges show.
def read_sweep(path, clocks):
    loads = []
    slews = []
    shifts = {}
    tables = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind, port, reference, edge = fields[:4]
        if kind == "shift":
            slew, delay = fields[4:]
            if slew not in slews:
                slews.append(slew)
            shifts.setdefault((port, reference, edge), {})[slew] = float(delay)
            continue
        if kind == "sweep":
            load, delay, slew = fields[4:]
            key = (clocks[reference], "rising_edge", None)
            points = [(input_slew, load) for input_slew in slews]
            delays = [float(delay) + shifts[(port, reference, edge)][input_slew]
                      - shifts[(port, reference, edge)][slews[0]] for input_slew in slews]
        else:
            input_slew, load, delay, slew = fields[4:]
            sense = next(name for name, edges in SENSES.items() if edge in edges)
            key = (reference, "combinational", sense)
            edge = SENSES[sense][edge]
            points = [(input_slew, load)]
            delays = [float(delay)]
        if load not in loads:
            loads.append(load)
        table = tables.setdefault(port, {}).setdefault(key, {}).setdefault(edge, {})
        for point, value in zip(points, delays):
            table[point] = (value, float(slew))
    return slews, loads, tables


def slew_index(slews):
    return ", ".join(f"{float(slew):.4f}" for slew in slews)


def table_lines(indent, group, template, axes, rows):
    lines = [f"{indent}{group}({template}) {{"]
    for number, axis in enumerate(axes, 1):
        lines.append(f'{indent}  index_{number}("{axis}");')
    for number, row in enumerate(rows):
        values = ", ".join(f"{value:.5f}" for value in row)
        head = f"{indent}  values(" if number == 0 else f"{indent}         "
        tail = ");" if number == len(rows) - 1 else ", \\"
        lines.append(f'{head}"{values}"{tail}')
    lines.append(f"{indent}}}")
    return lines


def timing_groups(port, clocks, indent):
    lines = []
    for (clock, timing_type), edges in sorted(checks.get(port, {}).items()):
        lines.append(f"{indent}timing() {{")
        lines.append(f'{indent}  related_pin : "{clocks[clock]}";')
        lines.append(f"{indent}  timing_type : {timing_type};")
        for edge in ("rise", "fall"):
            if edge in edges:
                rows = check_table(port, (clock, timing_type), edge, edges[edge])
                lines.extend(table_lines(f"{indent}  ", f"{edge}_constraint", "views_check",
                                         [slew_index(check_slews)] * 2, rows))
        lines.append(f"{indent}}}")
    axes = [slew_index(delay_slews), ", ".join(loads)]
    for (related, timing_type, sense), edges in sorted(tables.get(port, {}).items(), key=str):
        lines.append(f"{indent}timing() {{")
        lines.append(f'{indent}  related_pin : "{related}";')
        lines.append(f"{indent}  timing_type : {timing_type};")
        if sense:
            lines.append(f"{indent}  timing_sense : {sense};")
        for edge in ("rise", "fall"):
            points = edges.get(edge, {})
            if not points and sense:
                continue
            if len(points) != len(delay_slews) * len(loads):
                sys.exit(f"liberty.py: {port} has {len(points)} {edge} points for {len(delay_slews)} slews "
                         f"and {len(loads)} loads")
            for group, column in ((f"cell_{edge}", 0), (f"{edge}_transition", 1)):
                rows = [[points[(slew, load)][column] for load in loads] for slew in delay_slews]
                lines.extend(table_lines(f"{indent}  ", group, "views_delay", axes, rows))
        lines.append(f"{indent}}}")
    return lines


# ----------------------------------------------------------------------------
# Model from write_timing_model, arcs from boundary.tcl
# ----------------------------------------------------------------------------

model_path, arcs_path, checks_path, sweep_path, out_path, comment = sys.argv[1:7]
clocks, checks = read_arcs(arcs_path)
check_slews, check_shifts = read_check_sweep(checks_path)
delay_slews, loads, tables = read_sweep(sweep_path, clocks)
lines = open(model_path).read().splitlines()

out = []
pin = None
pin_depth = 0
depth = 0
written = set()
index = 0
while index < len(lines):
    line = lines[index]
    stripped = line.strip()

    if stripped.startswith("comment") and depth == 1:
        out.append(f'  comment                        : "{comment}";')
        index += 1
        continue

    if depth == 1 and stripped.startswith("nom_voltage"):
        out.append(line)
        voltage = re.search(r":\s*([0-9.]+)", stripped).group(1)
        out.append(f"  voltage_map (VDD, {voltage});")
        out.append("  voltage_map (VSS, 0.0);")
        index += 1
        continue

    # Supply pins become pg_pins, so that the cell's signal pins are the RTL's ports
    match = re.match(r'\s*pin\("(VDD|VSS)"\)\s*\{', line)
    if match:
        name = match.group(1)
        kind = "primary_power" if name == "VDD" else "primary_ground"
        indent = line[: len(line) - len(line.lstrip())]
        out.append(f'{indent}pg_pin("{name}") {{')
        out.append(f'{indent}  voltage_name : "{name}";')
        out.append(f"{indent}  pg_type : {kind};")
        out.append(f"{indent}}}")
        while lines[index].strip() != "}":
            index += 1
        index += 1
        continue

    if re.match(r"\s*area\s*:", line) and not stripped.endswith(";"):
        line = line.rstrip() + ";"

    # Templates of the measured tables in place of the tool's
    if depth == 1 and stripped.startswith("lu_table_template"):
        if "views_delay" not in "".join(out):
            out.append("  lu_table_template(views_delay) {")
            out.append("    variable_1 : input_net_transition;")
            out.append("    variable_2 : total_output_net_capacitance;")
            out.append(f'    index_1("{slew_index(delay_slews)}");')
            out.append(f'    index_2("{", ".join(loads)}");')
            out.append("  }")
            out.append("  lu_table_template(views_check) {")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append("    variable_2 : related_pin_transition;")
            out.append(f'    index_1("{slew_index(check_slews)}");')
            out.append(f'    index_2("{slew_index(check_slews)}");')
            out.append("  }")
        while lines[index].strip() != "}":
            index += 1
        index += 1
        continue

    # The tables count from the external load alone, so the timer must not
    # add the port's own net a second time as pin capacitance
    if pin in tables and stripped.startswith("capacitance"):
        line = line[: len(line) - len(line.lstrip())] + "capacitance : 0.0000;"

    match = re.match(r'(\s*)pin\("([^"]+)"\)\s*\{', line)
    if match:
        pin = match.group(2)
        pin_depth = depth
        pin_indent = match.group(1) + "  "

    # Drop the tool's check, clock-to-output and combinational groups. A group
    # without a timing type is combinational.
    if stripped == "timing() {" and pin is not None:
        group = [line]
        level = 1
        while level:
            index += 1
            group.append(lines[index])
            level += lines[index].count("{") - lines[index].count("}")
        types = [text.split(":")[1].strip(" ;") for text in group if text.strip().startswith("timing_type")]
        if not types or types[0] in REPLACED_TYPES:
            index += 1
            continue
        out.extend(group)
        index += 1
        continue

    depth += line.count("{") - line.count("}")
    if pin is not None and depth == pin_depth:
        out.extend(timing_groups(pin, clocks, pin_indent))
        written.add(pin)
        pin = None
    out.append(line)
    index += 1

missing = sorted((set(checks) | set(tables)) - written)
if missing:
    sys.exit(f"liberty.py: arcs for ports that the model lacks: {' '.join(missing)}")
with open(out_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
combinational = sum(1 for groups in tables.values() for key in groups if key[1] == "combinational")
print(f"liberty.py: {out_path} with check arcs on {len(checks)} inputs, delay tables on {len(tables)} outputs "
      f"and {combinational} combinational groups, over input slews {slew_index(delay_slews)} ns")
