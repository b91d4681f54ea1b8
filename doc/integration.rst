.. ===========================================================================
.. integration.rst
.. Notes for placing the shredder in the chip
.. ===========================================================================

================================
Alliston-PBS integration notes
================================

1. Design
=========

Alliston-PBS (``pbs_shredder``) is one flat hard block in ASAP7. It takes
length-delimited Protocol Buffers records from the ingest DMA on a 256-bit
AXI4-Stream at the west edge and gives column tuples to the column writer on
a 640-bit valid/ready link at the east edge. Its schema is loaded over the
register ring at the north edge. Ports, registers and ordering are specified
in the Alliston-PBS interface specification, and the floorplan and budgets
in the Alliston-PBS design plan. These notes collect what the chip needs to
connect, time, reset and load the block.

The block is delivered in two revisions, each as the views of section 11
(GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and constraints).
The released revision's views come from the routed layout of run R37, and
the ECO revision's from the layout of run E8, which the ECO stage makes from
R37. Section 12 gives what differs between them.

2. Pins
=======

The pins are grouped by edge, as given in the table below.

======  ==================  =====  ============================================
Edge    Interface           Pins   Ports
======  ==================  =====  ============================================
West    Input stream        291    ``s_axis_tdata[255:0]``, ``s_axis_tkeep[31:0]``,
                                   ``s_axis_tlast``, ``s_axis_tvalid``,
                                   ``s_axis_tready``
East    Output link         642    ``tuple_data[639:0]``, ``tuple_valid``,
                                   ``tuple_ready``
North   Register ring       38     ``clk_ring``, ``ring_rst_n``,
                                   ``ring_in_data[15:0]``, ``ring_in_valid``,
                                   ``ring_out_data[15:0]``, ``ring_out_valid``,
                                   ``scan_in[15]``, ``scan_out[15]``
South   Clock, reset, test  34     ``clk_core``, ``core_rst_n``, ``test_mode``,
                                   ``scan_en``, ``scan_in[14:0]``,
                                   ``scan_out[14:0]``
======  ==================  =====  ============================================

The west and east pins lie along the center band of the block. The north
and south pins lie in the 24 um of their edges just east of the lane tiles,
from 184 to 208 um from the west edge of the die. These strips follow from
the macro sizes and the lane count. The pin placer chooses each pin's place
inside its strip, and keeps the south pins together as one ordered group.
The positions are therefore those of the current layout, which the
delivered LEF gives. Every output is driven from a flop.

3. Clocks
=========

The clocks are given in the table below.

=============  =========  =========  ==============================================
Clock          Func       Shift      Ports timed to it
=============  =========  =========  ==============================================
``clk_core``   740.7 ps   10 ns      Input stream, output link, 15 scan chains
``clk_ring``   10 ns      10 ns      Register ring, 1 scan chain
=============  =========  =========  ==============================================

The clocks are asynchronous to each other, and no phase or frequency relation
between them is needed. The block crosses between them in one handshake
inside its ring node. Either clock may stop while neither reset is
asserted, and a ring access made while ``clk_core`` is stopped waits for
it. The port budgets are given in section 8.

4. Reset
========

Both resets are asynchronous and active low, and each is synchronized inside
the block. Both clocks must run while a reset is asserted, because every flop
resets synchronously. The minimum lengths are given in the table below.

===============  ==================================================
Reset            Minimum low time
===============  ==================================================
``core_rst_n``   16 ``clk_core`` cycles
``ring_rst_n``   4 ``clk_ring`` cycles and 4 ``clk_core`` cycles
===============  ==================================================

A reset sequence runs as follows:

1. Assert ``core_rst_n`` and ``ring_rst_n`` with both clocks running.
2. Hold them for at least their minimum lengths. A shorter pulse is not
   allowed.
3. Release them in any order.
4. Load the schema and column tables (section 6) before sending records.

``s_axis_tready`` and ``tuple_valid`` are 0 while the units behind them are
in reset. The interface specification, section 3.2, gives the cycles in
which they close after ``core_rst_n`` falls and in which ``s_axis_tready``
opens after it rises. A core reset loses every record in the block and
clears the schema kinds and column tables, so the schema must be loaded
again after each core reset. A ring access that the core acknowledged
before a core reset returns the answer that was acknowledged, and one that
the core has not yet acknowledged is carried out after the reset. A ring
reset alone loses the frame that the node holds, and does not disturb
traffic. The core takes no ring access while the ring reset is asserted,
and does not acknowledge an access that the ring reset discards.

5. Register ring
================

The ring master sends frames of four 16-bit words on consecutive ``clk_ring``
cycles (interface specification, section 8). It must keep to these rules:

* Only one frame may be outstanding. The next frame is sent only after the
  previous one has returned, because a node that holds a frame drops
  another.
* The hop count addresses a node by its position. The first node after the
  master has hop count 0, the next 1, and so on, up to 15. Each node that
  forwards a frame decrements the count.
* A frame that returns with ``done`` set has been carried out, and
  ``error`` marks a failed access. Words 2 and 3 hold the read data of a read
  or the write data of a write.
* A frame that returns with ``done`` clear reached no node, because its hop
  count was larger than the ring.
* A frame held by a node during a ring reset is lost. The master needs a
  time-out and may send the frame again, because register accesses are
  idempotent.

Each forwarding node adds one ``clk_ring`` cycle per word. A write of
``CTRL.LOAD = 1`` and a table access outside a load window return only when
no record is in flight, so the time-out must allow the block to drain.

6. Schema load
==============

All lanes must hold the same schema, and each record is shredded under one
complete schema. A load runs as follows:

1. Write ``CTRL`` (``0x0001``) to 1. The framer finishes the record it has
   started and starts no other, so the input stalls. The frame returns once
   no record is in flight.
2. Write each schema entry to the lane-15 address, ``0x13C0`` plus the entry
   number, which writes every lane.
3. Write each column table entry to ``0x2000`` plus the column number, with
   bit 3 for a valid column and bits 2:0 for the definition level of its
   nulls.
4. If a check is wanted, read entries back from each lane at ``0x1000``
   plus 64 times the lane plus the entry. Lane 15 cannot be read.
5. Write ``CTRL`` to 0. Dispatch resumes in the next cycle.

``STATUS`` bit 16 shows ``LOAD`` and bit 17 shows that the block is
quiescent. A single ``SCHEMA`` or ``COLUMN`` write outside a window also
works, under an implicit window of its own, but it stops traffic for each
access, so a change of several entries should use ``CTRL.LOAD``.

7. Column writer
================

A beat is taken when ``tuple_valid`` and ``tuple_ready`` are both 1. The
column writer may wait for ``tuple_valid`` before it raises ``tuple_ready``.
Each beat stays stable until it is taken, and is taken once.

The eight slots of a beat are eight separate streams. Slot ``g`` in bits
``80g+79:80g`` carries group ``g``, the columns whose low three bits equal
``g``. The writer must follow each slot's stream on its own, because the
slots of one beat may belong to different records. A slot with ``valid`` at
0 carries nothing, and ``last`` marks the final slot of a record in that
group. The slot format is in the interface specification, section 6.2.

The writer can rely on these rules:

* Within a group, a record gives its tuples in field order, then one null
  for each valid column that it lacks, in ascending column order. A null has
  repetition level 0 and the column table's definition level.
* The first value of a column in a record has repetition level 0.
* A bytes value comes as a length tuple, whose value is the byte count (also
  for 0), followed by one chunk tuple for each 8 bytes or part of 8 bytes.
  Chunks are little-endian, with zero above the end of the value. The length
  and chunks of one value follow each other in the slot stream.
* A record with an error ends, in each group, with one slot that has
  ``valid``, ``error`` and ``last`` set. The tuples decoded before the error
  come first, and no nulls are inserted. A writer that keeps whole records
  must drop that record's tuples in the group.

8. Port timing
==============

The budgets outside the block are the input and output delays given in the
table below, against the mean clock arrival at the block's registers. The
block has the rest of the period, less 22 ps of uncertainty. The
chip's drivers are taken as ``BUFx4_ASAP7_75t_L`` with 10 fF of load on each
output.

==================  ============  ==============  ==============  ============
Interface           Clock         Input delay     Output delay    Shift mode
==================  ============  ==============  ==============  ============
Input stream        ``clk_core``  330 ps          330 ps          3 ns
Output link         ``clk_core``  480 ps          480 ps          3 ns
Register ring       ``clk_ring``  5 ns            5 ns            5 ns
Clock, reset, test  ``clk_core``  370 ps          370 ps          3 ns
==================  ============  ==============  ==============  ============

In shift mode ``scan_en`` is timed as a ``clk_core`` input with up to 3 ns
of input delay and none for hold, so its tree must reach every SE pin within
the shift cycle. In func mode it is held at 0. ``scan_in[15]`` and
``scan_out[15]`` belong to the ring chain and are timed to ``clk_ring`` in
both modes.

``tuple_ready`` may arrive as late as 480 ps after the clock edge, which
leaves the column writer time to arbitrate four shredders within the cycle.
Inside the block about 240 ps then remain to the output register.

9. Power
========

The block's power pins are its ``VDD`` and ``VSS`` straps on M9, and the
chip grid connects to them there. The block uses M1 to M7 for signals and M8
and M9 for its grid, so routing over the block must keep off M1 to M7 and the
block's M8 and M9 straps.

The static IR drop inside the block is measured from its M9 pins at the
typical corner, whose supply is the nominal 0.70 V, and must stay within 3%
of the supply on each rail (21 mV). On run R37, the released layout,
sign-off gives 2.44% (17.1 mV), with both rails passing. This is the
block's share of the drop. The drop of the chip grid up to the M9 pins adds
to it and must be budgeted at the chip level. If the chip holds the same 3%
from its supply to every cell, the chip grid above the block's pins is left
0.56% of the supply (3.9 mV) on each rail.

10. Test mode and scan
======================

The modes are set by two pins, as given in the table below.

=======  =============  ===========  ================================
Mode     ``test_mode``  ``scan_en``  Clocks
=======  =============  ===========  ================================
func     0              0            ``clk_core`` 740.7 ps, ring 10 ns
shift    1              1            both 10 ns
=======  =============  ===========  ================================

``test_mode`` is static. In func mode ``test_mode`` and ``scan_en`` are held
at 0, and ``scan_out`` carries no function. In shift mode ``test_mode`` bypasses the
reset synchronizers, so ``core_rst_n`` and ``ring_rst_n`` act directly, and
holds the clock gates open. The block has 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. One of them holds the ``clk_ring`` flops alone and is timed
to ``clk_ring``. The chains are stitched in the layout, so their order and
lengths are read from the delivered netlist. The macros are outside the
chains, and the block contains no memory test logic.

11. Views
=========

``make views`` writes the views listed in the table below for both
revisions, to build/views from the released layout and to build/views_eco
from the ECO layout. ``make check-views`` compares them with the
netlist and with each other (ports and directions, outline, clocks, and the
order of the corners).

==========================  ====================================================
File                        Content
==========================  ====================================================
``pbs_shredder.gds``        Layout, macros merged
``pbs_shredder.lef``        Abstract: outline, pins, and every used layer blocked
``pbs_shredder.v``          Routed netlist, without fill and tap cells
``pbs_shredder.spef``       Parasitics of the routed layout
``pbs_shredder_func.sdc``   Func mode constraints as applied to the layout
``pbs_shredder_shift.sdc``  Shift mode constraints as applied to the layout
``pbs_shredder_SS.lib``     Func mode timing model at SS
``pbs_shredder_TT.lib``     Func mode timing model at TT
``pbs_shredder_FF.lib``     Func mode timing model at FF
==========================  ====================================================

Each timing model is written with its own corner alone loaded, because with
several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the chip level. The models are written without the
driving cell of the block's own constraints, so the chip's real drivers are
counted once. The kit has one set of extraction rules, so the one SPEF file
serves every corner. The memory macros have a typical view only, so the
delays of paths through them are estimates at SS and FF.

The written constraints give the port delays against a named register clock
pin of the layout. They are the block's own sign-off constraints, not a
budget for the chip.

12. ECO revision
================

The ECO revision (sign-off configuration ``pbs_shredder_eco``) changes only
the dispatch rule inside the framer (interface specification, section 7.2).
A lane whose oldest record is 8 or more sequence numbers ahead of the merge
head takes no new record, and dispatch holds at 14 records in flight
instead of 16. Its layout (run E8) is that of R37 with changes on cells
named under ``u_framer`` alone, which the region check counts. The nine new
flops sit on existing clock leaf nets of the dispatch registers and in one
scan chain, and no clock cell is added or changed. The differences seen at
the block's boundary are given in the table below.

=====================  ==================================  ==================================
Item                   Released (R37)                      ECO (E8)
=====================  ==================================  ==================================
Ports and pins         as in section 2                     identical names, places and layers
Outline and LEF        312.12 x 196.56 um                  identical
Port timing budgets    section 8                           identical constraints
Records in flight      up to 16                            up to 14
Scan chains            as stitched                         9 more flops in one chain
=====================  ==================================  ==================================

Each revision's worst setup and hold at sign-off are given in the status
section of the project overview "Alliston-PBS". They are sign-off's figures
on extracted parasitics and are estimates, because the macros have typical
views only. The ECO revision's input stream can stall earlier under a long
record, because it holds at 14 records in flight and keeps a lane out while
that lane is far ahead of the merge head, but its sustained workload keeps
0.9427 fields per lane and cycle, as the released revision does. Test programs must use the
ECO revision's chain lengths, which ``scan_chains.txt`` of the ECO build
gives.

