=====================================
ARU macro, releases 1.3, 1.2 and 1.1
=====================================

.. sectnum::

Release 1.3
===========

Release 1.3 is the RTL of release 1.1 with the spot-count change of release 1.2 and five
repairs, laid out anew from synthesis in run 36. Ports, pins, outline and modes are those of
release 1.1. The repairs are listed below, each with the bench run that fails before it and
passes after it, or the check that shows it.

=============================================  ==============================================
Change                                         Shown by
=============================================  ==============================================
Words +0 to +8 of a spot entry at or above     ``spots``
the spot count read 0 with OKAY and make no
core access (the change of release 1.2)
A frame of one pair is registered under its    ``frames``
own frame number and compared with the last
registered frame under it
The merge queue holds 64 tokens, so inputs     ``frames`` (two frames that lost 43 and 246
that meet the throughput rule with work late   runs with six slots)
in the line lose no run
A spot read met by a core reset ends with      ``spotreset``
the answer that the core gave, and a core
reset ends the spot list on the fabric side
until the next status snapshot
The configuration's valid bit is sampled       the netlist and the constraints (one flop,
into one flop, from which every staged bank    ``crossings``)
loads
The clock trunk keeps its non-default rule     ``check-clock`` on the routed database
through routing
=============================================  ==============================================

The interface specification states the behaviour at the ports, and the front-end
specification the throughput rule, its third condition and the frame-end bound.

Status
------

Release 1.3 is commit bf0b936, tagged ``v1.3``, and it is signed off. Run 36
(``make eco`` from a clean clone of commit 088f7e2) built the layout from synthesis. Run 37
was ``make signoff`` of commit 316b5c4 on run 36's database, whose flow inputs are those of
088f7e2: the sign-off command gave SIGNOFF PASS at level ``aru`` with 30 checks passed.
Every own check passed in the run except two, which passed on the same outputs after a fix
of the Makefile or of a bad input. ``check-em`` had run beside the command before its IR step wrote the
currents and failed on the missing file; run again on the command's output once it had
ended, it passed, and ``make signoff`` now starts the checks that read the command's output
after it (commit 549f35b). ``check-clock`` now also checks the trunk's rule (commit
ca84181); that check and its bad input were run on run 36's database after run 37.
``check-views-bad`` failed in run 37 because its bad twin model raised a load point that
the new twin load no longer reaches; commit bf0b936 picks the point from the twin's load,
and the check then passed on run 37's views.
``runs/37_release_1_3_signoff.rst`` records the run.

Results
-------

===================================  ===================  ===================
Figure                               Release 1.1, run 32  Release 1.3, run 37
===================================  ===================  ===================
Setup, slow corner, mode ``func``    +0.111 ns            +0.109 ns
Hold, fast corner                    +0.072 ns            +0.072 ns
Recovery, slow corner                +4.701 ns            +5.184 ns
Cells after synthesis                60,177               63,662
Flip-flops                           10,504               15,182
Cell area                            1.384 mm2            1.805 mm2
Largest SRAM output load             58.49 fF             62.1 fF
Static IR drop, VDD                  0.128%               0.058%
Power, workload                      32.96 mW             48.51 mW
Core clock insertion, slow corner    2.228 ns             2.083 ns
Core clock skew, slow corner         0.311 ns             0.312 ns
DRC, the kit's deck                  no marker            no marker
===================================  ===================  ===================

The figures of run 37 are those of its ``report.json`` and of ``check-clock``. The worst
setup path runs from ``u_centroid.phase[0]`` to ``u_centroid.job_spot[6]``. The kit's DRC
deck ran 862 rules in 12,860 s beside another run; density was not checked, and the SRAMs
are the kit's black boxes in DRC and LVS. One of 47,510 compare points of ``rtl`` rests on
20,000 random cycles (``u_fit.round_constant[15]``) instead of a proof, and the four mutant
survivors are those that the specification lists. ``check-views`` matched every arc of both
modes at three corners within 0.92% (worst at 0.05 ns of input slew), and ``check-pair``
closed the hop with 4.789 ns of setup slack at the slow corner and 0.278 ns of hold slack at
the fast corner.

Open items
----------

* The input queue does not meet the throughput rule in its earlier form of two conditions:
  with those alone, the 64-slot queue can still lose runs. The front-end
  specification gives a third condition under which nothing is lost, and a counterexample
  that meets the first two; a queue for every input of the two conditions needs about 228
  run slots, beyond the cell ceiling of 66,000 in flops. The bench's two density frames,
  which lost 43 and 246 runs before the repair, lose none.
* The registration bound is not shown for every frame: long forward chains at the frame
  end can take registration past 40,000 cycles (44,455 cycles for a 580 x 5 frame in the
  model), and, outside the third condition, so can one long run at the end of the last
  line (40,609). Both need a change of the RTL and a new layout.
* The model's CYCLES upper bound leaves out the queue's transit and the queued work, so the
  first frame of the ``frames`` run does not read CYCLES.

Release 1.2
===========

Release 1.2 was the spot-count change as a functional ECO on release 1.1's routed database.
It was not signed off: the kit's DRC deck found 6 markers (NW.b 4, pSD.k 2) in rows beside
the ECO's cells, where sites were left without fill (run 34). It was not tagged, and release
1.3 carries the same change in a new layout. The ECO's patch, stage and sign-off
configuration stay in ``eco/`` outside the build and CI, and they run at commit 86d3727
(``make eco-layout``, ``signoff/aru_eco.toml`` at that commit).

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
