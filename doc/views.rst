Views and their checks
======================

The macro is handed to chip integration as its GDS together with a LEF abstract, Liberty
models at three corners, the routed netlist, the extracted parasitics, the constraints of
both modes and the pin order. ``make views`` writes all of them from the routed database
``6_final.odb`` and the parasitics of the sign-off run into ``build/views/``. Every
figure below comes from run 15's database (after the repair ECO) and the parasitics that
its sign-off run extracted, unless it names run 12, the first pass to GDS, where the
scripts were first tried.

Files
-----

The views and the scripts that write them are listed below. The scripts are in
``scripts/views/`` and the targets in ``scripts/views.mk``.

======================  ==========================================  ============================
File                    Contents                                    Written by
======================  ==========================================  ============================
``aru.lef``             abstract with pins, supply stripes, the L   ``abstract.py``
``aru_slow.lib``        model at 1.08 V, 125 C                      ``liberty.tcl``, ``liberty.py``
``aru_typ.lib``         model at 1.20 V, 25 C                       ``liberty.tcl``, ``liberty.py``
``aru_fast.lib``        model at 1.32 V, -40 C                      ``liberty.tcl``, ``liberty.py``
``aru.v``               routed netlist without fill and tap cells   ``abstract.py``
``aru_{corner}.spef``   the sign-off run's parasitics, copied       ``views.mk``
``aru_func.sdc``        functional constraints as the timer reads   ``sdc.tcl``
``aru_shift.sdc``       scan shift constraints as the timer reads   ``sdc.tcl``
``aru_pins.csv``        pin order: name, direction, edge, layer,    ``abstract.py``
                        x and y of the pin centre in um
======================  ==========================================  ============================

The database and the folder of parasitics can be given as ``VIEWS_DB`` and
``VIEWS_SPEF_DIR``, and the corners as ``VIEWS_CORNERS``. The target also reads the RTL
top's ports (yosys with ``read_slang``) and fails unless the models, the abstract, the
netlist and the pin order hold exactly those 283 port bits with the same directions. The
supply pins are ``pg_pin`` groups in the models, so that the cell's signal pins are the
RTL's ports.

Abstract and notch
------------------

LEF gives a macro a rectangular size, so ``SIZE`` is the bounding box (2558.4 um by
1598.94 um) and the L is drawn in the obstructions. On Metal1 to Metal5 and TopMetal1 the
abstract covers two rectangles: the full width above the notch, and the part east of the
notch below it. The outline itself is the polygon on the ``OVERLAP`` layer. The notch
(767.52 um by 642.60 um at the south-west corner) is free on every layer, so the chip can
place the sensor receiver there and route to the pixel pins. TopMetal2 is free over the
whole macro for the chip's straps, which feed the TopMetal1 supply stripes ``VDD`` and
``VSS``.

OpenROAD's own abstract covers the bounding box on every layer that holds a shape, which
would close the notch and TopMetal2 because the layout keeps obstructions over the notch.
``abstract.py`` therefore takes the pins from the tool's abstract and writes the
obstructions from the die polygon of the database.

The pin order names each pin's edge from the side of the outline that its shape touches:
``west`` (74 chain and time code inputs), ``east`` (74 outputs at the same heights),
``north`` (107 AHB, fabric, reset and scan pins) and ``notch_east``, the notch's
east-facing inner edge (27 pixel pins and ``core_clk``).

Liberty models
--------------

Each model is written in an openroad session of its own, with only that corner's cells,
SRAM views and parasitics loaded. With several corners in one session, the fast model
would take the slow corner's clock latency. The SRAMs are characterized by the kit at
-55 C for the fast corner. The session reads the routed database and
``constraints/aru_func.sdc`` with ``clock_tree_built`` set, so that the clocks are
propagated through the built tree. Two changes are made to the constraints as they are
read: the driving cells are left out, because the chip's own cell drives the pin, and every
port delay is replaced by 0 ns against its own clock, so that a figure is the arc itself.
The parasitics are read after the constraints, because the timer reduces each net with the
port loads that are set when it first times it.

The model holds the following arcs. An input's figures are taken over every register that
the input reaches, the worst one for each data edge and clock.

=====================  ====================================================================
Arc                    Value
=====================  ====================================================================
Setup (input)          d - L + s: latest arrival d at the register, earliest clock
                       latency L of that register, setup time s, with the 5% derates
Hold (input)           L - d + h: latest latency, earliest arrival, hold time h, with the
                       5% derates
Clock-to-output        latest arrival at the port after the clock pin's edge, as a table
                       over the external load (0.001 to 0.2 pF), without derates
Clock insertion        earliest and latest clock-tree path of each clock, from
                       ``write_timing_model``
=====================  ====================================================================

The check arcs carry the macro's derates because a derate set at the chip does not reach
a check arc. The clock-to-output tables carry none because the chip's derates act on them
as on any cell arc, so the chip must derate the instances as the macro's constraints do
(0.95 early and 1.05 late). The tables are the routed macro's own arrivals, timed again
at each load of the axis. Their output pins therefore have no capacitance, which would
otherwise add the port's own net a second time. An input pin's capacitance is that of its
net in the layout. The models hold the functional mode only (``scan_en`` and
``test_mode`` at 0), and the chip must time them with propagated clocks. With ideal clocks
the timer subtracts the insertion arcs from the clock-to-output arcs but not from the
checks.

One path has no arc: ``core_rst_n`` reaches an input of a gate (``_157955_/A_N`` in run
15's netlist) that ends no clocked check. It stays bounded by the macro's own
``set_max_delay`` on ``core_rst_n``.

The clock insertion arcs of run 15's database are given below, in ns, without derates.

==============  ==============  ==============  ==============  ==============
Corner          core_clk min    core_clk max    fabric_clk min  fabric_clk max
==============  ==============  ==============  ==============  ==============
slow            2.290           3.004           0.914           1.138
typ             1.433           1.928           0.595           0.740
fast            0.975           1.361           0.409           0.506
==============  ==============  ==============  ==============  ==============

Constraints as handed over
--------------------------

``aru_func.sdc`` and ``aru_shift.sdc`` are the timer's own reading of the project's
constraints (``write_sdc``) on the routed database at the slow corner. Each port delay
then names the register that the project's SDC picked near the mean clock arrival, and no
helper script is needed to read the file. On run 12's database it was read back once by hand
in ``sta`` with ``aru.v`` and ``aru_slow.spef``, and gave a setup WNS of -16.70 ns and a
hold WNS of -0.44 ns, the sign-off figures of that run. This was not repeated on run 15.

Model check
-----------

``make check-views`` compares, at each corner, the arcs of the model with the same arcs of
the routed netlist and that corner's SPEF. Both sides are timed by one procedure
(``scripts/views/boundary.tcl``) with the same constraints: the routed side in openroad,
the model in ``sta`` as the only instance of a wrapper netlist, with the SDC's own output
loads. An arc passes when

::

    |m - r| <= 0.03 * max(|r|, 0.1 ns)

where m is the model's figure and r the routed macro's. An arc under 0.1 ns is thereby
held to 3 ps. Every arc of one side must exist on the other, clock-to-output is compared
both late and early, and the eight worst arcs of each corner are printed. The results on
run 15's database are given below.

=======  ===============  ===========  =====================================================
Corner   Arcs compared    Worst error  Worst arc
=======  ===============  ===========  =====================================================
slow     1,093            10.65%       ``hrdata[6]`` clock-to-output, rise
typ      1,093            10.62%       ``hrdata[6]`` clock-to-output, rise
fast     1,093            9.93%        ``hrdata[6]`` clock-to-output, rise
=======  ===============  ===========  =====================================================

Only the four arcs of ``hrdata[6]`` fail, at every corner. The model is slower than the
routed macro (2.406 ns against 2.175 ns at the slow corner), and every other arc agrees
within 0.01%. The register ``u_ahb.hrdata[6]`` ends scan chain 7 and also drives
``scan_out[7]`` with no port buffer between, which is the likely cause and was not
examined further. On run 12's database every arc agreed within 0.01%.

The loads of the SDC (10 fF on the chain, 50 fF on the AHB outputs) are points of the
table axis. On run 12's database a load of 6.5 fF on every output, between two points, was
compared once by hand at the fast corner, with a worst error of 0.07% (``scan_out[7]``).

Abutted pair
------------

``make check-pair`` times two instances from the models alone. ``tests/cases/aru_pair.v``
places ``u_west`` and ``u_east`` with the chain and time code outputs of the west instance
on the inputs of the east one, which matches abutment, since the pins sit at the same
offsets on Metal3 and need no wire. ``tests/cases/aru_pair.sdc`` puts ``core_clk`` at
8.333 ns on the pair's clock port, common to both instances, with the specification's
uncertainties (0.25 ns setup, 0.05 ns hold) and a source latency of 2.1 ns early and 2.7 ns
late, the window of the specification's insertion delay and skew. Path pessimism removal
takes the common window back out of the hop. The derates of 0.95 and 1.05 act on each
model's clock-to-output, and the check arcs hold the macro's own, so the two instances'
trees are timed with OCV between them. The target fails on a negative slack or on a hop
pin that is not timed both ways.

The worst hop slacks of run 15's database over all 74 hop pins are given below.

=======  ==========  ========================  ==========  ========================
Corner   Setup (ns)  Worst bit                 Hold (ns)   Worst bit
=======  ==========  ========================  ==========  ========================
slow     4.461       ``chain_out_valid``       0.934       ``chain_out_time[16]``
typ      5.894       ``chain_out_valid``       0.541       ``chain_out_time[16]``
fast     6.694       ``chain_out_valid``       0.299       ``chain_out_time[26]``
=======  ==========  ========================  ==========  ========================

On run 12's database the pair was also timed once by hand in ``sta`` from two copies of
the routed netlist, each with its own SPEF, under the same constraints with the net
derates and case analysis of the macro added, and the models came out between 1 and 119 ps
more pessimistic than that flat timing. This was not repeated on run 15.

A skew between the two instances' clock pins at the chip is not in these figures and
reduces both slacks one for one, so the chip's skew between neighbours must stay under the
fast corner's hold slack.

Checks of the checks
--------------------

``make check-views-bad`` runs each check once on a bad input. A copy of the slow model
with the setup arc of ``chain_in_valid`` (rising data) scaled by 1.1 fails the model check
with an error of 10.00%, and the pair constraints with a period of 1 ns fail the pair check
with a setup slack of -2.872 ns (run 15).

Not covered
-----------

The flat timing of the pair is a single run by hand on run 12's database and not a target.
No views of the scan shift mode were written. The model check fails on ``hrdata[6]`` as
described above, and the macro's own clock tree misses the specification's insertion and
skew limits at the slow corner (3.209 ns and 0.758 ns in run 15).
