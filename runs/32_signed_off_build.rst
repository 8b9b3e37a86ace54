==========================================
 Run 32: clean build, signed off
==========================================

This run was ``make signoff`` from a clean clone of commit f403b09 with ``build/`` empty,
at four threads up to placement and eight from the clock tree on, started on 2026-12-23.
Commit f403b09 holds the placement order by net name (commit 7de1edf) and the ECO round
gate (commits 164f933 and 8f6f1c4), and nothing was changed in the checkout while the run
went. The run took 3 hours 49 minutes. It gave SIGNOFF PASS at level ``aru``, and every
own check passed.

==========================  ==========  ==================================================
Stage                       Minutes     Result
==========================  ==========  ==================================================
Synthesis to placement      5           60,177 standard cells, 10,504 flip-flops
Clock tree                  2
Global routing              6           no overflow
Detailed routing            30          no marker, no antenna violation
Final report and GDS        4
ECO, five rounds            41          25, 13, 1, 1 and 1 minutes
Names, report, GDS          4
Sign-off run                104         the kit's DRC deck 104 (6,232 s), beside
                                        the other checks
Own checks and views        34
==========================  ==========  ==================================================

Repeatability
-------------

Every database of the base flow that was compared is the same file as run 30's
(``md5sum``): ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and
``6_final.odb``. ``5_1_grt.odb`` differs as a file, and its log differs from run 30's only
in the checkout's path and the run times, so the difference was taken to be the stored
paths. The ECO's first two rounds repeated runs 30 and 31 line for line, rounds 3 to 5
left the database unchanged, and the final ECO database ``eco/6_final.odb`` is the same
file as run 31's. Global and detailed routing are thus seen to repeat at eight threads.

ECO rounds
----------

The table lists the worst slacks that each round read at its start, with the ECO's own
extraction (slow corner for setup, fast corner for hold).

=======  ==========  ==========  ===================  ==============  ============
Round    Setup (ns)  Hold (ns)   Nets near a limit,   buf_8 drivers   Nets changed
                                 slow nets
=======  ==========  ==========  ===================  ==============  ============
1        -3.681      -0.040      56, 59               108             3,994
2        -0.211      +0.034      12, 14               25              473
3        +0.110      +0.060      none                 none            none
4        +0.110      +0.060      none                 none            none
5        +0.110      +0.060      none                 none            none
=======  ==========  ==========  ===================  ==============  ============

Sign-off
--------

The sign-off run ended as below.

::

    PASS  drc          3 of 3 items passed, 6232 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks that passed are lock, design, size, bench, coverage, structure, antenna,
crossings, placement, parasitics, electrical, slack, corners, grid, exceptions,
constrained, clocks, sdc, power, routing, macros, equiv, ir, gatesim, lvs, mutants, rtl,
drc, goals and record. The main figures (``report.json``) are given below beside the ones
that ``runs/signoff.csv`` held from run 31.

==============================  ==============  ==============================
Figure                          Run 32          Recorded (run 31)
==============================  ==============  ==============================
Setup, slow corner (ns)         +0.111          +0.111
Hold, fast corner (ns)          +0.072          +0.072
Recovery, slow corner (ns)      +4.701          not recorded
Power, workload (mW)            32.96           32.96
Wire length (um)                4,890,550       4,890,550
Standard cell area (um2)        1,384,068       1,384,070
Timed endpoints                 52,076          52,076
Excepted endpoints              8,392           8,392
==============================  ==============  ==============================

The worst setup path runs from ``u_fit.compare_side[0]`` to ``u_fit.cosine_change[16]``.
The largest SRAM output load is 58.49 fF against 64 fF (``u_vote.u_cc`` ``A_DOUT[5]``,
slow corner), the worst slew 0.542 ns against 0.595 ns (``u_centroid.u_uv`` ``A_DIN[0]``),
and the static IR drop 0.128% on VDD and 0.106% on VSS. The kit's DRC deck ran 862 rules
and found no marker; density was not checked, and the SRAMs are the kit's black boxes, in
DRC and LVS. ``rtl`` rests on 20,000 random cycles for one of 33,462 compare points
(``u_fit.round_constant[15]``), and the four mutant survivors are those that the
specification lists with their reasons.

Own checks
----------

Every own check passed on this run's database, each check's bad input included.

::

    check-clock PASS: core_clk   slow  9846 sinks (9 SRAM)  insertion 2.228 ns (limit 2.7)  skew 0.311 ns (limit 0.6)
    check-clock PASS: core_clk   typ   9846 sinks (9 SRAM)  insertion 1.490 ns (limit 2.7)  skew 0.222 ns (limit 0.6)
    check-clock PASS: core_clk   fast  9846 sinks (9 SRAM)  insertion 1.069 ns (limit 2.7)  skew 0.177 ns (limit 0.6)
    check-clock PASS: fabric_clk slow   667 sinks (0 SRAM)  insertion 1.029 ns (limit 2.7)  skew 0.249 ns (limit 0.6)
    check-em PASS: worst 0.224 of the limit on Metal1 (pins), 965187 segments and vias on 2 supply nets
    check-pair PASS slow: setup slack 4.692 ns, u_west/chain_out_sync to u_east/chain_in_sync, 74 hop pins
    check-pair PASS fast: hold slack 0.293 ns, u_west/chain_out_record[0] to u_east/chain_in_record[0], 74 hop pins

``check-views`` matched every arc of both modes at three corners with a worst error of 0.00%
(printed to two decimals), and
``check-scan`` (10,504 flops through eight chains), ``check-xprop``, ``check-reset`` and
the floorplan check on the placed and routed databases passed.

Pictures
--------

``runs/layout_placed.png`` (cells coloured by unit) and ``runs/layout_routed.png`` (clock
nets without fill) were redrawn from this run's databases with the commands of
``make pictures``.

Outcome
-------

Run 32 is the sign-off of the ARU macro: one clean ``make signoff`` gave SIGNOFF PASS at
level ``aru`` and every own check passed. Release 1.1 is made from its commit and views.
