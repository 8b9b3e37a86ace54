==========================================
 Run 38: release 1.1 rebuilt
==========================================

This run was ``make signoff-released RELEASE_COMMIT=f403b09`` from the main checkout on
2026-12-24 at 15:18, with ``build/released/`` empty: the files of release 1.1 taken from
git, and that commit's own ``make signoff`` on them (flow from synthesis, five ECO rounds,
the sign-off command with eight jobs, then the own checks). Run 37 ran on the same machine
at the same time, so the stage times are longer than those of run 32, the release's
signed-off build.

==========================  ==========  ==================================================
Stage                       Ended       Result
==========================  ==========  ==================================================
Synthesis to placement      15:29
Clock tree                  15:35
Global routing              15:50
Detailed routing            16:59       0 violations, 0 antenna violations
Final report and GDS        17:10
ECO, five rounds            18:47       55, 33, 2, 4 and 3 minutes
Names, report, GDS          18:56
Sign-off run                not ended   26 checks passed by 19:45; ``drc`` still running
==========================  ==========  ==================================================

The ECO rounds read the same worst slacks at their start as run 32's, to the printed digit:

=======  ==========  ==========
Round    Setup (ns)  Hold (ns)
=======  ==========  ==========
1        -3.681      -0.040
2        -0.211      +0.034
3        +0.110      +0.060
4        +0.110      +0.060
5        +0.110      +0.060
=======  ==========  ==========

Sign-off
--------

The sign-off command started at 18:56. By 19:45 the checks design, size, bench, structure,
placement, antenna, crossings, coverage, grid, parasitics, electrical, slack, corners,
exceptions, constrained, clocks, sdc, routing, power, equiv, ir, macros, gatesim, mutants,
rtl and lvs had passed. ``lock`` was not applicable: the command found no locked limits
beside the release's folder under ``build/released/``, so the release's sign-off there does
not compare the limits. The kit's DRC deck was still running at 20:45, when the run was
stopped for this record, so ``drc``, ``goals`` and ``record`` and the own checks of release
1.1 did not run, and the run gave no verdict.

What it shows: ``make signoff-released`` takes release 1.1 from git and runs its own flow
and sign-off from an empty folder, and the flow repeats run 32's ECO rounds. Run 32 remains
the sign-off of release 1.1.
