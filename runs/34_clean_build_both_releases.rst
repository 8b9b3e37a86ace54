=============================================
 Run 34: clean build of releases 1.1 and 1.2
=============================================

This run was ``make signoff`` from a clean clone of commit 425a445 with ``build/`` empty,
at four threads up to placement and eight from the clock tree on, started at 18:02 on
2026-12-23. Commits fd714a5 to c2f0cd9 (the ECO stage's fanout buffers, the crossing entry
of the status snapshot, the specification and the picture script) were pulled into the
clone at 18:50, during detailed routing of release 1.1, and commit 318bd18
(``runs/signoff.csv`` with the figures of ``aru-eco``) at 19:19, during the first round of
its repair ECO. None of them changes an input of the base flow or of the repair ECO, and
the second is read only by the sign-off runs, so every file that a stage read equals commit
318bd18. The session
ended before the own checks, so this record gives the build and the two sign-off runs.

==========================  ===========  ================================================
Stage                       Clock time   Result
==========================  ===========  ================================================
Synthesis to placement      18:02-18:09  60,177 standard cells, 10,504 flip-flops
Clock tree                  18:12
Global routing              18:20        no overflow
Detailed routing            18:20-19:03  no marker
Repair ECO, five rounds     19:07-19:53  rounds began at -3.681, -0.211, +0.110, +0.110
                                         and +0.110 ns
Release 1.2 synthesis       19:57-19:58  60,129 standard cells
Release 1.2 ECO stage       19:58-20:22  312 cells of the cones, 42 fanout buffers,
                                         256 removed; its round left the database as it was
Both sign-off runs          from 20:22   side by side, seven threads each
==========================  ===========  ================================================

Repeatability
-------------

Every database compared is the same file as run 32's for release 1.1 and run 33's for
release 1.2 (``md5sum``): ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``
and ``eco/6_final.odb`` of release 1.1, and ``spot_count/1_synth.v``,
``6_functional.odb`` and ``6_final.odb`` of release 1.2. The GDS files differ, which was
not examined further. Release 1.2's sign-off figures are therefore run 33's, and its
own checks of run 33 ran on the same database file.

Sign-off
--------

The two sign-off runs ran side by side and took 141 and 143 minutes, most of it the kit's
DRC deck (8,498 s and 8,555 s). Their last lines are given below.

::

    SIGNOFF PASS aru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  drc          3 of 5 items passed, 8555 s
            fail rule/NW.b: 4 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
            at (393.12, 994.14) in aru, (391.68, 994.14) in aru, (219.84, 1168.02) in aru and 1 more
            fail rule/pSD.k: 2 of 'Min. pSD area (um2) = 0.25' at (329.04, 960.12) in aru,
            (330.00, 960.12) in aru
    SIGNOFF FAIL aru-eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Release 1.1 signed off again, with ``record`` passing 19 of 19 figures against run 31's.
Release 1.2 passed every other check, ``frozen``, ``equiv``, ``rtl``, ``gatesim``,
``mutants`` and ``record`` (against run 33's figures) among them.

The cells around each marker were listed from the ECO database. Each place is a row beside
the ECO's cells with sites that hold neither a cell nor fill, for example row 307 with no
cell from 218.40 to 220.32 um, so the NWell and pSD of the cells on either side end there.
The stage routes, repairs antennas, then deletes the cells that it removed and places fill.
The likely cause, not yet confirmed, is that fill used the detailed placer's grid from
before the deletion, which still held the removed cells. The next step is to place the fill
in a session of its own, check that no site is left empty, and run the kit's deck again.

The session ended while the own checks were starting, so they did not run in this build.
The own checks and views of release 1.2 ran on the same database file in run 33, and
release 1.1's own checks are run 32's.
