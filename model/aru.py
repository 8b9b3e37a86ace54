# ============================================================================
# aru.py : whole-macro reference model over frames and register writes
# ============================================================================
"""Outcome model of the ARU macro, composed from the unit models.

The model follows the events of a testbench run in order:

    Aru.write(offset, data)      AHB write; returns True when it answers ERROR
    Aru.read(offset)             AHB read; returns (data, error)
    Aru.core_reset_assert()      core_rst_n falls: the frame and registration in flight are lost
    Aru.core_reset()             core_rst_n rises, with the configuration fetch after it
    Aru.fabric_reset()           fabric_rst_n pulse
    Aru.frame_start(frame)       pix_frame_start of a streamed frame (model.scene.Frame)
    Aru.frame_end(idle)          the frame's end: spots, drops and the registration
    Aru.publish()                status snapshots of the registrations that have ended
    Aru.packets                  own chain packets in the order they leave

The host side is model.host.Host. Results are bit-exact. The registration cycle
count is bounded from the units' cycles functions (cycle_bounds), because the
merge's end-of-frame drain has no exact model.
"""

from dataclasses import dataclass, field

from model import centroid, fit, frontend, host, scene, vote

MAX_STARS = host.MAX_STARS
MASK32 = 0xFFFF_FFFF

# The specification's registration bound at N = 32, scaled by N squared
REGISTRATION_BOUND = 40000

# Allowance for the pipelines between the last-pixel strobe and the frame-end
# close token, on top of the merge's sweep of the last line
DRAIN_BASE = 64

# From the frame-end close entry to the centroid unit's start, where the
# queue model gives the close entry for the frame's own pixel timing
CLOSE_TO_START = 8

STATUS_RESULT_VALID = 1 << 16
STATUS_LIST_VALID = 1 << 17
STATUS_CORE_RESET = 1 << 18
STATUS_PENDING = 1 << 19
STATUS_CORE_RESET_PENDING = STATUS_CORE_RESET | STATUS_PENDING


def host_status_bits(valid=False, list_valid=False, core_reset=False, pending=False):
    return ((STATUS_RESULT_VALID if valid else 0) | (STATUS_LIST_VALID if list_valid else 0)
            | (STATUS_CORE_RESET if core_reset else 0) | (STATUS_PENDING if pending else 0))


def registration_bound(stars):
    return REGISTRATION_BOUND * stars * stars // (32 * 32)


# ----------------------------------------------------------------------------
# Worst case of registration
# ----------------------------------------------------------------------------

# 256 runs in each of the last two lines
LAST_LINE_RUNS = 256


def close_cycles(runs=LAST_LINE_RUNS, previous_runs=LAST_LINE_RUNS):
    """Last pixel to the frame-end close entry for a frame that meets the
    throughput rule: two runs in the last pair, the frame end taken at the
    end of the longest wait the rule allows, and its sweep closing every
    cluster. Merged labels return to the pool at no cost, and a sweep takes
    no forward step."""
    return frontend.close_bound(frontend.sweep_cycles(previous_runs),
                                frontend.sweep_cycles(runs))


def worst_case(stars):
    """The registration schedule's lines at N = stars, with every angle bin
    full and every star's division still pending."""
    ready = centroid.vector_ready_cycles(stars)
    close = close_cycles()
    second = ready[1]
    voting = vote.worst_case_cycles(stars, ready) - second
    solve = fit.worst_case_cycles(stars)
    return {"close": close, "second vector": second, "voting": voting, "fit": solve,
            "total": close + second + voting + solve}


def print_worst_cases(stars_list=(3, 8, 16, 24, 31, 32, 40)):
    lines = [worst_case(stars) for stars in stars_list]
    print(f"{'N':16s}" + "".join(f"{stars:>9d}" for stars in stars_list))
    for name in lines[0]:
        print(f"{name:16s}" + "".join(f"{line[name]:>9,d}" for line in lines))
    print(f"{'bound at N':16s}" + "".join(f"{registration_bound(stars):>9,d}" for stars in stars_list))
    build = registration_bound(MAX_STARS)
    margins = "".join(f"{build - line['total']:>9,d}" if stars <= MAX_STARS else f"{'':>9s}"
                      for stars, line in zip(stars_list, lines))
    print((f"{'margin to ' + format(build, ','):16s}" + margins).rstrip())


@dataclass
class Registration:
    frame_number: int
    spot_count: int
    star_count: int
    match_count: int
    result_code: int
    quaternion: tuple
    cycles_low: int
    cycles_high: int
    frame_index: int
    head_id: int
    table: dict = field(default_factory=dict)

    def packet(self):
        """The seven own records; the cycle field is checked against the bounds."""
        result = {"frame": self.frame_number, "spots": self.spot_count, "matches": self.match_count,
                  "code": self.result_code, "cycles": 0, "time": self.frame_index,
                  "quaternion": fit.pack_quaternion(self.quaternion)}
        return host.own_packet(result, self.head_id)


@dataclass
class FrameResult:
    number: int
    index: int
    config: dict
    closes: list = field(default_factory=list)
    records: list = field(default_factory=list)
    table: dict = field(default_factory=dict)
    entries: list = field(default_factory=list)
    spots_dropped: int = 0
    drops: dict = field(default_factory=dict)
    registration: Registration = None
    completed: bool = False
    last_runs: int = 0
    pair_timing: tuple = None
    close_cycles: int = 0


# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

class Aru:

    def __init__(self):
        self.published = None
        self.host = host.Host(MAX_STARS)
        self.packets = []
        self.frames = []
        self.streamed = 0
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset_assert(self):
        """core_rst_n low: the registration in flight and the frame being streamed are lost."""
        self.host.core_in_reset = True
        self.current = None

    def core_reset(self):
        """Reset release; the configuration is fetched once after it."""
        self.host.core_in_reset = False
        self.vote = vote.VoteState()
        self.active = host.reset_configuration(MAX_STARS)
        self.staged = None
        self.previous = None
        self.previous_number = 0
        self.parity = 0
        self.frame_number = 0
        self.current = None
        self.runs_dropped = 0
        self.clusters_dropped = 0
        self.host.list_valid = False
        self.host.spot_table = {}
        self.unpublished = []
        self.fetch()

    def fabric_reset(self):
        self.host.fabric_reset()

    def fetch(self):
        snapshot = self.host.fetch()
        if snapshot is not None:
            self.staged = dict(snapshot)

    # ------------------------------------------------------------------------
    # Host accesses
    # ------------------------------------------------------------------------

    def write(self, offset, data, size=2):
        return self.host.write(offset, data, size)[1]

    def read(self, offset, size=2):
        return self.host.read(offset, size)

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------

    def frame_start(self, frame):
        """pix_frame_start: a running frame is discarded, staged settings become active."""
        if self.staged is not None:
            self.active = self.staged
        number = self.frame_number
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.current = (frame, FrameResult(number, self.streamed, dict(self.active)))
        self.frames.append(self.current[1])
        self.streamed += 1
        self.fetch()
        return self.current[1]

    def frame_end(self, idle=True):
        """The streamed frame has ended; registers it when it reached its last pixel.

        idle: no registration is pending or running at the last pixel and the
        previous result has left (the testbench waits for it).
        """
        if self.current is None:
            return None
        frame, result = self.current
        self.current = None
        config = result.config
        if frame.width < config["width"] or frame.height < config["height"]:
            return result

        rows = scene.render(frame)
        pixel = {key: config[key] for key in ("width", "height", "threshold", "background")}
        closes, drops = frontend.close_stream(rows, pixel)
        result.last_runs = len(frontend.line_runs(rows[pixel["height"] - 1], pixel["height"] - 1, pixel))
        if result.pair_timing is not None:
            clock = frontend.pair_clock(pixel, *result.pair_timing)
            result.close_cycles = frontend.cycles(rows, pixel, clock)
        records = [record for kind, record in closes if kind == frontend.CLOSE_CLUSTER]
        table, entries, spots_dropped = centroid.frame_table(records, MAX_STARS)
        self.runs_dropped += drops["runs_dropped"]
        self.clusters_dropped += drops["clusters_dropped"] + spots_dropped

        result.closes = closes
        result.records = records
        result.table = table
        result.entries = entries
        result.spots_dropped = spots_dropped
        result.drops = drops
        result.completed = True
        self.fetch()

        if idle:
            result.registration = self.register(result)
        else:
            self.previous = None
        return result

    def register(self, result):
        # The previous result is published before a registration can start,
        # and the spot list is invalid from the start until this one is.
        self.publish()
        self.host.list_valid = False
        config = result.config
        parity = self.parity
        spot_count = len(result.table)
        star_count, ranks = centroid.registration_copy(result.entries, spot_count, config["stars"], MAX_STARS)
        words = centroid.registration_vectors(result.table, ranks, config["center_x"], config["center_y"],
                                              config["focal_length"])
        vectors = [vote.unpack_vector(word) for word in words]
        previous_valid = int(self.previous is not None and (self.previous_number + 1) & 0xFFFF == result.number)

        low, high = self.cycle_bounds(result, vectors, star_count, parity, previous_valid, config)
        stream = vote.vote_stream(self.vote, vectors, star_count, config["stars"], parity, previous_valid,
                                  config["angle_step"])
        self.last_distances = vote.same_word_distances(stream)
        self.vote.register(vectors, star_count, config["stars"], parity, previous_valid, config["angle_step"])
        self.last_counter_max = max(self.vote.counter(index) for index in range(4 * vote.CC_WORDS))
        quaternion, match_count, code = fit.fit(self.vote.cc, star_count, config["stars"], vectors,
                                                self.previous if previous_valid else [], config["angle_step"],
                                                previous_valid)
        low += fit.cycles(star_count, config["stars"], match_count, code)
        high += fit.cycles(star_count, config["stars"], match_count, code)
        self.vote.scan_done()

        registration = Registration(result.number, spot_count, star_count, match_count, code, quaternion,
                                    low, high, result.index, config["head_id"], dict(result.table))
        self.previous = vectors
        self.previous_number = result.number
        self.parity ^= 1
        self.packets.append(registration)

        self.unpublished.append((registration, min(self.runs_dropped, host.DROPS_MAX),
                                 min(self.clusters_dropped, host.DROPS_MAX), parity))
        return registration

    def publish(self):
        """Status snapshots of the registrations that have ended, in order."""
        while self.unpublished:
            registration, runs, clusters, parity = self.unpublished.pop(0)
            self.host.publish({"frame": registration.frame_number, "spots": registration.spot_count,
                               "matches": registration.match_count, "code": registration.result_code,
                               "cycles": registration.cycles_high, "time": registration.frame_index,
                               "quaternion": fit.pack_quaternion(registration.quaternion)},
                              runs, clusters, parity)
            self.host.list_valid = True
            self.host.spot_table = dict(registration.table)
            self.published = registration

    # ------------------------------------------------------------------------
    # Registration cycles
    # ------------------------------------------------------------------------

    def cycle_bounds(self, result, vectors, star_count, parity, previous_valid, config):
        """Cycles from the last-pixel strobe to vote_done, as (low, high).

        low: every vector ready at the frame-end token and no drain.
        high: the merge's sweep of the last line at its cost from the
        specification (4 cycles, then 6 for each run, a close included), or,
        where the bench gave the frame's pixel timing and it is larger, the
        queue model's frame-end close entry, every star still to divide at the
        token, each vector ready as the centroid unit's cycles function counts
        it, and a fixed allowance for the pipelines in between.
        """
        step = config["angle_step"]
        begin = 1 if self.vote.clean[parity] else 258
        _, low = vote.schedule(self.vote, vectors, star_count, parity, previous_valid, step, begin=begin)

        ready = []
        elapsed = 1 + star_count + 1 + star_count * (centroid.centroid_cycles() - 1)
        for rank in range(star_count):
            elapsed += centroid.vector_cycles(rank)
            ready.append(elapsed)
        _, late = vote.schedule(self.vote, vectors, star_count, parity, previous_valid, step, ready,
                                begin=begin)
        drain = max(DRAIN_BASE + 4 + 6 * result.last_runs, result.close_cycles + CLOSE_TO_START)
        high = drain + centroid.centroid_cycles() + max(late, elapsed)
        return low, high


if __name__ == "__main__":
    print_worst_cases()
