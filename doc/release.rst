==========================
ARU macro, release 1.0
==========================

.. sectnum::

Release
=======

Release 1.0 of the ARU macro is commit 44bf8fd, tagged ``v1.0``. Its views and figures come
from run 24, which was ``make signoff`` from a clean checkout of that commit on 2026-12-22:
the flow from synthesis to GDS with five rounds of the repair ECO, the sign-off run of both
modes and every own check. ``runs/24_release_run.rst`` records it. The release is not
signed off, and section 4 lists what stands open.

The commits after the tag add the run records and the documents that quote them, renew
``runs/signoff.csv`` and ``signoff/pending`` from run 24, and change one flow setting
(section 5).

Handed over
===========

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
=======

The sign-off run of run 24 passed lock, design, size, bench, coverage, structure,
crossings, placement, parasitics, corners, antenna, grid, exceptions, constrained, clocks,
sdc, routing, power, macros, ir, equiv, gatesim, lvs, mutants, rtl, drc and goals. The
kit's DRC deck found no marker, with density not checked and the SRAMs as the kit's black
boxes. ``record`` failed only because ``runs/signoff.csv`` held run 20's figures, and the
file was renewed from run 24's database with ``--record``. Every own check passed:
``check-clock`` (2.510 ns insertion and 0.395 ns skew at the slow corner), ``check-scan``,
``check-xprop``, ``check-reset``, ``check-em``, the floorplan check, ``check-views`` (every
arc of both modes within 0.01% at three corners), ``check-pair`` (setup 3.930 ns at the
slow corner, hold 0.601 ns at the fast corner) and the checks that each of them fails on a
bad input.

Open items
==========

The two items below stand in ``signoff/pending`` with run 24's figures, so the release is
not signed off.

==================  =========================================================================
Item                Figure and cause
==================  =========================================================================
``aru:slack``       Setup -0.041 ns on 1 of 23,673 endpoints at the slow corner, a 7.8 ns
                    path of the fit from the square root into the divider. Hold, recovery,
                    the gating checks and mode ``shift`` are met.
``aru:electrical``  One capacitance pin at the slow corner, the HT SRAM output ``A_DOUT[42]``
                    at 64.98 fF against 64 fF, with one load 260 um away.
==================  =========================================================================

Changes after the release commit
================================

Commit 67ac40c fits the clock tree's wire estimate to run 24's routed tree (0.25 ohm and
0.26 fF a micron in place of 0.75 ohm). Run 25 rebuilt the tree from run 24's placement with
it and met setup, hold, slew and capacitance in sign-off's timing checks, with 2.184 ns
insertion and 0.298 ns skew at the slow corner. That run reused run 24's placement and
routed at four threads, so it is not a release run.

Later commits change the ECO and the placement hook. Commit 0a4627c reads the 5,000 worst
slew and capacitance pins instead of the violator report, and commit 3a45e43 gives slow
nets on paths within the setup margin buf_8 drivers. Run 29, a clean ``make signoff`` of
commit 7d1b484, passed every check of the sign-off command but ``record`` and every own
check (``runs/29_clean_build_signoff.rst``). Commit 7de1edf builds the fanout trees of the
placement hook in the order of their net names, so that clean builds repeat, and commits
164f933 and 8f6f1c4 leave a database that meets its limits unchanged in an ECO round. No
release has been made from these commits.
