.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

==========================
Alliston-PBS design review
==========================

1. Findings
===========

The design plan was reviewed against the requirements before design work.
Concrete cases were worked through it and its budgets recomputed, which gave
the findings R1 to R15, each with a failing case. A second reading of the
plan against the requirements gave the cases C1 to C6. Every fix below is in
the design plan and, where it shows at the boundary, in the interface
specification. The findings share the letter R with the layout runs of the
Table of runs, so this document and the run records write finding R12 for a
finding and run R12 for a run.

The severities are used as follows:

* Blocking: the design misses a requirement or gives wrong output in normal
  operation.
* Serious: the design fails in a legal special case, a mode change, a budget
  or the ECO.
* Minor: a count or a placement in the plan is wrong, with no effect on
  function.

Every bench run named in the cover column passes on the RTL of its
revision, which for the covers of the ECO is the patched RTL.

The findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - Each record's token took a write on the group's single bank port. A
       dense record of 64 steps then costs each group 8 tuple writes and a
       token write, so the rate cannot pass 64/72 = 0.889 fields per lane
       and cycle, and falls to 0.81 with one two-chunk bytes column.
     - Blocking
     - Tokens go on a bus of their own into a token FIFO per lane at each
       group, and the bank port takes tuples only.
     - Run ``workload``, model ``dispatch_messages`` (token FIFOs)
   * - R2
     - With stall-on-loss arbitration, a lane on the second chunk of a bytes
       value holds a group that the lane one phase behind also wants. The
       loser moves onto the next lane's phase and the collisions cascade,
       to 0.82 to 0.84 in a cycle model.
     - Blocking
     - Each group holds one incoming tuple per lane in flops, and a lane
       stalls only when its entry at the target group is full (0.94 in the
       same model).
     - Run ``workload`` (bytes of 1 to 16 bytes), run ``hotspot``
   * - R3
     - A length-delimited field is either a nested message or a chunked
       bytes value, but the schema macro's kind is captured two edges after
       the tag is decoded. Each such field costs a bubble, 73 steps in 82
       cycles (0.89).
     - Serious
     - The lane keeps flop copies of each entry's kind and child base,
       written with the table and read inside the recurrence.
     - Run ``workload`` (nested and bytes fields), lane trace
       comparison, setup after placement (run P1) and at sign-off (run
       R14), both over every path including the recurrence
   * - R4
     - The latency count left out the capture of the schema read data, which
       must happen before the tuple is built. The first tuple takes 13
       cycles, not 12.
     - Minor
     - The count is 13 against the limit of 14. If the crossbar needs a
       second stage, the lane loads its window from the write bus as the
       last row is written.
     - Run ``latency`` (``latency_cycles`` at most 14)
   * - R5
     - For ``repeated Item { optional int64 price }`` and the record
       Item{price 5}, Item{}, Item{price 7}, a full stripe would hold a null
       for the middle element, and record-level insertion gives none. A
       record whose first element lacks the column would start that column
       at repetition level 1.
     - Serious
     - Nulls stay per record, as the requirements define them. The first
       tuple of each column in a record carries repetition level 0, and the
       interface specification states the rule for repeated messages.
     - Run ``repeated``, against the reference model
   * - R6
     - Eight groups and eight slots retire at most eight tuples per cycle,
       so at 10 lanes the rate cannot pass 0.80, and two rows of five lane
       tiles with 12 µm channels need about 393 µm against a core near
       350 µm.
     - Serious
     - ``N_LANES`` is chosen from 4 to 8, and the plan states the reason.
     - Run records "Synthesis trial for N_LANES", section 4 (run S1),
       and "P1: first placement, 4 lanes", section 2 (run S2), which set
       ``N_LANES`` to 4, and sign-off check ``size`` (run R5, passing)
   * - R7
     - The first draft of the limits disagreed with the plan, with 4 fF port
       loads against 10 fF, a throughput bound of 0.90 against 0.85, and the
       ring ports bound at 3 ns in shift mode against 5 ns each way.
     - Serious
     - Loads are 10 fF, the bound is 0.85 in both, and the ring budget holds
       in every mode. The cell setting stays at twice the 80,000 estimate as
       a ceiling against gross growth, because synthesis settings alone move
       the count by half. The project's cell count holds the design to its
       size.
     - Validation of the limits file and sign-off check ``lock``, both
       passing, and ``lock`` on each landing in CI
   * - R8
     - With reset held, a lane's gate enable is 0 and its gated flops get no
       edge. The lane's valid and stack registers leave reset unknown, and
       ``tuple_valid`` is X.
     - Serious
     - Each clock gate is forced open while its domain's synchronized reset
       is asserted, and the minimum reset length counts the gate's latch
       cycle.
     - Four-state reset simulation on the RTL and the final netlist,
       sign-off check ``gatesim`` (random start states), run ``reset_min``
   * - R9
     - At full input rate each lane always holds a record, so a schema write
       that waits for an empty lane does not land, and the next ring frame
       overruns the single crossing.
     - Serious
     - A pending schema access holds dispatch (extended to the load window
       of C4), and the node reports completion in the returning frame, so the
       ring master sends the next frame only after that.
     - Run ``schema`` (load during the workload, completion of each
       frame, tuples before and after)
   * - R10
     - After records 0 to 13 retire, the oldest-sequence registers of the
       idle lanes hold stale values 18 to 31 ahead of the head. With the ECO
       rule each lane is then ineligible and ``s_axis_tready`` stays low.
     - Serious
     - The distance rule applies only to a lane that holds an unretired
       record.
     - Model ``dispatch_pipeline`` with the ECO rule and stale registers,
       and rule 2 (the distance test on empty lanes) failing as it must.
       Run ``latency`` (idle lanes with stale registers, then a burst) in
       the bench of the ECO configuration, which passes in the sign-off of
       run E2 (record "E1 and E2: dispatch ECO on the routed layout",
       section 5)
   * - R11
     - Two 64x256 halves bring 1,042 M4 pins into a 12 µm channel. At least
       528 nets cross its mouth on 770 vertical tracks, and a 14.63 µm schema
       table in the mouth leaves 437 tracks.
     - Serious
     - Channels of about 18 µm (1,156 tracks) with the read data captured and
       selected inside, schema tables beside the tile, clear of the mouth,
       and an outline near 343 x 214 µm.
     - Floorplan and scan check (run P1, passing), and congestion of the
       global route and router markers in the run record "R1 to R9: first
       routed layouts", sections 2 and 7
   * - R12
     - The 6,816 macro inputs each need 50 ps of hold from typical-only
       views, and a scan flop gives about 30 ps at FF. That takes 3 to 5
       buffers per input, 20,000 to 34,000 cells that the cell estimate left
       out.
     - Serious
     - The macro clock pins are reached about 35 ps ahead of the register
       tree, and the remaining hold buffers are counted in the placed-cell
       projection that sets ``N_LANES``.
     - Run records "C1 to C4: first clock trees", section 4 (hold buffer
       count), "R1 to R9: first routed layouts", section 5, and "R10 to
       R14: global-route overflow and macro clock", section 3 (macro clock
       lead, FF hold slack), and sign-off check ``slack``. On run R14 the
       lead is 34.5 ps on average and the clock tree stage inserts 4,202
       hold buffers instead of 6,277. The plan, section 8, now derives a
       lead window for each macro type, and on run R28 every macro clock
       pin lies inside its window (clock tree check, record "R22 to R28:
       R19's floorplan with both causes fixed", section 4)
   * - R13
     - With ``tuple_ready`` only into a flop, the output register still holds
       beat A in the cycle after its handshake. A is taken twice, or valid
       must drop every other cycle and the link carries four tuples per
       cycle.
     - Blocking
     - The output register drives the pins and loads under ``tuple_ready``,
       with about 240 ps from the pin to its 641 enables. A one-entry skid
       register gives the groups a registered ready.
     - Run ``ready`` (each tuple taken once), sign-off check
       ``slack`` on the ``tuple_ready`` paths
   * - R14
     - With realigned writes, a 277-byte record needs 9 write cycles where
       the link delivers it in 8.7 beats, and a beat that ends one record
       and starts another needs two rows. The workload is capped near 0.875.
     - Serious
     - The framer writes raw beats. Records keep their start offset and wrap
       within their half, one bus writes both lanes in the same cycle, and
       the last row of a wrapping record is merged with its saved first row.
       The workload keeps steps under 4.5 bytes.
     - Runs ``workload``, ``records`` and ``errors`` (several records
       in one beat, a 2048-byte record at each start offset)
   * - R15
     - The ECO may change only cells of the framer, and the plan placed
       ``pbs_dispatch`` beside it.
     - Minor
     - ``pbs_dispatch`` is instantiated inside ``pbs_framer``.
     - Sign-off check ``frozen`` of the ECO configuration on run E2
       (7 of 7 items) and the region check (record "E1 and E2: dispatch
       ECO on the routed layout", section 5). On E2 the region check fails
       on 17 gates resized to SLVT inside the framer's region, which its
       ownership rule does not place under ``u_framer``, and the miss stands
       in signoff/pending
   * - C1
     - A column writer that waits for ``tuple_valid`` before it raises
       ``tuple_ready`` hangs the link, because with ``tuple_ready`` as the
       only load enable an empty output register does not load.
     - Blocking
     - The output register loads when ``tuple_ready`` is 1 or
       ``tuple_valid`` is 0. The gate is counted in the 240 ps path.
     - Run ``ready`` (receiver waits for valid, also after idle
       gaps)
   * - C2
     - A two-byte value and a three-byte value that ends in a zero byte give
       identical slots, and a zero-length bytes value gives no tuple while
       its column is marked present, which shifts that column's rows.
     - Blocking
     - Each bytes value sends its length in a tuple of its own ahead of its
       chunks, also for length 0. The slot stays 80 bits.
     - Run ``records`` (bytes of length 0, 1, 8, 9 and 16)
   * - C3
     - A parity bit cannot separate records when a record sends no tuple to
       a group. Lane 0 holds records 1 and 7 (both parity 0) with column 0,
       record 4 between them has no column of group 0, and lane 1 decodes
       the long record 0. The merger retires both as record 1.
     - Blocking
     - Each tuple and token carries the 5-bit sequence number. The merger
       takes only entries that match its current record, and finds the lane
       by sequence number.
     - Run ``records`` (sparse records), models ``dispatch_messages`` and
       ``dispatch_pipeline``
   * - C4
     - A schema load under traffic mixes old and new schemas, because the
       writes to each lane land at different times and the group tables have
       no drain rule.
     - Serious
     - A ``CTRL.LOAD`` window stops dispatch after the current record, the
       write of ``CTRL`` returns when no record is in flight, and
       ``LOAD = 0`` resumes dispatch. A single table access outside a window
       is carried out under an implicit window.
     - Run ``schema``
   * - C5
     - The oldest sequence numbers of the lanes, which the ECO depends on,
       are read by nothing in the released design, so synthesis removes
       their registers.
     - Serious
     - ``LANE_STAT`` makes them readable over the ring, so they serve a
       function. A check before netlist freeze confirms that their flops
       are in the netlist.
     - Run ``status`` (reads ``LANE_STAT``, whose oldest-sequence field it
       checks against the records in flight), and netlist check
       ``sequence-flops`` on the final netlist (20 of 20 flops)
   * - C6
     - An end-of-record token can overtake the record's last tuple while
       that tuple waits in its crossbar holding entry.
     - Blocking
     - The merger closes record h on a lane only when the lane's token for h
       is at its FIFO head and neither its queue nor its holding entry holds
       a tuple of h.
     - Run ``hotspot``, model ``dispatch_pipeline``

2. Later findings
=================

Findings that arose after the plan review, in the layout, the ECO or a
later reading, are given in the table below with the columns of section 1.
The open targets of the released layout are not findings of the plan and
stand in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - ``s_axis_tready`` and ``tuple_valid`` took their units' reset, so a
       beat offered at the first edge of that reset was taken and then
       cleared with the unit.
     - Serious
     - Both port registers take the synchronized core reset one cycle
       ahead of their units' reset (commit ``65e954d``).
     - Bench runs ``reset`` and ``reset_min`` (exact cycle bounds), run
       ``reset_ports`` and its failing RTL copy
   * - L2
     - The ECO's combinational far test in front of the lane choice
       missed setup at SS by 45.6 ps at sign-off (run E1). The path runs
       from ``merge_head[1]`` through the subtraction, the lane choice and
       the grant to ``clockgate$_27/ENA``, the enable of a dispatch clock
       gate.
     - Serious
     - The far test is registered against the merge head of the cycle
       before. A lane is then let in one cycle after the merge head comes
       within 7 of its oldest record, one cycle later than the rule as
       the requirements word it, and never early (interface
       specification, section 7.2). The change holds four flops where
       the requirements expect one, because each lane's test reads its
       own oldest record. Each flop is clocked from the nearest existing
       leaf net of a dispatch register, and all four join chain 1 at one
       link.
     - Sign-off of the ECO configuration on run E2 (check ``slack``,
       +10.0 ps at SS), the dispatch unit check ``eco-unit`` (every grant
       against the registered rule, cycle by cycle)
   * - L3
     - Synthesis names a register that drives an output after the port,
       so own scripts that looked for RTL register names found none on
       the final netlist (oldest-sequence flops, lane taps, the ring
       handshake's crossing entry).
     - Minor
     - Each script and the crossing entry take the port's name too.
     - ``sequence-flops`` and its self-test, ``lane-trace`` and its
       self-test, sign-off check ``crossings`` on R28
   * - L4
     - The scan stitch tied ``scan_in[15]`` straight to the first ring flop,
       so sign-off's port buffer item failed on run R29. R28 had passed
       only because repair had left a buffer there.
     - Minor
     - Each ``scan_in`` port gets a buffer of its own at its chain's head.
     - Sign-off check ``electrical`` on R33
   * - L5
     - The scan swap destroys and creates every flop, which dropped the
       crossing bounds that name the handshake registers, so placement
       met the handshake paths as 10 ns clock paths at -145 ps.
     - Serious
     - The constraints are read again after the swap.
     - Placement report of R33 (+8.8 ps), sign-off check ``crossings`` on
       R33
   * - H1
     - Framer membership was inferred from fan-out, since synthesis named
       registers only, and the dispatch region was sized from the 255
       dispatch flops alone.
     - Serious
     - Synthesis maps every unit as a module and writes each cell under its
       unit's path. The dispatch region holds every dispatch cell at half
       density.
     - Run R29 (record "R29 to R33: the netlist with unit paths and
       release 1.1", section 2), region check ``eco-region`` on E5
   * - H2
     - The ECO patch could tap and rewire any net, the repair could swap
       gates outside the framer, and the region check compared masters and
       places only.
     - Serious
     - Patch and repair take only cells named under ``u_framer``. The
       ``[frozen]`` table keeps ``netlist`` (framer cells excepted) and the
       M8 and M9 grid, and the region check compares connections on the
       repaired netlist.
     - Sign-off check ``frozen`` on E5 (12 of 12), ``eco-region`` on E5 and
       its two self-tests (a moved lane cell, a rewired lane pin)
   * - H3
     - The ECO's far flops sat on the clock gates' leaf (register skew
       52.3 ps), and its hold at FF was +1.0 ps on E2, against 6 ps for a
       block placed four times.
     - Serious
     - The far flops take a register leaf, the ECO repair sizes, splits and
       adds hold buffers within the framer, and the release's hold repair
       works to 9 ps.
     - Sign-off hold at FF +10.8 ps on R33 and E5, own clock tree check
       (register skew 27.7 ps on both). E5 still misses setup (open).
   * - H4
     - ``scan_in[15]`` and ``scan_out[15]`` were timed against ``clk_core``
       although their chain is clocked by ``clk_ring``, and the crossing
       bounds covered whole clocks.
     - Serious
     - The ring chain's ports are timed to ``clk_ring`` in both modes, and
       the bounds start at the handshake registers alone.
     - Sign-off checks ``crossings`` and ``slack`` on R28 and R33
   * - H5
     - No own script read the global-route overflow, and the spread of
       that figure had not been measured.
     - Minor
     - The routed-layout check fails on any overflow, and the seed spread,
       the nets on each edge and the M8 strap offset were run.
     - ``check-route-selftest``, runs R30, R31 and R33
   * - H6
     - README figures rested on no committed record.
     - Minor
     - Every figure names its run and stands in a run record or in
       ``runs/signoff.csv``.
     - Run records "R29 to R33" and "E1 and E2", section 7
   * - H7
     - The argument for the lane's surviving mutant missed that
       ``length_q`` reaches ``p1_count`` on every field step.
     - Minor
     - The argument is corrected, and both survivors go to sequential
       proofs.
     - ``mutant-equiv`` (undecided on both), ``mutant-pdr`` (survivor 23
       proved, survivor 10 undecided) and their self-tests
   * - H8
     - Banners over ten words, facts strung on semicolons, an untrue fill
       comment and no IR drop share in the integration notes.
     - Minor
     - Each was rewritten.
     - None (documents)
   * - K1
     - The ECO repair put ``BUFx2`` cells in front of framer register clock
       pins, and ``[frozen]`` excepted every framer cell from the clock
       tree item, so sign-off could not see them.
     - Serious
     - The capture clock step is gone, flops and clock gates keep their
       cells, and ``[frozen]`` names every register and clock gate that the
       ECO adds or rewires. The region check fails on any changed cell pin
       on a clock net.
     - ``eco-region`` on E6 and its clock self-test (a buffer at a framer
       register's clock pin), sign-off check ``frozen`` on E6
   * - K2
     - The ECO missed setup at SS on the framer clock-gate enables (E5,
       -15.9 ps), on a window test from the merge head and a lane choice
       rebuilt deeper than the release's, and its far test let a lane in
       one cycle late.
     - Serious
     - The window bit and the far bits are registered from next-state terms
       of a merge head copy held in dispatch, so the rule holds in every
       cycle. The released flow holds 60 ps more setup on the framer
       clock-gate enables for the ECO.
     - ``eco-unit`` against the exact rule and its self-test on the release
       1.1 patch, routed-layout check on E6, sign-off of R34 and E6
   * - K3
     - Leaf balance delayed gated leaves and measured nothing after, and
       two lane 0 macro clock pins stayed below their lead windows.
     - Serious
     - The macro clock pins get their lead from latency targets when the
       tree is built, and leaf balance leaves gated leaves alone, times each
       change and keeps it only where it helps. The clock tree check judges
       the clock gate offset against 100 ps.
     - Own clock tree check on R34 and E6, ``clock-tree-offset-selftest``
   * - K4
     - ``scan_en`` was held by case analysis in shift mode and cut in the
       layout flow, so its tree into 27,197 SE pins was timed in no mode.
     - Major
     - The shift mode times ``scan_en`` as an input against ``clk_core``
       with the shift port budget.
     - Routed-layout check, shift mode (scan enable items), sign-off
       ``slack`` in shift mode
   * - K5
     - The crossing bounds matched the handshake registers by wildcards, and
       an empty match dropped a bound without a message.
     - Minor
     - The registers are named bit by bit, and a count that differs from
       the expected one stops the read.
     - ``sdc-read`` on three netlists and its self-test (one register
       renamed)
   * - K6
     - README figures of the ECO revision stood in no run record, and the
       ECO's release run compared against another run's rows.
     - Major
     - Each revision's release run follows its own record run in
       ``make signoff``, and every README figure stands in a run record or
       in ``runs/signoff.csv``.
     - Run record "R34 and E6: release 1.2"
   * - K7
     - Survivor 10 of the mutation check was decided by no test.
     - Minor
     - No workload can tell it apart, and the invariant that makes it
       unobservable is checked in simulation. It stays an undecided
       survivor.
     - ``bank-invariant`` and its self-test (run record "M3 to M9: the two
       mutation survivors", section 5)
   * - K8
     - The synthesis estimate moved from -2 to -33 ps with the narrowed
       crossing bounds, unexplained.
     - Minor
     - The estimate follows whether synthesis sees a clock-level bound, and
       no crossing path is at fault, so the constraints stay.
     - Runs S3 to S10 (run record "S3 to S10: synthesis estimate under
       narrowed crossing bounds")
   * - K9
     - ``make -n signoff`` started real sign-off runs, and some comments
       quoted run figures.
     - Minor
     - Recipe lines that call make hold nothing else, and the comments
       became labels.
     - ``make -n signoff-runs`` on a clone, which started no run
   * - N1
     - A ``SCHEMA`` read that a minimum core reset follows just after its
       acknowledge returned data 0 with no error, because the core ran the
       access again and changed the response while the ring side sampled
       it.
     - Serious
     - The request synchronizer and ``cfg_ack`` are reset by the ring reset
       in ``clk_core``, not by the core reset. An access starts only without
       an acknowledge, and the response is loaded once, before the
       acknowledge rises, and held until the request falls.
     - Run ``reset`` (a minimum core reset swept across a ``SCHEMA`` read,
       437 reads), sign-off check ``crossings``
   * - N2
     - A core that left reset before the ring reset had acted took the ring
       node's power-up request as an access, and control outputs became
       unknown.
     - Serious
     - The same synchronizer of the ring reset in ``clk_core`` keeps the
       core's request low until the ring node is cleared.
     - Four-state reset simulation with ring accesses and input beats
       after the minimum resets in both orders, on the RTL and the final
       netlists of both revisions
   * - N3
     - The first tuple of a single-field record whose last byte lies in a
       second or later beat left after 15 or 16 cycles, against 14.
     - Blocking
     - The lane copies row 0 into its read slots as it is written and
       decodes a window inside its row without the next row, in
       ``pbs_lane`` and ``pbs_lane_ref`` alike.
     - Run ``latency`` with bytes fields of 29 to 600 bytes, lane trace
       comparison
   * - N4
     - The layout flow asked for hold on the reset inputs against the ideal
       clock edge, and 27 hold buffers made the core reset input's bounded
       path the worst setup path at sign-off (+2.8 ps).
     - Minor
     - The layout flow times the reset inputs against the mean register
       clock arrival, as the shift mode does.
     - Runs R35 and R37 (4 hold buffers), sign-off check ``slack``
   * - N5
     - The four-state reset simulation held every input idle after the
       resets, so it passed while the configuration unit's state was
       unknown.
     - Serious
     - It loads a schema over the ring, reads it back and sends input beats
       after the resets, and the RTL run also checks the configuration
       unit's request.
     - ``reset-xcheck``, ``reset-xcheck-netlist`` on both revisions and the
       self-test
   * - N6
     - The ring reset's minimum length was too short for a slow
       ``clk_core``, documents named older runs as the current layouts,
       and several rules were left for the reader to guess.
     - Minor
     - The ring reset lasts 4 ``clk_ring`` and 4 ``clk_core`` cycles, the
       documents name R37 and E8, and each rule is stated where it applies.
     - None (documents)
