==========================================
 Run 29: clean build of the slow-net ECO
==========================================

This run was ``make signoff`` from a clean clone of commit 7d1b484 with ``build/`` empty,
at four threads up to placement and eight from the clock tree on. Commit 7d1b484 holds the
ECO of commit 3a45e43 and an empty ``signoff/pending``, and nothing was changed in the
checkout while the run went.

==========================  ==========  ==================================================
Stage                       Minutes     Result
==========================  ==========  ==================================================
Synthesis to placement      6
Clock tree                  2           placement estimate 1.730 to 1.977 ns at the slow
                                        corner after the last balance pass
Global routing              6           no overflow
Detailed routing            36          no marker, no antenna violation
Final report and GDS        4
ECO, five rounds            70          25, 15, 16, 8 and 6 minutes
Names, report, GDS          5
Sign-off run                129         127 of them in the kit's DRC deck
Own checks and views        51
==========================  ==========  ==================================================

The placement differs from run 27's, although every file that the stages up to placement
read is the same. The databases agree up to ``3_2_place_iop.odb`` and differ from
``3_3_place_gp.odb`` on. The global placement's log is the same line for line, and the
difference starts in the project's hook after it: ``flow/clock_gates.tcl`` sorted the enable
nets of the gate copies by their handles (``lsort -unique`` on the net objects), whose
text is an address that changes from run to run, so the fanout trees of those nets were
built in another order (the log prints ``_079107_`` three lines earlier than in run 27),
the new instances were created in another order, and detailed placement and everything
after it differ. Runs of this flow therefore do not repeat exactly, and run 29 could not
reproduce run 28's database.

ECO rounds
----------

The table lists the worst slacks that each round read at its start, with the ECO's own
extraction (slow corner for setup, fast corner for hold).

=======  ==========  ==========  ===================  ==============  ============
Round    Setup (ns)  Hold (ns)   Nets near a limit,   buf_8 drivers   Nets changed
                                 slow nets
=======  ==========  ==========  ===================  ==============  ============
1        -3.677      -0.038      54, 57               104             3,908
2        -0.442      +0.051      9, 17                25              402
3        -0.423      +0.072      2, 4                 6               92
4        +0.204      +0.081      0, 1                 1               26
5        +0.204      +0.081      0, 0                 0               0
=======  ==========  ==========  ===================  ==============  ============

Round 3 began on the centroid path from ``u_centroid.record_wait`` to
``u_centroid.operand_y[7]`` (read by hand in ``sta`` on the round's input database and
extraction): a fanout buffer ``sg13g2_buf_1`` behind a round-1 buf_8 driver drove 290 fF
with 1.48 ns of slew. Round 3 gave that net and three others buf_8 drivers, and round 4
began at +0.204 ns.

Sign-off
--------

The sign-off run ended as below: every check passed but ``record``.

::

    PASS  electrical   19 of 19 items passed, 276 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  drc          3 of 3 items passed, 7637 s
            note: density was not checked
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 8390, recorded as 8392 (within 0.02)
    SIGNOFF FAIL aru (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The checks that passed are lock, design, size, bench, structure, placement, crossings,
antenna, coverage, grid, parasitics, electrical, slack, corners, constrained, exceptions,
clocks, sdc, routing, power, equiv, macros, ir, gatesim, lvs, mutants, rtl, drc and goals.
The run's figures (``report.json``):

==============================  ==============  ==============================
Figure                          Run 29          Recorded (run 28)
==============================  ==============  ==============================
Setup, slow corner (ns)         +0.204          +0.203
Hold, fast corner (ns)          +0.073          +0.071
Power, workload (mW)            32.90           32.91
Wire length (um)                4,894,287       4,893,770
Standard cell area (um2)        1,384,055       1,384,590
Timed endpoints                 52,075          52,076
Excepted endpoints              8,390           8,392
==============================  ==============  ==============================

``record`` compares the count of excepted endpoints exactly. The count follows the
netlist that placement and the ECO leave, and run 29's placement is not run 27's (see
above), so the count differs by two. Every other figure lies within its bound. The kit's
DRC deck found no marker; density was not checked, and the SRAMs are the kit's black
boxes.

Own checks
----------

Every own check passed on this run's database, each check's bad input included.

::

    check-clock PASS: core_clk   slow  9846 sinks (9 SRAM)  insertion 2.278 ns (limit 2.7)  skew 0.334 ns (limit 0.6)
    check-clock PASS: core_clk   typ   9846 sinks (9 SRAM)  insertion 1.518 ns (limit 2.7)  skew 0.227 ns (limit 0.6)
    check-clock PASS: core_clk   fast  9846 sinks (9 SRAM)  insertion 1.087 ns (limit 2.7)  skew 0.177 ns (limit 0.6)
    check-clock PASS: fabric_clk slow   667 sinks (0 SRAM)  insertion 1.028 ns (limit 2.7)  skew 0.249 ns (limit 0.6)
    check-em PASS: worst 0.203 of the limit on Metal1 (pins), 965004 segments and vias on 2 supply nets
    check-pair PASS slow: setup slack 4.766 ns, u_west/chain_out_sync to u_east/chain_in_sync, 74 hop pins
    check-pair PASS fast: hold slack 0.327 ns, u_west/chain_out_record[0] to u_east/chain_in_record[0], 74 hop pins

``check-views`` matched every arc of both modes at three corners within 0.01%, and
``check-scan`` (10,504 flops through eight chains), ``check-xprop``, ``check-reset`` and
the floorplan check on the placed and routed databases passed. The own checks ran while
the ECO of runs 30 and 31 ran beside them, and took 51 minutes (31 in run 27).

Pictures
--------

``runs/layout_placed.png`` (cells coloured by unit) and ``runs/layout_routed.png`` (clock
nets without fill) were drawn from this run's databases with the commands of
``make pictures``.

Outcome
-------

Run 29 is the first clean build whose layout passes every check of the sign-off command
that judges the design; it is not signed off, because ``record`` failed. Commit 7de1edf
sorts the fanout trees by net name, so that a clean build repeats, and runs 30 and 31
follow from it.
