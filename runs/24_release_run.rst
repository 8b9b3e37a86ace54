=====================
 Run 24: release run
=====================

This run was ``make signoff`` from a clean checkout of commit 44bf8fd, the release 1.0
commit, with ``build/`` empty: synthesis, the flow to GDS at four threads up to placement
and eight from the clock tree on, five rounds of the repair ECO, ``signoff run
signoff/aru.toml -j 8`` and every own check. The README, ``signoff/pending`` and the
release notes take their figures from it. It is the first run that built the whole
database in one go with the current scripts, so it replaces run 20 as the best database.

==========================  ==========  ==================================================
Stage                       Minutes     Result
==========================  ==========  ==================================================
Synthesis to placement      5
Clock tree                  2           placement estimate 1.986 to 2.235 ns at the slow corner
Global routing              5           no overflow
Detailed routing            32          no marker, no antenna violation
ECO, five rounds            73          30, 13, 13, 7 and 8 minutes
Names, report, GDS          4
Sign-off run                140         135 of them in the kit's DRC deck
Own checks and views        30
==========================  ==========  ==================================================

ECO rounds
----------

Each round starts from its own extraction of the previous round's routed database. The
first round also balanced the clock once on the extracted parasitics.

::

    Clock balance pass 0 (): core_clk sinks 1.704 to 2.287 ns, 13 delay buffers
    [INFO RSZ-0032] Inserted 255 hold buffers.
    ECO: 51 buf_8 drivers on nets over their slew or capacitance limit
    ECO: 3035 nets changed

The table lists the worst slacks that each round read at its start, with the ECO's own
extraction (slow corner for setup, fast corner for hold).

=======  ==========  ==========  ==============  ============
Round    Setup (ns)  Hold (ns)   buf_8 drivers   Nets changed
=======  ==========  ==========  ==============  ============
1        -2.934      -0.053      51              3,035
2        -0.718      +0.047      11              410
3        -1.067      +0.070      3               125
4        -0.727      -0.038      1               42
5        -0.055      -0.024      0               40
=======  ==========  ==========  ==============  ============

Sign-off
--------

The sign-off run ended as below.

::

    OPEN  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_vote.u_ht.u_macro/A_DOUT[42] 64.98 fF (at most 64)
    OPEN  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.041182 ns (at least 0), u_fit.u_root.root[0]$_SDFFE_PP0P_/Q
        to u_fit.u_divider.quotient[0]$_SDFFE_PP0P_/D; 1 of 23673 endpoints miss, by 0.04118 ns in all
    PASS  drc          3 of 3 items passed, 8124 s
    FAIL  record       17 of 19 items passed, 0 s
        fail excepted_endpoints: 8394, recorded as 8376 (within 0.02)
        fail setup_slack_ns: -0.041182, recorded as -0.54818 (within 0.167)
    SIGNOFF FAIL aru (not signed off): 27 passed; failed: record; open: slack, electrical

Every other check passed: lock, design, size, bench, coverage, structure, crossings,
placement, parasitics, corners, antenna, grid, exceptions, constrained, clocks, sdc,
routing, power (33.0 mW in the workload), macros, ir, equiv, gatesim, lvs, mutants, rtl and
goals. The kit's DRC deck found no marker in any of its parts. Density was not checked,
and the SRAMs are the kit's black boxes.

``record`` failed because ``runs/signoff.csv`` still held run 20's figures, from which the
setup slack and the count of excepted endpoints (18 more) had moved. A second run with
``--record`` on this database (``--only bench,size,placement,parasitics,routing,power,
slack,exceptions,constrained,goals,record``) renewed the file. ``slack`` and
``electrical`` are open on their pending rows, which were rewritten with this run's
figures. The failing setup path is a square-root-to-divider path of the fit of 7.8 ns,
with a nand2_2 on 242 fF, and the capacitance pin is an SRAM output with one load 260 um
away.

=====================================  ==========  ==========
Figure (mode ``func``)                 Run 20      Run 24
=====================================  ==========  ==========
Setup WNS at the slow corner (ns)      -0.548      -0.041
Failing setup endpoints                7           1
Setup TNS (ns)                         -1.431      -0.041
Hold WNS at the fast corner (ns)       -0.011      met
Slew and capacitance pins, slow        10, 6       0, 1
core_clk insertion, slow (ns)          2.782       2.510
core_clk skew, slow (ns)               0.405       0.395
Power in the workload (mW)             32.5        33.0
Standard cells after synthesis         59,694      60,177
=====================================  ==========  ==========

Own checks
----------

::

    check-xprop PASS: 0 unknown samples on 6 control outputs over 1000 core cycles after reset
    check-scan PASS: 8 chains, 10504 of 10504 scan flops, 10504 bits shifted through
    check-clock PASS: core_clk   slow  9846 sinks (9 SRAM)  insertion 2.510 ns (limit 2.7)  skew 0.395 ns (limit 0.6)
    check-clock PASS: core_clk   typ   9846 sinks (9 SRAM)  insertion 1.701 ns (limit 2.7)  skew 0.318 ns (limit 0.6)
    check-clock PASS: core_clk   fast  9846 sinks (9 SRAM)  insertion 1.221 ns (limit 2.7)  skew 0.260 ns (limit 0.6)
    check-clock PASS: fabric_clk slow   667 sinks (0 SRAM)  insertion 1.033 ns (limit 2.7)  skew 0.239 ns (limit 0.6)
    check-em PASS: worst 0.225 of the limit on Metal1 (pins), 963245 segments and vias on 2 supply nets
    check-views PASS func slow: every arc within 3% (worst 0.00%)
    check-views PASS func typ: every arc within 3% (worst 0.01%)
    check-views PASS shift typ: every arc within 3% (worst 0.01%)
    check-pair PASS slow: setup slack 3.930 ns, u_west/chain_out_valid to u_east/chain_in_valid, 74 hop pins
    check-pair PASS fast: hold slack 0.601 ns, u_west/chain_out_time[18] to u_east/chain_in_time[18], 74 hop pins

``check-reset``, ``check-reset-bad``, ``check-own-bad``, ``check-views-bad`` and the
floorplan check on the placed and the routed database (0 failed checks) passed as well,
and ``check-views`` passed in both modes at all three corners. The own checks and views
were also started by hand on the same database while the DRC deck ran, and that copy was
stopped when ``make signoff`` reached them; the figures above are from ``make signoff``.

The static IR drop is 0.13% on VDD and 0.11% on VSS (``ir``). ``runs/layout_placed.png``
and ``runs/layout_routed.png`` were drawn from this run's databases by ``make pictures``.
