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

