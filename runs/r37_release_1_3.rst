.. ===========================================================================
.. r37_release_1_3.rst
.. Release 1.3 layouts and their sign-off
.. ===========================================================================

=======================================
R35 to R37, E7 and E8: release 1.3
=======================================

1. Runs
=======

Release 1.3 mends three RTL faults at the block's ports and one constraint
of the layout flow. Every mend changes the released netlist, so both
revisions are laid out again: R37 is ``make route`` from synthesis on 8
threads, and E8 is ``make eco`` on R37 with the dispatch patch and repair
of release 1.2 and the row fill of section 5. R35 and R36 are the runs on
the way, each a whole flow on 8 threads, and E7 the ECO stage on R35. Slack
in sections 3 and 4 is the layout timer's at SS (setup) and FF (hold). The
flow's own report holds the ECO reserve on the framer clock-gate enables,
and the own routed check and the ECO stage time them without it. The
sign-off runs are given in section 5.

==========  ===================================================================
Run         Inputs
==========  ===================================================================
R35         Release 1.2 RTL, reset inputs timed at the mean clock arrival
E7          ECO stage on R35
R36         R35 and the lane's latency mend
R37         R36 and the ring handshake mends (release 1.3)
E8          ECO stage on R37 (release 1.3)
==========  ===================================================================

2. RTL faults and their tests
=============================

2.1 Ring read across a core reset
---------------------------------

A ``SCHEMA`` read whose acknowledge was followed by a minimum core reset
returned data 0 with done set and no error. The ring side takes the read
data two ``clk_ring`` edges after it sees the synchronized acknowledge. The
core reset cut the acknowledge short, and the configuration unit then ran
the access again and loaded the response with the decode value (0 for a
table) before the table word, so the ring side could take either. For
``STATUS``, ``COUNTS`` and ``LANE_STAT`` it could take bits of the old and
the new answer.

The core half of the handshake (the request synchronizer and ``cfg_ack``)
is now reset by the ring reset, synchronized into ``clk_core`` by a third
``pbs_reset_sync`` (``u_ring_rst_core``), and not by the core reset. An
access starts only while the request is high and the acknowledge low, and
the response is loaded once, with the final answer, at least one cycle
before the acknowledge rises. The acknowledge falls only with the request
or on the ring reset, so the answer is held until the request falls, also
across a core reset.

The ``reset`` run now ends with a sweep. It writes ``0x04DAE800`` to
``0x13C5`` and reads ``0x1005`` 437 times, each with a 16-cycle core reset
that starts 0 to 109 ns after the frame's last word, in 250 ps steps.

================================  ===========================  ===========
Run                               Release 1.2 RTL              R37 RTL
================================  ===========================  ===========
Reads with another word           18 of 437 (reset from 28.00  0 of 437
                                  to 32.25 ns)
================================  ===========================  ===========

2.2 Core leaving reset before the ring node
-------------------------------------------

The ring node clears its request and held frame only on the ring reset,
which acts from the third ``clk_ring`` edge. A core reset of minimum length
ends first, and the core's request synchronizer, reset with the core, then
sampled the power-up request and carried out the frame that the node's
registers happened to hold. With the synchronizer on the ring reset in
``clk_core``, the core sees no request until the ring reset has cleared the
node.

The four-state reset simulation now loads a schema over the ring, reads it
back and sends input beats that give tuples after the minimum resets,
released core first and then ring first, and fails on any unknown control
output from the first cycle after each reset ends. In the RTL an unknown
request takes the else branch of the unit's state machine, so the RTL run
also checks that the configuration unit sees no request before the first
frame after a ring reset (``RTL_PROBES``).

================================  ============================  ==========================
Run                               Release 1.2                   R37 / E8
================================  ============================  ==========================
RTL                               request unknown from          PASS
                                  15.54 ns, FAIL
Final netlist, released           ``tuple_valid`` unknown from  PASS
                                  21.46 ns, ``ring_out_valid``
                                  from 131.3 ns, FAIL
Final netlist, ECO                the same, FAIL                PASS
================================  ============================  ==========================

2.3 First-tuple latency of records of several beats
---------------------------------------------------

A single-field record whose last byte lies in a second or later beat gave
its first tuple 15 cycles after the last beat (two rows) or 16 (three rows
or more), against 14. Its descriptor comes with the write of the last row,
which holds the single-port buffer, so row 0 was read a cycle late and
landed a cycle after that. From three rows on, ``ready`` also waited for
the next row when the 12-byte window lay inside the current one. The lane
and ``pbs_lane_ref`` now copy row 0 into the read slots as it is written
while the lane is idle (``early_q``), and decode a window that starts at
byte 20 of its row or lower without the next row. This adds 2 flops a lane.

The ``latency`` run now also sends single bytes fields of 29 to 600 value
bytes from byte 0 of a beat, and its figure is the worst record.

================================  ==================  ===========
Bytes field                       Release 1.2 RTL     R37 RTL
================================  ==================  ===========
29 bytes, one beat                13 cycles           13 cycles
30, 31 and 61 bytes, two beats    15 cycles           13 cycles
62 to 600 bytes, 3 to 19 beats    16 cycles           13 cycles
``FIGURE latency_cycles``         16, FAIL            13
================================  ==================  ===========

Records that share their first beat with an older record
(``FIGURE latency_shared_cycles``, no limit) give 17 cycles on R37's RTL.
A record whose only field is a message, so that its first tuple comes from
a nested field, takes 15 cycles (17 to 18 before), from the extra decode
steps of the message header. Such a record is not in the latency run.

3. Released layouts R35 to R37
==============================

The functional constraints gave both reset inputs an input delay of 0 on
the ideal clock and kept their hold check in the layout flow, for the shift
mode. With propagated clocks the hold repair then asked for about the
whole insertion delay on them, and R34 carried 27 hold buffers on
``core_rst_n``, whose bounded path into the synchronizer was the worst
setup path of both revisions at sign-off (+2.8 ps). The layout flow now
times the reset inputs as the shift mode does, against the mean register
clock arrival. The figures of the three runs are given in the table below.

==========================================  ==========  ==========  ==========  ==========
Figure                                      R34         R35         R36         R37
==========================================  ==========  ==========  ==========  ==========
Hold buffers on the core reset input        27          4           --          4
Setup at SS, flow's report with reserve     --          +5.1 ps     +14.2 ps    +6.3 ps
Setup at SS, own routed check               +0.9 ps     --          --          +16.5 ps
Hold at FF, own routed check                +10.0 ps    --          --          +10.3 ps
Core reset input path, setup slack          +0.9 ps     --          --          +221.4 ps
Overflow after the first global route       --          1 track     17 tracks   14 tracks
Overflow at the end of the stage            2 tracks    --          --          12 tracks
==========================================  ==========  ==========  ==========  ==========

The edges below are those after the first global route. R36's 17 edges lie
in one band at y = 117.4 to 123.1 um, over the banks of the upper row
(x = 157.3 to 255.4 um). Thirteen of R37's 14 lie over group
4's low bank and its west halo (x = 157.3 to 166.4 um, y = 70.1 to 82.1 um),
and one at x = 49.6 um, y = 98.6 um. Every edge has free tracks, and detailed
routing ends with no marker. The nets on R37's edges are group 4's bank
and read nets and lane 2's, which cross the low bank on M6, the only
horizontal layer over it. The same bank edges held the one or two tracks of
R33 and R34 and the edges of R28 (run record "R30 and R31: bank pin side,
M8 offset and the west band", section 2), where one placement spread over
5 to 8 tracks with the router's seed alone. No change of floorplan was
tried in this release, and the overflow stays open.

The picture below shows R37 over its placement density.

.. image:: ../doc/images/pbs_shredder_routed.png
   :width: 480

4. ECO layouts E7 and E8
========================

The ECO stage on R35 (E7) ended with +7.9 ps setup at SS and +8.7 ps hold
at FF after repair. On R37 (E8) the patch adds 228 cells, 159 of them in the
dispatch region, and changes 402 nets. It drives the enables of six framer
clock gates whose released drivers are repair buffers outside the framer's
names, and the nine new flops enter scan chain 1 ahead of
``u_framer.short_end[59]``. The repair split 3 long patch branches,
changed 28 framer gates, 9 of them to a larger cell, and added 3 hold
buffers. Each placement step fills the row gaps beside the moved cells
(section 5), 232 after the patch and 29 after the repair.

==========================================  ==========  ==========
Figure, layout timer after repair           E7 (R35)    E8 (R37)
==========================================  ==========  ==========
Setup at SS                                 +7.9 ps     +2.8 ps
Hold at FF                                  +8.7 ps     +9.0 ps
Framer gates changed                        --          28
Split buffers                               --          3
Hold buffers                                --          3
==========================================  ==========  ==========

The frozen exceptions of the ECO configuration name the six clock gates,
the three hold buffers (``u_framer.eco_hold*``) and ``short_end[59]``, and
the frozen check on E8 passed 12 of 12 items before the sign-off run.

5. Sign-off
===========

One ``make signoff`` ran from a clean clone of commit ``d6153ca`` on this
machine (15 cores, 47 GB), from 02:33 to 05:46. Synthesis took 20 s, the
layout flow about 4 minutes and the ECO stage about 3, and the flow gave
the routed DEF of R37 bit for bit, as the working build had. The two record
runs started side by side at 4 jobs each. At 03:03 the out-of-memory killer
ended the ECO revision's run (10.7 GB resident), whose lvs check had by
then failed::

    FAIL  lvs          6 of 7 items passed, 653 s
            fail wells: 2 n-well pieces reach no tap (fill every row): 8.829,96.3225 um, 10.989,99.09 um

The ECO placement took fillers out around the moved cells and put back only
those that overlap none, so rows in the dispatch region kept gaps, and two
n-well pieces there were cut off from every tap. Each placement step of the
ECO now fills the remaining gaps with the platform's fill cells (commit
``c4e9501``), and sign-off's lvs and frozen checks passed on the new E8
before its runs. ``make signoff`` went on with the released revision and
its own scripts, and its ECO steps were stopped, because they would have
judged the unmended E8.

The ECO revision was then built from a clean clone of ``c4e9501``, whose
flow also gave R37's DEF bit for bit, and signed off there: the record run
at 3 jobs beside the released release run, then the release run at 5 jobs.
A ``make eco-release`` call, whose target depends on the record run, started
the record run again a few seconds after it had ended and emptied its
report folder before it was stopped. The figures of that record run are
therefore taken from its verdict, its rows in ``runs/signoff.csv`` and its
figures as read before, and its report folder is not kept.

==================  ===========  ==============  ==========================================
Run                 Revision     Time            Verdict
==================  ===========  ==============  ==========================================
``--record``        released     74 min          SIGNOFF PASS, 28 passed
``--release``       released     83 min          SIGNOFF PASS, 29 passed
``--record``        ECO          128 min         SIGNOFF PASS, 29 passed
``--release``       ECO          78 min          SIGNOFF PASS, 30 passed
==================  ===========  ==============  ==========================================

The verdict lines read::

    SIGNOFF PASS pbs_shredder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbs_shredder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbs_shredder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbs_shredder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs' record checks passed 18 of 18 and 19 of 19 items against
the rows of their record runs. The ECO's frozen check passed 12 of 12 items and
its goals 4 of 4. The figures of the record runs are given in the table
below.

============================  ====================  ====================
Figure                        R37                   E8
============================  ====================  ====================
Setup at SS, func             +17.6 ps              +11.0 ps
Hold at FF, func              +10.9 ps              +8.2 ps
Setup at SS, shift            +4,138 ps             +4,138 ps
Register skew at SS           29.6 ps               30.3 ps
Placed cells                  119,882               120,116
Utilization                   61.05%                61.09%
Cell area                     19,190.1 um2          19,215.7 um2
Synthesized cells             93,547                93,723
Registers                     27,206                27,215
Timed endpoints               149,734               149,779
Coverage, lines / branches    99.70% / 99.14%       99.85% / 99.33%
Mutants, all / control        86.7% / 100%          86.7% / 95.0%
Static IR drop                2.44% (17.1 mV)       2.44% (17.1 mV)
Power, sustained workload     128.2 mW              128.2 mW
ECO changes (goal)            --                    257
Router markers, DRC           0, 0                  0, 0
============================  ====================  ====================

The released configuration's mutation check keeps four survivors: 10 (the
bank write enable), 23 (lane 1's clock enable held at 1), 24 (the skip
length) and 25 (the token pop of group 3). The ECO configuration keeps the
same four and survivor 92, a granted lane's far bit held at 0, which the
dispatch unit check kills (``eco-unit-mutant``). Survivor 23 is new with the
lane's clock enable term of section 2.3. No test kills survivors 23 and 25.

6. Own scripts
==============

The released revision's own scripts ran inside ``make signoff`` from 05:18
to 05:46. The ECO revision's ran by hand in the clone of ``c4e9501`` with
the targets of its group in ``make signoff``, from 05:38 to 05:57.
Their results are given in the table below.

==============================  ======================================  ======================================
Script                          R37                                     E8
==============================  ======================================  ======================================
Floorplan and scan rules        all rules passed                        --
Cell mix                        SLVT 14.45% of cells                    SLVT 14.46% of cells
Outline                         utilization 61.05% (bound 70%)          --
Clock tree                      skew 31.5 ps, insertion 309.2 ps,       skew 32.4 ps, insertion 310.1 ps,
                                gate offset 83.1 ps, PASS               gate offset 83.1 ps, PASS
Routed layout, func             FAIL on 12 tracks of overflow           FAIL, no overflow line to read
                                (listed), setup +16.5 ps, hold at FF    (listed), setup +2.8 ps, hold at FF
                                +10.3 ps                                +7.0 ps
Routed layout, shift            PASS                                    PASS
Equivalence                     EQUIVALENT                              EQUIVALENT to the patched RTL
Scan shift                      16 chains, 37,136 bits, 0 mismatches    16 chains, 37,280 bits, 0 mismatches
Four-state reset                RTL and netlist PASS                    netlist PASS
Oldest-sequence flops           PASS                                    --
Lane trace                      0 mismatches                            0 mismatches
Constraint reads                PASS                                    --
Region check                    --                                      234 added, 21 resized, 2 moved, 62
                                                                        rewired, none outside the framer, no
                                                                        pin on a clock net, PASS
Dispatch unit check             --                                      UNIT PASS on seeds 1 to 3, release
                                                                        1.1 patch and far-bit survivor fail
Views                           PASS                                    PASS
==============================  ======================================  ======================================

The macro clock leads of both layouts lie in their windows (buffer halves
43.2 to 53.1 ps, schema tables 44.6 to 52.7 ps, bank halves 38.9 to
42.0 ps on R37). The region check counts 255 changed cells where sign-off's
goal counts 257, because the 2 moved cells were also resized.

7. Not run and open
===================

The global-route overflow of R37 (12 tracks) stays open, and the ECO's
incremental global route gives no figure to check. No floorplan change was
tried for it in this release. The mutation survivors 23 and 25 have no
killing test, survivor 10 stays undecided, and the proofs of survivor 24
were not run again on the lane of this release. A single-field record
whose field is a message takes 15 cycles to its first tuple and is not in
the latency run. The CI entry point ran with an empty environment on a clean
clone of commit ``2f31d3f``, beside the ECO's release run, and passed in
66 minutes. Later commits change only the README and this record.
