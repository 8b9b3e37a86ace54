Interfaces
==========

The macro has four interfaces: the pixel input from the head's sensor receiver, the result
chain that runs from the west edge to the east edge, an AHB-Lite slave for configuration and
results, and the scan ports. The pixel input and the chain run on ``core_clk``, the AHB slave
on ``fabric_clk``. Every input is registered right behind its pin and every output comes
straight from a register, with one exception on the AHB side that is described below.

Ports
-----

The ports of module ``aru`` are listed below. Widths are in bits.

=======================  =====  =====  ===========  ==================================================
Port                     Dir    Width  Clock        Function
=======================  =====  =====  ===========  ==================================================
``core_clk``             in     1                   pixel-pair clock, 120 MHz, also clocks the chain
``core_rst_n``           in     1      async        core reset, active low
``fabric_clk``           in     1                   AHB clock, 50 MHz, asynchronous to ``core_clk``
``fabric_rst_n``         in     1      fabric_clk   fabric reset, active low, released synchronously
``pix_valid``            in     1      core_clk     one pixel pair in this cycle
``pix_line_start``       in     1      core_clk     first pair of a line
``pix_frame_start``      in     1      core_clk     first pair of a frame
``pix_data``             in     24     core_clk     [11:0] pixel at x = 2c, [23:12] pixel at x = 2c + 1
``chain_in_valid``       in     1      core_clk     upstream record valid
``chain_in_record``      in     40     core_clk     upstream record
``chain_in_sync``        in     1      core_clk     upstream frame-sync strobe
``chain_in_time``        in     32     core_clk     upstream time code
``chain_out_valid``      out    1      core_clk     downstream record valid
``chain_out_record``     out    40     core_clk     downstream record
``chain_out_sync``       out    1      core_clk     downstream frame-sync strobe
``chain_out_time``       out    32     core_clk     downstream time code
``hsel``                 in     1      fabric_clk   AHB slave select
``haddr``                in     12     fabric_clk   byte address
``htrans``               in     2      fabric_clk   transfer type
``hwrite``               in     1      fabric_clk   write
``hsize``                in     3      fabric_clk   transfer size
``hwdata``               in     32     fabric_clk   write data
``hready``               in     1      fabric_clk   bus ready
``hrdata``               out    32     fabric_clk   read data
``hreadyout``            out    1      fabric_clk   transfer done
``hresp``                out    1      fabric_clk   0 OKAY, 1 ERROR
``scan_en``              in     1                   scan shift enable, also the clock gates' test enable
``test_mode``            in     1                   bypasses the core reset synchronizer and stages
``scan_in``              in     8                   scan chain inputs
``scan_out``             out    8                   scan chain outputs
=======================  =====  =====  ===========  ==================================================

The core reset is asserted asynchronously and released through a two-flop synchronizer and
a release stage in each unit, so the core leaves reset at the third rising ``core_clk`` edge
after ``core_rst_n`` rises. In this document a cycle is the interval between two rising
edges of its clock, and an input "in cycle t" is the value sampled at the edge that closes
cycle t.

Pixel input
-----------

A frame arrives as lines of pixel pairs, one pair in each cycle with ``pix_valid`` high. The
pair in ``pix_data`` holds the pixel at even x = 2c in bits [11:0] and the pixel at x = 2c + 1
in bits [23:12]. ``pix_line_start`` is high with the first pair of every line, and
``pix_frame_start`` with the first pair of the frame, together with ``pix_line_start``. Both
are ignored without ``pix_valid``. Cycles with ``pix_valid`` low can occur anywhere and are
skipped.

The active frame size is W x H pixels from the FRAME_SIZE register (W even). A line holds W/2
pairs, and the frame's last pixel is the pair at x = W - 2 on line H - 1. Pairs beyond W/2 in a
line are ignored. A ``pix_line_start`` before the last pair of the current line discards the
frame. A ``pix_frame_start`` before the last pixel of the current frame discards that frame and
starts a new one. After a core reset, pixels are ignored until the first ``pix_frame_start``
that the core takes (see Core reset alone). The sensor must leave at least 4 cycles without
``pix_valid`` between the last pair of a line and the first pair of the next line, because the
front-end sends the last tokens of a line in these cycles.

Every ``pix_frame_start`` counts as a frame. The frame number is 0 for the first frame after a
core reset and counts up by one, modulo 2\ :sup:`16`, with every further frame start,
discarded frames included.

Result chain
------------

Records
~~~~~~~

The chain carries 40-bit records, one per cycle with ``chain_*_valid`` high. The record fields
are given below.

========  =======  ====================================================
Bits      Field    Meaning
========  =======  ====================================================
[39]      last     last record of its packet
[38:35]   type     record type
[34:32]   head     head ID of the instance that wrote the record
[31:0]    data     payload
========  =======  ====================================================

A packet holds ``chain_in_valid`` high in every cycle from its first record to its last. A
record with last set ends a packet, and so does a cycle without valid, so two packets can
follow each other without a gap when the first ends with last.

Pass-through and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Upstream records pass three registers: a west stage at the input pins, a middle stage and
an east stage at the output pins. A record on ``chain_in`` in cycle t appears on
``chain_out`` in cycle t + 3 when the bypass FIFO is empty and no own packet is being sent.
Upstream records are never reordered, changed or dropped, except around a core reset.
``chain_in_sync`` and ``chain_in_time`` always take exactly three cycles, also while an own
packet is inserted. The time code passes in every cycle, even during a core reset.

Own packet
~~~~~~~~~~

After every registration the instance sends one packet of seven records, all with head =
HEAD_ID as copied at the registered frame's last pixel. They are listed below in the order
sent.

======  ======  =========================================================================
Order   Type    Data
======  ======  =========================================================================
1       1       header: [31:16] frame number, [15:8] spot count, [7:0] match count
2       2       status: [31:28] result code, [27:16] zero, [15:0] registration cycles
3       3       time code: ``chain_in_time`` in the cycle of the frame's ``pix_frame_start``
4       4       q0, the scalar part, Q1.22 sign-extended to 32 bits
5       5       q1, Q1.22 sign-extended
6       6       q2, Q1.22 sign-extended
7       7       q3, Q1.22 sign-extended, with last set
======  ======  =========================================================================

The records of the own packet go out in seven consecutive cycles. The packet starts in the
middle stage in a cycle in which all of these hold: a result is waiting, the bypass FIFO is
empty, and the record that the middle stage sent last either had last set or was an idle
cycle. The first own record therefore appears on ``chain_out`` at the earliest three cycles
after ``fit_done``. While the own packet is sent, upstream records go into the bypass FIFO
and leave it in order afterwards, one per cycle.

Bypass FIFO
~~~~~~~~~~~

The bypass FIFO holds seven entries, one own packet's length. An own packet starts only with
the FIFO empty, and at most one entry enters the FIFO in a cycle, so it never overflows.
While the FIFO holds entries, every upstream record goes through it. An upstream packet that
ends without last keeps its idle cycle as an entry of its own, so it is followed by one idle
cycle on ``chain_out`` also when it passes through the FIFO. Outside an own packet the FIFO
sends one entry in every cycle, so it shrinks by one entry in every cycle in which nothing
enters it. An own packet therefore waits until the upstream has left as many idle cycles as
the FIFO held entries.

Host interface
--------------

Transfers
~~~~~~~~~

The slave takes 32-bit transfers (``hsize`` = 2) at word-aligned addresses. A transfer
starts in an address phase with ``hsel``, ``htrans`` NONSEQ or SEQ and ``hready`` high.
``hreadyout`` is driven from a register that also takes the decode of ``hsel``, ``htrans[1]``
and ``hready`` straight from the pins, so every transfer opens with a wait state while its
registered address is decoded. IDLE and BUSY transfers get a zero-wait OKAY. During
``fabric_rst_n`` low ``hreadyout`` is 1 and no transfer is accepted. An address phase in the
first cycle after ``fabric_rst_n`` rises is taken normally.

The number of wait states depends on the access, as listed below.

=====================================================  ===================================================
Access                                                 Wait states
=====================================================  ===================================================
register read or write                                 2
COMMIT with bit 0 set                                  3, plus the rest of an open configuration fetch
spot-list read of words +0 to +8 below the spot count  until the core returns the word (note 1)
spot-list read at or above the count, or of word +12   2
size or alignment error, at any address                1, then the two-cycle ERROR
other errors                                           2, then the two-cycle ERROR
=====================================================  ===================================================

Note 1: a spot-list read crosses to the core and back through two-flop synchronizers, so its
wait states depend on the ratio of the two clocks. At 120 MHz and 50 MHz it takes 9 or more.
At any ratio it takes at least 3.

An ERROR response is two cycles long: ``hresp`` = 1 with ``hreadyout`` = 0, then ``hresp`` = 1
with ``hreadyout`` = 1. ``hrdata`` is 0 in an ERROR response. The slave answers ERROR to
transfers that are not 32-bit or not aligned, to unmapped addresses, to writes of read-only
registers and of the spot window, and to spot-list reads that cannot be served. A transfer
answered with ERROR has no effect, so a QUAT0 read answered with ERROR does not load the read
shadow. ``hrdata`` is 0 from the assertion of ``fabric_rst_n`` until the first address phase
after its release is taken.

Register map
~~~~~~~~~~~~

The registers are listed below with their offsets from the slave's base and the values that
``fabric_rst_n`` gives them. Unused bits read 0 and are ignored on writes.

==============  ==============  ======  ============  ================================================================
Offset          Name            Access  Reset         Fields
==============  ==============  ======  ============  ================================================================
0x000           ID              RO      0x4152_5531   constant
0x004           COMMIT          WO      0             [0] write 1 to copy the configuration into the snapshot
0x008           FRAME_SIZE      RW      0x0800_0800   [11:0] width W (bit 0 reads 0), [27:16] height H
0x00C           LEVELS          RW      0x0000_0FFF   [11:0] threshold, [27:16] background
0x010           CENTER_X        RW      0x0008_0000   [19:0] optical centre x, unsigned 11.9
0x014           CENTER_Y        RW      0x0008_0000   [19:0] optical centre y, unsigned 11.9
0x018           FOCAL_LENGTH    RW      0x0020_0000   [21:0] focal length in pixels, unsigned 13.9
0x01C           ANGLE_STEP      RW      0x0000_0020   [15:0] angle-bin step
0x020           STARS           RW      MAX_STARS     [5:0] N, as written
0x024           HEAD_ID         RW      0             [2:0] head ID of the own packet
0x040           STATUS          RO      see below     status of the last registration and of the interface
0x044           COUNTS          RO      0             [7:0] spot count, [15:8] match count, from the read shadow
0x048           DROPS           RO      0             [15:0] runs dropped, [31:16] clusters dropped
0x04C           CYCLES          RO      0             [15:0] registration cycles
0x050           QUAT0           RO      0             q0, Q1.22 sign-extended, loads the read shadow
0x054           QUAT1           RO      0             q1 from the read shadow
0x058           QUAT2           RO      0             q2 from the read shadow
0x05C           QUAT3           RO      0             q3 from the read shadow
0x800 + 16 i    SPOT i          RO      none          +0 x, +4 y, +8 brightness, +12 reads 0 with OKAY in every state
==============  ==============  ======  ============  ================================================================

COMMIT reads 0. A write of COMMIT with bit 0 clear has no effect. The STATUS fields are given
below.

=======  ==================  ==============================================================
Bits     Field               Meaning
=======  ==================  ==============================================================
[15:0]   frame               frame number of the last registration
[16]     result valid        a status snapshot has arrived since ``fabric_rst_n``
[17]     spot list valid     the spot list of the last registration can be read
[18]     core in reset       the core is in reset, which it leaves at the third ``core_clk``
                             edge after ``core_rst_n`` rises, seen through a two-flop synchronizer
[19]     snapshot pending    a committed snapshot has not yet been fetched by the core
[23:20]  result code         0 solved, 1 fewer than three matches, 2 triangle check failed,
                             3 no previous frame
=======  ==================  ==============================================================

[18] reads 1 for the first two cycles after ``fabric_rst_n`` rises, and then follows the core.
All other status registers read 0 after ``fabric_rst_n`` until the first status snapshot.

Configuration
-------------

The configuration registers are written freely and take no effect by themselves. A write of 1 to
COMMIT bit 0 copies all of them at once into a snapshot and marks the snapshot valid. The copy
clamps N to the range 3 to MAX_STARS and clears bit 0 of the width. The core fetches the
snapshot with a four-phase request and acknowledge in these cases: once after its reset ends, at
every ``pix_frame_start`` and at every last pixel of a frame. A fetched valid snapshot is staged
and becomes active in the cycle of the next ``pix_frame_start``, so a frame always uses one
complete set from its first pair. The fetch after a core reset takes up to 32 ``core_clk``
cycles, so the first frame after a core reset must start at least 32 cycles after the core
leaves reset to use the committed set. A frame that starts earlier runs with the reset values
or, where the fetch has already ended, with the committed set. A snapshot that is not valid
leaves the core's configuration as it is.

A COMMIT that has completed before the last pair of frame k applies from frame k + 1 when
frame k lasted at least 32 ``core_clk`` cycles and at least 32 cycles pass between its last
pair and the first pair of frame k + 1. Otherwise it applies at the latest from the first
frame that starts 32 or more cycles after the last pair of frame k, and a frame that starts
earlier uses the old or the new set. The fetch at the frame start matters when the active
frame size is wrong. The last pixel then never comes, so the set that corrects it is fetched
at the first frame start after the COMMIT and applies at the latest from the first frame
start that follows that one by 32 or more cycles.

While a fetch is open the snapshot is held: a COMMIT waits with wait states until the fetch has
ended, so the core always receives either the complete old set or the complete new set.

Registration copies the centre, focal length, angle step, N and head ID that were active for
the frame at its last pixel. A frame is registered only when, at its last pixel, no other
registration is pending or running, the previous result has been published to the fabric
side and sent on the chain, and no earlier skipped frame end is still queued. A registration
runs until its result is available, the last unit vector of its stars is written and the
correspondence counters have been cleared after its counter scan. The clear takes 512 cycles
from the end of the scan, so it can outlast the result when the fit ends early. Otherwise the
frame is skipped: it produces no status snapshot and no own packet. A registration measures
the rotation from the last registered frame when that frame's number is one less than its
own. Otherwise, and for the first registration after a core reset, there is no previous
frame and the result code is 3.

Status and results
------------------

At the end of every registration the core publishes a status snapshot: frame number, spot
count, match count, result code, quaternion, registration cycles and both drop counts. The
fabric copies it in one cycle, so each register read returns a value from a single snapshot.
Reading QUAT0 loads QUAT1 to QUAT3 and COUNTS from the same snapshot into a read shadow, so a
read of QUAT0 followed by QUAT1, QUAT2, QUAT3 and COUNTS returns one registration's result
even when a new snapshot arrives in between. STATUS, DROPS and CYCLES are not shadowed. To
read them consistently, software reads STATUS before and after and compares the frame number.

Registration cycles count from the front-end's last-pixel strobe, three cycles after the frame's
last pair is on the pins, to the fit's done strobe, as the difference of their cycle numbers,
and saturate at 65,535. The drop counts saturate at 65,535 and restart from 0 after a core
reset. Runs dropped counts the runs that the merge could not take, clusters dropped the clusters
that got no label or no place in the spot table. Both are sampled when the registration ends.

Spot-list reads
~~~~~~~~~~~~~~~

The spot list of the last registration is read in a window of 128 entries of 16 bytes. Entry i
returns the spot with number i: x at +0 (unsigned 11.9 in [19:0]), y at +4 (same format) and the
brightness at +8 (the cluster sum in [23:0]). Word +12 reads 0 with OKAY in every state and
makes no core access. A read of words +0 to +8 of an entry below the spot count is a request and
acknowledge pair to the core for the spot-table half of the last registration, and the slave
holds ``hreadyout`` low until the word is back.

Words +0 to +8 of an entry at or above the spot count read 0 with OKAY, and the read makes no
core access. The slave compares the entry number with the spot count of its status copy, the
count that COUNTS would give after a QUAT0 read, in the cycle in which it issues the read. This
is the last wait state of such a read. The half that a read below the count asks the core for
comes from the same status copy.

The centroid unit writes the spots of the frames that follow a registration into the other
half, and swaps halves when the next registration starts. Spots outside the registered stars
can get their centroids after the registration has ended. The list is therefore valid from
the status snapshot, once every spot of the half has its centroid, until the next
registration starts or the core is reset, and STATUS bit 17 shows it. A spot read is answered
with ERROR when the core is in reset, when no status snapshot has arrived since
``fabric_rst_n``, when the core has been reset since the fabric's last status snapshot, when
the list is not valid in the cycle in which the core takes the word, or when the fabric's
status snapshot still names the previous half because the new one is on its way. The first
two are decided by the slave for words +0 to +8 of every entry. The last three apply only to
entries below the spot count, the third decided by the slave and the last two by the core, so
an entry at or above the count reads 0 with OKAY in these three cases.

Concurrent requests
-------------------

The table below gives the outcome wherever two requests meet on one register, memory or
record slot.

===================================================  ==================================================================
Requests                                             Outcome
===================================================  ==================================================================
COMMIT during a configuration fetch                  the fetch gets the complete old set, COMMIT waits and copies after
Register write during a fetch                        no effect on the fetch, which reads only the snapshot
Two COMMITs within one frame                         the snapshot of the last COMMIT before the fetch is used
New snapshot and ``pix_frame_start``                 a snapshot staged before the frame start's cycle is activated
Status snapshot and a register read                  the read returns the old or the new value of that register
Status snapshot and a QUAT0 read                     QUAT0 and the shadow both come from the old or both from the new
Spot read and registration start                     ERROR if the start precedes the core's taking of the word
Spot read and status snapshot                        OKAY with the old list, or ERROR while the fabric's copy is old
Spot read open at a core reset                       the core's answer if the fabric sees its acknowledge before the
                                                     reset, otherwise ERROR
Spot read after a core reset                         ERROR below the count until the next registration's status
                                                     snapshot, 0 with OKAY at or above it
Spot read at or above the count and status snapshot  compared with the count of the status copy in the last wait
                                                     state; a snapshot copied at the end of that cycle or later applies
                                                     from the next read
Spot read at or above the count, core in reset       ERROR, as below the count
Spot read at or above the count, no snapshot yet     ERROR, as below the count
Spot read at or above the count, list not valid      0 with OKAY, since the core is not asked
Spot read at or above the count, old half            0 with OKAY, compared with the count of the fabric's copy
Spot read and the centroid unit's own access         the centroid unit orders them, the read waits
Own packet and upstream records                      the own packet starts only at a boundary, upstream waits in FIFO
Own packet and ``chain_in_sync``                     sync keeps its three-cycle latency
Result and an unfinished previous result             the frame is skipped (see Configuration)
===================================================  ==================================================================

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, records and sync strobes that reach the chain input are lost, as
are those held in the three stages and the bypass FIFO when the reset is asserted. The chain
output is idle, pixels are ignored, and no status snapshot is published. The core's
configuration returns to the reset values of the register map and a result waiting for the
chain is lost. The fabric side keeps its registers, snapshot and last status, and every
register stays accessible, but words +0 to +8 of the spot window get ERROR. A core reset ends
the spot list: STATUS bit 17 reads 0, and spot reads below the count get ERROR until the
status snapshot of the next registration has arrived. A status snapshot whose handshake began
before the reset may still arrive, and it is then complete.

When ``core_rst_n`` is high at the edge that closes cycle c, the core leaves reset at the
edge that closes cycle c + 2, and the west stage first takes the chain input of cycle c + 3.
From there, upstream records are dropped up to and including the first record
with last, or until the first cycle without valid. A packet that the reset cut short on
``chain_out`` is followed by at least one idle cycle, so downstream instances see it end.
Pixels are ignored until the next ``pix_frame_start`` in cycle c + 3 or later. The
configuration is fetched once, and a valid snapshot becomes active at the first frame start
after the fetch has ended (see Configuration). The frame number restarts at 0.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While ``fabric_rst_n`` is low the slave accepts nothing and holds ``hreadyout`` at 1. The
configuration registers return to their reset values and the snapshot is marked not valid,
so the core keeps its active and staged configuration until the next COMMIT. A fetch that
meets the reset returns no valid snapshot. Status registers read 0 until the next status
snapshot, STATUS bit 17 included, and reads of words +0 to +8 in the spot window are answered
with ERROR until then.
The core holds a status snapshot until it has seen the acknowledge, so a snapshot whose
acknowledge the reset cleared first is copied again after the reset. An address phase in
the first cycle after ``fabric_rst_n`` rises is served normally.
