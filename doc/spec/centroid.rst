Centroid and vectors
====================

The centroid and vector unit (``centroid_vectors``) turns the clusters closed by the merge
into the spot table of each frame, keeps the brightest spots of the frame in a sorted
register list, and computes the unit vectors of the brightest spots for registration. It
owns two SRAM macros: the spot table (instance ``u_sp``) and the vector memory (instance
``u_uv``), which also holds the label of every spot that still waits for its centroid.

A close is handled in two cycles: the spot gets the next spot number of its frame, its
brightness is written to the spot table, its label to the label table, and it is inserted
into the sorted list. Its centroid is computed later by a single arithmetic engine, which
reads the cluster record from the merge, divides, and writes x and y into the same spot
word. The engine serves the stars of a registration first, then computes their vectors,
and divides every other spot in the cycles left over.

Ports
-----

The ports of the unit are listed below. Every output is a register or a function of
registers, except the grants, which are combinational from the requests.

==========================  ====  =====  ===================================================
Port                        Dir   Width  Function
==========================  ====  =====  ===================================================
``clk``, ``rst_n``          in    1      gated core clock, synchronized core reset
``close_valid``             in    1      close stream from the merge
``close_ready``             out   1      the close queue has a free entry
``close_kind``              in    2      0 cluster, 1 frame end, 2 frame abort
``close_label``             in    8      label of the closed cluster
``close_sum``               in    24     sum of the cluster, the spot brightness
``record_request``          out   1      request of a cluster record
``record_label``            out   8      label of the requested record
``record_grant``            in    1      the merge reads the record in this cycle
``record_valid``            in    1      record data is valid
``record_data``             in    128    ``aru_pkg::cluster_record_t``
``release_valid``           out   1      pulse: the label returns to the merge's pool
``release_label``           out   8      label that is released
``registration_config``     in    87     ``aru_pkg::registration_config_t``
``registration_idle``       in    1      the previous registration has ended
``registration_start``      out   1      pulse: a registration starts
``registration_skipped``    out   1      pulse: a frame ended while registration was busy
``star_count``              out   6      stars of the registration, min(N, spots)
``spot_count``              out   8      spots of the registered frame, 0 to 128
``frame_parity``            out   1      spot-table and vector half of the registration
``vectors_ready``           out   6      ranks whose vector is written
``spot_dropped``            out   1      pulse: a cluster found no spot address
``spots_complete``          out   1      every spot of the registered frame has x and y
``uv_read_request``         in    1      vector read request (vote or fit)
``uv_read_address``         in    8      vector memory address
``uv_read_grant``           out   1      the read is taken in this cycle
``uv_read_data``            out   64     read data, two cycles after the grant
``spot_read_request``       in    1      spot read request (host crossing)
``spot_read_address``       in    8      spot-table address
``spot_read_grant``         out   1      the read is taken in this cycle
``spot_read_data``          out   64     read data, two cycles after the grant
``busy``                    out   1      the unit has work without a new input
==========================  ====  =====  ===================================================

``star_count``, ``spot_count`` and ``frame_parity`` are loaded with ``registration_start``
and hold until the next one. ``vectors_ready`` is cleared in the cycle in which
``registration_start`` is high and counts up to ``star_count``. A vector is readable
through the UV read port from the cycle in which ``vectors_ready`` first exceeds its rank.

Close queue
-----------

Closes enter a queue of two entries, and ``close_ready`` is high while the queue holds fewer
than two. The head of the queue sits in a fixed register. A close stage takes it in two
cycles, which are listed below.

=========  ==================================================================================
Cycle      Action
=========  ==================================================================================
1          the head leaves the queue, its key is compared with every entry of the sorted
           list and the pending bit of its spot address is looked up, and both results
           are registered
2          the spot enters the sorted list and takes its spot number, or the cluster is
           dropped, and the spot table and the label table are written
=========  ==================================================================================

When the spot address still has a division pending for an earlier cluster, the unit reads
the earlier label from the label table in the second cycle instead, and writes both tables
in the fourth, so such a close takes four cycles. A frame-end or frame-abort token also
takes two cycles and acts in the second. The close stage therefore takes one close every
two cycles as long as no spot address is reused. The merge's close sweep spends at least
two cycles on each previous-line run, so the queue keeps up with it, and a second entry
takes the close of the list's last cluster, which costs the merge one cycle.
When the queue is empty and the close stage idle, ``registration_start`` or
``registration_skipped`` is high in the third cycle after the frame-end token is taken.

Spot table
----------

The spot table has two halves of 128 spots, selected by frame parity. The spot number is
the close order of the cluster within its frame, from 0 to 127, and the spot-table address
is {parity, spot number}. The spot number is also the index held in the sorted list.

The live parity, the half that the closes of the current frame fill, starts at 0 after
reset and toggles when a registration starts. A frame whose registration is skipped, and a
frame that is aborted, leave the live parity as it is, so the next frame reuses their half.
The half of a registered frame is therefore kept until the frame after the next registered
frame begins to close clusters.

The fields of a spot-table word are given below.

============  ==========  ========================================================
Bits          Field       Written
============  ==========  ========================================================
[63:40]       brightness  at the close, with bit mask 0xFFFFFF00_00000000
[39:20]       y           by the engine, unsigned 11.9, with bit mask 0x000000FF_FFFFFFFF
[19:0]        x           by the engine, unsigned 11.9, in the same write as y
============  ==========  ========================================================

Until its centroid is written, a spot holds the x and y of whatever was at its address
before. ``spots_complete`` is high when no spot of the half named by ``frame_parity`` waits
for its centroid. It is high after reset.

Label table
-----------

The label of every spot whose division is pending is kept in the vector memory, in the
words that vectors do not use. The label of spot address s (8 bits, parity included) is
byte s[2:0] of word {s[7], 1, 0, 0, s[6:3]}. It is written at the close with a byte mask.
A pending bit for each of the 256 spot addresses is kept in registers. It is set in the
cycle after the close writes the tables and cleared when the engine writes x and y. The
close stage takes a bit that is about to be set into account, and the engine sees it one
cycle later, which changes no result.

Sorted list
-----------

The live sorted list holds the ``MAX_STARS`` brightest spots of the frame whose closes
arrive, as brightness and spot number. Entries are ordered by descending brightness, and
entries of equal brightness by ascending spot number. Every cluster that gets a spot
address is offered to the list. It enters when the list is not full or when it ranks above
the last entry, in which case the last entry leaves the list. The comparison with every
entry is registered in the first cycle of the close, and the spot enters in the second, also
when the writes of a reused address follow two cycles later. Entries below the insertion
point move down by one in the same cycle. The list is cleared by the frame-end and the
frame-abort tokens.

Registration start
------------------

At the frame-end token, the unit starts a registration if ``registration_idle`` is high
and its own previous registration has written its last vector. Otherwise it pulses
``registration_skipped`` and the frame is not registered. The copy taken at the start is
listed below.

======================  ==========================================================
Item                    Value
======================  ==========================================================
``star_count``          min(``stars``, ``MAX_STARS``, spot count of the frame)
``spot_count``          spot count of the frame, at most 128
``frame_parity``        live parity of the frame
Registration copy       spot numbers of list entries 0 to ``MAX_STARS`` - 1 (rank order)
Geometry                ``center_x``, ``center_y``, ``focal_length``
======================  ==========================================================

N is the ``stars`` field of ``registration_config`` in the cycle of the token. The rank of a
star is its position in the registration copy, so rank 0 is the brightest spot. The live
list and the live half serve the next frame from the following cycle, and they never
touch the registration copy, the registered half or the vectors.

Engine schedule
---------------

The engine runs one job at a time, and it chooses the next job when it is idle, in the
order of this table.

=========  ================================================================================
Priority   Job
=========  ================================================================================
1          division of the registration's stars, in rank order, one rank a cycle is
           checked and only stars that are still pending are divided
2          vector of every star, in rank order, written to UV address {parity, 0, rank}
3          division of any other pending spot, of either half
=========  ================================================================================

The other spots are searched in groups of eight addresses. A rotating group pointer moves
by one group each idle cycle in which its group has no pending spot, and the lowest pending
address of the group is divided first. The order of these divisions changes no result.

A division job reads the spot's label from the label table, requests the record with that
label, waits for ``record_valid``, divides, and writes x and y. The merge returns the label
to its pool when it grants the request.

Centroid arithmetic
-------------------

Both coordinates are divided in one pass over the shared divisor. With the record fields
of ``aru_pkg::cluster_record_t``, S the 24-bit sum and M the signed 36-bit first moment of
the coordinate, the centroid is::

    x = clamp(origin_x * 512 + Q(1024 * M + S, 2 * S), 0, 2^20 - 1)

The y coordinate follows in the same way from ``origin_y`` and ``moment_y``. The cluster
merge delivers moments about the frame's origin with both origin fields 0 (front-end
specification, Cluster records), and the formula gives the same position for moments about
any origin. Q is the quotient of the divider::

    Q(a, d) = max(-2^21, min(2^21 - 1, floor(a / d)))  for d > 0

For d = 0, Q(a, 0) is 2^21 - 1 when a >= 0 and -2^21 otherwise. The floor makes
512 * M / S round to nearest with ties up, for either sign of M. The dividend has 47 bits
with sign and the divisor 25 bits. A saturated sum or moment is used as it is, and the
clamp then holds the result in range. A sum of zero cannot come from the merge, because
every lit pixel adds at least 1, but the rule for d = 0 fixes what the unit does with it.

The divider receives 1024 * M and 2 * S and adds S, half the divisor, itself. It divides
the magnitude of the sum, taking the one's complement of a negative sum and of its
quotient, which gives the floor. It first compares the top 25 bits of the magnitude with
the divisor to detect a quotient of 2^21 or more, then produces 21 quotient bits by
non-restoring division, one bit a cycle. A negative partial remainder adds the divisor in
the next step instead of being restored, and the sign of each partial remainder gives the
same quotient bit as restoring division. The rounding addition takes two cycles. The
first adds half the divisor to the lower 24 bits and settles the sign of the sum, and the
second carries into the upper 22 bits and takes the complement.

Unit-vector arithmetic
----------------------

The direction to a star is d = (cx - center_x, cy - center_y, focal_length), where cx and cy
are the star's centroid from the spot table. All terms are integers in units of 2^-9 pixel.

======================  ==========================================================================
Step                    Integer operation
======================  ==========================================================================
Offsets                 dx = cx - center_x, dy = cy - center_y, signed 21 bits
Squares                 f^2 (44 bits, once for rank 0), dx^2 and dy^2 (40 bits each)
Norm                    n = isqrt(f^2 + dx^2 + dy^2), the floor of the square root, 23 bits
Components              v = Q(2^18 * d + n, 2 * n) for d = dx, dy and focal_length
Vector word             {7'b0, z[56:38], y[37:19], x[18:0]}, each a signed Q1.17 in 19 bits
======================  ==========================================================================

Each component is d * 2^17 / n rounded to nearest with ties up. Because n is at least the magnitude of d, every
component lies in [-2^17, 2^17], so the quotient never saturates, and the three components
fit 19 bits with +1.0 = 2^17 exact. A star exactly at the optical centre has dx = dy = 0,
n = focal_length and the vector (0, 0, 2^17). A focal length of zero with a star at the
centre gives a divisor of zero, and the rule for d = 0 above applies.

More than 128 clusters
----------------------

When a frame has 128 spots, a further cluster has no free address. It enters the sorted
list only when its brightness is higher than that of the last entry, and it then takes the
spot address of the last entry, which leaves the list. Its brightness overwrites the spot
word, its label the label table, and its division is pending. Every other cluster is
dropped: the unit releases its label and pulses ``spot_dropped``.

A cluster can also take an address that still waits for an earlier cluster's division,
either through the rule above or because the address belonged to a skipped or aborted
frame. The earlier division is then cancelled, as follows.

==================================================  ==================================================
State of the earlier division at the commit cycle   Action
==================================================  ==================================================
not started                                         its label is released
label read, record not yet granted                  job stopped, its label is released
record granted (the label is back in the pool)      job finishes without writing x and y
already written (address not pending)               nothing to cancel
==================================================  ==================================================

Which case occurs depends on timing, but the spot table and the vectors do not.

Memory ports
------------

Both SRAMs are single-port, and each has one access a cycle. The priority order is listed
below.

==========  ===========================================  ===========================================
Priority    Spot table (``u_sp``)                        Vector memory (``u_uv``)
==========  ===========================================  ===========================================
1           close stage (brightness write)               close stage (label write or read)
2           engine (x and y write, coordinate read)      engine (label read, vector write)
3           ``spot_read_request``                        ``uv_read_request``
==========  ===========================================  ===========================================

A cluster in the close stage holds both ports in the second of its two cycles,
also when it is dropped, and a cluster that reuses an address holds them in the second and
the fourth of its four cycles. The first cycle of every close leaves both ports to the
engine and the read ports. A read request is granted in a cycle in which neither higher
priority uses the port. Its data is in ``*_read_data`` two cycles after the grant and holds
until the next read of that memory. Addresses {p, 1, x} of the vector memory hold labels.

Cycle costs
-----------

The engine's operations take the cycles listed below, counted with free ports and an
immediate record grant. L is the record latency of the merge (``record_valid`` L cycles
after ``record_grant``).

=================================================  ==================  ==============================
Operation                                          Cycles              Parts
=================================================  ==================  ==============================
Division pass (both lanes)                         25                  start, rounding, complement,
                                                                       21 steps, result
Square root (23 bits)                              25                  start, 23 steps, result
Square (22 bits)                                   24                  start, 22 steps, result
Division job                                       31 + L              select, label read (3),
                                                                       request, L, pass, write
Vector job, rank 0                                 153                 select, read (3), offsets,
                                                                       3 squares, root, 2 passes,
                                                                       write
Vector job, other ranks                            129                 as rank 0 with 2 squares
=================================================  ==================  ==============================

From the cycle in which ``registration_start`` is high to the first cycle in which
``vectors_ready`` equals ``star_count``, the unit takes::

    C = n + 1 + p * (30 + L) + 153 + 129 * (n - 1)

cycles for n = ``star_count`` >= 1 stars of which p were still pending at the token, when
the engine is idle at the token. The worst case adds a division job of another spot that
has just begun (30 + L cycles). Each cycle in which a close of the next frame holds a port
that the engine waits for, and each cycle of a withheld record grant, adds one cycle. The
table below gives the worst case for L = 2 with every star pending.

=====================================================  ========  ========  ========
Figure                                                 N = 24    N = 32    N = 40
=====================================================  ========  ========  ========
Registration start to last vector, worst case          3,945     5,241     6,537
Registration start to the second vector, worst case    1,107     1,371     1,635
Registration start to last vector, no star pending     3,145     4,185     5,225
=====================================================  ========  ========  ========

Voting can start at the second vector. The following vectors come every 129 cycles, so
voting waits for a vector only while a row of pairs takes less time than that. The
divisions of the other spots follow the last vector.

Reference model
---------------

``model/centroid.py`` computes every result of this section with Python integers:
``centroid`` the x and y of a record, ``unit_vector`` the vector of a centroid,
``frame_spots`` and ``frame_table`` the spot numbers, the spot table, the sorted list and
the drops of a frame from its close stream, ``registration_copy`` the star count and ranks,
``registration_vectors`` the vector words, and ``cycles`` and ``worst_cycles`` the counts
above. Which label is released for a cancelled division depends on timing and is not
modelled.
