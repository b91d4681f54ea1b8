.. ===========================================================================
.. r22_floorplan_causes.rst
.. Fixed R19 floorplan and the released layout R28
.. ===========================================================================

==================================================
R22 to R28: R19's floorplan with both causes fixed
==================================================

1. Runs
=======

Every run below starts from the floorplan of R19 (record "R15 to R21: cause
of the last overflow", section 3). The dispatch region is sized to its cells
at half density, 12 x 15.5 um at the west edge and centred in the band, and
4,156 rail via stacks are removed from the lane channels, so that only those
on the middle strap pair remain. Both faults of R19 are fixed as well. For
the overflow edge on the M6 pad of a VDD stack over a bank, the grid
connects M2 to M5 on the M3 and M4 grid alone, with
``add_pdn_connect -layers {M2 M5} -ongrid {M3 M4}``. For the setup miss
at sign-off, each scan chain starts on the free flop of its region nearest
its ``scan_in`` pin, ``scan_in[15]`` and ``scan_out[15]`` move to the
north edge with the ring group, and the func SDC of the layout flow keeps
its setup false path from ``scan_en`` alone. The flow therefore times
``scan_in`` as sign-off does.

R22 to R26 ran in scratch copies on 4 threads, with the netlist from before
the synthesis change of record "Q1: equivalence points of the RTL check".
R27 is the main build on 8 threads, with the netlist of that change and the
RTL change that closes the stream and link ports one cycle ahead of their
units' reset (commit ``65e954d``). The runs are compared with R14 and R19 in
the table below.

====  =========================================  ========  ========  ===  ========  =======  ==============
Run   Change                                     First     Overflow  DRC  Setup ps  Hold ps  Kept
====  =========================================  ========  ========  ===  ========  =======  ==============
R14   (reference)                                9,124     10 to 3   0    +12.2     +7.1     --
R19   dispatch region, rail stacks               --        3 to 3    0    +22.5     +6.7     no
R22   R19 with both faults fixed                 14,898    25 to 18  0    +13.9     +5.5     no
R23   R22, ``scan_in`` without setup check       13,658    40 to 28  0    +19.6     +6.5     no
R24   R22 on R14's power grid                    14,858    40 to 27  0    +14.5     +6.8     no
R25   R22, soft blockages in the gaps between    15,205    28 to 24  0    +15.4     +6.7     no: overflow
      the bank groups
R26   R22, dispatch region of 60 x 92.8 um       10,347    22 to 16  0    +14.2     +5.3     no
R27   R22 on the current netlist and RTL         12,175    17 to 16  0    +8.6      +7.0     yes
====  =========================================  ========  ========  ===  ========  =======  ==============

First is the overflow of the global router's first routes, before its
congestion iterations, in tracks. Overflow is given, as in the record
before, at the end of the first global route and at the end of the
global-route stage after the timing repair. Slack is the flow's final report
for R22 to R27, and the slack after the routed repair for R14 and R19. On
R22 to R27 the two differ by 0.2 ps at most. R14's figures come from the
flow's log of R14's inputs on 8 threads, and R19's are those of its record,
which gives no first-route figure. Every timing figure is an estimate on the
macros' typical-only views.

2. Remaining overflow
=====================

The first routes of R22 overflow by 14,898 tracks, against 9,124 on R14. The
router's iterations bring this to 25 tracks, and the stage ends at 18 tracks
on 18 gcell edges. Seventeen of those edges are horizontal. Eleven lie in
the gcell row at y = 114.0 um over the upper bank row, from x = 163 to
266 um. Six lie in the column at x = 179 um, along the pin edge of the hi bank
of group 0 (five edges, y = 112 to 134 um) and of group 4 (one edge). The
last is vertical, in lane 2's channel. Two edges of R22's congestion report
read::

    violation type: Horizontal congestion
        srcs: net:net15242 net:net17537
        comment: capacity:1 usage:2 congestion:1
        bbox = (195.5100, 114.0000) - (196.0800, 114.5700) on Layer -
    violation type: Horizontal congestion
        srcs: net:_016194_ net:_046214_
        comment: capacity:1 usage:2 congestion:1
        bbox = (178.9800, 114.0000) - (179.5500, 114.5700) on Layer -

The nets on these edges include broadcast nets of the crossbar
(``u_crossbar.gen_group[*].gen_lane[*].second_tuple``) and the groups'
``token_present`` nets, besides lane ``tuple_q`` nets and clock gate
enables. Their route guides cross the bank row on M6. The row at
y = 114.0 um lies under the M8 strap pair at y = 113.1 and 114.5 um, whose
M5 to M8 stacks take M6 tracks (record "R15 to R21: cause of the last
overflow", section 2).

R27's 16 edges lie mostly elsewhere. Twelve are in the north channels of
lanes 0 and 1 (x = 44 and 141 to 143 um, y = 157 to 178 um), two are in the
row at y = 114.0 um, and two are over the lower bank row. The nets on R27's
edges were not traced.

The count varies between runs of nearly the same layout. Over R15 to R27 the
stage ended at 3 to 28 tracks, so R14's 3 tracks was partly placement noise,
and one run cannot rank two close floorplans.

3. Result
=========

R23 and R24 ended at 40 to 28 and 40 to 27 tracks, within the spread of
section 2. The soft blockages in the gaps between the bank groups (R25)
ended at 28 to 24 tracks, did not help and were not kept. The old dispatch
region (R26) ended at 22 to 16, no higher than R22, so the small region is
kept for its other gains and not for the overflow. R23 ended 5.7 ps ahead of
R22 in setup, but R22's worst path runs from lane 2's ``index_q[3]`` to its
schema table and not from ``scan_in``, so the difference lies in the layouts
and not in the check.

R27's floorplan is kept for the release. It gives back the room that the old
region held empty beside the input pins, the flow times ``scan_in`` as
sign-off does, and its 17 to 16 tracks are the lowest of the runs with R19's
floorplan. Detailed routing ended with no marker. The worst setup path of
R27's final report lies in the framer::

    Startpoint: u_framer.mode[1]$_DFFE_PP_
    Endpoint: u_framer.remaining[16]$_DFFE_PP_
    Path Group: clk_core
                                      8.56   slack (MET)

The overflow stays an open item with R27's figure of 16 tracks on 16 edges,
all of which still have free tracks. The requirement of no overflow stands
in signoff/pending.

4. R28, the released layout
===========================

R28 keeps R27's floorplan and netlist and changes the clock tree stage. The
macro clock script clocks each macro's clock gate from a tap buffer of its
own on a tree net chosen by its arrival at SS, so that every macro clock pin
lands inside the lead window of its macro type (design plan, section 8),
and the repair after the tree aims at 12 ps of setup margin. Three trials on
a scratch build (C11 to C13) led to the last change, which pulls a pin that
leads by more than twice the guard above its aim back toward it: in C12 the
tap of lane 0's buffer half 1 lay 144 um away on a trunk net, and its lead
came out at 88.5 ps once routed against 78 ps by the placement estimate, past
the window's top of 88 ps. The trials are compared with R27 and R28 in the
table below, with leads in ps ahead of the mean register clock at SS.

====  ============  =============  ============  =====  ========  =======  ==========
Run   Buffer        Schema         Bank          Skew   Setup ps  Hold ps  Clock tree
      halves        tables         halves        ps                        check
====  ============  =============  ============  =====  ========  =======  ==========
R27   -12.9 to --   -10.6 to 44.2  11.8 to 46.2  --     +8.6      +7.0     fail
C11   37.7 to 87.7  40.5 to 45.4   34.1 to 70.7  30.2   +4.6      +6.4     pass
C12   38.3 to 88.5  40.8 to 45.8   34.4 to 69.9  31.4   +11.1     +5.8     fail
C13   38.1 to 69.0  29.5 to 40.8   32.6 to 68.6  31.5   +4.5      +7.9     fail
R28   38.4 to 67.4  40.4 to 45.8   33.9 to 52.6  30.1   +16.4     +7.4     pass
====  ============  =============  ============  =====  ========  =======  ==========

The windows are 30 to 88 ps for the buffer halves, 32 to 54 ps for the
schema tables and 24 to 172 ps for the bank halves. R27's figures are those
of the clock tree check on its routed layout, which listed the lane 0 and 1
buffer halves and lane 0's schema table as late (the largest buffer-half
lead was not read). C13 widened the guard at
the window's top and pushed lane 1's schema table below its window, so it
was taken back. Slack is the flow's final report.

R28 was run from commit ``ccb0796`` on 8 threads. Its global route ends at
8 tracks on 8 gcell edges (11,120 tracks in the first routes), the lowest of
the runs on the current netlist, and detailed routing ends with no marker.
The edges are single and horizontal, at the west mouths of the lane channels
(x = 44 um) and along the pin edges of the lower bank row (x = 179 and
239 um). The floorplan and scan check passes every rule on R28's placed
layout. The clock tree check reads::

    clk_core skew, registers                           30.1   <= 40              PASS
    clk_core insertion, largest                       274.5   <= 350             PASS
    clk_core lead fakeram7_64x256, smallest            38.4   30 to 88           PASS
    clk_core lead fakeram7_64x256, largest             67.4   30 to 88           PASS
    clk_core lead fakeregfile_128x64, smallest         33.9   24 to 172          PASS
    CLOCK_TREE PASS

The whole sign-off run on R28 (``--record``) and the run under the release
bars both end in SIGNOFF PASS. Lines of the first::

    PASS  slack        36 of 36 items passed, 728 s
    PASS  ir           2 of 2 items passed, 3406 s
    PASS  drc          3 of 3 items passed, 3684 s
    SIGNOFF PASS pbs_shredder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are setup +11.2 ps at SS and hold +7.3 ps at FF in func mode,
register skew 29.0 ps, IR drop 2.48%, 124.98 mW on the sustained workload,
117,019 placed cells and 0 DRC violations. A whole run on R27 was stopped
after 77 minutes, once its crossing check had failed on the ring
handshake's entry, whose registers synthesis now names after the ports they
drive. That entry was renamed, and the check then passed on R27.

R28 is the released layout. Its overflow stays open in signoff/pending.

5. Not run
==========

No sign-off check was run on R22 to R26, and R27's sign-off and floorplan
check figures are not in this record. Global routes with other seeds were
not run, so the spread of the overflow rests on separate runs alone. R23 to
R26's congestion reports were read for the place of their edges only, and
their nets were not traced.
