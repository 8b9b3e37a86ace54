===============================
Run 08: scan chain ends
===============================

The four-state check (``scripts/xcheck``) passed on the synthesized netlist but failed on
the scan-stitched netlist of run 04: ``scan_out`` stayed unknown in all 1,000 cycles after
reset, because six of the eight chains ended on flops without a reset, for example
``u_fit.u_multiplier.product[27]`` and ``u_chain.west_record[4]``. Such flops take a tie cell
on their reset pin and hold whatever they powered up with.

``flow/scan_stitch.tcl`` now ends every chain on a flop whose reset pin is driven by a reset
and that is not a synchronizer's first stage. The placement of run 06 was stitched again
from global placement on.

::

   Scan chain 0: 1347 flops, u_merge.u_rl0.read_data\[17\]$_DFF_P_ to u_merge.u_fifo.write_pointer\[1\]$_DFFE_PN0P_
   Scan chain 7: 667 flops, u_registers.u_status.status\[69\]$_DFF_PN0_ to u_registers.u_config.angle_step\[14\]$_DFF_PN0_
   check-xprop PASS: 0 unknown samples on 6 control outputs over 1000 core cycles after reset

The scan flush through the chains (``scripts/scan_flush``) was not run again on this
database.
