#!/usr/bin/env python3
# ============================================================================
# vote_tb.py : builds and runs the pair_vote unit testbench
# ============================================================================

import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.vote import (ONE, VoteState, cycles, pack_vector, random_unit_vector,  # noqa: E402
                        same_word_distances, schedule, vote_stream, worst_case_cycles)

BUILD = os.path.join(ROOT, "build", "unit", "vote")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

SOURCES = [
    "rtl/aru_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_dp_512x32.sv",
    "rtl/vote_dot.sv",
    "rtl/vote_divide.sv",
    "rtl/vote_front.sv",
    "rtl/vote_table.sv",
    "rtl/vote_counters.sv",
    "rtl/pair_vote.sv",
    "tb/unit/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
    "tb/unit/vote_tb.sv",
]
KIT_SOURCES = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Cases:
    def __init__(self):
        self.lines = []
        self.state = VoteState()
        self.distances = {1: 0, 2: 0, 3: 0}
        self.saturated = 0
        self.worst = {}

    def note(self, text):
        self.lines.append(f"note {text}")

    def reset(self):
        self.state = VoteState()
        self.lines += ["reset", "idle"]

    def scan(self, check=True, wait=True):
        self.state.scan_done()
        self.lines += ["scan", "idle"] if wait else ["scan"]
        if check:
            self.check()

    def check(self):
        for word in range(512):
            self.lines.append(f"cc {word:x} {self.state.cc[word]:x}")
        for word in range(512):
            self.lines.append(f"ht {word:x} {self.state.ht[word]:x}")
        self.saturated += sum(1 for k in range(2048) if self.state.counter(k) == 255)

    def register(self, vectors, n, stars, parity, previous, step, period=0, check=True, begin=None):
        for rank in range(n):
            self.lines.append(f"vector {(parity << 7) | rank:x} {pack_vector(vectors[rank]):x}")
        ready = [(rank + 1) * period for rank in range(n)] if period else None
        if begin is None:
            expected = cycles(self.state, vectors, n, parity, previous, step, ready)
        else:
            expected = schedule(self.state, vectors, n, parity, previous, step, ready, begin)[1]
        stream = vote_stream(self.state, vectors, n, stars, parity, previous, step, ready)
        for distance, found in same_word_distances(stream).items():
            self.distances[distance] += found
        self.state.register(vectors, n, stars, parity, previous, step)
        if begin is None:
            self.lines.append("idle")
        self.lines.append(f"start {n} {stars} {parity} {int(previous)} {step:x} {period} {expected}")
        if check:
            self.check()
        return expected


def axis_vectors(offsets):
    # x only: the cosine of ranks r and s is 1 - (a_r + a_s) LSBs while a_r * a_s < 2^16
    return [(ONE - a, 0, 0) for a in offsets]


def build_cases():
    rng = random.Random(20261221)
    cases = Cases()
    cases.reset()

    cases.note("first frame, inserts only\n")
    first = [random_unit_vector(rng) for _ in range(40)]
    cases.register(first, 20, 24, 0, False, 600)

    cases.note("second frame, vectors ready one every 37 cycles\n")
    second = [random_unit_vector(rng) for _ in range(40)]
    cases.register(second, 24, 24, 1, True, 600, period=37)

    cases.note("counter scan, clears\n")
    cases.scan()

    cases.note("angle step 0, no pair has a bin\n")
    cases.register(first, 10, 10, 0, True, 0)

    cases.note("small angle step, bins beyond 255\n")
    cases.register(second, 16, 16, 1, True, 40)
    cases.register(first, 16, 16, 0, True, 40)

    cases.note("start in the cycle after a scan, held until the clears end\n")
    cases.scan(check=False, wait=False)
    # Clear writes in cycles 1 to 512 after the start, first stage from cycle 514
    cases.register(second, 12, 12, 1 - cases.state.last_parity, True, 600, begin=514)

    cases.note("fewer than two stars\n")
    cases.register(first, 1, 3, 1, True, 600, check=False)
    cases.register(first, 0, 3, 0, True, 600, check=False)
    cases.scan()

    cases.note("edge bins 0 and 255\n")
    edges = axis_vectors([0, 0, 0, 128, 127, 127, 200, 55])
    cases.register(edges, 8, 8, 1, False, 1)
    cases.register(edges, 8, 8, 0, True, 1)
    cases.scan()

    cases.note("clamped cosines, rounding ties, distance of exactly 256 steps\n")
    extremes = [((1 << 18) - 1, 0, 0), ((1 << 18) - 1, 0, 0), (-(1 << 18), 0, 0), (ONE, 0, 1 << 8),
                (ONE - 5, 0, 1 << 8), (1 << 8, 0, 0), (-(1 << 8), 0, 0), (0, 0, 0),
                (-(1 << 18), -(1 << 18), -(1 << 18)), ((1 << 18) - 1, (1 << 18) - 1, (1 << 18) - 1),
                (-(1 << 18), -(1 << 18), -(1 << 18))]
    cases.register(extremes, 11, 11, 1, True, 1)
    cases.register(extremes, 11, 11, 0, True, 1024)
    cases.register(extremes, 11, 11, 1, True, 0xFFFF)
    cases.scan()

    cases.note("N = 3 and 4, same-word votes, repeated without a scan until saturation\n")
    for k in range(24):
        stars = 3 + (k & 1)
        offsets = [rng.choice((4, 5, 6)) for _ in range(stars)]
        cases.register(axis_vectors(offsets), stars, stars, k & 1, k > 0, 1)
    cases.scan()

    for stars in (24, 32, 40):
        cases.note(f"every candidate bin full, N = {stars}\n")
        # The measured frame goes to the half that the last scan cleared
        clean = 1 - cases.state.last_parity
        fill = axis_vectors([4 + (rank % 3) for rank in range(stars)])
        cases.register(fill, stars, stars, 1 - clean, False, 1)
        full = axis_vectors([5] * stars)
        cases.worst[stars] = cases.register(full, stars, stars, clean, True, 1)
        if stars == 40:
            cases.note("the same frame again without a scan, counters saturate\n")
            cases.register(full, stars, stars, clean, True, 1)
        cases.scan()

    cases.note("counters after a reset\n")
    cases.reset()
    cases.check()
    return cases


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def main():
    cases = build_cases()
    failures = []
    for stars, measured in cases.worst.items():
        if measured != worst_case_cycles(stars):
            failures.append(f"full-bin case at N = {stars} takes {measured}, worst case {worst_case_cycles(stars)}")
    for distance, found in cases.distances.items():
        print(f"vote_tb.py: same-word votes at distance {distance}: {found}")
        if found == 0:
            failures.append(f"no same-word votes at distance {distance}")
    print(f"vote_tb.py: saturated counters seen: {cases.saturated}")
    if cases.saturated == 0:
        failures.append("no counter reached 255")

    os.makedirs(BUILD, exist_ok=True)
    case_file = os.path.join(BUILD, "vote_cases.txt")
    with open(case_file, "w") as handle:
        handle.write("\n".join(cases.lines) + "\n")

    sources = [os.path.join(ROOT, name) for name in SOURCES]
    sources += [os.path.join(KIT, name) for name in KIT_SOURCES]
    runs = {
        "verilator": (["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "+define+FUNCTIONAL", "--top-module", "vote_tb", "--Mdir", os.path.join(BUILD, "obj"),
                       "-o", "vote_tb"] + sources,
                      [os.path.join(BUILD, "obj", "vote_tb"), f"+cases={case_file}"]),
        # Four-state run: an unknown counter or bin word fails the comparison
        "icarus": (["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "vote_tb", "-o",
                    os.path.join(BUILD, "vote_tb.vvp")] + sources,
                   ["vvp", "-n", os.path.join(BUILD, "vote_tb.vvp"), f"+cases={case_file}"]),
    }
    for simulator, (build, command) in runs.items():
        result = subprocess.run(build, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-4000:], result.stderr[-4000:])
            failures.append(f"{simulator} build failed")
            continue
        run = subprocess.run(command, capture_output=True, text=True)
        summary = [line for line in run.stdout.splitlines() if line.startswith("vote_tb:")]
        print("\n".join(f"{simulator}: {line}" for line in summary))
        if run.returncode != 0 or "vote_tb: PASS" not in run.stdout:
            failures.append(f"{simulator} simulation did not pass")
        collisions = re.search(r"(\d+) same-cycle counter collisions", run.stdout)
        if not collisions or int(collisions.group(1)) == 0:
            failures.append(f"{simulator}: no read met a write of its word in the same cycle")

    for failure in failures:
        print(f"vote_tb.py: FAIL {failure}")
    if failures:
        return 1
    print("vote_tb.py: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
