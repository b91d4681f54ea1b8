.. ===========================================================================
.. p1_placed.rst
.. First placement at four lanes
.. ===========================================================================

============================
P1: first placement, 4 lanes
============================

1. Runs
=======

S2 is synthesis of the RTL with two holding entries per group and lane, at
``N_LANES = 4``, with clock gates inferred from register enables of eight or
more bits. P1 is the layout flow from that netlist through floorplan, pins,
power grid, scan flop swap, global placement, scan stitching, timing repair
and detailed placement, on 8 threads. M1 is the mutation check of sign-off on
the same RTL.

2. Lane count
=============

Synthesis at 4 to 8 lanes (S1, record "Synthesis trial for N_LANES",
section 2) gave 103,436 to 174,198 cells without inferred clock gates, so no
lane count comes near the planned 80,000 placed cells and 4 lanes is nearest.
The two-entry holding
places (needed for throughput, section 4) added 2,656 registers. Inferred
clock gates then took the count from about 119,000 to 93,579 (S2). The
synthesis log gives 93,579 cells, 27,197 of them registers, and
31,865.3 um2 of cell area, with the 741 ps clock missed by 4 ps at its
estimate of the layout.

``N_LANES`` is therefore 4. The count is still about 30% above the plan at
placement, and no function was removed to reach it.

3. Placement
============

The floorplan report and the flow's timer after detailed placement give::

    Design area 35624 um^2 59% utilization.
    tns max 0.00
    wns max 0.00
    worst slack max 14.65

The main figures of the placed design are given in the table below.

=====================  =============================
Figure                 P1
=====================  =============================
Die                    312.12 x 196.56 um (1.59:1)
Core utilization       59.3%
Placed cells           105,166 (28 macros)
SLVT share             12.5%
Scan flops             27,197 in 16 chains
Clock gates            3,076
Worst setup slack      +14.7 ps (estimate)
=====================  =============================

The floorplan and scan check passed every rule, and failed as it must on the
damaged copy (orientation, pin sides, halos, grid). The early sign-off passed
lock, sdc, constrained and exceptions on the placed DEF.

The dispatch cells first landed between 92 and 131 um from the west edge,
which the floorplan check failed. An inclusive region at the west end of the
band holds them there now.

4. Throughput
=============

With one holding entry per group and lane and a registered full flag, a lane
could send to one group only every other cycle. The workload, where pairs of
consecutive fields share a group, measured 0.6419 fields per lane-cycle at 4
lanes, and a lane monitor showed 1,634 blocked cycles against 3,269 sends.
Two entries measured 0.9406 with no blocked cycle.

5. Mutants
==========

M1 caught 23 of 30 in the draw over all modules (bar 85%) and passed the
control draw. The survivors lie in the lane's field-number-0 and skip checks,
the framer's length prefix decode, the bank write enable and the group's
token pop. Directed cases were then added to the errors, records, repeated
and ready runs (field number 0 in every tag length and wire type, length
prefixes of two and three bytes at every beat position, child bases with
many bits set, bursts of one group's tuples). M2, on the same RTL, caught 28
of 30 in the draw over all modules and 20 of 20 in the control draw. The two
survivors are a bank write enable stuck at 1, whose extra write repeats the
data of the entry written last, and a lane length update that no later step
reads before it is rewritten. Neither was proved equivalent.

6. Not run
==========

Global routing and its congestion map, the clock tree, hold at FF, routing and
a whole sign-off run were not run in this record.
