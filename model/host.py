# ============================================================================
# host.py : host registers, own packet and result chain model
# ============================================================================
"""Bit-exact model of what the host and the result chain see.

own_packet(result, head_id)         the seven records of the own packet
snapshot(registers, max_stars)      configuration set that COMMIT copies
Host                                register map at transaction level
Chain                               result_chain, cycle by cycle
chain_run(steps, ...)               Chain over a list of input cycles
cycles(last_pixel, fit_done)        registration cycles as the sequencer counts them

Every value is a Python integer. A chain cycle is the interval between two
rising core_clk edges: inputs are the pin values sampled at its closing edge,
outputs are the pin values during the cycle.
"""

MAX_STARS = 32
ID_VALUE = 0x41525531
PACKET_RECORDS = 7
FIFO_DEPTH = PACKET_RECORDS
CHAIN_LATENCY = 3
CYCLES_MAX = 0xFFFF
DROPS_MAX = 0xFFFF

# Register offsets
ID = 0x000
COMMIT = 0x004
FRAME_SIZE = 0x008
LEVELS = 0x00C
CENTER_X = 0x010
CENTER_Y = 0x014
FOCAL_LENGTH = 0x018
ANGLE_STEP = 0x01C
STARS = 0x020
HEAD_ID = 0x024
STATUS = 0x040
COUNTS = 0x044
DROPS = 0x048
CYCLES = 0x04C
QUAT0 = 0x050
QUAT1 = 0x054
QUAT2 = 0x058
QUAT3 = 0x05C
SPOT_BASE = 0x800

# Configuration registers: offset, field masks as (shift, width), reset value
CONFIG_REGISTERS = {
    FRAME_SIZE:   (((1, 11), (16, 12)), 0x08000800),
    LEVELS:       (((0, 12), (16, 12)), 0x00000FFF),
    CENTER_X:     (((0, 20),), 0x00080000),
    CENTER_Y:     (((0, 20),), 0x00080000),
    FOCAL_LENGTH: (((0, 22),), 0x00200000),
    ANGLE_STEP:   (((0, 16),), 0x00000020),
    STARS:        (((0, 6),), MAX_STARS),
    HEAD_ID:      (((0, 3),), 0x00000000),
}

RESULT_SOLVED, RESULT_FEW_MATCHES, RESULT_TRIANGLE, RESULT_NO_PREVIOUS = 0, 1, 2, 3


def mask(width):
    return (1 << width) - 1


def sign_extend(value, width):
    value &= mask(width)
    return value - (1 << width) if value >> (width - 1) else value


def register_value(offset, data):
    """Value that a write of data leaves in a configuration register."""
    fields, _ = CONFIG_REGISTERS[offset]
    value = 0
    for shift, width in fields:
        value |= data & (mask(width) << shift)
    return value


# ----------------------------------------------------------------------------
# Own packet
# ----------------------------------------------------------------------------

def record(last, kind, head, data):
    return (last << 39) | (kind << 35) | (head << 32) | (data & 0xFFFFFFFF)


def quaternion_word(quaternion, k):
    """Component k (0 = scalar part) of {q3, q2, q1, q0}, sign-extended to 32 bits."""
    return sign_extend(quaternion >> (24 * k), 24) & 0xFFFFFFFF


def own_packet(result, head_id):
    """result: dict with frame, spots, matches, code, cycles, time, quaternion."""
    data = [
        ((result["frame"] & 0xFFFF) << 16) | ((result["spots"] & 0xFF) << 8) | (result["matches"] & 0xFF),
        ((result["code"] & 0xF) << 28) | min(result["cycles"], CYCLES_MAX),
        result["time"] & 0xFFFFFFFF,
    ]
    data += [quaternion_word(result["quaternion"], k) for k in range(4)]
    return [record(int(k == PACKET_RECORDS - 1), k + 1, head_id & 7, word) for k, word in enumerate(data)]


def cycles(last_pixel, fit_done):
    """Registration cycles from the last_pixel pulse to the fit_done pulse at the sequencer."""
    return min(fit_done - last_pixel, CYCLES_MAX)


# ----------------------------------------------------------------------------
# Configuration snapshot
# ----------------------------------------------------------------------------

def snapshot(registers, max_stars=MAX_STARS):
    """Configuration set that COMMIT copies, as the core uses it."""
    frame_size = registers[FRAME_SIZE]
    levels = registers[LEVELS]
    return {
        "width": frame_size & 0xFFE,
        "height": (frame_size >> 16) & 0xFFF,
        "threshold": levels & 0xFFF,
        "background": (levels >> 16) & 0xFFF,
        "center_x": registers[CENTER_X],
        "center_y": registers[CENTER_Y],
        "focal_length": registers[FOCAL_LENGTH],
        "angle_step": registers[ANGLE_STEP],
        "stars": min(max(registers[STARS], 3), max_stars),
        "head_id": registers[HEAD_ID],
    }


def reset_configuration(max_stars=MAX_STARS):
    registers = {offset: reset for offset, (_, reset) in CONFIG_REGISTERS.items()}
    registers[STARS] = max_stars
    return snapshot(registers, max_stars)


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

class Host:
    """Register map at transaction level.

    publish() stands for a status snapshot arriving from the core, and
    spot_table/list_valid for the core's answer to spot reads. read() and
    write() return (data, error) as the AHB response would carry them.
    """

    def __init__(self, max_stars=MAX_STARS):
        self.max_stars = max_stars
        self.fabric_reset()

    def fabric_reset(self):
        self.registers = {offset: reset for offset, (_, reset) in CONFIG_REGISTERS.items()}
        self.registers[STARS] = self.max_stars
        self.snapshot = None
        self.pending = False
        self.status = None
        self.shadow = (0, 0, 0, 0, 0)
        self.core_in_reset = False
        self.list_valid = False
        self.spot_table = {}

    def publish(self, result, runs_dropped=0, clusters_dropped=0, parity=0):
        self.status = dict(result, runs=runs_dropped, clusters=clusters_dropped, parity=parity)

    def fetch(self):
        """The core's configuration request: returns the snapshot or None."""
        self.pending = False
        return self.snapshot

    def write(self, offset, data, size=2):
        if size != 2 or offset & 3:
            return 0, True
        if offset == COMMIT:
            if data & 1:
                self.snapshot = snapshot(self.registers, self.max_stars)
                self.pending = True
            return 0, False
        if offset in CONFIG_REGISTERS:
            self.registers[offset] = register_value(offset, data)
            return 0, False
        return 0, True

    def read(self, offset, size=2):
        if size != 2 or offset & 3:
            return 0, True
        if offset >= SPOT_BASE:
            return self.read_spot((offset - SPOT_BASE) >> 4, (offset >> 2) & 3)
        if offset == ID:
            return ID_VALUE, False
        if offset == COMMIT:
            return 0, False
        if offset in CONFIG_REGISTERS:
            return self.registers[offset], False
        status = self.status or {}
        if offset == STATUS:
            value = status.get("frame", 0) & 0xFFFF
            value |= int(self.status is not None) << 16
            value |= int(self.list_valid) << 17
            value |= int(self.core_in_reset) << 18
            value |= int(self.pending) << 19
            value |= (status.get("code", 0) & 0xF) << 20
            return value, False
        if offset == COUNTS:
            return self.shadow[4], False
        if offset == DROPS:
            return (min(status.get("clusters", 0), DROPS_MAX) << 16) | min(status.get("runs", 0), DROPS_MAX), False
        if offset == CYCLES:
            return min(status.get("cycles", 0), CYCLES_MAX), False
        if offset == QUAT0:
            q = status.get("quaternion", 0)
            counts = ((status.get("matches", 0) & 0xFF) << 8) | (status.get("spots", 0) & 0xFF)
            self.shadow = (0, quaternion_word(q, 1), quaternion_word(q, 2), quaternion_word(q, 3), counts)
            return quaternion_word(q, 0), False
        if offset in (QUAT1, QUAT2, QUAT3):
            return self.shadow[(offset - QUAT0) >> 2], False
        return 0, True

    def read_spot(self, spot, field):
        if field == 3:
            return 0, False
        if self.core_in_reset or self.status is None:
            return 0, True
        if spot >= self.status.get("spots", 0):
            return 0, False
        if not self.list_valid:
            return 0, True
        word = self.spot_table.get(spot, 0)
        if field == 0:
            return word & mask(20), False
        if field == 1:
            return (word >> 20) & mask(20), False
        return (word >> 40) & mask(24), False


# ----------------------------------------------------------------------------
# Result chain, cycle by cycle
# ----------------------------------------------------------------------------

class Chain:
    """result_chain with its registers named as in the RTL."""

    def __init__(self):
        self.west_record = 0
        self.west_time = 0
        self.middle_record = 0
        self.middle_time = 0
        self.out_record = 0
        self.out_time = 0
        self.reset()

    def reset(self):
        self.west_valid = 0
        self.west_sync = 0
        self.west_loaded = 0
        self.dropping = 1
        self.west_open = 0
        self.own_active = 0
        self.own_index = 0
        self.fifo = []
        self.middle_valid = 0
        self.middle_sync = 0
        self.out_valid = 0
        self.out_sync = 0

    def outputs(self):
        return {
            "valid": self.out_valid,
            "record": self.out_record,
            "sync": self.out_sync,
            "time": self.out_time,
        }

    def step(self, valid, record_in, sync, time, in_reset=False, packet_request=0, packet=None):
        """One cycle. in_reset: core reset asserted during this cycle.

        packet: the seven own records (own_packet()) offered while packet_request is high.
        Returns the outputs during this cycle.
        """
        if in_reset:
            self.reset()
        out = self.outputs()
        out["packet_sent"] = 0

        # Non-reset data registers load in every cycle
        west_record, west_time = self.west_record, self.west_time
        middle_record, middle_time = self.middle_record, self.middle_time

        if in_reset:
            next_valid, next_record = 0, west_record
            push = pop = False
        else:
            accept = self.west_valid and not self.dropping
            marker = (not accept) and self.west_open
            boundary = (not self.middle_valid) or (self.middle_record >> 39) & 1
            empty = not self.fifo
            own_start = packet_request and not self.own_active and empty and boundary
            own = self.own_active or own_start
            pop = (not empty) and not own
            push = (accept or marker) and (own or not empty)
            if own:
                next_valid, next_record = 1, packet[self.own_index]
            elif not empty:
                next_valid, next_record = self.fifo[0]
            else:
                next_valid, next_record = int(accept), west_record

            if pop:
                self.fifo.pop(0)
            if push:
                self.fifo.append((int(accept), west_record))
                assert len(self.fifo) <= FIFO_DEPTH, "bypass FIFO overflow"

            if own:
                if self.own_index == PACKET_RECORDS - 1:
                    out["packet_sent"] = 1
                    self.own_active = 0
                    self.own_index = 0
                else:
                    self.own_active = 1
                    self.own_index += 1

            if self.west_loaded and ((not self.west_valid) or (self.west_record >> 39) & 1):
                self.dropping = 0
            self.west_open = int(accept and not (west_record >> 39) & 1)
            self.west_loaded = 1

        # Stages
        if not in_reset:
            self.out_valid, self.out_sync = self.middle_valid, self.middle_sync
            self.middle_valid, self.middle_sync = int(next_valid), self.west_sync
            self.west_valid, self.west_sync = int(valid), int(sync)
        self.out_record, self.out_time = middle_record, middle_time
        self.middle_record, self.middle_time = next_record, west_time
        self.west_record, self.west_time = record_in, time
        return out


def chain_run(steps, packet=None):
    """steps: list of dicts with valid, record, sync, time, reset, request.

    The own-packet request is held from its first True until packet_sent,
    as the sequencer holds it. Returns one output dict per cycle.
    """
    chain = Chain()
    request = 0
    outputs = []
    for step in steps:
        if step.get("request"):
            request = 1
        out = chain.step(step.get("valid", 0), step.get("record", 0), step.get("sync", 0), step.get("time", 0),
                         step.get("reset", False), request, packet)
        if step.get("reset", False):
            request = 0
        if out["packet_sent"]:
            request = 0
        outputs.append(out)
    return outputs


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    result = {"frame": 5, "spots": 40, "matches": 12, "code": 0, "cycles": 34000, "time": 0x12345678,
              "quaternion": (0x400000) | (0xFFFFFF << 24)}
    packet = own_packet(result, 3)
    assert len(packet) == PACKET_RECORDS and packet[-1] >> 39 == 1
    assert packet[3] & 0xFFFFFFFF == 0x00400000 and packet[4] & 0xFFFFFFFF == 0xFFFFFFFF

    # Pass-through latency without contention
    steps = [{"valid": int(t in (2, 3, 4)), "record": record(int(t == 4), 1, 1, t), "time": t} for t in range(12)]
    outputs = chain_run(steps, packet)
    seen = [t for t, out in enumerate(outputs) if out["valid"]]
    assert seen == [5, 6, 7], seen
    assert all(outputs[t]["time"] == t - CHAIN_LATENCY for t in range(CHAIN_LATENCY + 1, 12))

    host = Host()
    assert host.read(ID) == (ID_VALUE, False)
    assert host.write(STARS, 1) == (0, False)
    host.write(COMMIT, 1)
    assert host.fetch()["stars"] == 3
    assert host.read(0x030) == (0, True)
    print("host model self-test passed")


if __name__ == "__main__":
    self_test()
