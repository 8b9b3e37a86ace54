===============================================
 Run 44: layout of the pipelined merge
===============================================

This run was ``make signoff RELEASED= SIGNOFF_ARGS=--record`` from a clean clone of commit
1b6a89e (the RTL of run 43), with ``build/`` empty, on 2026-12-25 from 05:28: four threads
to placement and eight from the clock tree on. Later commits of that day change only
tests, documents, the Makefile's list of released designs and the ECO stage below, so the
flow's inputs up to detailed routing are those of this run.

Flow to the routed database
---------------------------

==============================================  ==========================================
Figure                                          Run 44
==============================================  ==========================================
Standard cells after synthesis                  65,130
Utilization at the floorplan, after placement   62.2%, 57%
Global routing                                  0 overflow (Metal usage 31.0%)
Detailed routing                                0 violations
Static IR drop (flow's report, slow corner)     4.5 mV on VDD, 5.2 mV on VSS
Repair ECO, start of round 1 (its extraction)   setup -3.182 ns, hold -0.023 ns,
                                                233 pins over a slew or capacitance limit
==============================================  ==========================================

ECO
---

Round 1 gave 107 nets buf_8 drivers beside their driving pins, ran the flow's design
repair and then stopped in the setup repair with ``[ERROR GRT-0703] No segment was found in
the routing that connects to the pin position`` (``eco.tcl`` line 204), so ``make
signoff`` ended there and the sign-off command did not run. The setup repair's move
sequence began with buffer removal. The buf_8 drivers that the round had just inserted sit
on nets without a route, and removing a buffer merges such a net with a routed one, which
the incremental global router then cannot connect. The ECO stage now sets
``SKIP_BUFFER_REMOVAL`` (the commit that adds this record), and ``make eco`` was started again on this
run's routed database at 08:20.

The second start passed round 1's repair: it changed 7,826 nets, whose routes it removed
for the router to build again. The session ended while round 1 was routing them again, so
no round of this run reached its end, and the run gave no figure after the ECO's start and
no sign-off result.
