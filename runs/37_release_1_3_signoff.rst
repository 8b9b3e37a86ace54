==========================================
 Run 37: release 1.3 signed off
==========================================

This run was ``make signoff`` on a clone of commit 316b5c4, started on 2026-12-24 at 15:12,
with ``build/`` continued from run 36. The flow's inputs (``rtl/``, ``flow/``,
``constraints/``, ``design.json``) are those with which run 36 built the layout from
synthesis, apart from a comment in ``flow/config.mk``, and make found every stage up to date
except the merge of the base GDS, which the flow redid from the same database. The sign-off
command ran with ten jobs and the own checks beside it; a build of release 1.1 (run 38) ran
on the same machine from 15:18, so the times below are not those of an idle machine.

The sign-off command gave SIGNOFF PASS at level ``aru`` at 18:47, after 3 hours 34 minutes,
most of them in the kit's DRC deck.

::

    PASS  drc          3 of 3 items passed, 12860 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks that passed are lock, design, size, bench, placement, structure, coverage,
antenna, crossings, grid, parasitics, electrical, slack, corners, exceptions, constrained,
clocks, sdc, routing, macros, power, equiv, gatesim, mutants, ir, rtl, lvs, drc, goals and
record. ``record`` compared the figures with those that run 36 wrote into
``runs/signoff.csv``, and each was the same.

=================================  =========================================================
Figure                             Run 37 (``report.json``)
=================================  =========================================================
Setup, slow corner, ``func``       +0.109 ns, ``u_centroid.phase[0]`` to ``u_centroid.job_spot[6]``
Hold, fast corner                  +0.072 ns (``func``), +0.072 ns (``shift``)
Recovery, slow corner              +5.184 ns, ``u_merge_release.released`` to ``u_merge.state[16]``
Scan shift setup, slow corner      +26.382 ns
Largest SRAM output load           62.1 fF against 64 fF (``u_vote.u_ht`` ``A_DOUT[8]``, slow)
Worst slew                         0.580 ns against 0.595 ns (``u_vote.u_cc`` ``B_DIN[26]``, slow)
Static IR drop                     0.058% on VDD, 0.044% on VSS
Power, workload                    48.51 mW
Cells after synthesis              63,662, of them 15,182 flip-flops
Standard cell area                 1,804,566 um2
Wire length                        5,586,466 um
Timed and excepted endpoints       73,929 and 8,382
Registration, bench ``workload``   17,969 cycles at ``STARS`` = 32
=================================  =========================================================

The kit's DRC deck ran 862 rules and found no marker; density was not checked, and the SRAMs
are the kit's black boxes in DRC and LVS. One of 47,510 compare points of ``rtl`` rests on
20,000 random cycles (``u_fit.round_constant[15]``), and the four mutant survivors are
those that the specification lists.

Own checks
----------

``check-floorplan-final``, ``check-xprop``, ``check-reset``, ``check-scan``,
``check-clock``, ``check-own-bad`` (with ``check-reset-bad``), ``views``, ``check-views``
and ``check-pair`` passed in the run. ``check-em`` and ``check-views-bad`` failed.
``check-em`` failed on a missing file:

::

    check-em FAIL: /work/run35/build/signoff/aru/ir/VSS.current.csv is missing for supply net VSS

It reads the IR solver's currents from the sign-off command's output, and it had run beside
the command about 30 minutes before the command's ``ir`` check wrote them. Commit 549f35b
starts the checks that read the command's parasitics or currents (``check-clock``,
``check-em``, ``check-own-bad`` and the views) after the command has ended. ``make
check-em`` on the same outputs once the command had ended passed:

::

    check-em PASS: worst 0.249 of the limit on Metal1 (pins), 1132241 segments and vias on 2 supply nets

``check-clock`` in the run measured the trees below; the trunk's rule was not yet part of
it. ``scripts/clock_trunk.py`` (commit ca84181) walks the trunk from the root buffer
to the four branch buffers through the delay buffers of the balancing and the ECO, and
requires each net to be routed on the rule ``clock_trunk``. ``make check-clock`` and
``make check-own-bad`` with it were run on run 36's database after the run, and both
passed; the bad input, the same database with the rule taken off one trunk net, failed.

::

    check-clock PASS: core_clk   slow 14523 sinks (9 SRAM)  insertion 2.083 ns (limit 2.7)  skew 0.312 ns (limit 0.6)
    check-clock PASS: core_clk   typ  14523 sinks (9 SRAM)  insertion 1.391 ns (limit 2.7)  skew 0.272 ns (limit 0.6)
    check-clock PASS: core_clk   fast 14523 sinks (9 SRAM)  insertion 0.984 ns (limit 2.7)  skew 0.231 ns (limit 0.6)
    check-clock PASS: fabric_clk slow   668 sinks (0 SRAM)  insertion 0.970 ns (limit 2.7)  skew 0.252 ns (limit 0.6)
    check-clock PASS: fabric_clk typ    668 sinks (0 SRAM)  insertion 0.618 ns (limit 2.7)  skew 0.167 ns (limit 0.6)
    check-clock PASS: fabric_clk fast   668 sinks (0 SRAM)  insertion 0.421 ns (limit 2.7)  skew 0.114 ns (limit 0.6)
    check-clock PASS: trunk of 10 nets from core_clk_root24568 to 4 branch buffers, every net on rule clock_trunk and routed
    check-scan PASS: 8 chains, 15182 of 15182 scan flops, 15182 bits shifted through
    check-reset PASS: synchronizer at the second edge and 9 stages at the third, from a four-state start of 1_synth.v and 5 two-state starts of the RTL
    check-xprop PASS: 0 unknown samples on 6 control outputs over 1000 core cycles after reset

Nine trunk nets carry the rule after detailed routing in run 36, and ten after the ECO,
whose delay buffer ``clock_eco1_delay_12`` in the trunk passed the rule on to its net.
The floorplan check read 71.1% placed utilization over the L (limit 72%).

Views
-----

``make views`` wrote the six models, the abstract, netlist, parasitics, constraints and pin
order. ``check-views`` passed every comparison of both modes at three corners:

::

    mode   corner kind   result    error  worst arc
    func   slow   sdc    PASS      0.02%  clock_to_output_min chain_out_time[8] core_clk rise
    func   slow   twin   PASS      0.03%  clock_to_output_max chain_out_record[36] core_clk fall
    func   slow   load   PASS      0.05%  clock_to_output_max hrdata[2] fabric_clk fall
    func   slow   slew   PASS      0.92%  setup pix_frame_start core_clk fall
    func   fast   slew   PASS      0.36%  setup scan_in[2] core_clk fall
    shift  fast   load   PASS      0.09%  clock_to_output_max hrdata[2] fabric_clk rise

(six of the 24 lines; ``doc/views.rst`` gives the worst error of each.) ``check-pair``:

::

    check-pair PASS slow: setup slack 4.789 ns, u_west/chain_out_valid to u_east/chain_in_valid, 74 hop pins
    check-pair PASS slow: hold slack 0.784 ns, u_west/chain_out_record[22] to u_east/chain_in_record[22], 74 hop pins
    check-pair PASS fast: setup slack 6.750 ns, u_west/chain_out_valid to u_east/chain_in_valid, 74 hop pins
    check-pair PASS fast: hold slack 0.278 ns, u_west/chain_out_record[22] to u_east/chain_in_record[22], 74 hop pins

``check-views-bad`` failed on its bad twin model: it raised the 20 fF point of
``chain_out_valid``, on the premise that the twin's load (the pin capacitance of
``chain_in_valid`` in the model) lies between 10 and 20 fF. In these models it is 8.2 fF, so
the raised point did not reach the twin's load, the twin comparison passed, and the target
stopped. Commit bf0b936 picks the point next to the twin's load on the side away from the
SDC's 10 fF (5 fF here). ``make check-views-bad`` with it on the same views then passed,
the twin comparison failing by 10.24% on that arc.

Pictures
--------

``runs/layout_placed.png`` and ``runs/layout_routed.png`` were redrawn by ``make pictures``
from run 36's placed and final databases.
