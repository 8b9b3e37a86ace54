==========================================
Run 05: placement after the timing rework
==========================================

The centroid unit's close path was split into a compare cycle and an update cycle, its
queue head was put in a fixed register and its divider step was made non-restoring. The fit
unit's multiplier became a registered carry-save tree with a split final add, its 64-bit
accumulation was split over three cycles, and its operand selects were registered. The
registration cycles in the workload moved from 17,742 to 17,905, and the fit's worst case
grew by 161 cycles.

::

   Design area 1989313 um^2 50% utilization.
   tns max -2343.210
   wns max -4.967

===========================  =================  =================
Figure                       Run 04             Run 05
===========================  =================  =================
Setup WNS, slow (ns)         -5.585             -4.967
Setup TNS, slow (ns)         -4,885             -2,343
===========================  =================  =================

The worst path still starts at ``u_centroid.close_state`` and reaches
``u_centroid.read_in_flight`` through 12 logic cells and 10 buffers. Most of its 12.6 ns is
in ``sg13g2_buf_1`` fanout trees and minimum-size gates that drive long wires with slews of
1 ns and more. The placement stage runs ``repair_design`` only, and the first timing repair
of the flow came after the clock tree. Setup repair was therefore added after detailed
placement (``flow/post_place.tcl``), and the merge, front-end, chain and voting units are
being reworked for their paths (run 06).
