.. ===========================================================================
.. r10_overflow_and_macro_clock.rst
.. Global-route overflow and the macro clock lead
.. ===========================================================================

=================================================
R10 to R14: global-route overflow and macro clock
=================================================

1. Runs
=======

R9 left two targets of the specification open: global routing ended 31
tracks over capacity on 30 gcell edges, and the macro clock pins arrived
with the registers instead of about 35 ps ahead (design review R12). Each run
below takes the netlist of S2 through the whole layout flow on 8 threads,
except R13 (6 threads), from the floorplan to the GDS in about three to five
minutes. Figures marked extracted come from the clock tree script on the
routed layout and its parasitics at SS, and the others are the layout flow's
own. R10 and R14 were kept, and R11, R12 and R13 were taken back. The runs
are compared in the table below.

====  =====================================  ========  =====  =======  ========  =========  ==============
Run   Change                                 Overflow  DRC    Skew ps  Lead ps   Insertion  Kept
====  =====================================  ========  =====  =======  ========  =========  ==============
R9    (reference)                            31 / 30   0      30.9     -1.2      265.6      --
R10   pins east of the lane tiles; global    11 / 11   0      30.3     0.5       264.2      yes
      router reserve 15% on M5 to M7
R11   R10, and each macro gate's clock       15 / 15   0      54.7     44.7      289.7      no: skew
      moved up to three tree levels
R12   soft blockages in the tile gaps        53 / 53   0      --       --        --         no: overflow
R13   latency targets on the lane macro      --        --     20.8     8.4       332.1      no: insertion
      clock pins for the tree builder
R14   R10, and faster macro clock branches   3 / 3     0      34.8     34.5      270.3      yes
====  =====================================  ========  =====  =======  ========  =========  ==============

Overflow is tracks over the global router's adjusted capacity and the gcell
edges that hold them. Skew is over the register clock pins, lead is the
mean of the macro clock pins ahead of the mean register clock, and
insertion the latest register clock, all extracted at SS. R9, R10, R11, R13
and R14 were measured with the clock tree script; R12 was judged on its
global route alone.

2. Overflow
===========

On R9 the edges over capacity lay in three places: beside the south-edge
test pins, which stood at the middle of the edge and so faced lane 3's
channel (12 edges, where the clock root and the scan nets climbed through
the channel); at the pin edges of the lane buffers; and beside the via
stacks that join the M5 straps to M8. All were on M6 and M4, and the router
reported free tracks on every one. The lane buffers take M1 to M4, so over
them M6 is the only horizontal layer.

Over the lane buffers most of the M6 wire belonged to nets that touch no
macro: 29.7 mm of the 37.4 mm of global-route guides on M6 over the buffers
(R9), mostly lane logic in the 12 um gap between two tiles wired to the
channels beside it. R12 put soft placement blockages over those gaps (hard
ones stopped detailed placement, whose row-end cells lie under them). The
logic moved into the channels instead, and the overflow rose to 53 tracks,
so R12 was taken back.

R10 moved the ring and test pins to the 24 um just east of the lane tiles,
the nearest strip of each edge with no macro beside it, and lowered the
global router's reserve on M5 to M7 from the platform's 25% to 15%. Those
layers carry no cell pin, and on R9 every edge over the adjusted capacity
still had free tracks and detailed routing ended with no marker. The overflow fell to 11 tracks on 11 edges, most
beside the M5-to-M8 via stacks. R14, which adds the macro clock branches of
section 3, ends with 3 tracks on 3 edges, all in the channels of lanes 0 and
2 (x = 43.9 to 50.2 um), and detailed routing with no marker. The
requirement of no overflow is still not met, and stands in signoff/pending.

3. Macro clock lead
===================

Each macro is clocked through a clock gate of its own, and the tree builder
balances the macro pins with the registers by the buffers it puts in front
of and behind those gates. Two ways to take the pins earlier failed.

- R6 (record "R1 to R9: first routed layouts", section 5) moved each macro clock pin, of 25 fF, to the
  input of its leaf buffer. That loaded a net that also clocks registers,
  and made both later.
- R11 moved each gate's clock pin, of about 1 fF, to the net up to three
  levels above, whichever brought its pins nearest 35 ps ahead. The mean
  lead reached 44.7 ps, but the nets that the gates left came earlier and
  those that took them later, and the register skew rose from 30.3 to
  54.7 ps, over the specification's 40 ps.
- R13 gave the tree builder a latency target on the twelve lane macro clock
  pins. It built them early, but the whole tree came about 60 ps later
  (insertion 332.1 ps against 265.6 on R9), and the mean lead was 8.4 ps.

R14 keeps the tree and makes each macro's branch faster instead
(``flow/macro_clock.tcl``, plan section 8). For each gate it times every
combination of a faster SLVT gate, the gate's clock taken one level up, and,
for a bank pair, the buffer behind the gate bypassed, and keeps the one
nearest 35 ps ahead. A move up is refused where it would widen the register
spread by more than 3 ps (10 of 20 were refused). The flow's log reads, at
its placement estimate::

    Macro clock lead before: mean -0.9 ps, -6.7 to 13.7 ps; register spread 23.0 ps.
    Macro clock lead after: mean 27.0 ps, 14.6 to 37.3 ps; register spread 25.8 ps;
      20 gates, 19 swapped, 10 clocks moved up (10 refused for the spread),
      8 output buffers bypassed, 8 buffers removed.

On the extracted layout the clock tree script gives::

    clk_core   registers      27113     235.5     254.1     270.3      34.8
    clk_core   macros            44     202.2     219.6     232.5      30.3
    clk_core skew, registers                   34.8   <= 40              PASS
    clk_core macro lead, mean                  34.5   25 to 45           PASS
    clk_core macro lead, smallest              21.6   25 to 45           FAIL
    clk_core macro lead, largest               51.9   25 to 45           FAIL

The mean lead meets the plan's 35 ps; single pins lie from 21.6 to 51.9 ps,
outside the script's 10 ps band, and that stands in signoff/pending. The
clock tree stage inserted 4,202 hold buffers, against 6,277 on the same
netlist with the tree alone, and the layout holds 117,416 logic cells
against 120,778 on R9.

4. Sign-off on R14
==================

The whole sign-off ran on R14 (layout of commit ``c422045``, 4 jobs, 53
minutes) with ``--record``, which wrote runs/signoff.csv. It passed 26
checks, among them the function checks (bench, coverage, mutants, gatesim),
the layout checks (placement, macros, grid, routing, drc, lvs, ir, power)
and every timing check, and ended::

    PASS  slack        36 of 36 items passed, 541 s
    PASS  clocks       16 of 16 items passed, 1558 s
    PASS  ir           2 of 2 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 3151 s
    ERROR equiv        0 of 1 items passed, 55 s
            error run: [[inserted]] hold: ICGx1_ASAP7_75t_SL/SE matches no
            input port, INSTANCE/PIN or CELL/PIN of the final netlist
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row
            pbs_shredder:record: remove the row
    figures: ... power_mw=124.51 ... setup_slack_ns=0.014688 hold_slack_ns=0.006795 ...

The comparisons (equiv, rtl) stopped on a hold entry for a gate cell that
the layout did not use. Once the RTL's clock gates were held by instance
(commit ``bcd076c``), both passed on the same layout, 6 of 6 items each, and
the record row was removed from signoff/pending. The project's own scripts
on R14 gave: SLVT 13.09% of 117,416 logic cells, utilization 60.59%, the
routed-layout check passed in both modes (hold at FF +2.05 ps at its own
extraction), the equivalence proof passed, the scan shift passed all 16
chains (37,120 bits, no mismatch), both four-state reset runs and the
oldest-sequence flops passed, and the clock tree script failed on the
single-pin macro lead only (section 3).

A second whole sign-off run on the same layout (commit ``4a9a60f``, 4 jobs,
60 minutes with the project's own scripts, ``make signoff``) ended with every
check passed::

    PASS  equiv        6 of 6 items passed, 438 s
    PASS  slack        36 of 36 items passed, 919 s
    PASS  ir           2 of 2 items passed, 1831 s
    PASS  drc          3 of 3 items passed, 3144 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pbs_shredder: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Its figures equal those of the first run (setup at SS +14.7 ps, hold at FF
+6.8 ps, IR drop 2.78%, power 124.5 mW). The project's own scripts gave the
same results as before, and the clock tree script again failed on the
single-pin macro lead alone. The two targets that sign-off does not measure,
no global-route overflow and the single-pin macro lead, stay open in
signoff/pending.

5. Not run
==========

R11, R12 and R13 had no sign-off run. R13's figures of overflow and routing
were not read.
