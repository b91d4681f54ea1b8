.. ===========================================================================
.. r29_release_1_1.rst
.. Netlist with unit paths and the release 1.1 layout
.. ===========================================================================

=======================================================
R29 to R33: the netlist with unit paths and release 1.1
=======================================================

1. Runs
=======

Synthesis now maps every unit as a module, optimises across the borders and
writes the netlist flat with each made-up cell name under its unit's path
(``u_framer.u_dispatch._0157_``), so that the ECO's region rule takes cell
ownership from synthesis. Register names are unchanged. R29 is R28's
floorplan and flow on that netlist. R32 adds the constraint, scan and hold
changes of section 3, and R33 the clock tree changes of section 4. The runs
C14 to C22 are trials of the clock tree on the way. Every run used 8 threads
but for C14 to C22, which used 5 or 6, and R30 and R31, which are in their own
record ("R30 and R31: bank pin side, M8 offset and the west band"). Slack is
the layout flow's own at SS (setup) and FF (hold) unless sign-off is named.

2. Cost of the unit paths (R29)
===============================

The table below compares R29 with a rebuild of R28 from the same commit's
layout inputs, which reproduced R28's figures.

===========================  ==========  ==========
Figure                       R28         R29
===========================  ==========  ==========
Synthesized cells            93,631      92,815
Synthesis estimate, setup    +5 ps       -2 ps
Placed cells                 117,019     117,104
Setup after placement        +16.0 ps    +29.4 ps
Setup after global route     -17.0 ps    +9.5 ps
Setup, final                 +16.4 ps    +9.7 ps
Hold, final                  +7.4 ps     +6.1 ps
Global-route overflow        8 tracks    14 tracks
Register skew (own check)    30.1 ps     40.0 ps
===========================  ==========  ==========

The dispatch region now holds all 1,249 dispatch cells at half density
(12 x 34.0 um, 48.4% of its sites free), where it held the 255 dispatch
flops alone before (12 x 15.5 um).

The whole sign-off run on R29 (4 jobs, 4,031 s) passed 28 checks and failed
one. Its setup at SS was +17.3 ps and its hold at FF +5.9 ps::

    FAIL  electrical   12 of 13 items passed, 1482 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
    SIGNOFF FAIL pbs_shredder (not signed off): 28 passed; failed: electrical

The scan stitch tied ``scan_in[15]`` straight to the first ring flop, and
R28 had passed only because repair had left a buffer there. The own clock
tree check failed on the bank clock pins of groups 0 and 7 (7.6 ps against
24 to 172 ps), whose taps the macro clock step refused because each widened
the register spread past its bound. Every other own script passed on R29.
The peak memory of the sign-off run, summed over its processes every 5 s,
was 24.2 GB.

3. Constraints, scan and hold (R32)
===================================

R32 takes four changes together:

* ``scan_in[15]`` and ``scan_out[15]`` are timed against ``clk_ring`` in both
  modes, and the crossing bounds start at the ring handshake's registers
  alone (interface specification, section 3.3).
* Each ``scan_in`` port gets a buffer of its own at the chain's head.
* The hold repair after routing works to 9 ps, so that hold at FF stays
  above 6 ps at sign-off (R29 with this margin alone gave +9.9 ps of flow
  hold at unchanged setup).
* The M8 straps move to the offset with the fewest live macro pins under
  them (record "R30 and R31", section 4).

The scan swap at the floorplan destroys and creates every flop, which
dropped the bounds that name the handshake registers. A first R32 met the
handshake paths in placement as 10 ns clock paths at -145 ps. The
constraints are now read again after the swap.

4. Clock tree (C14 to C22, R33)
===============================

The tree builder's own skew on the new netlist ranged from 24.5 to 40.4 ps
over nearly equal placements, against 19.1 ps on R28, and its -max_skew of
30 ps bounds nothing, because the reserve that it keeps for routing (43 to
45 ps) already exceeds it. The register skew at the end then passed or
failed by the draw of the placement. The trials are given in the table
below.

=====  ============================================  ========  =========  ======  ========
Run    Change                                        Tree ps   Skew ps    Leads   Overflow
=====  ============================================  ========  =========  ======  ========
R29    (reference)                                   29.3      40.0       fail    14
C14    tree bound 24 ps                              28.9      28.0       pass    13
C15    C14 and the M8 offset                         26.8      35.2       fail    4
C16    M8 offset                                     40.4      45.3       fail    3
C17    C16 and the tool's tree repair at the tree    40.4      --         --      --
C18    C16 and leaf delays of BUFx2                  40.4      --         --      --
R32    section 3                                     37.9      43.2       fail    4
C19    R32 and the tool's tree repair after routing  37.9      --         --      --
C20    R32 and leaf delays of BUFx2 on the driver    37.9      --         --      --
C21    R32 and leaf delays of strong buffers         37.9      --         --      --
C22    C21 and a spread bound of 32 ps for the taps  37.9      27.7       fail    1
=====  ============================================  ========  =========  ======  ========

C14 passed with a tree that was no better than R29's (28.9 ps), so the bound
of 24 ps was not the cause and was not kept. The tool's tree repair gained
4 ps after the tree (C17) and none after routing (C19). Leaf delays of BUFx2
(C18, C20) took far longer than the gaps they were to close: on up to 64
loads each buffer made its leaf the new latest, and the next round delayed
nearly every leaf. Those runs were stopped at the tree.

The kept form (C22, R33) gives each leaf whose registers all arrive 20 ps or
more before the latest register one BUFx6f or BUFx12f on its driver's place,
in two rounds. On C21 the spread before the macro clock taps fell from 39.8
to 21.4 ps with the latest register unchanged. The taps may now widen the
spread up to 32 ps, where their bound was 6 ps over the spread they found,
which had left no room after a good tree. On C22 the routed register skew
was 27.7 ps, and the bank clock pins passed. Two lane macros stayed below
their windows: the buffer half of lane 0 at 14.7 ps against 30 to 88 ps,
and lane 0's schema table at 30.6 ps against 32 to 54 ps. For the first, no
tree net within the step's reach gave more than 9.4 ps on the placement.

5. Release layout R33
=====================

R33 is the main build of commit ``5b74e1c`` on 8 threads, and its DEF equals
C22's byte for byte although C22 ran on 6. The flow ran in 4 minutes 43
seconds from the floorplan. Global routing ends 1 track over on one gcell
edge (x = 163.0 um, y = 120.3 um, beside the back edge of group 0's low
bank), whose nets are a crossbar net, a branch of the scan enable tree and
a repair buffer net. Detailed routing ends with no marker.

The whole sign-off run with ``--record`` (4 jobs) ended as follows, beside
continuous integration and the ECO stage on the same machine::

    PASS  slack        36 of 36 items passed, 752 s
    PASS  coverage     3 of 3 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 1933 s
    PASS  mutants      2 of 2 items passed, 3451 s
    SIGNOFF PASS pbs_shredder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=93035 ... power_mw=126.92 ... setup_slack_ns=0.020586 hold_slack_ns=0.010776 ...

Its other figures are 119,394 placed cells, 60.99% utilization, IR drop
2.43% (17.0 mV), register skew 25.6 ps, coverage 99.62% of lines and 99.13%
of branches, and mutant scores of 93.3% (all) and 100% (control), with the
two survivors of plan section 11.4. Its processes used at most 24.4 GB
together, sampled every 5 s. The run under the release bars (``--release``, 4
jobs, 3,768 s, at most 24.2 GB, beside the ECO's first ``--record`` run)
ended::

    PASS  drc          3 of 3 items passed, 3654 s
    PASS  mutants      2 of 2 items passed, 3768 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pbs_shredder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two runs side by side peaked at 37.6 GB together.

The own scripts on R33 gave the lines below.

.. code-block:: text

   all rules passed                                     (floorplan and scan rules)
   SLVT share of cells         9.65 %   limit 28.00 %   PASS
   Utilization 60.99 % against the bound of 70.00 %: PASS
   clk_core skew, registers                           27.7   <= 40              PASS
   clk_core insertion, largest                       276.1   <= 350             PASS
   clk_core lead fakeram7_64x256, smallest            14.7   30 to 88           FAIL
   clk_core lead fakeram7_64x256, largest             58.4   30 to 88           PASS
   clk_core lead fakeram7_64x28, smallest             30.6   32 to 54           FAIL
   clk_core lead fakeram7_64x28, largest              38.7   32 to 54           PASS
   clk_core lead fakeregfile_128x64, smallest         28.3   24 to 172          PASS
   clk_core lead fakeregfile_128x64, largest          50.5   24 to 172          PASS
   FAIL  global_route_overflow  1 tracks over after the last pass in 5_1_grt.log
   PASS  setup_ss               worst 16.10 ps          (func)
   PASS  hold_ff                worst 8.08 ps           (func)
   Verdict: EQUIVALENT (exit 0)
   16 chains, 27197 flops, 4128 shift cycles, 37120 bits checked, 0 mismatches
   SEQUENCE_FLOPS PASS
   compared from cycle 2 to cycle 14137, 0 mismatches   (lane trace)

The four-state reset simulations on the RTL and the netlist passed (no
unknown data bit of 656 at the end).

6. Not run
==========

C17 to C21 were not routed to the end or were replaced by the next trial
before their own checks ran. The seeds spread of the global router was
measured on R28 only (record "R30 and R31", section 2).
