# ============================================================================
# queue_search.py : random frames under the throughput rule's first two
#                   conditions, run through the queue model
# ============================================================================
"""Random search for queue losses under the first two conditions of the
front-end specification's throughput rule.

    python3 -m model.queue_search SEED COUNT

draws COUNT random binary frames (2 to 8 lines of 16 to 2048 pixels, rows of
random pixels, dot combs, half rows and random runs) with random pair timing,
keeps those that meet both conditions with the cycle counts of
model.frontend.ClusterMerge, and runs them through the queue model. It prints
every frame that loses a run to the queue (runs beyond the 256 of a line are
not counted) and a summary line with the longest wait. The search is a
sample, not a proof: a frame it does not draw is not covered.
"""

import random
import sys

from model import frontend as fe


def _config(frame):
    return {"width": len(frame[0]), "height": len(frame), "threshold": 0, "background": 0}


def random_frame(rng):
    width = rng.choice([16, 32, 64, 128, 256, 512, 1024, 2048])
    frame = []
    for _ in range(rng.randint(2, 8)):
        density = rng.choice([0.05, 0.2, 0.5, 0.8, 0.95])
        kind = rng.random()
        if kind < 0.3:
            row = [int(rng.random() < density) for _ in range(width)]
        elif kind < 0.5:
            pitch = rng.choice([2, 4, 8, 16])
            row = [int(x % pitch == 0) for x in range(width)]
        elif kind < 0.65:
            start = rng.randrange(width)
            row = [int(x >= start) for x in range(width)]
        else:
            row = [0] * width
            x = 0
            while x < width:
                length = rng.randint(1, rng.choice([1, 3, 10, 50]))
                gap = rng.randint(1, rng.choice([1, 2, 8, 30]))
                for i in range(x, min(width, x + length)):
                    row[i] = 1
                x += length + gap
        frame.append(row)
    return frame


def search(seed, count):
    rng = random.Random(seed)
    met = losses = 0
    longest = 0
    for _ in range(count):
        frame = random_frame(rng)
        line_blank = rng.choice([4, 8, 12, 40, 64])
        pair_idle = rng.choice([0, 1, 3, 7, 15, 31])
        config = _config(frame)
        clock = fe.pair_clock(config, pair_idle, line_blank)
        if not fe.meets_two_conditions(frame, config, clock):
            continue
        met += 1
        queue = fe.merge_queue(fe.timed_tokens(frame, config, clock))
        longest = max(longest, max(queue.waits))
        listed = fe.merge_tokens(fe.frontend_tokens(frame, config)).runs_dropped
        if queue.merge.runs_dropped > listed:
            losses += 1
            print(f"loss: {len(frame[0])} x {len(frame)}, blanking {line_blank}, idle {pair_idle}, "
                  f"{queue.merge.runs_dropped - listed} runs")
    print(f"seed {seed}: {count} frames drawn, {met} meet both conditions, {losses} lose runs, "
          f"longest wait {longest} cycles")
    return losses


if __name__ == "__main__":
    sys.exit(1 if search(int(sys.argv[1]), int(sys.argv[2])) else 0)
