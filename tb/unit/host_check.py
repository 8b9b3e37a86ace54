#!/usr/bin/env python3
# ============================================================================
# host_check.py : host interface unit test at several clock phases
# ============================================================================
"""Builds host_tb with Verilator and runs it with the fabric clock at several
phases against the core clock. Run from the repository root:

    python3 tb/unit/host_check.py [build folder]
"""

import os
import subprocess
import sys

SOURCES = ["rtl/aru_pkg.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "tb/unit/sg13g2_slgcp_1.sv", "rtl/chain_fifo.sv", "rtl/result_chain.sv", "rtl/frame_sequencer.sv",
           "rtl/host_config.sv", "rtl/host_status.sv", "rtl/host_spot.sv", "rtl/register_file.sv", "rtl/ahb_slave.sv",
           "tb/unit/host_tb.sv"]
PHASES = [0, 2500, 5000, 7500, 10000, 12500, 15000, 17500]


def main(argv):
    build = os.path.abspath(argv[1] if len(argv) > 1 else "build/host_tb")
    os.makedirs(build, exist_ok=True)
    sources = [os.path.abspath(path) for path in SOURCES]
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "host_tb",
                    "--Mdir", os.path.join(build, "obj")] + sources, check=True, stdout=subprocess.DEVNULL)
    failed = 0
    for phase in PHASES:
        run = subprocess.run([os.path.join(build, "obj", "Vhost_tb"), f"+phase={phase}"], capture_output=True, text=True)
        passed = run.returncode == 0 and "host_tb: PASS" in run.stdout
        waits = [line.split(":")[1].strip() for line in run.stdout.splitlines() if "spot read wait states" in line]
        print(f"phase {phase:6d} ps  spot read wait states {','.join(waits):4s}  {'PASS' if passed else 'FAIL'}")
        if not passed:
            failed += 1
            print(run.stdout[-2000:], run.stderr[-2000:])
    print("host unit test " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
