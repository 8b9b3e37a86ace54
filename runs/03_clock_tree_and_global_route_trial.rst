=============================================
Run 03: clock tree and global route trial
=============================================

The placement of run 02 was taken on through the stock clock tree, timing repair and global
routing to judge congestion and clock insertion before the RTL was reworked.

Global routing with the capacity adjustments of 0.65 on Metal2 and 0.50 on Metal3 was still
removing overflow after 30 minutes (``GRT-0102 Start extra iteration 20/30``). The
congestion map showed vertical demand along the SP and UV row, which blocks Metal1 to Metal4
over 1.57 mm of the die's width. With 0.30 on both layers the same placement routed with no
overflow in under two minutes.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          448148        193089           43.09%             0 /  0 /  0
   Metal3          591994        294691           49.78%             0 /  0 /  0
   Metal4          544876         58158           10.67%             0 /  0 /  0
   Metal5          730417        124649           17.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6410188 um

The Metal5 straps over the SRAMs were moved from a 10 um to a 40 um pitch, since Metal5 is
the only horizontal signal layer over a macro. The partial-overlap warnings between Metal4
pins and Metal5 straps (``PDN-0110``) went from 160 to 0.

============================  ==============  ==============
Figure                        Before repair   After the tree
============================  ==============  ==============
Setup WNS, slow (ns)          -14.53          -4.29
Setup TNS, slow (ns)          -24,887         -4,534
Hold WNS (ns)                 -0.513          +0.009
core_clk insertion, slow      (ideal)         2.97 ns
============================  ==============  ==============

The stock tree's mean insertion of 2.97 ns is over the 2.7 ns limit. Another stock tree,
built on the same placement to try out ``scripts/clock_tree.tcl``, measured 3.87 ns of
insertion and 0.99 ns of skew at the slow corner. Seven antenna violations were left after
global routing. Detailed routing was not started.
