========================================
 Run 12: first pass to GDS and sign-off
========================================

The database is that of runs 10 and 11. The sign-off run used a copy of the configuration from before the port, crossing and structure entries of run 07, so its ``sdc``, ``crossings`` and ``structure`` failures are not repeated below. Its ``gatesim``, ``rtl``, ``power`` and ``ir`` items failed or stopped because the netlist was older than the RTL and the case files, and say nothing about the layout. DRC was stopped before its main rules finished: the parts that finished (front end, back end, wells and three parts of the extra rules) had no marker.

The first pass took the placed database through the own clock tree, global
routing with the new layer adjustments, antenna repair, detailed routing on
Metal2 to Metal5, fill and GDS, and then through sign-off. It ran with the
clock scripts of that day, which balanced the tree on placement estimates.

Detailed routing converged without a marker; the antenna loop after it added
94 diodes in two rounds and routed clean again.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 40 antenna violations.
    [INFO GRT-0015] Inserted 89 diodes.
    [INFO GRT-0012] Found 4 antenna violations.
    [INFO GRT-0015] Inserted 5 diodes.

The stock final report stopped on the L-shaped die
(``ODB-1111 You cannot delete a system created obstruction``), so
``flow/finish.tcl`` keeps the obstructions over the notch.

Results
-------

The table gives the figures at each stage (setup at the slow corner, hold
at the worst corner).

==========  =========  ============  =========  =========  ==========
Stage       WNS (ns)   TNS (ns)      Hold (ns)  Overflow   DRC
==========  =========  ============  =========  =========  ==========
Clock tree  -3.11      -952          +0.08      n/a        n/a
Global      -9.40      -13,240       -0.63      0          n/a
Sign-off    -16.70     -19,790       -0.44      0          see below
==========  =========  ============  =========  =========  ==========

Standard cells 85,334 (1.33 mm2) with 246 antenna diodes and 2,196 clock
cells, SRAMs 0.77 mm2, die 2546 um by 1591 um.

The clock tree after routing, from the extracted parasitics:

::

    check-clock FAIL: core_clk   slow  8875 sinks (9 SRAM)  insertion 3.261 ns (limit 2.7)  skew 1.128 ns (limit 0.6)
    check-clock FAIL: core_clk   typ   8875 sinks (9 SRAM)  insertion 2.282 ns (limit 2.7)  skew 0.827 ns (limit 0.6)
    check-clock FAIL: core_clk   fast  8875 sinks (9 SRAM)  insertion 1.717 ns (limit 2.7)  skew 0.658 ns (limit 0.6)

Misses
------

Setup misses by up to 16.7 ns at the slow corner on the centroid unit's
sorted-list copy (u_centroid.copy_spots) and by 0.75 ns in recovery on the
reset fanout into the merge label pool. These paths are in the netlist and
no back-end step closes them. Hold misses at SCD pins and SRAM address pins
(228 to 335 endpoints, up to -0.44 ns) and 849 slew and 225 capacitance
violations came from skipping repair at global route. Seven gated clock
nets left 16 to 32 leaf buffers on one buffer (fanout limit 8).
