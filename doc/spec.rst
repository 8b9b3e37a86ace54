==========================================
ARU attitude registration unit, macro spec
==========================================

.. sectnum::

Design
======

The attitude registration unit (ARU) takes the pixel stream of one optical head, finds the
stars in every frame, and measures the rotation between consecutive frames as a unit
quaternion. It is hardened once as an IHP SG13G2 macro, level and top module ``aru``, and
the star-tracker chip places three instances side by side, one per head. Results leave on
a record chain that runs from the west edge to the east edge through every instance.
Software configures the unit and reads its results over an AHB-Lite slave.

The pixel side runs in step with the sensor and is never stalled. Everything after the
cluster merge works from queues and SRAM, so registration of a frame can use the time
that its budget allows and overlaps the pixels of the next frame.

The macro contains five processing units, the result chain, the host interface and a
sequencer. The units are listed below in data-flow order.

============================  =========================  ==========================================================
Unit                          Module                     Work
============================  =========================  ==========================================================
Pixel front-end               ``pixel_frontend``         background subtraction, threshold, runs, run moments
Cluster merge                 ``cluster_merge``          8-connected merge of runs into clusters, labels, closing
Centroid and vectors          ``centroid_vectors``       spot table, N brightest, centroids, unit vectors
Pair voting                   ``pair_vote``              pair cosines, angle bins, correspondence counters
Fit                           ``attitude_fit``           correspondences, triangle check, quaternion
Result chain                  ``result_chain``           record pass-through and insertion of own packets
Host interface                ``ahb_slave``,             AHB-Lite slave, registers, crossings
                              ``register_file``
Sequencer                     ``frame_sequencer``        frame phases, configuration, status, clock-gate enables
============================  =========================  ==========================================================

What is seen at the ports and registers is specified in the interface description
(doc/interface.rst). This document specifies the processing, the memories, the clocks and
the physical plan.

Main figures
------------

The main figures of the macro are given below. The reference model (``model/aru.py``)
computes every result bit for bit from the rules of this document.

==================================  ===========================================================
Figure                              Value
==================================  ===========================================================
Core clock ``core_clk``             120 MHz (8.333 ns), the sensor's pixel-pair clock
Fabric clock ``fabric_clk``         50 MHz (20 ns), asynchronous to the core clock
Scan shift                          25 MHz (40 ns) on both clocks
Pixel rate                          two 12-bit pixels a cycle, never back-pressured
Frame size                          up to 2048 x 2048 at up to 50 Hz
Stars used for registration (N)     ``MAX_STARS`` = 32 in hardware, 3 to ``MAX_STARS`` by register
Registration time                   40,000 x (``MAX_STARS`` / 32)^2 cycles, 40,000 in this build
Memories                            eight IHP SRAM macros
Standard cells                      about 33,000 (estimate of the specification)
==================================  ===========================================================

Clocks and resets
=================

Every core unit runs on ``core_clk`` through its own clock gate (``clock_gate``, on
sg13g2_slgcp_1), whose enable the unit raises while it has work and whose test enable is
``scan_en``. The result chain is clocked by ``core_clk`` too, and the chip gives every
instance the same clock, so the hop between abutted instances is synchronous.
``fabric_clk`` clocks only the AHB slave and the register file.

``core_rst_n`` is asserted asynchronously and released through a ``reset_sync`` wrapper
(``u_core_reset``), its only synchronizer. A ``reset_release`` stage for each unit takes the
synchronized reset and releases the unit one cycle later, so the core leaves reset at the
third rising ``core_clk`` edge after ``core_rst_n`` rises. A stage is one flop with D tied
high, cleared asynchronously by the synchronizer. ``test_mode`` bypasses the synchronizer and
every stage, so scan controls the reset from the pin. ``fabric_rst_n`` follows the AHB
convention: the chip asserts it asynchronously and releases it synchronously to
``fabric_clk``, so the slave uses it directly and it is timed by recovery and removal
checks. A reset of one domain alone is defined in the interface description.

The stages exist for recovery timing. In run 15 the synchronizer output drove about 10,000
flops over the 2.5 x 1.6 mm die, and recovery missed at the slow corner by 0.464 ns on 116
endpoints, worst from the synchronizer in the north-west to the merge label pool in the
south-east (Run 15: routed pass, ECO and sign-off, diagnosis of the misses). Each stage is
placed in its unit's region, so the synchronizer's net ends on the nine stages and each
stage's net stays inside its region. A stage is clocked by its unit's gated clock where the
unit has one, so it sits at the same depth of the tree as its loads and the removal check
at the fast corner sees no skew between them. The unit's clock gate is held open by the
inverted stage output instead of the synchronizer output, so the gate passes the edge at
which the stage releases. The stages are listed below.

===========================  ================  ============================================
Stage                        Clock             Registers released
===========================  ================  ============================================
``u_pixel_release``          ``core_clk``      pixel input registers in ``aru``
``u_frontend_release``       ``frontend_clk``  front-end (``u_frontend``)
``u_merge_release``          ``merge_clk``     cluster merge (``u_merge``)
``u_centroid_release``       ``centroid_clk``  centroid unit (``u_centroid``)
``u_vote_release``           ``vote_clk``      pair vote (``u_vote``)
``u_fit_release``            ``fit_clk``       attitude fit (``u_fit``)
``u_sequencer_release``      ``core_clk``      frame sequencer (``u_sequencer``)
``u_chain_release``          ``core_clk``      result chain (``u_chain``)
``u_registers_release``      ``core_clk``      none, its output is the core reset state that
                                               the register file synchronizes
===========================  ================  ============================================

The stages are equal flops, and Yosys merges equal registers that share a clock, so the
process of ``reset_release`` carries a keep attribute. A synthesis without the attribute
merged the four stages on ``core_clk`` into one flop.

The crossings between the two clocks are listed below. Every synchronizer is a
``sync_2ff`` wrapper.

==========================  ==============  ====================================================
Crossing                    Direction       Scheme
==========================  ==============  ====================================================
Configuration snapshot      fabric to core  four-phase request and acknowledge, held data
Status snapshot             core to fabric  four-phase request and acknowledge, held data
Spot-list read              fabric to core  four-phase request and acknowledge, held data
Core reset state            core to fabric  reset synchronizer, asserted at once
==========================  ==============  ====================================================

Three points of these crossings guard against a reset of one side. A fabric reset clears the
configuration snapshot's valid bit at any time, so the core samples the bit into a single flop
when the acknowledge arrives, and the staged registers and the staged flag load from that flop
one cycle later, while the request is still open. The core's answer to a spot-list read has no
reset, because an acknowledge that is already in the fabric's synchronizer when the core is
reset must still find the answer that went with it. The core reset state reaches the fabric
through a ``reset_sync``, so that a core reset shorter than a ``fabric_clk`` period is still
seen, and a core reset ends the spot list on the fabric side until the status snapshot of a
later registration has been copied. The spot table's half restarts with the core, so the next
list can use the half that the fabric's old status names.

.. include:: spec/frontend.rst

.. include:: spec/centroid.rst

.. include:: spec/vote.rst

.. include:: spec/fit.rst

Memories
========

The eight memories are IHP SRAM macros, each behind a wrapper (``sram_256x32``,
``sram_256x64``, ``sram_512x64``, ``sram_dp_512x32``). The wrappers tie the BIST inputs
inactive and the delay inputs ``A_DLY`` and ``B_DLY`` to 1. Every read is registered
directly at the macro output with no logic in between, because the read sets the clock.
A read requested in cycle t is therefore available in cycle t+2.

The instances, their macros and their contents are listed below.

==========  ===================================  ==================  ==========================================
Instance    Macro                                Size (um)           Contents
==========  ===================================  ==================  ==========================================
RL0, RL1    RM_IHPSG13_1P_256x32_c2_bm_bist      416.64 x 118.78     run lists of the previous and current line
CM0, CM1    RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78     low and high halves of the cluster record
SP          RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78     spot table, one half for each frame parity
UV          RM_IHPSG13_1P_256x64_c2_bm_bist      784.48 x 118.78     unit vectors of two frames
HT          RM_IHPSG13_1P_512x64_c2_bm_bist      784.48 x 191.34     angle bins of two frames
CC          RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77     correspondence counters, four a word
==========  ===================================  ==================  ==========================================

The macros cover 0.7725 mm2 together. Every macro has its signal pins on Metal2 along its
south edge and its supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) on Metal4, and blocks
Metal1 to Metal4 over its whole area.

At the slow corner the macros give read data 5.2 ns (256 words) and 6.6 ns (512 words)
after the clock. With 5% OCV, 250 ps of uncertainty and the setup time of the capture
flop, a 512-word read leaves about 0.8 ns of the 8.333 ns period, so the capture flops are
placed beside the data pins.

Registration schedule
=====================

Registration of a frame starts at its last pixel. The cluster merge first closes the
clusters that remain open, and the centroid unit then divides the N brightest spots in
rank order and computes their unit vectors. Voting for pair (i, j) starts as soon as both
vectors exist, and the fit starts when voting ends. The other spots are divided in the
divider's idle cycles during voting. Registration ends when the fit delivers its result,
which the sequencer publishes as status and as an own packet on the chain.

The bound applies to the number of stars for which the macro is built, ``MAX_STARS``, and
not to the value of the ``STARS`` register. The requirement reads "N is planned at 32; 24 to
40 is accepted after trial synthesis." and "Registration finishes within 40,000 cycles of a
frame's last pixel at N = 32, and this scales with N squared." N is therefore chosen once,
when the macro is sized, and a build with ``MAX_STARS`` = N must finish every registration
within 40,000 x (N / 32)^2 cycles at every ``STARS`` value from 3 to N. A bound scaled with
the register value could not be met, because at ``STARS`` = 3 it would be 351 cycles, less
than the up to 1,373 cycles from the last pixel to the frame-end close entry alone, which do
not depend on N. This macro is built with ``MAX_STARS`` = 32, so its bound is 40,000 cycles.

Each line of the worst case is the worst case of its unit from the unit's section and the
reference model, with every angle bin full and every star's division still pending. The
first line is the frame-end bound of the cluster merge's section on input queue and
throughput, for a frame that meets the three conditions given there, with 256 runs in the
last line. Merged labels cost a line end nothing and no sweep follows a forward pointer, so
the first line holds for every such frame. The lines add up
because each phase starts when the one before it delivers. Voting starts at the second
vector and takes 63 cycles a pair, but with vectors 129 cycles apart it waits for the third
and the fourth vector, so the voting line is 101 + 63 P cycles for P pairs and N of 4 or
more. The pair-voting unit testbench gives the same ``vote_done`` cycle on the RTL with
vectors 129 cycles apart. The table below gives the worst case of this build at a range of
``STARS`` values. Its figures are printed by the model run ``python3 -m model.aru``.

==============================================  =======  =======  =======  =======  =======  =======
Phase (cycles), ``STARS`` value                 3        8        16       24       31       32
==============================================  =======  =======  =======  =======  =======  =======
Last pixel to the frame-end close entry         1,373    1,373    1,373    1,373    1,373    1,373
Registration start to the second vector         414      579      843      1,107    1,338    1,371
Voting from the second vector, full bins        287      1,865    7,661    17,489   29,396   31,349
Fit: scan, triangle, matrix, 24 squarings       2,797    2,878    3,038    3,230    3,448    3,454
Total                                           4,871    6,695    12,915   23,199   35,555   37,547
Margin to the bound of 40,000                   35,129   33,305   27,085   16,801   4,445    2,453
==============================================  =======  =======  =======  =======  =======  =======

For such frames every ``STARS`` value meets the bound, and the worst case is at ``STARS`` =
``MAX_STARS``, 6.1% inside it. At ``STARS`` = 3 the full-bin voting line is an upper bound,
because three pairs cannot fill a bin of five candidates.

Frames that meet only the first two conditions of the throughput rule are not covered by
this bound. The 2048 x 2 frame of the merge's section, whose last line is one run over 256
separate clusters at one pair every four cycles, brings the close entry 858 cycles after the
last pixel, 37,032 cycles of registration at ``STARS`` = 32. By the count of the largest
terms of the work at a line's end in the merge's section, which is not a proof, a frame can
miss the bound only if the runs and line ends after its last pixel take more than about
1,200 forward steps, which none of the frames of the merge's section comes near. The 688 x 9 frame of capped
teeth gives its close entry 596 cycles after the last pixel, 36,770 cycles of registration,
and the 580 x 5 frame of teeth under a bar 370 cycles, 36,544 cycles of registration. The
figures are the merge's figure from ``python3 -m model.frontend`` added to the other three
phases at ``STARS`` = 32.

The requirement accepts builds from 24 to 40 stars. The worst case of such a build is its
worst case at ``STARS`` = ``MAX_STARS``, which is compared with that build's own bound below
(same model run).

====================================  ===========  ===========  ===========
``MAX_STARS`` of the build            24           32           40
====================================  ===========  ===========  ===========
Worst case (cycles)                   23,199       37,547       55,959
Bound (cycles)                        22,500       40,000       62,500
Margin (cycles)                       -699         2,453        6,541
====================================  ===========  ===========  ===========

A build with ``MAX_STARS`` = 24 would miss its bound by 699 cycles (3.1%) in the worst
case, so 24 is not a valid size for this architecture. With 40 runs in the last line the
merge's figure is 941 cycles (``close_cycles(40)`` in ``model/aru.py``), and that build
still misses its bound by 267 cycles. The sum of the unit figures without the waits for the
third and fourth vector is 67 cycles shorter at every N from 4 up, and at 24 it misses the
bound by 632 cycles.

Verification
============

The self-checking testbench ``tb/aru_tb.sv`` drives the macro through its ports only. Every
run reads a script from ``tests/cases/``, or from the folder given by ``+cases=DIR``, which
``model/cases.py`` writes from the reference model. It compares the spot list, the counts,
the quaternion, the registration cycles and every chain record with the model's results.
The runs are listed below by their plusargs.

================  ==========================================================================
Run               Contents
================  ==========================================================================
``workload``      two frames at N = 32 at two pixels a cycle with minimum blanking and a
                  known rotation, which prints the registration cycles, N and the pixel rate
``resets``        core reset and fabric reset alone in mid-traffic, an access in the first
                  cycle after each reset, and no status published by a core reset
``chain``         back-to-back upstream packets during insertion, packets that end without
                  last, a frame that ends while the own packet waits behind a long upstream
                  packet and is skipped, a core reset in mid-packet, and the three-cycle
                  latency
``limits``        run-list and label overflow, more than 128 clusters, too few matches, a
                  failed triangle, saturated sums and moments
``host``          size, alignment, unmapped and read-only errors, wait states, levels changed
                  in mid-frame with stars on row 0, N clamped, a wrong frame size corrected by
                  a later commit, and a second commit that races the fetch
``overlap``       every frame starting one line after the last pixel, with spot-list and
                  quaternion reads during registration, and a skipped frame
``bound``         256 clusters open at the last pixel and full angle bins, against the
                  registration bound
``shapes``        U, W and comb clusters, labels reused within a frame, a label freed by a
                  record read while 20 higher labels stay open, a star at the optical
                  centre, a unit vector whose y component is a negative rounding tie, and
                  identical frames that give q0 = +1.0 exactly
``counters``      counters driven to 255, votes to one word at distances 1, 2 and 3, pairs
                  that wait for a busy vote table, a core reset during registration, and the
                  quaternion sign rule
``spots``         spot-list reads at the spot count, one entry either side of it and at
                  entry 127 for counts of 0, 1, 23, 42, 64, 85, 127 and 128, reads while the
                  list is not valid, with the core in reset and before any status snapshot,
                  and reads that race a snapshot which moves the count across the entry
``frames``        three frames of one pair each after a core reset, registered as frames 0,
                  1 and 2, each one more than the last registered frame, then two frames
                  that meet the throughput rule with work late in the line (a 2048 x 9
                  frame whose full rows touch the 64 runs of the row above, and a 512 x 16
                  frame of 200 bars at one pair every 16 cycles) with no run dropped, and
                  a 1040 x 9 frame after a core reset whose last row joins a bar's cluster
                  to 127 clusters that the row has not reached, at one pair every 64
                  cycles, and a 688 x 9 frame after a core reset whose last row joins the
                  bar's cluster to 85 caps that the row has already reached, at one pair
                  every 128 cycles, each with registration within the model's bound, and a
                  2048 x 3 frame at one pair every four cycles whose full middle row covers
                  250 single pixels and is followed by 160 runs at the limit of the
                  run-density condition, with no run dropped
``spotreset``     41 spot reads of a list that is no longer valid, each met by a core reset
                  0 to 300 ns after its address phase (1.9 ns steps from 110 to 169 ns),
                  every one ending with ERROR, then 12 first registrations after a short
                  core reset with spot reads back to back from the last pixel, which get
                  ERROR until the new status snapshot and then the new list's answer
================  ==========================================================================

Each unit also has a testbench of its own under ``tb/unit/``, which compares the unit cycle
by cycle or result by result with its part of the model. The unit testbenches are run by
``make unit`` and are not part of sign-off.

Some properties can only be seen on internal signals. The assertions of
``tb/aru_assertions.sv`` are bound into the RTL and checked in every cycle of the 12 runs
by ``make assertions``, which builds the testbench with them in Verilator. They are kept out of
the sign-off testbench, which must not reach inside the design and also runs on the netlists.
Each assertion counts the cycles in which it applied, and the target fails when one never
applied. ``make assertions-bad`` builds seven copies of the RTL, each with one fault, and
passes only when every copy fails on the assertion named for its fault. The assertions are
listed below.

===================  =====================  ==========================================================
Assertion            Bound into             Holds that
===================  =====================  ==========================================================
``result_hold``      ``frame_sequencer``    the result registers keep their values in every cycle in
                                            which ``packet_request`` stays high, since the result
                                            chain reads the header record straight from them
``gate_frontend``    ``aru``                the front-end clock has no edge after a cycle with no pixel
                                            and no work, outside the unit's reset
``gate_reset``       ``aru``                the front-end clock has an edge in every cycle in which its
                                            release stage holds the unit in reset
``gate_merge``       ``aru``                the merge clock has no edge after a cycle with no token, no
                                            record request, no release and no work, outside the unit's
                                            reset
``half_clear``       ``pair_vote``          every registration finds its angle-bin half cleared
``scan_start``       ``fit_scan``           no claim is pending when a counter scan starts
``scan_first``       ``fit_scan``           the first counter word of every scan is marked as the first
                                            of its row
===================  =====================  ==========================================================

The mutant check of the sign-off command (default draw, ``signoff run --only
lock,design,bench,coverage,mutants`` on the RTL with the release stages) catches 28 of 30
mutants over all modules and 16 of 20 in control logic, after three others that its proofs
found to change no output. The six survivors are listed below with the test that catches
each one outside sign-off, where there is one. None of them can be told apart at the ports
of the macro, for the reason given, so the sign-off testbench cannot catch them.

=======================================  =====================  ===========================================
Survivor                                 Caught by              Reason it is invisible at the ports
=======================================  =====================  ===========================================
``merge_enable`` held high               ``gate_merge``         Extra clock edges reach only registers that
(``rtl/aru.sv``)                                                hold or are reloaded before use, so they
                                                                cost power and change no output.
``input_dropped`` kept set after the     no test                The flag only makes the merge pulse
line end that takes it                                          ``line_overrun``, which the top does not
(``rtl/cluster_merge.sv``)                                      use.
``chain_read`` also for a word that a    no test                A merge writes only roots, and the word of a
merge write of the cycle before made                            root read before the write is not
stale (``rtl/cluster_merge.sv``)                                forwarded, so the term never changes the
                                                                read.
``cc_write_enable`` held high during a   the unit testbench     The half clear never runs in the macro
clear of one bin half                    ``tb/unit/vote_tb``,   (``half_clear``), because the centroid unit
(``rtl/pair_vote.sv``)                   registrations          changes the parity at every registration
                                         without a scan         start and a core reset clears both halves.
``owner_current`` written in the scan    no test                It is written only when a claim wins, and
start cycle (``rtl/fit_scan.sv``)                               no claim is pending at a start
                                                                (``scan_start``), so no register changes.
``row_previous`` updated while the       no test                It changes only between scans, and the first
scan's read tags are not valid                                  word of every scan is the first of its row
(``rtl/fit_scan.sv``)                                           and ignores it (``scan_first``).
=======================================  =====================  ===========================================

Short scripts of the project check what the sign-off command does not measure: the release
edge of the core reset synchronizer and of every release stage, from a four-state start of
the synthesized netlist in Icarus and from two-state starts of the RTL in Verilator
(``scripts/reset_release``), a four-state simulation in Icarus in which no control output
is unknown after reset (``scripts/xcheck``), a shift through every scan chain on the stitched netlist
(``scripts/scan_flush``), clock insertion delay and skew over all sinks at every corner
(``scripts/clock_tree.tcl``), DC current density on the supply nets
(``scripts/current_density.py``), and the outline, utilization, pins and chains of the placed
design (``scripts/check_floorplan.py``).

Floorplan
=========

The outline is an L. Its bounding box is 1.6 times as wide as it is high, and a notch of 30%
of the width by 40% of the height is cut from the south-west corner for the sensor receiver.
The die is drawn as one polygon. Its size was set at RTL freeze from the synthesized netlist
at 53% utilization, counted at the floorplan on the scan-replaced netlist as cell area plus
macro area over the core L. That bounding box (run 15) is a limit of the specification, and
``flow/outline.tcl`` draws it from its height (``ARU_BOX_HEIGHT``). The figures of the
netlist with the reset release stages (run 18) are given below.

=========================================  =====================
Quantity                                   Value
=========================================  =====================
Cell area after synthesis                  0.944 mm2
Added by scan replacement                  0.152 mm2
SRAM area                                  0.772 mm2
Core L at 52.9%                            3.535 mm2
Bounding box                               2558.40 x 1598.94 um
Notch                                      767.52 x 642.60 um
Die, the L                                 3.598 mm2
=========================================  =====================

The netlist of release 1.1 (run 32) filled the same core L to 53.0%. The current netlist, with
the 64-slot merge queue, has 1.159 mm2 of cells after synthesis and 0.220 mm2 added by scan
replacement, and fills it to 60.9% at the floorplan and to 71.1% after placement
(run 36).

The floorplan follows the data flow in three bands, listed below from south to north.

==================  ===========================================================================
Band                Contents
==================  ===========================================================================
Cluster band        East of the notch, 0.40 of the height. A front-end strip of at least 150 um
                    beside the pixel pins, which is also the band's only crossing gap. CM0 and
                    RL0 are flush on the south edge, flipped so that their pins face up, and
                    CM1 and RL1 sit at the top of the band with their pins down. The merge logic
                    fills the channel between the rows. The east end keeps a 20 um halo.
Chain corridor      A strip of 110 um over the full width, with no macro. The chain pins sit at
                    identical offsets on the west and east edges, with the input stage at the
                    west end and the middle and output stages toward the east end.
Upper band          SP and UV in a row above the corridor, flipped with pins up, 180 um from
                    each end. HT and CC flush on the north edge with pins down. The centroid,
                    voting and fit logic fills the channel between the rows. The AHB slave and
                    the register file sit in the north-west corner, west of HT.
==================  ===========================================================================

Every macro has a 20 um halo, placed as a hard blockage, and every macro row keeps its halo
toward the corridor. The macros block Metal1 to Metal4, so vertical signals cross a macro
row only in its gaps. Pins are placed by interface: ``core_clk`` and the pixels at the
north end of the notch's inner east-facing edge on Metal3, next to the inner corner, the chain on the west and east edges on Metal3
above the notch, and the AHB slave, ``fabric_clk``, the resets and scan on the north edge.

The logic cells are placed without regions. With a region for each unit the global placer
of this flow moved no cell (run 16), so the units find their places by their connections.
The placement of run 18 keeps the front-end, merge, centroid and fit units each in one
area, while the voting unit spreads along the north edge between HT and CC. The clock tree
does not depend on a unit's spread, since every gate is copied down to its leaf clusters.

Clock tree, scan and clock gating
=================================

The ``core_clk`` tree is rooted at the notch pin, which sits at the north end of the notch's
inner edge next to the inner corner. Insertion delay must stay under 2.7 ns and skew under
0.6 ns over all sinks, SRAM clock pins included, at every corner, so the hop between
abutted instances times as it is. SRAM clock pins may be given up to 0.4 ns of early skew
to widen the read window. Every buffer drives at most 8 loads, the kit's fanout limit.

The tree ends at the clock gates. After global placement each unit gate is copied once for
every cluster of at most eight of its registers within 100 um, and once for every SRAM
(``flow/clock_gates.tcl``). Clusters never straddle an SRAM row. About 1,800 copies share
the enable and test enable of their unit's gate, and each copy drives its cluster through a
buf_4 leaf buffer, because the gate cell's weak output alone gave up to 260 ps of clock slew
at the typical corner. Each enable, and the output of each reset release stage, gets a
tree of at most eight loads a buffer, with buf_4 at the leaves, buf_16 above and a root
buffer beside the driving cell. The tree above the gates is built by the flow's own hooks
in the following order.

===================  ========================================================================
Step                 Structure
===================  ========================================================================
Leaves               Registers straight on a clock get buf_4 leaf buffers in clusters of
                     eight within 100 um, like the gate copies, so that the balancing can
                     delay them apart from the gated leaves.
Root and branches    The loads are grouped in 900 um columns around the pin. A root buffer
                     at the pin drives one branch buffer per column at the centre of its
                     loads, over nets at double width and spacing on Metal4 and Metal5
                     (rule ``clock_trunk``, kept through global and detailed routing).
Branch trees         Below each branch buffer a tree of at most 8 loads a buffer, split
                     first at the SRAM rows and then across its wider extent.
Balancing            Buffers ahead of early branches to a 0.25 ns window on placement
                     estimates, and once more in the repair ECO on the extracted parasitics
                     of the routed database, with SRAM pins aimed 0.1 ns early. Setup and
                     hold are repaired after each.
===================  ========================================================================

The tree is estimated with 0.25 ohm and 0.26 fF a micron of clock wire, in place of the
platform's 2.49 ohm and 0.145 fF. The figures were fitted to the extracted arrivals of run
24's routed tree, where they leave no mean error and 90% of the sinks within 0.1 ns. The
resistance is that of Metal4 and Metal5 at the trunk's double width, because the trunk
holds most of the tree's wire resistance. The earlier 0.75 ohm, taken from trees without
the wide trunk, put the far branches 0.3 ns late, so that the balancing delayed the
branches next to the pin too much.
``fabric_clk`` gets the same gate copies and leaves and a tree of 8 loads a buffer from its
north pin.

The insertion budget at the slow corner is given below for the latest sink, against a
trial of this structure on the placed database of run 15 (run 16), with late derates and
the platform's wire estimate. Each buffer stage takes 0.2 to 0.3 ns at this corner, while a
900 um wire adds less than 0.1 ns, so the budget is set by the number of stages. Over all
sinks of run 15 the latest arrival moved 0.23 to 0.30 ns from the placement estimate to
the extraction, and the budget keeps that much for routing.

==================================  ===========  ===========  ===========  ===========  ===========
Stage                               Budget       Trial (ns)   Run 20 (ns)  Run 25 (ns)  Run 32 (ns)
==================================  ===========  ===========  ===========  ===========  ===========
Latest sink, placement estimate     2.40         2.49         2.43         1.98         1.98
Routing and ECO                     0.30                      +0.35        +0.21        +0.25
Latest sink, extracted              2.70                      2.78         2.18         2.23
==================================  ===========  ===========  ===========  ===========  ===========

Run 20 missed the limit by 0.08 ns at the slow corner. Its latest sink sat next to the pin,
behind eight delay buffers (1.0 ns) that the balancing at the clock tree and in each of
three ECO rounds stacked on one path, because the wire estimate of the time made the far
branches look late. The ECO now balances in its first round only, and run 25, with the
fitted estimate, met the limit with 0.52 ns to spare and a skew of 0.30 ns. Run 32, the
signed-off build, met it with 0.47 ns to spare and a skew of 0.31 ns.

Every core unit has a clock gate enabled while it has work, with ``scan_en`` on its test
enable. Every flop is scanned. The flow replaces flops before the power grid and stitches
eight chains by location after global placement. Each chain stays inside one clock domain
and never ends on the first stage of a synchronizer. ``test_mode`` bypasses the core reset
synchronizer and its release stages.

The flow buffers the ports before the chains exist, so the stitch gives each of the 16 scan
ports a buffer of its own, of the same cell, placed at the pin. The last flop of a chain
then drives the ``scan_out`` buffer and never the port itself, and the boundary model of a
functional output behind that flop does not depend on the ``scan_out`` load.

Power grid
==========

Standard-cell rails on Metal1 are strapped by vertical TopMetal1 stripes, which are also the
macro's supply pins. Horizontal Metal5 straps at a 40 um pitch cross every SRAM and join its
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) to the TopMetal1 stripes. TopMetal2
is left to the chip. The static IR drop of the macro must stay under 2% of 1.08 V on each
rail (21.6 mV), taken with feed points where the chip's TopMetal2 straps cross the TopMetal1
pins. The chip's own drop adds to this, so the chip's budget must leave the macro its 2%.

The SRAM grid extends 2 um beyond each macro, and the rails stop at its edge. A TopMetal1
pair that straddled a west or east edge would take the SRAM strap's TopVia1 array and the
via stack of the cut rail end 0.04 um apart, which breaks the kit's TopVia1 width and space
rules (TV1.a, TV1.b). That side of the SRAM grid is therefore widened until its edge lies
at least 1 um clear of every pair.

Density
=======

The macro is delivered without metal or active density fill. The flow fills the empty rows
with filler cells (``sg13g2_fill_1``, ``sg13g2_fill_2``), which draw no fill shapes, and its
density fill step is not enabled (``USE_FILL`` is not set), so neither the flow nor the
repair ECO adds fill shapes. The kit's density rules are checked on the chip after the chip's
fill, which covers the block together with the rest of the die, because a fill drawn in the
block would be removed and drawn again there. The macro's own DRC therefore runs without
the density rules.

Routing and repair
==================

Signals are routed on Metal2 to Metal5. Global routing keeps most of Metal2 and all of
Metal4 for the vertical routes, which cross an SRAM row only in its gaps, and antennas are
repaired on the global routes with a 30% margin on the ratio. The placement and
global-route estimates miss the detours of long nets around the SRAM rows, so the routed database
gets a repair ECO (``make eco``) in five rounds, each on the result of the one before. A
round extracts the layout as the sign-off command does, balances the clock tree (first
round only), repairs slew, capacitance, setup and hold with repeaters every 1471 um at
most, gives buf_8 drivers beside the driving pin to each net within 2% of its slew or
capacitance limit and to each net with a driver slew over 1 ns on a path within the setup
margin, and routes again only the nets that changed. Nets that the repair creates or
changes are timed with placement estimates, and every other net with the extracted
parasitics. The nets near their limits are read from the timer's listing of the worst pins,
because its violator report leaves out capacitance misses of less than 1 fF. The slow nets
get drivers because their estimates miss routes around an SRAM, which a resized driver
keeps. A round that begins with setup of at least 0.05 ns, hold of at least 0.03 ns and no
pin over a slew or capacitance limit leaves its database unchanged, because a repair toward
the setup margin can lose a met database once the changed nets are routed again (run 30).
After the last round, nets that share their names with buffers are renamed, so that
the timer reads their parasitics. Sign-off reads the database and GDS of the ECO.

