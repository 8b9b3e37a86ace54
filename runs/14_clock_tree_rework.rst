===========================
 Run 14: clock tree rework
===========================

These trials ran the clock-tree stage, and two of them global routing, on the placement of
run 13 with four threads. They decided the tree in ``flow/cts.tcl``, ``flow/post_cts.tcl``,
``flow/clock_balance.tcl`` and ``flow/post_global_route.tcl``.

Cause
-----

The latest ``core_clk`` paths of run 13 showed two faults. The taps of the trunk each drove
their own loads and the next tap, 0.6 to 0.76 pF, so the east end was reached 2.0 ns after
the pin. The placer spreads each unit over most of the die width (``u_fit`` from x = 100 to
2380 um, ``u_centroid`` from 560 to 2030 um), so the tree below each unit gate crossed the
die in six levels, with 1.7 mm nets above the leaves.

The placement estimate of clock wires was also off. Against the extraction of run 12, the
clock nets held about twice the estimated capacitance (the riser 0.668 pF for 0.360 pF),
from detours through the SRAM row gaps, while the platform's estimate takes 2.49 ohm a
micron where Metal2 to Metal5 have 0.52 at minimum width.

Changes
-------

* Each unit gate is copied into every region that holds at least 64 of its registers. The
  regions are 500 um columns cut by bands between the SRAM rows, so no tree below a copy
  crosses a row. Each SRAM gets a gate copy of its own beside its clock pins (27 copies).
* The trunk is a spine of taps every 600 um, each driving the next tap and one branch
  buffer that fans out to the tap's loads.
* The tree is built and balanced against 0.75 ohm and 0.26 fF a micron, to a window of
  0.25 ns, and balanced once more in the repair ECO on the extracted parasitics.

Results
-------

Sink arrivals of ``core_clk`` at the slow corner, from placement estimates with the wire
figures above unless noted.

=====================================================  =============  ===========
Tree                                                   Sinks (ns)     Latest (ns)
=====================================================  =============  ===========
Run 13's tree                                          2.43 to 2.92   2.92
Gate copies, chained trunk                             2.83 to 3.26   3.26
Gate copies, spine trunk, 0.25 ns window               2.23 to 2.54   2.54
Same with a 0.4 ns window, global routes, unbalanced   1.83 to 2.93   2.93
Same, balanced on the global routes                    2.83 to 3.08   3.08
Own trees below the gates, 0.4 ns window               2.19 to 2.59   2.59
Same, global routes, unbalanced                        1.91 to 3.17   3.17
=====================================================  =============  ===========

Own trees below the gates (eight loads a buffer from the leaves up, one root buffer after
the gate) were slower than the builder's at global route and put ``fabric_clk`` 0.5 ns
later, so the builder stays.

Balancing on the global routes, with setup and hold repair after it, was tried twice and
dropped. Each round of delay buffers moved the incremental routes of the clock nets. In the
first trial the latest sink rose from 2.93 to 3.08 ns, and on the netlist of run 15 it ran
away over ten rounds:

::

    Clock balance pass 0 (-global_routing): core_clk sinks 1.906 to 2.816 ns, 47 delay buffers
    Clock balance pass 3 (-global_routing): core_clk sinks 2.616 to 3.794 ns, 34 delay buffers
    Clock balance pass 10 (-global_routing): core_clk sinks 3.756 to 4.367 ns, 15 delay buffers

The repair ECO balances instead, once, on the extracted parasitics of the routed database,
where only the nets around the inserted buffers are routed again.

Open
----

At global route the tree reaches 2.9 to 3.1 ns against the 2.7 ns limit. With a gate
(0.25 to 0.3 ns) and four buffer levels below it, the spine to the east end leaves about
1.5 ns for the trunk, which its 1.8 mm do not allow at this kit's wire delay. This is the
third structure that misses the insertion limit (runs 10, 13 and this one), and the figure
after routing is in run 15.
