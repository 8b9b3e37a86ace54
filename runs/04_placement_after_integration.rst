=========================================
Run 04: placement after integration
=========================================

The flow was run through global placement on the RTL after the integration fixes, with ABC's
buffers removed and the SRAM straps at a 40 um pitch. This run fixed the outline that 53%
utilization gives on the scan-replaced netlist.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Cells after synthesis (``1_synth.v``)  61,698 and 8 SRAMs
Flip-flops                             10,060
Cell area, scan-replaced               0.94 + 0.15 mm2
SRAM area                              0.77 mm2
Bounding box                           2552.6 x 1595.2 um
Notch                                  766.1 x 638.8 um
Utilization over the L                 52.8% at the floorplan, 56.7% placed
Cells after placement                  79,704
=====================================  ==========================

The placed count is 51,636 logic cells, 10,060 scan flops, 8,951 buffers and 9,057 tie
cells. Every flop of the kit has a reset pin, so each flop without a reset gets a tie cell
on it.

Placed timing in mode ``func`` at the slow corner, with ideal clocks, was -5.585 ns WNS and
-4,885 ns TNS, with the worst path from ``u_centroid.close_state`` to
``u_centroid.read_in_flight``. The worst slack by unit was: centroid -5.59 ns (1,123
endpoints), merge -5.13 ns (472), fit -3.17 ns (348), front-end -3.17 ns (31), chain
-1.42 ns (34), voting -1.26 ns (22).

``scripts/check_floorplan.py`` passed: pins on their edges, equal west and east chain
offsets on Metal3, macro rows and orientations, no cell in the notch or a halo, and eight
chains of 667 to 1,342 flops, each inside one clock domain. Three damaged inputs were each
seen to fail: the floorplan check on a moved macro, a shifted pin and a cell in the notch
(``make check-floorplan-bad``), the constraint check on an unmatched port and a missing
output delay, and the grid check on a grid without SRAM straps (``PSM-0069``).

The plan's box of 2.10 x 1.31 mm assumed 0.52 mm2 of cells after scan. The first synthesis
gave 1.09 mm2, so the same 53% gives the larger box above.
