.. ===========================================================================
.. README.rst
.. Table of runs
.. ===========================================================================

=============
Table of runs
=============

Each run that decided something is listed in the table below, with its
record where one exists. Slack is in ps, setup at SS and hold at FF. Runs
marked sign-off or timing give sign-off's figures on extracted parasitics;
the others give the layout flow's own timer (5% derate, 22 ps setup and
8 ps hold uncertainty). Overflow is the global route's, in tracks, and DRC
the router's markers. Area is the logic cell area in um2. Every timing
figure rests on the macros' typical-only views and is an estimate.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run
(R14). It is generated: ``signoff run signoff/pbs_shredder.toml --record``
writes it, and the check ``record`` compares later runs with it.

====  ==========  ==============  =======  ======  ======  ========  =====  ================  ==========================
Run   Date        Stage reached   WNS ps   TNS ps  Hold    Overflow  DRC    Area um2          Record
====  ==========  ==============  =======  ======  ======  ========  =====  ================  ==========================
S1    2026-12-23  synthesis       +1       --      --      --        --     54,035 (8 lanes)  synth_trial.rst
S2    2026-12-23  synthesis       -4       --      --      --        --     31,865 (4 lanes)  p1_placed.rst
P1    2026-12-23  placement       +14.7    0       --      not run   --     35,624            p1_placed.rst
M1    2026-12-23  mutants         --       --      --      --        --     --                p1_placed.rst
M2    2026-12-23  mutants         --       --      --      --        --     --                p1_placed.rst
C1    2026-12-23  clock tree      -282.8   --      --      --        --     --                c1_clock_tree.rst
C2    2026-12-23  clock tree      -73.5    --      +11.7   --        --     --                c1_clock_tree.rst
C4    2026-12-23  clock tree      +1.3     0       +5.5    --        --     --                c1_clock_tree.rst
R1    2026-12-23  detailed route  --       --      --      69        636    --                r1_route.rst
R2    2026-12-23  detailed route  --       --      --      --        955    --                r1_route.rst
R3    2026-12-23  GDS, timing     --       --      -94.8   63        0      --                r1_route.rst
R4    2026-12-23  GDS, timing     +22.2    0       -23.1   59        0      --                r1_route.rst
R5    2026-12-23  GDS, sign-off   +16.8    0       -0.4    50        0      19,203            r1_route.rst
R6    2026-12-23  clock tree      +0.1     --      +5.5    90        --     --                r1_route.rst
R7    2026-12-23  GDS             +8.9     0       +10.2   50        0      --                r1_route.rst
R8    2026-12-23  GDS, IR         +15.9    0       +5.3    26        0      --                r1_route.rst
R9    2026-12-23  GDS, sign-off   +17.1    0       +5.7    31        0      19,208            r1_route.rst
R10   2026-12-23  GDS             +16.0    0       --      11        0      --                r10_overflow_and_macro_clock.rst
R11   2026-12-23  GDS             +15.4    0       +6.6    15        0      --                r10_overflow_and_macro_clock.rst
R12   2026-12-23  GDS             +16.0    0       +6.0    53        0      --                r10_overflow_and_macro_clock.rst
R13   2026-12-23  GDS             --       --      --      --        --     --                r10_overflow_and_macro_clock.rst
R14   2026-12-23  GDS, sign-off   +14.7    0       +6.8    3         0      18,918            r10_overflow_and_macro_clock.rst
R15   2026-12-24  GDS             +12.1    --      +7.1    3         0      --                r15_overflow_study.rst
R16   2026-12-24  GDS             +11.2    --      +8.6    10        0      --                r15_overflow_study.rst
R17   2026-12-24  GDS             +11.0    --      +8.6    3         0      --                r15_overflow_study.rst
R18   2026-12-24  GDS             +2.5     --      +7.2    5         0      --                r15_overflow_study.rst
R19   2026-12-24  GDS             +22.5    --      +6.7    3         0      --                r15_overflow_study.rst
R20   2026-12-24  GDS             +22.8    --      +6.4    9         0      --                r15_overflow_study.rst
R21   2026-12-24  GDS             +3.6     0       --      7         0      --                r15_overflow_study.rst
Q1    2026-12-24  synthesis       +1       --      --      --        --     31,906 (4 lanes)  q1_equivalence_points.rst
====  ==========  ==============  =======  ======  ======  ========  =====  ================  ==========================
