===============================
ARU macro, releases 1.2 and 1.1
===============================

.. sectnum::

Release 1.2
===========

Release 1.2 changes one behaviour of release 1.1 at the AHB slave. Every word of a spot-list
entry at or above the spot count of the slave's status copy reads 0 with OKAY, with two wait
states and without a core access, where release 1.1 asks the core and returns undefined
values. The core in reset and a missing status snapshot still give ERROR for words +0 to +8
of every entry.
The interface specification (spot-list reads and concurrent requests) gives the rules.

The change is an all-layer ECO on release 1.1's signed-off database, because the base has no
spare cells. The RTL and scripts of release 1.1 are unchanged, and ``make`` still builds it.
The RTL, model, testbench and case changes are ``eco/spot_count.patch``, and the stage is
``make eco-layout`` (specification, functional ECO of release 1.2). A metal-only ECO of a
later build would need spare cells placed before routing, with their inputs tied, so that a
patch connects them and the base layers stay as they are.

Status
------

Run 34, ``make signoff`` from a clean clone of commit 318bd18, rebuilt release 1.1 and the
ECO, and its sign-off runs gave SIGNOFF PASS for ``signoff/aru.toml`` and SIGNOFF FAIL for
``signoff/aru_eco.toml``, the kit's DRC deck included (``runs/34_clean_build_both_releases.rst``).
Every database of run 34 is the same file as run 32's and run 33's. The session ended before
run 34's own checks, so the own checks of release 1.2 are those of run 33 on the same database
file, and its views and their checks come from the Liberty writer of commit fd243d3. Tag
``v1.2`` is not set, because no single clean ``make signoff`` has yet run the sign-off
command and every own check on both releases.

Views
-----

Release 1.2 is handed over in the same views as release 1.1, written by ``make
release-1.2-checks`` into ``build/release-1.2/views`` from the ECO database
``build/flow/results/ihp-sg13g2/aru/spot_count/6_final.gds`` (and ``.odb``). Its ports,
pins, pin order, outline and clock tree are those of release 1.1, which ``frozen`` checks.
The models of both releases now have an input-slew axis on their check and clock-to-output
arcs (commit fd243d3), because ``check-views``, which now also compares the models at an
input slew between table points, found the models of release 1.1 off by up to 6.82% there.

Results
-------

The figures of runs 33 and 34 are given below beside those of release 1.1 (run 32).

===================================  ===================  ===================
Figure                               Release 1.1, run 32  Release 1.2, run 34
===================================  ===================  ===================
Setup, slow corner, mode ``func``    +0.111 ns            +0.111 ns
Hold, fast corner, both modes        +0.072 ns            +0.072 ns
Cells after synthesis                60,177               60,129
Cells added and removed by the ECO   none                 354 and 254
Nets routed again by the ECO         none                 1,122
Power, workload                      32.96 mW             32.97 mW
Static IR drop, VDD and VSS          0.128%, 0.106%       0.128%, 0.106%
DRC, the kit's deck                  no marker            6 markers
Models, worst of every comparison    0.00% (SDC loads)    0.94% (run 33)
Abutted pair, setup and hold         4.692, 0.293 ns      4.649, 0.316 ns (run 33)
===================================  ===================  ===================

Open items
----------

The items below are open for release 1.2.

* The kit's DRC deck found 6 markers in the ECO layout (run 34): 4 of NW.b (NWell space of
  0.62 um) and 2 of pSD.k (pSD area of 0.25 um2), at (393.12, 994.14), (219.84, 1168.02)
  and (329.04, 960.12). Each lies in a row beside the ECO's cells with sites that hold no
  cell and no fill. The stage deletes the removed cells after routing and then places fill,
  and the likely cause, not yet confirmed, is that fill used the detailed placer's grid from
  before the deletion. Fill in a session of its own would then cure it.

* One clean ``make signoff`` that runs the sign-off command and every own check on both
  releases, after which ``v1.2`` is tagged.
* The fabric copy of a status snapshot that still names the old half was not reached by
  the testbench above the count, where it reads like a list that is not valid.
* The ECO's comparison of the netlists rests on random patterns. A changed register input
  that no pattern reaches would be left out of the patch, and only the sign-off proof of
  equivalence, which passed, shows that none was.

Release 1.1
===========

Release 1.1 of the ARU macro is commit f403b09, tagged ``v1.1``. It is signed off. Its
views and figures come from run 32, which was ``make signoff`` from a clean checkout of
that commit on 2026-12-23: the flow from synthesis to GDS with five rounds of the repair
ECO, the sign-off run of both modes and every own check. ``runs/32_signed_off_build.rst``
records it. The commits after the tag add the run record and the documents that quote it.

Handed over
-----------

Every view is written from the final routed database into ``build/`` by the target given
below, and ``make signoff`` runs all of them. ``doc/views.rst`` describes the views and
their checks, and ``doc/integration.rst`` how the chip uses them.

==========================  ===============================================  ==============
View                        File under ``build/``                            Target
==========================  ===============================================  ==============
Layout                      ``flow/results/ihp-sg13g2/aru/eco/6_final.gds``  ``make eco``
LEF abstract                ``views/aru.lef``                                ``make views``
Liberty, mode ``func``      ``views/aru_func_{slow,typ,fast}.lib``           ``make views``
Liberty, mode ``shift``     ``views/aru_shift_{slow,typ,fast}.lib``          ``make views``
Routed netlist              ``views/aru.v``                                  ``make views``
Parasitics                  ``views/aru_{slow,typ,fast}.spef``               ``make views``
Constraints                 ``views/aru_func.sdc``, ``views/aru_shift.sdc``  ``make views``
Pin order                   ``views/aru_pins.csv``                           ``make views``
==========================  ===============================================  ==============

Results
-------

The sign-off run of run 32 gave SIGNOFF PASS at level ``aru``, with every check passed:
lock, design, size, bench, coverage, structure, antenna, crossings, placement, parasitics,
electrical, slack, corners, grid, exceptions, constrained, clocks, sdc, power, routing,
macros, equiv, ir, gatesim, lvs, mutants, rtl, drc, goals and record. The main figures are
given below.

===================================  ===========================================================
Figure                               Run 32
===================================  ===========================================================
Setup, slow corner, mode ``func``    +0.111 ns (``u_fit.compare_side[0]`` to ``u_fit.cosine_change[16]``)
Hold, fast corner, both modes        +0.072 ns
Recovery, slow corner                +4.701 ns
Largest SRAM output load             58.49 fF against 64 fF (slow corner)
Static IR drop                       0.128% on VDD, 0.106% on VSS
Power, workload                      32.96 mW
Standard cells after synthesis       60,177, of them 10,504 flip-flops
DRC                                  no marker in the kit's deck (862 rules, 6,232 s)
===================================  ===========================================================

The kit's DRC deck did not check density, and the SRAMs are the kit's black boxes in DRC
and LVS. The equivalence and register checks compare with ``scan_en`` and ``test_mode``
low, and one of 33,462 compare points of ``rtl`` rests on 20,000 random cycles
(``u_fit.round_constant[15]``) instead of a proof. The four mutants that survive are listed
with their reasons in the specification, section Verification.

Every own check passed: ``check-clock`` (2.228 ns insertion and 0.311 ns skew at the slow
corner, 1.069 ns and 0.177 ns at the fast corner), ``check-scan`` (10,504 flops through
eight chains), ``check-xprop``, ``check-reset``, ``check-em`` (0.224 of the limit),
the floorplan check on the placed and routed databases, ``check-views`` (every arc of both
modes at three corners, worst error 0.00%), ``check-pair`` (setup 4.692 ns at the slow
corner, hold 0.293 ns at the fast corner) and the checks that each of them fails on a bad
input.

Changes since release 1.0
-------------------------

Release 1.0 (commit 44bf8fd, tag ``v1.0``, run 24) was not signed off. It missed setup by
0.041 ns on one endpoint of the fit and had one SRAM output, ``A_DOUT[42]`` of HT, at
64.98 fF against 64 fF. The RTL is unchanged since then. The changes are in the flow.

==========  ===================================================================================
Commit      Change
==========  ===================================================================================
67ac40c     The clock tree's wire estimate is fitted to run 24's routed tree (0.25 ohm and
            0.26 fF a micron in place of 0.75 ohm), so the tree is balanced on realistic wires.
0a4627c     The ECO reads the 5,000 worst slew and capacitance pins instead of the violator
            report.
3a45e43     The ECO gives slow nets on paths within the setup margin buf_8 drivers.
7de1edf     The placement hook builds its fanout trees in the order of the net names, so that
            a clean build repeats.
164f933,    An ECO round that begins with setup of at least 0.05 ns, hold of at least 0.03 ns
8f6f1c4     and no pin over a limit leaves the database unchanged.
==========  ===================================================================================

Runs 29 and 30 showed that without commit 7de1edf two clean builds of the same commit
placed differently, and run 32 repeated run 31's database file for file.
