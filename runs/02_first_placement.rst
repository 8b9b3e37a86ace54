=============================
Run 02: first placement
=============================

The flow (``make place``) took the first integrated RTL through synthesis, the L-shaped
floorplan, macro and pin placement, the power grid, scan replacement and stitching, and
global placement. Timing was read at the slow corner with 5% OCV, uncertainty and ideal
clocks (``flow/report_place.tcl``).

::

   Design area 1988474 um^2 50% utilization.
   tns max -24887.229
   wns max -14.527
   worst slack max -14.527
   worst slack min -0.513

The worst path ran from the centroid unit's close-queue read pointer through the queue
entry mux, the compare against every sorted-list entry, the insertion position and the
shift into ``u_list.brightness``: about 60 logic levels, with fanout trees of
``sg13g2_buf_1`` at 0.5 ns to 0.9 ns a stage. Of 5,168 failing endpoints, the worst groups
were the sorted list (-14.5 ns), the centroid unit's pending map (-10.6 ns), the fit's
addend and matrix registers (-10.7 ns and -8.8 ns) and the SP and UV macro pins (-10.0 ns).
The reset tree also missed recovery by 2.6 ns before any timing repair.

The synthesized netlist held 132,158 cells, of which about 68,000 were buffers that ABC
leaves. ``REMOVE_ABC_BUFFERS`` is set since, and ``files.synth`` names the netlist written
after their removal (``1_synth.v``).

Fix that followed: the centroid unit's close path was split over two registered cycles and
its divider step was made non-restoring (run 04), and the fit unit's multiplier, adds and
selects were pipelined (run 04).
