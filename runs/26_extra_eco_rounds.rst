=====================================
 Run 26: extra ECO rounds on run 24
=====================================

This run tried to close run 24's two misses (setup -0.041 ns on one fit path and an HT
SRAM output at 64.98 fF against 64 fF) with further ECO rounds on a copy of run 24's final
database, each with a changed ``flow/eco.tcl`` and followed by sign-off's timing checks
(``--only parasitics,slack,electrical,clocks``), except round 8, whose check was stopped
to free its files for round 9. None of the changes was kept, and the
repository's ECO is still that of run 24.

=======  ==============================================  ===============  ===============
Round    Change to the ECO                               Setup (ns)       SRAM pin (fF)
=======  ==============================================  ===============  ===============
6        10% margin on slew and capacitance in           -0.035           64.99
         ``repair_design``
7        placement estimate set up before the SPEF, so   met              64.99
         that changed nets are estimated again
8        as 7, and SRAM outputs over their limit taken   not run          not run
         from the extraction before the repair
9        as 8, without the placement estimate            met              64.99
10       as 9, violators read from the verbose report    met              64.99
=======  ==============================================  ===============  ===============

In round 6 the repair's own table took the failing path from -0.041 ns to +0.096 ns with
six pin swaps and no other move, while the warning below stood above it, and the routed
result was -0.035 ns. The resizer drops the extracted parasitics of every net that it
changes and then times such a net without wire.

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

With the placement estimate set up before the SPEF was read (round 7) the warning was
gone and the repair inserted buffers, and setup was met at sign-off. In round 8, however,
the ECO's report at its start no longer listed the SRAM pin that the extraction holds at
65.0 fF, so with the estimate in place the timer does not take every net from the SPEF,
and this change was not kept without a closer look.

The SRAM pin was never given a driver. A session that loads the same database and SPEF
shows the pin with ``report_check_types -max_capacitance -verbose`` (64.99 fF against
64 fF, slack -0.00), while ``report_check_types -max_slew -max_capacitance -violators``,
which the ECO parses, prints nothing, also with ``-digits 4``. Reading the verbose report
(round 10) still found no violator in the ECO's session, which was not explained before
the run ended. Run 25, with the refitted clock wire estimate, ended with no electrical
miss, so this pin's miss depends on the routing around it.

The rounds used four threads, and their databases are not kept.
