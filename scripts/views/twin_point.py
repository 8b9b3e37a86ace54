#!/usr/bin/env python3
# ============================================================================
# twin_point.py : the load-axis point that a bad twin model must change
# ============================================================================

# Usage: python3 scripts/views/twin_point.py LIB POINTS PIN SDC_LOAD
#
# Prints the 1-based index of the point of PIN's load axis in LIB next to
# the twin's load of PIN (from the POINTS file of the twin comparison), on
# the side away from the SDC's load. Raising that point changes the model's
# delay at the twin's load and leaves it unchanged at the SDC's load, so
# that check-views-bad can expect the twin comparison to fail and the sdc
# comparison to pass. Fails when no such point exists.

import re
import sys


def fail(message):
    print(f"twin_point.py FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: twin_point.py LIB POINTS PIN SDC_LOAD")
lib, points, pin, sdc_load = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

twin = None
with open(points) as handle:
    for line in handle:
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0] == "load" and fields[1] == pin:
            twin = float(fields[2])
if twin is None:
    fail(f"no load of {pin} in {points}")

text = open(lib).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    fail(f"no pin {pin} in {lib}")
match = re.search(r'index_2\("([^"]*)"\)', text[start:])
if match is None:
    fail(f"no load axis for {pin} in {lib}")
axis = [float(value) for value in match.group(1).split(",")]

if twin in axis or sdc_load == twin:
    fail(f"the twin's load {twin} pF lies on a point or on the SDC's load")
if twin < sdc_load:
    below = [index for index, value in enumerate(axis) if value < twin]
    if not below:
        fail(f"no point below the twin's load {twin} pF")
    index = below[-1]
else:
    above = [index for index, value in enumerate(axis) if value > twin]
    if not above:
        fail(f"no point above the twin's load {twin} pF")
    index = above[0]
# A point between the two loads (or on the SDC's) keeps them in different
# intervals of the axis, so the SDC's load does not see the raised point
if twin < sdc_load:
    apart = any(twin < value <= sdc_load for value in axis)
else:
    apart = any(sdc_load <= value < twin for value in axis)
if not apart:
    fail(f"the twin's load {twin} pF and the SDC's load {sdc_load} pF share an interval of the axis")
print(index + 1)
