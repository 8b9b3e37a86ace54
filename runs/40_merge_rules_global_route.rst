============================================
 Run 40: merge rules to global routing
============================================

This run was ``make cts`` and the flow's global routing step (eight threads from the clock
tree on) on the RTL of commit d3eb9d3 (run 39, both merge rules), on 2026-12-24 from
23:23 to 00:42. It was made to see whether the changed merge still fits the clock before a
layout is built. Detailed routing, the repair ECO and sign-off were not run.

Global routing ended without overflow (Metal2 53.3%, Metal3 54.8% used). The clock balance
left the ``core_clk`` sinks between 1.917 and 2.166 ns after placement. The timing below is
mode ``func`` at the slow corner, with global-routing parasitics and propagated clocks, from
one OpenSTA script run on this database and on run 36's (release 1.3) at the same stage.

=========================================  ==========  ==========
Figure                                     Run 36      Run 40
=========================================  ==========  ==========
Worst setup slack (ns)                     -0.29       -0.64
Total negative slack (ns)                  -9.50       -26.59
Worst slack into a CM address pin (ns)     +0.23       +0.07
Flow's repair after global routing, WNS    -0.277      -0.574
=========================================  ==========  ==========

The worst endpoints of run 40 lie in ``u_fit`` (``u_fit.u_scan.row_previous``), whose RTL is
that of release 1.3, so most of the difference comes from placement. The merge's own worst
path runs from its state register through the CM access decode, which now also selects the
old survivor's label, into ``u_cm0`` address bit 0, and it still meets by 0.07 ns. Release
1.3 reached +0.109 ns only in the ECO rounds after detailed routing (run 36), so these
figures do not decide whether the changed RTL closes. A layout of it has not been built.
