.. ===========================================================================
.. r30_bank_pin_side.rst
.. Overflow causes of R28 and their fixes
.. ===========================================================================

=======================================================
R30 and R31: bank pin side, M8 offset and the west band
=======================================================

1. Runs
=======

R28 ends global routing 8 tracks over on 8 gcell edges (record "R22 to R28:
R19's floorplan with both causes fixed", section 4). This record measures
the spread of that figure, traces the nets on the 8 edges and fixes their
causes in one run (R30). R31 repeats R30 with a correction of its fences
(section 5). R29 is R28's floorplan on the netlist that carries every cell
under its unit's path. R30 and R31 take R29's netlist (synthesis in the
worktree gave the same file) from the floorplan to the end of the
global-route stage on 6 threads. R28 and R29 ran on 8 threads, so the
comparison with them includes the difference of the thread count.

2. Spread of the global route
=============================

R28's clock tree database was routed by the global-route stage of the flow
three times, each on 2 threads with a seed of the global router, and once
without a seed. The run without a seed gives R28's figures exactly, so this
stage does not depend on the thread count here. The results are given in the table
below, in tracks over the adjusted capacity, each on as many edges.

=======  ============  ================  ============
Seed     First routes  End of the route  End of stage
=======  ============  ================  ============
none     11,120        8                 8
1        11,147        6                 6
2        11,160        8                 7
3        11,172        7                 5
=======  ============  ================  ============

One placement therefore ends at 5 to 8 tracks, and the router's own spread
is about 3 tracks. Most of the spread of 3 to 28 tracks over R15 to R27
therefore comes from the placements and not from the router. Every route ends with edges at the pin
edge of group 4's high bank (x = 178.4 to 179.6 µm, y = 65.5 to 70.7 µm)
and with one or two at group 0's banks in the upper row (x = 157 to
185 µm, y = 109 to 114 µm).

3. Nets on R28's edges
======================

The nets of R28's congestion report at the end of the stage were traced to
their drivers and loads and to the registers of their cones. They are given
by edge in the table below.

==================  ============================  ==========================================
Edge (µm)           Place                         Nets
==================  ============================  ==========================================
43.9 and 44.5,      Lane 2 channel, write data    Lane 2 only: write data bits 80 to 87, 98
23.9                rows                          and 220, driven from inverters in the band
                                                  at x = 58 to 66 µm to ``wd_in`` of both
                                                  halves; ``slot_row`` flops in the channel;
                                                  a ``head_q`` buffer (46 loads); the
                                                  ``scan_en`` buffer of lane 2's clock gates
179.0, 70.1         Group 4 high bank, pin edge   Group 4 read address from ``fetch_lane``,
                                                  its gate placed at (184.2, 17.8), south of
                                                  the bank row; ``buffer_count`` and clock
                                                  gate enables; a clock leaf net
179.0 and 179.6,    Group 4 high bank, pin edge   Group 4 ``buffer_count`` to ``slot`` and
70.7                                              to its clock gate (3 nets)
238.8, 70.7         Group 6 low bank, pin edge    Group 6 write data bits 62 and 63; group 4
                                                  slots to ``u_output``; crossbar
                                                  ``second_valid``; a lane 2 tuple buffer
157.3, 109.4        Group 0 low bank, back edge   Group 0 ``token_present``; lane 0 tokens to
                                                  groups 1 and 3; lane 0 tuple bits to the
                                                  crossbar
43.9, 157.9         Lane 0 channel, read data     Lane 0 ``rd_out`` of both halves to their
                    rows                          capture flops (12); lane 0 write data (4);
                                                  two buffers of 39 and 42 loads
==================  ============================  ==========================================

Four of the 8 edges lie under the M8 strap pair at y = 69.6 to 71.5 µm,
and lane 0's edge touches the pair at y = 156.0 to 157.9 µm. In R28 only 2 to 57 of a group's 76 write data flops
and 0 to 46 of its 76 live read capture flops lay in its channel, which
the rest of the group logic and the crossbar filled to 50 to 60%. The band
west of the lane 0 and 2 channels held 55 to 65% cell density, while the
band at x = 56 to 96 µm and y = 88 to 112 µm held mostly 1 to 25%.

4. Causes and fixes (R30)
=========================

Four causes were fixed in R30, each sized from the netlist or the macro
placement:

* Bank pin side. The write data flops of each group, the gates between them
  and ``wdata_in``, the flops that capture ``rdata_out`` and the tie cells on
  constant bank pins are found from the bank pins and fenced into the
  channel between the group's two banks (408 cells a group).
* Group channel. The channel is as wide as the largest group's fenced cells
  need at the placement density of 0.60 over the bank height, 5.346 µm
  (5.518 µm as placed) against 12 µm, and the gap between groups takes the
  rest of the 36 µm pitch.
* M8 strap offset. The grid script sets the offset where the fewest macro
  pins on live nets lie under the strap pairs: 10.32 µm with 104 pins, all
  on bank write data rows, against 4.0 µm with 692 pins, 492 of them lane
  read and write data.
* West band. The band west of x = 43.33 µm, outside the dispatch region,
  is limited to the core's mean cell density of 42.9% during global
  placement.

The dispatch region is sized from every cell under ``u_framer.u_dispatch``
(1,249 cells, 203.8 µm²) at the placement density with a tenth of its sites
free for the ECO, 12.0 x 31.4 µm against 12.0 x 15.5 µm. The design plan,
sections 6.6 and 7, gives the derivations. The floorplan and scan check
passes every rule on the placed layouts of R30 and R31, and its self-test
passes.

5. Result
=========

R30 halves the first routes of R29 and ends the stage at 6 tracks. Its 6
edges lie over group 3's high bank under the M8 pair at y = 120.3 µm, and
every net on them is a tie net of that bank's constant write data::

    srcs: net:net16989 net:net16991 net:net16992
    comment: capacity:2 usage:3 congestion:1
    bbox = (287.2800, 120.2700) - (287.8500, 120.8400) on Layer -

Repair had rebuilt those tie cells after global placement as new cells,
which join no group, and the fence kept them out of the channel, so they
stood on the bank's back side. The clock tree buffers of the fenced write
data flops were kept out in the same way, and those flops were the latest
registers of the tree (343.3 ps against a mean of 304.2 ps for the other
registers, placement estimate at SS). The register spread grew to
58.7 ps.

R31 therefore fences the clock gates that drive fenced flops alone with
them, removes the group fences before legalization, and sets every tie
cell on a macro pin beside its pin. The runs are compared with R28 and R29
in the table below. Route and stage are the overflow in tracks at the end
of the first route and of the stage. Skew is the tree builder's, and spread
is the register spread of the macro clock step, both at SS. Setup is the
worst slack of ``clk_core`` and of the ``scan_in`` path group (path delay),
and hold that of ``clk_core``, all in ps.

====  ======  =====  =====  =====  ======  =========  ========  =========  =======  ========
Run   First   Route  Stage  Skew   Spread  CTS setup  CTS hold  GRT setup  scan_in  GRT hold
====  ======  =====  =====  =====  ======  =========  ========  =========  =======  ========
R28   11,120  8      8      19.1   26.9    -36.7      +5.7      +10.7      -17.0    +7.8
R29   14,451  14     12     29.3   35.5    -2.1       +6.1      +9.5       +22.5    +8.3
R30   7,528   6      6      50.2   58.7    -16.0      +5.1      +2.5       -8.9     +7.8
R31   8,963   2      1      35.7   35.9    -33.0      +5.3      +1.9       -2.2     +6.5
====  ======  =====  =====  =====  ======  =========  ========  =========  =======  ========

R31's last edge lies in lane 0's channel at (43.9, 177.3), in the write
data rows of its buffer halves, where the write data takes every M4 track.
Its nets are all lane 0's: write data (11), four buffers of 44 to 64
loads, a capture multiplexer output and a clock net of 8 loads::

    violation type: Horizontal congestion
        comment: capacity:18 usage:17 congestion:1
        bbox = (43.8900, 177.2700) - (44.4600, 177.8400) on Layer -

The first route of R31 ended at 2 edges on group 4's high bank pin edge
at y = 77.5 µm, under the M8 pair over the bank write data rows, with a
lane 3 tuple bit and a group 4 capture flop's output.

Neither run was taken to detailed routing. R31 leaves 1 track of
overflow, its ``clk_core`` setup at the global-route stage is 7.6 ps below
R29's, and its macro clock step leaves five macro clock pins outside their
lead windows (lane 2's half 0 at 19.3 ps and lane 3's schema table at
16.2 ps are the farthest). The branch keeps R31's scripts.

6. Not run
==========

Detailed routing, the routed repair and every sign-off check were not run
on R30 or R31, and neither was the clock tree check, whose lead windows
R31 misses. The static IR drop with the new M8 offset was not measured.
No seeded global routes of R30 or R31 were run, so their figures carry the
spread of section 2. R29's edges and R30's first-route edges were not
traced. A whole run on R29's netlist and thread count with only one of the
four fixes was not made, so the share of each fix in the result is not
known.
