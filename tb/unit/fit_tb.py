#!/usr/bin/env python3
# ============================================================================
# fit_tb.py : builds and runs the attitude_fit unit testbench
# ============================================================================

import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fit  # noqa: E402
from model.vote import VoteState, pack_vector  # noqa: E402

BUILD = os.path.join(ROOT, "build", "FIT", "unit")
CASE_WORDS = 800
SOURCES = ["aru_pkg.sv", "fit_multiplier.sv", "fit_root.sv", "fit_divider.sv", "fit_scan.sv",
           "attitude_fit.sv"]


def counters_from(table, stars):
    cc = [0] * 512
    for (i, k), value in table.items():
        index = i * stars + k
        cc[index >> 2] |= min(value, 255) << (8 * (index & 3))
    return cc


def image(name, n, stars, parity, previous_valid, step, cc, current, previous, stalls=False):
    q, m, code = fit.fit(cc, n, stars, current, previous, step, previous_valid)
    cycles = fit.cycles(n, stars, m, code)
    uv = [0] * 256
    for i, v in enumerate(current):
        uv[(parity << 7) | i] = pack_vector(v)
    for k, v in enumerate(previous):
        uv[((1 - parity) << 7) | k] = pack_vector(v)
    head = n | (stars << 6) | (parity << 12) | (previous_valid << 13) | (step << 16)
    head |= int(stalls) << 40
    words = [head] + cc + uv + [x & 0xFFFFFF for x in q] + [m, code, cycles]
    words += [0] * (CASE_WORDS - len(words))
    print(f"{name:34s} m {m:2d} code {code} cycles {cycles} q {[hex(x & 0xFFFFFF) for x in q]}")
    return words, (q, m, code)


def rotated_case(rng, n, stars, degrees, shift, noise):
    field = fit.star_field(rng, n + shift, 20.0)
    turn = fit.random_rotation(rng, degrees)
    seen = fit.observe(field, turn)
    previous = [fit.to_q17(v) for v in field[:n]]
    current = [fit.to_q17(v) for v in seen[shift:] + seen[:shift]][:n]
    truth = {i: i + shift for i in range(n - shift)}
    cc = fit.synthetic_counters(n, stars, truth, rng, noise)
    return cc, current, previous


def build_cases():
    rng = random.Random(11)
    cases = []

    # No rotation
    field = [fit.to_q17(v) for v in fit.star_field(rng, 32, 20.0)]
    cc = fit.synthetic_counters(32, 32, {i: i for i in range(32)}, rng, 3)
    words, result = image("no rotation", 32, 32, 0, 1, 32, cc, field, field)
    assert result[0] == (fit.QUAT_ONE, 0, 0, 0) and result[2] == fit.SOLVED
    cases.append(words)

    # Rotations
    for n, stars, degrees, shift, parity in ((32, 32, 1.5, 2, 1), (24, 30, 0.7, 4, 0),
                                              (16, 27, 2.0, 3, 1), (8, 32, 0.2, 2, 0),
                                              (30, 31, 1.0, 6, 0), (5, 3 + 2, 3.0, 1, 1)):
        cc, current, previous = rotated_case(rng, n, stars, degrees, shift, 1)
        words, result = image(f"rotation n {n} stars {stars}", n, stars, parity, 1, 40, cc,
                              current, previous)
        assert result[2] == fit.SOLVED
        cases.append(words)

    # Half turn about the boresight, where q0 is near zero and the sign rule decides
    field = fit.star_field(rng, 12, 20.0)
    seen = fit.observe(field, (0.0, 0.0, 0.0, 1.0))
    previous = [fit.to_q17(v) for v in field]
    current = [fit.to_q17(v) for v in seen]
    cc = fit.synthetic_counters(12, 32, {i: i for i in range(12)}, rng, 1)
    words, result = image("half turn about the boresight", 12, 32, 0, 1, 32, cc, current, previous)
    assert result[2] == fit.SOLVED and abs(result[0][0]) < 64 and result[0][3] > 0
    cases.append(words)

    # Counters from the vote model on a rotated field
    field = fit.star_field(rng, 32, 20.0)
    turn = fit.random_rotation(rng, 0.8)
    previous = [fit.to_q17(v) for v in field[:28]]
    current = [fit.to_q17(v) for v in fit.observe(field, turn)[3:31]]
    state = VoteState()
    state.register(previous, 28, 32, 0, 0, 32)
    state.register(current, 28, 32, 1, 1, 32)
    words, result = image("vote model counters", 28, 32, 1, 1, 32, state.cc, current, previous)
    cases.append(words)

    # Two current stars claim one previous star
    field = [fit.to_q17(v) for v in fit.star_field(rng, 10, 20.0)]
    table = {(i, i): 9 for i in range(10)}
    table[(2, 2)] = 15
    table[(4, 2)] = 12
    table[(6, 2)] = 12
    words, result = image("shared previous star, kept", 10, 32, 0, 1, 32,
                          counters_from(table, 32), field, field)
    assert result == ((fit.QUAT_ONE, 0, 0, 0), 8, fit.SOLVED)
    cases.append(words)
    table[(2, 2)] = 9
    words, result = image("shared previous star, taken", 10, 32, 0, 1, 32,
                          counters_from(table, 32), field, field)
    assert result[1:] == (8, fit.TRIANGLE_FAILED)
    cases.append(words)

    # Fewer than three matches
    table = {(0, 0): 5, (1, 1): 5, (2, 3): 1, (3, 2): 1}
    words, result = image("two matches", 10, 32, 0, 1, 32, counters_from(table, 32), field, field)
    assert result[2] == fit.FEW_MATCHES
    cases.append(words)

    # Failed triangle: the star with the most votes moved
    moved = list(field)
    moved[0] = field[9]
    table = {(i, i): 9 for i in range(9)}
    table[(0, 0)] = 20
    words, result = image("failed triangle", 10, 32, 1, 1, 32, counters_from(table, 32), moved,
                          field)
    assert result[2] == fit.TRIANGLE_FAILED
    cases.append(words)

    # No previous frame
    words, result = image("no previous frame", 10, 32, 0, 0, 32, counters_from(table, 32), field,
                          field)
    assert result[2] == fit.NO_PREVIOUS
    cases.append(words)

    # Vector reads that wait for their grant
    cc, current, previous = rotated_case(rng, 12, 32, 1.2, 2, 1)
    words, result = image("grant stalls", 12, 32, 0, 1, 32, cc, current, previous, stalls=True)
    cases.append(words)
    return cases


def main():
    cases = build_cases()
    os.makedirs(BUILD, exist_ok=True)
    case_file = os.path.join(BUILD, "fit_cases.hex")
    with open(case_file, "w") as handle:
        handle.write(f"{len(cases):016x}\n")
        for words in cases:
            handle.write("\n".join(f"{w & (2**64 - 1):016x}" for w in words) + "\n")

    sources = [os.path.join(ROOT, "rtl", s) for s in SOURCES]
    sources.append(os.path.join(ROOT, "tb", "unit", "fit_tb.sv"))
    build = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", "fit_tb", "--Mdir", os.path.join(BUILD, "obj"),
             "-o", "fit_tb"] + sources
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        print("fit_tb.py: FAIL, Verilator build failed")
        return 1
    run = subprocess.run([os.path.join(BUILD, "obj", "fit_tb"), f"+cases={case_file}"],
                         capture_output=True, text=True)
    print(run.stdout)
    if run.returncode != 0 or "fit_tb PASS" not in run.stdout:
        print(run.stderr[-2000:])
        print("fit_tb.py: FAIL")
        return 1
    print("fit_tb.py: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
