=================================
ARU macro, integration notes
=================================

.. sectnum::

Placement on the chip
=====================

The star-tracker chip places three ARU instances side by side, one for each optical head.
The instances abut west to east, so that the chain outputs of one instance meet the chain
inputs of the next one straight across. The macro is an L with a notch in its south-west
corner, which holds the head's sensor receiver. The receiver drives the pixel pins on the
notch's inner east-facing edge.

The pins are grouped by interface as listed below. The chain pins of the west and east
edges sit at identical heights on Metal3, in the same order, starting 5.04 um above the
notch and spaced 1.44 um apart: ``valid``, ``record[0]`` to ``record[39]``, ``sync``, then
``time[0]`` to ``time[31]``.

===================================  =============================  ========
Pins                                 Edge                           Layer
===================================  =============================  ========
``pix_*``, ``core_clk``              notch, inner east-facing edge  Metal3
``chain_in_*``                       west, above the notch          Metal3
``chain_out_*``                      east, at the same heights      Metal3
AHB-Lite (``h*``)                    north, west part               Metal4
``fabric_clk``, resets, scan         north                          Metal4
===================================  =============================  ========

Clocks and the chain hop
========================

Every instance receives the same ``core_clk``. The chain is registered right behind the
west pins and right before the east pins, and every port budget counts from the mean clock
arrival at the macro's registers. The minimum input and output delays of the chain are
0 ns, so the hold checks of each instance cover the hop to an identical neighbour. The
clock tree of the macro is held to an insertion delay under 2.7 ns and a skew under 0.6 ns,
so the hop times as it is when the chip delivers ``core_clk`` to the instances with equal
delay. The chip's own tree skew between instances adds to the hop and must be included in
the chip's timing.

``fabric_clk`` is asynchronous to ``core_clk``. The chip must release ``fabric_rst_n``
synchronously to ``fabric_clk``, because the AHB slave uses it directly. ``core_rst_n`` can
be released at any time, and the first frame must start at least 32 ``core_clk`` cycles
after the core leaves reset (interface description, configuration snapshot).

Power
=====

The supply pins are the vertical TopMetal1 stripes. The chip's TopMetal2 straps cross them
and feed them. The macro's own static drop is held under 2% of the supply on each rail,
taken with feed points where the TopMetal2 straps cross the stripes. The chip's drop adds
to the macro's, so the chip's budget must leave the macro its 2%. TopMetal2 is free over the
whole macro.

Hand-off views
==============

The hand-off consists of the GDS, the LEF abstract with the notch, Liberty views at the
slow, typical and fast corners, the netlist, SPEF, the SDC of both modes and the pin order.
``make views`` writes them from the routed database after the repair ECO into
``build/views/``, and the section below describes each file, the check of the models
against the routed macro and the check of two abutted instances.

The hold slack of the west-east hop at the fast corner, timed from the models alone, is
the whole allowance for clock skew that the chip may add between neighbouring instances.

.. include:: views.rst
