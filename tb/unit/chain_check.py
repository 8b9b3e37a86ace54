#!/usr/bin/env python3
# ============================================================================
# chain_check.py : result_chain unit test against the host model
# ============================================================================
"""Builds chain_tb with Verilator, runs every scenario and compares each
cycle with model.host.Chain. Run from the repository root:

    python3 tb/unit/chain_check.py [build folder]
"""

import os
import random
import subprocess
import sys

sys.path.insert(0, os.getcwd())

from model import host  # noqa: E402

RESULT = {"frame": 0x1234, "spots": 77, "matches": 21, "code": 0, "cycles": 41000, "time": 0xCAFEF00D,
          "quaternion": (0x3FFFFF) | (0xFEDCBA << 24) | (0x012345 << 48) | (0x800000 << 72)}
HEAD = 5


def upstream(head, first, count, last=True):
    return [host.record(int(last and k == count - 1), 8 + (k % 8), head, first + k) for k in range(count)]


class Stimulus:
    def __init__(self):
        self.steps = []

    def idle(self, count, **flags):
        for _ in range(count):
            self.steps.append(dict(flags))

    def send(self, records, **flags):
        for rec in records:
            self.steps.append(dict(flags, valid=1, record=rec))

    def mark(self, **flags):
        self.steps[-1].update(flags)


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def latency():
    s = Stimulus()
    s.idle(4)
    s.send(upstream(1, 0x100, 6))
    s.idle(3)
    s.send(upstream(2, 0x200, 1))
    s.idle(6)
    return s


def back_to_back():
    s = Stimulus()
    s.idle(4)
    for n in range(6):
        s.send(upstream(n % 8, 0x1000 * n, 6))
        if n == 1:
            s.steps[-3]["request"] = True
    s.idle(20)
    s.send(upstream(1, 0x9000, 3))
    s.steps[-2]["request"] = True
    s.send(upstream(2, 0xA000, 6))
    s.idle(20)
    return s


def fifo_full():
    s = Stimulus()
    s.idle(3)
    s.steps[-1]["request"] = True
    for n in range(4):
        s.send(upstream(3, 0x100 * n, 7))
    # A request while the FIFO still holds records waits for the drain
    s.steps[-5]["request"] = True
    for n in range(4):
        s.idle(1)
        s.send(upstream(4, 0x800 + 0x10 * n, 7))
    s.idle(30)
    return s


def fragment():
    s = Stimulus()
    s.idle(3)
    s.steps[-1]["request"] = True
    s.send(upstream(6, 0x50, 4, last=False))
    s.idle(1)
    s.send(upstream(6, 0x60, 3))
    s.send(upstream(7, 0x70, 2, last=False))
    s.idle(1)
    s.send(upstream(7, 0x80, 2))
    s.idle(20)
    return s


def reset_in_packet():
    s = Stimulus()
    s.idle(3)
    s.send(upstream(1, 0x10, 6))
    s.send(upstream(2, 0x20, 6)[:3])
    s.steps[-2]["request"] = True
    s.send(upstream(2, 0x20, 6)[3:], reset=True)
    s.send(upstream(3, 0x30, 6)[:2], reset=True)
    s.send(upstream(3, 0x30, 6)[2:])
    s.send(upstream(4, 0x40, 6))
    s.idle(2)
    s.send(upstream(5, 0x50, 6))
    s.steps[-4]["request"] = True
    s.idle(15)
    # Released while a packet continues into an idle cycle
    s.send(upstream(1, 0x60, 4), reset=True)
    s.send(upstream(1, 0x64, 2, last=False))
    s.idle(1)
    s.send(upstream(2, 0x70, 6))
    s.idle(15)
    return s


def random_traffic(seed, count):
    rng = random.Random(seed)
    s = Stimulus()
    s.idle(3)
    while len(s.steps) < count:
        choice = rng.random()
        if choice < 0.55:
            s.send(upstream(rng.randrange(8), rng.randrange(1 << 24), rng.randint(1, 8), last=rng.random() > 0.1))
        else:
            s.idle(rng.randint(1, 4))
        if rng.random() < 0.15:
            s.steps[rng.randrange(len(s.steps) - 1, len(s.steps))]["request"] = True
        if rng.random() < 0.03:
            for k in range(rng.randint(1, 3)):
                s.steps.append({"valid": 1, "record": upstream(0, 0xEE, 1)[0], "reset": True})
    s.idle(40)
    return s


SCENARIOS = {
    "latency": latency,
    "back_to_back": back_to_back,
    "fifo_full": fifo_full,
    "fragment": fragment,
    "reset_in_packet": reset_in_packet,
    "random": lambda: random_traffic(11, 6000),
}


# ----------------------------------------------------------------------------
# Model-side properties
# ----------------------------------------------------------------------------

def check_properties(name, steps, outputs, packet):
    problems = []
    for t in range(host.CHAIN_LATENCY, len(steps)):
        if outputs[t]["time"] != steps[t - host.CHAIN_LATENCY].get("time", 0):
            problems.append(f"time at {t}")
            break

    # Own packets go out whole, and only at a packet boundary
    previous_open = False
    t = 0
    while t < len(outputs):
        out = outputs[t]
        if out["valid"] and out["record"] == packet[0]:
            if previous_open:
                problems.append(f"own packet inside an upstream packet at {t}")
            window = range(t, min(t + len(packet), len(outputs)))
            got = [outputs[k]["record"] if outputs[k]["valid"] else None for k in window]
            reset_inside = any(steps[k].get("reset") for k in range(t - host.CHAIN_LATENCY, t + len(packet))
                               if 0 <= k < len(steps))
            if got != packet and not reset_inside:
                problems.append(f"own packet broken at {t}")
            t += len(packet)
            previous_open = False
            continue
        previous_open = bool(out["valid"] and not out["record"] >> 39)
        t += 1

    if name == "latency":
        sent = [t for t, st in enumerate(steps) if st.get("valid")]
        seen = [t for t, out in enumerate(outputs) if out["valid"]]
        if [t + host.CHAIN_LATENCY for t in sent] != seen:
            problems.append("latency is not three cycles")
    return problems


# ----------------------------------------------------------------------------
# Files and simulation
# ----------------------------------------------------------------------------

def word(*parts):
    value = 0
    for bits, width in parts:
        value = (value << width) | (int(bits) & ((1 << width) - 1))
    return value


def fields_word():
    r = RESULT
    return word((HEAD, 3), (r["frame"], 16), (r["spots"], 8), (r["matches"], 8), (r["code"], 4),
                (r["cycles"], 16), (r["time"], 32), (r["quaternion"], 96))


def main(argv):
    build = argv[1] if len(argv) > 1 else "build/chain_tb"
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, "obj", "Vchain_tb")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", "chain_tb",
                    "--Mdir", os.path.join(build, "obj"), "rtl/clock_gate.sv", "tb/unit/sg13g2_slgcp_1.sv", "rtl/chain_fifo.sv", "rtl/result_chain.sv",
                    "tb/unit/chain_tb.sv"], check=True, stdout=subprocess.DEVNULL)

    packet = host.own_packet(dict(RESULT, cycles=min(RESULT["cycles"], host.CYCLES_MAX)), HEAD)
    failed = []
    for name, make in SCENARIOS.items():
        steps = make().steps
        for t, st in enumerate(steps):
            st.setdefault("time", (0x51000000 + 7 * t) & 0xFFFFFFFF)
            st.setdefault("sync", int(t % 37 == 5))
        outputs = host.chain_run(steps, packet)
        problems = check_properties(name, steps, outputs, packet)

        stimulus = os.path.join(build, f"{name}.stim")
        expected = os.path.join(build, f"{name}.expect")
        fields = os.path.join(build, "fields.hex")
        with open(stimulus, "w") as f:
            for st in steps:
                f.write("%020x\n" % word((st.get("reset", False), 1), (st.get("request", False), 1),
                                         (st.get("valid", 0), 1), (st["sync"], 1), (st.get("record", 0), 40),
                                         (st["time"], 32)))
        with open(expected, "w") as f:
            for out in outputs:
                f.write("%020x\n" % word((out["valid"], 1), (out["sync"], 1), (out["packet_sent"], 1),
                                         (out["record"], 40), (out["time"], 32)))
        with open(fields, "w") as f:
            f.write("%048x\n" % fields_word())

        run = subprocess.run([binary, f"+stimulus={stimulus}", f"+expected={expected}", f"+fields={fields}",
                              f"+cycles={len(steps)}"], capture_output=True, text=True)
        owns = sum(out["packet_sent"] for out in outputs)
        verdict = "PASS" if run.returncode == 0 and "PASS" in run.stdout and not problems else "FAIL"
        print(f"{name:16s} {len(steps):6d} cycles  {owns:3d} own packets  {verdict}")
        if verdict != "PASS":
            failed.append(name)
            print(run.stdout[-2000:], run.stderr[-2000:], "\n".join(problems))
    if failed:
        print("FAILED:", " ".join(failed))
        return 1
    print("all chain scenarios passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
