.. ===========================================================================
.. c23_clock_tree_1_2.rst
.. Macro clock leads at the tree and gated leaves
.. ===========================================================================

==================================================
C23 to C32: macro clock leads at the tree builder
==================================================

1. Runs
=======

Each trial below starts from R33's placement, whose stages were copied
unchanged, and runs the clock tree stage to the GDS on 4 threads, two trials
side by side. C29 and C32 are main builds (``make route``) on 8 threads from
the floorplan, which the changed settings redo. Their placement is R33's
again (legalized HPWL 926,335 µm in both), and C29 gave C25's figures
exactly. C30 reruns C29 from detailed
routing. C32 is the layout of the last commit of this record and is the one
proposed for release. Slack is the layout flow's own at SS (setup) and FF
(hold), skew and leads come from the own clock tree check at SS, and
overflow is the last global-route figure in tracks.

2. Causes
=========

On R33 the macro clock step put a tap buffer for each macro clock gate on
an ungated tree net within 150 µm that had fewer than 8 loads. Near lane 0's
tile, the farthest from the ``clk_core`` pin, every such net was deep and
late, and the best tap gave lane 0's buffer half 9.4 ps of lead on the
placement estimate::

    [WARNING FLW-0947] gen_lane\[0\].u_lane.u_half1.u_ram/clk leads by 9.4 ps, outside 30 to 88 ps less the guard.
    [WARNING FLW-0947] gen_lane\[0\].u_lane.u_schema.u_ram/clk leads by 28.0 ps, outside 32 to 54 ps less the guard.

The leaf balance of R33 delayed 734 leaves on the placement estimate and
measured nothing after. 324 of those delays stood between a clock gate and
its registers, which moves the registers and not the gate. Measured midway
at SS on R33, the framer gates ``u_framer.clockgate$_134`` to ``$_136`` lead
their own registers by 40.6 to 42.4 ps, and ``u_framer.clockgate$_4``, with
a delay behind it, by 71.8 ps. The skew that the delays took out of the register
figure went into launch and enable paths that no check read.

3. Fix
======

Each macro clock pin gets a negative clock latency before the tree is built,
which the tree builder builds into the tree and removes (plan, section 8.4).
The taps after the tree are gone. The leaf balance leaves gated leaves alone,
times the leaves on a global route before and after, reports each changed
leaf and keeps a delay only where its leaf ends later and no later than the
latest register (plan, section 8.5). The own clock tree check judges the
clock gate offset against 100 ps (plan, section 8.6), and its self-test
``clock-tree-offset-selftest`` fails on a copy of the layout whose buffer
behind ``u_framer.clockgate$_134`` stands at the far corner::

    clk_core gate offset, largest                     933.1   <= 100             FAIL
      u_framer.clockgate$_134                                933.1   8 registers
    self-test passed: a gate whose buffer stands far off fails on the gate offset alone

The hold repair after routing works to 11 ps instead of 9 ps (section 4).

4. Trials
=========

The trials are given in the table below. Leads are the smallest of each type
(buffer half, schema table, bank half), and the offsets those of the three
framer gates. A dash marks a figure that was not measured.

===  ==============================================  ======  ======  ====  ================  ============  ========
Run  Change                                          Setup   Hold    Skew  Smallest leads    Framer gates  Overflow
===  ==============================================  ======  ======  ====  ================  ============  ========
R33  release 1.1                                     +15.53  +10.92  27.7  14.7, 30.6, 28.3  40.6-42.4     1
C23  lead targets, leaf gap 20 ps                    +12.02  +10.52  23.6  38.4, 35.3, 38.8  40.5-42.1     2
C24  C23 with a leaf gap of 10 ps                    +7.89   +10.29  24.6  38.7, 35.4, 38.5  40.2-42.2     4
C25  C23 without leaf balance                        +17.84  +9.25   16.6  37.7, 34.6, 38.1  40.4-42.0     2
C26  C23 with a 20 ps setup margin after the tree    +13.50  +10.69  --    --                --            2
C27  SLVT macro clock gates (no leaf reached 20 ps)  +5.58   +10.82  19.1  50.7, 32.4, 27.1  38.0-40.0     1
C28  C27 without leaf balance                        +5.58   +10.82  --    --                --            1
C29  main build, leaf gap 30 ps                      +17.84  +9.25   --    --                --            2
C30  C29 with an 11 ps hold margin after routing     +17.85  +11.10  16.6  37.8, 34.6, 38.1  --            2
C31  C30 with aims 6 ps lower                        +13.34  +11.48  16.8  35.3, 34.4, 22.4  --            4
C32  main build of the last commit                   +17.85  +11.10  16.6  37.8, 34.6, 38.1  40.4-42.0     2
===  ==============================================  ======  ======  ====  ================  ============  ========

On C23 the global-route estimate judged 99 leaves early by 20 ps or more and
each delay helped there (spread 27.3 to 25.7 ps), but the extracted register
skew rose from 16.6 ps (C25) to 23.6 ps. The estimate reads the spread about
1.6 times the extracted one, so the gap is now 30 ps, which no leaf of the
new tree reaches::

    [INFO FLW-0960] Leaf balance: 0 early leaves delayed, 0 kept, 0 gated leaves left. Latest register 355.1 ps, register spread 27.3 ps before and 27.4 ps after.

C27 made the 20 macro clock gates SLVT before the tree, which brought bank
half clock pins down to 27.1 ps, 3 ps above their window, and cost setup, and C31 aimed the buffer
halves and bank halves 6 ps lower, which put the bank halves below their
window. Neither was kept. C28 equalled C27, because the leaf balance of C27
changed nothing. C29 left the core reset input at +9.25 ps of hold after
routing, where R33 had no endpoint between the 9 ps margin and +10.92 ps, so
C30 raised that margin to 11 ps, at 2,185 hold buffers against R33's 1,551.

5. Before and after
===================

The released layout R33 and C32 are compared in the table below.

=========================================  ==================  ==================
Figure                                     R33                 C32
=========================================  ==================  ==================
Setup at SS, flow                          +15.53 ps           +17.85 ps
Hold at FF, flow                           +10.92 ps           +11.10 ps
Setup at SS, own routed-layout check       +16.10 ps           +20.93 ps
Hold at FF, own routed-layout check        +8.08 ps            +7.22 ps
Global-route overflow                      1 track             2 tracks
Router markers                             0                   0
Register skew at SS                        27.7 ps             16.6 ps
Insertion delay at SS, largest             276.1 ps            294.4 ps
Mean register latency at SS                261.4 ps            285.5 ps
Macro clock lead, buffer halves            14.7 to 58.4 ps     37.8 to 53.1 ps
Macro clock lead, schema tables            30.6 to 38.7 ps     34.6 to 45.3 ps
Macro clock lead, bank halves              28.3 to 50.5 ps     38.1 to 44.2 ps
Clock gate offset, largest                 80.7 ps             90.8 ps
Clock buffers of clk_core                  3,977 + 734 delays  4,236
Leaf delays                                734                 0
Hold buffers after routing                 1,551               2,185
Design area                                36,753 µm2          36,877 µm2
=========================================  ==================  ==================

The own clock tree check on C32 reads::

    clk_core skew, registers                           16.6   <= 40              PASS
    clk_core insertion, largest                       294.4   <= 350             PASS
    clk_core gate offset, largest                      90.8   <= 100             PASS
    clk_core lead fakeram7_64x256, smallest            37.8   30 to 88           PASS
    clk_core lead fakeram7_64x28, smallest             34.6   32 to 54           PASS
    clk_core lead fakeregfile_128x64, smallest         38.1   24 to 172          PASS
    CLOCK_TREE PASS

6. Open and not run
===================

C32 ends global routing 2 tracks over, against R33's 1, and so is worse
than the release on that figure. One edge is R33's (x = 163.0 µm,
y = 120.3 µm). The other lies at y = 77.5 µm on the same column beside
group 4's bank, with a capacity of 1 track, and carries two nets from group
4's slot registers to the output unit, whose scan links the clock-leaf
order of the scan chains changed with the new tree. Detailed routing ends
with no marker.

The own routed-layout check reads +7.22 ps of hold at FF on C32, against
+8.08 ps on R33, where the flow's own figure rose from +10.92 to +11.10 ps.
The two timers differ, and the check's figure was not traced to its path.

The tree ends about 24 ps later on average than R33's, because lane 0's
macros are reached only by a late register tree. The lane 0 macros land
short of their aims, and the schema table of lane 0 has 2.6 ps above its
window's low end.

No sign-off run was made on C32, and the ECO was not run on it. The
equivalence, scan, lane trace and reset checks were not rerun. The
global-route estimate of the leaf balance was not compared leaf by leaf with
extraction.
