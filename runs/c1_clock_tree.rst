.. ===========================================================================
.. c1_clock_tree.rst
.. First clock trees and hold repair
.. ===========================================================================

==================================
C1 to C4: first clock trees
==================================

1. Runs
=======

Each run below takes the placed design of the same netlist (S2, 4 lanes)
through the clock tree stage of the layout flow on 8 threads. The stage builds
both trees, reads the constraints again so that port budgets follow the tree,
and repairs setup and hold at SS and FF with the flow's timer (placement
parasitics, 5% derate, 22 ps setup and 8 ps hold uncertainty). Each stage
took under a minute.

2. Test inputs left free
========================

In C1 the flow left both ``test_mode`` and ``scan_en`` free, so that the
shift paths would be repaired for hold. The worst setup path was then
``test_mode`` through the reset bypass into ``u_ring.state[2]``, at
-282.8 ps, and every clock gate's test enable missed by about 160 ps::

    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: gen_lane[1].u_lane.u_clock_gate.u_icg
    ...
    -161.3   slack (VIOLATED)

``test_mode`` is a strap that never changes in a mode, so it is held by case
analysis in the flow too. ``scan_en`` stays free, and setup from ``scan_en``
and ``scan_in`` is not timed in the flow, because both change only at the
10 ns shift clock that the shift mode times (C2 had shown -205.5 ps from
``scan_en`` into the clk_ring flops).

3. Skew bound
=============

C1's tree had 75 ps of skew, because the tree builder spends skew on timing
when nothing bounds it. With ``-max_skew 30`` (C2) the skew was 18 to 34 ps
over the runs.

4. Hold and the scan order
==========================

In C2 the hold repair stopped at its buffer limit, after inserting 24,140
hold buffers.

The chains had been stitched by location before the tree existed, so nearly
every link joined flops on different clock leaves, and the 5% derate on the
unshared part of their clock paths needed a buffer on each. The stage now
regroups each chain after the tree so that flops on one clock net follow each
other, keeping each chain's flops and its last flop, and the hold margin of
the flow went from 15 to 5 ps. The three runs are compared in the table
below.

============================  ==========  ==========  ==========
Figure                        C2          C3          C4
============================  ==========  ==========  ==========
Scan order                    location    by leaf     by leaf
Hold margin                   15 ps       5 ps        5 ps
Hold endpoints before repair  22,312      5,546       2,946
Hold buffers inserted         24,140      12,222      8,051
Worst setup after repair      -73.5 ps    +2.0 ps     +1.3 ps
Worst hold after repair       +11.7 ps    +5.1 ps     +5.5 ps
============================  ==========  ==========  ==========

C3 regrouped only the first part of each chain, because the trace stopped at
the placer's inverter pairs on the scan links. C4 follows them and regroups
all 27,197 flops.

After C4 the hold buffers drive the macro inputs (737 trees of 1,903
buffers), flop inputs behind logic (1,576 trees of 2,172 buffers), scan
inputs across leaves (1,050 trees of 1,397 buffers) and shared logic near the
launching flops (700 trees of 2,305 buffers). This is the hold buffer count
that design review finding R12 asks for. Sign-off hold at FF is given in
the record "R1 to R9: first routed layouts", section 6.

5. Insertion delay
==================

With LVT buffers the tree of C4 had 339 to 373 ps of insertion delay against
the specification's 350 ps. The tree is built of SLVT buffers from run R3 on
(record "R1 to R9: first routed layouts", section 3), which gives 254 to 284 ps at
the same skew bound.

6. Not run
==========

The macro clock lead was not measured in these runs. No sign-off run was made
on a database of this record.
