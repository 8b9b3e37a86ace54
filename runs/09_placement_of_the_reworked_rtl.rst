=============================================
Run 09: placement of the reworked RTL in CI
=============================================

The front-end, merge, chain and voting units were pipelined after run 06: a registered input
stage in the front-end, a registered queue head and a carry-save translation in the merge,
records prepared a cycle ahead in the chain, and a registered forwarding select in voting.
The run is ``.ci/run`` on a fresh clone of the repository (commit with the scan chain ends of
run 08), followed by ``make place-report``. The whole CI run took about 21 minutes.

::

   Outline: cells 955198 um2, scan 152308 um2, SRAMs 772452 um2
   Outline: box 2564.64 x 1602.72 um, notch 769.44 x 642.60 um
   Outline: core L 3552795 um2, utilization 52.9%
      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.168 |     -144.9 |    -3940.1 |   5432
   final |      13 |     110 |       27 |      0 |    17 |    +0.0% |   -0.185 |      -50.3 |       -0.2 |      2
   tns max -0.245
   wns max -0.185

===========================  =================  =================
Figure                       Run 06             Run 09
===========================  =================  =================
Cells after synthesis        60,626             61,254
Flip-flops                   10,094             10,493
Setup WNS, slow (ns)         -0.066             -0.185
Setup TNS, slow (ns)         -0.422             -0.245
Failing endpoints            15                 2
Utilization over the L       56.9%              56.9%
===========================  =================  =================

The two endpoints left are ``u_centroid.scan_group[4]`` and ``u_fit.matrix_write[1]``. Both
runs are within 5% of the period (-0.42 ns). Before the setup repair the worst path was still
the centroid unit's ``read_in_flight`` at -5.168 ns, which repair fixes by sizing, so that
path has little margin left for the clock tree and routing. The early sign-off run on this
database passed ``lock``, ``sdc``, ``constrained`` and ``exceptions`` in both modes, and
``scripts/check_floorplan.py`` found no failed check.
