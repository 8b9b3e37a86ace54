========================
 Run 10: own clock tree
========================

This run and runs 11 and 12 started from the placement of the flow's first full synthesis (before the timing rework of runs 05 and 09, with the floorplan of that day) and ran with NUM_CORES = 8. The clock-tree, routing and finishing hooks that they tried are in ``flow/backend.mk`` and its scripts.

The stock tree builder, run on the placed database with a cluster size of 8
and buffers every 100 um, gave a core_clk insertion delay of 3.87 ns and a
skew of 0.99 ns at the slow corner, against limits of 2.7 ns and 0.6 ns.

Cause
-----

Reading the latest paths showed three faults of the stock tree. The
registers straight on core_clk (chain input, sequencer, pixel input flops,
chain output) sit at four far corners and got one H-tree of ten levels, to
which the builder then padded every clock gate with up to five delay
buffers. The H-trees below the unit gates zigzag over the die, so the fit
divider's flops at the west edge hung on a 1 mm leaf wire. The SRAM clock
pins start a separate macro tree at each gate, so the weak slgcp_1 output
drives two trees (0.67 ns through the gate).

Fix
---

``flow/cts.tcl`` builds the ungated levels itself: one region buffer for
each group of directly clocked registers with a tree of at most 8 loads a
buffer below it, and a trunk from a root buffer at the notch pin along the
corridor, with taps every 400 um feeding the unit gates and the regions.
SRAM clock pins come off before the builder runs and join the net that
feeds the nearest leaf buffer of their own tree afterwards, one stage ahead
of the flops. The tree builder builds only the gated nets.
``flow/post_cts.tcl`` splits any clock net above the fanout limit and then
delays early branches top down with buf_8 stages until every register lies
within 0.25 ns of the latest.

Results
-------

The table lists the slow-corner figures of the experiments on one placed
database (arrivals from placement estimates unless noted).

==================================================  ==============  =========
Tree                                                Insertion (ns)  Skew (ns)
==================================================  ==============  =========
Stock, 100 um between buffers                       3.59            0.87
Stock, 400 um, 100 um clusters, level balance       2.95            0.87
Region buffers ahead of the stock builder           7.32            5.99
Own ungated levels, trunk and balancing             2.73            0.37
Same, arrivals from global routes                   3.15            1.11
Same, routed and extracted                          3.26            1.13
Balanced on global routes, target follows latest    4.27            0.65
Balanced on global routes, fixed target             3.73            0.87
==================================================  ==============  =========

The builder skips every net that holds a buffer (``CTS-0105 Net
"core_clk_region_3" already has clock buffer ... Skipping``), which is why
region buffers placed ahead of it failed. check-clock on ``4_cts.odb``:

::

    check-clock FAIL: core_clk   slow  8875 sinks (9 SRAM)  insertion 2.733 ns (limit 2.7)  skew 0.367 ns (limit 0.6)
    check-clock PASS: core_clk   typ   8875 sinks (9 SRAM)  insertion 2.060 ns (limit 2.7)  skew 0.484 ns (limit 0.6)
    check-clock PASS: core_clk   fast  8875 sinks (9 SRAM)  insertion 1.674 ns (limit 2.7)  skew 0.536 ns (limit 0.6)

Open
----

Arrivals from global routes are 0.4 ns later and the skew triples, because
clock wires detour around the SRAM rows through their gaps. The centroid and
merge trees cross UV and CM1 twice on the way down, since their flops sit on
both sides of a row. Balancing on global routes inside the clock-tree stage
(last two rows, measured after the global-route stage) did not hold: the
stage's own global route and the repair moved the detours by up to 0.6 ns,
and a target that followed the latest sink ratcheted the tree up. The
balancing therefore stays on placement estimates. A tree that meets the
limits needs each unit's registers on one side of a row, or wider row gaps.

Seven gated nets of the sequencer and register file left the builder with
16 to 32 leaf buffers on one root buffer, above the fanout limit of 8. They
get another level in ``post_cts.tcl`` now, which the routed pass did not
have yet.
