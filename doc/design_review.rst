Design review
=============

The plan was reviewed before design work started, and again after the
specification had changed. Each row below gives a failing case found in a
review, its severity, the fix now in the specification or the plan, and the
test or run that covers it. Rows R1 to R16 come from the first review, rows
S1 to S6 from the second, and rows C1 to C9 from the review of the change to
two copy-backs a lane in flight. Their fixes are in doc/interface.rst unless
the row says otherwise. Rows D1 to D8 come from the review of release 1.1 and
have a section of their own after the table.

Tests are the testbench's planned runs (tb/prf_tb.sv, selected with
``+test=NAME``): workload, random, mispredict, exception, branches, release,
reset, axi, parity, meetings and full. Physical rows are covered by a flow run
or one of the project's own checks. Section names in quotes are those of
doc/interface.rst, and "plan" means doc/plan.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A value written at tag 2 is never overwritten while tags 0 to 39
       resolve. When tag 41 mispredicts, the wrapped start tag 2 reads as
       younger than the branch, and the row is freed while the restored map
       still names it.
     - serious
     - Every stored tag has a settled bit, set at reset and once the oldest
       unresolved tag has passed it. A settled start tag is older than every
       branch and a settled end tag covers none ('Branch tags and epochs').
     - branches
   * - R2
     - With seven entries free, a group of four destinations is accepted, and
       the registered ``rn_ready`` still sees seven and lets a second group of
       four in, which finds three. A group can also slip in during the
       mispredict cycle.
     - serious
     - ``rn_ready`` counts the groups already accepted. A group accepted but
       not answered at a mispredict is dropped without count increments
       ('Rename', 'Mispredict').
     - full, mispredict
   * - R3
     - 33 groups with one branch each wait behind a load miss. Tag O+32
       writes checkpoint slot O[4:0], and a mispredict of O restores the map
       of the 33rd branch.
     - serious
     - ``rn_ready`` is low while 32 branches are unresolved, counting the
       groups in flight ('Rename'). S4 later tightened the rule.
     - branches
   * - R4
     - Entry Y of a squashed writer is freed and given to a new writer whose
       consumer raises the count to 1. A late release from a squashed
       consumer of the old Y drops it to 0, and Y is spilled while its
       consumer still waits.
     - serious
     - The first fix held squashed entries until ``sch_squash_done`` and
       ignored releases to free entries. S1 and S2 replaced it. Counts are
       kept across owners, and the late release cancels the increment it
       belongs to ('Counts').
     - release
   * - R5
     - The copy engine reads X in the cycle of a mispredict. X has no record
       yet and is not in the live set. The spill then frees X and
       reports a move for a squashed overwriter. The slot leaks and the
       restored map names a free entry.
     - serious
     - A mispredict cancels every spill that has not yet freed its entry, and
       no victim is picked in the compare cycle ('Spill').
     - mispredict, with a mispredict in each stage of a spill
   * - R6
     - A faulting load is followed by branch tag 3, which resolved early, and
       tag 35 has since reused slot 3. A mispredict raised on tag 3 restores
       the map of tag 35.
     - serious
     - The ROB raises the mispredict on the oldest unresolved branch after the
       excepting instruction, or walks back from the youngest instruction when
       there is none ('Exception walk').
     - exception
   * - R7
     - A younger mispredict makes record R live, and its former entry E waits
       for a copy-back. An older mispredict then frees R, but E has no row and
       is in no live set. E is lost. Thirteen such losses stop rename for
       good.
     - serious
     - A live record's former entry gets its usage row at once. A later
       compare frees it like any other row, and the copy-back of a freed
       record is dropped ('Mispredict', 'Copy-back').
     - mispredict, with the ownership check after every recovery
   * - R8
     - Copied-back records keep their L2 slots. After 64 copy-backs L2 is
       full, spills stop and rename stalls for good. It was raised as minor.
     - serious
     - A copy-back frees its record and slot when it lands ('Copy-back').
     - mispredict, with more than 64 copy-backs and the L2 slot count checked
   * - R9
     - With bump rows at 6 and 56 um and the clock trunk at 31 um, no tap is
       near a bump, and leaf buffers and entry gates sit everywhere. A grid
       that just meets 2.4% puts clock cells at 1.7% to 2.4% against 1.6%.
     - serious
     - The grid is designed for 1.6% at the virus power over the whole block
       (plan, 'IR budget').
     - clock-cell drop check on every IR run
   * - R10
     - A control zone a third of the strip long holds ten macros and about
       16,500 cells, 61% full before halos and 70% of the free area with
       them, while the bank zone sits at 43%.
     - serious
     - Zones of about 45%, 48% and 7% of the length, each near 46% (plan,
       'Zones').
     - per-zone density of the first placement in the floorplan check
   * - R11
     - A 245 um trunk fed from the east end has about 42 ps between its first
       and last tap before the gated branches add their own skew.
     - serious
     - A buffered feed to the middle of the strip and a balanced spine both
       ways, about 10 ps (plan, 'Clock tree'). The spine is on M6, because M7
       runs north-south in the kit.
     - skew check after the first clock tree
   * - R12
     - Copy counters and the parity log on ``ctl_clk`` miss a spill in a core
       cycle that ends without a control-clock edge.
     - minor
     - Counters and error capture run on ``clk`` and are read over the
       synchronous path ('Registers').
     - axi, with spills in consecutive core cycles counted exactly
   * - R13
     - M6 is horizontal, and its straps cross all 64 bit slices, and M5 and M7
       straps on slice boundaries take tracks from the operand and write-data
       bits.
     - minor
     - The plan counts the tracks left per slice and layer (plan, 'Bank bit
       slices').
     - congestion over the bank in the first global route
   * - R14
     - ``exe_wb_name`` arrives at 50% and is decoded into each entry's
       clock-gate enable, whose clock leads its flops. The gate's setup fails
       in RVT.
     - minor
     - The path is budgeted with the bypass and built in LVT, with the gate
       driving its flops directly (plan, 'Writeback write enable').
     - placed timing at SS
   * - R15
     - A live set in slots 0, 2 and 4 copies back one a cycle, and two
       writebacks a cycle stop copy-back altogether.
     - minor
     - Spills alternate L2 banks, and each bank has its own copy-back lane
       on its own write port. The first fix let a lane pick its next record
       only as the previous one landed, which gave one landing a lane every
       other cycle, half the required rate. A lane now holds two records and
       lands one a cycle, so a set split over both banks lands two a cycle
       while both ports are idle ('Copy-back').
     - mispredict, whose copy-back figure sign-off reads against the goal of
       two a cycle, and the rate assertion in every run
   * - R16
     - The review asked for a locked cell count of 50,000 and a locked goal on
       the command's clock skew figure.
     - not taken
     - The locked cell count is a ceiling against a runaway netlist, set at
       twice the estimate because synthesis settings alone move the count by
       half. The size target is met through ``L1_ENTRIES``. The command's skew
       figure counts one level's registers and leaves out the macros' clock
       pins. The 80 ps target is therefore judged by the project's own skew
       check.
     - size check of the sign-off command, skew check
   * - S1
     - A squashed consumer's release arrives after the mispredict, when its
       entry holds a restored value again. With counts cleared at a free, the
       release lowers the restored value's count, which can then reach zero
       and be spilled while a real consumer waits.
     - serious
     - Each entry's count is kept across owners and is not cleared when a
       mispredict frees the entry. Each increment then meets one decrement
       ('Counts').
     - release
   * - S2
     - Holding squashed entries out of the free list until
       ``sch_squash_done`` can leave fewer than four free entries after a
       flush, because the scheduler's releases may take longer than five
       cycles. Rename then cannot restart in time.
     - serious
     - Entries freed by the compare return to the free list in cycle 2 with
       their counts kept. ``sch_squash_done`` now only gates the clearing of
       saturated counts ('Mispredict', 'Counts').
     - mispredict and release, flush-to-rename assertion with eight or more
       releases outstanding
   * - S3
     - The workload opens two of 48 entry gates a cycle, reads L2 only in
       copy-backs after mispredicts and stops rename during recoveries. No
       simulated run reaches the virus activity and the IR figure comes out
       low.
     - serious
     - For IR each clock-gate output runs at the full clock rate and the L2
       and checkpoint macro ports at one access a cycle, with the rest taken
       from the workload (plan, 'Power-virus activity'). The specification
       adds ``CTRL.gates_open`` for it ('Registers').
     - workload, with ``gates_open`` set, feeding the IR check
   * - S4
     - Counting unresolved branches lets tags run ahead of the oldest one.
       With O unresolved and O+1 to O+31 resolved, the count is 1, yet the
       next branch gets O+32 and overwrites the live checkpoint of O.
     - serious
     - ``rn_ready`` limits the distance from ``oldest`` to ``next_tag``,
       counting the groups in flight. At most 32 tags are outstanding
       ('Rename').
     - branches
   * - S5
     - A commit frees an entry whose copy-back is still pending. The entry is
       reallocated, and the copy-back then lands on its new owner's value.
     - serious
     - A free that names an entry with a copy-back pending or in flight
       cancels the copy-back and frees its record and slot ('Commit').
     - meetings
   * - S6
     - A squashed instruction's writeback arrives after the mispredict and
       lands on an entry whose restored value has already been copied back.
     - serious
     - Execution sends no squashed result from cycle 2 after the mispredict,
       and no copy-back lands before cycle 3 ('Mispredict', 'Integration
       rules').
     - mispredict and meetings, squashed results in cycles 0 and 1 and the
       check that no copy-back lands before cycle 3
   * - C1
     - The first rate rule required a landing only when the bank had an
       unheld pending record two cycles before. Records already held after a
       writeback could then wait without limit, and any free of an unrelated
       slot in the bank excused three cycles.
     - serious
     - A lane must land when it holds a record picked two cycles before or
       could have picked one then, and only frees of its own held or picked
       records excuse it ('Rate').
     - rate assertion in every run
   * - C2
     - A live set of 16 records in one bank takes 16 cycles, one a cycle.
     - minor
     - Each bank has one read port, so two a cycle is the rate of a set
       spread over both banks, and the spill rule spreads the dead values
       over the banks ('Rate', 'Spill').
     - mispredict (split set, figure) and exception (set in one bank)
   * - C3
     - The text said both that a lane picks in the cycle in which one of its
       two records is dropped and that it picks only once one lands.
     - minor
     - A lane picks once one of its two records lands or is dropped
       ('Copy-back', 'Meetings').
     - meetings
   * - C4
     - With the older record dropped in the cycle in which it would land, the
       text let the younger land in that cycle, while the plan drives the
       port only from the older record's slot.
     - minor
     - A record that lands or is dropped is held to the end of its cycle, so
       the younger lands a cycle later at the earliest ('Copy-back',
       'Meetings').
     - meetings
   * - C5
     - A free by slot that arrives after the record's copy-back has landed
       finds no record, so the restored entry would never be freed.
     - minor
     - No correct ROB names such a record by its slot, since the map names
       the restored entry and its next overwriter frees it by that name. The
       rule is stated for the neighbours ('Integration rules').
     - not tested: the testbench's ROB keeps the rule
   * - C6
     - An entry waiting for its copy-back, overwritten and with a count of
       0, could be spilled before its value arrives.
     - none
     - A dead entry must be written ('Spill'), and an entry's written flag is
       set only when its copy-back lands, so such an entry is never a victim.
     - full and meetings, through the model's spill compare
   * - C7
     - "The two ports never name one entry" contradicted the rule for a
       copy-back and a writeback to one entry.
     - wording
     - Two writebacks never name one entry ('Write ports').
     - none needed
   * - C8
     - The mispredict section said a copy-back never lands before cycle 3,
       while the first pick is in cycle 2 and the first landing in cycle 4.
     - wording
     - Cycle 4 ('Mispredict').
     - mispredict and meetings, no landing before cycle 4
   * - C9
     - The plan's copy-back paths left out the parity tree's depth, the
       flops of the second record, and the frees and landing that now reach
       the pick.
     - minor
     - The plan lists the paths and flops of the two-slot ring, in which the
       data registers load only from the macro and a registered head
       pointer selects the landing (plan, 'Copy-back lanes').
     - placed and routed timing at SS

Review of release 1.1
---------------------

Release 1.1 restructures the copy engine and the usage rows ('Copy engine and
usage rows in release 1.1' in the physical plan) and must keep every pin
cycle-exact with release 1.0 (4b99671). We read the two versions side by side
and followed every field of a row and of a record through allocation, grant,
landing, free, spill, undo step, compare and reset, including two events on
one entry in one cycle wherever the code lets them meet. We found no case in
which the pins of 3665e01 can differ from 1.0 under the integration rules.
D1 and D2 are the only rows that ask for a change.

We ran the following on 3665e01:

- The differential run against release 1.0 (``make -f checks.mk
  diff-1.0``), with 19 of its 20 runs passing. Seed 3 of the random run
  fails in the testbench as recorded in 'Differential run against release
  1.0', with equal outputs in the 2,688 cycles compared.
- The same run with seeds 11 to 50 of the random run added. 49 of 52 runs
  pass, and seeds 34, 36 and 49 fail like seed 3 (D8).
- Sign-off with ``--only design,bench``, which passed design (14 of 14
  items) and bench (15 of 15).
- The reset X check (``make -f checks.mk reset-x-sim``), with every control
  output known in all 32 cycles after the release of reset.
- An exhaustive simulator check of the new tag compare against the 1.0
  subtraction, and of the name predecode against the 1.0 equality (D3, D5).
- A bounded model check of the usage rows of 1.0 and 1.1 side by side (D1,
  D2, D6).
- A Yosys equivalence run (``equiv_make``, ``equiv_simple``) of the two copy
  engines, whose registers are the same (D4, D7).

The bounded check takes both versions of the rows at 12 entries with every
input free, except that reset is asserted in the first cycle, the rows' own
assertions are taken as assumptions, a landing whose start tag equals
``oldest`` carries a settled bit, and no writeback names an entry between its
grant and its landing or next allocation. It requires equal valid, written,
cleared and dead bits in every cycle, and equal logical names, tags and
settled bits in every row that is valid and written. The 1.0 rows take the
new tag compare in this check, because the solver made little progress on
the subtraction and D5 covers that change on its own. ABC's ``bmc3`` found no
difference in cycles 0 to 7 (reset in cycle 0) before its 15-minute limit.
With the writeback rule left out it finds the case of D1 in cycle 4. The
harnesses of these checks are scratch files and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The comment on the free path of a row, like the plan's row for freed
       rows, says that an allocation or a grant writes every field that is
       read afterwards. A grant writes neither the logical name nor the start
       tag. A row freed and later granted keeps its last owner's name and
       start tag until its landing writes them. Only a spill reads them, and
       only from a dead row, which must be written. A granted row is written
       only by its landing, because no writeback reaches the entry before it
       lands (a squashed result in cycle 1 loses to the grant, later ones are
       not sent, and undone instructions send nothing after the first step).
       Without that rule the difference shows: entry 1, held at reset with
       logical name 1, is vacated, granted in the next cycle and written on
       port 0 a cycle later. The row is then valid and written with name 0 in
       1.0 and 1 in 1.1, and a spill would copy either into a record. Both
       are wrong, so the rule carries the same weight in both versions.
     - wording
     - The comment and the plan row say that an allocation, or a grant
       followed by its landing, writes each field that is read afterwards
       (done in e947adf).
     - bounded check of the rows, with and without the writeback rule
   * - D2
     - The rows now take the landing's start settled bit from the copy engine
       alone. They match 1.0 only while the copy engine joins that bit with
       its own compare of the record's start tag against ``oldest`` in the
       landing cycle. A later change that registers ``land_start_settled`` or
       drops the join would leave a landed start tag equal to ``oldest``
       unsettled for a cycle, and nothing in the rows would notice. A first
       run of the bounded check, with this input left free, differed in
       cycle 2.
     - minor
     - An assertion among the rows' checks that a landing whose start tag
       equals ``oldest`` carries a settled bit (done in e947adf).
     - branches run, which since run 18 lands a record in the cycle in
       which ``oldest`` reaches its start tag and one in the cycle before.
       With the join removed from the copy engine and the rows' assertion
       taken out as well, the branches run fails at the pins in cycle 4450
       (``rn_src_ready``); with the assertion kept, the assertion fails
       first. ``make -f checks.mk check-cases`` lands such a record in a
       bench of the rows alone and sees the assertion fail. Before run 18
       no run reached the case, and with the join removed every run
       passed
   * - D3
     - With an unknown bit in a name whose valid bit is high, the predecode
       makes a whole group of lines unknown, so more rows see an unknown hit
       than with the 1.0 equality (name 00x000 with its valid high gives 6
       unknown hits of 48 against 2). Only ``exe_wb_name`` reaches the rows
       straight from the pins, and every other name comes from reset
       registers. With its valid bit low a name gives no hit, known or not,
       as in 1.0. No new path lets an unknown reach an output.
     - none
     - None needed.
     - simulator check of both decodes for all names, both valid values and
       entries 0 to 55, reset X check
   * - D4
     - The cancel of a pending record now reads the request vector only for
       entries below N, where 1.0 compared the request names with the former
       entry over all 64 names. The two differ only for a pending record
       whose former entry is N or more, and the spill victim is always below
       N (bench closure record, 'Spill victim index'). A request of N or more
       is never sent either ('Names and sizes'). In the equivalence run at 48
       entries the 64 cancel bits are the only signals left unproven. With
       both engines set to 64 entries, where the new cancel reads every
       name, all 4,956 matched signals are proven equal.
     - none
     - None needed.
     - equivalence run and the argument above. Open: the locked testbench
       cannot reach it, because it never sends a name of N or more. The
       cancel went back to the six compares of 1.0 in 812fe0e for timing
       (doc/plan.rst), so the row no longer applies to the RTL
   * - D5
     - The tag compare without subtraction was checked against the 1.0
       subtraction for all 262,144 combinations of tag, branch and ``oldest``,
       in Python and in the simulator, with no difference. The function reads
       only its four arguments in both modules, so an event-driven simulator
       evaluates it again whenever one of its inputs changes.
     - none
     - None needed.
     - exhaustive check, differential run
   * - D6
     - A freed row keeps everything but its valid and written flags. We
       followed grant with drop, with a compare free and with a release,
       release with vacate, landing with a free, allocation with landing, a
       row freed and allocated in consecutive cycles, a row freed by vacate
       and granted in the same cycle, overwrite and reopen of a freed row,
       and the compare in the cycle of a free. The priorities are those of
       1.0 (grant over free, free over allocation and landing). An
       overwritten, linked, end or settled field is read only while its row
       is valid, and an allocation or a grant writes each of them before
       valid rises again. Reset and a compare cycle both stop a landing at
       the port, so neither meets a landing half done.
     - none
     - None needed.
     - bounded check of the rows, differential run
   * - D7
     - Records keep their fields when freed, as in 1.0. Every new read of a
       record's former entry is gated by valid, through ``rec_live``, the
       pending records that the compare drops, ``slot_freed_pending`` and the
       valid and pending bits of the cancel. Given equal registers and equal
       cancel bits, the equivalence run proves 4,636 of the 4,700 signals
       that it matched by name equal, every output and register of the copy
       engine among them.
     - none
     - None needed.
     - equivalence run
   * - D8
     - Seeds 34, 36 and 49 of the random run fail in the testbench's final
       check as seed 3 does (``entry 4 holds a dead value that is never
       spilled: its count is not back at zero`` in seed 34), with every
       output equal to 1.0 in the 2,745, 2,657 and 2,657 cycles compared.
       The testbench sees only the outputs, so 1.0 fails them as well. In
       seed 34 entry 4 is given to a value in cycle 2262 and written in 2263,
       and the testbench's trace of the entry (``+trace=4``) prints nothing
       more for it up to the end in cycle 2756.
     - minor
     - The fault is in the testbench, and the design is right in every
       seed. The final check enabled spills and set ``WATERMARK`` to 63 while
       the random run's control accesses were still on, so a random write
       cleared ``CTRL.spill_enable`` (seeds 3 and 34) or lowered the
       watermark to 8 or 11 (36 and 49) after them, and the block then made
       no spill, as specified. The final check now stops random control
       accesses first. The Verilator build passed the four seeds only
       because it drew other stimulus from the same seed: the testbench drew
       from its generator several times inside one expression, whose operand
       order the language leaves open. Each draw is now a statement of its
       own (14a4fde, ``runs/18-bench-1.1.rst``).
     - seeds 1 to 50 of the random run in both simulators, the four seeds
       on the synthesized netlist, differential run with seeds 3 to 50
       (run 18)

We did not run synthesis, the equivalence of a netlist with the RTL,
gate-level simulation or the mutant runs on 3665e01, so the gate-level
simulation's handling of unknowns on the new structures is unchecked. The
differential run uses the simulator alone. The bounded check covers the
first seven cycles after reset and 12 entries, which reach the first two
groups of the predecode, and the simulator check covers the others. The copy
engines were compared with equal registers, not from reset. Only the default
of 48 entries was simulated.

Release 1.2
-----------

Row E1 is the one change of release 1.2, made as an ECO on release 1.1's
routed database (plan, 'Release 1.2: parity log overflow by ECO'). Each of
its cases is tested at the pins inside the existing runs of the bench of
release 1.2 (``eco/bench.patch``), at the cycles that run 20's record gives
for seed 1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software reads ``PARITY_LOG`` and ``PARITY_COUNT`` in two transfers,
       an error can land between them, and ``PARITY_COUNT`` is cleared on
       its own, so software cannot tell whether the logged error is the only
       one since it last cleared the log.
     - moderate
     - ``PARITY_LOG`` bit 30 ``overflow`` ('Parity log overflow'): set when
       an erroneous record lands and the log does not capture it (log
       already valid, or lane 1 beside lane 0); cleared with bit 31 and by a
       core reset, kept by a control reset; a write of bit 30 alone, an
       error in the clear's cycle and a dropped record change nothing.
     - parity: both lanes with the log empty and full, one error with the
       log full, a dropped record, a write of bit 30 alone, an error in the
       clear's cycle; reset: a control reset alone and a core reset alone
       with the bit set, a read during a core reset; four-state reset run
       (bit 30 known after each reset); differential run against 1.1
       (``make -f checks.mk diff-1.1``); equivalence of the ECO netlist with
       the patched RTL (sign-off, ``signoff/prf_eco.toml``)

Release 1.3
-----------

Rows E2 to E4 are the faults that release 1.3 mends, as an ECO on release
1.2's routed database (plan, 'Release 1.3: two RTL mends by ECO'). Neither
E2 nor E3 was caught by the bench of 1.2: its random runs took only 2 of 69
walks under an older unresolved branch, and never an undo step from L2 of a
value younger than one, and a zero-delay simulation cannot show E3. Each case
below fails on 1.2's RTL with the bench of 1.3 (``eco/1.3/bench.patch``) and
passes on 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - An exception is taken while an older branch b is unresolved, and an
       undo step brings back a value W from L2. The undo step settled the
       record's own start tag, so b's later mispredict kept W's row: the
       entry stayed in the free list with a valid row, a squashed value
       could be copied back, and entries were lost until rename stalled.
     - severe
     - The record keeps its own start tag and settled bit; the granted row's
       settled start tag stands only until the landing, which writes the
       record's tag ('Mispredict', 'Exception walk').
     - exception: the three cases at the pins (W spilled, landed, then b
       mispredicts; W spilled again before b mispredicts; the copy-back
       still waiting for its write port), each with r3 named, entry 3 woken
       and entry 32 free afterwards; the run's random part takes undo steps
       from L2 under older unresolved branches
   * - E3
     - ``rst_n`` falls shortly before the ``ctl_clk`` edge at which a core
       register's read is performed. The response registers took the core
       reset's asynchronous assertion as data, each at its own time, so the
       answer could be OKAY with part of the value zeroed, or SLVERR with
       data that is not 0, or metastable.
     - severe
     - The response takes SLVERR from a two-stage copy of the core reset on
       ``ctl_clk`` (`Core reset at the control port`); a write answered
       SLVERR clears nothing.
     - axi: reads and writes performed at E1 to E4 after ``rst_n`` falls
       and at the first edges after the core leaves reset, against the
       table's answers; a ``SPILL_COUNT`` clear performed at D1 and at D2
       answered SLVERR and clearing nothing (with ``ctl_phase`` held low
       until a move is counted, since with a control edge every other cycle
       no count is above 0 by D2); equivalence of the ECO netlist
       (sign-off, ``signoff/prf_eco13.toml``)
   * - E4
     - A control reset asserts while a write is held on both channels.
       ``clear_toggle``, which only the core reset resets, took the control
       reset's assertion through ``write_go``, so the clear could be
       performed, dropped or metastable.
     - moderate
     - ``write_go`` no longer takes ``ctl_rst``: the held write is performed
       at the next edge, and its clear takes effect ('Resets').
     - axi: a ``SPILL_COUNT`` clear held on both channels as
       ``ctl_rst_n`` falls, the count read as 0 afterwards

Release 1.4
-----------

Rows E5 to E7 are what release 1.4 mends, laid out again on 1.3's outline
(plan, 'Release 1.4: whole values as a reset asserts'). E5 and E6 lie only in
the timing of a reset's asynchronous assertion, so a zero-delay simulation
cannot show them; the reset-assertion bench models them at the control unit,
and the netlist check finds every register that a reset reaches. Each fails
on release 1.3 and passes on 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - ``rst_n`` falls shortly before a ``clk`` edge that is not a
       ``ctl_clk`` edge, with a core register holding a count. Its bits
       took the core reset at that edge or the next, directly and through
       the landing strobe, and a read performed at the next ``ctl_clk``
       edge returned the mix with OKAY (0x0000_00F0 for 255).
     - severe
     - The counters and the log clear from a two-stage copy of the core
       reset on ``clk``, whole at one edge, and count the landing strobe
       without the reset (`Core reset at the control port`).
     - reset-assertion bench: reads at E1 to E4 in both phases, bits mixed
       between the edges; netlist check: no counter or log input reached
       by the core reset; axi: reads at E1 to E4 in both phases at the pins
   * - E6
     - An address beat (or data beat) is offered as ``ctl_rst_n`` falls,
       with the other beat held. ``aw_held`` could take it while only some
       bits of ``awaddr_q`` loaded, so the write performed at the next edge
       cleared the register that the mixed address named, or decided a log
       clear from a stale data bit.
     - moderate
     - ``awaddr_q``, ``wdata_q`` and ``araddr_q`` load while their channel
       is free, by enables without the control reset ('Resets').
     - reset-assertion bench: address, data and read beats at the edge of
       the assertion, no core register changed; netlist check: no register
       of the unit that the control reset does not reset takes it
   * - E7
     - The copy of the core reset on ``ctl_clk`` was written inline in the
       control unit, and its comment, the integration notes and the layout
       disagreed on whether its stages were on scan.
     - minor
     - Both copies are ``prf_sync_level`` synchronizers, whose stages are
       scan flops; the crossing's reason names both copies.
     - sign-off crossings; ``scan_chains.rpt`` and the scan shift run
       through every chain (own checks)
