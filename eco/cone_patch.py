#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : changed register cones as an odb edit script
# ============================================================================

import argparse
import hashlib
import json
import re
import sys

PATTERN_BITS = 1 << 16
FULL = (1 << PATTERN_BITS) - 1

# A net is matched to an existing one only when its patterns are mixed
# enough that a rare event cannot make two different functions look alike
MIN_MIXED = 1024


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_cells(paths):
    """cell -> {'inputs': [...], 'outputs': {pin: function or None}, 'state': bool}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "state": False}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if direction is None:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            if path_is_macro(path):
                cell["state"] = True
            cells[name] = cell
    return cells


def path_is_macro(path):
    return "sg13g2_sram" in path


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced Liberty group")


# Liberty functions: ! and ' invert, ^ binds before * & and juxtaposition,
# which bind before + and |
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"bad function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"bad function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return FULL if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ FULL
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(instance):
    """Registers keep their names; the type suffix that synthesis adds may not."""
    return instance.split("$", 1)[0]


class Netlist:
    def __init__(self, path, cells):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output"):
                self.declare(head, words[1])
            elif head in ("wire", "module", "endmodule"):
                continue
            elif head == "assign":
                left, right = words[1].split("=", 1)
                self.alias[plain(left)] = plain(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if match is None:
                    raise ValueError(f"{path}: cannot read '{statement[:80]}'")
                master, name, body = match.groups()
                if master not in cells:
                    raise ValueError(f"{path}: no Liberty cell {master}")
                pins = {pin: self.resolve(plain(net)) for pin, net in
                        re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
                self.instances[plain(name)] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin in list(pins):
                pins[pin] = self.resolve(pins[pin])
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin in cells[master]["outputs"]:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    def declare(self, kind, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", text.strip())
        names = []
        if match:
            high, low, base = int(match.group(1)), int(match.group(2)), plain(match.group(3))
            names = [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names = [plain(text)]
        (self.inputs if kind == "input" else self.outputs).update(names)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def split_statements(text):
    statement = []
    for token in re.findall(r"\\\S+\s|[^;\\]+|;|\\", text):
        if token == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(token)


# ----------------------------------------------------------------------------
# Random patterns
# ----------------------------------------------------------------------------

def leaf_pattern(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < PATTERN_BITS:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & FULL


def leaf_key(netlist, cells, net):
    """The name by which a net is known in both netlists, or None if logic drives it."""
    if net in ("1'b0", "1'h0"):
        return "const:0"
    if net in ("1'b1", "1'h1"):
        return "const:1"
    if net in netlist.inputs:
        return f"input:{net}"
    if net not in netlist.driver:
        return f"undriven:{net}"
    instance, pin = netlist.driver[net]
    master = netlist.instances[instance][0]
    if cells[master]["state"]:
        return f"state:{register_key(instance)}:{pin}"
    if cells[master]["outputs"][pin] in ("0", "1"):
        return f"const:{cells[master]['outputs'][pin]}"
    return None


def simulate(netlist, cells, compiled):
    values = {}
    pending = {}
    loads = {}
    ready = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell["state"]:
            continue
        inputs = [pins[pin] for pin in cell["inputs"] if pin in pins]
        unknown = 0
        for net in set(inputs):
            if leaf_key(netlist, cells, net) is None:
                unknown += 1
                loads.setdefault(net, []).append(name)
        pending[name] = unknown
        if unknown == 0:
            ready.append(name)

    def value(net):
        if net in values:
            return values[net]
        key = leaf_key(netlist, cells, net)
        if key == "const:0":
            result = 0
        elif key == "const:1":
            result = FULL
        else:
            result = leaf_pattern(key)
        values[net] = result
        return result

    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = {pin: value(pins[pin]) for pin in cell["inputs"] if pin in pins}
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            if function is None:
                raise ValueError(f"{master}.{pin} has no function")
            values[pins[pin]] = evaluate(compiled[(master, pin)], inputs)
            for load in loads.get(pins[pin], []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise ValueError(f"combinational loop or undriven logic at {sorted(stuck)[:5]}")
    return value


def sinks(netlist, cells):
    """Inputs of registers, clock gates and macros, and output ports."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if cells[master]["state"]:
            for pin in cells[master]["inputs"]:
                if pin in pins:
                    result[f"{register_key(name)}/{pin}"] = (name, pin, pins[pin])
    for port in netlist.outputs:
        result[f"port:{port}"] = (None, port, netlist.resolve(port))
    return result


# ----------------------------------------------------------------------------
# Database names
# ----------------------------------------------------------------------------

def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--db-nets", required=True)
    parser.add_argument("--prefix", default="spot_eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    compiled = {}
    for master, cell in cells.items():
        for pin, function in cell["outputs"].items():
            if function:
                compiled[(master, pin)] = compile_function(function)

    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    old_value = simulate(old, cells, compiled)
    new_value = simulate(new, cells, compiled)
    db_nets = set(open(arguments.db_nets).read().split())

    # Sinks whose function changed
    old_sinks = sinks(old, cells)
    new_sinks = sinks(new, cells)
    missing = sorted(set(old_sinks) ^ set(new_sinks))
    if missing:
        sys.exit(f"cone_patch.py: registers or pins differ between the netlists: {missing[:10]}")
    changed = sorted(key for key in new_sinks
                     if old_value(old_sinks[key][2]) != new_value(new_sinks[key][2]))
    for key in changed:
        instance, pin, _ = new_sinks[key]
        if instance is None:
            sys.exit(f"cone_patch.py: output port {pin} changed, which the stage does not patch")
        if pin in ("CLK", "A_CLK", "B_CLK"):
            sys.exit(f"cone_patch.py: clock pin of {instance} changed, which the stage does not patch")
        if cells[new.instances[instance][0]]["outputs"].get("GCLK", 0) != 0:
            sys.exit(f"cone_patch.py: clock gate {instance} changed, which the stage does not patch")

    # Existing nets by function, the old netlist's own name first
    by_pattern = {}
    for net in sorted(set(old.driver) | old.inputs):
        if leaf_key(old, cells, net) is not None:
            continue
        pattern = old_value(net)
        ones = pattern.bit_count()
        if MIN_MIXED <= ones <= PATTERN_BITS - MIN_MIXED and db_name(net) in db_nets:
            by_pattern.setdefault(pattern, []).append(net)

    def existing(net):
        if leaf_key(new, cells, net) is not None:
            return ("leaf", leaf_key(new, cells, net))
        candidates = by_pattern.get(new_value(net), [])
        if net in candidates:
            return ("net", net)
        if candidates:
            return ("net", candidates[0])
        return None

    # New cells, from each changed sink back to existing nets
    new_cells = []
    new_nets = {}
    reused = {}
    stack = [new_sinks[key][2] for key in changed]
    while stack:
        net = stack.pop()
        if net in new_nets or net in reused:
            continue
        found = existing(net)
        if found is not None:
            reused[net] = found
            continue
        instance, _ = new.driver[net]
        new_nets[net] = f"{arguments.prefix}_net_{len(new_nets)}"
        new_cells.append(instance)
        master, pins = new.instances[instance]
        for pin in cells[master]["inputs"]:
            stack.append(pins[pin])

    # Edit script
    old_register = {register_key(name): name for name in old.instances}
    lines = ["# Written by eco/cone_patch.py from the two synthesized netlists", ""]
    lines.append("# Nets of the new cells")
    for net in sorted(new_nets, key=lambda net: int(new_nets[net].rsplit("_", 1)[1])):
        lines.append(f"eco_new_net {new_nets[net]}")
    lines.append("")
    lines.append("# Existing nets that the new cells read")
    for net, (kind, name) in sorted(reused.items()):
        if kind == "net":
            lines.append(f"set reuse({tcl_word(net)}) [eco_existing_net {tcl_word(db_name(name))}]")
        elif name.startswith("state:"):
            register, pin = name[len("state:"):].rsplit(":", 1)
            lines.append(f"set reuse({tcl_word(net)}) "
                         f"[eco_output_net {tcl_word(db_name(old_register[register]))} {pin}]")
        elif name.startswith("input:"):
            lines.append(f"set reuse({tcl_word(net)}) [eco_input_net {tcl_word(name[len('input:'):])}]")
        elif name.startswith("const:"):
            lines.append(f"set reuse({tcl_word(net)}) [eco_tie_net {name[len('const:'):]}]")
        else:
            sys.exit(f"cone_patch.py: {net} is read but nothing drives it")
    lines.append("")
    lines.append("# New cells")
    for index, instance in enumerate(new_cells):
        master, pins = new.instances[instance]
        connections = []
        for pin in cells[master]["inputs"] + list(cells[master]["outputs"]):
            if pin not in pins:
                continue
            net = pins[pin]
            if net in new_nets:
                connections.append(f"{pin} [eco_net {new_nets[net]}]")
            else:
                connections.append(f"{pin} $reuse({tcl_word(net)})")
        lines.append(f"eco_new_cell {master} {arguments.prefix}_cell_{index} [list {' '.join(connections)}]")
    lines.append("")
    lines.append("# Changed sinks")
    for key in changed:
        instance, pin, net = new_sinks[key]
        target = f"[eco_net {new_nets[net]}]" if net in new_nets else f"$reuse({tcl_word(net)})"
        lines.append(f"eco_reconnect {tcl_word(db_name(old_sinks[key][0]))} {pin} {target}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    # The same sweep on the released netlist, as the estimate for the goals
    loads = {}
    for name, (master, pins) in old.instances.items():
        for pin in cells[master]["inputs"]:
            if pin in pins:
                loads.setdefault(pins[pin], set()).add((name, pin))
    for port in old.outputs:
        loads.setdefault(old.resolve(port), set()).add((None, port))
    touched = set(new_nets) | set(reused)
    work = []
    for key in changed:
        instance, pin, net = old_sinks[key]
        loads[net].discard((instance, pin))
        work.append(net)
    swept = set()
    while work:
        net = work.pop()
        touched.add(("old", net))
        if loads.get(net) or net not in old.driver:
            continue
        instance, _ = old.driver[net]
        master, pins = old.instances[instance]
        if instance in swept or cells[master]["state"] or cells[master]["outputs"].get(_, None) in ("0", "1"):
            continue
        swept.add(instance)
        for pin in cells[master]["inputs"]:
            if pin in pins:
                loads[pins[pin]].discard((instance, pin))
                work.append(pins[pin])

    # Buffers that the kit's fanout limit of 8 will need on the nets that
    # the new cells drive or read, by the loads of both netlists
    new_loads = {}
    for instance in new_cells:
        master, pins = new.instances[instance]
        for pin in cells[master]["inputs"]:
            if pin in pins:
                new_loads[pins[pin]] = new_loads.get(pins[pin], 0) + 1
    for key in changed:
        net = new_sinks[key][2]
        new_loads[net] = new_loads.get(net, 0) + 1
    buffers = 0
    for net, count in new_loads.items():
        if net in reused and reused[net][0] == "net":
            count += len(loads.get(reused[net][1], ()))
        while count > 8:
            groups = (count + 7) // 8
            buffers += groups
            count = groups

    types = {}
    for instance in new_cells:
        master = new.instances[instance][0]
        types[master] = types.get(master, 0) + 1
    summary = {
        "changed_sinks": changed,
        "new_cells": len(new_cells),
        "new_cell_types": dict(sorted(types.items())),
        "reused_nets": len([1 for kind, _ in reused.values() if kind == "net"]),
        "leaf_nets": len([1 for kind, _ in reused.values() if kind == "leaf"]),
        "removed_cells_estimate": len(swept),
        "fanout_buffers_estimate": buffers,
        "touched_nets_estimate": len(touched),
        "patterns": PATTERN_BITS,
    }
    json.dump(summary, open(arguments.summary, "w"), indent=2)
    print(f"cone_patch.py: {len(changed)} changed sinks, {len(new_cells)} new cells, "
          f"{summary['reused_nets']} existing nets and {summary['leaf_nets']} register or port nets read, "
          f"about {len(swept)} cells to remove, {buffers} fanout buffers and {len(touched)} nets to route")


if __name__ == "__main__":
    main()
