================================================
 Run 39: survivor and sweep rules of the merge
================================================

This run checked two changes of ``rtl/cluster_merge.sv`` on RTL and the first after
synthesis, on 2026-12-24 from 22:30. No layout was made.

Cause
-----

A run that touches several clusters of the line above keeps the label of the first one that
it combines and marks every later one as forwarded to it. A run of the last row that joins a
pixel of the row above (a cluster that no run of the last row has reached) to the cluster of
a bar (reached by earlier runs of the row) therefore moved the bar's label behind a new
pointer, and 127 such runs put it behind 127. The frame end's sweep then resolved the 256
runs of the last row through that chain at two cycles a step. In the 1040 x 9 frame of the
``frames`` bench run (31 stars above a bar with a block and 128 teeth under it) the queue
model gives the frame-end close entry 100,464 cycles after the last pixel.

Fix
---

When a run combines a cluster that an earlier run of its row has reached (its parity bit is
that of the row) while its survivor is a cluster that no run of the row has reached, that
cluster becomes the survivor and the old survivor is merged into it. The state machine takes
the parity of each resolved cluster into a flop in the resolve cycle and keeps one for the
survivor. The merge's write in the last combine step goes to the old survivor's label
instead of the new cluster's, so the cycle count of the table is unchanged. The record is
the same either way, because the combination order is the run list's x order.

The second change concerns the line end. Its sweep followed the pointer of every label that
the swept row's own runs had merged away, two cycles a step, only to find a cluster that the
row continues. The merge now writes the row's parity into bit 118 of the word it marks as
forwarded, and the sweep passes over a forwarded label whose bit equals the row's parity.
At the line end after a run over 256 clusters this halves the sweep.

Results
-------

The queue model (``python3 -m model.frontend`` and the case writer) gives these figures.
"Before" is release 1.3, "survivor" the first change alone and "after" both.

==============================================  ==========  ==========  ==========
Frame, figure                                   Before      Survivor    After
==============================================  ==========  ==========  ==========
580 x 5, 15 teeth: close entry (cycles)         8,281       721         693
1040 x 9, 127 teeth: close entry (cycles)       100,464     1,738       1,484
2048 x 2, one run over 256: close entry         4,435       4,435       3,925
2048 x 3, 67 dots: runs dropped                 1           1           0
256 clusters then a dense row: runs dropped     166         166         134
Same, run slots needed                          228         228         196
==============================================  ==========  ==========  ==========

``signoff run signoff/aru.toml --only design,bench`` passed on the RTL of each change with
every case file written anew (16 of 16 bench items). The ``frames`` run's last frame is the
1040 x 9 frame, and its registration is published within the model's bound of 16,655
cycles. With the case files of the first change and the RTL of release 1.3 the run fails::

    fail run/test=frames: BENCH FAIL frames step 10 cycle 429573: poll of 0x040: 0x00110001
    after 2920 reads, waiting for 0x00030000 (mask 0x0003ffff)

The cluster unit testbench passed on the final RTL with aborts (seed 1), without them
(seed 3, 97,456 merge cycles equal to the model's) and in its stress mode (seed 5).
``make synth`` gives 63,677 standard cells with 15,184 flip-flops for the first change and
63,602 with 15,184 for both (the synthesis of the CI run below), against 63,662 with 15,182
for release 1.3.

``.ci/run`` on a clean clone of commit d3eb9d3 (both changes) passed in 28 minutes: design,
bench, coverage and mutants (the four survivors that the specification lists), the unit
testbenches, the assertion runs, the flow to placement with its constraint checks, the
reset release checks, the early sign-off and the floorplan script (70.9% utilization over
the L, 8 chains). The clone had no locked limits beside it, so ``lock`` was not applicable.
After placement the repair ended at -0.333 ns with ideal clocks and estimated parasitics,
worst in ``u_fit``, against -0.326 ns for release 1.3 (run 36).

The model's upper bound on ``CYCLES`` now takes the queue model's close entry for the
frame's own pixel timing where that is larger than its fixed allowance, so the ``frames``
run reads ``CYCLES`` for its 2048 x 9 frame as well.

A 2048 x 3 frame of 250 dots, a full row and 160 dots, at one pair every four
cycles, still loses 99 runs in the queue model: row 1's run takes 2,506 cycles at the end of
its line and its line end 506, and the frame needs 161 run slots. The model's self-test
checks these figures.

Not run
-------

Coverage, mutants and the netlist checks were not run here. The layout was not built, so no
timing or area figure of the changed RTL exists. The input queue's loss on input that meets
the throughput rule's first two conditions, and the registration bound for frames outside
the front-end specification's limits, are unchanged.
