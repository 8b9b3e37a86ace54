#!/usr/bin/env python3
# ============================================================================
# cluster_tb.py : stimulus, expected close stream and run of cluster_tb
# ============================================================================
"""Writes star-field frames and the model's close stream for cluster_tb.sv,
builds the bench with Verilator and runs it.

    python3 tb/unit/cluster_tb.py --out build/unit/cluster [--seed 1] [--frames 12]
"""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import frontend  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")


# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------

def star_field(rng, width, height, stars, background):
    frame = [[background + rng.randrange(0, 12) for _ in range(width)] for _ in range(height)]
    for _ in range(stars):
        cx = rng.uniform(-2, width + 2)
        cy = rng.uniform(-2, height + 2)
        peak = rng.randrange(200, 4000)
        radius = rng.uniform(0.6, 2.5)
        reach = int(radius * 3) + 1
        for y in range(int(cy) - reach, int(cy) + reach + 1):
            for x in range(int(cx) - reach, int(cx) + reach + 1):
                if 0 <= x < width and 0 <= y < height:
                    d2 = (x - cx) ** 2 + (y - cy) ** 2
                    level = int(peak / (1.0 + d2 / (radius * radius)) ** 2)
                    frame[y][x] = min(4095, frame[y][x] + level)
    return frame


def stamp(frame, x0, y0, text, level):
    for dy, line in enumerate(text):
        for dx, c in enumerate(line):
            y, x = y0 + dy, x0 + dx
            if c == "#" and 0 <= y < len(frame) and 0 <= x < len(frame[0]):
                frame[y][x] = level


SHAPES = [
    ["#...#", "#...#", "#...#", "#####"],
    ["#.#.#.#", "#.#.#.#", ".#.#.#.", "......."],
    ["#.#.#.#..", "#.#.#.##.", "#.#.###..", "#.###....", "###......"],
    ["####...", "...#...", "####...", "#......", "####..."],
    ["#....#", ".#..#.", "..##..", ".#..#.", "#....#"],
]


def make_frame(rng, index):
    width = rng.choice([64, 96, 128, 160, 200, 256])
    height = rng.choice([64, 80, 128, 192, 256])
    background = rng.randrange(20, 200)
    threshold = rng.randrange(60, 300)
    stars = rng.randrange(width * height // 1000 + 5, width * height // 150 + 6)
    frame = star_field(rng, width, height, stars, background)
    for _ in range(rng.randrange(2, 14)):
        shape = rng.choice(SHAPES)
        stamp(frame, rng.randrange(-2, width), rng.randrange(-2, height), shape, rng.randrange(800, 4096))
    if index % 5 == 3:
        size = rng.randrange(40, max(41, min(width, height) - 8))
        x0, y0 = rng.randrange(0, width - size), rng.randrange(0, height - size)
        for y in range(y0, y0 + size):
            for x in range(x0, x0 + size):
                frame[y][x] = 4095
    config = {"width": width, "height": height, "threshold": threshold, "background": background}
    return frame, config


def star_grid(rng):
    """2048-pixel lines crossing 40 stars each, 51 pixels apart."""
    width, height = 2048, 24
    frame = [[30 + rng.randrange(0, 8) for _ in range(width)] for _ in range(height)]
    for row0 in range(-2, height, 9):
        for k in range(40):
            cx, cy = 20 + 51 * k + rng.uniform(-3, 3), row0 + rng.uniform(0, 2)
            peak = rng.randrange(800, 4000)
            for y in range(int(cy) - 3, int(cy) + 4):
                for x in range(int(cx) - 3, int(cx) + 4):
                    if 0 <= x < width and 0 <= y < height:
                        d2 = (x - cx) ** 2 + (y - cy) ** 2
                        frame[y][x] = min(4095, frame[y][x] + int(peak / (1.0 + d2 / 2.0) ** 2))
    return frame, {"width": width, "height": height, "threshold": 150, "background": 30}


def checkerboard():
    """One diagonal-connected cluster with 288 runs a line, 32 beyond the run list."""
    width, height = 576, 6
    frame = [[3000 if (x + y) % 2 == 0 else 0 for x in range(width)] for y in range(height)]
    return frame, {"width": width, "height": height, "threshold": 100, "background": 10}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_files(out, seed, frames, aborts=True, wide=False):
    rng = random.Random(seed)
    merge = frontend.ClusterMerge()
    descriptors = []
    pairs = []
    expected = []
    for index in range(frames):
        frame, config = make_frame(rng, index)
        if wide:
            frame, config = star_grid(rng)
        elif index == 5:
            frame, config = checkerboard()
        abort_line = 0
        partial = 0
        line_abort = 0
        if aborts and index % 4 == 2 and index != frames - 1:
            abort_line = rng.randrange(1, config["height"])
            partial = rng.randrange(0, config["width"] // 2)
            line_abort = int(index % 8 == 6 and partial > 0)
        tokens = frontend.frontend_tokens(frame, config)
        if abort_line:
            kept = []
            lines = 0
            for token in tokens:
                if lines == abort_line:
                    break
                kept.append(token)
                if token[0] == frontend.LINE_END:
                    lines += 1
            tokens = kept + [(frontend.FRAME_ABORT,)]
        first = len(merge.closes)
        frontend.merge_tokens(tokens, merge)
        for kind, record in merge.closes[first:]:
            if kind == frontend.CLOSE_CLUSTER:
                expected.append((kind << 152) | (record["sum"] << 128) | frontend.record_word(record))
            else:
                expected.append(kind << 152)
        gap = 1 if index % 3 == 1 and not wide else 0
        descriptors.append(config["width"] | config["height"] << 12 | config["threshold"] << 24 |
                           config["background"] << 36 | abort_line << 48 | gap << 60 | line_abort << 61 |
                           partial << 64)
        for y in range(config["height"]):
            for x in range(0, config["width"], 2):
                pairs.append(frame[y][x] | frame[y][x + 1] << 12)
    assert merge.clusters_dropped == 0
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "frames.hex"), "w") as f:
        for word in descriptors:
            f.write(f"{word:020x}\n")
    with open(os.path.join(out, "pairs.hex"), "w") as f:
        for word in pairs:
            f.write(f"{word:06x}\n")
    with open(os.path.join(out, "closes.hex"), "w") as f:
        for word in expected:
            f.write(f"{word:040x}\n")
    clusters = sum(1 for word in expected if word >> 152 == 0)
    saturated = sum(1 for kind, record in merge.closes if kind == frontend.CLOSE_CLUSTER and
                    record["sum"] == frontend.SUM_MAX)
    drops = (merge.runs_dropped, merge.line_overruns)
    return len(descriptors), len(pairs), len(expected), clusters, saturated, drops, merge.cost


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "cluster"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--stress", action="store_true",
                        help="no throttling and slow record reads: drops happen and only consistency is checked")
    parser.add_argument("--wide", action="store_true",
                        help="2048-pixel star grids at full pixel rate with 64 blanking cycles, no throttling")
    parser.add_argument("--no-aborts", action="store_true",
                        help="no aborted frames; the merge's busy cycles are then checked against the model")
    args = parser.parse_args()

    frames, pairs, closes, clusters, saturated, drops, cost = write_files(args.out, args.seed, args.frames,
                                                                          not (args.no_aborts or args.wide),
                                                                          args.wide)
    print(f"stimulus: {frames} frames, {pairs} pixel pairs, {closes} closes ({clusters} clusters, "
          f"{saturated} with saturated sum), {drops[0]} runs beyond the run list")

    sources = [os.path.join(ROOT, "rtl", name) for name in (
        "aru_pkg.sv", "clock_gate.sv", "sram_256x32.sv", "sram_256x64.sv", "merge_fifo.sv",
        "merge_label_pool.sv", "pixel_frontend.sv", "cluster_merge.sv")]
    sources.append(os.path.join(ROOT, "tb", "unit", "sg13g2_slgcp_1.sv"))
    sources += [os.path.join(SRAM_MODELS, name) for name in (
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v")]
    sources.append(os.path.join(ROOT, "tb", "unit", "cluster_tb.sv"))
    build = os.path.join(args.out, "obj")
    subprocess.run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal",
                    "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "cluster_tb",
                    "-Mdir", build, "-o", "cluster_tb"] + sources, check=True,
                   stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(build, "cluster_tb"), f"+dir={args.out}",
                             f"+frames={frames}", f"+closes={closes}", f"+seed={args.seed}",
                             f"+runs_dropped={drops[0]}", f"+line_overruns={drops[1]}"] +
                            ([f"+cost={cost}"] if args.no_aborts and not args.stress else []) +
                            (["+stress"] if args.stress else []) +
                            (["+blank=64"] if args.wide else []),
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "PASS" not in result.stdout:
        print(result.stderr, end="")
        sys.exit(1)


if __name__ == "__main__":
    main()
