.. ===========================================================================
.. q1_equivalence_points.rst
.. Points of the sign-off RTL check and their cause
.. ===========================================================================

=========================================
Q1: equivalence points of the RTL check
=========================================

1. Runs
=======

The sign-off configuration listed every register of the eight reorder
groups, the dispatch copies of the group heads and five lane register groups
under ``[[retimed]]``, with the reason that synthesis had rebuilt the logic
around them. Synthesis does not retime, so that reason did not hold. Sign-off's
``rtl`` check was run with a copy of the configuration that has no
``[[retimed]]`` entry, on the netlist of the released synthesis (byte for byte
the one of run R14) in two layouts, and then on the netlist of the changed
synthesis. The runs are listed in the table below.

======  =====================================  ================================  ========
Run     Layout DEF                             Netlist                           Time
======  =====================================  ================================  ========
Q1a     R14 placed (``3_5_place_dp``)          released synthesis                2,580 s
Q1b     R14 routed (``6_final``)               released synthesis                2,609 s
Q1c     not placed, written from the netlist   synthesis with ``-arrays bits``   272 s
======  =====================================  ================================  ========

2. Points found
===============

Q1a and Q1b give the same 1,705 differing registers, found by the check's
counter-examples, and a few lane registers that neither a proof nor a
counter-example decides. Q1b's report reads::

    FAIL  rtl          5 of 6 items passed, 2609 s
            fail registers: 1705 of 27181 registers' next states differ from the RTL

Ports, outputs (659), clocks, resets and the 4,604 macro inputs were proved.
The differing registers are counted by class in the table below, as the
check counts them (it gives one group's ``head_seq`` as one entry).

=============================================  ======  ====================================
Registers                                      Count   Class
=============================================  ======  ====================================
``gen_group[*].u_group.token_error``           128     names collide with the check's
``gen_group[*].u_group.slot``                  640     reads ``token_error``
``gen_group[*].u_group.stage_payload``         608     reads ``token_error``
``gen_group[*].u_group.buffer_nulls``          192     reads ``token_error``
``gen_group[*].u_group.stage_nulls``           64      reads ``token_error``
``gen_group[*].u_group.head_seq``              36      reads ``token_error``
``gen_group[*].u_group.stage_error``,          32      reads ``token_error``
``stage_end``, ``slot_valid``, ``buffer_error``
``u_framer.u_dispatch.head_seq``               5       reads one group's ``head_seq``
=============================================  ======  ====================================

Undecided in Q1a were ``position_q[0]`` (lane 1), ``value_wire_q[0]``
(lane 2), ``check_q[0]`` and ``count_q[0]`` (lane 3), and in Q1b four more
bits of lane 3 (``error_q``, ``left_q[0]``, ``value_wire_q[1:0]``). The check
leaves these to its random runs and does not fail on them, and the set changes
from run to run.

3. Cause and fix
================

The group's token FIFO holds its error flags in ``logic token_error
[N_LANES][TOKEN_DEPTH]``, an unpacked array of single bits. The check reads
the RTL with slang, which takes the array as a memory of one 4-bit word per
lane with entry 0 in the top bit, so its ``token_error[0][0]`` is lane 0,
entry 3. Synthesis named its flops by element, so its
``token_error[0][0]`` is lane 0, entry 0. The names exist on both sides with
other meanings, the check paired the flops by name, and the next state of
each pair differed. Every register whose next state reads a token error flag
(the merger's stage and slot registers, the item buffer's error and null
flags, the head counter) then differed as well. The 5-bit and 8-bit arrays of
the same FIFO (``token_seq``, ``token_present``) have no such collision and
were paired and proved. No register was retimed, merged or duplicated,
synthesis applied no X of the RTL here, and every clock, reset and macro
input was proved.

Synthesis now reads the RTL with ``-arrays bits``, which names the bits of
unpacked arrays by row and bit of the row word, as slang does. In the eight
groups the ``token_error`` flops now carry the entry order of the check
(128 flops), and the ``token_seq`` and ``token_present`` flops take names by
row word (1,664 flops). No other register name changes. The ``[[retimed]]``
entry is removed from the configuration.

4. Results
==========

Q1c, with no ``[[retimed]]`` entry, passes with nothing left in
``points.txt``::

    PASS  rtl          6 of 6 items passed, 272 s

Its items read 27,217 of 27,217 registers' next states, 27,197 clocks and
resets, 659 outputs and 4,604 macro inputs proved equal to the RTL. The lane
registers that Q1a and Q1b left undecided are proved too. The DEF of Q1c was
written by the layout tool from the synthesized netlist (libraries, netlist,
link, DEF), so it has no placement and no scan chains.

The synthesis figures before and after the change are given in the table
below. The estimate is synthesis's estimate of the layout, and the timing
report uses ideal clocks and wires by fan-out before any repair.

===============================  ==========  ==========
Figure                           Released    Q1c
===============================  ==========  ==========
Cells                            93,579      93,652
Registers                        27,197      27,197
Area um2                         31,865.3    31,905.5
Slack by the estimate, ps        -3.9        +0.9
Worst slack, timing report, ps   -235.9      -175.8
Total negative slack, ps         -266,803    -49,596
===============================  ==========  ==========

``make equiv`` proves the netlist of Q1c, taken from its DEF, equal to the
RTL (EQUIVALENT, exit 0, about 1.5 minutes). The reference must then be
written with the same array names: with element names the proof ended with
no answer (exit 2, 779 registers unpaired), so the equivalence make include
now writes it with slang's names.

5. Open items
=============

The new netlist had not been taken through layout when Q1 ran. Q1c ran on an
unplaced DEF without scan. The later runs R22 to R28 placed and routed it,
and the rtl check passed in the whole sign-off run on R28 (run record "R22 to
R28: R19's floorplan with both causes fixed", section 4). The released R14
layout carries the old flop names and will fail the rtl check without the
removed ``[[retimed]]`` entry. The self-test of the equivalence check
(``equiv-selftest``) stopped before its proof on Q1c, because that netlist
has no output buffer on ``tuple_valid`` to turn into an inverter, so it is
still to be run on the routed layout. No row was added to
``signoff/pending``, because the check found no register on which its
comparison is wrong.
