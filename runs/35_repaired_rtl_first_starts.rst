=================================================
 Run 35: first starts of the repaired RTL (stopped)
=================================================

This run started ``make eco`` three times from a clone of main with ``build/`` empty, on the
RTL of release 1.3: the spot-count change of release 1.2 and the repairs of the frame number
of one-pair frames, the 64-slot merge queue, the spot reads around a core reset and the single
sample of the configuration valid bit, with the clock trunk's rule kept through routing. Each
start stopped on a fault of the flow or of the RTL, and each fix went into the next start.
Run 36 is the build that followed.

Outline
-------

The first start, on commit 4271bf7, sized the L from the netlist at 53% utilization, as the
flow had done since the first synthesis. The queue's 5,184 flops took the box past the
frozen one, and the power grid then stopped on a channel that it could not repair.

::

    Outline: cells 1159151 um2, scan 220370 um2, SRAMs 772452 um2
    Outline: box 2746.08 x 1716.12 um, notch 824.16 x 687.96 um
    [ERROR PDN-0179] Unable to repair all channels.

The bounding box of RTL freeze (2558.40 x 1598.94 um) is a limit of the specification, so
``flow/outline.tcl`` now draws that box from its height (commit a5a875f). The netlist fills
the L to 60.9% at the floorplan, and the placed design to 70.5%, where global routing had no
overflow.

Clock-gate enables of the queue
-------------------------------

The second start, on commit a5a875f, reached global routing, where repair stalled at
-1.769 ns on the clock-gate enables of the queue's slots (1,624 endpoints, TNS -1,428 ns).
The path from the merge state through the slots' prefix OR was a chain of 50 nand2 and
nor2 gates, 5.6 ns at the slow corner on placement estimates, because synthesis for area had
folded the six steps of the OR into a ripple. The run was stopped, and commit 0b7cb25 keeps
each step, which gives 1.5 ns to the gate enable in a standalone timing of the synthesized
queue.

Scan chains
-----------

The third start, on commit 0b7cb25, stopped after global placement in the scan stitch.

::

    [ERROR FLW-0007] No flop with a reset can end a scan chain.

The chains are cut into bands of equal count by height, and one band held only the queue's
slots, which have no reset. Commit 088f7e2 lets such a band trade its highest flop for the
nearest flop with a reset in the band above or below, and run 36 ended chain 0 on
``u_merge.row[9]`` taken from chain 1.

=========================  =======================  ==================================
Start                      Stopped at               Cause
=========================  =======================  ==================================
1, commit 4271bf7          floorplan grid           outline grown past the frozen box
2, commit a5a875f          global route repair      prefix OR folded into a chain
3, commit 0b7cb25          global placement, scan   band without a flop with a reset
=========================  =======================  ==================================
