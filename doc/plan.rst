.. ===========================================================================
.. plan.rst
.. Design plan, floorplan and clocking of the shredder
.. ===========================================================================

========================
Alliston-PBS design plan
========================

1. Design
=========

Alliston-PBS (top module ``pbs_shredder``) is a Protocol Buffers columnar
shredder, one of four in a data-center ingest accelerator, placed between the
ingest DMA and a shared column writer. It is built in ASAP7 for 1.35 GHz
(``clk_core`` period 740.7 ps) at the SS corner (0.63 V, 100 C).

Length-delimited records arrive on a 256-bit AXI4-Stream at 32 bytes per
cycle. A framer writes each record into the ping-pong buffer of one of
``N_LANES`` field lanes, and each lane decodes one field per cycle against its
schema table. A crossbar takes each tuple to one of eight column groups. Each
group keeps the tuples of up to 16 records in flight in a reorder bank, and
its merger retires them in record order and inserts a null for each column
that a record lacks. Tuples leave on a 640-bit valid/ready link as eight
80-bit slots. The schema is loaded over a register ring at 100 MHz.

The block is one flat level. The plan was first sized at ``N_LANES = 8``,
with 40 macros and an estimated 80,000 standard cells as placed. The
synthesis trial (run S1) showed that no lane count from 4 to 8 comes near
that count, so the block has ``N_LANES = 4`` and 28 macros, and is planned at
about 94,000 synthesized and 117,000 placed cells (section 9). Ports,
registers and the behaviour seen at them are given in the Alliston-PBS
interface specification, and are not repeated here.

The targets are given in the table below.

==============================  ================================================
Target                          Value
==============================  ================================================
``clk_core``                    740.7 ps at SS (0.63 V, 100 C), hold also at FF
Uncertainty                     22 ps setup, 8 ps hold
On-chip variation               5% early and late
``clk_ring``                    10 ns, asynchronous to ``clk_core``
Modes                           func, shift (both clocks 10 ns)
Fields per lane and cycle       at least 0.85, sustained dense workload
First-tuple latency             at most 14 ``clk_core`` cycles
Threshold voltage               LVT, SLVT at most 28% of cells
Size                            ``N_LANES = 4``, 28 macros (section 9)
Standard cells                  about 94,000 synthesized, 117,000 placed
Outline                         rectangle about 1.6:1, 60% starting utilization
Routing layers                  signals M1 to M7, power M8 and M9
Static IR drop                  within 3% per rail
==============================  ================================================

2. Units and data flow
======================

2.1 Units
---------

The units are listed in the table below in data-flow order. Module and
instance names are fixed, because the floorplan scripts find the macros by
master and instance name.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 8 42

   * - Unit
     - Module
     - Instance
     - Count
     - Function
   * - Input stage
     - ``pbs_input``
     - ``u_input``
     - 1
     - Registered beat, registered ``s_axis_tready`` from a two-entry skid
       buffer
   * - Record framer
     - ``pbs_framer``
     - ``u_framer``
     - 1
     - Record starts, length prefix, sequence numbers, raw-beat write bus,
       framing errors
   * - Dispatch
     - ``pbs_dispatch``
     - ``u_framer.u_dispatch``
     - 1
     - Least-loaded lane choice, in-flight count, lane occupancy, oldest
       sequence numbers, outstanding bytes, merge head copy
   * - Field lane
     - ``pbs_lane``
     - ``gen_lane[i].u_lane``
     - 4
     - Window over the buffer, tag and value decode, nesting stack of four
       levels, schema lookup, tuple build, end-of-record token
   * - Record buffer
     - ``pbs_record_buffer``
     - ``u_half0``, ``u_half1``
     - 8
     - One ``fakeram7_64x256`` behind a clock gate
   * - Schema table
     - ``pbs_schema_table``
     - ``u_schema``
     - 4
     - One ``fakeram7_64x28``
   * - Crossbar
     - ``pbs_crossbar``
     - ``u_crossbar``
     - 1
     - Holding entry per group and lane, registered entry-full and
       token-full flags
   * - Group merger
     - ``pbs_group``
     - ``gen_group[g].u_group``
     - 8
     - Lane queues, token FIFOs, in-order retirement, null insertion, output
       slot
   * - Reorder bank
     - ``pbs_reorder_bank``
     - ``u_bank``
     - 8
     - Two ``fakeregfile_128x64`` (``u_ram_lo``, ``u_ram_hi``) used as one
       128 x 128-bit store
   * - Output stage
     - ``pbs_output``
     - ``u_output``
     - 1
     - 640-bit output register, one-entry skid register, registered ready
       toward the groups
   * - Ring node
     - ``pbs_ring_node``
     - ``u_ring``
     - 1
     - Ring stage in ``clk_ring``, frame decode, handshake into ``clk_core``
   * - Configuration
     - ``pbs_config``
     - ``u_config``
     - 1
     - ``CTRL`` and status registers, pipelined bus to the schema and column
       tables
   * - Reset and test
     - ``pbs_reset_sync``, ``pbs_sync_bit``, ``pbs_clock_gate``
     - ``u_core_rst``, ``u_ring_rst``
     - as needed
     - Reset synchronizers with test bypass, bit synchronizers, clock gate
       wrapper

``pbs_lane_ref`` keeps the lane as written before any restructuring for
closure, and every change to the lane's function is made to both. It is the
reference for any restructuring of the lane (section 11.2).

2.2 Data flow
-------------

The input stage registers each beat. The framer finds the record starts,
decodes each length prefix and gives the record the next 5-bit sequence
number. It starts at most one record per cycle. Beats are written raw,
without realignment, on one 256-bit write bus. A record keeps the byte offset
at which it starts in its first row, and its bytes wrap modulo 2048 within its
buffer half, so a beat that ends one record and starts the next is written
into two lanes in the same cycle. The macros have no byte write mask, so the
last row of a record that wraps is merged with the saved bytes of its first
row before it is written. The framer gives a record's descriptor to its lane
no earlier than the write of the record's last row. A record with a framing
error is dispatched like any other, with its error flag set, length 0 and
nothing written.

Dispatch chooses the eligible lane with the fewest outstanding bytes, and the
lowest lane number on a tie. It keeps each lane's occupancy, oldest sequence
number and outstanding bytes, the in-flight count and a copy of the merge
head. The ECO rule (section 10) reads only these registers.

A lane decodes one field step per cycle, which is a scalar field, the length
of a bytes value or one 8-byte chunk. The field-advance recurrence computes
the start of the next field from the current tag and length, and selects a
32-byte window from registered buffer words. The lane keeps a flop copy of
the kind and child base of each schema entry, written with the table, so the
recurrence knows in the same cycle whether a length-delimited field opens a
nested message or is read out in chunks. The rest of the entry is read from
the schema macro and captured a cycle later. After the last tuple of a record
the lane sends one token, holding the sequence number, a present bit for each
column and the error flag, and then releases the half.

Group ``g`` takes the columns whose low three bits equal ``g``. Fields
usually arrive in ascending field number, so a lane visits the groups in
rotation. The crossbar holds two tuples for each group and lane in flops, and a
lane stalls only when its entry at the target group is still full. A group's
entry-full flag to a lane rises only after a tuple from that lane, and the
lane sends a record's token with its last tuple only while that tuple's group
shows room. A group writes one held tuple per cycle into its bank, which is
split into one queue per lane, or passes it straight to its output slot when
it is the next tuple of the head record. Tokens travel on a separate bus from each lane register to
a token FIFO per lane in each group, so the single bank write port carries
tuples only.

Every tuple and token carries its record's sequence number, and the merger
finds the lane that holds the head record by matching it. Record ``h`` on lane
``l`` is closed only when the token of ``h`` is at the head of ``l``'s token
FIFO and neither ``l``'s queue nor its holding entry still holds a tuple of
``h``. This keeps a token from overtaking the last tuple of its record. The
merger then inserts a null for each valid column of the group that the token
marks absent, in ascending column order, and sets ``last`` on the final slot.
A tuple is held back until the next entry or the token shows whether it is
the last.

The output stage drives the pins from a 640-bit output register and keeps a
one-entry skid register, so the groups see a registered ready. The ring node
decodes frames in ``clk_ring`` and hands each access to ``pbs_config``
through a four-phase handshake. ``pbs_config`` holds ``CTRL`` and the status
registers and drives a pipelined write and read-back bus to the schema tables
and the column tables of the groups. A schema read puts the entry on the
lane's read-back output from the third cycle after the read strobe.

2.3 Sizes
---------

The main sizes are given in the table below, for ``N_LANES = 4``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Value
     - Derivation
   * - Records in flight
     - 16 (ECO 14)
     - Interface specification, section 7
   * - Sequence number
     - 5 bits
     - Twice the in-flight limit, so the distance of a record from the merge
       head is unambiguous
   * - Buffer half
     - 2048 bytes
     - 64 rows of 32 bytes, the longest legal record
   * - Records per lane
     - 2
     - One for each buffer half
   * - Lane queue in a group
     - 32 entries
     - 128 bank words divided by ``N_LANES`` rounded up to a power of two
   * - Bank word
     - 128 bits
     - Holds one 81-bit ``tuple_t``
   * - Holding entries
     - 64
     - Two 81-bit tuples for each group and lane, 5,184 data flops
   * - Token FIFO
     - 4 tokens
     - One FIFO for each group and lane (``TOKEN_DEPTH``)
   * - Nesting stack
     - 4 levels
     - Interface specification, section 5.3

A dense record of 64 steps gives each group about 8 tuples, so a 32-entry
queue lets a lane run about four dense records ahead of a group before it
stalls.

The token-full flag that reaches a lane is registered, and each group sets
it early by the tokens that can be sent while it is stale, so a lane stalls
before a FIFO overflows. The depth is a throughput choice and cannot deadlock
the block. The oldest record in flight is the oldest record of its lane, so
that lane has no older token waiting in any FIFO and can always send the
token of this record. Its tuples go to queues that each group still holding
the record drains first, because it is that group's head record.

3. Memories
===========

All macros are the kit's. The record buffers and schema tables are
single-port, and the 1R1W macro of the reorder bank is ``fakeregfile_128x64``,
which has separate read and write ports. The macros are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 7 15 12 10 7 9

   * - Role
     - Macro
     - Count
     - Size (µm)
     - Area (µm²)
     - Total (µm²)
     - Ports
     - Power
   * - Record buffer half
     - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.80
     - 1,556.1
     - 12,449
     - 1RW
     - 3 mW
   * - Schema table
     - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.00
     - 87.8
     - 351
     - 1RW
     - 1 mW
   * - Reorder bank half
     - ``fakeregfile_128x64``
     - 16
     - 8.36 x 33.60
     - 280.9
     - 4,494
     - 1R1W
     - 2 mW
   * - Total
     -
     - 28
     -
     -
     - 17,294
     -
     - 60 mW

The pins sit on M4 along one edge of each macro, and the macros block M1 to
M4 only, so signals can cross them on M5 to M7. The macros have a single
typical timing view. Sign-off derates them by 10%, and any figure in this
plan that rests on their clock-to-output of 218 ps or their setup and hold of
50 ps is an estimate. The macro models in the testbench are written by the
project, because the kit ships none that match the LEF.

The following rules apply to the macros:

* Read data is captured in a flop before any logic uses it.
* The framer writes a buffer half only while its lane is not reading it, so a
  single-port buffer never sees a read and a write in one cycle.
* A schema table is written only inside a load window, while no record is in
  flight.
* The bank macros have ``rclk`` and ``wclk`` on ``clk_core`` and their write
  masks tied high.

The macros have 4,560 data and control inputs (264 on each buffer half, 36 on
each schema table and 144 on each bank half). The 1,024 write-mask inputs are
constant and need no hold repair, which leaves 3,536 driven inputs for the
hold budget of section 8.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The block has two clocks, given in the table below. The names are used
unchanged in the constraints, the sign-off configuration and the RTL.

=============  =========  =========  =================  ===================================
Clock          Func       Shift      Uncertainty        Domain
=============  =========  =========  =================  ===================================
``clk_core``   740.7 ps   10 ns      22 ps / 8 ps       Everything but the ring side of
                                                        ``pbs_ring_node``
``clk_ring``   10 ns      10 ns      22 ps / 8 ps       Ring side of ``pbs_ring_node``
=============  =========  =========  =================  ===================================

The clocks are asynchronous to each other in func mode. In shift mode both
come from the tester at one period and in phase, and paths between them are
timed as synchronous. The only crossing is the request and acknowledge
handshake inside ``pbs_ring_node``, built from ``pbs_sync_bit`` in each
direction, with the address and data held stable while the request is
raised. Each crossing path is bounded to one ``clk_core`` period in the
constraints, with a written reason. The bounds start at the handshake
registers, named bit by bit (50 on the ring side and 34 on the core side),
and reading the constraints stops with an error when a count differs,
because an exception with an empty list would be dropped without a message.
Any other path between the clocks is timed as synchronous and fails.

4.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized by two plain flops of ``pbs_reset_sync`` into its clock, and
every flop of the domain resets synchronously from the result. The core
half of the ring handshake (the request synchronizer and ``cfg_ack``) is
reset by ``ring_rst_n`` through a third ``pbs_reset_sync`` in ``clk_core``
(``u_ring_rst_core``) and not by ``core_rst_n``, so that an acknowledged
read survives a core reset and a core that leaves reset first takes no
request before the ring node is cleared. ASAP7 has no
scan flop with an asynchronous reset, so synchronous resets are used
throughout and the synchronizer flops stay scannable. While a synchronized
reset is asserted, ``pbs_clock_gate`` forces the clock gates of its domain
open, so gated flops see the reset. SRAM contents are not reset. The clocks
must run while a reset is asserted.

The minimum lengths are derived in the table below. They match the interface
specification, section 3.2.

===============  ====================  ===========================================
Reset            Minimum               Derivation
===============  ====================  ===========================================
``core_rst_n``   16 ``clk_core``       Two synchronizer stages, one distribution
                 cycles                register, one clock gate latch and one
                                       reset cycle take 5 cycles, and the other
                                       11 are margin
``ring_rst_n``   4 ``clk_ring``        In each clock, two synchronizer stages and
                 cycles and 4          one cycle to act take 3 cycles, and the
                 ``clk_core`` cycles   fourth is margin
===============  ====================  ===========================================

The core margin covers an asynchronous edge that lands just after a clock
edge, and a second distribution stage if the layout needs one. The ring
reset is counted in both clocks because the core must see the request fall
before the node can raise the next one. With a shorter ring reset and a
``clk_core`` slower than about three ``clk_ring`` cycles, the core would
acknowledge the discarded access to the next frame's request, and that
frame would get its answer.

The effect of a reset of one domain alone is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every record in the block is lost and sequence numbering restarts at 0.
       The schema kind copies, the column tables and ``CTRL.LOAD`` are
       cleared, so the schema must be loaded again. The ring keeps forwarding
       frames. An access that the core acknowledged returns that answer,
       because its read data is held until the request falls, and an access
       not yet acknowledged is carried out after the reset ends.
   * - ``ring_rst_n``
     - A frame being received or held is lost. The core takes no access
       while the ring reset is asserted, and does not acknowledge the
       discarded one. The core keeps running traffic, and the node accepts a
       new frame from the first ring cycle after its reset ends.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``tuple_valid`` take the synchronized core reset, one
cycle ahead of the input and output units. The ring node ignores input words
from its first reset edge, and ``ring_out_valid`` is one of its registers,
so the word it shows in its first reset cycle was launched before the reset.
The interface specification, section 3.2, gives the cycle in which each
port closes and opens.

4.3 Modes and scan
------------------

The two modes are given in the table below.

=======  =============  ============  ============  ============
Mode     ``test_mode``  ``scan_en``   ``clk_core``  ``clk_ring``
=======  =============  ============  ============  ============
func     0              0             740.7 ps      10 ns
shift    1              timed input   10 ns         10 ns
=======  =============  ============  ============  ============

The tester holds ``scan_en`` at 1 while the chains shift and lowers it for
each capture cycle, so the shift mode times it as an input against the
tester clock, from its port to every SE pin (section 5.3).

The block is full scan. In shift mode ``test_mode`` bypasses both reset
synchronizers, so the reset ports act as the synchronized resets, and holds
the clock gates open through their test enable. Each flop is swapped for its
scan twin after the floorplan, and 16 chains (``scan_in[i]`` to
``scan_out[i]``) are stitched by location after the first global placement,
balanced in length. The ``clk_ring`` flops form one chain alone. No chain
ends on the first stage of a synchronizer. The kit's scan flop has only an
inverted output, so the chains invert from flop to flop, and the scan shift
simulation follows the chain order that the layout writes. The macros are not
in the chains, and their read data is captured in scan flops.

5. Timing plan
==============

5.1 Cycle budget
----------------

Every path must close at SS with scan flops, clock gates, 5% on-chip
variation and 22 ps of setup uncertainty. The logic budget per cycle is
derived in the table below. The flop figures are read from the kit's SS
tables for the LVT scan flop at light load.

=====================================  ==========
Item                                   ps
=====================================  ==========
Period                                 740.7
Setup uncertainty                      -22
Scan flop clock to output              about -60
Scan flop setup                        about -30
5% late derate on 600 ps of logic      -30
Logic and wire                         about 600
=====================================  ==========

At about 30 ps a gate at SS this is 18 to 20 levels of logic. The table
leaves out the derate on the clock paths below their common point, which a
path near the budget must cover from its slack.

5.2 Hard paths
--------------

The known hard paths and their plan are given in the table below. Budgets
that involve a macro pin rest on the typical macro view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Path
     - Plan
     - Budget
   * - Field-advance recurrence
     - Position register to window select, tag and value length, and next
       position in one cycle. The window is selected from registered buffer
       words, never from macro outputs, and the entry kind comes from flops.
       Any restructuring is cycle-exact against ``pbs_lane_ref``.
     - 600 ps, 18 to 20 levels
   * - Least-loaded choice
     - The 13-bit outstanding-byte counters feed a one-level pairwise
       comparison matrix (6 comparators at 4 lanes), and the choice updates
       the counters in the same cycle. The ECO adds one flop a lane (4
       flops) to this loop. Each is loaded with its lane's distance test
       and read by the lane's eligibility, so the test itself stays off the
       loop. The released loop must leave room for one more eligibility
       input and for the flops' loads on the grant.
     - 600 ps
   * - Register to macro
     - The macro clock pins are reached about 35 ps early (section 8), which
       the register-to-macro paths give up. With the 50 ps setup derated to
       55 ps, 740.7 - 22 - 60 - 35 - 55 leaves about 570 ps.
     - 570 ps, estimate
   * - Macro to register
     - Clock to output is 218 ps, 240 ps derated, from a clock 35 ps early,
       so data leaves 205 ps after the register edge. It is captured within
       30 µm of the pins, and 740.7 - 22 - 205 - 30 leaves about 480 ps.
     - 480 ps, estimate
   * - Late ready
     - ``tuple_valid`` and ``tuple_data`` come straight from the output
       register. ``tuple_ready`` arrives 480 ps after the edge and enters the
       load enable (``tuple_ready`` or not ``tuple_valid``) of the 641
       output flops through a buffer tree at the east edge. The skid register
       gives the groups a registered ready.
     - 740.7 - 480 - 22, about 240 ps
   * - Ports
     - Port flops sit within 20 µm of their pins. The clock tree balances them
       to the mean arrival, and sign-off allows 5% of the period (37 ps) at
       port registers.
     - Section 5.3
   * - Long buses
     - A bus that crosses more than about 150 µm gets a register stage, such
       as the write bus at each lane tile and the crossbar at each group. Long
       buses are registered at both ends.
     - One cycle per stage

5.3 Ports
---------

The port budgets are the input and output delays of the constraints against
the mean clock arrival. Each port is driven by ``BUFx4_ASAP7_75t_L`` and
loaded with 10 fF. Scan chain 15 holds the ``clk_ring`` flops alone, so its
ports (``scan_in[15]`` and ``scan_out[15]``) go with the ring's in both modes
and cross no clock. The time left inside the block is derived in the table
below for func mode.

=======================  =====  ========  ===========  ============  ===========
Interface                Edge   Clock     Input delay  Output delay  Left inside
=======================  =====  ========  ===========  ============  ===========
Input stream             west   clk_core  330 ps       330 ps        388.7 ps
Output link              east   clk_core  480 ps       480 ps        238.7 ps
Register ring, chain 15  north  clk_ring  5 ns         5 ns          4,978 ps
Test, chains 0 to 14     south  clk_core  370 ps       370 ps        348.7 ps
=======================  =====  ========  ===========  ============  ===========

Each figure inside is the period less the external delay and the 22 ps of
uncertainty. In func mode sign-off holds ``scan_en`` at 0. The layout flow
leaves it free for hold repair of the shift paths and cuts its setup check,
which the shift mode covers. The reset ports are asynchronous in func mode
and are bounded to one ``clk_core`` period into their synchronizers in place
of a budget. In shift mode they come from the tester like the other inputs.

The shift mode budgets against the 10 ns tester clock are given in the table
below. There ``scan_en`` is an input like any other, so its buffer tree into
every SE pin is timed for setup and hold.

=======================  =====  ========  ===========  ============  ===========
Interface                Edge   Clock     Input delay  Output delay  Left inside
=======================  =====  ========  ===========  ============  ===========
Register ring, chain 15  north  clk_ring  5 ns         5 ns          4,978 ps
All other ports          all    clk_core  3 ns         3 ns          6,978 ps
=======================  =====  ========  ===========  ============  ===========

5.4 Latency
-----------

The first tuple of a single-field record must leave within 14 cycles of the
record's last byte, counted between the handshakes with no contention. The
planned count is 13 cycles, given stage by stage in the table below.

=====  ======================================  ======================
Cycle  Stage                                   Unit
=====  ======================================  ======================
1      Input register                          ``pbs_input``
2      Length and record end                   ``pbs_framer``
3      Dispatch                                ``pbs_dispatch``
4      Write bus register                      lane tile
5      Buffer write                            ``pbs_record_buffer``
6      Buffer read                             ``pbs_record_buffer``
7      Window register                         ``pbs_lane``
8      Decode and schema address               ``pbs_lane``
9      Schema capture                          ``pbs_lane``
10     Tuple build and lane output register    ``pbs_lane``
11     Crossbar entry at the group             ``pbs_crossbar``
12     Merger bypass                           ``pbs_group``
13     Output register                         ``pbs_output``
=====  ======================================  ======================

A record of several rows is written row by row, and its descriptor comes
with the write of the last row, which holds the single-port buffer in that
cycle. Row 0 is therefore copied into the lane's read slots as it is
written while the lane is idle, and the lane takes it from there with the
descriptor. A 12-byte window that starts at byte 20 of its row or lower is
decoded without waiting for the next row. Every single-field record then
takes the 13 cycles of the table.

This leaves one cycle of margin. The count assumes that the lane sends the
token in the same cycle as the record's only tuple, because the merger holds
a tuple back until it knows whether the tuple is the last. A token one cycle
later costs that margin. If the crossbar needs a second register stage, the
lane saves a cycle by loading its window from the write bus as the last row
is written.

The ``latency`` run measures the count on a single-field record at byte 0 of
a beat on each of the four lanes, into each of the eight groups, with
one-byte and two-byte length prefixes, and on single bytes fields of 29, 30,
31, 61, 62, 93, 94, 126, 200 and 600 value bytes from byte 0 of a beat, whose
last byte lies in the first to the nineteenth beat. The two-byte prefixes are non-minimal
encodings of short lengths, because a single scalar field never reaches 128
bytes. Dispatch sends a record to lane ``k`` only while lanes 0 to ``k-1``
hold records, so each such record follows ``k`` short records of unknown
fields, sent four cycles ahead of it so that they end in every group before
its tuple arrives. Its count is ``FIGURE latency_cycles``, which the limit
applies to.

A record that starts inside a beat (bytes 13, 30 and 31, the last two
crossing into the next beat) always shares that beat with an older record.
The framer starts the older record first, and every group retires it first,
so the count includes that contention. These records are measured on lanes
1 to 3 with both prefix lengths and printed as
``FIGURE latency_shared_cycles``, which no limit applies to.

6. Floorplan
============

6.1 Outline
-----------

The outline is a rectangle of about 1.6:1, wide along the west-to-east data
flow. It was first derived for the 8-lane plan, whose 40 macros take
30,094 µm². The cells were estimated at 14,000 µm², which counts the hold
buffers at the macro inputs and the holding entries of the crossbar. At 60%
utilization the core was

   (30,100 + 14,000) / 0.60 = 73,500 µm²,

and at 1.6:1 this gives a core near 343 x 214 µm. The cell area was an
estimate, so the outline was recomputed from the cell area of the first
placement and then fixed at RTL freeze. At 4 lanes the 28 macros take
17,294 µm² (section 3). The die is 312.12 x 196.56 µm and the core
309.96 x 194.40 µm (aspect 1.59), 1.08 µm inside the die, at 59% utilization
in run P1.

The height holds two macro rows of 46.80 µm and the center band between
them. Each row holds two lane tiles of 84.5 µm from the west end.
Neighbouring tiles meet at macro edges without pins, so the halos there stay
narrow.

6.2 Regions
-----------

The regions of the core are given in the table below, from north to south.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Region
     - Contents
   * - North row
     - Lane tiles 0 to ``N_LANES`` / 2 - 1 from west to east (0 and 1 at 4
       lanes). Each schema table sits beside its tile at the band edge, clear
       of the channel mouth.
   * - Center band
     - About 110 µm tall. The framer and dispatch sit at the west end beside
       the input pins, the dispatch cells in a region of their own with room
       for the ECO (section 6.6). Lane logic runs along both edges of the
       band below the tiles, and the crossbar bus along its middle. The eight
       groups sit in the east part as two rows of four, each group's two bank
       macros mirrored to face a logic channel. The output stage fills a strip along the east
       edge.
   * - South row
     - The other lane tiles (2 and 3 at 4 lanes), flipped so that their
       channels open north onto the center band.
   * - Edges
     - The ring pins and the ports of scan chain 15, whose flops are all on
       ``clk_ring``, sit on the north edge. The core clock, reset, test and
       the ports of chains 0 to 14 sit on the south edge. Each group lies in
       the 24 µm just east of the lane tiles.
       That is the strip nearest the middle of the edge with no macro
       beside it. At the middle itself the pins face a lane tile, and their nets and the clock
       root climbed through that tile's channel, already the fullest part of
       the core (run R10). The ring node sits in the band below its pins.

Macros are placed by script on the manufacturing grid, in R0, MY, MX or R180
only, with halos, and with soft placement blockages over the channel mouths.
The same script sets the dispatch region of section 6.6. The
nets of the north and south pins cross the macro rows on M5 to M7. The north
pins, chain 15's among them, have the ring budget of 5 ns, which leaves ample
time for that length.

6.3 Lane tile
-------------

A lane tile is buffer half 0 (mirrored, pins east), a logic channel of 18 µm
and buffer half 1 (pins west), 84.5 µm wide in all. The two halves bring
1,042 signal pins on M4 into the channel. The read data of both halves is
captured and selected inside the channel, so about 530 nets leave through
the channel mouth onto the band. The vertical tracks across an 18 µm mouth
are derived in the table below.

=====  =========  ===============  ===============
Layer  Pitch      Tracks at 18 µm  Tracks at 12 µm
=====  =========  ===============  ===============
M3     36 nm      500              333
M5     48 nm      375              250
M7     64 nm      281              187
Total             1,156            770
=====  =========  ===============  ===============

The mouth nets take about 46% of the tracks. The capture flops of both halves
(512 scan flops of 0.36 µm²) take about 190 µm² of the 842 µm² channel. A
schema table in the mouth would block the M3 tracks under it, which is why
the tables sit beside the tiles.

6.4 Pins
--------

The pins are placed by edge, as given in the table below.

======  ==============================  =====  ===============================
Edge    Interface                       Pins   Placement
======  ==============================  =====  ===============================
West    Input stream                    291    Along the band, 0.38 µm a pin
East    Output link                     642    Along the band, 0.17 µm a pin
North   Register ring, ring scan chain  38     East of the lane tiles
South   Clock, reset, test, core scan   34     East of the lane tiles
======  ==============================  =====  ===============================

The east pins, at 0.17 µm a pin, take one track in three or four of the
48 nm horizontal pin layer, or a second pin layer.

6.5 Routing layers
------------------

Signals route on M2 to M7 and clock nets on M4 to M7. The macros take M1 to
M4, so over the lane buffers M5 and M7 are the only vertical layers and M6
the only horizontal one. The global router holds back a share of each
layer's tracks for what it does not model: 25% on M2 to M4, which carry the
cell and macro pins and the detours around them, and 15% on M5 to M7, which
carry no cell pin. Global routing is to end with no edge over that capacity.

6.6 Dispatch region
-------------------

The dispatch region is a fence at the west edge of the band, 12 µm wide and
centred on the band's height. It holds every cell named under
``u_framer.u_dispatch`` at half density, so about half of its sites stay
free for the ECO (section 10). On the netlist that names every cell under
its unit's path it holds 1,249 cells and is 34.0 µm tall (run R29). Before
that netlist only the 255 dispatch flops carried the unit's name, so the
region was sized from them alone (12 x 15.5 µm, run R28), and the dispatch
logic and the room for the ECO were never inside it.

Fences over the bank groups' channels and a density limit on the band
west of the lane channels were tried in runs R30 and R31 and not kept
(run record "R30 and R31: bank pin side, M8 offset and the west band").

7. Power grid
=============

The power grid is given in the table below.

========  ===================================================================
Layer     Use
========  ===================================================================
M1, M2    Standard-cell rails
M5        Straps crossing the M4 supply pins of each macro
M8, M9    Main mesh, joined to the rails by via stacks
M9        Block power pins (``VDD``, ``VSS``)
========  ===================================================================

The M8 straps run in VDD and VSS pairs, each strap 0.576 µm wide with
0.8 µm between them, every 21.6 µm. The via stacks from M5 to M8 under a
pair fill the M6 tracks there, and M6 is the only horizontal layer over the
macros. The grid script therefore counts the macro signal pins that are not
tied constant under the pairs for every offset on the M8 track steps, and
takes the middle of the widest run of offsets with the fewest. The counts
on the macro placement of run R28 are compared in the table below for the
former offset and the chosen one.

===========  ========================  =================  =====
Offset       Lane data pins            Bank data pins     Other
===========  ========================  =================  =====
4.0 µm       492, both rows            136                64
10.32 µm     0                         104 (write data)   0
===========  ========================  =================  =====

Signals use M1 to M7 only. The static IR drop must stay within 3% per rail.
The power of the sustained workload is simulated on the final netlist with
its parasitics, and the macro powers of section 3 (60 mW in all) are added.
The 3% is the block's share and is measured from its M9 pins at the
typical corner, whose supply is the nominal 0.70 V, so it allows 21 mV.

8. Clock tree
=============

``clk_core`` enters on the south edge east of the lane tiles (section 6.2)
and drives one balanced
tree over the flops, the clock gates and the macro clock pins. The skew,
taken over the register clock pins, is at most 40 ps at SS, and the insertion
delay at most 350 ps at SS. A clock gate's own clock pin lies ahead of its
registers by the gate and the buffers behind it. That offset is not counted
in the skew and is bounded in section 8.6.

The macro clock pins are reached ahead of the register tree, because each
macro input needs 50 ps of hold from a typical-only view, and a pin that is
early saves the hold buffers in front of its inputs. The lead of a pin is the
mean register clock latency less the pin's own, both at SS and midway between
early and late arrival. Each macro type has a window for that lead, derived
below from the timing of run R14 (routed layout, extracted parasitics). The
macro views are typical only, so every figure of this section is an estimate.

8.1 Largest lead
----------------

A pin that leads by more takes the time from the register-to-macro paths at
SS, which must still cover their logic and wire, the macro's 50 ps setup and
the 22 ps setup uncertainty. The largest lead of a pin is its lead on R14 plus
the worst setup slack into its inputs, and the largest lead of a type is the
smallest of its pins. The figures are given in the table below for the pin
that sets each limit. The arrival is that of its worst input, counted from
the mean register clock edge, and the slack is taken at its lead on R14.

======================  =================  ========  ========  ============
Type                    Worst input        Arrival   Slack     Largest lead
======================  =================  ========  ========  ============
``fakeram7_64x256``     lane 1, half 0     575.2 ps  63.7 ps   88.9 ps
``fakeram7_64x28``      lane 0             610.4 ps  30.2 ps   54.5 ps
``fakeregfile_128x64``  group 1, ``wclk``  501.0 ps  135.7 ps  172.6 ps
======================  =================  ========  ========  ============

The schema tables are tight because their address comes from the lane's
decode in the same cycle.

8.2 Smallest lead
-----------------

Hold at the macro inputs is checked at FF against 50 ps of hold and 8 ps of
uncertainty. A pin that leads by less costs hold buffers, about 15 ps each at
FF (``BUFx2_ASAP7_75t_L`` at 3 to 6 fF, kit table). The smallest lead of a
pin is the lead at which its worst driven input closes hold at FF with a
single hold buffer. It is found from the input's hold slack on R14 less the
delay of the hold buffers in front of it. A change of lead at SS moves the
lead at FF by 0.61 times as much, the ratio of the mean register latencies
(156.1 ps at FF, 254.1 ps at SS). The figures are given in the table below
for the pin that sets each limit, with the lead at which it would need no
hold buffer at all.

======================  =================  =======  =====================  ===============  =============
Type                    Worst input        Lead     Unbuffered hold slack  No hold buffers  Smallest lead
======================  =================  =======  =====================  ===============  =============
``fakeram7_64x256``     lane 3, half 1     21.6 ps  -20.2 ps               54.4 ps          30.0 ps
``fakeram7_64x28``      lane 0             24.3 ps  -19.5 ps               56.0 ps          31.6 ps
``fakeregfile_128x64``  group 5, ``wclk``  33.7 ps  -8.9 ps                48.3 ps          23.8 ps
======================  =================  =======  =====================  ===============  =============

No lead inside the schema tables' window frees their inputs of hold buffers
altogether, so every such input may keep one.

8.3 Windows
-----------

The windows are the figures above rounded inward, and they are given in the
table below. The read path is checked at both ends. At the smallest lead the
read data leaves latest, and the worst setup slack at SS into the capturing
registers is given. At the largest lead it leaves earliest, and the worst hold
slack at FF is given. Clock to output is 218 ps, 240 ps with the 10% derate.

======================  ====  ============  ===================  ===================
Type                    Pins  Window        Read setup, low end  Read hold, high end
======================  ====  ============  ===================  ===================
``fakeram7_64x256``     8     30 to 88 ps   +297.9 ps            +142.7 ps
``fakeram7_64x28``      4     32 to 54 ps   +383.7 ps            +153.5 ps
``fakeregfile_128x64``  32    24 to 172 ps  +416.9 ps            +57.1 ps
======================  ====  ============  ===================  ===================

The clock tree script checks every macro clock pin against its type's window
on the routed layout.

8.4 Building the lead
---------------------

The lead is given when the tree is built. Each macro is clocked through a
clock gate of its own (one for each buffer half and schema table, one for
each bank pair). Before the tree is built, every macro clock pin gets a
negative clock latency equal to its aim. The tree builder builds that
latency into the tree, counted from the register clock, and removes it from
the constraints, so each macro branch leaves the trunk where its arrival
gives the lead. The aim is the middle of the window, but no more than 20 ps
above its low end, because a larger lead takes time from the register-to-macro
paths. The aims and the routed leads of run C32 are given in the table below.

======================  ============  =====  ==================
Type                    Window        Aim    Lead on C32
======================  ============  =====  ==================
``fakeram7_64x256``     30 to 88 ps   50 ps  37.8 to 53.1 ps
``fakeram7_64x28``      32 to 54 ps   43 ps  34.6 to 45.3 ps
``fakeregfile_128x64``  24 to 172 ps  44 ps  38.1 to 44.2 ps
======================  ============  =====  ==================

Lane 0's tile lies farthest from the ``clk_core`` pin, and two of its macros
come short of their aims (37.8 ps on a buffer half, 34.6 ps on the schema
table), because the register tree would otherwise have to end later still. To give them their lead, the register tree ends later than
without the targets (mean register latency 285.5 ps on C32 against 261.4 ps
on R33, insertion 294.4 ps against the limit of 350 ps). Making the macro
clock gates SLVT took every buffer half to 50.7 ps or more, but brought bank
half pins down to 27.1 ps and setup to +5.6 ps (run C27), and aims 6 ps lower
put the bank halves below their window (run C31). Neither was kept.

8.5 Leaf balance
----------------

With useful skew, the tree builder's register skew ranged from 24 to 40 ps
over nearly equal placements of the netlist with unit paths. With the macro
targets of section 8.4 it builds no useful skew and only balances, and the
routed register skew is 16.6 ps on run C32.

After the tree, each register leaf that no clock gate drives, and whose
registers all arrive 30 ps or more before the latest register, gets one
strong buffer (``BUFx6f`` up to 16 loads, ``BUFx12f`` above) on its driver's
place. The leaves are timed on a global route before and after, each
changed leaf is reported with both arrivals, and a delay is taken out again
unless its leaf ends later than before and no later than the latest
register. The global-route estimate reads the register spread about 1.6
times the extracted one (27.3 against 16.6 ps), and a gap of 20 ps delayed
99 leaves that the estimate judged early and took the extracted skew to
23.6 ps (run C23), so the gap is 30 ps. On C32 no leaf reaches it.

A leaf behind a clock gate is never delayed. A delay there moves the
registers and leaves the gate's clock where it was, so the gate's enable
paths lose what the leaf gains. On R33, 324 of the 734 leaf delays stood
behind clock gates.

8.6 Clock gate offset
---------------------

Clock gates are ICG cells behind ``pbs_clock_gate``, with at least one for
each lane, each group and each buffer half (the half's macro clock). Each
gate is forced open during its domain's reset and takes its test enable from
``test_mode``. The lanes are LVT, and SLVT is used on critical paths only, at
most 28% of the cells.

The enable of a clock gate is captured at the gate's own clock pin, so each
ps by which that pin leads its registers comes off the paths into the
enable. The offset of a gate is the mean clock latency of the registers
that it clocks, through buffers and inverters, less the latency of its own
clock pin, at SS and midway between early and late arrival. It is made of
the gate's own delay and the clock buffers behind it. On the routed R33 the
gate's delay was at most 30.4 ps at SS, and a buffer stage behind a gate,
with its wire, at most 35.7 ps. A gate has at most two stages behind it, a
root buffer and one level of leaves, because a leaf drives up to 64 pins and
the largest gate that clocks no further gate has 256 registers. The offset
of such a gate must therefore be at most 30 + 2 x 35 = 100 ps. A gate that
clocks further gates has its pin where the deepest branch below it needs
it, so its offset is reported and not judged. The figures of the own clock
tree check are given in the table below.

=========================================  ===============  ===============
Offset at SS                               R33              C32
=========================================  ===============  ===============
Largest, gates over registers alone        80.7 ps          90.8 ps
Mean, gates over registers alone           43.8 ps          40.3 ps
``u_framer.clockgate$_134`` to ``$_136``   40.6 to 42.4 ps  40.4 to 42.0 ps
Largest, gates over other gates            166.1 ps         166.6 ps
=========================================  ===============  ===============

The largest offset of both layouts is that of the framer's saved-record
gate (``u_framer.u_saved_gate``), whose 256 registers hang on two stages.

9. Lane count
=============

``N_LANES`` is the sizing parameter. It is set after the first synthesis to
the value from 4 to 8 whose projected placed cell count comes nearest 80,000,
counting the hold buffers at the macro inputs, scan and the clock tree. The
requirements accept 4 to 10, but the eight groups and eight output slots
retire at most eight tuples per cycle. At 10 lanes this caps the fields per
lane and cycle at 0.80, below the limit of 0.85, and at 9 or 10 lanes a row
of five tiles needs about 423 µm against a core near 343 µm. The synthesized
count must also stay within the sign-off capacity of about 110,000 cells in
one level, and if trial synthesis gives more, ``N_LANES`` may go below 4.
The run record "Synthesis trial for N_LANES" holds the projection
(section 3) and the choice (section 4).

Synthesis gave about 17,700 cells a lane and 103,436 cells at 4 lanes, so
every value of the range lies above 80,000 and ``N_LANES`` is 4. Clock gates
inferred from register enables bring 4 lanes to 93,579 synthesized cells.
The two rows of the floorplan then hold two lane tiles each, packed from the
west, and the outline follows from the placed cell area of run P1
(section 6.1). The planned size is therefore 4 lanes and 28 macros, with
about 94,000 synthesized and 117,000 placed cells. The sign-off figures of
run R28 give 93,603 synthesized cells, and that layout holds 117,019 placed
cells (run record "R22 to R28: R19's floorplan with both causes fixed",
section 4).

10. ECO
=======

After netlist freeze the dispatch rule changes in two ways, as stated in the
interface specification, section 7.2:

* A lane that holds a record is ineligible while its oldest record is 8 or
  more sequence numbers ahead of the merge head.
* Dispatch holds at 14 records in flight instead of 16.

The rule applies only to a lane that holds an unretired record, because the
oldest-sequence register of an empty lane is stale and would make every lane
ineligible once the block goes idle. With at most 14 records in flight the
distance from the merge head is 0 to 13, which 5 bits hold without
ambiguity.

``pbs_dispatch`` already holds the occupancy, the oldest sequence number of
each lane and the merge head. ``LANE_STAT`` reads them, so synthesis must keep
them, and a check before netlist freeze confirms that their flops are in the
released netlist. Both revisions are built by make. Whether each is signed
off is stated in the status section of the project overview
"Alliston-PBS".

Both tests are registered, so that neither subtraction lies on the lane
choice or on the enables of the dispatch clock gates. The change adds the
registers given in the table below, all under ``u_framer.u_dispatch``.

=====================  ====  ==================================================
Register               Bits  Next state
=====================  ====  ==================================================
``head_copy``          4     Merge head after the edge, low bits
``room``               1     Window after the edge below 14, for a grant or none
``far[0]`` to ``[3]``  4     Lead of the lane's oldest record after the edge,
                             8 or more, for a lane that keeps a record
=====================  ====  ==================================================

The merge head after the edge is computed late in the cycle, from the group
heads. The tests therefore take the merge head of this cycle from
``head_copy`` and add one when no group head equals it (the head step),
which is exact because each group head moves by at most one a cycle and
never passes a record that a lane holds. The window and the leads stay
within 14 of the merge head, so four bits hold them. The copy keeps the
released ``merge_head`` register at its own loads. The grant chooses
between the two window bits (``room`` after a grant or without one), and a
granted lane's far bit takes the window test of the granted record.

The ECO synthesis against the released netlist gives 176 more gates and 9
flops in ``pbs_dispatch`` and 47 more gates elsewhere in the framer, against
the statement's estimate of about 100 gates and one flop. Four of the flops
are the lanes' far bits, because each lane's test reads its own oldest
record, four are the merge head copy, and one is the window bit. The patch
of run E8 adds 228 cells.

A first form of the change tested the lead combinationally in front of the
lane choice, and missed setup at SS by 45.6 ps at sign-off (run E1). A
second form registered the test against the merge head of the cycle before,
so a lane was let in one cycle late (release 1.1, runs E2 to E5), and it
missed setup by 15.9 ps on R33 (run E5). The patch rebuilds the lane choice
into the dispatch clock-gate enables, and its cells come out two levels
deeper than the released ones, which the repair cannot make up within the
cell limit. The released layout therefore keeps a reserve on those paths.
The layout flow times the clock pins of the 140 framer clock gates with
60 ps more setup uncertainty (``PBS_ECO_RESERVE``), and the ECO stage and
sign-off time them without it. The reserve on the lane choice into the
framer clock-gate enables at SS is given in the table below, from the
routed layouts, R33 with sign-off's parasitics and the others with the
flow's.

======================================  ==============  ==============
Layout                                  Worst enable    Selection loop
======================================  ==============  ==============
R33, release 1.1                        +42.1 ps        +24.9 ps
C32, clock tree of release 1.2          +36.0 ps        +32.1 ps
R34, with the reserve                   +76.2 ps        +31.0 ps
======================================  ==============  ==============

The ECO on C32 ended at -30.2 ps of setup at SS in the layout timer, on
``u_framer.clockgate$_4/ENA``. On R34 it ends at +4.0 ps (run E6) and on
R37 at +3.0 ps (run E8), so the reserve is held in the released flow.
The new flops join the existing clock leaf nets of their nearest dispatch
registers and one existing scan chain at one link between two framer
flops. The layout of run E8 is recorded in the run record "R35 to R37, E7
and E8: release 1.3".

The ECO follows these rules:

* The frozen design's RTL and scripts stay as they are, so the released
  database rebuilds. The RTL and test changes are a patch in eco/, applied
  to a copy.
* The ECO is a script on the routed database. It adds, resizes or moves at
  most 300 instances.
* The SRAMs, the power grid, the clock tree and all cells outside the
  framer stay fixed. A cell belongs to the framer if synthesis names it
  under ``u_framer``. Every cell and net that the ECO adds is named so too.
* The patch reads nets driven by framer cells, and a framer input only for
  a value from outside the framer. It rewires only framer pins.
* Repair may swap framer gates to their SLVT twin or one drive strength up
  in SLVT, move the slack-rich gate loads of a framer driver behind a
  buffer, and add hold buffers on framer data nets. Flops and clock gates
  keep their cells, since they are sinks of the clock tree, and no cell is
  added on a clock net.
* The new flops join existing clock leaf nets and one existing scan chain
  at one link.
* The ECO netlist is proved equal to the patched RTL and signed off under a
  configuration of its own, with the same limits and a ``[frozen]`` table.

11. Verification and sign-off
=============================

11.1 Reference model and testbench
----------------------------------

The interface specification and a reference model come before the RTL. The
model takes a schema, a column table and a list of transfers, and gives the
slot stream of each group in record order. The self-checking top-level
testbench is written from the specification by an author other than the
RTL's. It compares each group's slot stream with the model, checks that each
beat is taken once and held stable while it waits, that no output is unknown
after reset, that ``s_axis_tready`` and ``tuple_valid`` are 0 during reset,
and that each ring frame returns with the expected flags and data.

The runs are selected by name and are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Stimulus and check
   * - ``workload``
     - Sustained dense workload with ``tuple_ready`` high. Prints
       ``FIGURE fields_per_lane_cycle``, with a limit of at least 0.85, and
       gives the activity for the power analysis.
   * - ``latency``
     - Single-field records without contention, inside one beat and
       spanning up to 19 beats (section 5.4). Prints
       ``FIGURE latency_cycles``, the worst record, with a limit of at
       most 14.
   * - ``errors``
     - Records of 2048 and 2049 bytes, a 2048-byte record at each start
       offset, malformed prefixes and varints, a fifth nesting level,
       ``tlast`` inside a record and inside a prefix, wire type mismatches,
       fields that run past their message.
   * - ``ready``
     - Random ``tuple_ready``, and a receiver that raises ``tuple_ready``
       only after it sees ``tuple_valid``, also after idle gaps.
   * - ``schema``
     - Schema load over the ring in a ``CTRL.LOAD`` window during traffic,
       with ``CTRL`` read back as 1 in the window and as 0 after it, a
       single table write outside a window, forwarding and error responses.
   * - ``reset``
     - Each reset alone in mid-traffic and in mid-access, then an access in
       the first cycle after the reset ends. A core reset released in shift
       mode, with no traffic. A minimum core reset swept across a ``SCHEMA``
       read in 250 ps steps, from the read's last word to 109 ns after it,
       with every returned word checked.
   * - ``reset_min``
     - Resets at their minimum length, alone and together, from a random
       start state, and at each cycle of a ring crossing.
   * - ``records``
     - Several records in one beat, zero-length records, bytes values of 0,
       1, 8, 9 and 16 bytes, sparse records that send nothing to a group.
   * - ``repeated``
     - The null and repetition rules for a repeated message that lacks a
       column in some elements.
   * - ``hotspot``
     - All columns in one group, so all lanes send to it in the same
       cycles. Checks order and that no token overtakes a tuple.
   * - ``status``
     - ``LANE_STAT``, ``STATUS`` and ``COUNTS`` read over the ring during and
       after traffic, and ``CTRL`` read back as 0 and, in an idle load
       window, as 1.

The dense workload has every schema column present, fields in ascending
field number from 1 to 15 in each message, and one nesting level, sent back
to back. Most fields are one- and two-byte varints, with a few longer ones
and some fixed32, fixed64 and short bytes fields. The figure is the field
decode steps (scalar fields, bytes lengths and chunks) divided by
``N_LANES`` and by the cycles of the steady window. At 4 lanes the input
carries 32 / 4 = 8 bytes per lane and cycle, so at 0.85 a step may take at
most 9.4 bytes with its share of tags, headers and prefixes. The workload
keeps each step under 4.5 bytes. The latency
figure counts ``clk_core`` cycles from the handshake of the beat with the
record's last byte to the handshake of the beat with its first tuple.

11.2 Lane trace comparison
--------------------------

The lane has not been restructured for closure, so ``pbs_lane`` and
``pbs_lane_ref`` differ only in their module name; section 2.1 gives the rule
that keeps them so. A lane restructured later keeps ``pbs_lane_ref`` as its
reference and must pass the comparison below unchanged, with identical tuples
on identical cycles.

The comparison runs the final netlist of the layout flow under the top-level
testbench with the sustained workload (``+test=workload``). The netlist is
simulated in four states with the kit's cell models and no delays, with the
macros' behavioral models and with ``scan_en`` and ``test_mode`` at 0. One
``pbs_lane_ref`` per lane runs beside it, fed from that lane's inputs in the
netlist. The flat netlist keeps no net names at the lane boundary, but every
lane input and output is a register, and synthesis keeps each flop under its
register's name and polarity. The taps are therefore taken at the flops
listed in the table below.

============================  ======================================================
Lane signal                   Flop in the netlist
============================  ======================================================
``wr_data``, ``wr_en``,       ``u_framer.wr_data``, ``wr_en``, ``wr_half``,
``wr_half``, ``wr_row``       ``wr_row``
``rec_valid``, ``rec``        ``u_framer.rec_valid``, ``u_framer.rec``
``entry_full``                ``u_crossbar.gen_group[g].gen_lane[i].second_valid``
``token_full``                ``u_crossbar.token_full``
``cfg_schema_*``              ``u_config.cfg_schema_wr``, ``rd``, ``addr``,
                              ``wdata``
``rst``                       ``rst_lane``
``tuple_valid``, ``tuple``    ``gen_lane[i].u_lane.tuple_valid_q``, ``tuple_q``
``token_valid``, ``token``    ``gen_lane[i].u_lane.token_valid_q``, ``token_q``
``release_half``              ``gen_lane[i].u_lane.release_q``
============================  ======================================================

The taps are sampled on the falling edge of ``clk_core`` and held for the
reference lanes over the rising edge. From the first cycle after each lane's
reset, the valid flags and ``release_half`` must be equal in every cycle, and
the tuple and token words must be equal in every cycle in which they are
valid. A difference fails the run. So do a tap flop missing from the netlist,
a lane without a tuple or a token, and a failure of the top-level testbench.
The schema register reads are not compared, because the workload makes none.

The targets are given in the table below. CI runs ``make lane-trace`` and its
self-test after the layout flow, and ``make own-scripts`` runs
``make lane-trace``. The netlist is named by a make variable, so that both
revisions run through the same comparison.

============================  ======================================================
Target                        Netlist
============================  ======================================================
``lane-trace``                ``LANE_TRACE_NETLIST``, by default the final netlist
                              of the layout flow
``lane-trace-eco``            ``LANE_TRACE_ECO_NETLIST``, by default
                              ``build/eco/flow/6_final.v``, and a failure when it
                              is missing
``lane-trace-selftest``       A copy of ``LANE_TRACE_NETLIST`` with the inverter
                              nearest a ``tuple_q`` flop of lane 2 made a buffer,
                              which must fail on lane 2 alone
============================  ======================================================

On the final netlist of run R14 the comparison passes with the counts given in
the table below. The simulation took 6 s. The self-test on the same netlist
ends with 66 mismatches on lane 2, the first at cycle 8,495, and none on the
other lanes.

======  ===============  ======  ======  ========  ==========
Lane    Cycles compared  Tuples  Tokens  Releases  Mismatches
======  ===============  ======  ======  ========  ==========
0       14,133           4,096   64      64        0
1       14,136           4,096   64      64        0
2       14,133           4,096   64      64        0
3       14,133           4,096   64      64        0
======  ===============  ======  ======  ========  ==========

On the ECO netlist of run E2 the comparison (``lane-trace-eco``) ends with
no mismatch (run record "E1 and E2: dispatch ECO on the routed layout",
section 5).

The workload reaches only part of the lane: the skip-row edit of section
11.4, made in ``pbs_lane_ref``, changes no tuple or token of the workload,
and the top-level testbench runs ``pbs_lane`` alone. ``make ref-lane-bench``
therefore builds the top-level testbench with a copy of ``pbs_lane_ref``,
renamed to ``pbs_lane``, in place of the lane, so that the reference lane
takes every lane position, and runs every run of section 11.1 on it at RTL.
Each run must end in BENCH PASS. CI runs it. Its bad input is the skip-row
edit, which ``make mutant-kill`` builds the same way (section 11.4).

The formal part is the equivalence proof of the final netlist against the RTL
(``make equiv``). It compares the block at its ports and at the pins of its 28
macros, with ``scan_en`` and ``test_mode`` at 0, and leaves the registers free
rather than pairing them one to one. On the final netlist of run R14 it ends
equivalent (exit 0), and the whole run took 73 s. The ECO netlist of run E2
is proved equivalent to the patched RTL (``eco-equiv``, same record, section
5). The proof holds the routed lanes to ``pbs_lane``, and so to
``pbs_lane_ref``, wherever a lane difference can reach a port or a macro pin. The lane's tuple and token registers are not
compared by the proof itself, which is why the trace comparison runs as well.
A restructured lane is proved the same way only where the equivalence checker
reaches a verdict on it.

11.3 Protocol models
--------------------

The dispatch and in-order retirement rules are model-checked in Murphi at two
lanes and two groups, with a sequence space scaled down so that it still
wraps, for both the released rule and the ECO rule. ``dispatch_messages``
models the messages, and a message that a state does not expect is an error.
``dispatch_pipeline`` models the pipeline cycle by cycle, with each register
as it is built, stale values included. Both check ownership of the buffer
halves, the tuples retired for each record, retirement order and deadlock.
Each counterexample becomes a testbench case. The models run under
``make model``, outside CI. A model that runs past five minutes is cut down,
and its documentation says what it leaves out.

11.4 Mutation survivors
-----------------------

Four mutants of the sign-off mutation check survive in the released
configuration. In survivor 10 the write enable of the low register file in
the reorder bank of group 1 (pin ``wen_in`` of
``gen_group[1].u_group.u_bank.u_ram_lo``) is held at 1. In survivor 24
``length_skip`` of lane 0 is held at 0 as the condition of the skip branch in
the logic of ``length_next`` alone, so that a skip step takes the value of
the branch below it. Neither changes an output for any input sequence from
reset or from the all-zero start, as argued below. In survivor 23 the clock
enable of lane 1 (``lane_enable``) is held at 1, so that the lane's clock
gate stays open. An open gate only adds clock edges, and the lane's
registers hold at those edges in every bench run, but this is not proved.
In survivor 25 ``!hold_more[l]`` is inverted in the token pop of group 3
(``rtl/pbs_group.sv``, line 327). Neither of these two has a test that kills
it. The check's
own proof does not finish in its time, so it reports both as survivors
within its bars, and it will go on doing so, because it reads neither this
argument nor the proofs at the end of this section.

The bank's clock gate opens for a read, a write or a reset, so the first
mutant adds a write in every cycle in which the bank is read but not
written, and in every reset cycle. The write address is ``write_lane`` with
``alloc_ptr[write_lane] - 1`` and the data is ``write_payload``.
``write_payload`` changes only with ``write_any``, ``write_lane`` only with
``write_any`` or a reset, and the ``alloc_ptr`` of a lane only with a reset or
its ``write_select``, which also sets ``write_any``. Every ``write_any`` is
followed in the next cycle by a real write of the new lane, pointer and
payload. In a cycle without ``write_valid`` the address and data are
therefore those of the last real write, and the extra write stores the word
that the entry already holds. In the second and later cycles of a reset,
and from the all-zero start, the address is the last entry of lane 0 and
the payload is stale. After the reset no read is made before the first
write, because a read needs a counted tuple. Reset clears the pointers and
record counts, and a lane's entries are read in order and only once they
are counted, so that entry is written again before it is read.

In the second mutant a skip of an unknown length-delimited field that does
not reach the record end may load ``length_q`` with ``length_value``, the
length decoded at the current position, where the design holds it. That
step sets ``mode_q`` to ``MODE_TAG`` and ``check_q`` to ``CHECK_NONE`` in
both designs. ``length_q`` is read only through ``length_zero``,
``position_plus_length`` and ``chunk_left``. ``length_zero`` and
``position_plus_length`` reach a register or an output only in
``MODE_LENGTH`` (the length step, the skip position and the stack limits)
or with ``check_q`` at ``CHECK_LENGTH`` (the late length check), and so does
``chunk_left`` through the chunk step. The only step that enters either
state loads ``length_q`` in the same cycle, and ``advance`` enables the three
registers together.

``chunk_left`` also reaches ``p1_count`` outside these states. It equals
``length_q`` in every mode but ``MODE_CHUNK``, and ``p1_count`` is loaded
with ``chunk_count`` at every advance whose ``item_kind`` is ``ITEM_FIELD`` or
``ITEM_CHUNK``. The first field step after such a skip therefore loads
another ``p1_count`` in the mutant. ``p1_count`` is read only by
``chunk_value``, which reaches ``staged_value`` only while ``p1_item`` is
``ITEM_CHUNK``. ``p1_item`` takes ``ITEM_CHUNK`` only at an advance whose
``item_kind`` is ``ITEM_CHUNK``, and that advance loads ``p1_count`` again.
A chunk item is made only in ``MODE_LENGTH``, where ``chunk_left`` is the
``length_q`` of the step that entered it, or in ``MODE_CHUNK``, where it is
``left_q``, which only chunk steps load. The ``p1_count`` that is read is
therefore the same in both designs, and every changed value is overwritten
before it is read.

Each mutant is written as an edit in ``tests/cases/mutants`` and applied to a
copy of the RTL, and ``make mutant-equiv`` compares the edited unit with the
unchanged one from reset. The units are the smallest that contain each
mutant, as given in the table below. Their inputs, the unit's own reset
among them, are free after the reset, which is a superset of what the block
drives into them, so a proof of a unit also holds inside the block. Both
designs start from the same power-up state.

=======================  ===============================================  ==========================
Survivor                 Unit                                             Macros
=======================  ===============================================  ==========================
10 (bank write enable)   ``pbs_group`` with ``N_LANES = 4``,              Register files built from
                         ``GROUP_INDEX = 1``                              their behavioral model
24 (skip length)         ``pbs_lane`` with ``LANE_INDEX = 0``             Compared at their pins
=======================  ===============================================  ==========================

The mutant on a register file pin cannot be judged with the register file as
a box, so that unit holds the model of the register file that sign-off
simulates, and the proof does not cover the macro's own view.
``make mutant-equiv-selftest`` runs the same proofs on two edits that do
change an output, the write enable held at 0 and a skip step that loads the
length and stays in ``MODE_LENGTH``, and passes only when both end not
equivalent with a counterexample.

Both checks were run on the RTL of release 1.0 (record "M3 to M7: the two
mutation survivors"). ``make mutant-equiv`` reaches no answer on either
survivor. Both proofs end with exit 2, undecided, because the checker finds
no relation for registers that equal their partners only under a condition
on the control state, so the target fails. ``make mutant-pdr`` runs a model
check in their place, a miter of the two units from the all-zero start with
every input free, solved by PDR. It proves the skip-length survivor (24)
equivalent. On survivor 10 it also ends undecided, at its limit of 1,800 s,
so that survivor rests on the argument above alone. Both self-tests pass,
and each check ends with a counterexample on each changed-output edit. The
lane has changed since for the latency of section 5.4, and neither check
has been run on the lane of release 1.3.

Two more one-line edits are written in ``tests/cases/mutants`` with the
bench runs that kill them, as given in the table below. ``make mutant-kill``
applies each edit to a copy of the RTL, builds the top-level testbench on
it, the skip-row edit with the reference lane in every lane position as
``make ref-lane-bench`` builds it, and passes only when every named run ends
in BENCH FAIL with the message given. CI runs it.

=======================  ==========================================  ==================================
Edit                     Change                                      Runs and message that kill it
=======================  ==========================================  ==================================
``lane_ref_skip_rows``   ``skip_rows`` of ``pbs_lane_ref`` taken     ``records`` and ``errors``: a slot
                         from ``skip_position[11:4]`` in place of    differs from the model
                         ``[11:5]``
``config_ctrl_read``     ``CTRL.LOAD`` put into bit 0 of every       ``status``: ``CTRL`` reads 0 in an
                         register read but ``CTRL``                  idle load window; ``schema``:
                                                                     ``CTRL`` reads 0 in an open load
                                                                     window
=======================  ==========================================  ==================================

In ``config_ctrl_read`` every other register that the ring can read sets its
own bit 0 after that line, or is answered from a table or with an error, so
the edit changes only the data of the answer to an access of ``CTRL`` made
while ``CTRL.LOAD`` is 1.

11.5 Sign-off
-------------

Sign-off uses the installed sign-off command, configured for the released
design and for the ECO, against the locked limits, in both modes at
the slow and fast corners. The design is signed off when one rebuild from a
clean checkout gives a pass for both and the project's scripts pass. Until
then each miss is listed in signoff/pending with its figure.

The project's own scripts measure what the command does not, as given in the
table below.

==================================  =============================================
Script                              Check
==================================  =============================================
Scan shift simulation               A pattern shifted through each chain
Four-state reset simulation         No control output unknown from the first
                                    cycle after minimum resets, released core
                                    first and ring first, with ring accesses
                                    and input beats after each
Floorplan and scan check            Utilization, halos, pin sides, macro
                                    orientation and grid, chains, routing layers
Clock tree figures                  Skew and insertion at SS
Cell mix                            SLVT share of the cells
Lane trace comparison               Section 11.2
==================================  =============================================

CI runs the lock, design, bench, mutation and coverage checks, the flow at
full size through detailed routing, the routed-layout check, the equivalence
proof of the last netlist of that flow, the early check on the placed design,
and the floorplan and scan check. The runs so far, and each budget of this
plan against the figure that a run measured, are recorded in runs/.
