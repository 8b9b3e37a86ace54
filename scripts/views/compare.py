#!/usr/bin/env python3
# ============================================================================
# compare.py : Liberty model against the routed macro, one corner
# ============================================================================

import sys

# An arc passes when |model - routed| <= TOLERANCE * max(|routed|, FLOOR_NS).
# The floor holds arcs near zero to 3 ps instead of a vanishing fraction.
TOLERANCE = 0.03
FLOOR_NS = 0.1
WORST_SHOWN = 8


def read(path):
    arcs = {}
    unclocked = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            continue
        kind, port, clock, edge, value, inner = fields
        if kind == "unclocked":
            unclocked.append((port, edge, inner, float(value)))
            continue
        arcs[(kind, port, clock, edge)] = (float(value), inner)
    return arcs, unclocked


corner, routed_path, model_path = sys.argv[1:4]
routed, unclocked = read(routed_path)
model, _ = read(model_path)

failures = []
for key in sorted(set(routed) - set(model)):
    failures.append(f"{' '.join(key)} is in the routed macro but not in the model")
for key in sorted(set(model) - set(routed)):
    failures.append(f"{' '.join(key)} is in the model but not in the routed macro")

rows = []
for key in sorted(set(routed) & set(model)):
    value, inner = routed[key]
    difference = model[key][0] - value
    error = abs(difference) / max(abs(value), FLOOR_NS)
    rows.append((error, key, value, model[key][0], inner))
    if error > TOLERANCE:
        failures.append(f"{' '.join(key)}: model {model[key][0]:.4f} ns, routed {value:.4f} ns, "
                        f"{100 * error:.2f}% of {max(abs(value), FLOOR_NS):.4f} ns")

rows.sort(key=lambda row: -row[0])
print(f"check-views {corner}: {len(rows)} arcs compared, worst {WORST_SHOWN}:")
print(f"    {'arc':<24} {'port':<22} {'clock':<11} {'edge':<5} {'routed':>9} {'model':>9} {'error':>7}  routed end")
for error, (kind, port, clock, edge), value, modelled, inner in rows[:WORST_SHOWN]:
    print(f"    {kind:<24} {port:<22} {clock:<11} {edge:<5} {value:9.4f} {modelled:9.4f} {100 * error:6.2f}%  {inner}")

# The model has no arc for a path that ends on no clocked check
for port, edge, inner, value in unclocked:
    print(f"    not in the model: {port} {edge} to {inner} ({value:.4f} ns), no clock at the end")

if failures:
    for failure in failures[:40]:
        print(f"check-views FAIL {corner}: {failure}")
    if len(failures) > 40:
        print(f"check-views FAIL {corner}: {len(failures) - 40} more")
    sys.exit(1)
print(f"check-views PASS {corner}: every arc within {100 * TOLERANCE:.0f}% "
      f"(worst {100 * rows[0][0]:.2f}%)" if rows else f"check-views FAIL {corner}: no arcs")
sys.exit(0 if rows else 1)
