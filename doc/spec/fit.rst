Attitude fit
============

The attitude fit (``attitude_fit``) turns the correspondence counters of a registration into
the rotation between the previous registered frame and the current one. It scans the
counters for the best previous star of every current star, resolves conflicts, checks the
three strongest correspondences as a triangle, accumulates the attitude profile matrix B
from the unit vectors of both frames, and solves the Davenport eigenvalue problem with 24
squarings of the matrix shifted by the weight sum. The result is a unit quaternion in four
signed Q1.22 values with a non-negative scalar part.

The unit has no memory of its own. It reads the counter array of the pair-voting unit and
the unit vectors of the centroid unit through their read ports. All arithmetic goes through
one 31 x 19 bit multiplier and one 64-bit accumulator, one product a cycle.

Ports
-----

The ports of the unit are listed below. All run on the gated core clock of the unit, and
strobes are single-cycle.

===========================  =====  =====  ===========================================================
Port                         Dir    Width  Description
===========================  =====  =====  ===========================================================
``vote_done``                in     1      all votes of the registration are counted
``star_count``               in     6      stars in the registration (n), taken with ``vote_done``
``frame_parity``             in     1      half of the unit vectors that holds the current frame
``previous_valid``           in     1      the other half holds the previous registered frame
``registration_config``      in     87     ``stars`` (N) and ``angle_step`` are used
``cc_read_request``          out    1      counter word read
``cc_read_address``          out    9      counter word
``cc_read_data``             in     32     two cycles after the request
``uv_read_request``          out    1      unit-vector read, held until granted
``uv_read_address``          out    8      ``{parity, 1'b0, rank[5:0]}``
``uv_read_grant``            in     1      the request is taken in this cycle
``uv_read_data``             in     64     ``{7'b0, z, y, x}``, two cycles after the grant
``scan_done``                out    1      the counters have been read and may be cleared
``fit_done``                 out    1      the result below is valid
``quaternion``               out    96     ``{q3, q2, q1, q0}``, signed Q1.22, 24 bits each
``match_count``              out    8      accepted correspondences (m)
``result_code``              out    4      see below
``busy``                     out    1      state can change without an input strobe
===========================  =====  =====  ===========================================================

``vote_done`` latches ``star_count``, ``frame_parity``, ``previous_valid``, ``stars`` and
``angle_step`` for the whole fit. A ``vote_done`` while the unit is busy is ignored.
``quaternion``, ``match_count`` and ``result_code`` take their new values in the cycle of
``fit_done`` and hold them until the next ``fit_done``. ``busy`` is high from the cycle after
``vote_done`` until ``fit_done``, and in the cycles of ``scan_done`` and ``fit_done`` so that
both pulses end under a gated clock. ``scan_done`` comes once for every ``vote_done``.

The result codes are given in this table.

====  =========================  ===========================================================
Code  Name                       Meaning
====  =========================  ===========================================================
0     solved                     quaternion valid
1     fewer than three matches   m below 3, quaternion 0
2     triangle check failed      the top three correspondences disagree, quaternion 0
3     no previous frame          ``previous_valid`` was 0, nothing read, m = 0, quaternion 0
====  =========================  ===========================================================

Counter scan
------------

The counter of current star i and previous star k has index i * N + k, where N is the
configured ``stars`` value, as the pair-voting unit counts it. Counter c is byte c mod 4 of
word c div 4. For every current star i = 0 to n-1 the unit reads the words
(i * N) div 4 to (i * N + N - 1) div 4 in ascending order, one a cycle, and considers only
the counters of row i in them. A word shared by two rows is read once for each row. N must
not exceed ``MAX_STARS``, the size of the owner table below.

For each row the unit keeps the previous star k with the largest counter, scanning k in
ascending order and replacing the best only when a counter is strictly larger, so ties go to
the lower k. A row whose best counter is below 2 (``MIN_VOTES``) claims nothing.

``scan_done`` is asserted five cycles after the last counter read, once its data has been
registered.

Correspondences
---------------

Each previous star has one owner. The rows claim in the order i = 0 to n-1. A claim of
previous star k with count c takes k when c is larger than the count of the current owner of
k (0 when k has none), and the displaced row is left without a correspondence. With equal
counts the earlier row, which has the lower i, keeps k. A row that loses k does not fall back
to its second-best star.

After the scan the owner table is read in ascending k. Every owned k gives one
correspondence (i, k, c), and m is their number. The accumulation uses this order. The top
three (a, b, c) are the correspondences with the largest counts, and equal counts are
ordered by the lower current star i.

Triangle check
--------------

The unit reads the current vectors of a, b and c and the previous vectors of their partners,
and forms the cosine of each side of the triangle in both frames:

.. code-block:: text

   cos(u, v) = clamp((ux*vx + uy*vy + uz*vz + 2^16) >> 17, -2^17, 2^17)

with an exact sum and an arithmetic shift, the same rule as the pair-voting unit. The sides
are (a, b), (a, c) and (b, c). The check fails, with code 2, when any side has
``|cos_current - cos_previous| > 2 * angle_step``. Twice the step is the widest cosine
difference that a vote from a neighbouring angle bin can carry.

Attitude profile matrix
-----------------------

For the m correspondences, with b the current-frame vector of i and r the previous-frame
vector of k, both signed Q1.17 from the unit-vector memory:

.. code-block:: text

   B(x, y) = sum over correspondences of b_x * r_y          x, y in {0, 1, 2} = {x, y, z}

Every weight is 1, so the weight sum is W = m * 2^34, which is m in the scale of a product of
two Q1.17 values. The products are exact (2^34 is 1.0) and so are the sums, which fit in 41
signed bits for m up to 40.

Shifted Davenport matrix
------------------------

With sigma = B(0,0) + B(1,1) + B(2,2), the entries of the symmetric matrix K + W I are formed
exactly in this order (entry number, position, value):

=====  ========  ==============================================
Entry  Position  Value
=====  ========  ==============================================
0      (0, 0)    B(0,0) + B(1,1) + B(2,2) + W
1      (0, 1)    B(1,2) - B(2,1)
2      (0, 2)    B(2,0) - B(0,2)
3      (0, 3)    B(0,1) - B(1,0)
4      (1, 1)    B(0,0) - B(1,1) - B(2,2) + W
5      (1, 2)    B(0,1) + B(1,0)
6      (1, 3)    B(0,2) + B(2,0)
7      (2, 2)    -B(0,0) + B(1,1) - B(2,2) + W
8      (2, 3)    B(1,2) + B(2,1)
9      (3, 3)    -B(0,0) - B(1,1) + B(2,2) + W
=====  ========  ==============================================

Index 0 is the scalar part of the quaternion and indices 1 to 3 the vector part. The ten
values are then block-normalized. With L the bit length of the largest magnitude among them
and s = max(L - 29, 0), every entry becomes

.. code-block:: text

   round(x, s) = x                                 for s = 0
               = ((x >>> (s - 1)) + 1) >>> 1       for s > 0

which rounds half up. The normalized matrix M holds signed 31-bit entries of magnitude at
most 2^29. The eigenvalues of K lie in [-W, W], so every eigenvalue of K + W I is
non-negative and the wanted eigenvector belongs to the largest.

Iterations
----------

Each of the 24 iterations squares the matrix. In entry order, the exact sums

.. code-block:: text

   T(i, j) = (sum over k = 0..3 of M(i, k) * M(k, j)) >>> 27

are formed with an arithmetic shift (floor), and M is replaced by round(T, s), where s is
found from the largest magnitude of the ten T values as above. Because the largest entry of
M has a magnitude between 2^28 and 2^29, L is 30 to 34 and s is 1 to 5. After 24 iterations
M is (K + W I) to the power 2^24, scaled, and every column is a multiple of the wanted
eigenvector.

Squaring replaces the product with a vector because of the narrow field of view. For a
20-degree field the two largest eigenvalues of K + W I differ only by a factor of about
1 - e, where e (about 0.02) is the mean squared off-axis angle of the stars in radians. A
vector iteration gains (1 - e) per step, which leaves 60% of the roll error after 24 steps.
Squaring gains (1 - e) to the power 2^t at step t and settles after about 11 steps for
e = 0.02. The 29-bit normalization keeps the fixed-point error of the poorly conditioned
first squarings below one LSB of the result.

Quaternion
----------

The unit takes the column j of M with the largest diagonal entry, ties to the lower j, as
v = (M(0,j), M(1,j), M(2,j), M(3,j)). It forms the exact sum of squares, its integer square
root R = floor(sqrt(v0^2 + v1^2 + v2^2 + v3^2)), and for every component

.. code-block:: text

   |q_i| = (floor(|v_i| * 2^23 / R) + 1) >> 1

which is ``|v_i| / R`` in Q1.22, rounded half up. Since ``|v_i|`` never exceeds R, the
magnitude of q_i is at most 2^22. The signs follow v, negated as a whole when the first nonzero entry of v, in the order
v0 to v3, is negative. So q0 is never negative, and when v0 is zero the first nonzero
component of q1 to q3 is positive. A q0 that rounds to zero from a small positive v0 keeps
the signs of v.

A frame pair with identical vectors gives q = (2^22, 0, 0, 0) exactly. B is then symmetric,
entries 1 to 3 are zero in every iteration, column 0 is (M(0,0), 0, 0, 0), and its root is
M(0,0).

The quaternion (q0, q1, q2, q3), scalar first, describes the turn of the camera between
the previous and the current exposure, in the axes of the previous frame. A star seen along
r in the previous frame is seen along b = A(q) r in the current frame, with

.. code-block:: text

   A(q) = (q0^2 - e.e) I + 2 e e^T - 2 q0 [e x]           e = (q1, q2, q3)

where [e x] is the cross-product matrix of e. A(q) is the transpose of the rotation matrix
of q. A turn of angle phi about the unit axis n gives q = (cos(phi/2), sin(phi/2) n).

Cycles
------

The fit takes the cycles below, counted from ``vote_done`` in cycle 0 to ``fit_done``, with
every unit-vector request granted in the cycle it is made. Each cycle that a request waits
for its grant adds one cycle. R is the number of counter reads, the sum over the rows of
((i * N + N - 1) div 4 - (i * N) div 4 + 1), which is n * N / 4 when N is a multiple of 4.

==========================  ============================  ==========================================
Phase                       Cycles                        Work
==========================  ============================  ==========================================
Start                       2                             latch inputs, first counter read
Counter scan                R + 4                         one word a cycle, last owner update
Collection                  N + 2                         owner table walk, m and top three
Triangle check              40                            six vector reads, 18 products, compare
Accumulation                13 m + 9                      two vector reads and 9 products each
Shifted matrix              69                            two passes of 28 terms, normalization
Iterations                  24 x 103                      80 products, drain, rounding of 10 entries
Quaternion                  151                           8 products, square root, 4 divisions
Result                      1                             outputs and ``fit_done``
==========================  ============================  ==========================================

A fit that ends with code 1 takes 2 + R + 4 + N + 2 + 1 cycles, one with code 2 takes 40
more, and one with code 3 takes 2 (``scan_done`` in cycle 1). The worst case, with n = m = N,
is given below. It adds to the registration after ``vote_done``.

=====  ======  ==================  ============================  ============================
N      Cycles  Scan, collection    Triangle check, accumulation  Solve and result
=====  ======  ==================  ============================  ============================
24     3,230   176                 361                           2,693
32     3,454   296                 465                           2,693
40     3,710   448                 569                           2,693
=====  ======  ==================  ============================  ============================

The solve (shifted matrix, iterations and quaternion) does not depend on N or m.

Accuracy
--------

The model's self-test recovers synthetic rotations of 0 to 2 degrees in a 20-degree field of
view with 4 to 28 correspondences (40 trials). The result is within 0.73 LSB of Q1.22 of the
floating-point eigenvector of the same fixed-point B, and within 112 LSB of the true rotation.
The second figure is set by the Q1.17 rounding of the unit vectors, not by the solver.

Implementation
--------------

One sequencer drives a single multiply-and-accumulate pipeline. The multiplier takes a
31-bit signed operand and a 19-bit signed operand, which is a whole Q1.17 component or one of
two chunks of a matrix entry (the low 18 bits as an unsigned value, or the high 13 bits
with their weight of 2^18). A product of two matrix entries therefore takes two cycles.
The stages of an operation issued in cycle t are listed below.

=====  ===============================================================================
Cycle  Work
=====  ===============================================================================
t      operation decoded from the step counter, registered with one-hot operand selects
t+1    operand selection from the matrix registers, operand registers
t+2    20 partial-product rows reduced to a sum and a carry word (carry-save)
t+3    final addition, bits 0 to 24
t+4    final addition, bits 25 to 49, the 50-bit product
t+5    product shifted by 0 or 18, or a term of K + W I read from the wide registers
t+6    accumulation, bits 0 to 20
t+7    accumulation, bits 21 to 41
t+8    accumulation, bits 42 to 63
t+9    write-back: cosine, B entry, T entry, magnitude or normalized matrix entry
=====  ===============================================================================

The product and the accumulation are split across cycles because the flow maps adders as
ripple chains. A sum starts from zero, from the B entry that a product adds to, from 2^16
for a cosine or from 2^(s-1) for a normalized entry. The rounding of a cosine and of a matrix
entry is then an arithmetic shift at write-back, since round(x, s) = (x + 2^(s-1)) >>> s for
s > 0. After a squaring the ten T entries pass through the adder once more as single terms
to be normalized. A negative term is registered as its complement and added with a carry
in. The bit length of a negative value is taken from its complement, plus one when the value
is a negative power of two, so no negation is needed.

The previous-frame cosine is registered, its difference to the current-frame cosine is
registered, and the compare with the tolerance takes a third cycle. The column of the
largest diagonal entry is chosen by two compares in the first cycle of the solve and one in
the second. The numerator of each division passes through the operand register and its
magnitude is registered well before the division starts. The rounding and the sign of a
quotient are applied by one addition. The write enables of the wide and matrix registers are
decoded a cycle ahead of their write.

The unit holds ten 31-bit matrix registers and ten 41-bit wide registers. During the
triangle check and the accumulation the matrix registers hold vector components and the wide
registers the cosines and then B. During the iterations they hold M and T. The owner table
holds a count and a current star for every previous star. The square root takes two bits a
cycle (31 cycles) and each division one quotient bit a cycle (24 cycles), both on their own
registers, and both form their trial subtraction in two halves with a carry select. The
counter read data is registered once before any compare. The owner table has a valid bit
for every entry, so a start clears only those, its read select is registered one-hot, and
the collection registers each entry it reads before ranking it.

The plain synthesis of the unit (Yosys ``synth``, ``dfflibmap`` and ``abc`` on the slow
Liberty) gives 16,125 cells, 2,881 of them flip-flops, with N = 32.

Verification
------------

The reference model is ``model/fit.py`` (``fit`` gives the three outputs, ``cycles`` the
cycle of ``fit_done``). The unit testbench ``tb/unit/fit_tb.sv``, driven by
``tb/unit/fit_tb.py``, compares the outputs bit for bit and the cycle count exactly against
the model on no rotation (q0 = 2^22 exactly), rotations with n from 5 to 32 and N = 5, 27,
30, 31 and 32, both frame parities, counters from the pair-voting model, a half turn about
the boresight (q0 = 0, sign rule), a previous star claimed by two current stars (kept and
taken), two matches, a failed triangle and no previous frame. One case withholds the
unit-vector grant every fourth cycle and checks the results only.
