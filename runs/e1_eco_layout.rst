.. ===========================================================================
.. e1_eco_layout.rst
.. Dispatch ECO on the released routed layout
.. ===========================================================================

==================================================
E1 and E2: dispatch ECO on the routed layout
==================================================

1. Run
======

E1 brings the changed dispatch rule of the ECO revision into the routed
layout of run R27 with ``make eco``, on 4 threads. The patched RTL is
synthesized whole, and the patch script maps the changed cone of
``u_framer.u_dispatch`` into the routed netlist by random simulation of both
netlists (8192 patterns, checked on 32768 others). The change needs no new
register. The new cells are legalized with every other cell locked, their
nets are routed incrementally, and the framer is then repaired. The stage
took 200 s from the copy of the released database to the GDS, and 247 s
with the synthesis.

The cell changes are given in the table below, as sign-off's frozen check
counts them (logic cells only).

=============================  =====
Change                         Cells
=============================  =====
Added                          70
Resized (LVT to SLVT)          108
Moved                          0
Removed                        0
Left in place without loads    20
Nets routed again              160
=============================  =====

The 20 gates whose loads the patch moved to new nets stay in place, so
that no start cell is removed. The 100 fill cells under the new cells were
taken out. Every added or resized cell belongs to ``u_framer`` and lies in
the box of the released framer cells, and 21 of the added cells lie in the
dispatch region. The router ended with no violation.

With 2048 patterns the patch passed its own search but failed the check
on fresh patterns at 100 clock-gate enables. A net that is rarely 1 had
matched the wanted function on every pattern. At 8192 the search and the
check agree.

2. Timing
=========

The worst slacks of the layout flow's timer on extracted parasitics are
given in the table below, in ps.

=================  ========  =======  ========  =======
Step               Setup SS  Hold SS  Setup FF  Hold FF
=================  ========  =======  ========  =======
After routing      -93.0     +9.8     +117.5    +7.0
After repair       -63.4     +9.8     +117.5    +7.0
=================  ========  =======  ========  =======

Repair swapped 137 framer gates on failing paths to SLVT, 29 of them patch
cells (-93.0 to -69.0 ps), and raised 4 patch cells by one drive strength
(to -63.1 ps). A second round of sizing made the worst slack worse and was
taken back. Setup still fails at SS on the enables of five clock gates of
the dispatch registers, from -63.4 ps (``clockgate$_27``) to -43.9 ps. Each
of these paths runs from the merge head through the new test of the oldest
sequence number and the lane choice to the gate's enable, whose clock
comes about 40 ps before the registers' and whose setup time is 40.8 ps.
The worst one is shown below.

.. code-block:: text

   Startpoint: u_framer.u_dispatch.merge_head[1]$_DFF_P_
   Endpoint: clockgate$_27 (rising clock gating-check end-point clocked by clk_core)
     276.1 ^ u_framer.u_dispatch.merge_head[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     359.4 v u_framer.u_dispatch.merge_head[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     437.0 ^ _100281_/Y (INVx1_ASAP7_75t_SL)
     562.4 ^ _117360_/Y (AO32x1_ASAP7_75t_SL)
     576.5 v u_framer.eco_cell42/Y (INVx2_ASAP7_75t_SL)
     644.6 ^ u_framer.eco_cell45/SN (FAx1_ASAP7_75t_SL)
     798.0 ^ u_framer.eco_cell137/Y (INVx2_ASAP7_75t_SL)
     956.3 v _145216_/Y (AO21x2_ASAP7_75t_SL)
     958.2 v clockgate$_27/ENA (ICGx1_ASAP7_75t_L)
     894.8   data required time
     -63.4   slack (VIOLATED)

Between dispatch registers the worst path, from ``lane_held[2]`` to
``lane_outstanding[25]``, meets with 16.3 ps, and the paths from the merge
head to ``lane_oldest`` meet with 16.7 ps. The shortfall lies only on the
clock-gate enables. A register on the result of the new test, one per
lane, would take the subtraction and the test off these paths.

3. Checks
=========

The project's own scripts on the ECO layout (``make eco-own-scripts``)
ended as given in the table below.

=======================  ======  ==================================================
Check                    Result  Figures
=======================  ======  ==================================================
Scan shift               pass    16 chains, 27,197 flops, 0 mismatches
Reset, netlist           pass    no unknown output after reset
Clock tree               fail    skew 24.2 ps, insertion 275.5 ps, macro leads
                                 from -12.9 ps (as on R27 itself)
Cell mix                 pass    SLVT 15.57% of the cells
Routed layout            fail    func setup at SS -55.96 ps, hold at FF +2.76 ps,
                                 0 router violations, shift mode passes
Region                   pass    178 cells added, resized or moved
Equivalence              pass    EQUIVALENT against the patched RTL
=======================  ======  ==================================================

The routed-layout check reads the parasitics of the flow's final report,
which give 7 ps less setup shortfall and 4 ps less hold margin than the
repair step's own extraction.

4. Sign-off
===========

Four checks of sign-off were run on E1 one at a time, each with ``--only``
under the ECO configuration, with the results given in the table below.

=========  ======  ======  =========================================================
Check      Result  Time s  Figures
=========  ======  ======  =========================================================
frozen     pass    354     ports, pins, pin order, outline, placement and clock tree
                           unchanged; 70 cells added, 108 resized, 0 moved, 0 removed
routing    pass    1051    no open, short or rule violation
slack      fail    1104    setup at SS -45.6 ps (22 of 60,583 endpoints, 359 ps in
                           all), hold at FF +5.4 ps, every other item met
equiv      pass    133     every output, register and macro input proved equal to
                           the resynthesized netlist
=========  ======  ======  =========================================================

Sign-off's failing path at SS is the path of section 2, from
``merge_head[1]`` to ``clockgate$_27/ENA``, with an arrival of 948.1 ps
against a required time of 902.6 ps. The structure, rtl, clocks and
electrical checks were not run on E1, and neither was a whole sign-off.
The gates left without loads (section 1) may show in structure.

5. E2, the registered far test on R28
=====================================

Because of E1's setup miss, the RTL patch registers the far test: one flop
a lane, loaded at each edge with the test of the oldest record that the
lane holds after the edge against the present merge head (design plan,
section 10). E2 runs ``make eco`` with that patch on the released layout of
R28. The patch script maps the four new registers to scan flops, clocks each
from the leaf of the dispatch clock gates that it feeds, and stitches all
four into chain 1 at one link, ahead of ``u_framer.slice_entry[0][3]``. The
repair first puts loads far from their driver behind a buffer beside it,
and then swaps framer gates on failing paths to SLVT. The stage took 229 s.
A third run (E3) clocked the new registers from the nearest leaf of a
dispatch register instead, and was taken back. The three runs are compared
in the table below, with the sign-off figures where a whole run was made
and the layout flow's extracted figures otherwise.

====  ======  =========  =====  ========  =======  ==============  ===========
Run   Start   Changes    Flops  Setup SS  Hold FF  Register skew   Kept
====  ======  =========  =====  ========  =======  ==============  ===========
E1    R27     178        0      -45.6     +5.4     --              no: setup
E2    R28     198        4      +10.0     +1.0     52.3 ps         yes
E3    R28     --         4      -16.3     -2.7     --              no: timing
====  ======  =========  =====  ========  =======  ==============  ===========

E1's figures are sign-off's slack check, E2's the whole sign-off run and
E3's the flow timer after repair. E2's 198 changes are 149 added and 49
resized cells, with none moved or removed. The leaf of the clock gates
arrives about 40 ps ahead of the registers' clock, which gives the far-test
paths into the gate enables the time that they need, and widens the
register skew of the own clock tree check to 52.3 ps against its 40 ps.
Sign-off's clock checks pass with a skew of 50.2 ps.

E2's whole sign-off run ends in SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 704 s
    PASS  slack        36 of 36 items passed, 827 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pbs_shredder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own scripts on E2 pass for scan shift (16 chains, 27,201 flops, 0 of
37,184 bits wrong), the reset simulation on the netlist, cell mix (16.09%
SLVT), the routed-layout check (setup at SS +10.8 ps, hold at FF +1.8 ps),
the equivalence proof against the patched RTL, the lane trace on the ECO
netlist (0 mismatches) and the region check's self-test. The clock tree
check fails on the register skew, and the region check fails on 17 gates
resized to SLVT that lie inside the framer's region but that its ownership
rule does not place under ``u_framer``. Both stand in signoff/pending.


6. E4, the framer-confined ECO on R29
=====================================

6.1 Cause and change
--------------------

E2's patch could tap any net of the design with a matching value, and its
repair could swap any gate of a framer list inferred from fan-out. The
region check compared masters and places only. Synthesis now names every
cell under its unit's path, so framer membership is taken from the name
(``u_framer.``). The patch taps only nets driven by framer cells, and a
framer input only where the value comes from a register or port outside
the framer. It moves only framer pins, and every new cell and net is named
under ``u_framer``. The new registers are linked into the scan chain
between two framer flops, and each is clocked from the leaf net of the
nearest dispatch register. The repair sizes framer gates (SLVT twin, then
one drive strength up), moves the slack-rich framer loads of wide framer
drivers behind buffers, and adds hold buffers on framer nets.

E4 runs ``make eco`` on the layout of R29, the release netlist with unit
paths on the release floorplan, on 4 threads. The stage took 128 s from
the copy of the released database to the GDS. The patch report gives the
figures below.

.. code-block:: text

   changed       204
   registers     4
   cells added   167
   nets tapped   101, 7 of them inputs of u_framer. driven outside it
   pins moved    59, every one under u_framer.
   cells unloaded 38

The 7 inputs are ``cfg_hold`` (the top's gate on ``u_config.load`` and
``pending``), the release flop of lane 1, and 5 nets of layout buffers and
a remapped gate that carry ``u_input`` values into the framer. The far
flops sit on ``clknet_leaf_91_clk_core`` (lanes 0, 2 and 3) and
``clknet_leaf_95_clk_core`` (lane 1), and enter chain 1 ahead of
``u_framer.short_hold[22]``, which takes chain 1 from 1,808 to 1,812 flops.

Two earlier forms of the search failed their checks. On 8192 uniform
patterns the check on fresh patterns left 22 compare points wrong. On
32768 uniform patterns the patch passed its own check, but sign-off's equiv
check found 318 framer registers whose next state differed, with an
all-zero counterexample: ties between the lane counters are seldom reached
by uniform patterns. The search now runs on 32768 patterns, a quarter of
them mostly 0 and a quarter mostly 1, and is checked on 65536.

6.2 Repair
----------

The repair log of E4 reads as follows.

.. code-block:: text

   Setup round 1: 35 ends under 2.0 ps, 73 framer gates tried, 43 changed, worst -59.8 ps.
   Setup round 8: 1 ends under 2.0 ps, 14 framer gates tried, 0 changed, worst -23.1 ps.
   Setup: 4 framer drivers split, worst 8.3 ps.
   Setup: 50 framer gates changed, 12 of them to a larger cell.
   Hold: 3 buffers on framer nets.

Sizing alone stopped at -23.1 ps, and the load splits then met the last
path. The 15 hold ends under 9 ps at FF that lie outside the framer were
listed and left as they are. The layout timer read -84.2 ps of setup at SS
after routing and +7.9 ps after repair, and +6.1 ps of hold at FF both
times. The router ended with no violation.

6.3 Results
-----------

The runs are compared in the table below. E2's figures are from its whole
sign-off run on R28, and E4's from sign-off's frozen and slack checks, the
region check and the own clock tree check on R29.

==============================  ==============  ==============
Figure                          E2 (R28)        E4 (R29)
==============================  ==============  ==============
Cells added                     149             174
Cells resized                   49              37
Cells moved                     0               5
Cells rewired                   not checked     57, all framer
Changes outside the framer      17 unowned      0
Far-flop clock leaf             gate leaf       register leaf
Register skew, own check        52.3 ps         40.0 ps
Setup at SS                     +10.0 ps        +12.8 ps
Hold at FF                      +1.0 ps         +5.9 ps
==============================  ==============  ==============

The worst hold path of E4 at FF is a lane path that the ECO does not
touch.

.. code-block:: text

   Startpoint: gen_lane[2].u_lane.rec_q[20]$_DFF_P_
   Endpoint: gen_lane[2].u_lane.desc_seq[1][3]$_DFFE_PP_
                                           0.0059   slack (MET)

R29's whole sign-off run reads the same hold slack (+5.911 ps), so the
ECO leaves hold at FF where the release has it, 0.1 ps short of +6 ps.
Inside the framer the layout timer's worst hold at FF is +9.5 ps
(``u_framer.rec[13]`` scan input). The scan link from the far flops into
``u_framer.short_hold[22]`` got one of the three hold buffers and has
+20.8 ps. E2's worst hold path was not kept with its record. On the
register leaf the worst far-flop path at SS, from ``far[0]`` into
``u_framer.clockgate$_4/ENA``, has +150.0 ps in the layout timer, so the
early leaf of the clock gates is not needed.

6.4 Checks
----------

The checks that were run on E4 are given in the table below.

=========================  ======  ==========================================================
Check                      Result  Figures
=========================  ======  ==========================================================
Sign-off equiv             pass    6 of 6 items, 62 s
Sign-off frozen            pass    12 of 12 items, 144 s: 174 added, 37 resized, 5 moved,
                                   0 removed, 350 nets rerouted, V7 to M9 unchanged
Sign-off slack             pass    36 of 36 items, 477 s: setup at SS +12.8 ps, hold at
                                   FF +5.9 ps
Region check               pass    211 counted against 300, 146 in dispatch_region, none
                                   outside the framer
Region self-tests          pass    moved lane cell and rewired lane register both fail
                                   the module item and are named
Own clock tree             fail    register skew 40.0 ps and insertion 279.5 ps pass,
                                   fakeregfile lead 7.6 ps fails as on R29
Equivalence (own script)   pass    EQUIVALENT against the patched RTL, with scan_en and
                                   test_mode at 0
=========================  ======  ==========================================================

6.5 Not run
-----------

The whole sign-off was not run on E4. The scan shift, reset, cell mix,
routed-layout and lane trace scripts were not run on it. The RTL checks,
which the layout does not change, pass: ``eco-unit`` on seeds 1 to 3, and
``eco-bench`` (sign-off's design and bench checks, 0.9406 fields per lane
and cycle). A run with the far flops on the clock gates' leaf on R29 was
not made.

7. E5, the ECO on the release 1.1 layout R33
============================================

7.1 Run
-------

E5 runs ``make eco`` on R33 with the scripts of E4, on 4 threads. The stage
took 3 minutes 11 seconds from the ECO synthesis to the GDS. The patch adds
181 cells (83 in the dispatch region) and changes 341 nets. It taps 124
nets, 13 of them framer inputs driven outside the framer, and moves 74 pins,
every one under ``u_framer``. The far flops sit on ``clknet_leaf_234_clk_core``
(lanes 0 and 1) and on a leaf behind two leaf delays (lanes 2 and 3), the
nearest leaves of dispatch registers.

7.2 Repair
----------

After routing, the patch left the layout timer at -106.3 ps of setup at SS.
E4's repair, with 80 framer gates changed at most, reached -30.9 ps, and
-25.8 ps with 100. The worst paths ran from ``merge_head[3]``, a dispatch
flop that the far test loads with 13 pins (305 ps of slew, 189 ps of
delay), to the enables of two framer clock gates, whose clock arrives about
80 ps before the registers', and from ``lane_held`` to ``lane_outstanding``
through the outstanding-count adders. Three steps were added to the repair:

* Framer flops that start a failing path with a slew of 150 ps or more
  become ``SDFHx4_ASAP7_75t_SL`` first (one flop on E5).
* A framer register that still ends a failing path gets a buffer at its
  clock pin, if its own paths have the slack, and keeps it only if the
  worst slack rises (2 buffers on E5). Keeping every buffer that helped its
  own end took hold at FF to -0.4 ps, and was not kept.
* Moves of framer launch registers to earlier clock nets were tried and
  taken out: one moved ``lane_held[3]`` onto a net behind a clock gate, and
  sign-off's equiv check found that register's next state changed.

The repair log of E5 reads as follows.

.. code-block:: text

   Setup: 1 loaded framer flops made SDFHx4_ASAP7_75t_SL.
   Setup round 1: 100 ends under 2.0 ps, 107 framer gates tried, 79 changed, worst -68.0 ps.
   Setup: 4 framer drivers split, worst -31.7 ps.
   Setup: 80 framer gates changed, 10 of them to a larger cell.
   Setup round 1 of the capture clocks: 2 buffers, worst -22.8 ps.
   Hold round 1: 2 ends under 9.0 ps at FF, 2 buffers, worst 10.8 ps.
   max at slow: worst slack -24.61 ps
   min at fast: worst slack 10.92 ps

The last 24.6 ps lie on ``merge_head[3]`` to ``u_framer.clockgate$_134`` and
``$_135`` (enable), the far test's term of the dispatch gate enables, which
the registered form was to take off the gates (section 5). E4 met the same
paths on R29 with 50 gates changed. The 300-cell goal leaves no room for the
sizing that these paths would need, and E5 misses setup.

7.3 Checks
----------

The region check on E5 reads::

    added          189       0
    removed          0     244
    resized         69       0
    moved            3       0
    rewired         67       0
    169 changed logic cells in dispatch_region
    0 changed cells in other units, 0 unattributed
    PASS  count    258 logic cells added, resized or moved, limit 300
    ECO_REGION PASS

The other own scripts gave the results in the table below.

==========================  ======  ========================================================
Check                       Result  Figures
==========================  ======  ========================================================
Scan shift                  pass    16 chains, 27,201 flops, 37,184 bits, 0 mismatches
Reset on the netlist        pass    0 unknown data bits of 656 at the end
Clock tree                  fail    register skew 27.7 ps, insertion 276.1 ps, leads of
                                    lane 0's buffer half (14.7 ps) and schema table
                                    (30.6 ps) low, as on R33
Cell mix                    pass    SLVT 9.74% of cells
Routed-layout check         fail    func setup at SS -24.6 ps, 1 track of overflow in the
                                    repair's global route (as R33), hold at FF +8.1 ps,
                                    router 0 violations, shift mode passes
Equivalence (own script)    pass    EQUIVALENT against the patched RTL
Lane trace                  pass    0 mismatches from cycle 2 to cycle 14,137
Dispatch unit, ECO bench    pass    eco-unit on seeds 1 to 3, self-test fails the released RTL
==========================  ======  ========================================================

7.4 Sign-off
------------

The ECO configuration's ``--record`` run (3 jobs) wrote E5's rows of
``runs/signoff.csv``. A first such run was ended by the kernel's
out-of-memory killer after 40 minutes, when two further sign-off runs
started beside it, and was run again. It ended as follows::

    OPEN  slack        35 of 36 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 6781 s
    PASS  mutants      2 of 2 items passed, 6840 s
    SIGNOFF OPEN pbs_shredder_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_fields_per_lane_cycle=0.9406 bench_latency_cycles=12 ...

The figures of that run, read from its ``report.json``, are given in the
table below. Sign-off's goal counts 189 + 69 + 3 = 261 changes, where the
region check counts 258, because the 3 moved cells were also resized and
the region check counts such a cell once.

============================  ====================
Figure                        E5, ``--record``
============================  ====================
Setup at SS, func             -15.9 ps, open
Hold at FF, func              +10.8 ps
Register skew at SS           27.3 ps
Placed cells                  119,583
Utilization                   61.03%
Cell area                     19,178.8 um2
Synthesized cells (ECO RTL)   93,341
Coverage, lines / branches    99.92% / 99.49%
Mutants, all / control        93.3% / 100%
Static IR drop                2.43% (17.0 mV)
Power, sustained workload     126.9 mW
Cells added, resized, moved   189, 69, 3
Router markers, DRC           0, 0
============================  ====================

The run under the release bars (4 jobs, 5,123 s, at most 23.8 GB) ran
beside it and ended as follows::

    FAIL  slack        35 of 36 items passed, 1230 s
            fail setup/func/SS: -0.015893 ns (at least 0), u_framer.u_dispatch.lane_outstanding[14]$_DFF_P_/QN to u_framer.clockgate$_136/ENA; 9 of 60586 endpoints miss, by 0.08925 ns in all [open: ...]
    FAIL  record       16 of 19 items passed, 0 s
            fail eco_cells_changed: 261, recorded as 198 (within 3.96)
            fail excepted_endpoints: 168, recorded as 202 (within 0.02)
            fail setup_slack_ns: -0.015893, recorded as 0.009973 (within 0.0148)
    SIGNOFF FAIL pbs_shredder_eco (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Its record check compared E5 with E2's rows, which the ``--record`` run had
not yet replaced. The setup miss is listed in ``signoff/pending``, and the
release bars fail any open item.

7.5 Not run
-----------

No form of the patch with fewer cells was tried, and the far flops were not
tried on the clock gates' leaf on R33. The ECO views (``make views-eco``)
were not written for E5.

