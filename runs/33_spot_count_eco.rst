==========================================
 Run 33: spot-count ECO on run 32
==========================================

This run built release 1.2 on a copy of run 32's signed-off database, the final database of
release 1.1, with ``make eco-layout`` at eight threads, and signed it off with
``signoff/aru_eco.toml``. It decided the ECO stage of ``eco/`` and the figures of
``runs/signoff.csv`` for ``aru-eco``. The kit's DRC deck was not run on this layout.

Patch and cones
---------------

The patched RTL gave 60,129 standard cells after synthesis against release 1.1's 60,177,
with the same 10,504 flip-flops. The mix of cells changed all over the netlist (6,184 inv_1
against 6,280, 9,130 o21ai_1 against 8,774), because flat synthesis maps the whole design at
once. The netlists were therefore compared by simulation. At 4,096 patterns the comparison
found 44 changed register inputs, and at 65,536 it found 46, with ``hrdata[17]`` and
``hrdata[31]`` added. Their difference needs a spot read above the count, in the ISSUE or
WAIT state, with the core out of reset and a snapshot taken, which 4,096 patterns missed. The
stage uses 65,536, and the sign-off proof of equivalence covers the rest.

::

    cone_patch.py: 46 changed sinks, 312 new cells, 59 existing nets and 219 register or
    port nets read, about 428 cells to remove, 38 fanout buffers and 1450 nets to route

Only 59 nets of the released netlist could be reused, because synthesis built the read
multiplexer of ``hrdata`` anew. The 312 new cells are mostly that multiplexer
(52 a22oi_1, 46 nand2_1, 44 nor2_1, 40 o21ai_1).

Attempts
--------

The first stage crashed in ``global_route -end_incremental`` (signal 11 in
``updateDirtyRoutes``), because it deleted nets during the router's incremental pass. With
the nets deleted after the pass, the stage crashed in ``repair_antennas`` (signal 11 in
``RepairAntennas::setDiodeLoc``, ``dbInst::getBBox``), on a cell deleted during the pass.
The stage now removes the fill before the pass, only disconnects the cells that it removes,
and deletes them once the routing and antenna repair are done.

The third stage ran to the end. The repair round that followed found setup at +0.110 ns,
hold at +0.060 ns and no pin over a slew or capacitance limit, and left the database
unchanged. Sign-off then failed two checks.

::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 18 pins over; worst spot_eco_cell_52/Y 43 (at most 8)
    FAIL  crossings    7 of 8 items passed
            fail synchroniser/...: u_sequencer.result_spots[0] to u_registers.u_status.status[112]:
            stage 1 of 2 must feed one flip-flop of its own clock and nothing else

Synthesis leaves the fanout to the flow's repair, which the ECO does not run on new nets, and
the round gate reads slew and capacitance only. The stage now gives every touched net over 8
loads a buf_4 for every eight loads (42 buffers). The crossing check had taken the spot and
match counts of the status snapshot as synchronizer sources, which held in release 1.1 only
because their status copy fed one flop each. They are fields of the snapshot, which is held
until the fabric's synchronized acknowledge, and now stand in its qualified entry. Release
1.1's crossings pass with that entry on run 32's database.

Result
------

The fourth stage took 26 minutes (detailed routing twice, 5 and 6 minutes, with one antenna
repair between), and the round, names, report and GDS 9 minutes. The round again left the
database unchanged. Sign-off of every check but the DRC deck took 30 minutes and gave
SIGNOFF PARTIAL with 29 checks passed, ``drc`` not run.

===================================  ===================  ===================
Figure                               Run 32, release 1.1  Run 33, release 1.2
===================================  ===================  ===================
Setup, slow corner                   +0.111 ns            +0.111 ns
Hold, fast corner                    +0.072 ns            +0.072 ns
Recovery, slow corner                +4.701 ns            +4.701 ns
Cells after synthesis                60,177               60,129
Cells added, removed                 none                 354, 254
Cells moved or resized               none                 none
Nets routed again                    none                 1,122
Wire length                          4.891 m              4.916 m
Power, workload                      32.96 mW             32.97 mW
Static IR drop, VDD and VSS          0.128%, 0.106%       0.128%, 0.106%
===================================  ===================  ===================

The worst setup path is the fit's, as in run 32, since the new logic runs on the 20 ns
fabric clock. ``frozen`` passed on ports, pins, pin order, outline, clock tree and
placement, with the 254 removed cells listed, and ``equiv`` proved the layout against the
patched netlist. Four mutants survive, the ones listed in the specification, none in the
changed modules. ``runs/eco_cells.png`` shows the added cells (green) and the registers
that they feed (purple), over 425 x 282 um around the AHB slave and the register file.

Own checks
----------

The own checks of release 1.2 ran on this database with ``make release-1.2-checks``, which
sets the checks' databases, netlists and sign-off folder to the ECO's. Each passed, and
each failed once on its bad input (``check-own-bad``, ``check-reset-bad``).

============================  ==========================================================
Check                         Result on the ECO database
============================  ==========================================================
``check-floorplan-final``     0 failed checks on the placed and routed databases
``check-xprop``               0 unknown samples on 6 control outputs over 1,000 cycles
``check-reset``               synchronizer at the second edge, 9 stages at the third
``check-scan``                8 chains, 10,504 of 10,504 scan flops shifted through
``check-clock``               core_clk slow 2.228 ns and 0.307 ns, typical 1.490 ns and
                              0.219 ns, fast 1.069 ns and 0.177 ns; fabric_clk slow
                              1.034 ns and 0.241 ns (insertion and skew)
``check-em``                  0.226 of the limit, on Metal1 pins
============================  ==========================================================

The views of that first pass were written while the Liberty writer was being changed in
the same checkout, and one model failed to build, so that pass was stopped and is not
counted. The views and their checks ran again from a clean clone of commit fd243d3, whose
models have an input-slew axis. ``check-views`` passed every comparison in both modes at
three corners, with worst errors of 0.01% at the SDC's loads, 0.02% at the twin's pin
capacitance, 0.94% at 0.035 pF and 0.37% at 0.05 ns of input slew. ``check-pair`` gave a
hop setup slack of 4.649 ns at the slow corner and a hold slack of 0.316 ns at the fast
corner, and ``check-views-bad`` failed on each bad input.

Not run on this layout: the kit's DRC deck, which run 34 ran on the same database file.
