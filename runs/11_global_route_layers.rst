===============================
 Run 11: global routing layers
===============================

The database is the clock tree of run 10.

Global routing of the database after the clock tree did not converge with
the stock adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). After
the extra iterations the router still held thousands of overflows and kept
dropping the clock tree's non-default rule one net at a time.

Cause
-----

The congestion map put almost every overflow in vertical gcells of
capacity 0 over SP, UV, CM1 and RL1. The SRAM rows block Metal1 to Metal4,
and 659 nets cross the SP and UV row and 442 the CM1 and RL1 row, so the
vertical routes must pass through the row gaps. With Metal4 derated as well,
the gaps could not take them.

::

    Metal2          221320        125511           56.71%             0 /  4 / 1096
    Metal4          543691        122412           22.51%             0 /  6 / 5875
    Total          2137755        654926           30.64%             2 / 11 / 6980

Fix
---

``flow/global_route.tcl`` gives Metal4 its full capacity, Metal2 0.4,
Metal3 0.3 and Metal5 0.1, and drops the non-default rule of the clock nets.
It runs as PRE_GLOBAL_ROUTE_TCL, because the adjustments of FASTROUTE_TCL are
stored at the floorplan and were still in force. ``flow/post_global_route.tcl``
repairs antennas with a ratio margin of 30%.

Results
-------

The table compares the two settings on the same database.

============================  =========  ===========  ===============
Adjustments M2/M3/M4/M5       Overflow   Wire (mm)    Antenna diodes
============================  =========  ===========  ===============
0.65 / 0.30 / 0.15 / 0.10     6,980      6,299        not run
0.40 / 0.30 / 0.00 / 0.10     0          6,695        152
============================  =========  ===========  ===============

::

    Total          2452254        707535           28.85%             0 /  0 /  0
    [INFO GRT-0015] Inserted 151 diodes.
    [INFO ANT-0002] Found 0 net violations.

At global route the slow corner gave a setup WNS of -9.40 ns (TNS -13,240 ns)
on the centroid sorted-list copy (u_centroid.copy_spots), and a hold WNS of
-0.63 ns at the fast corner (TNS -54.8 ns) on SRAM address inputs and scan
data pins. No repair ran at global route in this pass.
