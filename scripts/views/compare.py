#!/usr/bin/env python3
# ============================================================================
# compare.py : Liberty model against the routed macro, one mode and corner
# ============================================================================

import sys

# An arc passes when |model - routed| <= TOLERANCE * max(|routed|, FLOOR_NS).
# The floor holds arcs near zero to 3 ps instead of a vanishing fraction.
TOLERANCE = 0.03
FLOOR_NS = 0.1
WORST_SHOWN = 8
FAILURES_SHOWN = 40


def read(path):
    arcs = {}
    unclocked = []
    repeated = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            continue
        kind, port, reference, edge, value, inner = fields
        if kind.startswith("unclocked"):
            unclocked.append((kind, port, edge, inner, float(value)))
            continue
        key = (kind, port, reference, edge)
        if key in arcs:
            repeated.append(key)
        arcs[key] = (float(value), inner)
    return arcs, unclocked, repeated


label = " ".join(sys.argv[1:-2])
routed_path, model_path = sys.argv[-2:]
routed, unclocked, routed_repeated = read(routed_path)
model, _, model_repeated = read(model_path)

# Each side gives one figure an arc, so a repeated arc would hide the other
failures = []
for key in routed_repeated:
    failures.append(f"{' '.join(key)} appears twice in the routed macro's arcs")
for key in model_repeated:
    failures.append(f"{' '.join(key)} appears twice in the model's arcs")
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

# Arcs by kind
kinds = {}
for _, (kind, _, _, _), _, _, _ in rows:
    kinds[kind] = kinds.get(kind, 0) + 1
summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))

rows.sort(key=lambda row: -row[0])
print(f"check-views {label}: {len(rows)} arcs compared ({summary}), worst {WORST_SHOWN}:")
print(f"    {'arc':<24} {'port':<22} {'reference':<14} {'edge':<5} {'routed':>9} {'model':>9} {'error':>7}  routed end")
for error, (kind, port, reference, edge), value, modelled, inner in rows[:WORST_SHOWN]:
    print(f"    {kind:<24} {port:<22} {reference:<14} {edge:<5} {value:9.4f} {modelled:9.4f} "
          f"{100 * error:6.2f}%  {inner}")

# A path that ends on no clocked check has no arc in a Liberty model
for kind, port, edge, inner, value in unclocked:
    print(f"    not in the model: {port} {edge} to {inner} ({value:.4f} ns, {kind}), no clock at the end")

if rows:
    error, key, value, modelled, _ = rows[0]
    print(f"check-views worst {label}: {100 * error:.2f}% {' '.join(key)}, routed {value:.4f} ns, "
          f"model {modelled:.4f} ns")
else:
    failures.append("no arcs")
if failures:
    for failure in failures[:FAILURES_SHOWN]:
        print(f"check-views FAIL {label}: {failure}")
    if len(failures) > FAILURES_SHOWN:
        print(f"check-views FAIL {label}: {len(failures) - FAILURES_SHOWN} more")
    sys.exit(1)
print(f"check-views PASS {label}: every arc within {100 * TOLERANCE:.0f}% (worst {100 * rows[0][0]:.2f}%)")
