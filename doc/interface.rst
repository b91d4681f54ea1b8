.. ===========================================================================
.. interface.rst
.. Ports, registers and behaviour at the boundary
.. ===========================================================================

=====================================
Alliston-PBS interface specification
=====================================

1. Design
=========

Alliston-PBS (top module ``pbs_shredder``) turns a stream of length-delimited
Protocol Buffers records into column tuples. Records enter on a 256-bit
AXI4-Stream at the west edge, are decoded by ``N_LANES`` field lanes, and
leave on a 640-bit valid/ready link at the east edge as eight 80-bit slots per
beat, one slot for each of eight column groups. The schema is loaded over a
daisy-chained register ring at the north edge.

The delivered block has ``N_LANES = 4`` (lanes 0 to 3), as the design plan
derives, and holds 28 SRAM macros. Every figure below is for this block
unless a formula is given.

2. Ports
========

All ports are listed in the table below. Directions are seen from the block.

=====================  =====  ======  =========  =======================================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  =======================================================
``clk_core``           in     1       --         Core clock, 1.35 GHz in func mode
``core_rst_n``         in     1       async      Core reset, active low
``clk_ring``           in     1       --         Ring clock, 100 MHz, asynchronous to clk_core
``ring_rst_n``         in     1       async      Ring reset, active low
``test_mode``          in     1       static     Reset synchronizer bypass and clock gate test enable
``scan_en``            in     1       clk_core   Scan enable of every chain
``scan_in``            in     16      clk_core   Scan chain inputs, one chain in clk_ring (section 3.3)
``scan_out``           out    16      clk_core   Scan chain outputs, one chain in clk_ring (section 3.3)
``s_axis_tdata``       in     256     clk_core   Input stream data, byte 0 in bits 7:0
``s_axis_tkeep``       in     32      clk_core   Input stream byte enables
``s_axis_tlast``       in     1       clk_core   End of a transfer
``s_axis_tvalid``      in     1       clk_core   Input beat valid
``s_axis_tready``      out    1       clk_core   Input beat accepted, driven from a flop
``tuple_data``         out    640     clk_core   Eight output slots, slot g in bits 80g+79:80g
``tuple_valid``        out    1       clk_core   Output beat valid, driven from a flop
``tuple_ready``        in     1       clk_core   Output beat accepted
``ring_in_data``       in     16      clk_ring   Ring word from the previous node
``ring_in_valid``      in     1       clk_ring   Ring word valid
``ring_out_data``      out    16      clk_ring   Ring word to the next node, driven from a flop
``ring_out_valid``     out    1       clk_ring   Ring word valid, driven from a flop
=====================  =====  ======  =========  =======================================================

Every output is driven from a flop. In func mode ``scan_en`` and
``test_mode`` are 0 and ``scan_out`` carries no function.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are given in the table below.

=============  =========  ==========  =======================================
Clock          Func       Shift       Domain
=============  =========  ==========  =======================================
``clk_core``   0.7407 ns  10 ns       Everything except the ring side of the ring node
``clk_ring``   10 ns      10 ns       Ring side of the ring node
=============  =========  ==========  =======================================

The only crossing between the clocks is the request and acknowledge
handshake inside the ring node (section 8.4).

3.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is
synchronized into its own clock by two flops, and every flop of the domain is
reset synchronously from the synchronized reset. ``ring_rst_n`` is also
synchronized into clk_core, and resets the core half of the ring handshake
(section 8.4) in place of ``core_rst_n``. While a domain's
synchronized reset is asserted, every clock gate of that domain is forced
open so that gated flops see the reset. SRAM contents are not reset.

The minimum assertion lengths are given in the table below. A shorter pulse
may leave the domain partly reset and is not allowed.

===============  ==============================  ==========================================
Reset            Minimum low time                Made up of
===============  ==============================  ==========================================
``core_rst_n``   16 clk_core cycles              2 synchronizer, 1 distribution register,
                                                 1 clock gate latch, 1 reset cycle, margin
``ring_rst_n``   4 clk_ring cycles and           2 synchronizer, 1 reset cycle, margin,
                 4 clk_core cycles               in each clock
===============  ==============================  ==========================================

Both resets may be asserted and released in any order and at any time
relative to each other and to traffic.

Behaviour while ``core_rst_n`` is asserted, and after it ends:

* ``s_axis_tready`` and ``tuple_valid`` are 0 in every cycle in which the
  input and output units are in reset, so no input beat and no tuple is
  taken at an edge at which the unit behind the port is in reset.
* Every record in the block is lost. Sequence numbering restarts at 0.
* The schema kind copies and the group column tables are cleared, so every
  field is unknown and no null is inserted until the schema is loaded again.
  The schema SRAM contents are kept, but they are not used for entries
  marked absent.
* ``CTRL.LOAD`` is cleared.
* A ring access that the core acknowledged before the reset returns the
  answer that was acknowledged, because its read data is held until the
  request falls, also across the reset. An access that the core has not yet
  acknowledged is carried out after the reset ends, and its frame returns
  normally.
* ``s_axis_tready`` rises in the cycle given in the table below, and a beat
  offered in that cycle is accepted normally.

Behaviour while ``ring_rst_n`` is asserted, and after it ends:

* Ring input words are ignored from the first edge at which the node is in
  reset. A frame that was being received or held is lost and is not
  returned.
* ``ring_out_valid`` is driven from a register of the node, so the word it
  shows in the first cycle of the node's reset was launched before the
  reset. The port is 0 from the next cycle.
* Traffic in the core domain is not affected. The core takes no ring access
  while the ring reset is asserted, and an access that the reset discards is
  not acknowledged. A discarded write may already have taken effect.
* The node accepts a new frame from the first ring cycle after its
  synchronized reset ends.

Cycle ``n`` of a reset is the clock cycle that begins with the ``n``-th
rising edge (edge ``n``) of the domain's clock after the reset input falls,
and cycle ``n`` after the reset the one that begins with edge ``n`` after it
rises. A transfer completes at the edge that ends the cycle in which it is
offered. In func mode each reset input passes two synchronizer flops, so the
synchronized reset is asserted from cycle 2. The ring node and the
``s_axis_tready`` and ``tuple_valid`` registers take it directly. The input
and output units take it through one distribution register, from cycle 3.
In shift mode the synchronizers are bypassed, and each synchronized reset
follows its input within cycle 0.

The table below gives, for func mode and shift mode, the cycle from which
the logic behind each port is in reset, the cycle from which the port is
closed, and when it opens after the reset.

=====================  ===============  ==================  ====================================
Port                   Logic in reset   Port closed from    Port open after the reset
                       from cycle       cycle
=====================  ===============  ==================  ====================================
``s_axis_tready``      3, shift mode 1  3, shift mode 1     Rises in cycle 3, shift mode 1
``tuple_valid``        3, shift mode 1  3, shift mode 1     With the first slot of a record
                                                            taken after the reset
``ring_out_valid``     2, shift mode 0  3, shift mode 1     From cycle 3, shift mode 1
Ring input words       2, shift mode 0  Ignored from edge   Taken from edge 3, shift mode 1
                                        3, shift mode 1
=====================  ===============  ==================  ====================================

A transfer that completes after the reset input falls but before its port
closes is handled as the lists above give. In func mode an input beat taken
at edges 1 to 3 of a core reset enters the input unit before that unit is
reset, and is lost with every record in the block. An output beat taken then
is a correct slot of a record that is lost. Ring words taken at edges 1 and 2
of a ring reset, and the word shown in cycle 2, belong to a frame that is
lost.

3.3 Modes
---------

In func mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1,
both clocks run at 10 ns, the reset synchronizers are bypassed (the raw reset
ports act as the synchronized resets), and the clock gates are held open
through their test enable. The block holds 16 scan chains, ``scan_in[i]`` to
``scan_out[i]``. The ``clk_ring`` flops form one of these chains on their
own, so that chain's ``scan_in`` and ``scan_out`` bits are timed to
``clk_ring``.

4. Input stream
===============

4.1 Beats and transfers
-----------------------

A beat is taken when ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
Byte ``k`` of a beat is ``s_axis_tdata[8k+7:8k]``. Only the beat with
``s_axis_tlast`` set may be partial. Its valid bytes are the low ones, as
``s_axis_tkeep`` gives them, and it may hold none (``s_axis_tkeep`` at 0).
``s_axis_tkeep`` is ignored on other beats, which count as full. A transfer
is the sequence of beats up to and including the ``tlast`` beat.

A transfer is a concatenation of records. Each record is a varint length
``L`` followed by ``L`` bytes of Protocol Buffers message encoding. A record
may start at any byte of a beat, and several records may start in one beat.
The framer starts at most one record per cycle, so a beat that holds ``k``
record starts is held for at least ``k`` cycles, with ``s_axis_tready`` low
behind it.

4.2 Record framing errors
-------------------------

Each record receives the next sequence number and is retired in order, with
or without an error. The framer detects the errors in the table below. Such a
record produces no tuples, only the error slots of section 6.5.

================================  ===============================================
Case                              Handling
================================  ===============================================
``L`` greater than 2048           The ``L`` bytes are consumed and discarded
Length prefix of 4 or more bytes  The rest of the transfer is discarded
``tlast`` before ``L`` bytes      The record ends at ``tlast``
``tlast`` inside a length prefix  The partial prefix counts as a record
================================  ===============================================

A record of length 0 is legal. It produces no tuples, and each group inserts
a null for every column that its column table marks valid (section 6.3).

5. Field decoding
=================

5.1 Schema
----------

Each lane holds a schema table of 64 entries of 28 bits (section 9.3). All
lanes must hold the same table. A field is looked up by its entry index,
``(base + field_number) mod 64``, where ``base`` is 0 for the fields of the
record's top message and the entry's ``column`` field (the child base) for
the fields of a nested message. Field numbers 64 and above are unknown.

The entry kinds are given in the table below.

=========  ======  ============================================================
Kind       Code    Meaning
=========  ======  ============================================================
absent     0       Unknown field, skipped
scalar     1       One tuple, in the encoding that ``encoding`` selects
bytes      2       A length tuple, then one tuple for each 8-byte chunk
message    3       Nested message whose child base is ``column``
=========  ======  ============================================================

The wire type of a known field must match its entry: varint and zigzag take
wire type 0, fixed64 takes 1, bytes and message take 2, and fixed32 takes 5.
Packed repeated scalars (wire type 2 on a scalar entry) are not supported and
are an error. An unknown field is skipped by its wire type (0, 1, 2 and 5).

5.2 Values
----------

The tuple value of each encoding is given in the table below.

================  =============================================================
Encoding          Tuple value
================  =============================================================
varint            The low 64 bits of the varint
zigzag            ``(n >> 1) ^ -(n & 1)`` of the varint ``n``, as 64 bits
fixed32           The 4 bytes, little-endian, zero-extended
fixed64           The 8 bytes, little-endian
bytes length      The value's byte count, also when it is 0
bytes chunk       Up to 8 value bytes, little-endian, with zero above the end
================  =============================================================

Only values keep their low 64 bits. A tag or a length varint is taken at
its whole value, so a ten-byte tag with bits set above bit 63 is an unknown
field, and such a length runs past the end of its message (section 5.4).

Every tuple carries the entry's column and definition level. Its repetition
level is 0 for the first value of its column in the record and the entry's
``rep`` for every later value. A bytes value's length tuple and its chunks
all carry the value's repetition level.

5.3 Nesting
-----------

A message field opens a nested message that ends after its length. The stack
holds four levels below the top message. A fifth level is an error.

5.4 Decoding errors
-------------------

The lane stops decoding a record at the first error below and marks the
record's token with the error. The field with the error gives no tuple, and
tuples already sent stay in the output.

* A varint longer than 10 bytes, or a tag with field number 0.
* Wire type 3, 4, 6 or 7, or a wire type that does not match the entry.
* A field or nested message that runs past the end of its enclosing message
  or of the record.
* A fifth nesting level.

6. Output link
==============

6.1 Handshake
-------------

A beat is taken when ``tuple_valid`` and ``tuple_ready`` are both 1. The
output register loads a new beat whenever ``tuple_ready`` is 1 or
``tuple_valid`` is 0, so an empty register fills whatever the state of
``tuple_ready``, and a column writer may wait for ``tuple_valid`` before it
raises ``tuple_ready``. Each beat is presented until it is taken, and is
taken exactly once. ``tuple_valid`` is 1 whenever at least one slot of the
beat is valid.

6.2 Slot format
---------------

Slot ``g`` holds tuples of group ``g``, the columns whose low three bits
equal ``g``. Its fields are given in the table below.

==========  ======  ==================================================
Bits        Field   Meaning
==========  ======  ==================================================
79          last    Last slot of this record in this group
78          error   Record error (section 6.5)
77          null    Inserted null
76          valid   The slot holds a tuple
75:73       def     Definition level
72:70       rep     Repetition level
69:64       column  Column
63:0        value   Value (section 5.2), 0 for a null or an error slot
==========  ======  ==================================================

6.3 Order within a group
------------------------

Each group retires records in sequence order. For one record it gives, in
this order, the record's tuples of its columns in the order the fields appear
in the record, then one null for each column of the group that the column
table marks valid and that the record lacks, in ascending column order. A
null carries ``rep = 0`` and the column table's definition level. The last
slot of the record in the group has ``last`` set. A group with no valid
column and no tuples for a record without an error gives no slot for it.

A value inside one element of a repeated message that lacks the column gets
no null, because nulls are inserted only for columns that the whole record
lacks.

6.4 Order across groups
-----------------------

Groups advance independently. The slots of one beat may belong to different
records, and a column writer follows each slot's stream on its own.

6.5 Error records
-----------------

For a record with an error, each group gives the tuples that were decoded
before the error, then one slot with ``valid``, ``error`` and ``last`` set
and all other fields 0. No nulls are inserted for it.

7. Dispatch and ordering
========================

7.1 Released rule
-----------------

Each record gets a 5-bit sequence number, counting from 0 after reset. A
record is in flight from its dispatch until every group has retired it, and
at most 16 records are in flight. Each lane holds at most two records, one
for each buffer half. A record is dispatched to the eligible lane with the
fewest outstanding bytes, the lowest lane number on a tie. A lane's
outstanding bytes are the lengths of the records in its halves. A record
with a framing error takes a half and adds no outstanding bytes. A lane is
eligible when it has a free half and no schema access holds dispatch
(section 10).

7.2 ECO rule
------------

The ECO revision adds two conditions to the released rule. Dispatch holds
at 14 records in flight, and a lane is ineligible while its oldest record is
8 or more sequence numbers ahead of the merge head. Both conditions are
evaluated in every cycle on the registered state of that same cycle, with no
delay. The terms of the rule are given in the table below. Every difference
is taken modulo 32.

=================  ==========================================================
Term               Value in cycle n
=================  ==========================================================
Merge head H(n)    Sequence number of the oldest record not yet retired by
                   every group, as ``STATUS`` shows it in cycle n
Next number N(n)   Sequence number that the next dispatched record gets
Lead L(n)          Lane's oldest record's sequence number minus H(n)
In flight F(n)     N(n) minus H(n)
=================  ==========================================================

The rule for cycle n is as follows:

* A lane is far when it holds one or two records and L(n) is 8 or more. A
  lane that holds no record is never far, because its oldest-sequence
  register is stale.
* A lane is eligible when it has a free half, no schema access holds
  dispatch, and it is not far.
* A record offered in cycle n is dispatched in cycle n to the eligible lane
  with the fewest outstanding bytes, the lowest lane number on a tie, when
  F(n) is 13 or less. The released rule then applies unchanged, so the record
  waits when that lane is busy with a write.

The lane state, N and H change only at clock edges, so a lane's
eligibility changes only in the first cycle after the edge that changes its
lead. The edges that change a lead are listed in the table below.

===============================================  ==================================
Edge at the end of cycle n                       Lead in cycle n+1
===============================================  ==================================
Grant to an empty lane                           N(n) minus H(n+1)
Grant and release of a one-record lane           N(n) minus H(n+1)
Release of the older of two records              Younger record's number minus H(n+1)
Release of the only record                       None, the lane is empty
Merge head moves, lane state unchanged           Oldest record's number minus H(n+1)
===============================================  ==================================

A lane is therefore ineligible from the first cycle in which it holds an
oldest record 8 or more ahead of the merge head, and eligible again in the
first cycle in which the merge head lies within 7 of that record. A record
can be dispatched to that lane in that same cycle. The merge head only moves
forward and never passes a lane's oldest record, so a held record's lead
never rises. The merge head is registered twice behind the head registers of
the groups. If the head of the group furthest behind first lies within 7 of
the lane's oldest record in cycle m, the merge head follows in cycle m+2 and
the lane is eligible from cycle m+2.

When a move of the merge head in cycle n also frees the window, the record
that waited is dispatched in cycle n under the rule with H(n), to a lane
that the same move may have let in.

Examples at the boundaries are given in the table below. Each lane holds
one record unless stated.

==========  ==========  ===========  ======  ================================
Merge head  Oldest      Next number  Lead    Lane in that cycle
==========  ==========  ===========  ======  ================================
3           10          12           7       Eligible
3           11          12           8       Ineligible
27          2           4            7       Eligible, across the wrap
27          3           4            8       Ineligible, across the wrap
3           30 (empty)  9            27      Eligible, the lane holds nothing
3           4 (any)     17           --      Dispatch holds, 14 in flight
3           4 (any)     16           --      Dispatch allowed, 13 in flight
==========  ==========  ===========  ======  ================================

The table below gives when a lane is ineligible and when it is let in again
in each revision. In the table, the merge head comes within 7 of the lane's
oldest record in cycle n.

=============================================  ==================  ==================================
Lane or dispatch state                         Released revision   ECO revision
=============================================  ==================  ==================================
Lane holds two records                         Ineligible          Ineligible
Lane holds no record                           Eligible            Eligible
Oldest record 0 to 7 ahead of the merge head   Eligible            Eligible
Oldest record 8 or more ahead                  Eligible            Ineligible
Same lane, merge head within 7 in cycle n      Eligible            Eligible from cycle n
Records in flight at which dispatch holds      16                  14
=============================================  ==================  ==================================

The dispatch patch of release 1.1 tests the lead against the merge head of
the cycle before, so it lets a lane in one cycle later than this rule, and
does not meet it.

8. Register ring
================

8.1 Frames
----------

A frame is four 16-bit words on consecutive ``clk_ring`` cycles with
``ring_in_valid`` set. The word layout is given in the table below.

====  ========  ===========================================================
Word  Bits      Field
====  ========  ===========================================================
0     15:12     Opcode: 1 write, 2 read
0     11:8      Hop count
0     7         Done
0     6         Error
0     5:0       Reserved, 0
1     15:0      Register address
2     15:0      Data bits 31:16
3     15:0      Data bits 15:0
====  ========  ===========================================================

8.2 Forwarding
--------------

A frame with ``done`` set, or with a hop count other than 0, is forwarded
with its hop count decremented (unless ``done`` is set) and a latency of one
``clk_ring`` cycle per word. A frame with ``done`` clear and a hop count of 0
is addressed to this node.

8.3 Access
----------

The node holds an addressed frame, carries out the access in the core, and
then sends the frame on with ``done`` set, ``error`` set for a failed access,
and words 2 and 3 holding the read data of a read or the write data of a
write. Only one frame may be outstanding on the ring, so the ring master
sends the next frame only after the previous one has returned. A frame that
arrives while the node holds a frame is dropped.

An addressed frame with an opcode other than 1 or 2 is returned with ``done``
and ``error`` set and its other words as received, and changes nothing. A
frame whose ``ring_in_valid`` falls before its fourth word is dropped without
a reply, and the node waits for the next frame.

8.4 Crossing
------------

The access crosses into clk_core through a four-phase request and
acknowledge handshake whose address and data are held stable while the
request is raised. The node raises a request only when the acknowledge, as
synchronized into clk_ring, is low. The core holds a read's answer from
before it raises the acknowledge until the request falls, and lowers the
acknowledge only when the request falls or the ring reset is asserted.

9. Registers
============

9.1 Map
-------

The register map is given in the table below. Unused bits read as 0 and are
ignored on writes. An access to an unmapped address, a write to a read-only
register or a read of a write-only address returns with ``error`` set.

====================  =========  ======  ==============================================
Address               Name       Access  Content
====================  =========  ======  ==============================================
``0x0000``            ID         RO      Block code and lane count
``0x0001``            CTRL       RW      Load window (section 10)
``0x0002``            STATUS     RO      Dispatch state of the block
``0x0003``            COUNTS     RO      Record counters
``0x0100`` + lane     LANE_STAT  RO      Dispatch state of one lane (0 to 3)
``0x1000`` + offset   SCHEMA     RW      Schema entry (section 9.3) of one lane
``0x2000`` + column   COLUMN     RW      Column table entry of one column (0 to 63)
====================  =========  ======  ==============================================

The offset of a ``SCHEMA`` address holds the lane in bits 9:6 and the entry
in bits 5:0. Lane 15 (``0x13C0`` + entry) writes the entry of every lane and
cannot be read.

The fields of the other registers are given in the table below. Both
counters of ``COUNTS`` wrap.

===========  ======  ===============  ===================================================
Register     Bits    Field            Meaning
===========  ======  ===============  ===================================================
ID           31:16   code             0x5042
ID           7:0     lanes            ``N_LANES`` (4)
CTRL         0       LOAD             Load window open
STATUS       4:0     in flight        Records in flight
STATUS       12:8    merge head       Merge head (section 7.2)
STATUS       16      LOAD             Copy of ``CTRL.LOAD``
STATUS       17      quiescent        Dispatch is held for a load window or a table
                                      access, and no record is in flight or being
                                      written into a lane
COUNTS       15:0    records          Records started, framing errors included
COUNTS       31:16   framing errors   Records with a framing error (section 4.2)
LANE_STAT    4:0     oldest           Sequence number of the lane's oldest record
LANE_STAT    9:8     held             Records held, 0 to 2
LANE_STAT    28:16   outstanding      Outstanding bytes of the held records
COLUMN       3       valid            Column is valid and gets nulls (section 6.3)
COLUMN       2:0     def              Definition level of an inserted null
===========  ======  ===============  ===================================================

Records that wait at the input do not count against ``quiescent``.

9.2 Lane status
---------------

``LANE_STAT`` shows the dispatch state that the released rule uses and the
ECO rule reads. The oldest sequence number is that of the lane's oldest held
record, and is meaningful only while the lane holds a record.

9.3 Schema entry
----------------

The fields of a schema entry are given in the table below.

==========  ===========  ===========================================================
Bits        Field        Meaning
==========  ===========  ===========================================================
27:26       kind         0 absent, 1 scalar, 2 bytes, 3 message
25:23       encoding     Scalar only: 0 varint, 1 zigzag, 2 fixed32, 3 fixed64
22:17       column       Column of a scalar or bytes entry, child base of a message
16:14       rep          Repetition level of the column
13:11       def          Definition level of a present value
10:0        reserved     0
==========  ===========  ===========================================================

A ``SCHEMA`` read returns the word held in the lane's SRAM. A core reset
keeps that word, so the read returns it also for an entry that the reset
has made absent (section 3.2).

10. Schema loading
==================

Every record is shredded under one complete schema, the one in effect when
the record is dispatched. A record taken at the input but not yet dispatched
when a load window opens therefore gets the new schema. Writing
``CTRL.LOAD = 1`` opens a load window. The framer finishes writing the
record it has started and then starts no other. The write of ``CTRL``
returns only once no record is in flight, so every later access sees an
idle block. While the window is
open, ``SCHEMA`` and ``COLUMN`` accesses are carried out at once. Writing
``CTRL.LOAD = 0`` closes the window. Dispatch resumes once every table write
of the window has reached its table, so a record dispatched after the window
is shredded under the new schema in full.

An access to ``SCHEMA`` or ``COLUMN`` outside a load window opens an implicit
window for itself alone. Dispatch stops, the access waits until no record is
in flight, and dispatch resumes after it. Dispatch therefore never sees a
half-written table, but a change of several entries should use ``CTRL.LOAD``.

11. Meeting requests
====================

The outcome where requests can meet on one address or resource is given in
the table below.

=========================================  ===============================================
Requests                                   Outcome
=========================================  ===============================================
Schema write and a lane's schema read      Cannot meet, because writes wait until no
                                           record is in flight and lanes read only while
                                           decoding
Two records in one beat                    The second starts in the next cycle, and the
                                           beat is held until its last record start
Tuple and token of one record at a group   The token closes the record only after every
                                           tuple of the record from that lane has left
                                           the lane's holding entry and queue
Tuples of several lanes for one group      One enters the group's bank each cycle. The
                                           order between lanes is free, because the
                                           merger reorders by sequence number
Ring access and a core reset               An access not yet acknowledged is carried
                                           out after the reset, and an acknowledged one
                                           returns its answer (section 3.2)
Dispatch and the in-flight limit           A record that would be the 17th in flight (15th
                                           in the ECO revision) waits, and its beats are
                                           held at the input
Dispatch and a lane releasing a half       The released half is eligible in the next cycle
=========================================  ===============================================

12. Performance
===============

The performance limits are given in the table below.

============================================  =========  =====================================
Figure                                        Limit      Condition
============================================  =========  =====================================
Fields decoded per lane and cycle             >= 0.85    Sustained dense workload, ready high
First tuple after a record's last byte        <= 14      Single-field record, no contention,
                                                         clk_core cycles between handshakes
============================================  =========  =====================================
