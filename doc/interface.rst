Interface of prf
================

``prf`` holds the integer register values of one core in two levels. The first
level (L1) is a bank of ``L1_ENTRIES`` entries of 64 bits in flops, with four read
ports, two write ports and a bypass of the two writeback results. The second
level (L2) holds 64 values in four SRAM macros. The block also owns the rename
map, its 32 checkpoints, a usage row for every L1 entry and a copy engine that
moves dead values to L2 and copies live ones back after a mispredict.

This note gives every port and register, the cycle in which each action takes
effect and the outcome wherever two requests meet on one entry, slot or port.
A cycle is one period of ``clk``. "Cycle t" is the cycle in which a signal is
seen at the block's pins. Every input is registered at the end of the cycle in
which it is seen, except ``exe_wb_*``, which are used in their own cycle. A few
inputs also pass through logic before that register: ``rn_valid``,
``rn_dst_valid`` and ``rn_branch`` into ``rn_ready``, ``br_mispredict`` into
``rn_ready`` and the answer registers, and ``rob_undo_valid`` into ``rn_ready``
and the spill pick.
Every output leaves from a register. The AXI outputs are also gated by the
control reset, so they fall as soon as ``ctl_rst_n`` falls. Every output field
whose valid bit is low is zero, except ``exe_opd_data``.

.. contents::
   :local:

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``L1_ENTRIES`` (N)
     - 48; the parameter may be set from 40 to 56
   * - L1 name
     - 6 bits, entries 0 to N-1; a name of N or more is never sent
   * - Logical register
     - 5 bits, 32 registers
   * - L2 slot
     - 6 bits, 64 slots; the L2 bank is bit 0 of the slot, the row is bits 5:1
   * - Branch tag
     - 6 bits, handed out in order; the checkpoint slot is bits 4:0
   * - Consumer count
     - 3 bits for each L1 entry, saturating at 7

A bus that carries several names packs element i in bits ``[W*i+W-1:W*i]``;
``rn_src_*`` element ``2*i+j`` is source j of operation i.

Normal operation
----------------

Branch tags and epochs
~~~~~~~~~~~~~~~~~~~~~~

The block keeps ``next_tag`` (the tag that the next branch gets) and
``oldest`` (the oldest unresolved tag). Both reset to 0. A branch renamed with
tag b is unresolved until ``br_resolve`` or ``br_mispredict`` names b. In every
cycle in which ``oldest`` differs from ``next_tag`` and the branch with tag
``oldest`` is resolved, ``oldest`` advances by one. It advances by at most one
a cycle.

Every instruction has an epoch, the value of ``next_tag`` when it was renamed,
counting a branch earlier in its own group. An instruction is younger than
branch b when its epoch, taken as ``(epoch - oldest) mod 64``, is larger than
``(b - oldest) mod 64``. A branch's own epoch is its tag, so a branch is not
younger than itself.

A usage row and a copy record store a start tag (the epoch of the value's
writer) and an end tag (the epoch of the instruction that renamed its logical
register again). Each stored tag has a settled bit. A tag t is settled at reset
and in every cycle in which ``(t - oldest) mod 64`` is zero or larger than
``(next_tag - oldest) mod 64``. A settled start tag is older than every branch,
and a settled end tag is younger than none. A stored tag is settled in a cycle
if its settled bit was set at the end of the cycle before, or if the rule holds
with the values of ``oldest`` and ``next_tag`` in this cycle; the bit is stored
at the end of the cycle. A tag written at the end of a cycle starts unsettled,
unless the action that writes it says otherwise. An open end tag is settled.

Read ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - ``sch_rd_valid[p]``, ``sch_rd_release[p]`` and ``sch_rd_name[p]`` are
       seen and registered
   * - t+1
     - the operand of entry ``name`` is selected; if ``exe_wb_valid[w]`` is
       high in t+1 with ``exe_wb_name[w]`` equal to ``name``, that result is
       taken instead (port 1 over port 0); the operand register loads at the end
       of t+1. The entry's count falls by one at the end of t+1
   * - t+2
     - ``exe_opd_valid[p]`` is high and ``exe_opd_data[p]`` holds the operand

A request is a cycle with ``sch_rd_valid[p]`` high, and ``sch_rd_release[p]``
is ignored while ``sch_rd_valid[p]`` is low. A request with
``sch_rd_release[p]`` high reads nothing: it only lowers the count, and
``exe_opd_valid[p]`` stays low in t+2. A read sees the L1 value
written at the end of t or earlier. A copy-back that lands in t+1 is not seen
by a read in t+1.

``exe_opd_data[p]`` changes only when port p carried a read or a spill in the
cycle before. With a spill (see `Spill`_) it carries the spilled value while
``exe_opd_valid[p]`` is low, also when the spill is cancelled after its port was
granted. Otherwise it holds its last value, which is zero after a core reset.

Write ports
~~~~~~~~~~~

A result on ``exe_wb_valid[w]``, ``exe_wb_name[w]`` and ``exe_wb_data[w]`` in
cycle t is written at the end of t. It also sets the entry's written flag, if
the entry has a valid usage row that is not freed, or given a row by a compare
or an undo step, in the same cycle. The data is written in either case.
Two writebacks never name one entry in one cycle. Write port w carries a
copy-back from L2 bank w in any cycle in which ``exe_wb_valid[w]`` is low; a
writeback always has the port. If a copy-back on one port and a writeback on
the other name the same entry in one cycle, port 0's data is written.

Rename
~~~~~~

``rn_ready`` high in cycle t means that a group offered in t is accepted. A
group is offered when any ``rn_valid[i]`` is high. Operation 0 is the oldest.
At most one operation of a group has ``rn_branch`` high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - the group is seen and registered
   * - t+1
     - sources and previous mappings are looked up in the map, with
       dependencies inside the group taken from earlier operations; each
       destination takes the lowest free L1 entry not taken by an earlier
       operation of the group; the map, the free list, the usage rows and
       ``next_tag`` are updated at the end of t+1; a branch writes its
       checkpoint
   * - t+2
     - ``rn_out_valid[i]`` equals the registered ``rn_valid[i]``, with
       ``rn_src_name``, ``rn_src_ready``, ``rn_dst_name``, ``rn_prev_name`` and
       ``rn_tag``; each valid source raises its entry's count at the end of
       t+2

``rn_tag`` is the group's tag: the tag of its branch, if it has one, and
otherwise the tag that the next branch will get. Operations after the branch
have the epoch ``rn_tag + 1``; the others have ``rn_tag``.

``rn_src_name`` of a source whose logical register an earlier operation of the
group writes is that operation's new entry. ``rn_prev_name`` follows the same
rule. Outputs of operations with ``rn_valid[i]`` low, and of sources or
destinations whose valid bit is low, are zero.

``rn_src_ready[k]`` is the written flag of the source's entry at the start of
t+1. It is zero for a source taken from an earlier operation of the group. A
writeback in t+1 and a copy-back that lands in t+1 are not in it: the
scheduler must take ``exe_wb_*`` of t+1 and ``sch_wake_*`` of t+2 into account
for the group that it receives in t+2.

At the end of t+1, for every valid destination:

- the new entry leaves the free list, and its usage row is written: valid,
  the logical name, written and overwritten clear, the start tag equal to the
  operation's epoch, the end tag open;
- the previous entry's row gets overwritten set and its end tag equal to the
  operation's epoch (for a previous entry taken inside the group, the new row
  is written with these values);
- the map entry of the logical register names the new entry.

The branch's checkpoint is written at slot ``rn_tag[4:0]`` at the end of t+2.
It holds the map and the free list as they stand after the branch's own
operation, so that destinations of later operations in the group are not in
the map and their entries are free in it.

``rn_ready`` in cycle t+1 is high when all of these hold in cycle t:

- the block is out of reset and in no recovery (see `Mispredict`_ and
  `Exception walk`_);
- the number of free L1 entries in cycle t, less the destinations of the group
  being renamed in t (accepted in t-1) and less the destinations of the group
  offered and accepted in t, is at least 4;
- ``(next_tag - oldest) mod 64``, plus one for each of those two groups that
  has a branch, is at most 31.

So at most 32 branches lie between ``oldest`` and the newest tag, and a
checkpoint slot is never reused while its branch is unresolved.

Counts
~~~~~~

Every L1 entry has a consumer count, kept across owners. It rises by one for
every valid source that names the entry at the end of the cycle in which the
rename answers (t+2 above). It falls by one for every read or release that
names the entry, at the end of the read cycle (t+1 above). Both may meet in
one cycle, and the result is the sum, where a sum below 0 gives 0. A count
that reaches 7 is saturated: it sticks at 7 and the entry is never spilled
while it is.

A saturated count is cleared to 0 when its entry is freed by ``rob_free_*`` or
by an undo step, but only when no squash is open. A squash is open from a
mispredict until ``sch_squash_done``; it is also open during an exception walk
until ``sch_squash_done``.

Counts are not cleared when a mispredict frees an entry. The scheduler will
still send the releases of the squashed consumers, and they lower the count
under the entry's next owner. This keeps every increment matched by exactly
one decrement.

Spill
~~~~~

The copy engine spills when the number of free L1 entries is below the
watermark (register ``WATERMARK``) and ``CTRL.spill_enable`` is set. A dead
entry has a valid row that is written and overwritten, whose count is 0, that
has no increment pending from a rename answer in the same cycle, and that is
not already being spilled. The engine has two lanes. Lane k spills to L2 bank
k. When the engine starts spills, lane 0 takes the lowest-numbered dead entry
and lane 1 the highest-numbered one. A lane needs a free slot in its bank and
takes the lowest slot that is neither used nor held by a spill in flight. A
spill holds its slot from its pick. With one dead entry, it goes to the lane
after the one that last started a spill (lane 0 after reset), or to the other
if that lane has no free slot or is still in s1. When both lanes start in one
cycle, lane 1 counts as the last.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - s0
     - the victim and slot are picked and registered
   * - s1
     - the lane waits for a read port whose ``sch_rd_valid`` is low at the
       pins; lane 0 takes the lowest such port, lane 1 the highest other one;
       the port's read-name register loads the victim
   * - s2
     - the victim is read through that port into its operand register
   * - s3
     - the L1 entry is freed, the record is written, the slot is marked used,
       and the value, byte parity, logical name and L1 name are registered for
       L2
   * - s4
     - the L2 bank is written; ``rob_move_valid[k]``, ``rob_move_l1_name[k]``
       and ``rob_move_l2_slot[k]`` report the move

A lane starts a new spill in the cycle after its previous one has left s1.
No victim is picked in cycle 1 of a mispredict (the compare cycle), nor while
an exception walk is open. A pick counts as a lane's start for the choice
between lanes even when the spill is later cancelled. A mispredict seen in cycle 0 cancels every spill that has not
completed s3 by the end of cycle 0. A ``rob_free`` or an undo step that frees
or restores the victim's row in s3 or earlier cancels that spill too. A
cancelled spill makes no free, no record and no move, and its slot stays free.

The record holds the former L1 name, the start and end tags and their settled
bits, and a pending flag. Byte parity is even: parity bit k is the XOR of
value bits 8k+7 to 8k.

Commit
~~~~~~

``rob_free_valid[i]`` in cycle t frees, at the end of t+1, the L1 entry
``rob_free_name[i]`` (``rob_free_l2[i]`` low) or the L2 slot ``rob_free_name[i]``
(high). Up to four a cycle. Freeing an L1 entry clears its row and puts it in
the free list; freeing an L2 slot clears its record.

The ROB learns L2 slots from ``rob_move_*``. It may name an L1 entry whose move
it has not yet seen: a ``rob_free_*`` of cycle t reflects every move that left
the block up to cycle t-1. The block therefore redirects: an L1 name in
``rob_free_*`` of cycle t that matches ``rob_move_l1_name`` of a move reported
in cycle t or t+1 frees that move's L2 slot and not the entry. A free that
names an L1 entry with a copy-back pending or in flight cancels the copy-back
and frees its record and slot as well. Likewise a free that reaches a pending
record, by its slot or by the redirect, also frees the record's former entry,
whose row the copy-back would have filled.

Mispredict
~~~~~~~~~~

``br_mispredict`` with ``br_mispredict_tag`` b in cycle 0 resolves b. The
branch unit never raises ``br_mispredict`` and ``br_resolve`` in one cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - the mispredict is registered; ``rn_ready`` is low in cycles 1 to 3
   * - 1
     - the group accepted in cycle 0 is dropped; the group in the answer
       registers is dropped, with ``rn_out_valid`` low, no count increments and
       no checkpoint write;
       the checkpoint at slot ``b[4:0]`` is read; every usage row and copy
       record compares its tags with b; entries that the compare frees join
       the free list at the restore, and entries that it gives a row leave it
       at once; ``next_tag`` becomes b+1; tags younger than b become resolved
   * - 2
     - the map is restored from the checkpoint; the free list is the
       checkpoint's free list joined with every entry that has no valid row
       after the compare or whose row a commit free or an undo step clears in
       the same cycle, less every entry that a compare or an undo step gives a
       row in the same cycle (as when an older branch mispredicts in cycle 1)
   * - 4
     - ``rn_ready`` follows the normal rule again

The compare, for every valid row:

- a start tag younger than b frees the row and the entry;
- otherwise an end tag younger than b clears overwritten and opens the end
  tag.

And for every valid record:

- a start tag younger than b frees the record and its slot, cancels its
  copy-back if one is pending or in flight, and, if the record is pending,
  frees the row of its former entry;
- otherwise, with no copy-back pending, an end tag younger than b makes the
  record live: it is marked pending, and its former L1 entry gets a usage row
  at once (valid, written clear, overwritten clear, start tag settled, end
  open). The row takes the record's start tag, with its settled bit, and
  logical name when the copy-back lands.

The former entry of a live record has no other valid row after the compare,
because any owner it had since the spill is younger than b.

Execution sends no writeback of an instruction younger than b from cycle 2 on.
A writeback in cycle 0 or 1 may still come from such an instruction; its data
is written, and a restored value overwrites it when its copy-back lands, which
is never before cycle 4.

Copy-back
~~~~~~~~~

Each L2 bank has its own copy-back lane, and a lane holds up to two records
at a time. Lane k picks the lowest-numbered pending record in bank k that it
does not already hold and that is not freed in the same cycle, no earlier
than cycle 2 after the mispredict, or cycle t+2 after the undo step of cycle
t, that made it pending. It picks in every cycle in which it holds at most one
record once that cycle's landing and drops are taken away: when it holds no
record, when it holds one, and when it holds two of which one lands or is
dropped in that cycle. A record picked by a lane stays pending until it lands or is freed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - c0
     - the record is picked and the bank's two macros are read at row
       ``slot[5:1]``
   * - c1
     - the data is registered and its parity checked
   * - c2
     - the copy-back lands on write port k in the first cycle in which
       ``exe_wb_valid[k]`` is low and the lane holds no older record: the
       value is written, the row's written flag is set and its logical name
       written, and the record and slot are freed

A lane lands its records in the order in which it picked them, at most one a
cycle. A record that lands or is dropped in a cycle is held until the end of
that cycle, so the younger record can land in the next cycle at the
earliest. A record waits in c2 while the port carries a writeback. The
lane's other record then waits behind it with its data registered, and no
record is picked until one of the two lands or is dropped.

No copy-back is picked or lands in a compare cycle. A copy-back whose record
is freed before it lands, or in the cycle in which it would land, is dropped:
nothing is written and no wake is sent. Either record of a lane can be
dropped, and the other goes on.

Rate
^^^^

The lane keeps its port busy while it has work. Lane k lands a record in
cycle t when all of these hold:

- ``exe_wb_valid[k]`` is low in t, and t is not a compare cycle;
- no record that lane k holds or picks in t-2, t-1 or t is freed in those
  cycles, by a commit free, an undo step or a compare;
- at the start of t, lane k holds a record that it picked in t-2 or earlier,
  or at the start of t-2, which is not a compare cycle, bank k has a pending
  record that lane k does not hold and that is not freed in t-2.

A live set split over both banks therefore lands two records a cycle while
both write ports are free of writebacks, from the cycle of the first landing
(cycle 4 after the mispredict) until one bank runs out. A live set of 2n
records, n in each bank, lands in n cycles. Each bank has one read port, so a
set held in one bank lands one record a cycle. Two a cycle is the rate of a
set spread over both banks, which the spill rule favours, since it gives the
lowest and the highest dead entries to different lanes and alternates single
victims between them.

Parity
^^^^^^

A parity error found in c1 does not stop the landing. The value is written as
read, ``PARITY_LOG`` captures the first error to land (lane 0 first when both
lanes land in one cycle, see `Registers`_), ``PARITY_COUNT`` counts every
error that lands, and ``rob_parity_error`` is high for one cycle after each
cycle in which an erroneous record lands. A dropped record with an error is
neither logged nor counted. From release 1.2 an error that lands and is not
captured sets ``PARITY_LOG``'s overflow bit (`Parity log overflow`_).

Wakes
^^^^^

``sch_wake_valid[k]`` and ``sch_wake_name[k]`` report the entry in the cycle
after it lands, so a lane reports one wake a cycle.

Exception walk
~~~~~~~~~~~~~~

For an exception the ROB first raises a mispredict on the oldest unresolved
branch younger than the excepting instruction. It then walks back from the
youngest instruction on the current map to the excepting one on
``rob_undo_*``, two steps a cycle, step 0 the younger. With no such branch it
walks from the youngest instruction with no mispredict first. The front end
offers no group from the cycle of the mispredict (or two cycles before the
first step) until the walk ends, execution sends no result of an undone
instruction after the first step, and the first step comes no earlier than
cycle 3 after the mispredict.

A step of cycle t takes effect at the end of t+1, step 0 first:

- the undone instruction's own entry ``rob_undo_name`` is freed, as by
  ``rob_free`` (with the same redirect and cancel rules);
- with ``rob_undo_prev_l2`` low, the map entry ``rob_undo_lreg`` names
  ``rob_undo_prev_name``, whose row gets overwritten clear and its end tag
  open; an L1 name that matches a recent move is taken as that move's slot;
- with ``rob_undo_prev_l2`` high, the record at slot ``rob_undo_prev_name``
  becomes pending, its former entry gets a row as in a mispredict, whose
  start tag is settled until the landing writes the record's start tag and
  settled bit, and the map names that entry.

``rn_ready`` is low in the two cycles after every cycle with a step at the
pins. A walk is open in every cycle with a step at the pins and in the two
cycles after it.

The excepting instruction need not be the oldest. Older instructions may
read, write back, resolve and commit during the walk, but no branch
mispredicts from the exception's mispredict, or its first step when it has
none, until two cycles after its last step.

Registers
---------

The control port is an AXI4-Lite slave on ``ctl_clk``, with a 12-bit byte
address and 32-bit data. Registers are word-aligned, and an address whose
bits 1:0 are not zero is unmapped. ``axi_wstrb`` is ignored and a write
writes the whole word. The port takes one write and one read at a time. All
edges below are ``ctl_clk`` edges.

- ``axi_awready`` is high while no write address is held and ``axi_bvalid`` is
  low; ``axi_wready`` likewise for write data. Address and data may be taken at
  one edge or in either order.
- At the first edge after both have been taken, the register is written,
  both are released and ``axi_bvalid`` rises with ``axi_bresp``.
  ``axi_bvalid`` falls at the edge at which ``axi_bready`` is high.
- ``axi_arready`` is high while no read address is held and ``axi_rvalid`` is
  low. At the edge after the address is taken, ``axi_rdata`` and ``axi_rresp``
  are loaded with the register's value at that edge, and ``axi_rvalid`` rises.
  It falls at the edge at which ``axi_rready`` is high.

``axi_rdata``, ``axi_rresp`` and ``axi_bresp`` are zero while their valid is
low. An unmapped address answers OKAY, reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - control
     - 0x5052_4600 + ``L1_ENTRIES``
   * - 0x004
     - ``WATERMARK``
     - RW
     - control
     - bits 5:0, spill while fewer L1 entries are free; reset 8
   * - 0x008
     - ``CTRL``
     - RW
     - control
     - bit 0 ``spill_enable``, reset 1; bit 1 ``gates_open``, reset 0, holds
       every clock gate of the core domain open (power characterization)
   * - 0x010
     - ``PARITY_LOG``
     - RO, W1C
     - core
     - bit 31 valid; bit 30 overflow (from release 1.2); bits 21:16 former
       L1 name; bits 12:8 logical name; bits 5:0 slot; writing 1 to bit 31
       clears bits 31 and 30
   * - 0x014
     - ``PARITY_COUNT``
     - RO, write clears
     - core
     - parity errors, 16 bits, saturating
   * - 0x018
     - ``SPILL_COUNT``
     - RO, write clears
     - core
     - moves, each counted at the end of the cycle in which it is on
       ``rob_move_*``; 32 bits, wrapping
   * - 0x01C
     - ``COPYBACK_COUNT``
     - RO, write clears
     - core
     - copy-backs landed, counted at the end of the landing cycle; 32 bits,
       wrapping

Core-domain registers count on ``clk``, so no event is missed, and are read
over the synchronous path at the ``ctl_clk`` edge. A write that clears one,
performed at a ``ctl_clk`` edge, clears it at the next ``clk`` edge; an event
in the cycle between is lost.

Core reset at the control port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read answers with one value for the whole transfer: a value that the
register held, with OKAY, or 0 with SLVERR. Because ``rst_n`` asserts
asynchronously, the core-domain registers do not take it directly. They clear
from a two-stage copy of the core reset on ``clk``, all bits at one edge: the
third ``clk`` edge after ``rst_n`` falls, or the fourth when the copy takes
the reset one edge late. A register that software has cleared an odd number
of times since the last core reset can clear at the second, since the two
halves of its clear request reset on different clocks. Until then the
registers keep counting the events that the core signals, moves and
landings of the cycle in which it takes the reset included; the core
signals none after that. The response
registers take SLVERR from a second two-stage copy of the core reset, on
``ctl_clk``.

We count E1, E2, ... as the ``ctl_clk`` edges after ``rst_n`` falls, with the
core out of reset before, and D1, D2, ... as the ``ctl_clk`` edges at or after
the ``clk`` edge at which the core leaves reset, the third after ``rst_n``
rises. A read or write of a core-domain register answers by the edge at which
it is performed:

.. list-table::
   :header-rows: 1

   * - Performed at
     - Answer
   * - E1
     - OKAY, with the register's count as the core took the reset
   * - E2
     - OKAY, with that count or 0
   * - E3
     - SLVERR with data 0, or OKAY with 0, since ``rst_n`` is not
       synchronous to ``ctl_clk`` and the copy may take it at E1 or at E2
   * - E4 to D2
     - SLVERR with data 0
   * - D3 and later
     - OKAY

Like any read, one performed at E1 returns the register as it stood before
that edge, so when E1 is the first ``clk`` edge after ``rst_n`` falls it
does not include the events of the cycle that ends there. When that first
edge is not a ``ctl_clk`` edge, E2 returns 0 unless the copy on ``clk`` took
the reset late; when it is, E2 returns the count. A write performed from E1
to D2 changes nothing that the core reset does not, whatever it answers. A
reset held low over only two or three ``clk`` edges can make D1 the same
edge as E3, and the E3 row then holds.

Parity log overflow
~~~~~~~~~~~~~~~~~~~

From release 1.2, ``PARITY_LOG`` bit 30 (``overflow``, read-only) tells
software whether the logged error is the only one since it last cleared the
log. The bit is set at the end of a core cycle in which an erroneous record
lands and the log does not capture it: bit 31 was already set, or both lanes
landed erroneous records in that cycle, when lane 0 is captured and lane 1
sets bit 30. Release 1.1 reads the bit as 0. Every other bit, register, port
and cycle is as in release 1.1. The cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - both lanes land erroneous records in one cycle, log empty
     - lane 0 is captured and bit 30 is set in the same cycle
   * - both lanes land erroneous records in one cycle, log full
     - the log keeps its record and bit 30 is set
   * - one erroneous record lands with the log full
     - bit 30 is set
   * - an erroneous record lands in the cycle in which a clear takes effect
     - lost to bit 30 as to the log: both read 0 afterwards
   * - a dropped record with an error
     - sets nothing, as it is neither logged nor counted
   * - write of 1 to bit 31
     - clears bits 31 and 30 at the same ``clk`` edge
   * - write with bit 30 set and bit 31 clear
     - changes nothing
   * - core reset alone with bit 30 set
     - clears bit 30
   * - control reset alone with bit 30 set
     - leaves bit 30 set
   * - read during a core reset
     - answered as for every core-domain register (see `Core reset at the
       control port`_)

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each is
asserted asynchronously and released through a two-stage synchronizer on its
domain's clock, ``clk`` for the core and ``ctl_clk`` for the control domain.
A domain leaves reset at the third rising edge of its clock after the pin
rises. The inputs of the cycle that ends at that edge are the first that it
takes. The AXI ready outputs rise at the second ``ctl_clk`` edge, so that a
beat can be taken at the third. A reset pin must stay low for at least two
rising edges of ``clk``, and for a control reset at least two ``ctl_clk``
edges, because the registers behind the synchronizers reset synchronously.

A core reset alone sets the map to the identity (logical r on entry r), gives
entries 0 to 31 a row (valid, written, tags settled) and a value of zero,
clears every count, frees entries 32 to N-1 and every L2 slot, clears every
checkpoint's use, ``next_tag`` and ``oldest``, and cancels all spills and
copy-backs. It leaves ``WATERMARK`` and ``CTRL`` as they were. During a core
reset, ``rn_ready`` and every valid output on the north, south and west edges
are low, and inputs on those edges are ignored. The control port answers
core-domain accesses by a copy of the reset on ``ctl_clk`` (see `Core reset
at the control port`_). The first cycle after the reset may carry a read and
a result. ``rn_ready``, being registered, rises in the second cycle, so the
first group is accepted there.

A control reset alone sets ``WATERMARK`` and ``CTRL`` to their reset values
and ends any AXI transfer in progress without a response. A write whose
address and data beats were both taken before ``ctl_rst_n`` falls is still
performed at the next ``ctl_clk`` edge, even if the reset has asserted by
then: a clearing write clears its core register, but no response is given
and every control register returns to its reset value. A beat offered at
the ``ctl_clk`` edge at which the control reset asserts may or may not be
taken, since the ready outputs fall with the reset; a write is performed
with the whole address and data of its own beats or not at all. While it lasts,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low. The core runs on.

Clocks and test
---------------

``clk`` runs every register. ``ctl_clk`` is ``clk`` through a clock gate that
``ctl_phase`` enables: the chip's clock controller drives ``ctl_phase`` high in
the core cycle before each control-clock edge, and the bus master takes the
same phase. ``test_mode`` opens the gate and holds both resets released.
``scan_en`` shifts the 16 chains and opens every clock gate. ``scan_out`` is
zero until the chains are stitched in the layout.

Integration rules
-----------------

The neighbours must keep these rules; the block does not check them.

- A read names an entry with a valid row whose value is written.
- ``rob_free_*`` names each entry or slot once, after its last reader, and
  never names by its slot a record whose copy-back has landed (its value is
  back in L1, and the map names the entry).
- Execution never writes one entry on both ports in one cycle, and sends no
  result of a squashed instruction from cycle 2 after its mispredict.
- ``br_mispredict`` and ``br_resolve`` never share a cycle, and a mispredict
  names an unresolved tag.
- The exception walk keeps the order and the limits given above.

Meetings on one entry, slot or port
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - spill victim named by a rename in flight
     - a source raises the count at t+2; the entry is not dead while that
       increment is pending, so it is not picked; a victim already picked is
       not named by a rename, because the map no longer names it
   * - spill in flight at a mispredict
     - cancelled unless it completed s3 before the mispredict was registered;
       a completed spill has a record, which the compare judges
   * - ``rob_free`` names an L1 entry before the ROB saw its move
     - redirected to the move's slot (see `Commit`_)
   * - older mispredict during a younger one's copy-back
     - records and rows with a start tag younger than the older branch are
       freed and their copy-backs dropped; the others go on
   * - release after its entry was freed and reallocated
     - lowers the count under the new owner, which includes the squashed
       consumer's increment
   * - copy-back landing in the cycle a rename reads that entry's ready bit
     - ready is low; the wake leaves in t+2 with the rename's answer
   * - writeback and copy-back to one entry in one cycle
     - on one port the writeback has the port and the copy-back waits; on
       two ports port 0's data is written
   * - read and copy-back to one entry in one cycle
     - the read returns the value before the landing
   * - free of a lane's younger record while its older one waits for the
       port
     - the younger is dropped and the older lands in order; the lane picks
       again in that cycle
   * - free of a lane's older record while its younger one is in c1
     - the older is dropped; the younger lands from c2 on
   * - free of a lane's older record in the cycle in which it would land,
       with the younger waiting in c2
     - the older is dropped, and the younger lands in the next cycle at the
       earliest
   * - writebacks on port k in consecutive cycles while lane k holds two
       records
     - both wait with their data registered; no record is picked until one
       of them lands or is dropped
   * - saturated count
     - the entry is never spilled until its count is cleared at a free
   * - 32 unresolved branches
     - ``rn_ready`` is low until ``oldest`` advances
   * - a value untouched while more than 32 branches resolve
     - its tags are settled, so it is older than every later branch
   * - no free L1 entry
     - ``rn_ready`` is low; the watermark starts spills
   * - L2 full
     - spills wait for a free slot in their bank
   * - parity error on copy-back
     - the value lands as read; the error is logged and reported
   * - control access to a core-domain register during a core reset
     - answered by the edge at which it is performed, OKAY or SLVERR with
       data 0 (see `Core reset at the control port`_)
