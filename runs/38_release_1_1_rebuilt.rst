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

DRC deck afterwards
-------------------

On 2026-12-24 from 22:44 the deck alone ran again on the layout that this run left under
``build/released/f403b09/``, with ``signoff run signoff/aru.toml --only drc -j 6`` and its
own ``--out``, beside runs 39 and 40::

    PASS  drc          3 of 3 items passed, 13356 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ...
            note: density was not checked

Every check that this run reached has therefore passed on the rebuilt release 1.1, ``lock``
aside, in two invocations of the command. ``goals``, ``record`` and the own checks of the
release were not run on it, so it is still no verdict of its own.
