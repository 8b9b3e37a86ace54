=================================================
 Run 30: trial of the repeatable placement order
=================================================

Run 29's placement differed from run 27's with the same inputs (run 29's record). The
project's hook ``flow/clock_gates.tcl`` sorted the enable nets of the gate copies with
``lsort -unique`` on the net handles, whose text is an address. The change of commit
7de1edf sorts them by name. This record covers the checks of that change and one trial of
the flow with it.

Repeatability
-------------

With the change applied to commit 7d1b484, ``make place`` ran twice from an empty build
folder, and ``make cts`` (at four threads) twice on the first placement. The databases
were compared by checksum.

==========================  ==========================================
Database                    Two runs
==========================  ==========================================
``3_3_place_gp.odb``        equal
``3_4_place_resized.odb``   equal
``3_place.odb``             equal
``4_cts.odb``               equal
==========================  ==========================================

Runs 27 and 29 of the unchanged hook agree up to ``3_2_place_iop.odb`` and differ from
``3_3_place_gp.odb`` on. Global routing, detailed routing and the ECO were not run twice
for this check; run 31 repeats the first two ECO rounds of this run on its database.

Trial
-----

``make eco`` of commit 7d1b484 with the change, from an empty build folder at four threads
up to placement and eight from the clock tree on. It was not a sign-off run. It was
stopped in round 4 of the ECO, once round 4's start had shown the fault below.

==========================  ==========  ==================================================
Stage                       Minutes     Result
==========================  ==========  ==================================================
Synthesis to placement      6
Clock tree                  3           placement estimate 1.730 to 1.977 ns at the slow
                                        corner after the last balance pass
Global routing              6           no overflow
Detailed routing            35          no marker
ECO rounds 1 to 3           55          27, 19 and 9 minutes
==========================  ==========  ==================================================

=======  ==========  ==========  ===================  ==============  ============
Round    Setup (ns)  Hold (ns)   Nets near a limit,   buf_8 drivers   Nets changed
                                 slow nets
=======  ==========  ==========  ===================  ==============  ============
1        -3.681      -0.040      56, 59               108             3,994
2        -0.211      +0.034      12, 14               25              473
3        +0.110      +0.060      0, 1                 1               24
4        -0.141      +0.081      0, 1                 1               21
=======  ==========  ==========  ===================  ==============  ============

Round 3 began with setup and hold met and no pin near a limit. It gave one slow net on a
path within the 0.2 ns setup margin a buf_8 driver and resized cells for the margin, and
round 4 began 0.251 ns worse, at -0.141 ns, once the changed nets were routed. A round of
the ECO can thus lose a database that already meets its limits. Commit 164f933 makes a
round that begins with setup of at least 0.05 ns, hold of at least 0.03 ns and no pin over
a slew or capacitance limit write its database unchanged, and commit 8f6f1c4 makes that
round copy its input database (run 31).
