=====================================================
 Run 43: a pipelined merge with union by rank
=====================================================

This run checked a new cluster merge on RTL and took it through synthesis, placement,
clock tree and global routing (``make cts`` and the flow's ``grt`` step, four threads to
placement and eight after) on 2026-12-25 from 04:10. It was stopped during the flow's hold
repair after global routing, so no database of that stage was kept. Detailed routing, the
repair ECO and sign-off were not part of it.

Cause
-----

The merge took about ten cycles for every cluster that a run combined: a state each to
compare a previous-line run, wait for its CM word and resolve it, and six states to
translate the record's moments onto the earlier origin with a 24 by 7 bit multiplier.
Its line end took two cycles for every previous-line run and three for every label merged
away, since the merged labels returned to the pool one by one along a list in CM. The first
two conditions of the throughput rule bound a line's work only by its line period, so a
run over many clusters at a line's end, with its line end, brought thousands of cycles of
work while the next line's runs arrived at one every 16 cycles. In the 2048 x 3 frame of
250 single pixels, a full row and 160 single pixels, at one pair every four cycles, the
full row's run took 2,506 cycles and its line end 506, and 99 runs of row 2 were lost
(``DROPS`` 0x63; the queue model needs 161 run slots for it).

Change
------

* Records hold the sum and the moments about the frame's origin, with the origin fields
  0. Records combine by saturating addition, without a translation, so the multiplier of
  the combination is gone. The front-end's moment is the sum of v * x, and the merge forms
  a run's moment about the row axis, its sum times the row, when it takes the run. Every
  cluster whose sum is below its limit has the same record position as before, and the
  centroid unit, which adds origin * 512 to the rounded quotient, gives the same
  coordinates.
* A walk reads the previous line's list one entry a cycle into a queue of three entries.
  It passes a run in one cycle and reads CM for a touching run in one. The word arrives
  two cycles after its read; a merge or a close writes CM in that cycle, and a forwarded
  word reads its pointer at once, when a lookup read in the cycle before is read again.
  The label written in the cycle before is compared with every arriving word.
* The survivor of a merge is the root of higher rank, and on equal ranks the one found
  first, whose 5-bit rank then grows by one (union by rank). Along a chain the ranks grow
  strictly, so no chain in a frame is longer than 21 steps.
* A line end reads one word a cycle and closes in the cycle in which the word arrives, with
  a queue of four close entries. The labels merged away during a line are marked in a map
  of the pool and return to it in one cycle at the end of the line after it.
* The record port is granted in the IDLE state and in the states of an abort.

Results
-------

The queue model (``python3 -m model.frontend``) and the case writer give these figures,
"before" on commit c4c6496 and "after" on this change.

===============================================  ==========  ==========
Frame, figure                                    Before      After
===============================================  ==========  ==========
250 dots, full row, 160 dots: runs lost          99          0
same: run slots needed                           161         51
256 dots, full row, 256 dots: runs lost          134         0
same: run slots needed                           196         53
2048 x 2, one run over 256: close entry          3,925       858
688 x 9 capped teeth: close entry                1,358       596
580 x 5 teeth: close entry                       693         370
Registration worst case, ``STARS`` = 32          38,313      37,547
===============================================  ==========  ==========

The registration worst case (``python3 -m model.aru``) now needs no count of merged labels
or forward steps in the last line. ``python3 -m model.queue_search`` with seeds 1 to 6 and
500 frames each drew 3,000 random frames, of which 1,579 met both conditions; none lost a
run, and the longest wait was 959 cycles (seed 5). A frame built for it does lose runs: in
the 2048 x 7 frame of ``u_comb_frame`` (model self-test), which meets both conditions, row
4 leaves 78 labels two steps from their root and row 5's single run takes 236 forward steps
at its line's end; 64 run slots are needed and 2 runs are lost with 62.

Checks on the RTL:

* ``make unit`` passed. The cluster unit bench passed with aborts (seed 1, 49,181 merge
  cycles against 91,210 on c4c6496), without them with the cycle count equal to the
  model's (seeds 1 to 3: 44,562, 52,030 and 54,258 cycles), in its stress mode and at full
  pixel rate.
* ``signoff run signoff/aru.toml --only design,bench`` passed 14 of 14 and 16 of 16. The
  ``frames`` run now ends with the 2048 x 3 frame of 250 and 160 dots after a core reset.
  With that case file, the RTL of c4c6496 failed at step 14: ``DROPS`` read 0x00000063
  where 0 was expected.
* ``make assertions`` passed.
* Synthesis: 65,130 standard cells (63,452 on c4c6496) against the 66,000 of the
  specification, 15,668 flip-flops in the synthesis report (15,184).

Flow figures, from the flow's logs (timing with estimated parasitics after placement and
global-routing parasitics after global routing, mode ``func``, slow corner):

==============================================  ==================  ==================
Figure                                          c4c6496 (run 42)    This change
==============================================  ==================  ==================
Utilization at the floorplan                    n/a                 62.2%
Worst setup slack after placement repair        -0.308 ns           -0.405 ns
Global routing overflow                         0                   0
Worst setup slack after global routing          n/a                 -4.231 ns
Same, after the flow's repair                   n/a                 -0.762 ns
==============================================  ==================  ==================

After global routing the worst endpoint was ``u_merge.close_sum[20]``, the close queue's
entry written from the CM read register, and after the flow's repair it was
``u_fit.u_scan.table_select[8]``, in RTL that did not change. The worst endpoint after
placement was ``u_frontend.d_product[22]``, the moment product. Run 42 is the layout of
c4c6496 that was stopped during detailed routing when this change superseded it.
