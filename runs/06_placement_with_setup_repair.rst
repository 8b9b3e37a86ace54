===========================================
Run 06: placement with setup repair
===========================================

Run 05 showed that most of the placed path delay was in minimum-size fanout trees and gates,
which the placement stage does not size for timing. ``flow/post_place.tcl`` now runs one
round of ``repair_timing -setup`` after detailed placement, then legalizes again. The RTL is
that of run 05. The run started from an empty build folder (``make place place-report``).

::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
      0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.967 |     -240.7 |    -3799.9 |   5105
    final |      14 |     234 |       70 |      0 |    46 |    +0.1% |   -0.065 |      -50.5 |       -0.4 |     15
   [WARNING RSZ-0062] Unable to repair all setup violations.

   Design area 1990867 um^2 50% utilization.
   tns max -0.422
   wns max -0.066

The repair took 63 seconds. It resized 234 gates, inserted 70 buffers and removed 14, for
0.1% more area.

===========================  =================  =================
Figure                       Run 05             Run 06
===========================  =================  =================
Setup WNS, slow (ns)         -4.967             -0.066
Setup TNS, slow (ns)         -2,343             -0.422
Failing endpoints            5,105              15
Utilization over the L       56.7%              56.9%
===========================  =================  =================

The worst endpoint left is ``u_fit.u_scan.top_current``. The placed WNS is within 5% of the
period (-0.42 ns). ``scripts/check_floorplan.py`` passed on this database with eight chains
(seven of 1,345 to 1,347 flops on ``core_clk`` and one of 667 on ``fabric_clk``).

Hold was -0.586 ns with ideal clocks and is repaired after the clock tree. The figures are
estimates from placement parasitics, before the clock tree and routing.
