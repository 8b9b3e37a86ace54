Pair voting
===========

The pair-voting unit (``pair_vote``) matches the star pairs of the frame being registered
against the star pairs of the previous registered frame. Each pair of the N brightest stars
gives a cosine, and the cosine is quantized to one of 256 angle bins. The pairs that the
previous frame stored in the same bin and in both neighbouring bins are the candidates,
and each candidate adds one vote to four correspondence counters. The pair is then
stored in the half of the angle-bin table that belongs to the current frame. The fit later scans the
counters for the best match of each star.

The unit owns two memories. The angle-bin table ``u_ht`` (``sram_512x64``) holds 256 bins
for each of two frames, at address ``{parity, bin[7:0]}``. The counter array ``u_cc``
(``sram_dp_512x32``) holds 2,048 saturating 8-bit counters, four to a word. Votes are
counted at one a cycle, also when consecutive votes hit the same counter word.

Ports
-----

The ports of the unit are listed below. All run on the gated core clock of the unit. Strobes are
single-cycle.

===========================  =====  =====  ===========================================================
Port                         Dir    Width  Description
===========================  =====  =====  ===========================================================
``registration_start``       in     1      start of a registration, taken when no registration runs
``star_count``               in     6      stars in the registration (n), taken with the start
``frame_parity``             in     1      half of the unit vectors and of the angle-bin table
``previous_valid``           in     1      the other half holds the bins of the previous frame
``vectors_ready``            in     6      ranks whose unit vector is written
``registration_config``      in     87     ``angle_step`` and ``stars`` (N) are used
``uv_read_request``          out    1      unit-vector read, held until granted
``uv_read_address``          out    8      ``{frame_parity, 1'b0, rank[5:0]}``
``uv_read_grant``            in     1      the request is taken in this cycle
``uv_read_data``             in     64     ``{7'b0, z, y, x}``, two cycles after the grant
``vote_done``                out    1      all votes and insertions of the registration are written
``cc_read_request``          in     1      counter read by the fit
``cc_read_address``          in     9      counter word
``cc_read_data``             out    32     two cycles after the request
``scan_done``                in     1      the fit has read the counters
``busy``                     out    1      state can change without an input strobe
===========================  =====  =====  ===========================================================

``registration_start`` latches ``star_count``, ``frame_parity``, ``previous_valid``,
``angle_step`` and ``stars`` for the whole registration. A start while a registration runs
is ignored. The unit reads ``vectors_ready`` from the second cycle after the start, so that
count must refer to the new registration from that cycle on. The counter read port serves
the fit only while no registration runs. ``busy`` stays high in the cycle after a counter
read request, so that a gated clock still registers the read data, and in the cycle of
``vote_done``, so that the pulse ends.

Pair order
----------

With n stars in the registration (ranks 0 to n-1, brightest first), the pairs (i, j),
i < j, are taken in the order j = 1 to n-1 and, for each j, i = 0 to j-1. A registration
with n below 2 has no pairs. A pair with i = 0 waits until ``vectors_ready`` exceeds j,
and the vector of rank j is then read and kept for all pairs of that j. Each pair reads
the vector of rank i. Both reads use the unit-vector port of the centroid unit, one request
at a time.

Cosine and angle bin
--------------------

The unit vector components x, y and z are signed Q1.17 values in 19 bits. The cosine of a
pair is the dot product of the two vectors, exact in 39 bits, rounded to Q1.17 with ties
toward plus infinity and clamped to the range from -1.0 to +1.0::

    dot = xi*xj + yi*yj + zi*zj
    cos = min(max(floor((dot + 2^16) / 2^17), -2^17), 2^17)

The angle bin follows from the distance d = 2^17 - cos, which lies from 0 to 2^18, and
from the configured ``angle_step`` s::

    bin = floor(d / s)      if s != 0 and d < 256 * s

A pair for which s = 0 or d >= 256 * s has no bin. It is neither voted nor stored, and it
still takes its place in the pair order.

Angle-bin table
---------------

Each bin word holds up to five pairs of the frame and their count. The bin word format is
given below. A stored pair keeps its lower rank in the low six bits.

=========  ============  =================================================================
Bits       Field         Contents
=========  ============  =================================================================
63         spare         0
62:60      count         stored pairs, 0 to 5
59:0       pairs         pair k in bits 12k+11:12k, k = 0 to 4, ``{higher rank, lower rank}``
=========  ============  =================================================================

A pair with a bin is stored in the current half (``{frame_parity, bin}``) in slot
``count``, and the count is incremented. When the bin already holds five pairs, the pair
is not stored and the word is not written. Its votes are still counted.

Votes
-----

The candidates of a pair with bin b are read from the previous half
(``{~frame_parity, bin}``) in the order b-1, b, b+1. A neighbour outside 0 to 255 is
skipped and counts as an empty bin. Within a bin the candidates are taken in slot order.
When ``previous_valid`` is 0 (the first frame, or a frame after a skipped one) no
candidate is read, and the pair is only stored.

A current pair (i, j) and a candidate (p, q), with i < j and p < q, add one vote to each of
four counters in this order:

=====  ====================  ============================
Vote   Counter index         Meaning
=====  ====================  ============================
1      i * N + p             current i matches previous p
2      j * N + q             current j matches previous q
3      i * N + q             current i matches previous q
4      j * N + p             current j matches previous p
=====  ====================  ============================

N is the configured ``stars`` value, not the star count of the registration. Counter c is
byte c mod 4 (bits 8(c mod 4)+7 to 8(c mod 4)) of counter word c div 4. A counter that holds
255 stays at 255. N up to 45 keeps every index below 2,048.

Counter pipeline
----------------

A vote reads its counter word on the read port of ``u_cc`` and writes the whole updated
word on the write port three cycles later. The stages of a vote generated in cycle t are
listed below.

=========  ==============================================================================
Cycle      Action
=========  ==============================================================================
t          star index of the candidate and offset of the pair selected, registered
t+1        counter index added, registered
t+2        word read issued, word address compared with the votes 1, 2 and 3 ahead
t+3        memory access
t+4        count selected, incremented, saturated, merged into its word, registered
t+5        word written
=========  ==============================================================================

The votes one, two and three cycles ahead may still be writing the same word, and the one
three ahead writes it in the very cycle of the read, which the macro does not resolve. The
vote therefore takes its word from the newest of these votes whose word address matches,
and takes the read data only when none matches. The selection is registered at t+2 as one select
per source, so only an AND-OR multiplexer, an 8-bit increment of each byte and the
saturation follow the read register. A vote
four or more cycles ahead has written its word before the read, so all votes count at one
vote a cycle. Same-word votes occur at all three distances, for example with N of 3 or 4.

Pair schedule
-------------

Pairs pass through two stages. The first fetches the vectors and computes the cosine and
the bin. The second reads the candidates, generates the votes and stores the pair. The first
stage starts the next pair in the cycle after the second stage has taken the previous one,
so both stages overlap.

In the first stage, the rank-j read of a new j is requested in the cycle after the previous
pair was taken (or in the first cycle of the registration) once ``vectors_ready`` exceeds
j, and the rank-i read is requested in the cycle after the rank-j grant. Without a rank-j
read, the rank-i read is requested in the cycle after the previous pair was taken. The dot
product is formed from twelve partial products of one 19 by 6-bit multiplier, least
significant digit first, and the bin from eight steps of a restoring division (the first
step has its own subtractor, and the angle step is copied next to the divider). With the
rank-i grant in cycle g, the cosine and bin are ready in cycle g+26. The stage holds the
result until the second stage takes it, so two pairs are taken at least 27 cycles apart
(28 when the second one starts a new j).

The second stage takes a pair in the first cycle in which the pair is ready and the stage is
free. With that cycle called c0, a pair with a bin uses the angle-bin table as follows.

=========  ==============================================================================
Cycle      Action
=========  ==============================================================================
c0         read bin b-1 of the previous half
c1         read bin b of the previous half
c2         read bin b+1 of the previous half
c3         read bin b of the current half, first vote
c6         write bin b of the current half
=========  ==============================================================================

Reads that are skipped (outside 0 to 255, or ``previous_valid`` = 0) leave the cycle unused.
Votes are generated from c3 on, one a cycle. Each of the three candidate bins takes four
cycles a candidate, and an empty or skipped bin takes one cycle. The vote generation
therefore lasts G = sum over the three bins of max(1, 4 * count) cycles. The stage is free
again at c0 + T, where::

    T = max(7, 3 + G)   for a pair with a bin
    T = 1               for a pair without a bin

A pair whose three candidate bins are full (G = 60) takes 63 cycles.

When the first stage has handed over the last pair and the second stage is free, in cycle F,
``vote_done`` follows in cycle F+5, after the last counter write. With n below 2, F is the
first cycle of the registration.

Clears
------

The counters and the angle-bin half that the next frame fills must be zero before use.
Clears write zero words, one a cycle, on the write port of ``u_cc`` and on ``u_ht``, both
in parallel.

==================================  =================================================  ============
Event                               Clear                                              Cycles
==================================  =================================================  ============
core reset released                 all of ``u_cc`` and both halves of ``u_ht``        512
``scan_done``                       all of ``u_cc``, and the half opposite to the      512
                                    parity of the last registration
start with a half not yet cleared   the half to be filled                              256
==================================  =================================================  ============

After a ``scan_done`` the cleared half is the one that the next registration of the other
parity fills. A half into which a registration has stored pairs is marked not cleared. If a
frame is skipped, the next registration can have the same parity as the last, and its half is
then cleared when the registration starts. The counters are cleared only by a reset and by
``scan_done``, so counts of registrations without a ``scan_done`` add up.

The first cycle of the registration, in which the first stage starts, is the second cycle
after ``registration_start`` when the unit is idle. A start that arrives during a clear, or
that needs its own half cleared, waits, and the registration begins in the second cycle
after the last clear write. A start that needs its own half cleared therefore begins in
cycle 259.

Registration cycles
-------------------

With all vectors available and each request granted at once, the pair (0, 1) is ready in
cycle 29 counted from ``registration_start`` (cycle 0). The first stage, at 27 or 28 cycles
a pair, is then never slower than the second with full bins. With all candidate bins full,
``vote_done`` comes in cycle 34 + 63 P for P = N(N-1)/2 pairs. The table compares this worst
case with the voting line of the registration budget (three bins of five candidates, four
votes each, plus four cycles a pair).

=======  ======  ==================  ===============
N        Pairs   Voting, worst case  Budget line
=======  ======  ==================  ===============
24       276     17,422              17,664
32       496     31,282              31,744
40       780     49,174              49,920
=======  ======  ==================  ===============

Pairs without a bin, with sparse bins or in the first frame are paced by the first stage
at 27 or 28 cycles, so the full-bin case is the worst case. A late vector or a delayed grant
delays the first stage only, and it costs time only where the first stage sets the pace.
The reference model (``model/vote.py``) gives the exact cycle of ``vote_done`` for given
vectors, table contents and vector arrival.
