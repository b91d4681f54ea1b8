.. ===========================================================================
.. r34_release_1_2.rst
.. Release 1.2 layouts and their sign-off
.. ===========================================================================

================================
R34 and E6: release 1.2
================================

1. Runs
=======

R34 is ``make route`` from the floorplan on 8 threads, with the clock tree
of run C32 (run record "C23 to C32: macro clock leads at the tree
builder"), the constraints that time ``scan_en`` in shift mode and name the
ring handshake registers bit by bit (run record "S3 to S10: synthesis
estimate under narrowed crossing bounds"), and the ECO reserve of the plan,
section 10. E6 is ``make eco`` on R34 on 4 threads, with the dispatch patch
that registers the window bit and tests the lead exactly, and the repair
that keeps the clock tree. Slack in sections 2 and 3 is the layout timer's
at SS (setup) and FF (hold), with the flow's parasitics. The sign-off runs
are given in section 4.

2. Released layout R34
======================

C32 met the macro clock windows but left the lane choice into the framer
clock-gate enables with 36.0 ps at SS, and the ECO on C32 (the patch of
this release, before the reserve) ended at -30.2 ps on
``u_framer.clockgate$_4/ENA``, 66 ps below the released path. The path runs
from ``lane_outstanding[15]`` through the released comparison chain
(``u_framer._06338_`` to ``_06347_``), eight patch cells (``eco_cell19``,
``21``, ``47``, ``49``, ``51``, ``101``, ``105``, ``109``) and two released
gates into the enable. The patch rebuilds the lane choice from the new
netlist, two levels deeper than the released cells, and the repair spent
its 80 gate changes there.

The layout flow now times the clock pins of the 140 framer clock gates with
60 ps more setup uncertainty, and the ECO stage without it. R34 differs from
C32 only by that reserve. The figures are given in the table below.

=========================================  ==========  ==========
Figure                                     C32         R34
=========================================  ==========  ==========
Setup at SS, own routed check              +20.9 ps    +0.9 ps
Hold at FF, own routed check               +7.2 ps     +10.0 ps
Lane choice to framer gate enables         +36.0 ps    +76.2 ps
Selection loop (``lane_outstanding``)      +32.1 ps    +31.0 ps
Register skew at SS                        16.6 ps     24.4 ps
Smallest lead, buffer half                 37.8 ps     41.9 ps
Smallest lead, schema table                34.6 ps     38.9 ps
Smallest lead, bank half                   38.1 ps     34.8 ps
Largest clock gate offset (limit 100 ps)   90.8 ps     85.2 ps
Global-route overflow                      2 tracks    2 tracks
=========================================  ==========  ==========

3. ECO layout E6
================

The patch of run E6 adds 198 cells, 189 gates and the 9 flops of the plan,
section 10, against the statement's estimate of about 100 gates and one
flop. It taps 144 nets, 4 of them framer inputs driven from outside the
framer, and moves 26 framer pins. The new flops join leaf nets of their
nearest dispatch registers and enter scan chain 1 ahead of
``u_framer.short_end[34]``.

Before repair the worst setup path at SS ran from the merge head copy
into the far test, at -38.1 ps::

    321.3 ^ u_framer.u_dispatch.head_copy[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    468.8 ^ .../QN (fanout 21, slew 190.8)
    524.9 ^ u_framer.eco_cell244/Y (OR2x2)      557.1 v eco_cell247/CON (FAx1)
    618.8 ^ eco_cell250/CON (FAx1)              810.4 v eco_cell255/SN (FAx1)
    945.1 v eco_cell261/Y (OA33x2)              997.4 v eco_cell347/Y (AO21x1)
   1038.4 v u_framer.u_dispatch.far[2]$_DFF_P_/D, slack -38.1

The repair swapped 34 framer gates, 12 of them to a larger cell, split one
long patch branch, and added no hold buffer. After it the worst setup path
of ``clk_core`` is a released one, from ``grant_seq[1]`` through
``u_framer.u_dispatch._1219_`` (FAx1) and the in-flight count to
``in_flight[2]/D``, at +4.0 ps, and the worst of all is the core reset
input's bounded path at +0.9 ps, which the ECO does not touch. The worst
hold path at FF ends at ``u_framer.u_dispatch.grant_seq[4]$_DFFE_PP_/SI``
at +8.3 ps in both, driven from outside the framer, so the repair leaves
it.

The region check counts 199 cells added, 29 resized and 4 moved, 228 in all
against 300, with no change outside the framer and no changed cell pin on a
clock net. Sign-off's goal adds cells added, resized and moved, so a cell
that is both resized and moved counts twice there and once in the region
check.

==========================================  ==========  ==========
Figure, layout timer                        E5 (R33)    E6 (R34)
==========================================  ==========  ==========
Setup at SS after repair                    -24.6 ps    +0.9 ps
Hold at FF after repair                     +10.9 ps    +8.3 ps
Cells added, resized and moved              258         228
Buffers at framer clock pins                2           0
==========================================  ==========  ==========

R34's worst setup in the own routed check and at sign-off is not on the
lane choice. It is the core reset input's bounded path into its
synchronizer (``core_rst_n`` to ``u_core_rst.stage1$_DFF_P_/D``), which
carries 27 hold buffers because the layout flow keeps hold on that input
for the shift mode, and which sign-off bounds at 740.7 ps. The later tree
of C32 (insertion 311.4 ps on R34 against 276.1 ps on R33) and the hold
margin of 11 ps took it from above +20 ps on R33 to +2.8 ps.

4. Sign-off
===========

One ``make signoff`` ran from a clean clone of commit ``1dc8822`` on this
machine (15 cores, 47 GB), from 15:07:41 to 17:42:07, 154 minutes in all.
Synthesis took 13 s, the layout flow to the GDS about 3 minutes and the ECO
stage about 3 minutes, and the flow reproduced R34's routed DEF bit for
bit. The four sign-off runs took the times given in the table below, at 4
jobs each, with the two revisions side by side. The machine's used memory
peaked at 43.6 GB, sampled every 30 s, at 16:58, while the released
revision's release run and the ECO's release run overlapped.

==================  ===========  ==============  ==========================================
Run                 Revision     Time            Verdict
==================  ===========  ==============  ==========================================
``--record``        released     64 min          SIGNOFF PASS, 28 passed
``--release``       released     63 min          SIGNOFF PASS, 29 passed
``--record``        ECO          76 min          SIGNOFF PASS, 29 passed
``--release``       ECO          72 min          SIGNOFF PASS, 30 passed
==================  ===========  ==============  ==========================================

The verdict lines read::

    SIGNOFF PASS pbs_shredder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbs_shredder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbs_shredder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbs_shredder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs' record checks passed 18 of 18 and 19 of 19 items against
the rows that the record runs had written. The ECO's frozen check passed
12 of 12 items, its clock tree item with the nine new flops only. The
figures of the record runs are given in the table below.

============================  ====================  ====================
Figure                        R34                   E6
============================  ====================  ====================
Setup at SS, func             +2.8 ps               +2.8 ps
Hold at FF, func              +10.1 ps              +7.1 ps
Setup at SS, shift            +4,399 ps             --
Register skew at SS           23.6 ps               24.4 ps
Placed cells                  119,254               119,453
Utilization                   60.87%                60.91%
Cell area                     19,086.4 um2          19,109.8 um2
Synthesized cells             93,035                93,384
Timed endpoints               149,701               149,746
Exceptions, excepted ends     9, 168                --
Coverage, lines / branches    99.62% / 99.13%       99.93% / 99.49%
Mutants, all / control        93.3% / 100%          90.0% / 95.0%
Static IR drop                2.46% (17.2 mV)       2.46% (17.2 mV)
Power, sustained workload     126.3 mW              126.3 mW
ECO changes (goal)            --                    232 (199, 29, 4)
Router markers, DRC           0, 0                  0, 0
============================  ====================  ====================

Sign-off's goal counts 199 + 29 + 4 = 232 changes where the region check
counts 228, because the 4 moved cells were also resized.

The ECO configuration's mutation check keeps four survivors, 10 and 23 as
in the released configuration, and two of its own draw. Survivor 91 holds a
granted lane's far bit at 0, which the bench's dispatch cases do not reach.
The dispatch unit check fails it at cycle 47 of seed 1 (a lane granted with
its oldest record 9 ahead), and ``eco-unit-mutant`` now requires that.
Survivor 24 inverts ``!hold_more[l]`` in the token pop of group 3
(``rtl/pbs_group.sv``, line 327). It has no test that kills it yet.

The command's exit status was not 0, for two faults of the Makefile of that
commit, which later commits mend. Its verdict check matched the whole last
line against ``SIGNOFF PASS`` and so failed on all four passing runs, and
the ECO's own scripts waited on the released ones, which fail on the listed
overflow, so ``make -k`` skipped them. They were run by hand afterwards in
the same build, with the same targets.

5. Own scripts
==============

The released revision's own scripts ran inside ``make signoff`` from 17:21
to 17:41, 20 minutes with the views. Their results are given in the table
below.

==============================  ======================================================
Script                          R34
==============================  ======================================================
Floorplan and scan rules        all rules passed
Cell mix                        SLVT 14.05% of cells (limit 28%)
Outline                         utilization 60.87% (bound 70%)
Clock tree                      skew 24.4 ps, insertion 311.4 ps, gate offset 85.2 ps,
                                leads 41.9, 38.9 and 34.8 ps at least, PASS
Routed layout, func             FAIL on 2 tracks of overflow (listed), setup +0.9 ps,
                                hold at FF +10.0 ps
Routed layout, shift            PASS, scan enable setup +6,375 ps, hold +100.2 ps at FF
Equivalence                     EQUIVALENT
Scan shift                      16 chains, 37,120 bits, 0 mismatches
Four-state reset                0 of 656 unknown, RTL and netlist
Oldest-sequence flops           PASS
Lane trace                      0 mismatches, cycles 2 to 14,137
Constraint reads                PASS, nine reads
Views                           PASS
==============================  ======================================================

The ECO revision's own scripts were run by hand after ``make signoff``, in
the same build and with the targets that its ECO group names, from 17:43 to
17:57, 13 minutes 26 seconds. Their results are given in the table below.

==============================  ======================================================
Script                          E6
==============================  ======================================================
Scan shift                      16 chains, 37,264 bits, 0 mismatches
Four-state reset, netlist       PASS
Clock tree                      skew 25.8 ps, insertion 312.9 ps, gate offset 85.2 ps,
                                leads 42.0, 38.9 and 34.8 ps at least, PASS
Cell mix                        SLVT 14.06% of cells
Routed layout, func             FAIL, no overflow line to read (listed), setup +0.9 ps,
                                hold at FF +7.4 ps
Routed layout, shift            PASS
Region check                    199 added, 29 resized, 4 moved, 25 rewired, none
                                outside the framer, no pin on a clock net, PASS
Equivalence to the patched RTL  EQUIVALENT
Lane trace, ECO netlist         0 mismatches, cycles 2 to 14,137
Dispatch unit check             UNIT PASS on seeds 1 to 3
Unit self-test                  release 1.1 patch fails, 1,020 mismatches
ECO bench self-test             released RTL fails the three dispatch cases
Views                           PASS
==============================  ======================================================

6. Not run and open
===================

The ECO stage was not run again on R33 with this release's patch and
repair. The patch on R33 with the repair of release 1.1 ended at -28.1 ps
in the layout timer, and on C32 at -30.2 ps, so the ECO closes only on a
released layout that holds the reserve. The global-route overflow of R34
(2 tracks) stays open, and the ECO's incremental global route gives no
figure to check. Survivors 10 and 24 have no killing test. The head step
of the far test is exact only while each group head moves by at most one
a cycle and stays within 14 of the merge head, which the unit bench's
stimulus keeps to and does not break.
