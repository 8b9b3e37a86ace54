==========================================
 Run 36: layout of release 1.3
==========================================

This run was ``make eco`` on a clone of commit 088f7e2 with ``build/`` continued from run 35's
third start (synthesis and floorplan of the same RTL), at four threads to placement and eight
from the clock tree on, followed by the sign-off command on commit baa0cd8 in two runs: every
check but ``drc`` with ``--record`` (nine threads), and ``drc`` alone (four threads). The own
checks and views were not run.

===================  ==============================================================
Stage                Result
===================  ==============================================================
Placement            71.1% over the L, WNS -0.326 ns (estimates)
Global routing       no overflow, WNS -0.277 ns
Detailed routing     0 violations after 5 iterations
Repair ECO           rounds began at -2.735, -0.385, +0.080, +0.109 and +0.109 ns
Sign-off, 28 checks  all passed, 12:18 end
Sign-off, drc        passed, no marker, 8,864 s
===================  ==============================================================

::

    figures: synth_cells=63662 cell_area_um2=1.8046e+06 power_mw=48.508
    setup_slack_ns=0.10874 hold_slack_ns=0.071657 registration_cycles_n32=17969
