=========================================
 Run 13: first pass of the current RTL
=========================================

The placement of run 09 (commit 4a01aa4, the RTL of today) went through the back-end hooks
of run 12 to GDS with eight threads, and then through a full ``signoff run``. The clock tree
is still the one of run 10: unit gates on a trunk of chained taps, with the tree builder
below each gate.

The back end ran in 59 minutes, 41 of them in detailed routing, which ended with no marker
and no antenna violation. Global routing had no overflow.

Results
-------

The table gives setup at the slow corner and hold at the worst corner at each stage.

==============================  =========  ==========  =========  =========
Stage                           WNS (ns)   TNS (ns)    Hold (ns)  Overflow
==============================  =========  ==========  =========  =========
Clock tree, after repair        -0.181     -56.5       +0.080     n/a
Global route, after repair      -0.264     -58.5       +0.045     0
Sign-off, extracted             -2.905     -118.6      -0.059     0
==============================  =========  ==========  =========  =========

The sign-off run passed size, bench, structure, placement, antenna, crossings, equiv,
coverage, parasitics, corners, grid, constrained, exceptions, sdc, gatesim (9 runs on both
netlists), power, macros, routing, mutants, ir and lvs. It failed the items below.

::

    fail setup/func/slow_1p08V_125C: -2.9046 ns, u_centroid.head_entry[14]$_DFFE_PP_/Q to
         u_centroid.u_list.below[28]$_DFFE_PN0P_/D; 219 of 21842 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.059149 ns, scan_in[2] to u_chain.west_record[16]$_DFF_P_/SCD
    fail slew/func/slow_1p08V_125C: 84 pins over; worst _207600_/A 3.705 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 27 pins over; worst fanout15998/X 422.8 fF
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[2], scan_in[4], ...
    fail slew/func/typ_1p20V_25C: 203.34 ps (at most 150), u_sequencer.registration_config[29]$_DFF_PN0_/CLK
    fail registers: 480 of 9493 registers' next states differ from the RTL: u_centroid.u_list.brightness[1][0] ...

Diagnosis
---------

Setup. The worst path is electrical. A buf_1 from repair drives 177 fF, and an a22oi_1
and a nor4_2 each drive 195 fF, with slews of 1 to 2.5 ns. The nets run through the gap in
the SP and UV row, and their routes are up to four times the placement estimate
(``u_centroid.u_list.below[30]``: 161.6 fF extracted against 39.7 fF estimated). Over a
sample of 573 nets the extracted wire capacitance at the slow corner is 1.16 times the
placement estimate in the median, so the misses come from the detours and not from the
estimate's capacitance per micron. The flow has no repair after detailed routing.

Clock tree. check-clock on the sign-off parasitics puts the insertion delay and the skew
over their limits:

::

    check-clock FAIL: core_clk   slow  9835 sinks (9 SRAM)  insertion 3.306 ns (limit 2.7)  skew 1.042 ns (limit 0.6)
        earliest 2.265 ns at u_fit.result[3][17]$_DFFE_PP_/CLK
        latest   3.306 ns at u_sequencer.registration_config[29]$_DFF_PN0_/CLK

 The latest sinks hang on branches that the balancing had delayed by up to twelve
buffers on placement estimates, and whose nets after routing carry 0.26 to 0.40 pF.

Register proof. Yosys inferred memories for the register arrays of the sorted list, the fit
matrix and the fit scan tables, and widened them into fewer, wider words. The flops of the
final netlist then carry names such as ``brightness[0][100]``, which no RTL register has,
and the proof could not pair about 2,000 registers.

Fixes that followed
-------------------

* Repair on the routed database (``flow/eco.tcl``, ``make eco``): extraction as sign-off
  does it, then repair_design, setup and hold repair, and incremental routing of the
  changed nets. On this database its own extraction read -2.905 ns and -0.075 ns, as the
  sign-off run did.
* Synthesis keeps register arrays as registers (``read_slang --no-implicit-memories``).
* A new clock tree (run 14).

Not judged here: DRC of the kit's deck was still running when the new pass started, and
the views were not written from this database.
