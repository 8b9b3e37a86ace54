#!/usr/bin/env python3
# ============================================================================
# wrapper.py : one-instance top around a Liberty model
# ============================================================================

import re
import sys

library_path, out_path = sys.argv[1:3]
text = open(library_path).read()
cell = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)

# Bus widths from the type groups, directions from the bus and pin groups
widths = {}
for name, left, right in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+);\s*bit_to\s*:\s*(\d+);', text):
    widths[name] = (int(left), int(right))

ports = []
seen = set()
for kind, name, body in re.findall(r'\b(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*\w+;\s*)?direction\s*:\s*(\w+);', text):
    base = name.split("[")[0]
    if base in seen:
        continue
    seen.add(base)
    ports.append((base, body, widths.get(base) if kind == "bus" else None))

with open(out_path, "w") as out:
    out.write(f"// Written by scripts/views/wrapper.py from {library_path}\n")
    out.write(f"module {cell}_model (\n")
    out.write(",\n".join(f"    {name}" for name, _, _ in ports))
    out.write("\n);\n\n")
    for name, direction, width in ports:
        span = f" [{width[0]}:{width[1]}]" if width else ""
        out.write(f"    {direction}{span} {name};\n")
    out.write(f"\n    {cell} u_{cell} (\n")
    out.write(",\n".join(f"        .{name}({name})" for name, _, _ in ports))
    out.write("\n    );\n\nendmodule\n")
print(f"wrapper.py: {len(ports)} ports of {cell}")
