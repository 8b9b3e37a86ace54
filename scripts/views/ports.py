#!/usr/bin/env python3
# ============================================================================
# ports.py : view ports against the RTL top's ports
# ============================================================================

import csv
import re
import sys


def rtl_ports(path):
    ports = set()
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)", line)
        if not match:
            continue
        direction, left, right, name = match.groups()
        left, right = int(left), int(right)
        if left == right == 0:
            ports.add((name, direction))
            continue
        for bit in range(min(left, right), max(left, right) + 1):
            ports.add((f"{name}[{bit}]", direction))
    return ports


def liberty_ports(path):
    text = open(path).read()
    return set(re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);', text))


def lef_ports(path):
    ports = set()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", open(path).read(), flags=re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        ports.add((name, direction))
    return ports


def netlist_ports(path):
    ports = set()
    for line in open(path):
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
        if not match:
            if re.match(r"\s*(wire|sg13g2_|RM_)", line):
                break
            continue
        direction, left, right, name = match.groups()
        if left is None:
            ports.add((name, direction))
            continue
        for bit in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
            ports.add((f"{name}[{bit}]", direction))
    return ports


def csv_ports(path):
    with open(path) as handle:
        return {(row["name"], row["direction"]) for row in csv.DictReader(handle)}


reference_path, *views = sys.argv[1:]
reference = rtl_ports(reference_path)
if not reference:
    sys.exit(f"ports.py FAIL: no ports read from {reference_path}")

status = 0
for path in views:
    if path.endswith(".lib"):
        found = liberty_ports(path)
    elif path.endswith(".lef"):
        found = lef_ports(path)
    elif path.endswith(".v"):
        found = netlist_ports(path)
    else:
        found = csv_ports(path)
    missing = sorted(reference - found)
    extra = sorted(found - reference)
    if missing or extra:
        status = 1
        print(f"ports.py FAIL: {path} lacks {missing[:6]} and adds {extra[:6]} "
              f"({len(missing)} missing, {len(extra)} extra)")
    else:
        print(f"ports.py PASS: {path} has the {len(reference)} port bits of the RTL top")
sys.exit(status)
