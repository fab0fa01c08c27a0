Run 18: the random-seed failures at their cause, and a stronger bench
=====================================================================

Seeds 3, 34, 36 and 49 of the random run failed the bench's final check in
the event-driven simulator, on the RTL of 1.0 and 1.1 and on the synthesized
netlist, and passed in the Verilator build that sign-off uses (design review
row D8). Both faults are in the bench. The design behaves as specified in
every seed, so release 1.0 carries no erratum.

The two simulators side by side
-------------------------------

We built the bench of 85c44c1 in Verilator with a VCD of the whole design,
ran seed 3 in both simulators, and compared every signal of the design at
every rising clock edge (values just before the edge, unknowns skipped; the
comparison script was a scratch file and was not kept).

The simulators never ran the same stimulus. The first pin to differ is
``exe_wb_data`` in cycle 1, during the reset noise, with its two 64-bit
halves swapped; every core input differs from cycle 7 and the first control
write's data from cycle 26, and the Verilator run ends after 2,358 cycles
where the other goes on to the failure in cycle 2,699. The bench drew from
its generator several times inside one expression in five places:

.. list-table::
   :header-rows: 1

   * - Place in the bench
     - Expression
   * - ``rand64``
     - ``{rand32(), rand32()}``
   * - reset noise
     - ``{rand64(), rand64()}`` on ``exe_wb_data``
   * - random ``WATERMARK`` write
     - ``32'(4 + below(40)) | (rand32() & ...)``
   * - random ``CTRL`` write
     - ``{rand32()[31:2], rand32()[1], chance(900)}``
   * - random counter write
     - ``axi_queue(..., 12'(16 + 4 * below(4)), rand32(), ...)``

The language leaves the order of such operands and call arguments open. The
event-driven simulator takes them from left to right. Verilator took the
right-hand call first in the reset noise's 128-bit draw, and in a five-line
case also in a sum and in a call's arguments (``tools/README.rst``). Each draw uses the generator
once, so the generator's state stays in step, but the values land in other
fields. Each draw is now a statement of its own, in the left-to-right order.
With that change alone, Verilator fails seed 3 in cycle 2,699 with the same
message, the inputs of the two runs are equal in all 2,699 cycles, and every
register of the design holds the same value in both in every cycle after
reset. Two signals differ in the traces, and neither is a register: the
control port's read multiplexer before ``araddr_q`` is first loaded in cycle
148 (its address is unknown in one simulator and random in the other), and a
loop variable of the rename's combinational block.

Why the bench failed
--------------------

The register that decides the failure is ``ctl.spill_enable_q`` in seeds 3
and 34 and ``ctl.watermark_q`` in seeds 36 and 49. Both are clocked by
``ctl_clk``, the control clock's gated pulse from the clock gate in
``prf_clocks``, and both load ``axi_wdata`` on a write to ``CTRL`` or
``WATERMARK``. The final check writes ``CTRL`` = 1 and ``WATERMARK`` = 63
and then waits, in each of up to eight rounds, for every dead value to be
spilled. The random run leaves random control accesses on (30 per mille of
control cycles), and the final check did not stop them, so a random write
could land after its two:

.. list-table::
   :header-rows: 1

   * - Seed
     - Random write after the final check's own, from the clock edge
     - First error
   * - 3
     - ``CTRL``, ``spill_enable`` 0 from edge 2240
     - cycle 2699, entry 0 never spilled
   * - 34
     - ``CTRL``, ``spill_enable`` 0 from edge 2308
     - cycle 2756, entry 4
   * - 36
     - ``WATERMARK`` 8 from edge 2278
     - cycle 2668, entry 21
   * - 49
     - ``WATERMARK`` 11 from edge 2252
     - cycle 2668, entry 16

With spills disabled, or with more free entries than the watermark, the
specification ('Spill') asks for no spill, so the block was right. The final
check now sets ``k_axi`` to 0 before its writes; a random access already
queued completes before them. In seed 3, entry 0's row was valid, written,
overwritten and at count 0 from cycle 2301 on, which is what the bench's
message called a dead value; the message's "its count is not back at zero"
was the bench's guess at a cause and did not hold.

Results after the fix
---------------------

On 14a4fde:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - seeds 1 to 50 of the random run, event-driven simulator, RTL
     - 50 of 50 pass
   * - seeds 1 to 50, Verilator with sign-off's flags and cell models, RTL
     - 50 of 50 pass; every line of the bench's report equal to the other
       simulator's in every seed
   * - seeds 3, 34, 36 and 49 on the synthesized netlist of 1.1
       (``synth.v`` of run 16), event-driven simulator
     - 4 of 4 pass (seed 3 fails there with the bench of 85c44c1, in cycle
       2699)
   * - ``make -f checks.mk diff-1.0``
     - 20 of 20 pass, every output equal to 4b99671 in every cycle
   * - the same with seeds 3 to 50
     - 60 of 60 pass
   * - the twelve runs of ``design.json``, Verilator
     - 12 of 12 pass in 5.3 s together

With the final bench (1cacb28, the two sequences below added), seeds 1 to 50
pass again in both simulators with equal reports, the four seeds pass on the
synthesized netlist, and ``diff-1.0`` passes 20 of 20 (the branches run in
4,827 and the release run in 27,765 cycles compared, every output equal).

Not run: the four seeds on the routed netlist, and seeds beyond 50.

A stronger bench
----------------

Two directed sequences were added, each in a run of its own, after that
run's traffic. No run was added or dropped, every plusarg of ``design.json``
stays, and every check, assertion and FIGURE line of the bench is kept; the
sequences make no draw from the generator.

- Branches run, range ends across the wrap of ``oldest`` (7c8a0be). With
  ``oldest`` at eight positions from 63 down to 35, committed values are
  overwritten at a tag past the wrap and a branch before the wrap
  mispredicts, so their rows must reopen; in the other rounds values are
  overwritten before the wrap and a branch past it mispredicts, so their rows
  must stay closed. Spills are off while the rows are set up and switched on
  after the compare, so a row that is wrongly kept closed is spilled as dead
  and a row wrongly reopened is not, and the restored registers are read.
  The same run lands a copy-back in the cycle in which ``oldest`` reaches
  the record's start tag, and one in the cycle before (design review D2).
  The branches run grows from 1,664 to 4,838 cycles.
- Release run, pending records dropped (9b0e35d). A value written after
  branch b0 and overwritten after b1 is spilled; b1 mispredicts, which makes
  its record pending and gives its former entry a row, and b0 mispredicts
  one or two cycles later, which drops the record and must free the row. The
  restore for b0 returns every entry of b0's checkpoint and every entry with
  no row, so a row left behind shows only on an entry that was not free in
  the checkpoint. The sequence therefore fills those entries with older
  values of a spare register before b0, and renames the next batch onto the
  same entries, where a row left behind shows in ``rn_dst_name``. The
  release run grows from 2,660 to 27,776 cycles.

Each sequence counts what it reached and fails the run through
``expect_seen`` if a case was never reached:

.. code-block:: text

   end tags across the wrap: reopened 128, kept closed 96; copy-backs landing as oldest reaches the start tag 1, one cycle before 1
   pending records dropped: 2512 slot-entry pairs of 3072 in 460 batches, every slot 64 of 64, every group of eight 6 of 6; 103 drops on an entry free in the checkpoint

Rows reopened across the wrap cover all 48 rows; rows kept closed cover 41
(rows 26, 28 and 30 to 34 are not reached). The drops reach every slot and
every group of eight of former entries, but not entries 42 to 47: with 16
entries free and four needed by the rename, they never come low enough in the
free list.

Mutants
-------

The survivors of sign-off's draw were rebuilt as one-line changes of the RTL
and run through the twelve runs in the event-driven simulator, with the bench
at each step (scratch copies, not kept):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Bench of 85c44c1
     - 14a4fde (D8 fixed)
     - With both sequences
   * - 6, checkpoint read enable held high
     - survives
     - survives
     - survives
   * - 10, a row's end compare without its wrap select
     - survives in Verilator
     - caught (release run, cycle 2288, ``rob_move_valid``)
     - caught (branches run, cycle 1973, ``exe_opd_data``, after a reopen)
   * - 14, one drop term held low
     - survives
     - survives
     - caught (release run, cycle 6343, ``rn_dst_name``)
   * - 20, bit 4 of a row's end tag held high in the compare with ``oldest``
     - survives
     - survives
     - survives

Survivor 10 was caught in the event-driven simulator by the bench of 85c44c1
too; the Verilator build missed it only because it drew other stimulus.
Survivor 11 was not rebuilt (it needs a change inside one iteration of a
loop). Survivor 14 is caught only at about 2,500 pairs; trials at 2,000 to
2,350 missed it, so the drop sequence's budget of 25,000 cycles is what
catches it.

Survivor 20 changes the compare only for an end tag T with bit 4 clear and
``T < oldest <= T + 16``, that is an unsettled end tag 48 or more tags ahead
of ``oldest``. Every unsettled stored tag lies between ``oldest`` and
``next_tag``, at most 32 tags ahead, because a stored tag settles in the
cycle in which ``oldest`` reaches it and every action that skips that cycle
frees the row or writes the tag again. A scratch check in all twelve runs
found no unsettled end tag outside that window. This is an argument and a
simulation, not a proof, so 20 is listed as believed equivalent, with 6 and
11. The RTL settles a tag only when ``oldest`` equals it and leaves the
specification's test against ``next_tag`` out, relying on the same window
(the comment in ``prf_usage.v`` says so); the two cannot differ under the
integration rules.

Sign-off's own run of the function checks, ``signoff run signoff/prf.toml
--only lock,design,bench,coverage,mutants -j 10`` on 1cacb28 (the revised
bench, with the mutant row gone from ``signoff/pending``), 11 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        15 of 15 items passed, 354 s
   PASS  coverage     4 of 4 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 650 s
           note: survivor 6 (all): rtl/prf_sram_32x46.v:12: rename.compare_q stuck at 1 at pin ren_in of rename.checkpoint[2].macro.macro
           note: survivor 11 (all): rtl/prf_copy.v:870: copy.rec_written[45] stuck at 0 as the condition of 'end else if (rec_written[r]) begin', in the logic of copy.rec_pending_q
           note: survivor 20 (all): rtl/prf_usage.v:65: usage.row[33].end_q[4] stuck at 1 in 'tag < base', in the logic of usage.row[33].end_younger (Yosys's $lt, pin A, bit 4 of 6)
   figures: bench_l1_reads_per_cycle=4 bench_copy_backs_per_cycle=2

Mutants of all 27 of 30 (90%, at least 85) and of control 20 of 20, with one
more proved equivalent by sign-off; lines 783 of 783 and branches 287 of 287.

On the RTL of release 1.0, in a worktree of 4b99671 with the bench of the
release (1cacb28 and later), ``--only mutants -j 8`` caught 28 of 30
(93.3%) and 20 of 20 of control, survivors 6 and 9, as the bench of 1.0 did;
an earlier run with the bench of 3545f4e (before the drop sequence) gave the
same. The twelve runs pass on 1.0's RTL with the final bench in the
event-driven simulator.

Design review row D2 asked for a landing in the cycle in which ``oldest``
reaches the record's start tag. A scratch copy of the RTL without the copy
engine's join (the landing's settled bit from the record alone) survives the
bench of 85c44c1 in all twelve runs and fails the revised branches run on the
rows' assertion. With that assertion also taken out, the branches run fails
at the pins:

.. code-block:: text

   ERROR cycle 4450: rn_src_ready: design 0, model 1

Full sign-off with --record
---------------------------

A clean clone of main at d199237 (the revised bench and the empty pending
list; RTL, constraints and flow as in a7aa701), with ``build/`` linked to the
folder of runs 16 and 17 under /var/cache. ``make NUM_CORES=4
build/flow/final.def build/flow/final.gds power-view`` ran no layout stage
(``final.def`` 0f18709e, ``final.gds`` c58fdf25 and ``synth.v`` 984cfb2e, as
in runs 16 and 17). Then, with nothing else on the machine but a mutant run
of 1.0's RTL in the last half hour::

   make NUM_CORES=14 signoff

It started at 05:08 UTC; the sign-off took 4,887 s, and the four timing
audits ended 39 minutes after the last other check. The report folder was emptied by the
release run that followed, so the lines below come from the make log.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 425 s
   PASS  coverage     4 of 4 items passed, 611 s
   PASS  gatesim      24 of 24 items passed, 1474 s
   PASS  slack        42 of 42 items passed, 1488 s
   PASS  mutants      2 of 2 items passed, 1737 s
           note: survivor 6 (all): rtl/prf_sram_32x46.v:12: rename.compare_q stuck at 1 at pin ren_in of rename.checkpoint[2].macro.macro
           note: survivor 11 (all): rtl/prf_copy.v:870: copy.rec_written[45] stuck at 0 as the condition of 'end else if (rec_written[r]) begin', in the logic of copy.rec_pending_q
           note: survivor 20 (all): rtl/prf_usage.v:65: usage.row[33].end_q[4] stuck at 1 in 'tag < base', in the logic of usage.row[33].end_younger (Yosys's $lt, pin A, bit 4 of 6)
   PASS  power        3 of 3 items passed, 2110 s
   PASS  ir           2 of 2 items passed, 2549 s
   PASS  sdc          20 of 20 items passed, 4887 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_l1_reads_per_cycle=4 bench_copy_backs_per_cycle=2 synth_cells=69744 die_area_um2=24186 core_area_um2=23351 cell_area_um2=11060 wire_length_um=8.1816e+05 power_mw=35.291 period_ns=1.111 setup_slack_ns=0.018627 hold_slack_ns=0.017716 timed_endpoints=40894 exceptions=7 excepted_endpoints=16 max_delays_ns=1.111
   SIGNOFF PASS prf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the project's own checks passed after it, and all six check
cases failed as expected. Of the 15 figures in ``runs/signoff.csv`` only the
power moved, from 35.33 to 35.29 mW: the workload run's written data are the
other halves of the generator's 64-bit draws now, so the bank and the
operand registers toggle a little differently. The clock-cell drop moved
with it from 1.040 to 1.041% (own check, VDD at ``clock_macro_11_buf``),
still within 1.6%. Skew is 37.5 and 23.3 ps as before.
