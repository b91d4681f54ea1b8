.. ===========================================================================
.. r1_route.rst
.. First routed layouts and sign-off timing
.. ===========================================================================

=====================================
R1 to R9: first routed layouts
=====================================

1. Runs
=======

Each run takes the netlist of S2 (4 lanes) through the whole layout flow on 8
threads: floorplan, macros, power grid, scan swap, placement, scan stitching,
clock tree (record "C1 to C4: first clock trees"), global and detailed routing, fill,
extraction and the GDS merge. A run from the floorplan to the GDS took about
8 minutes, of which detailed routing took under one. Sign-off timing
(``signoff run --only slack,electrical,clocks``) was run on R3 and R4, the
whole sign-off on R5, and the checks that its fixes touched on R9 (section
6). R7 adds hold repair on the extracted routed design, R8 and R9 change the
power grid.

2. Router markers at the bank pins
==================================

R1 ended detailed routing with 636 markers, 628 of them M4 spacing against
VDD or VSS, all at x = 238.62 um, the pin edge of two reorder-bank macros.
The router's log gave 636 violations left after its last round.

The pins of ``fakeregfile_128x64`` are 24 nm squares on M4 at the macro edge,
48 nm from the macro's own M4 supply stripes. In R2 the group pitch was moved
from 36.0 to 37.8 um, and the markers (955) moved to the pin edges of two
other columns. In both runs the failing pin edges were those crossed by an M5
track, where the router's via onto the pin came within spacing of the
stripes. The banks are now moved by whole sites until each pin edge lies a
quarter pitch past an M5 track, at the original pitch, and R3 and every later
run ended with no marker (the router's log gives 0 violations, and its
final check 0 markers).

3. Clock tree of SLVT buffers
=============================

R3 builds the tree of SLVT buffers. The clk_core insertion delay fell from
339-373 ps (C4, LVT) to 254-284 ps at the flow's estimate, with the skew at
the 30 ps bound.

4. Shift-mode hold
==================

On R3, sign-off timing passed every functional check at SS, TT and FF, and
failed hold in shift mode::

    fail hold/shift/SS: -0.12147 ns (at least 0),
      u_ring.frame_addr[1]$_DFFE_PP_/QN to u_config.access_addr[1]$_DFFE_PP_/D;
      48 of 60581 endpoints miss
    fail output_hold/shift/SS: -0.032563 ns (at least 0),
      u_ring.frame_addr[1]$_DFFE_PP_/QN to scan_out[15]

In shift mode both clocks come from the tester in phase, so the crossing
paths have a hold check there, while the functional constraints, which the
flow used, drop it. The clk_ring tree was about 180 ps earlier than clk_core.
The flow now keeps the hold checks between the clocks (R4). On R4 the only
misses were two reset synchronizer first stages, whose reset ports are
tester inputs in shift mode::

    fail hold/shift/FF: -0.023144 ns (at least 0),
      core_rst_n to u_core_rst.stage1$_DFF_P_/D; 2 of 60581 endpoints miss
    PASS  clocks       16 of 16 items passed, 1900 s
    figures: period_ns=0.7407 setup_slack_ns=0.022227

The flow now keeps the hold check from the reset ports as well (R5).

5. Macro clock lead
===================

Design review finding R12 asks for the macro clock pins about 35 ps ahead of
the register tree. The tree builder balances the macros with the registers:
on R5 they arrive on average 7 ps after the mean register clock (clock tree
script, SS, extracted). R6 moved each macro clock pin from its leaf buffer to
that buffer's input. The hold buffers of the clock tree stage rose from 7,417
to 18,397, those on macro inputs from 1,903 to 8,424, so the move made the
macro clocks later rather than earlier at the flow's estimate, and it was
taken back. The lead stays open in signoff/pending. Hold at FF is met without
it (section 6), with the hold buffers of the record "C1 to C4: first clock trees",
section 4. The first routed runs are compared in the table below.

====================================  ========  ========  ========  ========
Figure                                R1        R3        R4        R5
====================================  ========  ========  ========  ========
Router markers                        636       0         0         0
Global route overflow, tracks         69        63        59        50
Flow setup slack after routing, ps    --        +15.9     +19.5     +8.8
Sign-off setup slack, ps              --        --        +22.2     see 6
Sign-off hold slack (worst), ps       --        -121.5    -23.1     see 6
Hold buffers, tree and routing        --        9,426     10,035    10,035
====================================  ========  ========  ========  ========

6. Sign-off on R5 and R9
========================

The whole sign-off ran on R5 (layout of commit ``1bedcd9``, 4 jobs, 65
minutes). Its function checks read a testbench that was still being
extended and was committed later (``80aa903``); CI runs lock, design,
bench, mutants and coverage again on every landing. It passed 23 checks, among them lock, design, bench, coverage,
mutants (28 of 30, 20 of 20), gatesim (24 of 24), size, structure,
crossings, placement, macros, grid, routing, power (124.4 mW), lvs, corners,
parasitics, electrical, clocks, sdc, constrained, exceptions and goals. It
failed the checks below::

    FAIL  equiv   22970 of 27217 registers' next states differ from the
                  synthesised netlist
    FAIL  rtl     22323 of 25488 registers' next states differ from the RTL
    FAIL  ir      drop/VDD: 3.447 % (at most 3), 24.1 mV at
                  gen_group[6].u_group.u_bank.u_ram_lo
    FAIL  drc     rule/M6.W.2: 200 of 'Max. vertical width of M6 : 640nm'
    FAIL  slack   hold/func/FF: -0.000388 ns, s_axis_tdata[242] to
                  u_input.beat_data[242]$_DFFE_PP_/D
    ERROR record  runs/signoff.csv has no row for pbs_shredder

Each was mended, and the checks that the fixes
touched (equiv, rtl, ir, drc, slack, routing) ran again on R9, rtl once more
with the ``[[retimed]]`` list::

    PASS  equiv        6 of 6 items passed, 371 s
    PASS  slack        36 of 36 items passed, 771 s
    PASS  routing      6 of 6 items passed, 1486 s
    PASS  ir           2 of 2 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  rtl          6 of 6 items passed, 178 s
    figures: setup_slack_ns=0.017055 hold_slack_ns=0.005708 ir_drop_pct=2.454

The cause and fix of each failed check, with its result on R9, are given in
the table below.

==========  ==============================================  ===================
Check       Cause and fix                                   R9
==========  ==============================================  ===================
equiv       Layout takes the inferred clock gates' test     PASS
            enable from ``test_mode``; the comparison now
            holds it at 0, as for ``scan_en``
rtl         As equiv; 1,706 registers of the groups and     PASS
            lanes then still differed, which the
            equivalence checker proves equal, and which
            are listed under ``[[retimed]]``
ir          M5 straps widened from 0.120 to 0.216 um        PASS, 2.45%
            (2.04% on R8)
drc         M8 straps narrowed from 0.8 to 0.576 um, the    PASS
            height of the M6 pads in the via stacks
slack       Hold repair on extracted parasitics after       PASS, +17.1 ps
            detailed routing (R7)                           setup, +5.7 ps hold
record      No whole run with ``--record`` yet              open
==========  ==============================================  ===================

The own scripts on R9 gave: SLVT 8.95% of 120,778 logic cells, utilization
61.08%, register skew 30.9 ps and insertion 265.6 ps at SS, macro lead
-1.2 ps, 20 of 20 oldest-sequence flops, and the equivalence proof of the
final netlist (exit 0).

7. Not run or open
==================

The whole sign-off has not run on R9, so lock, the function checks, power,
lvs and the timing checks other than slack stand on R5. The scan shift
simulation ran on R4 (all 16 chains, no mismatch) and not on R9.

Global routing of R9 ends with 31 tracks of overflow on 30 gcell edges of M4
and M6 (the flow reports that every such edge still has free tracks),
scattered over the lane channels, and detailed routing has no marker. The requirement of no
global-route overflow is not met, and stands in signoff/pending.
