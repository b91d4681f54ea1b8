.. ===========================================================================
.. synth_trial.rst
.. Synthesis trial at 4 to 8 lanes
.. ===========================================================================

==================================
Synthesis trial for N_LANES
==================================

1. Run
======

The full RTL was synthesized flat at N_LANES = 4, 5, 6, 7 and 8 with the
synthesis rule of ``tools/`` (SS corner, LVT with SLVT allowed, functional
constraints at 740.7 ps, registers kept by name, instantiated clock gates
kept). The RTL was the uncommitted working tree of 2026-12-23 08:51 UTC,
copied before the runs so that all five builds read the same text. Its state
is identified by the first 12 digits of the SHA-256 of the 17
``design.json`` files concatenated in list order, ``9c8c95629c62``. Each build took 36 to 69 s of CPU on 4 threads
and at most 1.3 GB.

The figures below are those of the synthesis netlist. Slack is given two
ways: by the synthesis estimate of the layout (placed wires, buffered high
fan-out nets) and by the synthesis timing report (ideal clocks, wires by
fan-out, no buffering of the nets that are left to layout).

2. Results
==========

The synthesized netlists are summarized in the table below. Cells are
standard cells, clock gates and ties included, macros excluded. Area
includes the macros.

=  =======  ======  =========  =======  =====  ======  ========  ==================  =============  ============
N  Cells    Flops   Inverters  Buffers  SLVT   Macros  Area um2  Estimated slack ps  Report WNS ps  Failing ends
=  =======  ======  =========  =======  =====  ======  ========  ==================  =============  ============
4  103,436  24,577  24,397     647      13.6%  28      31,935    +6                  -110.0         1,507
5  119,242  28,091  28,388     1,005    13.8%  31      37,270    +5                  -173.4         1,861
6  136,899  31,669  32,482     804      14.8%  34      42,805    +13                 -86.4          388
7  155,803  35,247  37,822     1,647    16.1%  37      48,439    +1                  -242.8         3,742
8  174,198  38,825  41,891     1,955    16.9%  40      54,035    +1                  -129.7         2,422
=  =======  ======  =========  =======  =====  ======  ========  ==================  =============  ============

Each lane adds about 17,700 cells and 3,560 flops. The standard cells take
15,092 um2 at 4 lanes and 24,752 um2 at 8 lanes. SLVT stays well under the
28% bar. About one inverter comes with each flop, because the kit's flops
have an inverted output only and 92% of the registers load under an enable,
which is built as a multiplexer around the flop.

The cells of each unit, synthesized alone at N_LANES = 8 with the same
libraries and settings and 100 ps at its ports, are given in the table below.

=================  ======  =======  =====
Unit               Count   Cells    Flops
=================  ======  =======  =====
pbs_lane           8       10,359   2,305
pbs_group          8       6,898    1,347
pbs_crossbar       1       16,090   5,256
pbs_framer         1       10,613   2,232
pbs_output         1       3,861    1,282
pbs_input          1       2,044    581
pbs_config         1       780      148
pbs_ring_node      1       325      84
=================  ======  =======  =====

2.1 Worst paths
---------------

By the layout estimate every build meets 740.7 ps, with 1 to 13 ps to
spare. The worst estimated paths at 8 lanes are listed below.

=================================  ================================================  ========
From                               To                                                Slack ps
=================================  ================================================  ========
``tuple_ready``                    ``u_output.tuple_valid``                          +0.7
``gen_lane[7].u_lane.index_q[5]``  ``gen_lane[7].u_lane.u_schema.u_ram/addr_in[5]``  +5.8
``tuple_ready``                    ``u_output.tuple_data[205]``                      +8.8
``u_framer.mode[1]``               ``u_framer.remaining[20]``                        +16.1
``gen_lane[1].u_lane.head_q[1]``   ``gen_lane[1].u_lane.error_q``                    +17.2
=================================  ================================================  ========

The timing report fails where a net of high fan-out is still unbuffered. The
worst endpoint of each unit is listed below.

=  =====================================  ======================================  ========
N  From                                   To                                      Slack ps
=  =====================================  ======================================  ========
8  ``gen_lane[1].u_lane.index_q[5]``      ``gen_lane[1].u_lane.p1_raw[80]``       -129.7
8  ``u_framer.mode[1]``                   ``u_input.s_axis_tready``               -78.2
8  ``u_framer.mode[1]``                   ``u_framer.remaining[20]``              -53.0
8  ``gen_group[4].u_group.fetch_seq[0]``  ``gen_group[4].u_group.slot[63]``       -50.8
8  ``tuple_ready``                        ``u_output.tuple_data[28]``             -20.4
4  ``gen_lane[3].u_lane.position_q[1]``   ``gen_lane[3].u_lane.fetch_rows_q[0]``  -110.0
4  ``gen_group[5].u_group.fetch_seq[2]``  ``gen_group[5].u_group.slot[63]``       -107.5
=  =====================================  ======================================  ========

Two of these need attention before layout. The schema address is computed
from the lane position and drives the schema macro directly, so the 35 ps by
which the macro clock is planned to lead takes more than the 6 to 17 ps that
the estimate leaves. The worst lane path at 8 lanes fans the window index
out to 43 and 84 loads before the ``p1_raw`` stage.

3. Placed-cell projection
=========================

The placed cells are projected from each netlist by the terms below. Tap and
filler cells are physical only and are not counted.

* Hold buffers at the macro inputs. 1,440 of the macro input pins are tied
  (the reorder banks' write masks and unused data bits) at every lane count
  and need none. Each driven pin needs 50 ps of hold plus 8 ps of
  uncertainty at FF, against about 28 ps of scan-flop clock-to-output after
  the early derate, and about 5 ps more for variation on the clock paths.
  That is 35 ps, or 3 buffers of 12.5 ps at FF. A macro clock that leads
  the register clock by 35 ps at SS leads by about 20 ps at FF, which
  leaves about 15 ps, taken as 1.5 buffers a pin.
* Scan. The flop swap adds no cells. The shift paths are taken to need one
  hold buffer for every four flops, and the scan enable a buffer tree of one
  buffer for every 16 flops plus 7%.
* Clock tree. One buffer for every 20 sinks (flops, macros and clock gates),
  plus 15% for the upper levels.
* Ports and repair. One buffer at each of the 1,003 signal ports, and
  buffer trees of 16 loads on every other net of more than 16 loads.

The projection is given in the table below, with the early macro clock.
The last column is the total without it.

=  =======  =================  ==========  ======  ==========  =============  =======  ======================
N  Cells    Driven macro pins  Macro hold  Scan    Clock tree  Ports, repair  Placed   Placed, no early clock
=  =======  =================  ==========  ======  ==========  =============  =======  ======================
4  103,436  3,120              4,680       7,788   1,417       5,198          122,519  127,199
5  119,242  3,684              5,526       8,902   1,619       5,826          141,115  146,641
6  136,899  4,248              6,372       10,035  1,825       6,466          161,597  167,969
7  155,803  4,812              7,218       11,169  2,031       7,064          183,285  190,503
8  174,198  5,376              8,064       12,302  2,238       7,805          204,607  212,671
=  =======  =================  ==========  ======  ==========  =============  =======  ======================

4. Choice
=========

No lane count comes near the planned 80,000 placed cells. N_LANES = 4 is
the nearest, at about 122,500 (53% over), and is the value that the sizing
rule gives. At 8 lanes the projection is about 204,600, over two and a half
times the plan, with 24,752 um2 of standard cells beside 29,284 um2 of
macros, which the planned core of 73,500 um2 cannot hold at 60% utilization.

Reaching the plan at 4 lanes takes about 40,000 cells out of the RTL. The
largest single saving seen is clock gating of the registers that load under
an enable. A build at 4 lanes with those enables turned into clock gates of
8 bits or more had 81,373 cells (2,704 clock gates), 21% fewer. Those gates
had their test enable tied low, so they would need ``test_mode`` on that pin
before scan can shift through them, and they were not adopted. The lane
(2,305 flops) and the group (1,347 flops at 8 lanes) hold most of the
registers.

5. Not checked
==============

* The projection terms for scan, clock tree and repair are rough ratios,
  not measured on this design. The first placed run replaces them.
* The macro hold figure rests on the typical-only macro views.
* The synthesis timing report fails at every lane count (WNS -86 to
  -243 ps) on nets that layout is left to buffer. Only the layout estimate
  meets 740.7 ps.
* The RTL changed again after the copy. The 8-lane netlist built later from
  state ``a843cad20d55`` (09:23 UTC) has 175,302 cells, 0.6% more than the
  trial's.
* Equivalence of the netlists with the RTL was not run.
