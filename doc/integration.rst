=================================
ARU macro, integration notes
=================================

.. sectnum::

Design
======

The ARU is a hard macro of the star-tracker chip, one instance for each of the three
optical heads. Each instance takes the pixel stream of its head's sensor receiver, which
sits in a notch cut from the macro's south-west corner, and passes its results on a record
chain that enters at the west edge and leaves at the east edge. The chip places the three
instances side by side, so that the chain runs from instance to instance by abutment, and
configures each one over its own AHB-Lite slave. The macro is supplied through vertical
TopMetal1 stripes that the chip's TopMetal2 straps feed.

Figures in these notes come from run 15 (the full pass of the frozen RTL, its repair ECO and
its sign-off run) unless they name another run. Run 20 (the pass with the reset release
stages, the fourth clock tree, ``core_clk`` and the pixel pins at the notch's inner corner,
and a port buffer on every scan port) replaces run 15 where a figure names it, and its
views were written by ``make views`` from its database and sign-off parasitics. Run 32,
the signed-off build of release 1.1, replaces them where a figure names it. Run 37, the
sign-off of release 1.3 on run 36's layout, replaces them in turn where a figure names it,
and its views are the ones handed over. Run 24 was the release run of version 1.0. A figure that rests on the Liberty models or
the LEF abstract instead of the routed layout, or on power drawn at the typical corner
only, is marked as an estimate.

The main figures of the macro are given below.

=================================  ==============================================================
Figure                             Value
=================================  ==============================================================
Outline                            L, bounding box 2558.40 x 1598.94 um, die area 3.598 mm2
Notch, south-west corner           767.52 x 642.60 um, inner corner at (767.52, 642.60) um
Clocks, functional mode            ``core_clk`` 120 MHz (8.333 ns), ``fabric_clk`` 50 MHz (20 ns)
Clocks, scan shift mode            both 25 MHz (40 ns)
Supply                             one domain, ``VDD`` and ``VSS`` on TopMetal1
Signal pins                        283, on Metal3 (west, east, notch) and Metal4 (north)
Power, workload                    48.51 mW (run 37, sign-off's power check)
=================================  ==============================================================

Placement on the chip
=====================

Three instances in a row
------------------------

The three instances are placed in one row in the orientation of the abstract (R0), with no
gap between them, so that the east edge of one instance is the west edge of the next. With
the bounding box of run 15 the row is 7675.20 um wide and 1598.94 um high, and the instances
start at x = 0, 2558.40 and 5116.80 um from the row's west end. A flipped or rotated
instance would put its chain pins on the wrong edge and its notch in the wrong corner, so
every instance keeps R0.

The chain pins of the west and east edges sit at identical heights on Metal3, and each pin
shape reaches 1.0 um into the macro from its edge. Abutted, the output pin of one instance
and the input pin of the next form one continuous Metal3 shape across the common edge, so
the hop needs no wire. The chip drives the chain inputs of the westmost instance, including
the time code, and reads the chain outputs of the eastmost instance.

Notch and sensor receiver
-------------------------

The notch holds the head's sensor receiver. The abstract leaves the notch free on every
layer and TopMetal2 free over the whole macro, so the receiver and its routes can use the
notch without a keep-out. The notch is open to the south. For the middle and east instances
its west side is the east edge of the neighbouring instance, so their receivers are reached
from the south only. The westmost notch is open to the west as well.

The receiver drives the pixel pins on the notch's inner east-facing edge (x = 767.52 um), on
Metal3 at a pitch of 2.88 um, and ``core_clk`` arrives on the same edge. Since run 20
``core_clk`` sits at the north end of that edge, at y = 632.60 um, 10 um below the inner
corner, where the macro's clock trunk starts, and the pixel pins follow it southward from
``pix_valid`` at 629.72 um to ``pix_data[23]`` at 554.84 um. The receiver's clock and pixel
outputs should therefore face the notch's north-east corner. In run 15 the same pins lay
near the middle of the edge, with ``core_clk`` at 321.30 um.

Pins
====

Pin order and layers
--------------------

Every signal pin lies on one edge of the outline, as listed below from run 15's pin order
(``aru_pins.csv``). North pins are Metal4 shapes of 0.3 x 1.0 um, and all others Metal3
shapes of 1.0 x 0.3 um.

===============  =====  ========  =========  =================================================
Edge             Pins   Layer     Pitch      Contents, in order
===============  =====  ========  =========  =================================================
West             74     Metal3    1.44 um    ``chain_in_valid``, ``chain_in_record[0:39]``,
                                             ``chain_in_sync``, ``chain_in_time[0:31]``, from
                                             y = 647.64 to 752.76 um
East             74     Metal3    1.44 um    ``chain_out_*`` in the same order and at the
                                             same heights
North            107    Metal4    1.68 um    86 AHB pins from x = 30.00 to 172.80 um, then
                                             ``fabric_clk``, ``fabric_rst_n``,
                                             ``core_rst_n``, ``scan_en``, ``test_mode``,
                                             ``scan_in[0:7]``, ``scan_out[0:7]`` from
                                             x = 181.20 to 214.80 um
Notch, east      28     Metal3    2.88 um    ``core_clk`` and the 27 pixel pins (section 2.2)
===============  =====  ========  =========  =================================================

Port budgets
------------

The macro is closed against the port budgets below in the functional mode, each counted
from the mean clock arrival at the macro's registers. The chip must deliver inputs and take
outputs within them, or time the instances from their models (section 8), which hold the
same arcs. ``core_rst_n`` has no budget and is bounded inside the macro to one core period
from the pin to every reset pin.

========================================  ===========  ==============  ==============
Ports                                     Clock        Input (ns)      Output (ns)
========================================  ===========  ==============  ==============
``pix_*``                                 core_clk     0 to 2.9
``chain_in_*``, ``chain_out_*``           core_clk     0 to 3.3        0 to 3.3
AHB inputs and outputs                    fabric_clk   0 to 10.0       0 to 10.0
``fabric_rst_n``                          fabric_clk   0 to 10.0
``scan_en``, ``test_mode``                core_clk     0 to 2.083
``scan_in[0:6]``, ``scan_out[0:6]``       core_clk     0 to 2.083      0 to 2.083
``scan_in[7]``, ``scan_out[7]``           fabric_clk   0 to 5.0        0 to 5.0
Scan ports in shift mode                  own clock    0 to 10.0       0 to 10.0
========================================  ===========  ==============  ==============

The environment of these budgets is a buf_4 driving the pixel, chain and scan inputs, a buf_8
driving the AHB inputs, resets and clocks, and loads of 10 fF on the chain and scan outputs
and 50 fF on the AHB outputs.

Chain hop
---------

The chain is registered right behind the west pins and right before the east pins, and all
instances share ``core_clk``. The hop between two abutted instances is timed from the
functional models alone in ``make check-pair`` (section 8.6), with the specification's
uncertainties and 5% OCV between the two instances' trees. The worst slacks over the 74 hop
pins are given below (estimate from the models), for run 37 and run 32.

=======  ===================  ===================  ===================  ===================
Corner   Setup, run 37 (ns)   Hold, run 37 (ns)    Setup, run 32 (ns)   Hold, run 32 (ns)
=======  ===================  ===================  ===================  ===================
slow     4.789                0.784                4.692                0.987
typ      6.049                0.465                6.032                0.534
fast     6.750                0.278                6.774                0.293
=======  ===================  ===================  ===================  ===================

Clocks and resets
=================

Clocks
------

``core_clk`` clocks the pixel input, the core and the chain, and ``fabric_clk`` clocks the
AHB slave and the register file. The two are asynchronous, and every crossing between them
is inside the macro. In scan shift mode both run at 25 MHz. The clocks of each mode are
listed below with the uncertainties that the macro was closed with.

============  ============  ==========  ===================  ==================
Clock         Functional    Shift       Setup uncertainty    Hold uncertainty
============  ============  ==========  ===================  ==================
core_clk      8.333 ns      40 ns       0.25 ns              0.05 ns
fabric_clk    20 ns         40 ns       0.60 ns              0.05 ns
============  ============  ==========  ===================  ==================

``fabric_clk`` may stop while no AHB transfer is open. A result then waits until the fabric
has copied it, configuration fetches wait, and frames that end meanwhile are skipped.

Insertion delay and skew
------------------------

The chain hop times as in section 3.3 only while each instance's own tree stays inside its
model and the chip brings ``core_clk`` to neighbouring instances with little skew. The
specification limits the macro's insertion delay to 2.7 ns and its skew to 0.6 ns over all
``core_clk`` sinks at every corner. The measured trees of run 37 and run 32 (late arrivals
with the 5% derate, SRAM clock pins included, from ``check-clock``) are given below, in ns.
Both meet the limits at every corner, and run 37 has 0.62 ns of insertion to spare at the
slow corner.

=======  =====================  =================  =====================  =================
Corner   Insertion, run 37      Skew, run 37       Insertion, run 32      Skew, run 32
=======  =====================  =================  =====================  =================
slow     2.083                  0.312              2.228                  0.311
typ      1.391                  0.272              1.490                  0.222
fast     0.984                  0.231              1.069                  0.177
=======  =====================  =================  =====================  =================

A skew between the clock pins of two neighbouring instances adds to the hop one for one.
It must stay under the fast corner's hold slack of the hop, 0.278 ns in run 37 (estimate),
with the clock of the east instance late. The chip's clock tree should take each
instance's clock pin as a sink with the insertion of the models.

Resets
------

``core_rst_n`` is asserted asynchronously and can be released at any time, because the
macro synchronizes the release. The core leaves reset at the third rising ``core_clk`` edge
after ``core_rst_n`` rises (specification, section Clocks and resets). The first frame must
start at least 32 ``core_clk`` cycles later to use the committed configuration (interface
description, section Configuration).

``fabric_rst_n`` is used directly by the AHB slave, so the chip must assert it
asynchronously and release it synchronously to ``fabric_clk``. Its release is timed by
recovery and removal checks, which the models carry as setup and hold arcs against
``fabric_clk``. The pin also reaches the enable of a register clock gate as data, and its
arcs hold the larger of the two kinds of check. The arcs for a rising ``fabric_rst_n`` in
the functional models of run 37 are given below at ideal input and clock edges, the first
point of each table (estimate from the models). A slower edge on ``fabric_clk`` raises the hold
requirement, by 0.16 ns at 0.33 ns of slew at the slow corner.

=======  ==============  ==============
Corner   Setup (ns)      Hold (ns)
=======  ==============  ==============
slow     2.053           -0.042
typ      1.178           -0.021
fast     0.727           -0.008
=======  ==============  ==============

With ``test_mode`` high, ``core_rst_n`` bypasses the synchronizer and reaches every flop's
reset pin directly, and the shift models carry that recovery arc instead (section 8.3).

Power
=====

Supply hookup
-------------

The macro has one supply domain. Its pins are the vertical TopMetal1 stripes ``VDD`` and
``VSS``, 6.0 um wide, set in pairs 4.0 um apart at a pitch of 75.6 um over the full height
of the L, with shorter pieces over the SRAM grids. The LEF of run 15 has 38 pin shapes on
each net. The chip's horizontal TopMetal2 straps cross the stripes and feed them through
TopVia2 at each crossing. TopMetal2 is free over the whole macro.

Static IR-drop budget
---------------------

In a hierarchy the IR-drop limit is shared out between the levels, since their drops add.
The macro's share is 2% of the supply on each rail (21.6 mV at 1.08 V), taken from the
TopMetal1 pins to the cells. The chip's grid, from its pads to the TopMetal1 pins, must
stay within the chip's own limit less this share. The macro's static drop in run 37 is
given below, from sign-off's ``ir`` check with the workload's power (48.51 mW) and with
ideal supplies on every TopMetal1 pin shape in place of the chip's straps, so it is an
estimate.

======  ==============  ======================  ======================  =========================
Rail    Share (mV)      Drop of run 37 (mV)     Used of the share       Left of the share
======  ==============  ======================  ======================  =========================
VDD     21.6            0.70                    3.2%                    20.9 mV
VSS     21.6            0.52                    2.4%                    21.1 mV
======  ==============  ======================  ======================  =========================

The macro keeps its full share, so the chip must not count the unused part for its own
grid unless its sign-off takes the macro's drop with feed points at the real TopMetal2
crossings.

Scan
====

Chains
------

Every flop is scanned. Eight chains are stitched by location after global placement, each
inside one clock domain, and none ends on the first stage of a synchronizer. Each of the
16 scan ports has its own port buffer at the pin. The chains of run 37 are listed below.
Run 32 (release 1.1) had 1,406 flops on each of chains 0 to 5, 1,401 on chain 6 and 667 on
chain 7.

========  ===================================  ============  ============
Chain     Ports                                Clock         Length
========  ===================================  ============  ============
0 to 5    ``scan_in[k]``, ``scan_out[k]``      core_clk      2,074 each
6         ``scan_in[6]``, ``scan_out[6]``      core_clk      2,070
7         ``scan_in[7]``, ``scan_out[7]``      fabric_clk    668
========  ===================================  ============  ============

The 15,182 flops of run 37 shifted through all eight chains in the project's flush test.

Modes and constraints
---------------------

``scan_en`` selects the scan path of every flop and is also the test enable of every clock
gate, so shifting needs no functional enable. ``test_mode`` bypasses the core reset
synchronizer and its release stages, so that the tester controls the core reset from the
pin. The macro is signed off in the two modes below, each with its own constraints and
models.

=========  ========  ==========  ====================  =====================  ==========================
Mode       scan_en   test_mode   Clocks                Constraints            Models
=========  ========  ==========  ====================  =====================  ==========================
func       0         0           8.333 ns and 20 ns    ``aru_func.sdc``       ``aru_func_{corner}.lib``
shift      1         1           40 ns each            ``aru_shift.sdc``      ``aru_shift_{corner}.lib``
=========  ========  ==========  ====================  =====================  ==========================

Both modes hold ``scan_en`` and ``test_mode`` by case analysis, so neither pin has an arc in
the models, and the switch between shift and capture is not timed. In functional operation
the chip must hold both at 0.

What the chip must do
=====================

The macro leaves the following to the chip.

=================================  =============================================================
Item                               Chip's task
=================================  =============================================================
Density fill                       The macro is delivered without metal or active fill. The
                                   chip's fill covers the macro, and the kit's density rules
                                   are checked on the chip after that fill (specification,
                                   section Density).
Fabric reset release               Assert ``fabric_rst_n`` asynchronously and release it
                                   synchronously to ``fabric_clk``, meeting the recovery and
                                   removal arcs of section 4.3.
Supply                             TopMetal2 straps across the TopMetal1 stripes, with the
                                   chip's drop within its limit less the macro's 2%.
Clock                              ``core_clk`` to all instances with a skew between neighbours
                                   under the hop's hold slack (section 4.2).
Scan control                       ``scan_en`` and ``test_mode`` at 0 in functional operation.
Timing of the instances            Propagated clocks, and derates of 0.95 early and 1.05 late
                                   on the instances as on the macro's own constraints.
Chain ends                         Drive the west instance's chain inputs and read the east
                                   instance's chain outputs.
=================================  =============================================================

.. include:: views.rst
