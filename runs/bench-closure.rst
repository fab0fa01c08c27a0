Bench closure for two copy-backs a lane
=======================================

This round brought the testbench and the reference model to the copy-back
change (lanes that hold two records and land one a cycle), answered the
mutant survivors of the previous draw, and settled whether the spill
victim can index past the usage rows. The RTL is that of 8af9133
('Copy-back lanes hold two records'), the specification that of 3d06211
and, for the rate rule, 640f7bd. The bench was run in the simulator and
in Verilator, and by sign-off with ``--only design,bench,coverage`` and
``--only mutants``.

Spill victim index
------------------

Synthesis warns that ``row_lreg``, ``row_start``, ``row_end`` and their
settled bits are read at the 6-bit ``s3_victim_q`` of each lane, over 48
rows. The index cannot reach 48 to 63 in operation:

- ``s3_victim_q`` and ``s2_victim_q`` only copy the stage before, and
  reset to 0.
- ``s1_victim_q`` loads ``pick_victim`` only when the lane picks, which
  needs at least one candidate.
- ``lowest_name`` and ``highest_name`` are ORs of ``n[5:0]`` over a one-hot
  of ``candidate``, whose width is ``ENTRIES``, so the name is below
  ``ENTRIES`` (56 at most).

We first bound a checker into ``prf_copy`` that asserted every valid s1,
s2 and s3 victim below N (4b4df04). Sign-off's design check does not let
the bench reach inside the design and failed on it (``bench/inside: 2
places where the bench reaches inside the design``, ``--only design`` on
e1862dc). The checker was removed in 16969c8. The bench now fails any move
or wake that names an entry of N or more, which is where the victim leaves
the block. On a scratch copy of the RTL with ``s3_victim_q`` ORed with 48
on lane 1 it stopped in cycle 22 of the mispredict run with ``move on lane
1 names entry 53, beyond the bank``. A victim out of range in a spill that
is then cancelled never reaches the pins and is not checked. The argument
above covers that case.

Mutant survivors
----------------

Four mutants survived the bench of 05621d3. Mutants 0 and 10 are now
caught by the full run, and 6 and 9 change no output under legal inputs.
Mutant 13, which the bench of 05621d3 caught, survived the first new
benches and is caught by the parity run again since 92cc222.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
     - Survivors
   * - before (README, on the RTL before the change)
     - 05621d3
     - 26 of 30
     - 20 of 20
     - 0, 6, 9, 10
   * - ``h-bench-mut-2``
     - e1862dc
     - 27 of 30
     - 20 of 20
     - 6, 9, 13
   * - ``h-bench-mut-3``
     - f1fe973
     - 27 of 30
     - 20 of 20
     - 6, 9, 13
   * - ``h-bench-mut-4``
     - 92cc222
     - 28 of 30
     - 20 of 20
     - 6, 9
   * - ``h-bench-mut-5``
     - bf3b1b8
     - 28 of 30
     - 20 of 20
     - 6, 9

The run ``h-bench-mut-1`` on 73f89b9 had no score: with no mutant on, the
mispredict run never reached a restart of rename with eight releases
outstanding in Verilator. The storms now hold releases back for up to 60
cycles.

Mutant 0 (``rec_cancelled``, commit lane 3, slot 63) and mutant 10 (plane
30, record 22) need a free of a waiting record's former entry on a given
lane and slot, and a compare of a given record against a given entry. The
full run now sweeps them. Dead values whose commits are held fill the low
rows of both banks, a live set of sixteen values is spilled above them and
made pending by a mispredict, port k is held so that bank k's records
wait, and new writers of the live registers commit four a cycle in a
rotated order. The rows step from 0 to 24 over four rotations and both
banks, and missed rows are tried again. The model counts each pair and the
run prints:

.. code-block:: text

   commit lane and slot pairs in which a free named the former entry of a waiting record: 243 of 256
   record and entry pairs matched by the compare planes: 279 of 3072

These are Verilator's counts on f1fe973. The simulator gave 244 and 269
on e1862dc. Both mutant pairs are reached, and sign-off catches both
mutants in the full run. The missed lane and slot pairs lie on a few rows
(slots 16, 18, 32, 40 and 48 in the simulator), where the live set does
not land as the sweep expects. We did not find out why. The record and
entry matrix is far from full. A live set covers 16 of the 3,072 pairs, so
a full sweep would take some 200 mispredicts, and we did not spend that
run time.

Mutant 6 holds ``ren_in`` of checkpoint macro 2 high. The macro then reads
``compare_tag_q`` in every cycle, but ``checkpoint_map`` and
``checkpoint_free`` are used only when ``restore_q`` is high, and
``restore_q`` is ``compare_q`` one cycle later. Its read data is the read
of the compare cycle's edge, whose address is the mispredict's tag, as in
the design. Mutant 9 drops the write of slot 45 from the pending bit's
update. A spill writes only a free slot, and a free slot is never pending.
The only other update in that cycle, an undo step naming the slot, would
have to name a slot that holds no record. Both are equivalent under the
integration rules but not under any input, so the proof does not retire
them. The bench checks the invariants at the pins. A restore at any other
time changes ``rn_ready`` and the map (a scratch copy with ``restore_q <=
compare_q | resolve_q`` gave ``rn_ready: design 0, model 1`` in cycle 16).
The design's move slot must equal the model's, the lowest slot without a
record (a scratch copy whose free-slot pick ignores ``rec_valid_q`` gave
``rob_move_l2_slot: design 40, model c2`` in cycle 27). The bound checkers
that asserted them inside the design were removed with the one above.

Mutant 13 sets bit 4 of the register name that row 42 records at
allocation. Only ``PARITY_LOG`` shows a row's register name, so the
mutant is caught only if a value allocated to entry 42 for a register
below 16 is spilled, corrupted, landed and logged. The parity run first
adds up to 16 one-by-one rounds until every entry has been logged with a
register below 16 and from 16 up. Verilator then had 90 of 96 pairs and
missed entry 42 with a low register. The run now takes each entry still
missing a pair, frees it, makes it the lowest free entry with spills off
and commits held, writes a register of the missing half into it, and
spills that value alone with its move corrupted. Verilator reaches 94 of
96 pairs, the simulator 93. Entries that stay above the last four free
ones (45 to 47 in the simulator) are skipped.

Copy-back at two a cycle
------------------------

The model's lanes hold two records in pick order. A lane picks the lowest
pending record of its bank that it does not hold whenever at most one is
left after the cycle's landing and drops, never in a compare cycle. Only
the older record lands, from c2 on and on a free port. A record freed
before or in its landing cycle is dropped, and a dropped older record holds
the lane to the end of its cycle. Parity, the log, the counters and the
wake follow each landing.

The mispredict run measures the rate on a live set of sixteen values, 8 in
each bank, with execution held so that no result takes a write port:

.. code-block:: text

   FIGURE copy_backs_per_cycle 2.000
   live set of 16 values landed in cycles 2742 to 2749 after the mispredict in cycle 2738

That is 16 records over the 8 cycles from the first landing (cycle 4) to
the last, inclusive. Sign-off reads it as ``bench_min_copy_backs_per_cycle
= 2.0`` (``h-bench-1``), against a goal of at least 2.0. A set of eight in
bank 0 alone lands in cycles 4 to 11, one a cycle (exception run).

The 'Rate' rule is checked in every run. In each cycle the model sets a
lane's due flag when its port is free, the cycle is no compare cycle, no
record that the lane held or picked was freed in that cycle or the two
before, and the lane either holds a record picked two or more cycles
before or, two cycles before (not a compare cycle), its bank had a pending
record that it did not hold and that was not freed in that cycle. The
bench then requires the design's wake on that lane in the next cycle. On
the RTL of 9a67651, the last before the change, it fails at once (bench of
18ad3c6, test=mispredict, ``+maxerrors=6``):

.. code-block:: text

   ERROR cycle 747: lane 0 held a record picked two cycles before or could have picked one then, had a free port and no free of its records, and landed nothing in cycle 746
   ERROR cycle 747: lane 1 held a record picked two cycles before or could have picked one then, had a free port and no free of its records, and landed nothing in cycle 746

The rule applied in 1,766 lane cycles of the parity run and in 436 of the
meetings run (Verilator).

Disagreements
~~~~~~~~~~~~~

The RTL and the model agree on all twelve runs in both simulators. One
case was written down against the wording of the rule, not the RTL. In
the exception run, cycle 148, lane 1 holds nothing, and the only pending
record of bank 1 (slot 17) is freed by an undo step in cycle 146, its pick
cycle. The rule of 3d06211 asked for a landing in 148, which no design can
make. The specification now says that a record freed in a cycle is not
picked in it and does not count as the rule's pending record (640f7bd),
and the bench follows that text since 18ad3c6. Until then it counted the
freed record as picked and freed, which excused the lane a little more
than the rule now does.

The bench also requires a copy-back to land four or more cycles after its
restore (was three), as the 'Mispredict' section now says.

Second records in flight
------------------------

The model counts every meeting that a lane's second record can have, and
each run prints the counts in its summary. Runs fail when a case listed
for them is missed. Counts from Verilator on f1fe973:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Count
   * - first record freed by name in c0, c1, c2, landing cycle
     - meetings
     - 8, 3, 1, 1
   * - first record freed by slot in c0, c1, c2, landing cycle
     - meetings
     - 8, 3, 1, 1
   * - second record freed by name in c0, c1, c2, landing cycle
     - meetings
     - 2, 9, 3, 12
   * - second record freed by slot in c0, c1, c2, landing cycle
     - meetings
     - 2, 9, 5, 11
   * - first record in c0 freed through a recent move
     - exception
     - 2
   * - record freed by an undo step in c0, c1, c2, landing cycle (first)
     - exception
     - 29, 3, 1, 0
   * - record freed by an undo step in c0, c1, c2, landing cycle (second)
     - exception
     - 1, 1, 1, 1
   * - undo step making a record pending while a lane holds two
     - exception
     - 7
   * - older mispredict with two held: both kept, both dropped, one of each
     - mispredict
     - 3, 4, 2
   * - parity error landed on the first record, the second, both of a lane
     - parity
     - 164, 1106, 1105
   * - parity errors on both lanes in one cycle, record in error dropped
     - parity
     - 15, 4
   * - writeback holding the port with one record held, one cycle and several
     - parity
     - 1, 82
   * - writeback holding the port with two records held, one cycle and several
     - parity
     - 45, 618
   * - live set of four or more in one bank
     - exception
     - 1

A free through a recent move reaches a lane's record only in c0. The free
acts at most one cycle after the move is reported, and the record becomes
pending at the earliest at the end of the move's cycle, so the lane has
not picked it yet. The second record in c0 through a move was not
reached.

Frees by slot of a restored value used to be sent only while its port was
held. They are now sent in any cycle in which the record cannot have
landed, which the integration rules require of the ROB.

Sign-off checks
---------------

``signoff run signoff/prf.toml --only design,bench,coverage -j 4`` on
bf3b1b8 (``h-bench-3``), as on f1fe973 and 92cc222 (``h-bench-1`` and
``h-bench-2``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        15 of 15 items passed, 203 s
   PASS  coverage     4 of 4 items passed, 221 s
   figures: bench_l1_reads_per_cycle=4 bench_copy_backs_per_cycle=2

Lines and branches are both covered to 100 % (787 and 284).

Run time
--------

The twelve runs grew from 46,669 cycles (simulator, bench of 9a67651) to
60,779 (Verilator, 92cc222), most of it in full (3,196 to 12,870) and
meetings (2,272 to 5,296). In Verilator the twelve take 2.9 to 3.1 s, and
sign-off gave ``rtl_simulation_s`` of 3.364 on f1fe973, 3.719 on 92cc222
and 3.877 on bf3b1b8.

Not run
-------

- Gate-level simulation and the rest of sign-off were not run. The bench
  reaches no design signal, so netlists build with it as before.
- The simulator and Verilator do not give the same traffic. Coverage
  counts and the sweeps above differ a little between them. We did not
  find the cause.
- The record and entry matrix of mutant 10 and 13 lane and slot pairs of
  mutant 0 stay open as described above.
