.. ===========================================================================
.. m3_mutant_survivors.rst
.. Proofs of the two mutation survivors
.. ===========================================================================

====================================
M3 to M9: the two mutation survivors
====================================

1. Runs
=======

All runs are on the RTL of release 1.0 (commit ``a06ffd7``), which no later
commit changes, and are listed in the table below. The proofs and their self-tests are described in the plan, section
11.4.

=====  ===================================  ===========================================
Run    Command                              Threads
=====  ===================================  ===========================================
M3     ``signoff run ... --only mutants``   3 (``-j 3``)
M4     ``make mutant-equiv``                2 (``MUTANT_THREADS``), 1,800 s budget each
M5     ``make mutant-equiv-selftest``       2, 1,800 s budget each
M6     ``make mutant-pdr``                  1, 1,800 s budget each
M7     ``make mutant-pdr-selftest``         1, 1,800 s budget each
M8     ``make bank-invariant``              3 (build), bench runs one at a time
M9     ``make bank-invariant-selftest``     3 (build)
=====  ===================================  ===========================================

2. Survivors
============

M3 passed in 461 s and named the two survivors of earlier runs exactly::

    note: survivor 10 (all): rtl/pbs_reorder_bank.sv:32: gen_group[1].u_group.write_valid
      stuck at 1 at pin wen_in of gen_group[1].u_group.u_bank.u_ram_lo
    note: survivor 23 (all): rtl/pbs_lane.sv:788: gen_lane[0].u_lane.length_skip stuck at 0
      as the condition of 'end else if (length_skip) begin', in the logic of
      gen_lane[0].u_lane.length_next

Each is written as a sed edit in ``tests/cases/mutants``. The lane edit adds,
inside the skip branch, the load that the ``ready`` branch below it makes,
under that branch's conditions.

3. Equivalence proofs
=====================

Neither proof of M4 reached an answer. The bank proof reads::

    diagnosis: points that differ, with registers paired by name or behaviour (8192):
      _4118_[0]:data, _4118_[1]:data, _4118_[2]:data, _4118_[3]:data and 8188 more
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
      its share at 1652 s; no-proof no relation between the registers was found

The 8,192 points are the words of the low register file, which the mutant
rewrites in reset cycles. The lane proof names the 12 bits of ``length_q``
in the same way. In M5 both changed-output edits ended not equivalent, with
a trace, the bank on output bit ``slot[14]`` and the lane on the schema
table's ``ce_in`` pin.

M4 took 47 minutes in all. Earlier trials of both proofs with budgets of
600 and 1,500 s, with the golden also lowered and with other power-up
settings, ended the same way, with exit 2.

4. Model check
==============

M6 builds one miter of each unit's two references and runs PDR on it. The
lane miter has 4,266 latches, 1,947 after signal correspondence, and PDR
proved it in 13.1 s in all::

    miter : i/o =  880/    2  lat = 1947  and =  21625  lev = 52
    Invariant F[3] : 25 clauses with 0 flops (out of 1947) (cex = 0, ave = 59.34)
    Property proved.  Time =     0.25 sec

The bank miter has 21,718 latches, most of them the register file words of
both designs. Signal correspondence did not end within 5
minutes of a trial, so the bank goes to PDR unreduced. PDR reached frame 9,
with 4,288 clauses, when the time limit stopped it at 1,800 s, and the result
is undecided.

In M7 both changed-output edits gave a counterexample at frame 8, the lane
after 206.6 s and the bank after 30.5 s.

5. Bank invariant
=================

No workload can tell survivor 10 apart. The extra writes land only where
the argument of the plan, section 11.4, puts them. With ``write_valid`` low
the bank's write address and data still name the slot of the last real
write and its word, or, after a reset and before the first write, the last
slot of lane 0, which no queue holds. A tuple is read only once it is
counted, so a dead slot is written again before it is read. No directed
case can kill the mutant, and none was added.

``tb/reorder_bank_checks.sv`` states the two halves of this argument as
checks bound to every group, from the first reset edge on:

* In a cycle with ``write_valid`` low, a slot at the write address that lies
  between its lane's read and allocation pointers holds the low 64 bits of
  the write data in the low register file.
* A read takes a slot between its lane's pointers that is not being written
  in the same cycle.

A failure stops the run with its own message.

M8 ran the twelve bench runs of the sign-off bench on the released RTL and
on the survivor, which is the sed edit ``bank_write_enable_high`` applied to
a copy. Every run passed with both checks held. The table below gives, for
the released RTL, the cycles in which the write check met a live slot and
the reads checked, summed over the eight groups. The survivor gave the same
figures.

==========================  ======  ================  ==============
Bench run                   Result  Live slot checks  Reads checked
==========================  ======  ================  ==============
``workload``                PASS              20,772          13,872
``latency``                 PASS               5,321           3,462
``errors``                  PASS               2,921             892
``ready``, seed 1           PASS              12,414           3,623
``schema``                  PASS               9,371           4,332
``reset``                   PASS               7,120           1,785
``reset_min``, seed 1       PASS               5,649           3,965
``reset_min``, seed 2       PASS               4,910           3,643
``records``                 PASS              14,937             718
``repeated``                PASS                 683             179
``hotspot``                 PASS               5,758           4,261
``status``                  PASS              35,880           4,888
==========================  ======  ================  ==============

M9 broke each check with its own self-test edit in the ``workload`` run.
With ``bank_write_enable_low`` the low register file is never written, and
with ``bank_read_ahead`` the bank is read one slot past the read pointer::

    %Error: reorder_bank_checks.sv:55: Assertion failed in
      pbs_shredder_tb.dut.gen_group[2].u_group.u_bank_checks: bank low word 33
      of a live slot is 0000000000000000 where the write data held is
      0000000000000043
    %Error: reorder_bank_checks.sv:62: Assertion failed in
      pbs_shredder_tb.dut.gen_group[7].u_group.u_bank_checks: bank read of
      word 38, which is not a written live slot

The checks hold in simulation only, and are not proved. Neither is
inductive alone. A proof also needs the queue invariants that a lane's
record counts never exceed the written entries of its queue, that no queue
holds more than 32 entries, and that at most one lane is selected for a
write, which holds while every live sequence number lies within 16 of the
fetch cursor.

6. Results
==========

The results are given in the table below. Survivor 10 stays undecided.

=========  ========================  ========================  ===============================  ===========================
Survivor   Proof (M4)                Model check (M6)          Self-tests (M5, M7)              Bank invariant (M8, M9)
=========  ========================  ========================  ===============================  ===========================
10, bank   exit 2 after 1,653.5 s    undecided after 1,800 s   Not equivalent in both, as due   Held in 12 runs, not proved
23, lane   exit 2 after 1,173.3 s    proved after 13.1 s       Not equivalent in both, as due   Not applicable
=========  ========================  ========================  ===============================  ===========================

7. Not run
==========

Neither check covers the register file macro's own view, only the model
that sign-off simulates. Every x value of the references is set to 0 in
the model check, as it is in the lowered mutant of the proofs. The
sign-off mutation check still lists both mutants as survivors, because it
reads none of these results. The mutation check was not run again after
M8, because no case was added. No whole sign-off run was made.
