.. ===========================================================================
.. README.rst
.. Table of runs
.. ===========================================================================

=============
Table of runs
=============

Each run that decided something is listed in the table below, with the
title and section of its record. Slack is in ps, setup at SS and hold at FF.
Runs marked sign-off or timing give sign-off's figures on extracted
parasitics. The others give the layout flow's own timer, with a 5% derate and
22 ps setup and 8 ps hold uncertainty. Overflow is the global route's, in
tracks, and DRC counts the router's markers. Cells is the area of the
standard cells alone, without the macros. All is the area of the standard
cells and the macros together, as synthesis and the placement report give
it. A run that has only one of the two figures shows ``--`` in the other.
Every timing figure rests on the macros' typical-only views and is an
estimate. Runs and the findings of the design review are both numbered with
the letter R, and are told apart by the words run and finding (run R12,
finding R12).

===  ==========  ==================  ======  ======  =======  ========  ===  =========  =======  ==============================================================
Run  Date        Stage reached       WNS ps  TNS ps  Hold ps  Overflow  DRC  Cells um2  All um2  Record
===  ==========  ==================  ======  ======  =======  ========  ===  =========  =======  ==============================================================
S1   2026-12-23  synthesis, 8 lanes  +1      --      --       --        --   24,752     54,035   Synthesis trial for N_LANES, section 2
S2   2026-12-23  synthesis           -4      --      --       --        --   --         31,865   P1: first placement, 4 lanes, section 2
P1   2026-12-23  placement           +14.7   0       --       not run   --   --         35,624   P1: first placement, 4 lanes, section 3
M1   2026-12-23  mutants             --      --      --       --        --   --         --       P1: first placement, 4 lanes, section 5
M2   2026-12-23  mutants             --      --      --       --        --   --         --       P1: first placement, 4 lanes, section 5
C1   2026-12-23  clock tree          -282.8  --      --       --        --   --         --       C1 to C4: first clock trees, section 2
C2   2026-12-23  clock tree          -73.5   --      +11.7    --        --   --         --       C1 to C4: first clock trees, section 4
C4   2026-12-23  clock tree          +1.3    0       +5.5     --        --   --         --       C1 to C4: first clock trees, section 4
R1   2026-12-23  detailed route      --      --      --       69        636  --         --       R1 to R9: first routed layouts, section 2
R2   2026-12-23  detailed route      --      --      --       --        955  --         --       R1 to R9: first routed layouts, section 2
R3   2026-12-23  GDS, timing         --      --      -94.8    63        0    --         --       R1 to R9: first routed layouts, section 4
R4   2026-12-23  GDS, timing         +22.2   0       -23.1    59        0    --         --       R1 to R9: first routed layouts, section 4
R5   2026-12-23  GDS, sign-off       +16.8   0       -0.4     50        0    19,203     --       R1 to R9: first routed layouts, section 6
R6   2026-12-23  clock tree          +0.1    --      +5.5     90        --   --         --       R1 to R9: first routed layouts, section 5
R7   2026-12-23  GDS                 +8.9    0       +10.2    50        0    --         --       R1 to R9: first routed layouts, section 6
R8   2026-12-23  GDS, IR             +15.9   0       +5.3     26        0    --         --       R1 to R9: first routed layouts, section 6
R9   2026-12-23  GDS, sign-off       +17.1   0       +5.7     31        0    19,208     --       R1 to R9: first routed layouts, section 6
R10  2026-12-23  GDS                 +16.0   0       --       11        0    --         --       R10 to R14: global-route overflow and macro clock, section 2
R11  2026-12-23  GDS                 +15.4   0       +6.6     15        0    --         --       R10 to R14: global-route overflow and macro clock, section 3
R12  2026-12-23  GDS                 +16.0   0       +6.0     53        0    --         --       R10 to R14: global-route overflow and macro clock, section 2
R13  2026-12-23  GDS                 --      --      --       --        --   --         --       R10 to R14: global-route overflow and macro clock, section 3
R14  2026-12-23  GDS, sign-off       +14.7   0       +6.8     3         0    18,918     --       R10 to R14: global-route overflow and macro clock, section 4
R15  2026-12-24  GDS                 +12.1   --      +7.1     3         0    --         --       R15 to R21: cause of the last overflow, section 1
R16  2026-12-24  GDS                 +11.2   --      +8.6     10        0    --         --       R15 to R21: cause of the last overflow, section 1
R17  2026-12-24  GDS                 +11.0   --      +8.6     3         0    --         --       R15 to R21: cause of the last overflow, section 1
R18  2026-12-24  GDS                 +2.5    --      +7.2     5         0    --         --       R15 to R21: cause of the last overflow, section 1
R19  2026-12-24  GDS                 +22.5   --      +6.7     3         0    --         --       R15 to R21: cause of the last overflow, section 3
R20  2026-12-24  GDS                 +22.8   --      +6.4     9         0    --         --       R15 to R21: cause of the last overflow, section 1
R21  2026-12-24  GDS                 +3.6    0       --       7         0    --         --       R15 to R21: cause of the last overflow, section 4
R22  2026-12-24  GDS                 +13.9   0       +5.5     18        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 2
R23  2026-12-24  GDS                 +19.6   0       +6.5     28        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 3
R24  2026-12-24  GDS                 +14.5   0       +6.8     27        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 3
R25  2026-12-24  GDS                 +15.4   0       +6.7     24        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 3
R26  2026-12-24  GDS                 +14.2   0       +5.3     16        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 3
R27  2026-12-24  GDS                 +8.6    0       +7.0     16        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 3
C11  2026-12-24  GDS                 +4.6    --      +6.4     --        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 4
C12  2026-12-24  GDS                 +11.1   --      +5.8     --        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 4
C13  2026-12-24  GDS                 +4.5    --      +7.9     --        0    --         --       R22 to R28: R19's floorplan with both causes fixed, section 4
R28  2026-12-24  GDS, sign-off       +11.2   0       +7.3     8         0    19,233     36,527   R22 to R28: R19's floorplan with both causes fixed, section 4
Q1   2026-12-24  synthesis           +0.9    --      --       --        --   --         31,906   Q1: equivalence points of the RTL check, section 4
R29  2026-12-25  GDS, sign-off       +17.3   0       +5.9     14        0    --         --       R29 to R33: the netlist with unit paths and release 1.1, section 2
C14  2026-12-25  GDS                 +3.5    --      +9.6     13        0    --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
C15  2026-12-25  GDS                 +3.7    --      +9.5     4         0    --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
C16  2026-12-25  GDS                 +26.0   --      +10.3    3         0    --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
C17  2026-12-25  clock tree          --      --      --       --        --   --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
C18  2026-12-25  clock tree          --      --      --       --        --   --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
R32  2026-12-25  GDS                 +22.1   --      +9.9     4         0    --         --       R29 to R33: the netlist with unit paths and release 1.1, section 3
C19  2026-12-25  GDS                 --      --      --       --        --   --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
C20  2026-12-25  clock tree          --      --      --       --        --   --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
C21  2026-12-25  clock tree          --      --      --       --        --   --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
C22  2026-12-25  GDS                 +15.6   --      +10.9    1         0    --         --       R29 to R33: the netlist with unit paths and release 1.1, section 4
R33  2026-12-25  GDS, sign-off       +20.6   0       +10.8    1         0    19,159     36,453   R29 to R33: the netlist with unit paths and release 1.1, section 5
E1   2026-12-24  ECO, GDS            -63.4   --      +7.0     --        0    --         --       E1 and E2: dispatch ECO on the routed layout, section 2
E2   2026-12-24  ECO, sign-off       +10.0   0       +1.0     --        0    --         --       E1 and E2: dispatch ECO on the routed layout, section 5
E3   2026-12-24  ECO, GDS            -16.3   --      -2.7     --        0    --         --       E1 and E2: dispatch ECO on the routed layout, section 5
R30  2026-12-25  global route        -8.9    -8.9    +7.8     6         --   --         --       R30 and R31: bank pin side, M8 offset and the west band, section 5
R31  2026-12-25  global route        -2.2    -2.2    +6.5     1         --   --         --       R30 and R31: bank pin side, M8 offset and the west band, section 5
M3   2026-12-25  mutants             --      --      --       --        --   --         --       M3 to M9: the two mutation survivors, section 2
M4   2026-12-25  mutant proofs       --      --      --       --        --   --         --       M3 to M9: the two mutation survivors, section 3
M5   2026-12-25  mutant proofs       --      --      --       --        --   --         --       M3 to M9: the two mutation survivors, section 3
M6   2026-12-25  mutant model check  --      --      --       --        --   --         --       M3 to M9: the two mutation survivors, section 4
M7   2026-12-25  mutant model check  --      --      --       --        --   --         --       M3 to M9: the two mutation survivors, section 4
E4   2026-12-25  ECO, timing         +12.8   --      +5.9     --        0    --         --       E1 and E2: dispatch ECO on the routed layout, section 6
E5   2026-12-25  ECO, sign-off       -15.9   -89.3   +10.8    1         0    --         --       E1 and E2: dispatch ECO on the routed layout, section 7
C23  2026-12-25  GDS                 +12.0   --      +10.5    2         0    --         --       C23 to C32: macro clock leads at the tree builder, section 4
C24  2026-12-25  GDS                 +7.9    --      +10.3    4         0    --         --       C23 to C32: macro clock leads at the tree builder, section 4
C25  2026-12-25  GDS                 +17.8   --      +9.3     2         --   --         --       C23 to C32: macro clock leads at the tree builder, section 4
C26  2026-12-25  GDS                 +13.5   --      +10.7    2         --   --         --       C23 to C32: macro clock leads at the tree builder, section 4
C27  2026-12-25  GDS                 +5.6    --      +10.8    1         --   --         --       C23 to C32: macro clock leads at the tree builder, section 4
C28  2026-12-25  GDS                 +5.6    --      +10.8    1         --   --         --       C23 to C32: macro clock leads at the tree builder, section 4
C29  2026-12-25  GDS                 +17.8   --      +9.3     2         0    --         --       C23 to C32: macro clock leads at the tree builder, section 4
C30  2026-12-25  GDS                 +17.9   --      +11.1    2         0    --         --       C23 to C32: macro clock leads at the tree builder, section 4
C31  2026-12-25  GDS                 +13.3   --      +11.5    4         --   --         --       C23 to C32: macro clock leads at the tree builder, section 4
C32  2026-12-25  GDS                 +17.9   0       +11.1    2         0    --         --       C23 to C32: macro clock leads at the tree builder, section 5
M8   2026-12-25  bank invariant      --      --      --       --        --   --         --       M3 to M9: the two mutation survivors, section 5
M9   2026-12-25  bank invariant      --      --      --       --        --   --         --       M3 to M9: the two mutation survivors, section 5
S3   2026-12-25  synthesis           -2      --      --       --        --   --         31,846   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
S4   2026-12-25  synthesis           -33     --      --       --        --   --         31,858   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
S5   2026-12-25  synthesis           +1      --      --       --        --   --         31,860   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
S6   2026-12-25  synthesis           +1      --      --       --        --   --         31,855   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
S7   2026-12-25  synthesis           -33     --      --       --        --   --         31,858   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
S8   2026-12-25  synthesis           -33     --      --       --        --   --         31,858   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
S9   2026-12-25  synthesis           -33     --      --       --        --   --         31,858   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
S10  2026-12-25  synthesis           -33     --      --       --        --   --         31,858   S3 to S10: synthesis estimate under narrowed crossing bounds, section 2
R34  2026-12-25  GDS, sign-off       +2.8    0       +10.1    2         0    19,086     36,381   R34 and E6: release 1.2, section 4
E6   2026-12-25  ECO, sign-off       +2.8    0       +7.1     --        0    19,110     36,404   R34 and E6: release 1.2, section 4
R35  2026-12-26  GDS                 +5.1    0       --       1         --   --         --       R35 to R37, E7 and E8: release 1.3, section 3
E7   2026-12-26  ECO                 +7.9    --      +8.7     --        --   --         --       R35 to R37, E7 and E8: release 1.3, section 4
R36  2026-12-26  GDS                 +14.2   0       --       17        --   --         --       R35 to R37, E7 and E8: release 1.3, section 3
R37  2026-12-26  GDS, sign-off       +17.6   0       +10.9    12        0    19,190     36,484   R35 to R37, E7 and E8: release 1.3, section 5
E8   2026-12-26  ECO, sign-off       +11.0   0       +8.2     --        0    19,216     36,510   R35 to R37, E7 and E8: release 1.3, section 5
===  ==========  ==================  ======  ======  =======  ========  ===  =========  =======  ==============================================================

The main figures of the last whole sign-off runs, R37 for the released
revision and E8 for the ECO revision, are kept in ``runs/signoff.csv``, one
row set for each. The file is generated by ``signoff run
signoff/pbs_shredder.toml --record`` and ``signoff run
signoff/pbs_shredder_eco.toml --record``, and the check ``record`` compares
later runs with it.
