==================================================
 Run 41: the sweep passes over every merged label
==================================================

This run checked one change of ``rtl/cluster_merge.sv`` on RTL, on 2026-12-25 from 03:50.
No synthesis or layout was made.

Cause
-----

A run of the last row that joins two clusters that earlier runs of the row have each reached
keeps the label of the first one that it finds and merges the other into it. In a 688 x 9
frame (31 stars, a bar in row 4, under it a block and 85 teeth, a cap between every two
teeth standing on two feet in row 7), each of the 85 gap runs of row 8 finds the cap first,
which the pixel under its left foot has reached, and then the bar's cluster, which the 86
pixels under the block have reached. The bar's cluster was merged into the cap at every gap,
so the chain from the block's label grew to 85 steps. The frame end's sweep followed the
pointer of every label merged away by an earlier row, two cycles a step, and resolved the 86
block labels through 85 steps each and the 170 gap labels through 0 to 84. The queue model
gives the frame-end close entry 30,258 cycles after the last pixel.

Fix
---

The sweep follows no forward pointer. A label that has been merged away is passed over. The
walk of a run ends with the survivor of every cluster that it reached, and the run's entry
in the run list carries that label, so the last run of the swept row that reached a cluster
carries the label that the cluster has at the end of that row. The sweep decides on the
cluster there: it closes it if its parity is not the parity of the row being ended. The word
of a merged label no longer needs the parity of the row that merged it, and bit 118 of that
word is written 0 again. A sweep costs two cycles a run whatever the chains are, and the
close order is the x order of the first run that carries each closed cluster's label.

Results
-------

===================================================  ==========  ==========
Figure                                               Before      After
===================================================  ==========  ==========
688 x 9 capped teeth: close entry (cycles)           30,258      1,358
580 x 5, 15 teeth: close entry (cycles)              693         693
2048 x 2, one run over 256: close entry (cycles)     3,925       3,925
250 and 160 dots, 2048 x 3: runs dropped             99          99
Worst case at ``STARS`` = 32 within the limits       37,548 +    38,313
                                                     2 per step
===================================================  ==========  ==========

"Before" is commit 82b764f. The close-entry figures are the queue model's
(``python3 -m model.frontend``, whose self-test now holds the 688 x 9 frame), and the worst
case is ``python3 -m model.aru``: it now counts 255 labels merged away in the last line,
765 cycles, in place of the forward steps that no longer occur.

The ``frames`` bench run now ends with the 688 x 9 frame after a core reset, at one pair
every 128 cycles with 4 cycles of blanking, and checks that its registration ends within
the model's bound of 16,655 cycles (``tests/cases/frames.mem``, written by ``python3 -m
model.cases frames``). With ``signoff run signoff/aru.toml --only bench``:

* on the RTL of commit 82b764f with the new case file, ``frames`` failed at step 12, the
  status poll of the 688 x 9 frame (``poll of 0x040: 0x00310000 after 2899 reads``);
* on the changed RTL, ``--only design,bench`` passed 14 of 14 and 16 of 16.

``make unit`` passed on the changed RTL; the cluster unit bench counted 635 forward steps in
the walks of its 12 frames and the same 91,210 merge cycles as the model. No other case
file changed when all were written anew.
