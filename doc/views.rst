Views and their checks
======================

The macro is handed to chip integration as its GDS together with a LEF abstract, Liberty
models of the functional and the scan shift mode at three corners, the routed netlist, the
extracted parasitics, the constraints of both modes and the pin order. ``make views``
writes all of them from the routed database ``6_final.odb`` and the parasitics of the
sign-off run into ``build/views/``. The views of release 1.3 are those of run 37, those
of release 1.1 are run 32's, and those of release 1.0 were run 24's. Every figure below comes from run 15's database (after
the repair ECO) and the parasitics that its sign-off run extracted, written and checked
with the models by mode, unless it names run 12, the first pass to GDS, where the scripts
were first tried.

Files
-----

The views and the scripts that write them are listed below. The scripts are in
``scripts/views/`` and the targets in ``scripts/views.mk``.

=========================  ==========================================  ============================
File                       Contents                                    Written by
=========================  ==========================================  ============================
``aru.lef``                abstract with pins, supply stripes, the L   ``abstract.py``
``aru_func_slow.lib``      functional model at 1.08 V, 125 C           ``liberty.tcl``, ``liberty.py``
``aru_func_typ.lib``       functional model at 1.20 V, 25 C            ``liberty.tcl``, ``liberty.py``
``aru_func_fast.lib``      functional model at 1.32 V, -40 C           ``liberty.tcl``, ``liberty.py``
``aru_shift_slow.lib``     shift model at 1.08 V, 125 C                ``liberty.tcl``, ``liberty.py``
``aru_shift_typ.lib``      shift model at 1.20 V, 25 C                 ``liberty.tcl``, ``liberty.py``
``aru_shift_fast.lib``     shift model at 1.32 V, -40 C                ``liberty.tcl``, ``liberty.py``
``aru.v``                  routed netlist without fill and tap cells   ``abstract.py``
``aru_{corner}.spef``      the sign-off run's parasitics, copied       ``views.mk``
``aru_func.sdc``           functional constraints as the timer reads   ``sdc.tcl``
``aru_shift.sdc``          scan shift constraints as the timer reads   ``sdc.tcl``
``aru_pins.csv``           pin order: name, direction, edge, layer,    ``abstract.py``
                           x and y of the pin centre in um
=========================  ==========================================  ============================

The database and the folder of parasitics can be given as ``VIEWS_DB`` and
``VIEWS_SPEF_DIR``, the modes as ``VIEWS_MODES`` and the corners as ``VIEWS_CORNERS``. The
target also reads the RTL top's ports (yosys with ``read_slang``) and fails unless the six
models, the abstract, the netlist and the pin order hold exactly those 283 port bits with
the same directions. The supply pins are ``pg_pin`` groups in the models, so that the
cell's signal pins are the RTL's ports.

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

Each model is written in an openroad session of its own, for one mode and one corner, with
only that corner's cells, SRAM views and parasitics loaded. With several corners in one
session, the fast model would take the slow corner's clock latency. The SRAMs are
characterized by the kit at -55 C for the fast corner. The session reads the routed
database and the mode's constraints with ``clock_tree_built`` set, so that the clocks are
propagated through the built tree. The functional models read ``constraints/aru_func.sdc``
(``scan_en`` and ``test_mode`` at 0, ``core_clk`` at 8.333 ns, ``fabric_clk`` at 20 ns), and
the shift models ``constraints/aru_shift.sdc`` (both at 1, both clocks at 40 ns). Two
changes are made to the constraints as they are read: the driving cells are left out,
because the chip's own cell drives the pin, and every port delay is replaced by 0 ns
against its own clock, so that a figure is the arc itself. The parasitics are read after
the constraints, because the timer reduces each net with the port loads that are set when
it first times it.

The model holds the arcs listed below. An input's check figures are taken over every check
that the input reaches, and the worst one is kept for each data edge, kind and clock. An
input can reach a recovery check at a register and a data check at a clock gate in
separate path groups, and both count.

=====================  ====================================================================
Arc                    Value
=====================  ====================================================================
Setup (input)          d - L + s: latest arrival d at the check, earliest clock latency L
                       of that register, setup or recovery time s, with the 5% derates,
                       as a table over the input's slew and the clock pin's slew
Hold (input)           L - d + h: latest latency, earliest arrival, hold or removal time h,
                       with the 5% derates, as a table over the same two slews
Clock-to-output        latest arrival at the port after the clock pin's edge, as a table
                       over the clock pin's slew and the external load, without derates
Combinational          delay from an input to an output, as a table over the input's slew
                       and the external load for each pair of input and output edges,
                       without derates, in a positive and a negative unate group
Clock insertion        earliest and latest clock-tree path of each clock, from
                       ``write_timing_model``, as scalars
=====================  ====================================================================

The axes of the tables are given below. Each delay table has an output transition table
of the same shape beside it.

=======================  ================================  ==================================
Table                    index_1                           index_2
=======================  ================================  ==================================
check (``views_check``)  slew at the data pin              slew at the clock pin
                         (``constrained_pin_transition``)  (``related_pin_transition``)
delay (``views_delay``)  slew at the input pin             external load
                         (``input_net_transition``)        (``total_output_net_capacitance``)
=======================  ================================  ==================================

The slew points are 0, 0.0966, 0.174 and 0.3294 ns, the ideal edge and the kit's own
cell-table points up to 0.33 ns, and the load points 0.001, 0.005, 0.010, 0.020, 0.050,
0.100 and 0.200 pF. The timer extends the kit's first segment (18.6 to 96.6 ps) linearly
down to 0, so the first cells behind an input are linear in the port's slew between the
points and the tables interpolate them closely. Beyond 0.33 ns the tables are
extrapolated.

A check table is written from two sweeps of the routed macro, one with the data inputs at
each slew and ideal clock edges, and one with the clocks at each slew and ideal data
edges. The data slew acts on the data path and the clock slew on the clock tree, so each
point of the table is the arc at ideal edges plus both shifts. The clock slew moves the
launch at a register and not its output stage, so its shift of a clock-to-output arc is
timed once at the SDC's loads and added at every load, and the output transitions are
the same at every clock slew. A combinational table is timed at every point of both axes,
because a short path through one cell shifts with both.

The check arcs carry the macro's derates because a derate set at the chip does not reach
a check arc. The delay tables carry none because the chip's derates act on them as on any
cell arc, so the chip must derate the instances as the macro's constraints do (0.95 early
and 1.05 late). The tables are the routed macro's own delays, timed again at each load of
the axis. Their output pins therefore have no capacitance, which would otherwise add the
port's own net a second time. An input pin's capacitance is that of its net in the layout.
The chip must time the models with propagated clocks. With ideal clocks the timer
subtracts the insertion arcs from the clock-to-output arcs but not from the checks.

The macro has no combinational arc, because every output comes from a register. A model
holds one delay table for each arc and edge, so the early delay of a path through a cell
that is not unate (an XOR) would not be held exactly, and the model check would show it.

The check arcs do not depend on the clock period, and the kit's scan flops carry setup and
hold checks on both data pins (``D`` and ``SCD``) without a condition on ``SCE``, so the
timer checks both in either mode. The shift models therefore equal the functional ones to
0.34 ps or better, except for the recovery of ``core_rst_n``. In the functional mode that
input reaches only the reset synchronizer, and with ``test_mode`` at 1 it reaches the reset
pin of every flop directly. Its setup arc at ideal edges is given below in both modes, in
ns.

=======  ==========  ==========
Corner   func        shift
=======  ==========  ==========
slow     -2.134      5.612
typ      -1.368      3.182
fast     -0.952      1.787
=======  ==========  ==========

``scan_en`` and ``test_mode`` are held by case analysis in both modes and have no arcs.

Two paths have no arc. In the functional mode a falling ``core_rst_n`` reaches an input of
a gate (``_157955_/A_N`` in run 15's netlist) that ends no clocked check. In the shift mode
it reaches the reset pins and the antenna diodes of the reset net, where the latest end is
``ANTENNA_275/A`` at 4.731 ns at the slow corner, and the assertion of a reset has no
check. Both stay bounded by the macro's own ``set_max_delay`` on ``core_rst_n``, and the
model check prints them.

The clock insertion arcs of the models are given below, in ns, without derates, as the
earliest and the latest over both clock edges. They are the same in both modes.

==============  ==============  ==============  ==============  ==============
Corner          core_clk min    core_clk max    fabric_clk min  fabric_clk max
==============  ==============  ==============  ==============  ==============
slow            2.290           3.004           0.886           1.138
typ             1.433           1.943           0.578           0.740
fast            0.975           1.369           0.398           0.506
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

``make check-views`` compares, in each mode and at each corner, the arcs of the model with
the same arcs of the routed netlist and that corner's SPEF from the sign-off run. Both
sides are timed by one procedure (``scripts/views/boundary.tcl``) with the mode's
constraints: the routed side in openroad, the model in ``sta`` as the only instance of a
wrapper netlist. Each mode and corner is compared at four sets of port loads and input
slews, described below. An arc passes when

::

    |m - r| <= 0.03 * max(|r|, 0.1 ns)

where m is the model's figure and r the routed macro's. An arc under 0.1 ns is thereby
held to 3 ps. Every arc of one side must exist on the other, and an arc that appears twice
on one side fails as well, because one figure would hide the other. Clock-to-output and
combinational arcs are compared both late and early, each failure names its arc, and the
eight worst arcs of each mode and corner are printed. The results on run 15's database are
given below.

=======  =======  =======  =====  ===============  ===========  ==========================================
Mode     Corner   Setup    Hold   Clock-to-output  Worst error  Worst arc
=======  =======  =======  =====  ===============  ===========  ==========================================
func     slow     315      314    464              10.65%       ``hrdata[6]`` clock-to-output, rise
func     typ      315      314    464              10.62%       ``hrdata[6]`` clock-to-output, rise
func     fast     315      314    464              9.93%        ``hrdata[6]`` clock-to-output, rise
shift    slow     315      314    464              10.65%       ``hrdata[6]`` clock-to-output, rise
shift    typ      315      314    464              10.62%       ``hrdata[6]`` clock-to-output, rise
shift    fast     315      314    464              9.93%        ``hrdata[6]`` clock-to-output, rise
=======  =======  =======  =====  ===============  ===========  ==========================================

Each mode and corner compares 1,093 arcs. Only the four arcs of ``hrdata[6]`` fail, in every mode and at
every corner, and every other arc agrees within 0.01%. The model is slower than the routed
macro (2.406 ns against 2.175 ns at the slow corner). In run 15's netlist the register
``u_ahb.hrdata[6]`` drives the port buffer of ``hrdata[6]`` and, with no buffer, the port
``scan_out[7]``, so the arc depends on another port's load, which a Liberty arc cannot
hold. Since run 20 every scan port has a buffer of its own. On run 24's database, whose
views are those of release 1.0, every arc of both modes at all three corners is within
3%, with a worst error of 0.01%. On run 32's database, whose views are those of release
1.1, the worst error is 0.00% at two decimals.

Until this revision each side kept the last of the ends that one input reached, so an
input with a recovery check and a gating check carried whichever came last. The removal arc
of ``fabric_rst_n`` (rising) was thereby 1.060 ns optimistic at the slow corner (-1.356 ns
for -0.296 ns), 0.652 ns at the typical and 0.422 ns at the fast corner, and the check did
not see it because both sides dropped the same end. No other arc changed.

Loads and slews of the comparisons
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loads of the SDC (10 fF on the chain and scan outputs, 50 fF on the AHB outputs) are
points of the table axis, and both sides leave out the driving cells, so that every input
has an ideal edge, as when the models were written. At those points the comparison mostly
shows that the Liberty writer and the timer agree. Three more comparisons therefore read
the models between their points. ``scripts/views/points.py`` writes the loads and slews of
each from the model of that mode and corner, and fails on a load or slew that lies on a
point of its axis or outside it. The routed session sets them on the ports before it reads
the parasitics, and the model session sets the same on the wrapper's ports. The four
comparisons are listed below.

==========  ==========================================  ==========================================
Comparison  Output loads                                Input slews
==========  ==========================================  ==========================================
``sdc``     the SDC's                                   ideal edges
``twin``    ``chain_out_*`` at the capacitance of the   ideal edges
            twin's ``chain_in_*`` pin, the SDC's on
            the other outputs
``load``    35 fF on every output, between the points   ideal edges
            20 and 50 fF
``slew``    the SDC's                                   50 ps on every input, clocks included,
                                                        between the points 0 and 96.6 ps
==========  ==========================================  ==========================================

An abutted instance's ``chain_out_*`` pins meet its twin's ``chain_in_*`` pins with no wire,
so the ``twin`` load of each output is the ``capacitance`` of the pin of the same name with
``chain_in_`` in the same model file. In run 32's models these are 2.9 to 12.7 fF at the
slow corner and 2.7 to 10.7 fF at the fast corner, mostly between the points 1 and 5 fF and
5 and 10 fF. One to three of them in each model are 5.0 fF and fall on a point.

The slew lies between the points 0 and 96.6 ps of the models' slew axes and between the
points 18.6 and 96.6 ps of the kit's cell tables, and is close to the 47 ps that the SDC's
``sg13g2_buf_4`` gives on ``chain_in_valid`` at the slow corner. ``points.py`` fails on a
slew that lies on a point of either. The load and the slew are ``VIEWS_MID_LOAD`` and
``VIEWS_MID_SLEW`` in ``scripts/views.mk``.

Each comparison writes its own files in ``VIEWS_CHECK`` (``func_slow_twin.points``,
``func_slow_twin_routed.tsv``, ``func_slow_twin.log`` and so on, without the suffix for
``sdc``), and ``check-views.log`` there holds the worst error of every mode, corner and
comparison. The database, views, parasitics and output folders are ``VIEWS_DB``,
``VIEWS_WORK``, ``VIEWS_SPEF_DIR``, ``VIEWS_CHECK`` and ``VIEWS_SCRATCH``, so the check can
be run on another release's views. The check reads the models as they are and fails on a
missing one. It does not depend on them, because make would otherwise write a released
model again whenever a script is newer than it, and ``make views`` must be run first.

Results on run 37
~~~~~~~~~~~~~~~~~

The worst errors of the check on run 37's database, parasitics and views (release 1.3) are
given below, from ``check-views.log`` of that run. Every comparison passed. ``make views``
took about 2 hours 10 minutes there for the six models, one session at a time with two
threads, and ``make check-views`` about 1 hour 30 minutes, beside another build on the
same machine.

=======  =======  =======  =======  =======  =======  ==========================================
Mode     Corner   sdc      twin     load     slew     Worst arc at the slew
=======  =======  =======  =======  =======  =======  ==========================================
func     slow     0.02%    0.03%    0.05%    0.92%    ``pix_frame_start`` setup, falling
func     typ      0.00%    0.01%    0.07%    0.60%    ``pix_frame_start`` setup, rising
func     fast     0.00%    0.00%    0.09%    0.36%    ``scan_in[2]`` setup, falling
shift    slow     0.02%    0.03%    0.05%    0.92%    ``pix_frame_start`` setup, falling
shift    typ      0.01%    0.01%    0.07%    0.60%    ``pix_frame_start`` setup, rising
shift    fast     0.00%    0.00%    0.09%    0.36%    ``scan_in[2]`` setup, falling
=======  =======  =======  =======  =======  =======  ==========================================

In run 37's models the pin capacitance of ``chain_in_valid`` is 8.2 fF at the slow corner,
below the SDC's 10 fF on the chain outputs, where run 32's lay above it.

Results on run 32
~~~~~~~~~~~~~~~~~

The worst errors of the check on run 32's database, parasitics and views (release 1.1)
are given below. The check was run on those files after run 32 and took 31 minutes. Run
32's own log holds only the ``sdc`` comparison.

=======  =======  =======  =======  =======  =======  ==========================================
Mode     Corner   sdc      twin     load     slew     Worst arc at the slew
=======  =======  =======  =======  =======  =======  ==========================================
func     slow     0.00%    0.00%    0.04%    6.30%    ``hready`` hold, falling
func     typ      0.00%    0.02%    0.05%    6.82%    ``hready`` hold, rising
func     fast     0.00%    0.01%    0.06%    6.58%    ``hwdata[10]`` setup, falling
shift    slow     0.00%    0.00%    0.04%    6.30%    ``hready`` hold, falling
shift    typ      0.00%    0.02%    0.05%    6.82%    ``hready`` hold, rising
shift    fast     0.00%    0.01%    0.07%    6.58%    ``hwdata[10]`` setup, falling
=======  =======  =======  =======  =======  =======  ==========================================

Between the points of the load axis the models hold the routed macro within 0.07%, so the
interpolation over the load is not a source of error. The worst ``load`` arc is
``scan_out[7]`` from ``fabric_clk`` in every mode and corner. The ``slew`` comparison fails
in every mode and corner, on 23 arcs at the slow, 29 at the typical and 63 at the fast
corner, all of them setup or hold arcs of 0.211 ns or less, whose limit is 3 to 6.3 ps.

The cause is that the models of release 1.1 have no slew axis. Their check arcs are
scalars and their delay tables are over the load alone, all taken with ideal input edges.
With 50 ps at the port, the first cells behind every input, the clock roots included,
switch 20 to 31 ps later than with an ideal edge, and the models keep the figures of the
ideal edge. With one slew on every port the later clock and the later data mostly cancel,
so the error at a chip whose clock and data edges differ is larger than the ``slew``
comparison shows.

The models that ``liberty.py`` now writes carry the slew axis described under Liberty
models. The check on run 32's database and parasitics with those models is given below.
``make views`` wrote the first model in 7 minutes with two threads and the other five in
17 minutes as three sessions of one thread each. ``make check-views check-pair
check-views-bad`` took 45 minutes.

=======  =======  =======  =======  =======  =======  ==========================================
Mode     Corner   sdc      twin     load     slew     Worst arc at the slew
=======  =======  =======  =======  =======  =======  ==========================================
func     slow     0.00%    0.00%    0.04%    0.35%    ``hwdata[12]`` setup, rising
func     typ      0.00%    0.02%    0.05%    0.40%    ``hwdata[12]`` setup, rising
func     fast     0.00%    0.01%    0.06%    0.38%    ``hwdata[13]`` setup, falling
shift    slow     0.00%    0.00%    0.04%    0.35%    ``hwdata[12]`` setup, rising
shift    typ      0.00%    0.02%    0.05%    0.40%    ``hwdata[12]`` setup, rising
shift    fast     0.00%    0.01%    0.07%    0.38%    ``hwdata[13]`` setup, falling
=======  =======  =======  =======  =======  =======  ==========================================

Every comparison passes in both modes at all three corners. The ``sdc``, ``twin`` and
``load`` figures are those of release 1.1, because the tables hold the same delays at the
ideal edge. The worst ``slew`` arc is 0.8 ps from the routed macro (-0.2208 ns against
-0.2200 ns for ``hwdata[12]`` at the slow corner).

The functional mode at the slow corner of run 32 was also compared by hand with the slew
on the two clock ports only, on the other 165 inputs only, and with 250 ps on every input
(between the points 174 and 329.4 ps). The shift of the routed arcs from the ``sdc``
comparison is given below in ps, with the worst error of the models of release 1.1 and of
the models with the slew axis.

================  ==============  ==============  ===============  =========  =========
Slew on           Setup           Hold            Clock-to-output  1.1        Slew axis
================  ==============  ==============  ===============  =========  =========
clocks, 50 ps     -27.8 to -27.4  30.3 to 30.8    27.4 to 30.4     30.75%     0.11%
data, 50 ps       26.7 to 30.9    -28.0 to -24.2  0                30.23%     0.44%
every input,      -1.1 to 3.5     2.3 to 6.6      27.4 to 30.4     6.30%      0.35%
50 ps
every input,      -10.9 to 31.9   -6.7 to 30.1    110.4 to 125.6   not run    0.22%
250 ps
================  ==============  ==============  ===============  =========  =========

The same check on run 24's database and views (release 1.0) gives the same picture as
release 1.1, with a worst error of 0.03% (``twin``), 0.06% (``load``) and 7.79% (``slew``,
``scan_in[2]`` setup at the fast corner).

Abutted pair
------------

``make check-pair`` times two instances from the functional models alone.
``tests/cases/aru_pair.v`` places ``u_west`` and ``u_east`` with the chain and time code
outputs of the west instance on the inputs of the east one, which matches abutment, since
the pins sit at the same offsets on Metal3 and need no wire. ``tests/cases/aru_pair.sdc``
puts ``core_clk`` at 8.333 ns on the pair's clock port, common to both instances, with the
specification's uncertainties (0.25 ns setup, 0.05 ns hold) and a source latency of 2.1 ns
early and 2.7 ns late, the window of the specification's insertion delay and skew. Path
pessimism removal takes the common window back out of the hop. The derates of 0.95 and 1.05
act on each model's clock-to-output, and the check arcs hold the macro's own, so the two
instances' trees are timed with OCV between them. The target fails on a negative slack or
on a hop pin that is not timed both ways, at any of the three corners.

The worst hop slacks of run 15's database over all 74 hop pins are given below. They rest
on the models, so they are estimates.

=======  ==========  ========================  ==========  ========================
Corner   Setup (ns)  Worst bit                 Hold (ns)   Worst bit
=======  ==========  ========================  ==========  ========================
slow     4.461       ``chain_out_valid``       0.934       ``chain_out_time[16]``
typ      5.894       ``chain_out_valid``       0.541       ``chain_out_time[16]``
fast     6.694       ``chain_out_valid``       0.299       ``chain_out_time[26]``
=======  ==========  ========================  ==========  ========================

The slew axis lets the east instance's checks see the slew of the west instance's outputs.
On run 32's database the worst hop slacks with the models of release 1.1 and with the models
with the slew axis are given below, in ns.

=======  ==========  ==========  ==========  ==========
Corner   Setup 1.1   Setup       Hold 1.1    Hold
=======  ==========  ==========  ==========  ==========
slow     4.692       4.649       0.987       1.054
typ      6.032       6.008       0.534       0.583
fast     6.774       6.762       0.293       0.318
=======  ==========  ==========  ==========  ==========

The worst setup bit is ``chain_out_sync`` at every corner. The worst hold bit is
``chain_out_record[0]``, except ``chain_out_time[23]`` at the slow corner with the slew
axis.

On run 12's database the pair was also timed once by hand in ``sta`` from two copies of
the routed netlist, each with its own SPEF, under the same constraints with the net
derates and case analysis of the macro added, and the models came out between 1 and 119 ps
more pessimistic than that flat timing. This was not repeated on run 15.

A skew between the two instances' clock pins at the chip is not in these figures and
reduces both slacks one for one, so the chip's skew between neighbours must stay under the
fast corner's hold slack.

Checks of the checks
--------------------

``make check-views-bad`` runs each check once on bad inputs, listed below with the result
on run 15's database. Every point of a changed arc is raised by a tenth of its size and
0.1 ns.

==============================================  ============================================
Bad input                                       Result
==============================================  ============================================
``aru_func_slow.lib``, setup of                 check-views fails on that arc, 17.18%
``chain_in_valid`` (rising data) changed
``aru_shift_slow.lib``, recovery of             check-views fails on that arc, 11.78%
``core_rst_n`` changed
``aru_shift_slow.lib`` without the hold arc     check-views fails on both edges, the arc
of ``scan_in[0]``                               being in the routed macro only
model of the sample netlist                     check-views passes, 28 arcs within 0.01%,
``tests/cases/views_sample.v``                  6 late and 6 early ones combinational
the same model with the arc from                check-views fails on that arc, late and early
``through_in`` to ``through_out`` at 9 ns
``aru_pair.sdc`` with a period of 1 ns          check-pair fails, setup slack -2.872 ns
==============================================  ============================================

The bad inputs of the three comparisons between table points are listed below with the
result on run 32's database and the models with the slew axis. A table point is raised by
1 ns at the ideal edge. Each changed model also passes the ``sdc`` comparison, because the
SDC's loads lie on the points next to the changed one.

==============================================  ============================================
Bad input                                       Result
==============================================  ============================================
``aru_func_slow.lib``, ``chain_out_valid``      ``twin`` fails on that arc, late and early,
rising at 20 fF changed (twin load 12.7 fF)     7.34%
``aru_func_slow.lib``, ``hrdata[0]`` falling    ``load`` fails on that arc, late and early,
at 20 fF changed                                28.08%
``aru_func_slow.lib``, setup of                 ``slew`` fails on that arc alone, 21.78%
``chain_in_valid`` (rising data) changed
a load of 50 fF and a slew of 96.6 ps           ``points.py`` fails, each value lying on a
                                                point
==============================================  ============================================

The point of ``chain_out_valid`` that the twin's bad input raises is the point of the load
axis next to the twin's load on the side away from the SDC's 10 fF
(``scripts/views/twin_point.py``). On run 32's models that was 20 fF, as above. On run
37's models the twin's load is 8.2 fF and the point is 5 fF; there ``twin`` failed on that
arc, late and early, by 10.24%, the ``sdc`` comparison of the same model passed, and the
rest of ``make check-views-bad`` passed too.

The sample netlist holds two registers and three port-to-port paths, two of them longer
than the register paths at the same ports, so the comparison of combinational arcs and
the search past an output port are exercised although the macro has no such arc. Its
database is written unplaced from the netlist by ``scripts/views/sample.tcl``, with
parasitics on one net only.

Not covered
-----------

The flat timing of the pair is a single run by hand on run 12's database and not a target.
The switch of ``scan_en`` between shift and capture is not timed, because no capture mode
is signed off. In run 15 the model check failed on ``hrdata[6]`` as described above, and
the macro's own clock tree missed the specification's insertion and skew limits at the
slow corner (3.209 ns and 0.758 ns). Both pass in runs 24 and 32.

The models of release 1.1 fail the ``slew`` comparison, as described above. The target
sets one slew on every input, so the clock and the data axes of the check tables are
compared apart only in the runs by hand on run 32's database, and the output slews of the
delay tables are not compared at all. The clock insertion arcs stay scalars from
``write_timing_model``. They act only with ideal clocks, which the chip must not use. The
``twin`` comparison takes the pin capacitance from the model on both sides, so an error in
that capacitance itself is not seen.
