# ============================================================================
# frontend.py : pixel front-end and cluster merge reference model
# ============================================================================
"""Bit-exact model of pixel_frontend and cluster_merge.

frontend_tokens(frame, config)  token stream of pixel_frontend for one frame
merge_tokens(tokens)            close stream and drop counts of cluster_merge
close_stream(frame, config)     both of the above in one call
combine(a, b)                   record merge by saturating addition
timed_tokens(frame, config, c)  the token stream with the cycle of every token
merge_queue(timed)              cycle model of the input queue and the merge
cycles(frame, config[, c])      cycles from last_pixel to the frame-end close entry,
                                with close_ready always high

Every value is a Python integer. Labels are internal and never part of a
result: each close entry carries the record fields instead.
"""

SUM_MAX = (1 << 24) - 1
MOMENT_MAX = (1 << 35) - 1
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
CLOSE_OFFSET = 3 + QUEUE_TRANSIT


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
            moment += value * x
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

def run_record(row, start_x, total, moment):
    """The record of one run. Moments are taken about the frame's origin, so
    the origin fields are 0."""
    return {"origin_x": 0, "origin_y": 0, "sum": total,
            "moment_x": moment, "moment_y": total * row}


def combine(a, b):
    """Merge two records: every field adds and saturates. The parts are not
    negative, so the result is the saturated total in any order."""
    return {
        "origin_x": 0,
        "origin_y": 0,
        "sum": min(a["sum"] + b["sum"], SUM_MAX),
        "moment_x": min(a["moment_x"] + b["moment_x"], MOMENT_MAX),
        "moment_y": min(a["moment_y"] + b["moment_y"], MOMENT_MAX),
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
    """Cycle model of cluster_merge, token by token.

    Closed labels are assumed to return to the pool at once (a centroid unit
    that reads every record before the next run needs a label), and
    close_ready is assumed high. Merged labels return at the end of the line
    after the one that merged them, as in the RTL.

    A run's walk and a line end's sweep are simulated cycle by cycle with the
    RTL's rules: the previous line's list is read one entry a cycle into a
    queue of three, a CM lookup is read every cycle that its port is free and
    its word arrives two cycles later, a forwarded word reads its pointer at
    once and drops the lookup read in the cycle before, which is read again
    in the next free cycle, and a merge or a close writes CM in the cycle in
    which its word arrives.
    """

    RANK_MAX = 31
    CLOSE_QUEUE = 4

    def __init__(self):
        self.free = list(range(LABELS))
        self.records = {}
        self.forward = {}
        self.parity = {}
        self.rank = {}
        self.closes = []
        self.runs_dropped = 0
        self.clusters_dropped = 0
        self.line_overruns = 0
        self.cost = 0
        self.reset_frame()

    def reset_frame(self):
        self.row = 0
        self.previous = []
        self.current = []
        self.merged_now = []
        self.merged_previous = []
        self.line_dropped = False
        self.restart_list()

    def restart_list(self):
        self.list_index = 0
        self.queue = []
        self.flights = [None, None]

    def allocate(self):
        if not self.free:
            return None
        label = min(self.free)
        self.free.remove(label)
        return label

    def release(self, label):
        if label not in self.free:
            self.free.append(label)

    def resolve(self, label):
        while label in self.forward:
            label = self.forward[label]
        return label

    # One cycle of the list reader: pop, then a read if there is room, then
    # the word read two cycles ago enters the queue
    def list_cycle(self, pop):
        if pop:
            self.queue.pop(0)
        inflight = sum(1 for f in self.flights if f is not None)
        read = None
        if self.list_index != len(self.previous) and len(self.queue) + inflight < 3:
            read = self.list_index
            self.list_index += 1
        landing = self.flights[1]
        self.flights = [read, self.flights[0]]
        if landing is not None:
            self.queue.append(landing)

    def list_done(self):
        return not self.queue and self.list_index == len(self.previous) and self.flights == [None, None]

    def land_flights(self):
        for index in reversed(self.flights):
            if index is not None:
                self.queue.append(index)
        self.flights = [None, None]

    def run(self, start_x, end_x, total, moment):
        if len(self.current) == RUN_LIST_DEPTH:
            self.cost += 1
            self.runs_dropped += 1
            self.line_dropped = True
            return
        accumulator = run_record(self.row, start_x, total, moment)
        survivor = None
        survivor_rank = 0
        walk_done = False
        lookup_1 = lookup_2 = None
        replay = None
        wrote = None
        add = None
        cycles = 1
        while True:
            cycles += 1
            entry = self.previous[self.queue[0]] if self.queue else None
            passed = entry is not None and entry[1] + 1 < start_x
            beyond = entry is not None and entry[0] > end_x + 1
            touches = entry is not None and not passed and not beyond
            done_now = self.list_done()

            arrival = lookup_2
            stale = arrival is not None and wrote is not None and arrival == wrote
            chain = arrival is not None and not stale and arrival in self.forward
            found = arrival is not None and not chain
            same = found and (stale or (survivor is not None and arrival == survivor))
            merge = found and not same and survivor is not None

            read = None
            pop = False
            port_free = False
            if chain:
                read = self.forward[arrival]
            elif merge:
                pass
            elif replay is not None:
                read = replay
            else:
                port_free = True
                if not walk_done and touches:
                    read = entry[2]
                    pop = entry[1] <= end_x
            if not walk_done and passed:
                pop = True

            # sequential part
            next_add = None
            if found and not same:
                next_add = self.records[arrival]
                if survivor is None:
                    survivor, survivor_rank = arrival, self.rank[arrival]
                else:
                    rank = self.rank[arrival]
                    if rank > survivor_rank:
                        keep, lose, survivor_rank = arrival, survivor, rank
                    else:
                        keep, lose = survivor, arrival
                        if rank == survivor_rank and survivor_rank != self.RANK_MAX:
                            survivor_rank += 1
                    self.forward[lose] = keep
                    del self.records[lose]
                    self.merged_now.append(lose)
                    survivor = keep
            next_replay = replay
            if chain and lookup_1 is not None:
                next_replay = lookup_1
            elif port_free is False and not chain and not merge and replay is not None:
                next_replay = None
            next_lookup_2 = None if chain else lookup_1
            idle_next = read is None and next_lookup_2 is None and next_replay is None and next_add is None
            finishing = (walk_done or beyond or done_now) and idle_next
            if not walk_done:
                if port_free and touches and entry[1] > end_x:
                    walk_done = True
                elif beyond or done_now:
                    walk_done = True
            if add is not None:
                accumulator = combine(accumulator, add)
            add = next_add
            wrote = lose if merge else None
            replay = next_replay
            lookup_2 = next_lookup_2
            lookup_1 = read
            self.list_cycle(pop)
            if finishing:
                break
        # FINISH, then the words still in flight enter the queue before the next take
        cycles += 1
        self.land_flights()
        self.cost += cycles
        if survivor is None:
            survivor = self.allocate()
            if survivor is None:
                self.clusters_dropped += 1
                return
            survivor_rank = 0
        self.records[survivor] = accumulator
        self.parity[survivor] = self.row & 1
        self.rank[survivor] = survivor_rank
        self.current.append((start_x, end_x, survivor))

    def sweep(self):
        """A line end: close the clusters of the previous line that did not
        continue, return the labels merged by the line before, swap the lists."""
        parity = self.row & 1
        self.restart_list()
        lookup_1 = lookup_2 = None
        wrote = None
        pending = 0
        cycles = 1
        while True:
            cycles += 1
            if self.list_done() and lookup_1 is None and lookup_2 is None:
                break
            arrival = lookup_2
            close = (arrival is not None and arrival != wrote and arrival not in self.forward and
                     self.parity[arrival] != parity)
            read = None
            pop = False
            if close:
                self.closes.append((CLOSE_CLUSTER, dict(self.records[arrival])))
                self.parity[arrival] = parity
                del self.records[arrival]
                self.release(arrival)
            elif self.queue and pending + (lookup_1 is not None) + (lookup_2 is not None) < self.CLOSE_QUEUE:
                read = self.previous[self.queue[0]][2]
                pop = True
            pending = pending + int(close) - int(pending > 0)
            wrote = arrival if close else None
            lookup_2 = lookup_1
            lookup_1 = read
            self.list_cycle(pop)
        # SWEEP_END
        self.cost += cycles + 1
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
        self.restart_list()

    def frame_end(self):
        self.line_dropped = False
        self.sweep()
        self.closes.append((CLOSE_FRAME_END, None))
        self.reset_frame()

    def frame_abort(self):
        self.cost += 4 + 3 * (len(self.previous) + len(self.current))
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


def sweep_cycles(runs, closes=None):
    """Cycles of a line end, or of a frame end, whose list holds runs entries
    of separate clusters, closes of them not continued (all by default), with
    close_ready high. The labels merged away return to the pool at no cost."""
    closes = runs if closes is None else closes
    merge = ClusterMerge()
    merge.row = 1
    merge.previous = [(2 * i, 2 * i, i) for i in range(runs)]
    for i in range(runs):
        merge.free.remove(i)
        merge.records[i] = run_record(0, 2 * i, 1, 0)
        merge.parity[i] = 0 if i < closes else 1
        merge.rank[i] = 0
    merge.sweep()
    return merge.cost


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


def meets_two_conditions(frame, config, pair_cycle):
    """True when every line meets both conditions of the throughput rule with
    this model's cycle counts: its runs plus the line end of the line before
    fit in the line period, and at most 4 + t / 16 runs arrive in any t cycles
    (each at the pair that shows its end)."""
    last = (config["width"] & 0xFFE) // 2 - 1
    period = pair_cycle(1, 0) - pair_cycle(0, 0)
    merge = ClusterMerge()
    line_end = 0
    for row in range(config["height"]):
        runs = line_runs(frame[row], row, config)
        before = merge.cost
        for run in runs:
            merge.token((RUN,) + run)
        if merge.cost - before + line_end > period:
            return False
        times = [pair_cycle(row, min((run[2] + 1) // 2, last)) for run in runs]
        for i in range(len(times)):
            for j in range(i + 1, len(times)):
                if j - i + 1 > 4 + (times[j] - times[i]) / 16:
                    return False
        before = merge.cost
        merge.token((LINE_END,))
        line_end = merge.cost - before
    return True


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
                result.frame_closes.append(free)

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
                clusters.append(({
                    "origin_x": 0, "origin_y": 0,
                    "sum": sum(value[py][px] for py, px in pixels),
                    "moment_x": sum(value[py][px] * px for py, px in pixels),
                    "moment_y": sum(value[py][px] * py for py, px in pixels),
                }, min(pixels)))
    return clusters


def _check(name, text, expected_order=None):
    frame = image(text)
    config = {"width": len(frame[0]), "height": len(frame), "threshold": 100, "background": 20}
    closes, drops = close_stream(frame, config)
    records = [record for kind, record in closes if kind == CLOSE_CLUSTER]
    assert closes[-1][0] == CLOSE_FRAME_END, name
    key = lambda r: (r["sum"], r["moment_x"], r["moment_y"])
    clusters = brute_force(frame, config)
    assert sorted(records, key=key) == sorted([c for c, _ in clusters], key=key), name
    first = {key(c): (x, y) for c, (y, x) in clusters}
    order = [first[key(r)] for r in records]
    if expected_order is not None:
        assert order == expected_order, name
    assert drops == {"runs_dropped": 0, "clusters_dropped": 0, "line_overruns": 0}, name
    print(f"{name:28s} {len(records)} clusters, close order (first pixel) {order}")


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
    _queue_check("queue, 2048 x 9", [full if y % 2 == 0 else sparse for y in range(9)], 64, 0, 0, 219)
    bars = [int(x % 2 == 0 and x <= 398) for x in range(512)]
    _queue_check("queue, 512 x 16", [bars] * 16, 40, 15, 0, 681)
    dots = [0] * width
    for column in [0, 1, 2, 3] + list(range(15, 1008, 16)):
        dots[2 * column] = 1
    _queue_check("queue, 2048 x 3", [dots, full, dots], 64, 0, 0, 152, depth=17)
    spots = [int(x % 8 == 0) for x in range(width)]
    _queue_check("queue, one run over 256", [spots, full], 4, 3, 0, 858)
    _queue_check("queue, 256 then a dense line", [spots, full, spots], 12, 3, 0, 341, depth=53)
    sparse_dots = [int(x % 8 == 0 and x <= 1992) for x in range(width)]
    sparse_half = [int(x % 8 == 0 and x <= 1272) for x in range(width)]
    _queue_check("queue, 250 and 160 dots", [sparse_dots, full, sparse_half], 12, 3, 0, 245, depth=51)
    _queue_check("queue, teeth at frame end", chained_frame(242, 14), 4, 15, 0, 370)
    _queue_check("queue, capped teeth", capped_teeth_frame(), 4, 127, 0, 596)
    _queue_check("queue, U comb merged twice", u_comb_frame(), 12, 3, 2, 339, depth=64, conditions=True)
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


def u_comb_frame():
    """2048 x 7 at the limits of the first two conditions, which loses runs.

    A comb hangs from a bar in row 0 with a tooth every 24 pixels in rows 1 to
    3, and between every two teeth a U with its bar in row 2 and its legs in
    row 3. Row 4 has a pixel under each U's left leg, a pixel between the legs
    and, except in the last cell, a run from the right leg to the next tooth.
    That run joins the U to the comb; the first U wins on equal ranks and every
    later U, which its left-leg pixel carries, points to it. At the right end a
    cluster of rank 1 (two pixels joined in row 3) is joined to the comb's last
    tooth by a run of row 4 that finds it first, so the first U's cluster is
    merged away too and 78 labels of row 4's list lie two steps from their
    root. Row 5, lit in full, looks them all up at its line's end, and row 6
    has a dot every 8 pixels."""
    width, pitch, cells = 2048, 24, 79
    frame = [[0] * width for _ in range(7)]
    for x in range(cells * pitch + pitch + 1):
        frame[0][x] = 1
    for tooth in range(cells + 2):
        for row in (1, 2, 3):
            frame[row][tooth * pitch] = 1
    for cell in range(cells + 1):
        left = cell * pitch
        for x in range(left + 8, left + 17):
            frame[2][x] = 1
        frame[3][left + 8] = 1
        frame[3][left + 16] = 1
        frame[4][left + 8] = 1
        frame[4][left + 12] = 1
        if cell < cells:
            for x in range(left + 16, left + pitch):
                frame[4][x] = 1
    frame[2][1914] = frame[2][1918] = 1
    for x in range(1915, 1918):
        frame[3][x] = 1
    for x in range(1916, 1920):
        frame[4][x] = 1
    frame[5] = [1] * width
    frame[6] = [int(x % 8 == 0) for x in range(width)]
    return frame


def _queue_check(name, frame, line_blank, pair_idle, runs_dropped, close, depth=None, conditions=False):
    config = {"width": len(frame[0]), "height": len(frame), "threshold": 0, "background": 0}
    clock = pair_clock(config, pair_idle, line_blank)
    timed = timed_tokens(frame, config, clock)
    queue = merge_queue(timed)
    assert queue.merge.runs_dropped == runs_dropped, name
    assert not conditions or meets_two_conditions(frame, config, clock), name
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
