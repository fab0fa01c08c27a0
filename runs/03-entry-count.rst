Entry count
===========

The specification asks for ``L1_ENTRIES`` between 40 and 56, set after the
first synthesis to come nearest 50,000 placed cells. We synthesized the
current RTL (commit 322625b) at 48 and at 40 entries, and ran the bench at 40
on a copy with the parameter and the bench's entry count changed.

.. list-table::
   :header-rows: 1

   * - Entries
     - Synthesized cells
     - Registers
     - Placed cells
     - Workload reads a cycle
     - Random runs passing (seeds 1 to 4)
   * - 48
     - 69,875
     - 7,584
     - 84,065
     - 3.91
     - 2 of 4
   * - 40
     - 62,633
     - 6,844
     - not placed
     - 2.72
     - 2 of 4, one of them missing the five-cycle flush

The design is over the size estimate at any entry count: the copy engine alone
is about 27,000 cells against an estimate of 5,000, because every one of its 64
records compares its own tags and former name against every request, and the
bank is about 17,600 against 32,000.

At 40 entries the 32 entries that hold the map leave eight for values in
flight. The workload then reaches 2.72 reads a cycle against the locked goal
of 4, and after one mispredict (random seed 3, cycle 983) rename could not
accept a group within five cycles, because fewer than four entries were free.
Both are requirements of the specification, while the cell count is an
estimate, so we keep 48 entries. The count stays over the estimate and is
reported as such; nothing was added or cut to move it.
