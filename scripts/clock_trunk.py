#!/usr/bin/env python3
# ============================================================================
# clock_trunk.py : the core clock trunk routed on its non-default rule
# ============================================================================

# Usage: openroad -exit -no_init -python scripts/clock_trunk.py DB [BAD_DB]
#
# The trunk is every net from the core_clk root buffer (core_clk_root*, placed
# at the pin by flow/cts.tcl) to the branch buffers (core_clk_branch_*),
# through the delay buffers that the balancing and the ECO put into it. Each
# of these nets must carry the rule clock_trunk (Metal4 and Metal5 at double
# width and spacing) and be routed. Any other load on a trunk net fails the
# check, since the walk would then not know where the trunk ends.
#
# With BAD_DB, the rule is taken off the last trunk net of DB and the result
# is written to BAD_DB, which the check must then fail on.

import sys

import odb

RULE = "clock_trunk"
ROOT_PREFIX = "core_clk_root"
BRANCH_PREFIX = "core_clk_branch_"


def fail(message):
    print(f"check-clock FAIL: trunk: {message}")
    sys.exit(1)


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]
    if len(nets) != 1:
        fail(f"{inst.getName()} has {len(nets)} driven output nets, not 1")
    return nets[0]


def is_buffer(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
              and mterm.getIoType() == "INPUT"]
    name = master.getName()
    return len(inputs) == 1 and (name.startswith("sg13g2_buf") or name.startswith("sg13g2_dlygate"))


if len(sys.argv) not in (2, 3):
    fail("usage: clock_trunk.py DB [BAD_DB]")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    fail(f"cannot read {sys.argv[1]}")
block = db.getChip().getBlock()

roots = [inst for inst in block.getInsts() if inst.getName().startswith(ROOT_PREFIX)]
if len(roots) != 1:
    fail(f"{len(roots)} instances named {ROOT_PREFIX}*, not 1")
root = roots[0]

trunk, branches, stack = [], [], [output_net(root)]
while stack:
    net = stack.pop()
    if net in trunk:
        fail(f"{net.getName()} is reached twice")
    trunk.append(net)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal():
            continue
        if inst.getName().startswith(BRANCH_PREFIX) and is_buffer(inst):
            branches.append(inst.getName())
        elif is_buffer(inst) and "delay" in inst.getName():
            stack.append(output_net(inst))
        else:
            fail(f"{net.getName()} drives {inst.getName()} ({inst.getMaster().getName()}), "
                 f"neither a branch nor a delay buffer")

if not branches:
    fail("no branch buffer below the root")

if len(sys.argv) == 3:
    trunk[-1].setNonDefaultRule(None)
    odb.write_db(db, sys.argv[2])
    print(f"clock_trunk.py: rule taken off {trunk[-1].getName()}, written to {sys.argv[2]}")
    sys.exit(0)

missing = [net.getName() for net in trunk
           if net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != RULE]
unrouted = [net.getName() for net in trunk if net.getWire() is None]
for net in trunk:
    rule = net.getNonDefaultRule()
    print(f"    {net.getName():32s} {rule.getName() if rule else 'no rule':12s} "
          f"{'routed' if net.getWire() else 'not routed'}")
if missing:
    fail(f"{len(missing)} of {len(trunk)} trunk nets without rule {RULE}: {' '.join(missing)}")
if unrouted:
    fail(f"{len(unrouted)} of {len(trunk)} trunk nets not routed: {' '.join(unrouted)}")
print(f"check-clock PASS: trunk of {len(trunk)} nets from {root.getName()} to {len(branches)} branch "
      f"buffers, every net on rule {RULE} and routed ({sys.argv[1]})")
