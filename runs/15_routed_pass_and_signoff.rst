=======================================
 Run 15: routed pass, ECO and sign-off
=======================================

This run is the full pass of the frozen RTL (``rtl/`` of commit 9cbc16f) with the flow of
commit ffbcd92: synthesis without implicit memories, placement with four threads, the
clock tree of run 14 and the back end with eight threads, the repair ECO on the routed
database, and then ``signoff run signoff/aru.toml`` in full with modes ``func`` and
``shift``, followed by the project's own checks and views. The back end took 52 minutes
(38 in detailed routing) and the ECO 35.

Synthesis and outline
---------------------

With register arrays kept as registers, synthesis gives 59,927 standard cells, of them
10,493 flip-flops, and the eight SRAMs (61,254 cells with inferred memories in run 09). The
outline that 53% gives for this netlist is the RTL freeze outline:

=========================================  ======================================
Quantity                                   Value
=========================================  ======================================
Bounding box                               2558.40 x 1598.94 um (4.091 mm2), 1.600:1
Notch                                      767.52 x 642.60 um (30.0% x 40.2%)
Die, the L                                 3.598 mm2
Core L and utilization at the floorplan    3.535 mm2, 52.9%
Utilization placed, and routed             56.9%, 60.5%
=========================================  ======================================

Stages
------

The table gives setup at the slow corner and hold at the worst corner after each stage.
The first three rows are the flow's estimates, the last two come from extraction.

===============================  =========  =========  =========  ==========
Stage                            WNS (ns)   TNS (ns)   Hold (ns)  Overflow
===============================  =========  =========  =========  ==========
Placement, after repair          +0.001     0          n/a        n/a
Clock tree, after repair         -0.253     -56.7      +0.080     n/a
Global route, after repair       -0.648     -60.0      -0.090     0
Routed, ECO's extraction         -2.542     n/a        -0.128     0
After the ECO, sign-off          -0.865     -8.05      -0.030     0
===============================  =========  =========  =========  ==========

Detailed routing ended with no marker. The ECO balanced the clock once on its extraction,
where the ``core_clk`` sinks lay between 2.135 and 3.208 ns (54 delay buffers), repaired
slew, capacitance, setup with a 0.2 ns margin and hold, changed 2,898 nets, and routed them
again in three rounds, two of them for antennas. Its own estimate after repair was
-0.758 ns. The layout holds 82,383 standard cells (1.37 mm2 with taps and diodes), 304
antenna diodes and 0.772 mm2 of SRAM.

Sign-off
--------

The sign-off run took 103 minutes, 87 of them in the kit's DRC deck. It passed lock,
design, size, bench, structure, coverage, placement, crossings, grid, parasitics, antenna,
corners, constrained, exceptions, sdc, gatesim, power (26.3 mW in the workload), macros,
routing, equiv, rtl, mutants, ir (0.04% worst drop), lvs and goals. The misses are listed
below, and stand in ``signoff/pending``. The rows of gatesim, rtl, power and ir were
removed from that file, since nothing fails under them now, and the run's figures were
recorded in ``runs/signoff.csv`` by a second run with ``--record`` over the checks that give
them.

::

    fail recovery/func/slow_1p08V_125C: -0.46425 ns, u_core_reset.second_stage$_DFF_PN0_/Q to
         u_merge.u_pool.free_map[23]$_DFFE_PN1P_/RESET_B; 116 of 2241 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.86519 ns, u_centroid.release_valid$_DFF_PN0_/Q to
         u_merge_gate.u_cell/GATE; 41 of 21870 endpoints miss, by 8.048 ns in all
    fail hold/func/fast_1p32V_m40C: -0.03023 ns, u_centroid.u_divider.quotient_x[0]$_DFFE_PP_/Q to
         u_centroid.u_uv.u_macro/A_DIN[38]; 5 of 21526 endpoints miss
    fail slew/func/slow_1p08V_125C: 40 pins over; worst fanout9844/A 3.133 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 17 pins over; worst fanout20060/X 435.7 fF (at most 300)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5], ...
    fail slew/func/typ_1p20V_25C (clocks): 206.72 ps (at most 150),
         u_sequencer.registration_config[86]$_DFF_PN1_/CLK; 48 of 10493 pins over
    fail rule/TV1.a: 3 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (1304.40, 559.42) ...
    fail rule/TV1.b: 15 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (1304.40, 22.91) ...

The own checks on the final database:

::

    check-clock FAIL: core_clk   slow  9835 sinks (9 SRAM)  insertion 3.209 ns (limit 2.7)  skew 0.758 ns (limit 0.6)
    check-clock PASS: core_clk   typ   9835 sinks (9 SRAM)  insertion 2.065 ns (limit 2.7)  skew 0.531 ns (limit 0.6)
    check-clock PASS: core_clk   fast  9835 sinks (9 SRAM)  insertion 1.458 ns (limit 2.7)  skew 0.414 ns (limit 0.6)
    check-clock PASS: fabric_clk slow   667 sinks (0 SRAM)  insertion 1.248 ns (limit 2.7)  skew 0.241 ns (limit 0.6)
    check-scan PASS: 8 chains, 10493 of 10493 scan flops, 10493 bits shifted through
    check-xprop PASS: 0 unknown samples on 6 control outputs over 1000 core cycles after reset
    check_floorplan.py: 0 failed checks on the placed and on the routed database
    check-em PASS: worst 0.177 of the limit on Metal1 (grid), 969083 segments and vias on 2 supply nets
    check-views FAIL slow: clock_to_output_max hrdata[6] fabric_clk rise: model 2.4061 ns, routed 2.1745 ns, 10.65%
    check-pair PASS fast: hold slack 0.299 ns, u_west/chain_out_time[26] to u_east/chain_in_time[26], 74 hop pins
    check-own-bad PASS: each own check failed on its bad input
    check-views-bad PASS: check-views and check-pair failed on their bad inputs

The model check fails only on the four arcs of ``hrdata[6]`` at each corner, and the other
1,089 arcs agree within 0.01%. In the final netlist the register ``u_ahb.hrdata[6]`` drives
the port buffer of ``hrdata[6]`` and, with no buffer, the port ``scan_out[7]``, so the arc
depends on another port's load, which a Liberty arc cannot hold.

Against run 13, the clock tree went from 3.306 ns insertion and 1.042 ns skew to 3.209 ns
and 0.758 ns at the slow corner, and setup from -2.905 ns to -0.865 ns.

Diagnosis of the misses
-----------------------

The worst setup path is a clock gating check. A gate copy sits in its region, away from
the enable's register, and its clock arrives a gate and four buffer levels before the
registers that launch the enable. The recovery misses are the core reset's fanout from
the synchronizer in the north-west to the merge label pool in the south-east. Both need a
second round of repair or a placement that keeps the enables and reset tree near the
gates, which was not run. The slew and capacitance misses sit on repair buffers whose
routes detour through the SRAM row gaps, and the scan port misses come from stitching the
chains after the ports were buffered.
