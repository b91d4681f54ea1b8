.. ===========================================================================
.. r15_overflow_study.rst
.. Cause of the last global-route overflow
.. ===========================================================================

==============================================
R15 to R21: cause of the last overflow
==============================================

1. Runs
=======

R14 ended global routing 3 tracks over the adjusted capacity on 3 gcell
edges, two in lane 2's channel and one in lane 0's. The runs below look
for the cause. Each takes the netlist of S2 through the whole flow on 4
threads in a scratch build, except R21 (8 threads, section 4). R15 repeats
R14 on 4 threads and gives the same overflow, no router marker and the same
final timing report, so the others compare with it. None of these runs was
kept. The runs are compared in the table below, where slack is the layout
flow's own, after the routed repair.

====  =============================================  ==========  ===  ========  =======  =====================
Run   Change                                         Overflow    DRC  Setup ps  Hold ps  Kept
====  =============================================  ==========  ===  ========  =======  =====================
R15   none (R14 on 4 threads)                        10 to 3     0    +12.1     +7.1     reference
R16   rail via stacks on the M3 and M4 tracks        17 to 10    0    +11.2     +8.6     no: placement noise
R17   dispatch fence sized to its cells, half full   6 to 3      0    +11.0     +8.6     no: same overflow
R18   R16 and R17                                    7 to 5      0    +2.5      +7.2     no: setup
R19   R18, rail stacks in each lane channel only     3 to 3      0    +22.5     +6.7     no: overflow moved
      on the middle strap pair
R20   R19 without the fence change                   13 to 9     0    +22.8     +6.4     no
R21   R14, and ``scan_in`` timed for setup           11 to 7     0    +3.6      --       no: section 4
====  =============================================  ==========  ===  ========  =======  =====================

Overflow is given for the first route and for the end of the global-route
stage, in tracks.

2. Cause
========

The three R14 edges lie on the M5 strap columns in the M8 strap rows of
the channels. There, the via stacks from M5 to M8 put M6 pads about 0.52 um
tall, some ten M6 tracks, and the rail stacks put M4 pads between tracks on
seven rails out of eight, where each blocks two tracks. The write data pins
of both buffer halves take every M4 track of the channel. Global routes of
R14's placement without timing, over six placement seeds, ended at 6.3
edges on average, at 2.5 with the M6 pads of those stacks left out, and at
4.2 with the rail stacks left out. These were bounds only, not layouts.

The dispatch region is a fence over the whole west end of the center band
(60 x 92.8 um), 2% full on R14. The band logic of lanes 0 and 2, whose
channel mouths open there, was placed in the tile gaps east of buffer half 1
instead (267 and 244 registers, against 108 and 106 for lanes 1 and 3), and
its write data nets crossed half 1 on M6, the only horizontal layer over the
buffers, at 6.2 nets per gcell row against an adjusted capacity of 7.

3. Result
=========

R19 sizes the fence to the dispatch cells at half fill (12 x 15.5 um), so
the ECO keeps its room, puts the rail stacks on the tracks, and keeps the
rail stacks in each lane channel on the middle strap pair alone. No edge over
capacity is left in a lane channel, M6 over half 1 falls to 2.6 nets per
gcell row, and setup improves by 10 ps. The overflow stays at 3 tracks on 3
edges, now in the bank rows of groups 1 and 4. Two of them carry bank write
data driven from the bank's side without pins, across the bank on M6, and
one lies on an M6 pad of a VDD stack over a bank. Seeded global routes of
R19's databases ended at 0 to 3 edges.

Sign-off's drop and slack checks alone (``--only ir,slack``) were run on
R19's layout. The static IR drop was 2.46%, against 2.78% on R14, because
the lane logic no longer crowds the channels. Setup at SS failed by 8.5 ps
on one endpoint in func mode::

    FAIL  slack        35 of 36 items passed, 457 s
            fail setup/func/SS: -0.008535 ns (at least 0), scan_in[15] to
            u_ring.frame_data[12]$_DFFE_PP_/SI; 1 of 60583 endpoints miss
    PASS  ir           2 of 2 items passed, 865 s

The layout flow leaves ``scan_in`` without a setup check in func mode (its
SDC under ``PBS_LAYOUT_FLOW``), so the flow's +22.5 ps does not see this
path, which sign-off times at the scan flop's SI pin. R14 meets it by
margin alone, which is a weakness of the flow's constraints that a later
layout can expose.

R19 was not kept. It does not remove the overflow, and it misses setup at
sign-off. The requirement of no overflow stays in signoff/pending. A next
run would move the bank write data drivers to the banks' pin side. Timing
the ``scan_in`` paths in the flow as sign-off does was tried in R21
(section 4).

4. Setup of scan_in in the flow (R21)
=====================================

R21 gave ``scan_in`` its setup check back in the layout flow's func SDC,
as sign-off times it, and kept the false path from ``scan_en`` alone. It
ran on 8 threads from synthesis. The flow's setup fell from +12.1 to
+3.6 ps, the overflow rose from 3 to 7 tracks, and the macro clock lead at
the clock tree stage spread to 0.2 to 36.7 ps, against 14.6 to 37.3 on R14
(18 of 20 gate clocks moved up, against 10). Detailed routing ended with no
marker. R21 was taken back, because it is worse on both open targets, and
the flow run again on R14's inputs gave R14's DEF bit for bit. R14 meets
the ``scan_in`` paths at sign-off (setup at SS +14.7 ps over all paths),
but only by margin, so a later layout must check them at sign-off.

5. Not run
==========

Only R19 had sign-off's drop and slack checks, and no run had the other
sign-off checks or the DRC deck. The floorplan check was run on R19 after
routing, where its chain list item fails because the clock tree stage
writes the chain file again. It was not run at the placement stage, where
CI runs it.
