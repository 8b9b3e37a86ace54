==================================================
 Run 27: clean build with the refitted clock tree
==================================================

This run was ``make signoff`` from a clean checkout with ``build/`` empty, at four threads
up to placement and eight from the clock tree on. It started from commit bd45cf2, the
first with the clock wire estimate of run 25. Before its ECO began, commits 0a4627c (the
ECO's estimates and worst-pin listing, below) and d739d34 (pending list emptied, text of
the specification) were pulled into the checkout, so every file that a stage read equals
that of commit d739d34. The ECO change of commit 3a45e43, which followed from this run,
is not in it.

==========================  ==========  ==================================================
Stage                       Minutes     Result
==========================  ==========  ==================================================
Synthesis to placement      5
Clock tree                  2           placement estimate 1.689 to 1.977 ns at the slow
                                        corner after the last balance pass
Global routing              6           no overflow
Detailed routing            42          no marker, no antenna violation
ECO, five rounds            81          27, 15, 16, 14 and 8 minutes
Names, report, GDS          4
Sign-off run                133         122 of them in the kit's DRC deck
Own checks and views        31
==========================  ==========  ==================================================

ECO changes tried first
-----------------------

Two faults of the ECO were found on run 24's database before this run's ECO started, and
commit 0a4627c fixed both.

- OpenSTA's ``report_check_types -violators`` leaves out a capacitance miss of less than
  1 fF. On run 24's database the listing without ``-violators`` shows the HT SRAM output at
  64.98 fF against 64 fF, while the violator report prints nothing for it, so no round had
  given the pin a driver. The ECO now reads the 5,000 worst pins of the listing and takes
  every pin within 2% of its limit.
- With the placement estimate set up before the SPEF is read, the timer reports the same
  worst setup slack as with the SPEF alone (-0.0415 ns on run 24's database), so the
  extracted parasitics still hold for every routed net, and nets that the repair changes
  are timed with wire (EST-0027 before).

One round of the changed ECO on run 24's database took setup from -0.041 ns to +0.174 ns
after routing, with no pin over its capacitance limit (the ECO's own extraction).

ECO rounds
----------

The table lists the worst slacks that each round read at its start, with the ECO's own
extraction (slow corner for setup, fast corner for hold).

=======  ==========  ==========  ==============  ============
Round    Setup (ns)  Hold (ns)   buf_8 drivers   Nets changed
=======  ==========  ==========  ==============  ============
1        -3.714      -0.044      57              3,856
2        -1.173      -0.003      6               392
3        -0.887      +0.067      3               95
4        -1.030      +0.081      0               17
5        -0.898      +0.081      0               33
=======  ==========  ==========  ==============  ============

From round 3 on, every round began near -0.9 ns on the same centroid path, repaired it to
+0.2 ns by its own timing, and lost it again once the changed nets were routed.

Sign-off
--------

The sign-off run ended as below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    FAIL  slack        41 of 42 items passed, 235 s
            fail setup/func/slow_1p08V_125C: -0.94742 ns (at least 0), u_centroid.head_entry[8]$_DFFE_PP_/Q
            to u_centroid.u_list.below[0]$_DFFE_PN0P_/D; 2 of 23673 endpoints miss, by 0.9604 ns in all
    PASS  drc          3 of 3 items passed, 7337 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 8392, recorded as 8394 (within 0.02)
            fail setup_slack_ns: -0.94742, recorded as -0.041182 (within 0.167)
    SIGNOFF FAIL aru (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size, bench, coverage, structure, antenna,
crossings, placement, grid, parasitics, electrical, corners, constrained, clocks,
exceptions, sdc, macros, routing, power (32.9 mW in the workload), equiv, gatesim, ir
(0.13% on VDD, 0.11% on VSS), lvs, mutants, rtl and goals. The kit's DRC deck found no
marker. ``electrical`` passed at every corner in both modes, so the SRAM output of run 24
now has a driver. ``record`` failed because ``runs/signoff.csv`` held run 24's figures.
Hold was met at every corner (+0.074 ns at the fast corner).

Own checks
----------

Every own check passed on this run's database. ``check-clock`` gave the insertion and skew
below over every sink, the SRAM clock pins included.

::

    check-clock PASS: core_clk   slow  9846 sinks (9 SRAM)  insertion 2.379 ns (limit 2.7)  skew 0.382 ns (limit 0.6)
    check-clock PASS: core_clk   typ   9846 sinks (9 SRAM)  insertion 1.639 ns (limit 2.7)  skew 0.285 ns (limit 0.6)
    check-clock PASS: core_clk   fast  9846 sinks (9 SRAM)  insertion 1.185 ns (limit 2.7)  skew 0.214 ns (limit 0.6)
    check-clock PASS: fabric_clk slow   667 sinks (0 SRAM)  insertion 1.036 ns (limit 2.7)  skew 0.252 ns (limit 0.6)

The models matched the routed macro within 0.01% on every arc of both modes at three
corners (``check-views``), and the abutted pair closed the hop with 4.846 ns of setup slack
at the slow corner and 0.291 ns of hold slack at the fast corner (``check-pair``).
``check-scan``, ``check-xprop``, ``check-reset``, ``check-em`` (worst 0.205 of the limit),
the floorplan check and every check's bad input passed as well.

Diagnosis
---------

The failing path runs from ``u_centroid.head_entry[8]`` to ``u_centroid.u_list.below[0]``.
Two of its cells sit on either side of the SP macro (x 188.1 to 972.6 um, y 772.6 to
891.4 um), and both their nets route around it.

::

    2    0.133    1.801    1.545    7.340 v _202739_/Y (sg13g2_nand3_1)
    1    0.168    2.278    2.368    9.709 ^ _202741_/Y (sg13g2_nor4_2)

The nor4_2 was placed at (831.8, 945.0) um and its only load at (827.0, 733.3) um, 211 um
apart but separated by the macro, and its net carries 165 fF of wire. Global placement put
it there, and the ECO did not move it. Each round resized one of the two drivers. The
resizer then drops a resized net's extracted parasitics and estimates the net from the
placement, which sees a straight 211 um, so the round read the path as met. The detailed
router then took the detour again. A global-route estimate of the same net gave 74.5 fF
and -0.480 ns for the path, so it also misses most of the detour. The second failing
endpoint, SP's ``A_DIN[24]`` at -0.013 ns, has the same cause: an a21oi_2 drives 350 fF
with 2.3 ns of slew.

Fix
---

Commit 3a45e43 gives every net on a path within the setup margin whose driver slew
exceeds 1 ns buf_8 drivers beside the driving pin before the repair, as it already does
for slew and capacitance misses. A buf_8 drives the detour in about 0.3 ns whatever the
estimate says. One such round on this run's database found nine nets, after which the
repair found no path within its margin, and the routed result had +0.203 ns of setup
slack (the ECO's own extraction). Run 28 applies the whole ECO of that commit to this
run's routed database.
