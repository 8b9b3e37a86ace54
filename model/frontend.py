# ============================================================================
# frontend.py : pixel front-end and cluster merge reference model
# ============================================================================
"""Bit-exact model of pixel_frontend and cluster_merge.

frontend_tokens(frame, config)  token stream of pixel_frontend for one frame
merge_tokens(tokens)            close stream and drop counts of cluster_merge
close_stream(frame, config)     both of the above in one call
combine(a, b)                   record merge with origin translation and saturation
timed_tokens(frame, config, c)  the token stream with the cycle of every token
merge_queue(timed)              cycle model of the input queue and the merge
cycles(frame, config[, c])      cycles from last_pixel to the frame-end close entry,
                                with close_ready always high

Every value is a Python integer. Labels are internal and never part of a
result: each close entry carries the record fields instead.
"""

SUM_MAX = (1 << 24) - 1
MOMENT_MAX = (1 << 35) - 1
MOMENT_MIN = -(1 << 35)
LABELS = 256
RUN_LIST_DEPTH = 256

RUN, LINE_END, FRAME_END, FRAME_ABORT = 0, 1, 2, 3
CLOSE_CLUSTER, CLOSE_FRAME_END, CLOSE_FRAME_ABORT = 0, 1, 2

# Input queue
QUEUE_SLOTS = 64
RUN_RESERVE = 2
QUEUE_TRANSIT = 64

# A token that has waited no longer than WAIT_LIMIT cycles cannot be the oldest
# of 62 waiting tokens, by the run-density condition, while every line lasts
# WAIT_LIMIT + 1 cycles or more. LATE_WORK_LIMIT is the work that may be queued
# ahead of a token on its arrival for that wait.
WAIT_LIMIT = 849
LATE_WORK_LIMIT = WAIT_LIMIT - QUEUE_TRANSIT

# last_pixel to the arrival of the last line end when the last pair ends no run,
# and from there to the frame-end close entry without the waits and the work
CLOSE_OFFSET = 3 + QUEUE_TRANSIT - 1


# ----------------------------------------------------------------------------
# Pixel front-end
# ----------------------------------------------------------------------------

def subtract(pixel, background):
    return max(pixel - background, 0)


def line_runs(row_pixels, row, config):
    """Runs of one line as (row, start_x, end_x, sum, moment), in x order."""
    width = config["width"] & 0xFFE
    runs = []
    start = None
    total = 0
    moment = 0
    for x in range(width):
        value = subtract(row_pixels[x], config["background"])
        if value > config["threshold"]:
            if start is None:
                start = x
                total = 0
                moment = 0
            total += value
            moment += value * (x - start)
        elif start is not None:
            runs.append((row, start, x - 1, total, moment))
            start = None
    if start is not None:
        runs.append((row, start, width - 1, total, moment))
    return runs


def frontend_tokens(frame, config):
    """Tokens of one complete frame: runs and a line end per line, then frame end."""
    tokens = []
    for row in range(config["height"]):
        for run in line_runs(frame[row], row, config):
            tokens.append((RUN,) + run)
        tokens.append((LINE_END,))
    tokens.append((FRAME_END,))
    return tokens


# ----------------------------------------------------------------------------
# Cluster records
# ----------------------------------------------------------------------------

def saturate_moment(value):
    return min(max(value, MOMENT_MIN), MOMENT_MAX)


def run_record(row, start_x, total, moment):
    return {"origin_x": start_x, "origin_y": row, "sum": total,
            "moment_x": moment, "moment_y": 0}


def combine(a, b):
    """Merge two records: the origin earlier in raster order is kept."""
    if (a["origin_y"], a["origin_x"]) < (b["origin_y"], b["origin_x"]):
        early, late = a, b
    else:
        early, late = b, a
    dx = late["origin_x"] - early["origin_x"]
    dy = late["origin_y"] - early["origin_y"]
    return {
        "origin_x": early["origin_x"],
        "origin_y": early["origin_y"],
        "sum": min(early["sum"] + late["sum"], SUM_MAX),
        "moment_x": saturate_moment(early["moment_x"] + late["moment_x"] + late["sum"] * dx),
        "moment_y": saturate_moment(early["moment_y"] + late["moment_y"] + late["sum"] * dy),
    }


def record_word(record):
    """128-bit cluster_record_t as read through the record port."""
    word = record["origin_x"] & 0x7FF
    word |= (record["origin_y"] & 0x7FF) << 11
    word |= (record["sum"] & 0xFFFFFF) << 22
    word |= (record["moment_x"] & ((1 << 36) - 1)) << 46
    word |= (record["moment_y"] & ((1 << 36) - 1)) << 82
    return word


# ----------------------------------------------------------------------------
# Cluster merge
# ----------------------------------------------------------------------------

class ClusterMerge:
    """Token-order model of cluster_merge.

    Closed labels are assumed to return to the pool at once (a centroid unit
    that reads every record before the next run needs a label). Merged labels
    return after the following line end, as in the RTL.
    """

    def __init__(self):
        self.free = list(range(LABELS))
        self.records = {}
        self.forward = {}
        self.parity = {}
        self.closes = []
        self.runs_dropped = 0
        self.clusters_dropped = 0
        self.line_overruns = 0
        self.cost = 0
        self.reset_frame()

    def reset_frame(self):
        self.row = 0
        self.prev_index = 0
        self.prev_loaded = False
        self.previous = []
        self.current = []
        self.merged_now = []
        self.merged_previous = []
        self.line_dropped = False

    def allocate(self):
        if not self.free:
            return None
        label = min(self.free)
        self.free.remove(label)
        return label

    def release(self, label):
        if label not in self.free:
            self.free.append(label)

    def continued(self, label):
        """The cluster has a run in the current row already."""
        return self.parity[label] == self.row & 1

    def sweep_resolve(self, label):
        """The sweep's resolution: None for a label merged away. The root of
        its cluster at the end of the swept row is the label of that row's
        last run into the cluster, where the sweep decides."""
        return None if label in self.forward else label

    def resolve(self, label, count=True):
        while label in self.forward:
            label = self.forward[label]
            self.cost += 2 if count else 0
        return label

    def run_cost(self, start_x, end_x):
        """Cycles of the merge state machine for one run, from its previous-line pointer."""
        self.cost += 2
        survivor = None
        merged_here = {}
        while True:
            if not self.prev_loaded:
                if self.prev_index == len(self.previous):
                    self.cost += 1
                    return
                self.cost += 3
                self.prev_loaded = True
            prev_start, prev_end, prev_label = self.previous[self.prev_index]
            self.cost += 1
            if prev_end + 1 < start_x:
                self.prev_loaded = False
                self.prev_index += 1
                continue
            if prev_start > end_x + 1:
                return
            label = self.resolve(prev_label)
            while label in merged_here:
                self.cost += 2
                label = merged_here[label]
            if label == survivor:
                self.cost += 3
            else:
                self.cost += 9
                if survivor is None:
                    survivor = label
                elif self.continued(label) and not self.continued(survivor):
                    merged_here[survivor] = label
                    survivor = label
                else:
                    merged_here[label] = survivor
            if prev_end > end_x:
                return
            # the next entry was read while this one was combined
            self.prev_index += 1
            self.prev_loaded = self.prev_index < len(self.previous)

    def run(self, start_x, end_x, total, moment):
        if len(self.current) == RUN_LIST_DEPTH:
            self.cost += 1
            self.runs_dropped += 1
            self.line_dropped = True
            return
        self.run_cost(start_x, end_x)
        accumulator = run_record(self.row, start_x, total, moment)
        survivor = None
        for prev_start, prev_end, prev_label in self.previous:
            if prev_end + 1 < start_x or prev_start > end_x + 1:
                continue
            label = self.resolve(prev_label, count=False)
            if label == survivor:
                continue
            accumulator = combine(accumulator, self.records[label])
            if survivor is None:
                survivor = label
                continue
            if self.continued(label) and not self.continued(survivor):
                label, survivor = survivor, label
            del self.records[label]
            self.forward[label] = survivor
            self.merged_now.append(label)
        if survivor is None:
            survivor = self.allocate()
            if survivor is None:
                self.clusters_dropped += 1
                return
        self.records[survivor] = accumulator
        self.parity[survivor] = self.row & 1
        self.current.append((start_x, end_x, survivor))

    def sweep(self, kind_after=None):
        """Close the clusters of the previous line that did not continue."""
        parity = self.row & 1
        self.cost += 4 + 3 * len(self.merged_previous)
        if self.previous:
            self.cost += 2 + 2 * len(self.previous)
        last_closes = False
        for _, _, raw in self.previous:
            label = self.sweep_resolve(raw)
            if label is None:
                last_closes = False
                continue
            last_closes = self.parity[label] != parity
            if last_closes:
                self.closes.append((CLOSE_CLUSTER, dict(self.records[label])))
                self.parity[label] = parity
                del self.records[label]
                self.release(label)
        self.cost += int(last_closes)
        for label in self.merged_previous:
            del self.forward[label]
            self.release(label)
        if self.line_dropped:
            self.line_overruns += 1
        self.previous = self.current
        self.current = []
        self.merged_previous = self.merged_now
        self.merged_now = []
        self.line_dropped = False
        self.row += 1
        self.prev_index = 0
        self.prev_loaded = False

    def frame_end(self):
        self.line_dropped = False
        self.cost += 1
        self.sweep()
        self.closes.append((CLOSE_FRAME_END, None))
        self.reset_frame()

    def frame_abort(self):
        for _, _, raw in self.previous + self.current:
            if raw in self.records:
                del self.records[raw]
            self.release(raw)
        for label in self.merged_previous + self.merged_now:
            del self.forward[label]
            self.release(label)
        self.closes.append((CLOSE_FRAME_ABORT, None))
        self.reset_frame()

    def token(self, token):
        kind = token[0]
        if kind == RUN:
            _, _, start_x, end_x, total, moment = token
            self.run(start_x, end_x, total, moment)
        elif kind == LINE_END:
            self.sweep()
        elif kind == FRAME_END:
            self.frame_end()
        else:
            self.frame_abort()


def merge_tokens(tokens, merge=None):
    merge = merge or ClusterMerge()
    for token in tokens:
        merge.token(token)
    return merge


def sweep_cycles(runs, merged=0, frame_end=False, closes_last=True):
    """Cycles of a line end, or of a frame end, that sweeps a list of runs
    entries and returns merged labels to the pool, with close_ready high."""
    cost = 4 + 3 * merged + int(frame_end)
    if runs:
        cost += 2 + 2 * runs + int(closes_last)
    return cost


# ----------------------------------------------------------------------------
# Input queue and cycles
# ----------------------------------------------------------------------------

def pair_clock(config, pair_idle=0, line_blank=4):
    """Pair timing of a steady stream as the bench's pixel driver makes it:
    pair_idle idle cycles before every pair but a line's first, and line_blank
    idle cycles after a line's last pair."""
    step = pair_idle + 1
    period = ((config["width"] & 0xFFE) // 2 - 1) * step + 1 + line_blank
    return lambda row, column: row * period + column * step


def last_pixel_cycle(config, pair_cycle):
    return pair_cycle(config["height"] - 1, (config["width"] & 0xFFE) // 2 - 1) + 2


def timed_tokens(frame, config, pair_cycle):
    """(cycle, token) for the tokens of one frame, as pixel_frontend sends them.

    pair_cycle(row, column) is the cycle of each pair. A run leaves five cycles
    after the pair that shows its end, and the second run that a line's last
    pair ends one cycle later. The line end follows, and the frame end follows
    the last line end.
    """
    last = (config["width"] & 0xFFE) // 2 - 1
    timed = []
    for row in range(config["height"]):
        ending = pair_cycle(row, last)
        later = 0
        for run in line_runs(frame[row], row, config):
            column = min((run[2] + 1) // 2, last)
            if column == last:
                timed.append((ending + 5 + later, (RUN,) + run))
                later += 1
            else:
                timed.append((pair_cycle(row, column) + 5, (RUN,) + run))
        timed.append((ending + 5 + later, (LINE_END,)))
    timed.append((timed[-1][0] + 1, (FRAME_END,)))
    return timed


class QueueRun:
    """Outcome of merge_queue: the merge after the tokens, the wait of every
    token taken, the most tokens waiting at once and the cycle of every
    frame-end close entry."""

    def __init__(self, merge):
        self.merge = merge
        self.waits = []
        self.most_waiting = 0
        self.frame_closes = []


def merge_queue(timed, merge=None, slots=QUEUE_SLOTS):
    """Cycle model of the merge's input queue and state machine, close_ready high.

    A token can be taken QUEUE_TRANSIT cycles after it arrives, in an IDLE
    cycle. A run that arrives while slots - RUN_RESERVE tokens wait is dropped and marks
    its line for a line overrun, as in the RTL. The model reproduces the RTL's
    token, take and drop cycles when every record is read at once. Other slot
    counts only show the depth that a stream needs.
    """
    merge = merge or ClusterMerge()
    result = QueueRun(merge)
    waiting = []
    lost = False
    free = 0
    index = 0
    cycle = timed[0][0] if timed else 0
    while index < len(timed) or waiting:
        count = len(waiting)
        result.most_waiting = max(result.most_waiting, count)

        taken = None
        if waiting and cycle >= free and waiting[0][0] + QUEUE_TRANSIT <= cycle:
            taken = waiting.pop(0)

        if index < len(timed) and timed[index][0] == cycle:
            arrival, token = timed[index]
            index += 1
            if token[0] == RUN and count >= slots - RUN_RESERVE:
                merge.runs_dropped += 1
                lost = True
            elif count < slots:
                waiting.append((arrival, token, lost and token[0] == LINE_END))
                if token[0] != RUN:
                    lost = False

        if taken is not None:
            arrival, token, overrun = taken
            result.waits.append(cycle - arrival)
            before = merge.cost
            merge.line_dropped |= overrun
            merge.token(token)
            free = cycle + merge.cost - before
            if token[0] == FRAME_END:
                result.frame_closes.append(free - 1)

        # Next arrival or take
        events = []
        if index < len(timed):
            events.append(timed[index][0])
        if waiting:
            events.append(max(free, waiting[0][0] + QUEUE_TRANSIT))
        cycle = max([cycle + 1] + ([min(events)] if events else []))
    return result


def close_bound(line_end, frame_end, last_runs=2):
    """last_pixel to the frame-end close entry when the last pair ends last_runs
    runs. The frame end then waits at most WAIT_LIMIT cycles, so the work queued
    ahead of the last line end and the line end itself take at most
    LATE_WORK_LIMIT + 1. A line end beyond that is counted with nothing ahead."""
    return CLOSE_OFFSET + last_runs + max(LATE_WORK_LIMIT + 1, line_end) + frame_end


def cycles(frame, config, pair_cycle=None):
    """Cycles from last_pixel to the frame-end close entry, close_ready high.

    With pair_cycle, the queue model's figure for that pixel timing. Without
    it, close_bound with the work of this frame's last line end and frame end,
    the bound for a frame that meets all three conditions of the throughput rule.
    """
    if pair_cycle is not None:
        queue = merge_queue(timed_tokens(frame, config, pair_cycle))
        return queue.frame_closes[-1] - last_pixel_cycle(config, pair_cycle)
    tokens = frontend_tokens(frame, config)
    merge = merge_tokens(tokens[:-2])
    before = merge.cost
    merge.token(tokens[-2])
    line_end = merge.cost - before
    before = merge.cost
    merge.token(tokens[-1])
    return close_bound(line_end, merge.cost - before)


def close_stream(frame, config):
    """Close entries (kind, record or None) and drop counts for one frame."""
    merge = merge_tokens(frontend_tokens(frame, config))
    drops = {"runs_dropped": merge.runs_dropped,
             "clusters_dropped": merge.clusters_dropped,
             "line_overruns": merge.line_overruns}
    return merge.closes, drops


# ----------------------------------------------------------------------------
# Self-test on hand-made images
# ----------------------------------------------------------------------------

def image(text, lit=1000, dark=10):
    rows = [line.strip() for line in text.strip().splitlines()]
    return [[lit if c == "#" else dark for c in row] for row in rows]


def brute_force(frame, config):
    """Independent 8-connected labelling used only to check the self-test."""
    height, width = config["height"], config["width"]
    value = [[subtract(frame[y][x], config["background"]) for x in range(width)] for y in range(height)]
    lit = [[value[y][x] > config["threshold"] for x in range(width)] for y in range(height)]
    seen = [[False] * width for _ in range(height)]
    clusters = []
    for y in range(height):
        for x in range(width):
            if lit[y][x] and not seen[y][x]:
                stack = [(y, x)]
                seen[y][x] = True
                pixels = []
                while stack:
                    cy, cx = stack.pop()
                    pixels.append((cy, cx))
                    for ny in (cy - 1, cy, cy + 1):
                        for nx in (cx - 1, cx, cx + 1):
                            if 0 <= ny < height and 0 <= nx < width and lit[ny][nx] and not seen[ny][nx]:
                                seen[ny][nx] = True
                                stack.append((ny, nx))
                oy, ox = min(pixels)
                clusters.append({
                    "origin_x": ox, "origin_y": oy,
                    "sum": sum(value[py][px] for py, px in pixels),
                    "moment_x": sum(value[py][px] * (px - ox) for py, px in pixels),
                    "moment_y": sum(value[py][px] * (py - oy) for py, px in pixels),
                })
    return clusters


def _check(name, text, expected_order=None):
    frame = image(text)
    config = {"width": len(frame[0]), "height": len(frame), "threshold": 100, "background": 20}
    closes, drops = close_stream(frame, config)
    records = [record for kind, record in closes if kind == CLOSE_CLUSTER]
    assert closes[-1][0] == CLOSE_FRAME_END, name
    key = lambda r: (r["origin_y"], r["origin_x"])
    assert sorted(records, key=key) == sorted(brute_force(frame, config), key=key), name
    if expected_order is not None:
        assert [(r["origin_x"], r["origin_y"]) for r in records] == expected_order, name
    assert drops == {"runs_dropped": 0, "clusters_dropped": 0, "line_overruns": 0}, name
    print(f"{name:28s} {len(records)} clusters, close order {[(r['origin_x'], r['origin_y']) for r in records]}")


def self_test():
    _check("U shape", """
        #...#...
        #...#...
        #####...
        ........
    """, [(0, 0)])
    _check("W shape", """
        #.#.#.#.
        #.#.#.#.
        .#.#.#..
        ........
    """, [(0, 0)])
    _check("two close on one line", """
        ##....##
        ##....##
        ........
        ...##...
    """, [(0, 0), (6, 0), (3, 3)])
    _check("frame edge", """
        ......##
        .......#
        #.......
        ##......
    """, [(6, 0), (0, 2)])
    _check("chain across lines", """
        #.#.#.#...
        #.#.#.#...
        #.#.#.##..
        #.#.###...
        #.###.....
        ###.......
    """, [(0, 0)])

    # label reuse: a pool of 256 labels, three frames of 200 separate spots each
    frame = [[0] * 64 for _ in range(64)]
    for y in range(0, 64, 3):
        for x in range(0, 64, 2):
            frame[y][x] = 1000
    config = {"width": 64, "height": 64, "threshold": 100, "background": 20}
    merge = ClusterMerge()
    for _ in range(3):
        merge_tokens(frontend_tokens(frame, config), merge)
    spots = sum(1 for kind, _ in merge.closes if kind == CLOSE_CLUSTER)
    assert spots == 3 * 22 * 32 and merge.clusters_dropped == 0
    print(f"{'label reuse':28s} {spots} clusters over three frames, none dropped")

    # abort: a half frame, then a full frame
    merge = ClusterMerge()
    tokens = frontend_tokens(frame, config)
    merge_tokens(tokens[: len(tokens) // 2] + [(FRAME_ABORT,)], merge)
    assert len(merge.free) == LABELS and merge.closes[-1][0] == CLOSE_FRAME_ABORT
    print(f"{'frame abort':28s} all labels back in the pool")

    # queue: two frames that meet the throughput rule with work late in the
    # line, then frames that meet its first two conditions only
    width = 2048
    full = [1] * width
    sparse = [int(x % 32 == 0) for x in range(width)]
    _queue_check("queue, 2048 x 9", [full if y % 2 == 0 else sparse for y in range(9)], 64, 0, 0, 478)
    bars = [int(x % 2 == 0 and x <= 398) for x in range(512)]
    _queue_check("queue, 512 x 16", [bars] * 16, 40, 15, 0, 880)
    dots = [0] * width
    for column in [0, 1, 2, 3] + list(range(15, 1008, 16)):
        dots[2 * column] = 1
    _queue_check("queue, 2048 x 3", [dots, full, dots], 64, 0, 0, 948, depth=54)
    spots = [int(x % 8 == 0) for x in range(width)]
    _queue_check("queue, one run over 256", [spots, full], 4, 3, 0, 3925)
    _queue_check("queue, 256 then a dense line", [spots, full, spots], 12, 3, 134, 1536, depth=196)
    sparse_dots = [int(x % 8 == 0 and x <= 1992) for x in range(width)]
    sparse_half = [int(x % 8 == 0 and x <= 1272) for x in range(width)]
    _queue_check("queue, 250 and 160 dots", [sparse_dots, full, sparse_half], 12, 3, 99, 950, depth=161)
    _queue_check("queue, teeth at frame end", chained_frame(242, 14), 4, 15, 0, 693)
    _queue_check("queue, capped teeth", capped_teeth_frame(), 4, 127, 0, 1358)
    print("model.frontend self-test passed")


def chained_frame(runs, steps):
    """A block hanging from a bar with single pixels below it in the last row,
    and to its right steps + 1 teeth with a pixel between every two in the
    last-but-one row. Each last-row run over such a pixel and the next tooth
    joins the bar's cluster, which the row has already reached, to the
    pixel's cluster, which it has not, so the bar's label survives and no
    forward chain grows."""
    block = 2 * runs + 2
    width = block + 6 * steps + 10
    frame = [[0] * width for _ in range(5)]
    for x in range(block + 6 * steps + 1):
        frame[0][x] = 1
    for y in (1, 2, 3):
        for x in range(2 * runs):
            frame[y][x] = 1
        for tooth in range(steps + 1):
            frame[y][block + 6 * tooth] = 1
    for run in range(runs):
        frame[4][2 * run] = 1
    for tooth in range(steps):
        frame[3][block + 6 * tooth + 3] = 1
        for x in range(block + 6 * tooth + 2, block + 6 * tooth + 7):
            frame[4][x] = 1
    return frame


def capped_teeth_frame():
    """688 x 9: 31 dots in rows 0 to 2, a bar in row 4, and under it a block
    and 85 teeth in rows 5 to 7 with a cap between every two teeth standing on
    two feet in row 7. Row 8 has 86 pixels under the block, and between every
    two teeth a pixel under the cap's left foot and a run from its right foot
    to the next tooth. Each such run joins two clusters that the row has
    reached, the cap's and the bar's, so the bar's label is merged into the
    cap's and a forward chain from the block's label grows by one step a gap."""
    width = 688
    frame = [[0] * width for _ in range(9)]
    for k in range(31):
        frame[k % 3][4 + 22 * k] = 1
    for x in range(683):
        frame[4][x] = 1
    for y in (5, 6, 7):
        for x in range(172):
            frame[y][x] = 1
        for tooth in range(1, 86):
            frame[y][172 + 6 * tooth] = 1
    for x in range(0, 171, 2):
        frame[8][x] = 1
    for gap in range(85):
        for x in range(174 + 6 * gap, 177 + 6 * gap):
            frame[6][x] = 1
        for x in (174 + 6 * gap, 176 + 6 * gap):
            frame[7][x] = 1
        for x in (174 + 6 * gap, 176 + 6 * gap, 177 + 6 * gap):
            frame[8][x] = 1
    return frame


def _queue_check(name, frame, line_blank, pair_idle, runs_dropped, close, depth=None):
    config = {"width": len(frame[0]), "height": len(frame), "threshold": 0, "background": 0}
    clock = pair_clock(config, pair_idle, line_blank)
    timed = timed_tokens(frame, config, clock)
    queue = merge_queue(timed)
    assert queue.merge.runs_dropped == runs_dropped, name
    assert queue.frame_closes[-1] - last_pixel_cycle(config, clock) == close, name
    if max(queue.waits) <= WAIT_LIMIT:
        assert close <= cycles(frame, config), name
    text = (f"{name:28s} {runs_dropped} runs dropped, longest wait {max(queue.waits)}, "
            f"close entry {close} cycles after the last pixel")
    if depth is not None:
        unbounded = merge_queue(timed, slots=1 << 20)
        assert unbounded.merge.runs_dropped == 0 and unbounded.most_waiting == depth, name
        text += f", {depth} run slots needed"
    print(text)


if __name__ == "__main__":
    self_test()
