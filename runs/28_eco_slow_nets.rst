=======================================
 Run 28: ECO with slow-net drivers
=======================================

This run applied the five ECO rounds of commit 3a45e43 to a copy of run 27's routed
database (``6_final.odb`` of the base variant), with the commands of the Makefile's ECO
recipe at eight threads, and then ran ``signoff run signoff/aru.toml --record`` with every
check but ``drc``, ``coverage`` and ``mutants``. The two RTL-level checks are unchanged
from run 27, whose RTL is the same. The kit's DRC deck and the own checks were run on
this layout afterwards (section "DRC and own checks").

ECO rounds
----------

The table lists the worst slacks that each round read at its start, with the ECO's own
extraction, beside run 27's rounds on the same routed database.

=======  ==============  ==============  ==========  ===========  =============
Round    Setup run 27    Setup run 28    Hold        buf_8        Nets changed
         (ns)            (ns)            (ns)        drivers
=======  ==============  ==============  ==========  ===========  =============
1        -3.714          -3.714          -0.044      103          3,960
2        -1.173          -0.120          +0.015      25           507
3        -0.887          +0.075          +0.063      10           139
4        -1.030          +0.203          +0.081      1            10
5        -0.898          +0.203          +0.081      0            0
=======  ==============  ==============  ==========  ===========  =============

The first round found 54 slow nets on paths within the setup margin besides the 57 nets
near a slew or capacitance limit. The fifth round found nothing to change.

Sign-off
--------

The sign-off run ended as below. Every check that was run passed, and ``record`` wrote
the figures instead of comparing them.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL aru (not signed off): 26 passed; not applicable: frozen, rebuilt, levels, record; not run: coverage, mutants, drc, faults

``runs/signoff.csv`` was renewed from this run (``--record``). Timing at the slow corner
in mode ``func``: setup +0.203 ns and hold +0.271 ns. Power in the workload is 32.9 mW and
the worst static IR drop 0.13%. Hold at the fast corner is +0.071 ns,
and mode ``shift`` holds +0.071 ns there as well. The largest SRAM output load is 60.1 fF
against 64 fF (``u_centroid.u_uv.u_macro/A_DOUT[16]``).

This is not a sign-off: the database was not built by one clean ``make signoff``. The
next clean build was expected to give the same database at the pinned thread counts. Run
29 showed that it does not, since the placement stage's order of fanout trees followed
the addresses of the net handles (run 29's record).

DRC and own checks
------------------

Afterwards, ``signoff run signoff/aru.toml --only drc -j 4`` ran the kit's deck on this
layout: it passed, 3 of 3 items, in 6,574 s, with density not checked and the SRAMs as
the kit's black boxes. The own checks of ``make signoff`` then ran on this layout against
the sign-off run above (``SIGNOFF_RUN`` and ``VIEWS_SPEF_DIR`` set to its folder), and
every one passed, each check's bad input included:

::

    check-clock PASS: core_clk   slow  9846 sinks (9 SRAM)  insertion 2.320 ns (limit 2.7)  skew 0.379 ns (limit 0.6)
    check-clock PASS: core_clk   typ   9846 sinks (9 SRAM)  insertion 1.586 ns (limit 2.7)  skew 0.281 ns (limit 0.6)
    check-clock PASS: core_clk   fast  9846 sinks (9 SRAM)  insertion 1.141 ns (limit 2.7)  skew 0.209 ns (limit 0.6)
    check-em PASS: worst 0.226 of the limit on Metal1 (pins), 965404 segments and vias on 2 supply nets
    check-pair PASS slow: setup slack 4.592 ns, u_west/chain_out_valid to u_east/chain_in_valid, 74 hop pins
    check-pair PASS fast: hold slack 0.398 ns, u_west/chain_out_time[23] to u_east/chain_in_time[23], 74 hop pins

``check-views`` matched every arc of both modes at three corners within 0.01%, and
``check-scan``, ``check-xprop``, ``check-reset`` and the floorplan check on the placed and
routed databases passed.
