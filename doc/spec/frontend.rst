Pixel front-end and cluster merge
=================================

The pixel front-end (``pixel_frontend``) takes two pixels a cycle, subtracts the
background, thresholds, and cuts every line into runs of lit pixels. For each run it
delivers the sum of the background-subtracted values and the first moment about column 0. The cluster merge (``cluster_merge``) joins the runs of each line to the
8-connected runs of the line above, keeps one 128-bit record per cluster, and closes a
cluster as soon as a line no longer continues it. Closed clusters leave as a close stream
to the centroid unit, which reads each record later through a record port.

The front-end is a fixed pipeline and never stalls. The merge is a state machine that handles
one token at a time behind a 64-slot input queue, so it may fall behind inside a line and
catch up later in the line or in the horizontal blanking. Its results do not depend on how
far behind it runs: the close stream and every record are fixed by the image alone, as
long as nothing is dropped. Drops, and the labels chosen, depend on timing.

Memories
--------

The merge owns four SRAMs. The two run lists swap roles at every line end: one holds the
runs of the previous line and is read, the other receives the runs of the current line.
The cluster record is split over two memories that are always accessed together at the
address of the cluster's label.

===========  ===============  =======================================================
Instance     Wrapper          Contents
===========  ===============  =======================================================
``u_rl0``    ``sram_256x32``  run list, previous or current line
``u_rl1``    ``sram_256x32``  run list, the other line
``u_cm0``    ``sram_256x64``  cluster record bits 63:0, address = label
``u_cm1``    ``sram_256x64``  cluster record bits 127:64, address = label
===========  ===============  =======================================================

A run list entry holds one run in x order of its line. The entry format is given below.

=======  =======  ====================================================
Bits     Field    Meaning
=======  =======  ====================================================
10:0     start    first column of the run
21:11    end      last column of the run
29:22    label    label written when the run was merged (may be stale)
31:30             0
=======  =======  ====================================================

Pixel stream
------------

A pair carries the pixel at even column x = 2c in ``pix_data[11:0]`` and the pixel at
x = 2c + 1 in ``pix_data[23:12]``. The first pair of a frame has ``pix_frame_start`` and
``pix_line_start`` high, the first pair of every other line has ``pix_line_start`` high,
and the pairs of a line arrive in column order. A pair with ``pix_frame_start`` starts
the first line even when ``pix_line_start`` is low. ``pix_valid`` may drop between pairs.
The configuration (``width``, ``height``, ``threshold``, ``background``) is read with
every pair and must be stable within a frame. ``width`` is even (bit 0 is ignored) and
from 2 to 2048, ``height`` is from 1 to 2048, and a line holds ``width`` / 2 pairs.

The last pair of a line must be followed by at least 4 cycles without a pair before the
next ``pix_line_start``. The front-end uses these cycles to send the tokens that the last
pair of a line can add (a second run, the line end and the frame end), and the merge needs
them to keep up (see the density rule below). The following table gives the handling of
every other case.

==================================================================  ===========================================================
Input                                                               Handling
==================================================================  ===========================================================
pairs before the first ``pix_frame_start`` after reset              ignored
``pix_frame_start`` before the last pair of the current frame       frame abort token, then the new frame starts with this pair
``pix_line_start`` while the current line is incomplete             frame abort token, pairs ignored until ``pix_frame_start``
pairs after the last pair of a line without ``pix_line_start``      ignored
``pix_line_start`` without a frame in progress                      ignored
pairs after the last pair of a frame                                ignored until ``pix_frame_start``
==================================================================  ===========================================================

``frame_begin`` pulses two cycles after the pair with ``pix_frame_start``, and
``last_pixel`` two cycles after the pair at column ``width`` - 2 of row ``height`` - 1.

Threshold and runs
------------------

Each pixel p gives the background-subtracted value v = max(p - ``background``, 0), 12 bits.
A pixel is lit when v > ``threshold`` (strict). A run is a maximal horizontal sequence of
lit pixels in one line. A run never continues from one line into the next, and a run that
reaches the last column ends there.

For a run from column s to column e of row y, the front-end delivers the sum S and the
moment M, both exact:

* S = sum of v over the run, 23 bits (2048 x 4095 fits), carried as 24 bits,
* M = sum of v * x over the run, 34 bits unsigned (2048 x 2047 x 4095 / 2 fits).

Runs are found at two pixels a cycle. A pair can end at most one run, except the last pair
of a line, which can end one run at its even pixel's left neighbour and a second one at
its odd pixel. The moment takes one product a cycle, x0 * (v0 + v1) + v1 for a pair at
columns x0 and x0 + 1, where v0 and v1 count only when their pixel belongs to the run. The pipeline has five stages, the first of which
only registers the pair and its configuration.

Token stream
------------

The front-end sends tokens to the merge, one a cycle at most and without flow control. A
run token leaves five cycles after the pair in which the run ends (six for the second run
of a line's last pair). Every complete line sends its runs in x order followed by a line
end. After the line end of the last line follows a frame end. A frame abort token replaces
everything of the aborted frame that has not been sent yet: runs and tokens still in the
pipeline are discarded.

==================  =====  ==============================================================
Signal              Width  Meaning
==================  =====  ==============================================================
``token_valid``     1      a token this cycle
``token_kind``      2      0 run, 1 line end, 2 frame end, 3 frame abort
``run_row``         11     row y of the run (also set with a line end)
``run_start_x``     11     s
``run_end_x``       11     e
``run_sum``         24     S, bit 23 is 0
``run_moment``      34     M
==================  =====  ==============================================================

Cluster records
---------------

A cluster record (``aru_pkg::cluster_record_t``) holds the sum and the two first moments
about the frame's origin, column 0 of row 0. Its origin fields are kept for the centroid
unit, which adds them to the quotient, and the merge sets them to 0.

==========  =======  ==========================================================
Field       Bits     Content
==========  =======  ==========================================================
origin_x    10:0     0
origin_y    21:11    0
sum         45:22    sum of v, saturating at 2^24 - 1
moment_x    81:46    sum of v * x, saturating at 2^35 - 1 (bit 81 is 0)
moment_y    117:82   sum of v * y, saturating at 2^35 - 1 (bit 117 is 0)
spare       127:118  0 on the record port
==========  =======  ==========================================================

A run of row y enters as the record (S, M, S * y). Two records are combined by adding each
field and saturating it at its limit, which is with the product S * y the only arithmetic
of the merge. Every part
is positive or 0, so the result is the saturated total over the cluster's pixels, whatever
the order of the combinations. With x and y below 2048 a moment reaches its limit only when
the sum has saturated, so every cluster whose sum is below 2^24 - 1 has exact moments. The
centroid unit's position, origin * 512 plus the rounded quotient of 512 * moment by the
sum, is the same integer for moments about any origin, so the choice of origin changes no
result of such a cluster.

Merge
-----

A run (s, e) of row y touches a run (s', e') of row y - 1 when e' >= s - 1 and s' <= e + 1
(8-connectivity). The merge takes the tokens in order and handles a run as follows.

1. The run becomes the accumulator record.
2. The runs of the previous line are visited in x order, from the one where the run before
   stopped. A run that ends two or more columns before s is passed. For each run that
   touches, its label is resolved to the root of its cluster by following forward
   pointers. If the root is the survivor, nothing happens. Otherwise the accumulator adds
   the root's record. The first root found becomes the survivor. Every later root is
   merged with it: the one of higher rank keeps its label and becomes the survivor, and the
   other is merged away, that is, marked as forwarded to it. On equal ranks the survivor
   keeps its label and its rank grows by one (union by rank). A touching run that reaches
   past e is the last one visited and stays for the next run.
3. If no run touched, a new label is taken from the pool, with rank 0.
4. The accumulator is written to CM at the survivor's label, with the survivor's rank and
   the parity of y, and the run is appended to the current run list with that label.

The accumulator lives in registers for the whole run and is written once, and the next run
starts only after that write, so consecutive runs of one cluster never read a stale record.
Only the survivor's record is out of date while a run is handled, and every lookup that
resolves to the survivor is skipped in step 2, so the stale copy is never used.

A label that is merged away keeps no record. Its CM word holds the forward pointer (bits
127:120) and a forwarded flag (bit 119). Run lists written before the merge still carry the
old label, in the previous line's list and in the part of the current line's list already
written, and such a run can be visited again in the next line. A run's resolution
therefore follows forward pointers until it reaches a label without the flag. The rank sits
in bits 103:99 of a live record. Along a chain the ranks grow strictly, and a root of rank
r has taken at least 2^r runs, so no chain in a frame is longer than 21 steps and the 5-bit
rank never saturates. A label merged away during line y is still referenced by the run
lists of lines y - 1 and y, so it returns to the pool at the end of line y + 1, after the
close sweep that reads the list of line y. Labels of a chain are therefore never reused
while a chain can lead through them.

Closing
-------

Bit 118 of every live record holds the parity of the last row that added a run to the
cluster. At the line end of row y the merge sweeps the previous line's run list (row y - 1)
in x order and reads each run's CM word. The sweep passes over a label that has been merged
away and follows no forward pointer. The walk of a run ends with the survivor of every
cluster that it reached, and the run's entry carries that label, so the last run of row y - 1
that reached a cluster carries the label that the cluster has at the end of row y - 1. The
sweep decides on the cluster at the first run that carries that label. A cluster is closed
there if its record's parity differs from the parity of y, which means that row y did not
continue it. A cluster that a run of row y merged away is continued by row y and is never
closed, since its label is merged away. Closing sends a close entry and sets the parity to
that of y, so later runs of the same cluster in the sweep pass over it. The sweep reads one
CM word a cycle and decides on each when it arrives two cycles later, and a close writes its
mark in that cycle. The word read in the cycle before can therefore show a mark that was
written after it, so the label marked in the cycle before is compared as well and passed
over on a match. The close order is the x order of the first run in row y - 1 that carries
each closed cluster's label at the end of row y - 1. It depends neither on label numbers
nor on the centroid unit's timing, and a sweep takes one cycle a run and one a close
whatever the chains are. After the sweep, the labels merged away during line y - 1 return
to the pool in one cycle and the run lists swap.

A frame end is handled as the line end of an empty row ``height``: every cluster still
open has a run in the last row and is closed, in x order of the first run there that
carries its label. A frame-end close entry follows. A frame abort returns every label in
either run list and every label merged away during the last two lines to the pool without
closing anything and sends a frame-abort close entry. Clusters already closed keep their labels until the centroid unit reads or
releases them. After a frame end or abort the merge starts the next frame at row 0 with
empty run lists.

The close stream carries the entries below, from a queue of four entries. A transfer takes
place when ``close_valid`` and ``close_ready`` are both high. The sweep reads a CM word only
while the queue has room for a close of it and of the words still in flight, so it waits
while ``close_ready`` stays low.

=================  =====  ==========================================================
Signal             Width  Meaning
=================  =====  ==========================================================
``close_valid``    1      an entry is offered
``close_ready``    1      the centroid unit takes it
``close_kind``     2      0 cluster, 1 frame end, 2 frame abort
``close_label``    8      label of the closed cluster (kind 0)
``close_sum``      24     sum of the closed cluster (kind 0)
=================  =====  ==========================================================

Label pool
----------

The pool holds 256 labels in a free map. A new cluster takes the lowest free label. A
second map marks the labels that the current line merges away and a third those of the line
before, and the third returns to the free map in one cycle at the end of each line. A
label is busy from its allocation until its record is read through the record port or
it is released on ``release_valid``, whichever comes first, or until a frame abort or the
line end described above frees it. A closed cluster keeps its label, so the labels waiting
for the divider are not available to the next frame.

When a run that touches no cluster finds no free label, the run is dropped and
``clusters_dropped`` pulses. The run list does not receive it, so a run of the next line
that touches only this run starts a new cluster. Which run meets an empty pool depends on
how fast the centroid unit reads records, so this is timing-dependent. With records read at
once, the pool is empty only when more than 256 clusters are open or merged in the last
two lines at the same time, and the reference model counts exactly these drops.

A line holds at most 256 runs. Later runs of the line are dropped before they are
merged, ``runs_dropped`` pulses for each, and ``line_overrun`` pulses at that line's end.
This limit does not depend on timing.

Input queue and throughput
--------------------------

The merge's input queue is a chain of 64 slots. A token enters at the tail and moves one slot
a cycle towards the head while the slot ahead is free, so the merge can take it 64 cycles
after its arrival at the earliest (the transit), and tokens that have closed up behind the
head follow one another without a gap. A token counts as waiting from its arrival until the
merge takes it, transit included. A run is queued only while fewer than 62 tokens wait, so
the last two slots are kept for line end, frame end and abort tokens. A run that finds no
room is dropped with a ``runs_dropped`` pulse, and ``line_overrun`` pulses at the end of the
line that lost it. A line end, frame end or abort is never dropped as long as the merge does
not fall more than a line behind. The run that is dropped, and everything that follows from
it, depends on timing. Nothing else does.

The merge spends the cycles below, from the IDLE cycle in which it takes a token. The costs
of runs and line ends add up in the queue, and the queue empties while the pixel side is in
blanking. A walk reads the previous line's list one entry a cycle into a queue of three
entries, and it reads CM once a cycle while the port is free. A word arrives two cycles
after its read, and a merge or a close writes CM in the cycle in which its word arrives, so
a cluster merged away takes the port twice. A forwarded word reads its pointer in the cycle
in which it arrives, and a lookup read in the cycle before is then read again. The reference
model follows these rules cycle by cycle, and the figures of this section are its counts.

===========================================  ==============================================
Work                                         Cycles
===========================================  ==============================================
run, fixed                                   3 with an empty list, up to 7 while the list's
                                             first entries arrive and the last word of the
                                             walk arrives and is added
previous-line run passed                     1
previous-line run touched                    1, its CM read
cluster merged away                          1, its CM write
forward step in a resolution                 2, plus 1 for a lookup read again
line end                                     3 with an empty list, otherwise at most
                                             8 + P + C for P runs in the previous line and
                                             C closes; labels merged away return at no cost
frame end                                    as a line end
frame abort                                  4, plus 3 per run in either list
wait on ``close_ready``                      the sweep stops reading while the close queue
                                             and the words in flight could fill it
===========================================  ==============================================

A run that joins one cluster below a single run of the previous line costs 6 to 9 cycles,
and a run over 256 separate clusters 518.
The density rule has two conditions, which hold for every line:

* the work of the line, its runs plus the line end of the line before, fits in the
  line period of ``width`` / 2 + B cycles, where B is the horizontal blanking, and
* in any t cycles of the line at most 4 + t / 16 runs arrive.

These bound the work of a line but not where in the line it arrives. Work that arrives late
in a line, such as a long run at the line's end and the line end after it, is still queued
when the runs of the next line come. Nothing is dropped when a third condition holds as
well: every line lasts at least 850 cycles, and the merge work of the tokens that arrive in
any stretch of the token stream, line ends and frame ends included, exceeds the length of
the stretch by at most 785 cycles.

A run is dropped only when it arrives while 62 tokens wait. These tokens all arrived while
the oldest of them waited, at most 4 + t / 16 runs of a line arrive in t cycles, and the
last run of a line and the first run of the next are at least four cycles apart, so a drop
needs a token that has waited at least 943 - 77k - 16f cycles, where k is the number of
line ends among the waiting tokens and f is 1 when a frame end is among them. That is 866
cycles with one line end and 850 with a frame end. Under the third condition no token waits
more than 785 cycles beyond its transit, 849 in all, and a wait that short spans one line
end at most. Lines shorter than 850 cycles can bring more line ends into one wait, and each
of them lowers the limit on the wait by 77 cycles.

The work that arrives late in a line is bounded by the run lists rather than by the line
period. The last run of a line passes p and touches t of the P runs of the previous line,
with p + t at most P + 1, and merges at most t clusters away. The line end after it closes
at most P - t clusters. Without forward steps the two take at most 15 + 3P cycles, 783 with
P = 256, which is the work by which a stretch at a line's end can exceed its length. That
is a count of the largest terms: the runs before the last one add their own excess, and each
forward step in the lookups of these runs adds two cycles. The first two conditions bound
neither, and they do not keep every input within the queue. A 2048 x 7 frame at one pair
every four cycles with 12 cycles of blanking meets both and loses 2 runs with 62 slots (64
needed; ``u_comb_frame`` in ``model/frontend.py``). Its row 4 joins 79 U shapes between the
teeth of a comb to the comb, so that each U's label points to the first U, and then merges
the first U's cluster away into a cluster of equal rank that its last run finds first. Row
5, lit in full, then looks up 78 labels two steps from their root, 236 forward steps in one
run at its line's end, while row 6 brings a run every 16 cycles. Chains can be up to 21
steps long, and more such merges at a line's end lose more runs; the third condition
excludes them.

The queue model takes the frames below without a loss, and 1,579 random frames that meet
the first two conditions (``python3 -m model.queue_search``, seeds 1 to 6, 500 frames each). A row whose single run covers 256
separate clusters, at one pair every four cycles, followed by a row of runs at the limit of
the second condition, needs 53 run slots. A 2048 x 3 frame at one pair every four cycles
with 12 cycles of blanking, whose row 0 holds 250 single pixels 8 pixels apart, row 1 one
run over the whole line and row 2 160 single pixels 8 pixels apart, needs 51 slots. Row 1's
run combines the 250 clusters above it in 506 cycles at the end of its line, and its line
end takes 258 more. A 2048 x 3 frame at one pair a cycle with 64 cycles of blanking, whose
rows 0 and 2 are lit at x = 0, 2, 4 and 6 and at every 32nd pixel from x = 30 to 2014 (67
pixels, runs close to the limit of the second condition) and whose row 1 is lit in full, needs 17
slots: row 1's single run takes 139 cycles and its line end 75. The figures are those of the
queue model in ``python3 -m model.frontend``.

The two density frames of the ``frames`` bench run meet all three conditions. In the 2048 x 9
frame, the single run of every even row after the first touches the 64 runs of the row
above and arrives at the end of the line, 71 cycles followed by a line end of 72, and a
token waits at most 205 cycles. In the 512 x 16 frame of 200 bars at one pair every 16
cycles, each line starts with a line end of 208 cycles while runs of 6 cycles arrive every
16, and a token waits at most 271 cycles (same model run). The ``frames`` bench run also
holds the 2048 x 3 frame of 250 and 160 single pixels above, which meets the first two
conditions only.

After a frame's last pixel the merge still has the work queued ahead of the last line end,
the last line end and the frame end to do. The last line end arrives 3 + n cycles after
``last_pixel``, where n (0 to 2) is the number of runs that the last pair ends, and waits its
transit and the work Q still queued ahead of it. The frame end follows one cycle later and
is taken when the line end is done. The frame-end close entry enters the close queue in the
frame end's last cycle and is transferred in the cycle after. With ``close_ready`` high the
close entry therefore follows ``last_pixel`` by C cycles::

    C = 67 + n + Q + L' + L

for a last line end of L' cycles and a frame end of L cycles, each at most 8 + P + C for the
runs and closes of its list. The third condition holds for the stretch that ends with the
frame end, so Q and the last line end together take at most 786 cycles. With 256 runs in
the last line, the close entry follows the last pixel by at most 67 + 2 + 786 + 518 = 1,373
cycles (``close_cycles()`` in ``model/aru.py``), whatever was merged in the last lines.

Forward chains cost only the runs that follow them. In a 688 x 9 frame at one pair every
128 cycles with 4 cycles of blanking, 85 runs of the last row each join a cap between two
teeth to the cluster of a bar, which 86 pixels under a block of the bar have reached. The
bar's cluster outranks each cap, so it keeps its label, and the close entry follows the last
pixel by 596 cycles (same model run). In a 580 x 5 frame at one pair every 16 cycles with 4
cycles of blanking, a block 484 pixels wide hangs from a bar in rows 1 to 3, with 242 single
pixels below it in row 4, and to its right 15 teeth hang from the bar with a pixel between
every two in row 3. Each run of row 4 over such a pixel and the next tooth joins the bar's
cluster to the pixel's cluster, and the close entry follows the last pixel by 370 cycles
(same model run). The ``frames`` bench run holds the 688 x 9 frame, and a 1040 x 9 frame
with 127 runs of the second kind in its last row. In a 2048 x 2 frame at one pair every four
cycles, a last line lit in full over 256 separate pixels of the line before gives one run of
518 cycles at the line's end, and the close entry follows the last pixel by 858 cycles (same
model run).

``cycles`` in the reference model gives this figure for a frame. With the pixel timing it
runs the queue model, and without it gives the bound for a frame that meets all three
conditions, with the frame's own last line end and frame end and n = 2.

Record port
-----------

The centroid unit reads a record by holding ``record_request`` with ``record_label``.
``record_grant`` is combinational and high in the cycle in which the read is taken. It
is a decode of the merge state: the read is taken only in the IDLE state and in the states
of a frame abort, which read the run lists but not CM, and not in the cycle after a release
that met a grant, because the release waits one cycle in a holding register.
``record_valid`` is a one-cycle pulse exactly two cycles after the grant, with the record
on ``record_data`` and the spare bits 0. The label returns to the pool with the grant. The
record of a cluster is final when its close entry is transferred.

Ports
-----

The ports of ``pixel_frontend`` are listed below. All run on the unit's gated core clock.

========================  =====  ==========  ================================================
Port                      Dir    Width       Description
========================  =====  ==========  ================================================
``pix_valid``             in     1           pair valid, from the top's input flops
``pix_line_start``        in     1           first pair of a line
``pix_frame_start``       in     1           first pair of a frame
``pix_data``              in     24          pixel pair
``pixel_config``          in     48          ``aru_pkg::pixel_config_t``
``token_*``, ``run_*``    out    see above   token stream to the merge
``frame_begin``           out    1           pulse, two cycles after the frame start pair
``last_pixel``            out    1           pulse, two cycles after the frame's last pair
``busy``                  out    1           pipeline or pending tokens hold data
========================  =====  ==========  ================================================

The ports of ``cluster_merge`` are listed below.

=======================  =====  =====  ================================================
Port                     Dir    Width  Description
=======================  =====  =====  ================================================
``token_*``, ``run_*``   in            token stream (``run_row`` is not used)
``close_*``              out           close stream, ``close_ready`` in
``record_request``       in     1      record read, held until granted
``record_label``         in     8      label to read
``record_grant``         out    1      read taken in this cycle
``record_valid``         out    1      pulse, two cycles after the grant
``record_data``          out    128    ``aru_pkg::cluster_record_t``
``release_valid``        in     1      pulse, label returns to the pool
``release_label``        in     8      label released
``runs_dropped``         out    1      pulse per dropped run
``clusters_dropped``     out    1      pulse per run dropped for want of a label
``line_overrun``         out    1      pulse at the end of a line that lost a run
``busy``                 out    1      state can change without an input strobe
=======================  =====  =====  ================================================

With ``busy`` low and no token, record request or release, the registers of either unit
hold. ``busy`` covers the pipeline, the queue, the state machine, the record read in flight,
the free map's encoder and the status pulses.

Timing structure
----------------

The front-end registers the pair and its configuration before any logic, because both
arrive over long wires. Its largest stage is the 11 by 13 bit moment product, and the token
fields are selected by parallel decodes of flops.

Every SRAM read is captured in its wrapper's register. The run-list words enter the walk's
queue of three entries from there, and the walk compares only that queue's head, a
register, with the run. The CM address takes the forward pointer, the merge's loser and the
next label to read from the CM read register and from registers through one multiplexer:
the only decisions on the word are its forwarded flag, a 5-bit rank comparison and an 8-bit
label comparison with registers. A record to be added is copied from the CM read register
and added to the accumulator in the next cycle, so no 36-bit adder hangs on the wrapper's
register. The run's moment about the row axis, its 23-bit sum times the 11-bit row, is
formed from the queue head and the row register in the cycle in which the run is taken. The
state register is one-hot. The input queue's slots load only from the slot behind them, so
it has neither a write nor a read multiplexer, and its head is slot 0, a register. The
label pool registers its requests, so the free map changes one cycle after an allocation, a
free, a grant or a line end. The record grant is a decode of the merge state.

Verification
------------

The reference model is ``model/frontend.py``. ``frontend_tokens`` gives the token stream
of a complete frame, ``merge_tokens`` feeds tokens to a ``ClusterMerge`` object that
mirrors the merge in token order, and ``close_stream`` gives the close entries (kind and
record fields) and the drop counts of one frame. The object also counts the merge
cycles by the rules of the throughput section, cycle by cycle. ``timed_tokens`` gives the cycle in which each token leaves the
front-end for a given pixel timing, and ``merge_queue`` runs these tokens through a cycle
model of the queue and the merge, which gives the queue drops, the wait of every token and
the cycle of the frame-end close entry. ``cycles`` gives the time from ``last_pixel`` to
that entry. The model assumes that every record is read at once, so it predicts label
drops exactly only under that assumption. Its self-test (``python3 -m model.frontend``)
checks a U shape, a W shape, a comb that builds a forward chain over several lines, two
clusters closing on one line, clusters at the frame edges, label reuse within a frame and
a frame abort, each against a direct 8-connected labelling. It also runs the queue model on
the frames of the throughput section and checks their drops and close entries.

The unit testbench ``tb/unit/cluster_tb.sv``, with the driver ``tb/unit/cluster_tb.py``
that writes its stimulus and expected results, runs both units behind clock gates. The
frames are random star fields of 64 x 64 to 256 x 256 pixels with added U, W, comb and
cross shapes, frames with a large blob whose sum saturates, frames with gaps in
``pix_valid``, a 576-pixel checkerboard that forms one cluster with 288 runs a line, and
frame aborts at random rows and columns, by ``pix_frame_start`` and by
``pix_line_start``. The bench holds the pixel stream back with gaps in ``pix_valid``
whenever the merge queue fills, so that no run is lost to the queue. It takes every close
entry with a random ``close_ready`` and reads each closed label's record 3 to 60 cycles
later, or releases it. It compares the close stream, every record read, the run-list drops
and the line overruns with the model and checks at the end that all 256 labels are back in
the pool. Without aborts it holds ``close_ready`` high and also compares the merge's cycle
count with the model's.

A full-rate run drives 2048 x 24 frames of star grids, with up to 40 runs a line
51 pixels apart, at one pair a cycle with 64 blanking cycles and no throttling, and
compares as above: no run may be dropped.

A stress run leaves out the pixel throttling and reads records 20,000 to 60,000 cycles
after their close, so that runs are dropped at the queue and for want of a label. It
checks that the frame entries come in order, that every record read matches the sum of
its close entry, that nothing hangs and that all labels return. Which runs are dropped
then depends on timing, so that run does not compare the close stream.
