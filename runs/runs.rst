==========
Run table
==========

Every run that decided something is listed below, with its record in this folder. Timing is
mode ``func`` at the slow corner with 5% OCV and uncertainty. Placement figures use
estimated parasitics and ideal clocks.

=====  =====================================  ==============  ==========  ===========  ==========  =========  =====  ==============
Run    Change                                 Stage reached   WNS (ns)    TNS (ns)     Hold (ns)   Overflow   DRC    Area (mm2)
=====  =====================================  ==============  ==========  ===========  ==========  =========  =====  ==============
01     first synthesis count                  synthesis       n/a         n/a          n/a         n/a        n/a    0.90 cells
02     first integrated RTL                   placement       -14.53      -24,887      -0.513      n/a        n/a    1.99 design
03     stock tree, global route               global route    -4.29       -4,534       +0.009      0          n/a    1.99 design
04     integration fixes, buffers removed     placement       -5.585      -4,885       -0.573      n/a        n/a    3.51 core L
05     centroid and fit pipelined             placement       -4.967      -2,343       -0.586      n/a        n/a    1.99 design
06     setup repair after placement           placement       -0.066      -0.422       -0.586      n/a        n/a    1.99 design
07     size, structure, crossings, gatesim    checks on 06    n/a         n/a          n/a         n/a        n/a    n/a
08     chains end on flops with a reset       placement       n/a         n/a          n/a         n/a        n/a    n/a
09     four more units pipelined              placement       -0.185      -0.245       -0.570      n/a        n/a    2.02 design
10     own clock tree (older RTL)             clock tree      -3.11       -952         +0.08       n/a        n/a    n/a
11     global route layers (older RTL)        global route    -9.40       -13,240      -0.63       0          n/a    n/a
12     first pass to GDS (older RTL)          sign-off        -16.70      -19,790      -0.44       0          0      1.33 cells
13     first pass of the current RTL          sign-off        -2.905      -118.6       -0.059      0          0      1.37 cells
14     clock tree rework (trials)             global route    n/a         n/a          n/a         0          n/a    n/a
15     routed pass, ECO, full sign-off        sign-off        -0.865      -8.05        -0.030      0          18     1.37 cells
16     unit regions, leaf gates (trials)      clock tree      n/a         n/a          n/a         n/a        n/a    n/a
17     leaf gates, first pass (stopped)       clock tree      -0.419      n/a          +0.080      n/a        n/a    n/a
18     reviewed trees, ECO at 500 um          sign-off        -0.917      -91.32       -0.029      0          n/a    n/a
19     ECO at 1471 um, two rounds             sign-off        -1.535      -24.94       -0.057      0          n/a    n/a
20     third ECO round, buf_8 drivers         sign-off        -0.548      -1.431       -0.011      0          0      1.38 cells
21     fourth ECO round (timing only)         sign-off        -0.195      -1.891       met         0          n/a    n/a
22     fifth ECO round (timing only)          sign-off        -0.333      -0.408       met         0          n/a    n/a
23     clean build (stopped in ECO)           ECO             -3.133      n/a          -0.025      0          n/a    n/a
24     release run, clean make signoff        sign-off        -0.041      -0.041       met         0          0      1.38 cells
25     clock wire estimate refitted           sign-off        met         0            met         0          n/a    1.38 cells
26     extra ECO rounds on run 24             sign-off        -0.035      -0.035       met         0          n/a    n/a
27     clean make signoff of d739d34          sign-off        -0.947      -0.960       +0.074      0          0      1.38 cells
28     slow-net drivers in the ECO, on 27     sign-off        +0.203      0            +0.071      0          0      1.38 cells
29     clean make signoff of 7d1b484          sign-off        +0.204      0            +0.073      0          0      1.38 cells
30     placement order by name (trial)        ECO round 4     -0.141      n/a          +0.081      0          n/a    n/a
31     ECO round gate, on run 30              sign-off        +0.111      0            +0.072      0          n/a    1.38 cells
32     clean make signoff of f403b09, PASS    sign-off        +0.111      0            +0.072      0          0      1.38 cells
33     spot-count ECO on run 32 (1.2)         sign-off        +0.111      0            +0.072      0          n/a    1.39 cells
34     clean make signoff of 318bd18 (both)   sign-off        +0.111      0            +0.072      0          6      1.39 cells
35     repaired RTL, three starts             global route    -1.769      -1,428       n/a         0          n/a    n/a
36     release 1.3 layout                     sign-off        +0.109      0            +0.072      0          0      1.80 cells
37     make signoff of 316b5c4 on 36, PASS    sign-off        +0.109      0            +0.072      0          0      1.80 cells
38     release 1.1 rebuilt from f403b09       ECO, sign-off   +0.110      n/a          +0.060      0          0      n/a
39     merge survivor and sweep rules     synthesis       n/a         n/a          n/a         n/a        n/a    n/a
40     merge rules, placement and GRT     global route    -0.64       -26.59       n/a         0          n/a    n/a
41     sweep follows no pointer           RTL             n/a         n/a          n/a         n/a        n/a    n/a
42     layout of c4c6496, stopped         detail route    -0.308      n/a          n/a         0          n/a    n/a
43     pipelined merge, union by rank     global route    -0.762      -90.6        n/a         0          n/a    n/a
44     layout of the pipelined merge      ECO round 1     -3.182      n/a          -0.023      0          n/a    n/a
=====  =====================================  ==============  ==========  ===========  ==========  =========  =====  ==============

"Design" area is the flow's cell and macro area, "cells" the standard cells of the routed
layout with taps and diodes. DRC is the router's count up to run 13 and the kit's deck in
run 15. In run 12 the kit's deck was stopped before its main rules finished, and in run 13
before its extra rules finished. Runs 10 to 12 used the RTL and floorplan from before runs
05 and 09. Timing from run 13 on is the sign-off run's, on extracted parasitics, except run
23, whose figures are the ECO's own extraction at the start of its first round. Run 24 is
the release run of version 1.0, and its DRC is the kit's deck. Runs 25 and 26 ran sign-off's
timing checks (and, for run 25, every other check but the DRC deck and the RTL-level ones).
Run 27 is a clean ``make signoff`` with the kit's deck. Run 28 ran the ECO of commit 3a45e43
on run 27's routed database and every sign-off check but the DRC deck, coverage and mutants;
the kit's deck ran on its layout afterwards. Run 29 is a clean ``make signoff`` with the
kit's deck. Run 30's figures are the ECO's own extraction at the start of round 4, where it
was stopped. Run 31 ran the ECO of commit 164f933 on run 30's routed database and every
sign-off check but the DRC deck, coverage and mutants. Run 32 is a clean ``make signoff``
with the kit's deck, and the first to give SIGNOFF PASS at level ``aru``. Run 33 is the
spot-count ECO of release 1.2 on run 32's database, signed off with ``signoff/aru_eco.toml``
in every check but the DRC deck. Run 34 is a clean ``make signoff`` of both releases, whose
figures are release 1.2's; it stopped before the own checks. Run 35 is three starts of the
release 1.3 RTL that each stopped at a fault of the flow or RTL. Run 36 built release 1.3
from synthesis, and the sign-off command passed on it in two runs (every check but the DRC
deck, then the deck alone). Run 37 is ``make signoff`` on run 36's database, the first
SIGNOFF PASS of release 1.3. Run 38 is ``make signoff-released`` of release 1.1 from an
empty folder, beside run 37; its figures are the ECO's own extraction at the start of round
5; it was stopped during the DRC deck, which later passed alone on its layout. Run 39
checked two changes of the cluster merge on RTL and through synthesis only, and run 40 took
them to global routing; its timing is that of global-routing parasitics with propagated
clocks. Run 41 checked the sweep change on RTL only. Run 42 was ``make signoff`` of commit
c4c6496, stopped during detailed routing; its WNS is the flow's after placement. Run 43
checked the pipelined merge on RTL and took it to global routing; its WNS and TNS are the
flow's after its repair on global-routing parasitics. Run 44 is ``make signoff`` of the
pipelined merge; its figures are the ECO's own extraction at the start of round 1, where the
run stopped.

RTL freeze is declared with run 15: the RTL of commit 9cbc16f with the synthesis settings of
commit 76e73ec, ``MAX_STARS`` = 32, 59,927 standard cells after synthesis, and an outline
with a bounding box of 2558.40 x 1598.94 um (4.091 mm2) and a die area of 3.598 mm2.
