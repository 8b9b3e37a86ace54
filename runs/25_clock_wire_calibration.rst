=====================================
 Run 25: clock wire estimate refitted
=====================================

Run 23 showed that the clock tree's placement estimate put the far branches of the
``core_clk`` trunk about 0.3 ns later than the routed tree, so that the balancing at the
clock tree delayed the branches next to the pin too much. This run fitted the estimate to
the routed tree of run 24 and rebuilt the tree with it.

Fit
---

Run 24's routed database before the ECO was timed at the slow corner with the ECO's own
extraction, and then with the placement estimate at several clock wire figures. The error
is the estimated arrival less the extracted one, over the 9,846 ``core_clk`` sinks, and
the branch figures are the mean error of the sinks below each branch buffer of the trunk
(branch -1 is next to the pin).

===================  ==========  ==========  ==========  ==========  ==========  ==========
Clock wire           Mean (ns)   5% (ns)     95% (ns)    Branch -1   Branch 1    Branch 2
===================  ==========  ==========  ==========  ==========  ==========  ==========
0.75 ohm, 0.26 fF    +0.174      -0.024      +0.336      +0.001      +0.256      +0.327
0.50 ohm, 0.26 fF    +0.075      -0.070      +0.200      -0.049      +0.123      +0.178
0.35 ohm, 0.26 fF    +0.024      -0.087      +0.128      -0.067      +0.050      +0.091
0.25 ohm, 0.26 fF    -0.003      -0.097      +0.086      -0.072      +0.007      +0.038
0.35 ohm, 0.20 fF    -0.151      -0.250      -0.059      -0.188      -0.138      -0.071
===================  ==========  ==========  ==========  ==========  ==========  ==========

With 0.25 ohm and 0.26 fF a micron the estimate has no mean error and 90% of the sinks lie
within 0.1 ns of the extraction. The resistance is that of Metal4 and Metal5 at the
trunk's double width (0.52 ohm a micron at minimum width), so the trunk, which carries most
of the wire resistance of the tree, sets it. ``flow/cts.tcl`` now uses these figures.

Rebuilt tree
------------

The clock tree, global and detailed routing ran again at four threads on run 24's placed
database with the new figures, and the five ECO rounds at eight threads. The tree's
balancing then put the sinks at 1.730 to 1.977 ns, against 1.986 to 2.235 ns in run 24.

::

    Clock balance pass 4 (-placement): core_clk sinks 1.730 to 1.977 ns, 0 delay buffers
    Clock balance pass 0 (): core_clk sinks 1.767 to 2.173 ns, 5 delay buffers

The second line is the first ECO round on the routed database, which read 1.767 to
2.173 ns where run 24 read 1.704 to 2.287 ns. The ECO rounds started from the slacks below
(ECO extraction, setup at the slow and hold at the fast corner).

=======  ==================  ==================
Round    Run 24 (ns)         Run 25 (ns)
=======  ==================  ==================
1        -2.934 / -0.053     -3.677 / -0.038
2        -0.718 / +0.047     -0.961 / -0.003
3        -1.067 / +0.070     +0.091 / -0.036
4        -0.727 / -0.038     +0.067 / +0.082
5        -0.055 / -0.024     +0.091 / +0.082
=======  ==================  ==================

Sign-off's timing checks (``--only parasitics,slack,electrical,clocks``) and
``check-clock`` on the final database gave the figures below.

=====================================  ==============  ==============
Figure                                 Run 24          Run 25
=====================================  ==============  ==============
Setup WNS at the slow corner (ns)      -0.041          met
Failing setup endpoints                1               0
Hold at the fast corner                met             met
Slew and capacitance pins              0, 1            0, 0
core_clk insertion, slow (ns)          2.510           2.184
core_clk skew, slow (ns)               0.395           0.298
core_clk insertion and skew, typ (ns)  1.701, 0.318   1.444, 0.203
core_clk insertion and skew, fast (ns) 1.221, 0.260   1.031, 0.157
fabric_clk insertion and skew, slow    1.033, 0.239   1.028, 0.249
=====================================  ==============  ==============

``slack`` and ``electrical`` failed only because the pending rows of run 24's misses had
nothing under them. The other checks of sign-off except the kit's DRC deck ran on the same
database. size, structure, antenna, crossings, placement, grid, parasitics, corners,
constrained, exceptions, clocks, sdc, power (32.9 mW), equiv, routing, ir, macros, lvs, rtl
and gatesim passed, with a setup slack of +0.077 ns and a hold slack of +0.075 ns. ``goals``
could not judge its figures because ``bench`` was left out of that selection, and the DRC
deck, the bench runs, coverage and mutants were not run on this database.

This run is not a clean build, because its stages up to placement were taken from run 24
and its routing ran at four threads instead of eight, so a ``make signoff`` of the commit
that carries the new figures will not repeat it exactly. It decides the change, and the
next clean run is expected to close timing and the clock targets.
