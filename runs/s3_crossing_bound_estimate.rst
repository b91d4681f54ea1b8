.. ===========================================================================
.. s3_crossing_bound_estimate.rst
.. Synthesis estimate under the narrowed crossing bounds
.. ===========================================================================

============================================================
S3 to S10: synthesis estimate under narrowed crossing bounds
============================================================

1. Runs
=======

Commit ``6da5175`` narrowed the two crossing bounds from whole clocks
(``-from [get_clocks clk_ring] -to [get_clocks clk_core]`` and back) to the
84 handshake registers of the ring node. The synthesis estimate of the
layout then moved from -2 ps to -33 ps, while the placed and routed timing
of R32 and R33 improved on R29.

Every run below is the synthesis rule of ``tools/`` on the RTL of commit
``eaaea6d``, with only the func constraints changed (``make synth
SYNTH_DIR=... SYNTH_SDC=...``), each into a build folder of its own. The
synthesis script asks for 4 threads, and the runs were held to 3 cores (S3,
S4, S10) or 2 (S5 to S9). Synthesis gives the same netlist at any thread
count, and each run took 26 to 37 s of CPU.

=====  ===================================================================
Run    Func constraints
=====  ===================================================================
S3     Parent of ``6da5175``, bounds between the clocks
S4     ``6da5175``, bounds from the handshake registers' clock pins
S5     S3 with S4's register bounds added
S6     S4 with the core side bounded from ``clk_core`` as a clock
S7     S4 with the handshake registers named as cells
S8     S4 with clock-level hold false paths added both ways
S9     S4 with the ring ports' input delay at 4,990 ps
S10    Committed constraints, registers named bit by bit (``b82409e``)
=====  ===================================================================

2. Results
==========

The results are given in the table below. The estimate is the miss of the
clock by the synthesis estimate of the layout, and WNS, TNS and the failing
ends are those of the timing report (ideal clocks, wires by fan-out).

=====  ===========  ======  =========  =====  ========  ==========  =====  ==========
Run    Estimate ps  Cells   Area um2   Gates  WNS ps    TNS ps      Ends   Netlist
=====  ===========  ======  =========  =====  ========  ==========  =====  ==========
S3     -2           92,815  31,845.8   3,042  -320.3    -521,519    3,877
S4     -33          93,063  31,858.0   3,038  -174.0    -124,631    2,237  released
S5     +1           93,355  31,859.5   3,038  -189.6    -67,506     1,033
S6     +1           93,072  31,854.8   3,042  -237.5    -152,706    2,993
S7     -33          93,063  31,858.0   3,038  -174.0    -124,631    2,237  as S4
S8     -33          93,063  31,858.0   3,038  -174.0    -124,631    2,237  as S4
S9     -33          93,063  31,858.0   3,038  -174.0    -124,631    2,237  as S4
S10    -33          93,063  31,858.0   3,038  -174.0    -124,631    2,237  as S4
=====  ===========  ======  =========  =====  ========  ==========  =====  ==========

S4 rebuilds the released netlist of ``build/synth`` byte for byte. The worst
estimated paths of S3 and S4 are all inside ``clk_core``::

    S3  u_framer/mode[1] to u_framer/remaining[17]                 -1.6 ps
    S4  gen_lane[0].u_lane/head_q[2] to .../landed_q[0]            -33.2 ps
    S4  u_framer/mode[0] to u_framer/remaining[11]                 -33.1 ps
    S4  gen_group[5].u_group/fetch_seq[0] to .../clockgate$_36/ENA -30.5 ps
    S4  gen_lane[0].u_lane/p1_offset[1] to .../position_q[3]       -29.9 ps

No failing end of any run lies in the ring node or in ``u_config``, and no
path between the clocks is among them.

3. Cause
========

The estimate follows the form of the bound between the clocks and not a
crossing path. Synthesis times setup alone. It budgets two clocks between
which no setup time counts each on its own, and otherwise maps them as one
timing system. With a bound at the level of the clocks in at least one
direction (S3, S5, S6) the estimate is -2 to +1 ps. With bounds from the
registers alone (S4, S7 to S10) it is -33 ps, whether the registers are
named by cell or clock pin and whether or not hold is cut between the clocks
(S8). A change that reaches no critical path (S9) leaves the netlist as it
is. The change moves the whole ``clk_core`` mapping (248 more cells, other
worst paths in the lanes, framer and groups), which is why the miss appears
far from the ring node.

The narrowed bounds also have one local effect. The 32 bits of
``u_config.cfg_rdata`` lose their 4 clock gates whenever the core side's
handshake registers are named (S4, S5, S7), because synthesis keeps the
enable multiplexer of a register whose paths carry an exception. That costs
about 12 um2 and does not touch a critical path.

4. Fix
======

The constraints are not at fault, and are left as committed. The register
bounds are what sign-off needs, so that any other path between the clocks is
timed as synchronous and fails. S5 and S6 reach the better estimate only by
bounding every path from one clock to the other again, which would hide a
new crossing from synthesis, the layout flow and sign-off alike. The miss
did not carry into layout: the flow's own final setup was +9.7 ps on R29 and
+22.1 ps on R32, and sign-off's +17.3 ps on R29 and +20.6 ps on R33.

A bound between the clocks for synthesis alone would need the synthesis
script to tell the constraints who reads them, which is a change in
``tools/`` and was not made. Neither S5 nor S6 was laid out, so whether
their better estimate would survive placement is unknown.
