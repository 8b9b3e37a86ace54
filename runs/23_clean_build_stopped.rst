======================================
 Run 23: clean build, stopped in ECO
======================================

This run was ``make signoff`` from a clean checkout of commit ecaae32, the first build of
the whole flow with five ECO rounds in one go. Synthesis to placement took 10 minutes,
the clock tree 3, global routing 7 and detailed routing 57 at eight threads. The run was
stopped in its third ECO round, and its build folder was not kept, so it has no sign-off
figure. The lines below were read from its log.

::

    Clock balance pass 0 (): core_clk sinks 1.710 to 2.225 ns, 5 delay buffers
    worst slack max -3.133
    worst slack min -0.025
    ECO: 71 repeaters, 61 buf_8 drivers, 239 hold buffers
    ECO: 2881 nets changed

The first round started from -3.133 ns on the routed database with the ECO's own
extraction.

Clock insertion at the slow corner
----------------------------------

The latest ``core_clk`` sink on the routed database, timed with the first round's slow
extraction, arrives at 2.245 ns behind eight delay buffers on the branch next to the pin
(``core_clk_branch_-1``, the sequencer's publish gate). The latest sink without a delay
buffer ahead of it arrives at 1.984 ns (``u_merge.addend_x[0]``), and the earliest at
1.725 ns. The number of delay buffers ahead of each sink is listed below.

=================  ======  =====  ======  =====  ======  =====  =====
Delay buffers      0       1      2       3      4       5      8
=================  ======  =====  ======  =====  ======  =====  =====
Sinks              3,462   459    3,340   210    1,563   77     733
=================  ======  =====  ======  =====  ======  =====  =====

At the clock tree the flow's placement estimate put the sinks at 1.982 to 2.231 ns. The
clock wire estimate of ``flow/cts.tcl`` (0.75 ohm and 0.26 fF a micron) was set from
routed trees before the trunk got its double-width rule on Metal4 and Metal5, so it puts
the far branches about 0.3 ns later than they are once routed. The balancing at the clock
tree then delays the branches near the pin to match, and after routing those branches
hold the latest sinks. This is the cause of the 2.782 ns insertion of run 20.

A trial on run 23's placement limited each delay to the room below the latest sink less
0.05 ns, and to stages of 0.20 ns at most. The placement estimate at the clock tree then
gave a latest sink of 2.421 ns against 2.430 ns without the limit, so the change did not
address the cause and was not kept. The fix is a clock wire estimate that matches the
routed trunk, measured in run 24.

Setup path of the fit
---------------------

Run 22's worst path (``u_fit.tag_addend[2]`` to ``u_fit.carry_low``, -0.333 ns) ran from
the kind field of the tag through the start-value decode into the low carry chain. Commit
44bf8fd registers the three decode flags from the tag one stage earlier, so the start
multiplexer selects on flip-flops. The unit testbench of the fit, every bench run,
coverage and mutants gave the same results as before, with ``registration_cycles``
unchanged at 17,906.
