=====================================
 Run 31: ECO with the round gate
=====================================

This run applied the five ECO rounds of commit 8f6f1c4 to a copy of run 30's routed
database (``6_final.odb`` of the base variant, built by the flow of commit 7de1edf), with
the commands of the Makefile's ECO recipe at eight threads, and then ran
``signoff run signoff/aru.toml --record`` with every check but ``drc``, ``coverage`` and
``mutants``. It is not a clean build and not a sign-off.

The first attempt, with commit 164f933, stopped in round 1 with ``[ERROR EST-0104]
inconsistent parasitics state``: that commit removed the fillers after the placement
estimates and the SPEF had been read. Commit 8f6f1c4 removes them first again, as before,
and a round that leaves its database unchanged copies its input.

ECO rounds
----------

The table lists the worst slacks that each round read at its start, with the ECO's own
extraction, beside run 30's rounds on the same routed database.

=======  ==============  ==============  ==========  ===========  =============
Round    Setup run 30    Setup run 31    Hold        buf_8        Nets changed
         (ns)            (ns)            (ns)        drivers
=======  ==============  ==============  ==========  ===========  =============
1        -3.681          -3.681          -0.040      108          3,994
2        -0.211          -0.211          +0.034      25           473
3        +0.110          +0.110          +0.060      none         none
4        -0.141          +0.110          +0.060      none         none
5        (stopped)       +0.110          +0.060      none         none
=======  ==============  ==============  ==========  ===========  =============

Rounds 1 and 2 repeated run 30's rounds line for line: the same counts of nets near a
limit (56 and 12), slow nets (59 and 14), buf_8 drivers and changed nets, and round 3
began at the same slacks. So the ECO repeats at eight threads as well. Rounds 3 to 5
found setup and hold above the margins and no pin over a limit, and each wrote its
database unchanged:

::

    ECO: setup 0.110 ns, hold 0.060 ns and no pin over a limit, so the round leaves the database unchanged

The rounds took 27, 15, 1, 1 and 1 minutes, and the names, report and GDS 5 minutes.

Sign-off
--------

The sign-off run ended as below. Every check that was run passed, and ``record`` wrote
the figures instead of comparing them.

::

    PASS  electrical   19 of 19 items passed, 173 s
    PASS  slack        42 of 42 items passed, 176 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL aru (not signed off): 26 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: coverage, mutants, drc

The checks that passed are lock, design, size, bench, structure, antenna, crossings,
placement, grid, parasitics, electrical, slack, corners, constrained, clocks, exceptions,
sdc, macros, power, routing, equiv, ir, gatesim, rtl, lvs and goals. Setup at the slow
corner is +0.111 ns (``u_fit.compare_side[0]`` to ``u_fit.cosine_change[16]``), hold at
the fast corner +0.072 ns in both modes, the largest SRAM output load 58.49 fF against
64 fF, the static IR drop 0.128% on VDD and 0.106% on VSS, and the workload power
32.96 mW. The count of excepted endpoints is 8,392 and of timed endpoints 52,076.
``runs/signoff.csv`` was renewed from this run.

This is not a sign-off: the database was not built by one clean ``make signoff``, and
neither the kit's DRC deck nor the own checks ran on it. A clean build of commit 8f6f1c4
or later with the same flow inputs is expected to give this database, since placement,
the clock tree and the first two ECO rounds were seen to repeat (runs 30 and 31); global
and detailed routing of the base flow were not run twice.
