Physical plan of prf
====================

``prf`` is built as one flat ASAP7 block that closes at 900 MHz (1.111 ns) at
the slow corner. It holds the first-level bank of 48 entries in flops, ten
32x46 register-file macros for the second level and the checkpoints, and the
logic that renames, tracks consumers and moves values between the two levels.
The organization follows "A High Performance Two-Level Register File
Organization" (Balasubramonian, Dwarkadas and Albonesi), Sections 2.2 to 2.4.
Everything seen at the pins and registers is specified in doc/interface.rst.

Figures in this note are estimates from cell counts and the kit's Liberty
tables. The first synthesis replaces them, and the flow engineers record its
figures in runs/. Figures that rest on the macro's typical-only view or on
the 1.5 mW macro power are marked as estimates where they appear.

The design is one flat level, so flat timing across a hierarchy does not apply
to it. In a hierarchy the IR limit would be shared between the levels, because
their drops add. Here it is shared only with the chip's M8/M9 mesh above the
block (see `IR budget`_).

Block and sizes
---------------

``L1_ENTRIES`` is 48, and 40 to 56 are allowed after the first synthesis. Port
counts and per-cycle rates do not change with it.

The estimate below was made before design work. The measured cells come from
a synthesis that keeps the modules (``make synth-count``), and the flat
synthesis that the layout starts from differs from it by about 0.1%.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Cells (estimate)
     - Cells (synthesized)
     - Registers
   * - ``prf_l1_bank``
     - 48 x 64 storage, one clock gate per entry, four 48:1 read muxes,
       bypass, four operand registers, write-port muxes
     - 32,000
     - 17,803
     - 3,434
   * - ``prf_usage``
     - usage rows, dead vector, ready bits
     - 6,000
     - 13,360
     - 1,248
   * - ``prf_rename``
     - map, L1 free list, 4-wide rename, checkpoint write and restore, undo
     - 5,000
     - 8,793
     - 749
   * - ``prf_copy``
     - victim pick, spill and copy-back lanes, 64 copy records, L2 free
       list, parity
     - 5,000
     - 32,363
     - 2,131
   * - ``prf_l2``
     - two banks of two macros and their muxes
     - 500
     - 0 (4 macros)
     - 0
   * - ``prf_ctl``
     - AXI4-Lite slave and registers
     - 1,500
     - 874
     - 186
   * - ``prf_clocks`` and the top
     - control clock gate, reset synchronizers, test controls
     - 100
     - 153 (10 macros at the top)
     - 4
   * - total
     -
     - 50,000
     - 73,346
     - 7,752

The block is about 47% over the estimate of 50,000 cells. The copy engine
accounts for most of it, because every one of its 64 records compares its
own tags and former entry against every request and the compare, and the
usage rows do the same for 48 entries. The bank came out at about half its
estimate. We keep 48 entries for the read-rate goal and the flush limit
(runs/03-entry-count.rst); at 40 entries the block is still over the
estimate. The design was neither padded nor cut to move the count.

The layout adds cells of its own. The census below is of the routed layout
of run 08 (``scripts/cell_census.py`` on its final DEF, fillers and decaps
left out). Repair includes the gates that timing repair remapped from
synthesized ones, which is why fewer cells keep their synthesized names than
the 73,450 that the flat synthesis wrote.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - um2
   * - synthesized, names kept
     - 64,404
     - 9,118
   * - taps and row ends
     - 3,214
     - 94
   * - port buffers
     - 862
     - 71
   * - hold buffers
     - 2,085
     - 173
   * - clock tree
     - 416
     - 108
   * - repair (rebuffering, remapping, slew)
     - 23,104
     - 2,118
   * - macros
     - 10
     - 1,021
   * - placed
     - 94,095
     - 12,704

Copy engine and usage rows in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes area and power back from the copy engine and the usage
rows, with the same behaviour at every pin. The census of run 12
(runs/12-census.rst) puts 10,160 of the copy engine's 32,363 cells in the
three planes that turn the records' former entries into row events (grant,
drop and release), 3,156 in the compares of the free requests with every
record's former entry, and 3,772 in the records' tag compares. In the usage
rows the next-state muxes (4,416 cells), the tag compares (2,712) and the
count update (1,137) are the largest parts. The routed layout of 1.0 holds
23,104 repair cells, 11,341 of them remapped gates, and the six ``oldest``
bits alone carry 1,141 of them, because every tag compare reads them.

The changes below keep every register that the pins can see and every
cycle of the specification. The saving of each is counted from its
structure, and the trial figure is the change of the count synthesis
(``make synth-count``) when the change was added to the ones above it, which
moves by about 200 cells between runs for unrelated timing reasons.

.. list-table::
   :header-rows: 1

   * - Change
     - Replaces
     - Count from the structure
     - Trial
   * - Each record decodes its former entry once, into a group of eight lines
       for bits 2:0 and one of eight for bits 5:3. Each plane's event gates
       the record's high group, and each row's line of a plane is an OR of 64
       two-input terms.
     - 64 x 48 six-bit equalities shared by three planes of three-input terms
     - 3 x 3,072 two-input terms, 1,024 decode lines and 1,152 gates instead
       of 3 x 3,072 three-input terms and 3,072 equalities
     - -1,962
   * - A tag t is younger than branch b when (t - oldest) mod 64 is larger
       than (b - oldest) mod 64. Each tag is now compared with ``oldest`` and
       with b, and the result is selected by whether b lies below ``oldest``,
       which is found once: younger = (t < oldest) == (b < oldest) ? t > b :
       t < oldest. The identity holds for all 64 x 64 x 64 values.
     - a 6-bit subtraction and a 6-bit compare for each of 224 tags (two in
       each of 48 rows and 64 records)
     - two 6-bit compares instead of a subtraction and a compare, and the
       compare with ``oldest`` shares its terms with the settling equality
     - -1,027 in the copy engine, with the next two changes -889 in the rows
   * - A freed row clears only its valid and written flags. Its logical name,
       tags, settled bits and linked and overwritten flags are read only while
       the row is valid, and an allocation, or a grant followed by its
       landing, writes each one before it is read again.
     - the clear path of 21 flops in each row
     - 48 x 21 mux inputs
     -
   * - A landing takes the start tag's settled bit from the copy engine, which
       has already joined it with the compare against ``oldest``.
     - the same compare in every row
     - 48 six-bit equalities
     -
   * - Each of the 20 names that the rows decode (eight increments, four
       reads, four previous names, two writebacks, two landings) is decoded
       once into two groups of eight lines, and each row ANDs one line of each.
     - 960 six-bit equalities against constants
     - 20 x 16 decode lines and 960 AND2; each line reaches six or eight rows
       instead of each name bit reaching all 48
     - -132 (synthesis had shared most of the decode already)

Three further changes were tried and dropped. Finding the pending records
freed by slot from the eight slot requests (four 64:1 reads of a record's
former entry) instead of the release plane gave no saving (+157), and nor did
decoded selects for the undo step's former entry and the victim's row tags
(+90). Reading a pending record's cancel from the decoded request vector
through the record's own decode lines saved 739 cells, but each line of that
vector then reaches all 64 records, after the redirect and the decode, and
the path from an undo name to the copy-back pick missed setup by 92 ps on
the placed design, where the six compares of 1.0 close with the rest (+3.5 ps
worst slack after placement repair).

The three planes stay. In one compare cycle any number of the 64 records can
become live or be dropped, and in any cycle up to eight can be freed by slot,
each naming any of the 48 entries, so each plane needs every record against
every row. Keeping the slot of the pending record in each entry's row turns
the drop and release planes into 64:1 reads for each row, which take as many
terms, and it cannot serve the grant plane: the records that a compare makes
live are tied to no row until then, and giving a row its record's slot at a
grant would take six more planes. With the changes above the count is about
69,750 synthesized cells, so 62,000 cannot be reached without cutting
function. The target of this release is therefore at most 70,000
synthesized cells, with fewer placed cells by at least as many and less
power in the workload run. The estimate of 50,000 and the 62,000 of the
request stay open.

The earlier sizing arguments below are kept as the estimate that set the
first outline.

That is about 50,000 cells and 6,800 flops. The bank holds 3,400 of the flops
(3,072 storage, 256 operand registers, read names and spill lanes), the control
zone 3,200 and the control bus zone 200.

A count of the bank from its structure gives fewer cells than the 32,000 above.
Storage and its write-port muxes take 2 x 3,072. The read muxes take
4 ports x 64 bits x 33 gates (24 AOI22, 6 NAND4, 2 NOR3, 1 NAND2) = 8,448.
Decoders, select drivers, bypass and spill muxes add about 2,300, which gives
about 17,000 before buffering and hold repair. We keep 32,000 in the budgets
until synthesis, which keeps the outline below on the safe side.

Each entry adds about 670 cells (32,000 / 48). Moving from 48 to 40 or 56
entries changes the cell area by about 8 x 64 scan flops (187 um2) plus
4,850 other cells (393 um2), which at 46% and 62 um of height is about 20 um
of strip length.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - func
   * - ``ctl_clk``
     - clock gate on ``clk`` enabled by ``ctl_phase``, generated clock with
       edges 1, 2 and 5 of ``clk``
     - 2.222 ns
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - shift

``ctl_clk`` is ``clk`` passed through one clock gate that opens every other
cycle. We do not divide the clock with a flop, because a divided clock would
need its own tree and a phase that the tools cannot relate to ``clk``. A gated
pulse of ``clk`` shares the core tree down to the gate, and each control-bus
register is clocked by a ``clk`` edge. Transfers between the control registers
and the core registers are then ordinary synchronous paths of one core period
each way, timed by STA with no synchronizer. The bus master takes the same
phase from the chip's clock controller, which drives ``ctl_phase`` high in the
core cycle before each control-clock edge. The AXI pins therefore see a clock
whose edges are known at the boundary.

``rst_n`` and ``ctl_rst_n`` are asserted asynchronously and released through a
two-stage synchronizer, the core reset on ``clk`` and the control reset on
``ctl_clk``, so that the AXI outputs that the control reset gates rise again
only at a control-clock edge. All other flops reset synchronously,
because ASAP7's scan flops have no asynchronous reset. The synchronized core
reset reaches about 6,800 flops through five levels of buffers (8^5 > 6,800),
about 340 ps with 40 ps of wire along the strip. With clock-to-Q and the reset
gate at the flop it needs (106 + 340 + 50) x 1.05 + 33 = 554 ps and fits one
cycle with about 480 ps to spare. No stage is added after the synchronizer,
because doc/interface.rst ('Resets') fixes the release at the third rising
edge of ``clk``.

The modes are ``func`` and ``shift``, with one SDC each in constraints/. In
shift, ``test_mode`` opens the control clock gate and holds both resets
released, and ``scan_en`` opens every entry gate.

Timing budgets
--------------

The budgets below are taken at SS (0.63 V, 100 C) against one frame.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Basis
   * - Period
     - 1,111
     - 900 MHz
   * - Setup uncertainty
     - -30
     - the specification's figure
   * - Clock OCV
     - -30
     - 5% on both sides of about 300 ps of clock path that launch and
       capture do not share (2 x 0.05 x 300)
   * - Local skew
     - -20
     - neighbouring leaves of the tree (estimate)
   * - Left for clock-to-Q, logic and setup
     - 1,031
     - logic and wire delays are derated by 1.05

Port budgets are taken from the mean clock arrival at the registers, as the
constraints do. Clock latency then gives no margin at the pins.

The cell delays are read from the kit's NLDM Liberty at SS (the SEQ, SIMPLE,
AO and INVBUF libraries) at 40 ps input slew and 2.88 fF load, the worse of
rise and fall, unless the load is given. They are estimates for budgeting and
leave out wire except where a stage names it.

.. list-table::
   :header-rows: 1

   * - Cell
     - Arc
     - RVT ps
     - LVT ps
   * - SDFHx1 (all flops after the scan swap)
     - CLK to QN
     - 106
     - 78
   * - SDFHx1
     - setup of D
     - 33
     - 25
   * - ICGx4, 46 fF
     - CLK to GCLK
     - 110
     - 86
   * - ICGx1 and ICGx4
     - setup of ENA
     - 71
     - 52
   * - INVx1
     - A to Y
     - 37
     - 30
   * - NAND2xp5
     - A to Y
     - 49
     - 39
   * - NOR2xp33
     - A to Y
     - 74
     - 58
   * - NAND3xp33
     - A to Y
     - 57
     - 43
   * - NOR3xp33
     - A to Y
     - 78
     - 59
   * - NAND4xp25
     - A to Y
     - 72
     - 53
   * - AOI22xp5
     - A1 to Y
     - 60
     - 47
   * - AO22x1
     - A1 to Y
     - 61
     - 48
   * - XNOR2xp5
     - A to Y
     - 62
     - 48
   * - FAx1
     - A to SN
     - 133
     - 99
   * - FAx1
     - CI to CON
     - 70
     - 55
   * - BUFx2
     - A to Y
     - 45
     - 35
   * - INVx4, 11.5 fF
     - A to Y
     - 36
     - 30
   * - BUFx8, 23 fF
     - A to Y
     - 65
     - 51

The macro's view gives 218 ps from ``rclk`` to ``rdata_out`` and 50 ps of setup.
That view is typical-only. The constraints stretch it by 10% (240 ps and
55 ps), and the figures below that use it are estimates.

Read and bypass
~~~~~~~~~~~~~~~

This path runs from the registered read name to the registered operand and is
never pipelined. Each read port registers its name twice, as six bits for the
bypass compare and predecoded into a one-hot group of eight (name bits 2:0)
and one of six (bits 5:3). The predecode therefore sits in the cycle before,
where the request arrives at 445 ps and has +391 ps to spare
(445 + (45 + 15 + 94) x 1.05 + 33 = 640 ps). The registers sit at the north
end of the two centre columns of the bank, and each entry's select drivers
drive 32 bit slices east and 32 west (59 um, about 26 fF).

.. list-table::
   :header-rows: 1

   * - Stage
     - RVT ps
     - LVT ps
   * - one-hot select register, clock to Q
     - 106
     - 78
   * - one-hot line down the centre columns (INVx4 and wire)
     - 41
     - 35
   * - final decode, one line of each group (NOR2)
     - 74
     - 58
   * - select driver (BUFx8 and 59 um of wire)
     - 75
     - 61
   * - 48:1 mux (AOI22, NAND4, NOR3, NAND2) and column wire
     - 289
     - 223
   * - bypass (AOI22, NAND2)
     - 109
     - 86
   * - sum, times 1.05, plus setup
     - 762
     - 593
   * - slack against 1,031
     - +269
     - +438

An unplaced synthesis of the bank at SS gave 512 ps for this path, which is
inside the estimate because it carries no wire.

The bypass select comes from the late input ``exe_wb_name`` at 556 ps (50%).
Pin buffer 45, wire 10, XNOR2 62, NAND3 57, NOR3 with the valid 78, hit driver
75 and the bypass 109 give 436 ps in RVT. With 556 + 436 x 1.05 + 33 = 1,047 ps
the slack is -16 ps. In LVT the same chain is 342 ps, 556 + 359 + 25 = 940
and the slack is +91 ps. The compare and the bypass gates are built in LVT.

Writeback write enable
~~~~~~~~~~~~~~~~~~~~~~

``exe_wb_name`` at 556 ps is decoded into the enable of each entry's clock gate.
The gate's clock leads its flops by the gate's own delay and its output wire.
An ICGx4-class gate drives its 64 flops directly (64 x 0.45 fF of pins and
2 x 59 um of wire, about 46 fF), which gives a lead of 110 + 10 = 120 ps in RVT
and 86 + 10 = 96 ps in LVT. No buffer follows the gate, because each one would
add to the lead.

.. list-table::
   :header-rows: 1

   * - Stage
     - RVT ps
     - LVT ps
   * - pin buffer and inverter in parallel, both polarities
     - 45
     - 35
   * - wire to the centre columns
     - 10
     - 10
   * - predecode (NAND4 of three bits and the valid)
     - 72
     - 53
   * - predecoded line (INVx4 and wire)
     - 41
     - 35
   * - final decode per port (NAND2)
     - 49
     - 39
   * - enable of two ports and the copy-back (NAND3)
     - 57
     - 43
   * - arrival, 556 plus sum times 1.05
     - 844
     - 782
   * - required, 1,031 less lead less gate setup
     - 840
     - 883
   * - slack
     - -4
     - +101

The gate is built in LVT. The enable is taken from the name and valid alone.
The bank may write an entry whose row is freed or restored in the same cycle,
because nothing reads that value before the copy-back lands, and only the
written flag in the usage table follows the row rule of doc/interface.rst
('Write ports'). This keeps the mispredict compare off the gate enable.

Rename loop
~~~~~~~~~~~

Each destination takes the lowest free entry not taken by an earlier operation
of its group. We keep the four lowest free entries in candidate registers, so
the group in t+1 only selects among them. The loop that closes in one cycle is
the next free vector (taken entries removed, freed entries added) to the next
four candidates. It counts free entries in groups of four as thermometer codes
and merges them in a prefix over 12 groups.

.. list-table::
   :header-rows: 1

   * - Stage
     - RVT ps
     - LVT ps
   * - free-vector register, clock to Q
     - 106
     - 78
   * - next free vector (AOI22, INV)
     - 97
     - 77
   * - count in each group of four (two gates)
     - 120
     - 94
   * - prefix over 12 groups (four merge levels of two gates)
     - 480
     - 376
   * - merge with the count inside the group (two gates)
     - 120
     - 94
   * - k-th pick (NOR2)
     - 74
     - 58
   * - sum, times 1.05, plus setup
     - 1,080
     - 841
   * - slack against 1,031
     - -49
     - +190

The loop is built in LVT. The names taken by a group come from the candidate
registers through a select by destination count and an encoder, about 470 ps
in RVT, and the map update and the answer registers are not critical. The
``rn_ready`` register takes the group offered in the same cycle. From
``rn_valid`` at 445 ps (40%) the chain is pin buffer 45, wire 10, NAND2 49,
destination count 110, threshold select 120 and NAND3 57, which is 391 ps, and
445 + 411 + 33 = 889 ps leaves +142 ps in RVT.

Count update
~~~~~~~~~~~~

The count of an entry takes up to eight increments from the answer registers and
up to four decrements from the read names in one cycle, and saturates at 7.

.. list-table::
   :header-rows: 1

   * - Stage
     - RVT ps
     - LVT ps
   * - answer-name register, clock to Q
     - 106
     - 78
   * - decode 6 to 48 (NAND3, INVx4 line, NOR2)
     - 172
     - 136
   * - count of eight matches (three full-adder levels)
     - 399
     - 297
   * - count plus increments less decrements (one carry-save level and a
       four-step carry chain)
     - 413
     - 319
   * - clamp to 0 and 7 (AO22, NAND2)
     - 110
     - 87
   * - sum, times 1.05, plus setup
     - 1,293
     - 988
   * - slack against 1,031
     - -262
     - +43

The count update is built in LVT and is the tightest path of the plan. If the
first synthesis misses it, the answer names are registered predecoded into two
one-hot groups, as the read names are (8 x 14 = 112 flops), which leaves a
line driver and one gate of the decode and gives about +88 ps in LVT. Fully
decoded names (8 x 48 = 384 flops, about 140 um2) give +186 ps. The decrement
count starts from the registered read selects, runs in parallel with the
increment count and is shorter.

Mispredict compare and free-list restore
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle 1 the registered tag b is compared with the start and end tags of 48
usage rows and 64 copy records, 224 comparators in the control zone. Each one
compares the stored tag with b and both with ``oldest`` in parallel and selects
by the wrap.

.. list-table::
   :header-rows: 1

   * - Stage
     - RVT ps
   * - tag register, clock to Q
     - 106
   * - broadcast to 224 comparators (two BUFx4 levels, 15 ps of wire)
     - 149
   * - 6-bit compares (XNOR2, AOI22, AOI22, NAND2)
     - 231
   * - wrap select (AOI22, NAND2)
     - 110
   * - decision with valid and settled bits (AOI21, INV)
     - 95
   * - next state of valid, overwritten and pending (AO22)
     - 61
   * - sum, times 1.05, plus setup
     - 823
   * - slack against 1,031
     - +208

The free-list restore joins the checkpoint's free list with the entries that
have no valid row. The checkpoint read is registered at the end of cycle 1
(240 + 10 of wire, times 1.05, plus 33, which is 296 ps, an estimate), and the
join is one NAND2 in cycle 2.

Checkpoint restore to rename
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush must restore the map and accept a group within five cycles. The free
count that ``rn_ready`` needs is rebuilt from the restored free list in two
steps, because one 48-bit count does not fit a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Critical path
     - Slack
   * - 0
     - ``br_mispredict_tag`` at 612 ps (55%) is registered and drives the
       checkpoint macros' read address
     - 612 + 55 x 1.05 + 55 of macro setup
     - +306 (estimate)
   * - 1
     - checkpoint read and registered, every row and record compared
     - the compare above
     - +208
   * - 2
     - map and free list restored, counts of eight bits registered
     - 106 + 49 + 399, times 1.05, plus 33
     - +416
   * - 3
     - the six counts and the cycle's frees summed into the free count,
       ``rn_ready`` set for cycle 4 from at least four free entries
     - 106 + 532 + 483 in RVT, 849 in LVT
     - -179 RVT, +115 LVT
   * - 4
     - ``rn_ready`` high, a group offered is accepted
     -
     -

Rename restarts in cycle 4, one cycle inside the limit. The sum in cycle 3 is
built in LVT.

Copy-back lanes
~~~~~~~~~~~~~~~

A lane keeps two records in flight so that it can land one every cycle. It
has two record slots, used as a ring. The record picked in c0 reads its
bank's two macros, and its data is registered at the end of c1 in the slot
that the pick chose. A slot's data register loads only from the macro, and
its load enable is the slot's own registered read flag. A registered head
pointer selects the older slot for the landing, so the write-port mux sees
a 2:1 select from a register ahead of the path that was there before.
Neither data path waits on ``exe_wb_valid``.

.. list-table::
   :header-rows: 1

   * - Path
     - ps
     - Stages
   * - macro read to the slot's error flag
     - 240 + 5 x 62 x 1.05 + 33 = 599
     - ``rclk`` to ``rdata_out`` (derated view), four levels of XOR for a
       byte and its parity bit, one OR of the eight bytes, setup
   * - macro read to the slot's data register
     - 240 + 33 = 273
     - no logic
   * - head pointer to the L1 storage
     - as before, plus one 2:1 mux (about 30)
     - head select, write-port select and the entry's data mux
   * - held records' frees to the pick
     - registered requests, 2 x 6 compares of 6 bits, then the macro's
       read enable
     - the pick is blocked while both slots are kept, so the frees and the
       landing (``exe_wb_valid`` at the pins) now reach the read enable

Each lane adds one record slot of 83 flops (64 value, 5 logical name, 1
error, 5 row, 6 former entry, valid and read flags) and a head pointer, 168
flops for the two lanes. The pick excludes both held rows.

Summary and hold
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - RVT slack ps
     - LVT slack ps
     - Built in
   * - read and bypass, from the registered name
     - +269
     - +438
     - RVT
   * - bypass select from ``exe_wb_name``
     - -16
     - +91
     - LVT
   * - writeback write enable
     - -4
     - +101
     - LVT
   * - rename loop
     - -49
     - +190
     - LVT
   * - count update
     - -262
     - +43
     - LVT
   * - mispredict compare
     - +208
     - +390
     - RVT
   * - free count after a restore
     - -179
     - +115
     - LVT

No path needs SLVT by this estimate, and the 25% SLVT allowance is left for
repair.
Hold is checked at FF (0.77 V, 0 C) with 10 ps of uncertainty. Inputs have a
minimum delay of 0. Short paths from a pin to its register, the scan chains
and the macro inputs (50 ps of hold in the typical-only view, an estimate) get
hold buffers where the wire does not cover them.

After routing, the ECO repairs every hold slack under 15 ps at FF on the
extracted wires. Sign-off picks the port-budget reference register from its
own extraction, and on the 1.1 layouts its pick at FF arrived about 5 ps
before the flow's, so input paths read some 5 ps less hold in sign-off than
in the flow (runs/15-rails-and-eco-margins.rst).

Port budgets
------------

The time left in the block is 1,031 ps less the outside share for core-clock
ports, and 2,222 - 80 = 2,142 ps less the outside share for the AXI port.
Outputs leave from a register through a pin buffer, (106 + 45) x 1.05 = 159 ps
in RVT.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Outside share
     - Left in the block
     - Worst use
     - Slack ps
   * - North
     - ``sch_*``, ``rn_*`` in
     - 40%, 445 ps
     - 586
     - ``rn_valid`` to ``rn_ready``
     - +142
   * - North
     - ``sch_*``, ``rn_*`` out
     - 40%, 445 ps
     - 586
     - register to pin
     - +427
   * - South
     - ``exe_wb_*`` in
     - 50%, 556 ps
     - 475
     - write enable, bypass select (LVT)
     - +91
   * - South
     - ``exe_opd_*`` out
     - 45%, 500 ps
     - 531
     - register to pin
     - +372
   * - West
     - ``br_*``, ``rob_*`` in
     - 55%, 612 ps
     - 419
     - tag to the macro address
     - +306 (estimate)
   * - West
     - ``rob_*`` out
     - 55%, 612 ps
     - 419
     - register to pin
     - +260
   * - East
     - ``axi_*`` in and out
     - 40% of ``ctl_clk``, 889 ps
     - 1,253
     - register to pin
     - over +1,000
   * - East
     - ``ctl_phase``
     - 40%, 445 ps
     - 586 less the gate lead
     - pin to the control clock gate (lead about 250 ps)
     - +207
   * - East
     - ``scan_*``
     - 40% of 10 ns
     - over 5,000
     - register to pin
     - over +4,000

The write data from ``exe_wb_data`` runs through the port mux, a column driver
and 62 um of M5 to the entry muxes, 259 ps in RVT, and keeps +170 ps.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area um2
   * - scan flops (SDFHx1, 0.3645 um2)
     - 6,800
     - 2,479
   * - other cells (about 0.081 um2 each)
     - 43,200
     - 3,500
   * - macros (6.08 x 16.8 um)
     - 10
     - 1,021
   * - cells and macros
     -
     - 7,000
   * - core at 46% (7,000 / 0.46)
     -
     - 15,217

Rows are cut 1.08 um beside and 0.54 um above and below each macro. That takes
(8.24 x 17.88 - 102.1) = 45 um2 a macro, at most 450 um2 (3% of the core),
and is not counted in the utilization.

As a 4:1 strip the core is sqrt(15,217 / 4) = 61.7 um tall, which rounds to
229 rows of 0.27 um (61.83 um), and 15,217 / 61.83 = 246.1 um long. All of
these are estimates until the first synthesis, whose area the flow engineers
will give. The outline is then fixed from that area at RTL freeze.

Zones
-----

The strip is cut along its length into three zones, west to east. Each is
sized to start near the block's 46%.

.. list-table::
   :header-rows: 1

   * - Zone
     - Length
     - Area um2
     - Contents
     - Cells and macros um2
     - Density
   * - Control
     - 45%, 110.7 um
     - 6,845
     - branch and ROB pins on the west edge, the ten macros in five columns
       of two at the west end, rename, usage table and copy engine between
       them and the bank, rename and wakeup pins on the north edge above
     - 1,166 flops + 1,077 other + 1,021 macros = 3,264
     - 47.7%
   * - Bank
     - 48%, 118.1 um
     - 7,302
     - 64 bit slices and two centre columns, read pins north, operand and
       writeback pins south over their bits
     - 1,239 flops + 2,317 other = 3,556
     - 48.7%
   * - Control bus
     - 7%, 17.2 um
     - 1,063
     - AXI slave, control clock gate, reset synchronizers, scan pins, clock
       entry
     - 73 flops + 113 other = 186
     - 17.5%

The macro columns alternate between the north and south edges of the core,
flush with the edge, and their pin edge faces east toward the logic. The
checkpoint macros are the western columns and the L2 macros the eastern ones,
nearest the bank. The control bus zone is light on purpose, because it holds
the clock entry and feed driver, the reset synchronizers and 144 pins on a
62 um edge.

Pins
----

North and south pins are on M5 and west and east pins on M4, both on a
0.048 um pitch in the kit's technology LEF. Edge lengths are the die's (the
core plus 1.08 um of margin on each side).

.. list-table::
   :header-rows: 1

   * - Edge
     - Length um
     - Pins
     - Tracks
     - Share of tracks
   * - North
     - 248.3
     - 242
     - 5,172
     - 4.7%
   * - South
     - 118.1 over the bank
     - 402
     - 2,460
     - 16%
   * - West
     - 64.0
     - 111
     - 1,333
     - 8.3%
   * - East
     - 64.0
     - 144
     - 1,333
     - 10.8%

The south pins that matter are the 384 data pins. Each bit slice carries four
operand pins and two writeback pins in its 37 M5 tracks. The writeback names
and valids and the operand valids sit over the two centre columns, next to the
decoders. Read requests enter on the north edge over the bank, and the other
north pins over the control zone.

Bank bit slices
---------------

The bank zone holds 64 bit slices and two centre columns of the same width,
118.1 / 66 = 1.79 um. Bit b of all entries is in slice b, entries are stacked
north to south at about 1.0 um each, and the operand registers, bypass and
write-port muxes sit at the south end of each slice. Select lines and entry
clocks run east-west, write data and mux outputs north-south.

Straps are placed on slice boundaries. An M5 strap 0.12 um wide sits on every
boundary, VDD and VSS alternating, and blocks 5 tracks. An M7 strap 0.288 um
wide sits on every second boundary and blocks 7 tracks. M6 is horizontal, and
its straps cross all 64 slices. They are 0.288 um wide, VDD and VSS alternating
every 2.7 um, and each blocks 7 of the 42 M6 tracks in that height.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch um
     - Tracks per slice or entry
     - Taken by straps
     - Left
   * - M3
     - vertical
     - 0.036
     - 49
     - 0
     - 49
   * - M5
     - vertical
     - 0.048
     - 37
     - 5
     - 32
   * - M7
     - vertical
     - 0.064
     - 28
     - 3.5
     - 24.5
   * - M4
     - horizontal
     - 0.048
     - 21 per entry
     - 0
     - 21
   * - M6
     - horizontal
     - 0.064
     - 16 per entry
     - 2.7 (17%)
     - 13

A slice needs about 20 long vertical wires (two write-data lines and about four
mux wires per read port), against 56 tracks left on M5 and M7. An entry row
needs six horizontal wires (four selects, the write-port select and the gated
clock) against 34. The spill and copy-back buses (2 x 64 each way) run
east-west in the southern half of the bank, 256 wires over 31 um, which is
8.3 wires per um against 34 tracks per um on M4 and M6 after straps.

Power grid
----------

The grid has M1 and M2 rails on the cell rows, straps on M5, M6 and M7, and
the chip's M8/M9 mesh over the block, fed at the bumps. M3 and M4 carry no
straps. The stacks from M2 to M5 pass through them, and M4 holds the macros'
own rails. M3 is kept for pin access and the bank's local wiring, and the
rails and stacks use 0.06% by the estimate below. M3 straps would buy little.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Logic and bank
     - Over the macro columns
   * - M1, M2
     - horizontal
     - rails on every row, 0.54 um a net
     - none (the macro has its own)
   * - M5
     - vertical
     - 0.12 um, 3.58 um a net
     - 0.216 um, 1.79 um a net
   * - M6
     - horizontal
     - 0.288 um, 5.4 um a net
     - 0.288 um, 2.7 um a net
   * - M7
     - vertical
     - 0.288 um, 7.16 um a net
     - 0.544 um, 3.58 um a net
   * - M8, M9
     - horizontal, vertical
     - the chip's mesh, assumed 0.48 um straps on a 0.56 um pitch, VDD and
       VSS alternating (43% of each layer a net)
     - the same

M8 and M9 straps stay below 0.5 um, where the kit's spacing is 0.04 um. Wider
straps need 0.5 um or 1.0 um of spacing and cover less of the layer.

Bumps sit on a 50 um pitch in two rows 25 um either side of the strip's
midline, VDD and VSS alternating. Over a 248 um die that is five bumps a net,
VDD at x = 25, 125 and 225 um in the south row and at 75 and 175 um in the
north row, VSS at the mirrored places.

Virus power
~~~~~~~~~~~

IR is judged at the typical corner (0.7 V). The virus power below is an
estimate, and 15 mW of it is the requirement's 1.5 mW for each macro.

.. list-table::
   :header-rows: 1

   * - Part
     - Arithmetic
     - mW
   * - SRAM macros
     - 10 x 1.5, at full port activity
     - 15.0
   * - flop clock pins
     - 6,800 x (0.74 fJ internal + 0.48 fF x 0.7^2 V^2) = 6.6 pJ a cycle
     - 6.0
   * - clock tree and gates
     - about 35% of the flop clock pins
     - 2.1
   * - bank data, complementing every cycle
     - write data 128 x 35 fF, read paths 256 x 4 x 2 fF, 256 operand pins
       at 5 fF, each rising every other cycle, about 2.3 pJ
     - 2.1
   * - other logic
     - 15,000 cells x 15% x 1.5 fJ = 3.4 pJ
     - 3.0
   * - leakage
     - TT, 25 C
     - 0.3
   * - total
     - 40.7 mA a rail at 0.7 V
     - 28.5

The control zone draws 21.3 mW (15 of it in the macros) and the bank 6.5 mW.
By this estimate the macro columns, not the bank, carry the most current per
unit length, 0.19 mW/um against 0.055 mW/um. That rests on the assumed 1.5 mW.

IR budget
~~~~~~~~~

The limit is 3% per rail at 1.25 times the virus power, which is 2.4% at the
virus power because static drop is linear in current. At clock-tree cells it is
2% at 1.25 times, which is 1.6% (11.2 mV) at the virus power. Clock cells sit
everywhere (leaf buffers, the 48 entry gates, the taps). The clock limit
therefore binds the whole grid, and we design each layer for 1.6%. We read
the clock limit per rail, like the 3% limit.

The drops add from the bump down to the cell. The logic figures are for a
cluster of clock gates and buffers at 4 uA/um2, about twice the control zone's
average. Wire resistances are the platform's (M1 31.3, M2 29.7, M5 19.0 ohm/um
at minimum width, M6 0.38 and M7 0.40 ohm/sq), via cuts 17.2 ohm (V2, V3),
11.8 ohm (V4, V5) and 8.2 ohm (V6, V7).

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - mV
     - Estimate mV
     - Arithmetic
   * - bump pads and the chip's M8/M9 mesh
     - 0.80%
     - 5.6
     - 5.2
     - sheet model of the strip on a 0.5 um grid with the zone currents
       above and the macros as their own loads, worst at the north-west
       macro column
   * - M7 and its vias to M8
     - 0.10%
     - 0.7
     - 0.14
     - 4 uA/um2 x 7.16 x 1.12 um = 32 uA through two V7 cuts (4.1 ohm)
   * - M6 and its vias to M7
     - 0.15%
     - 1.05
     - 0.50
     - 4 uA/um2 x 5.4 x 1.32 ohm/um x 7.16^2 / 8 = 0.18, plus 155 uA
       through four V6 cuts (2.05 ohm) = 0.32
   * - M5 and its vias to M6
     - 0.15%
     - 1.05
     - 0.65
     - 4 uA/um2 x 3.58 x 3.8 ohm/um x 5.4^2 / 8 = 0.20, plus 77 uA through
       two V5 cuts (5.9 ohm) = 0.45
   * - stacks from M2 to M5, M1/M2 rails
     - 0.10%
     - 0.7
     - 0.41
     - 7.7 uA through V2, V3 and V4 (46.2 ohm) = 0.36, plus the rail
       between straps 0.05
   * - margin for the power estimate
     - 0.30%
     - 2.1
     -
     -
   * - total at clock cells
     - 1.60%
     - 11.2
     - 6.9
     -

At the macros each one draws 2.1 mA through its own M4 rails. With the denser
straps over the columns the path from M7 to the macro pins is about 1.5 mV
(V4 0.34, V5 0.30, V6 0.42, the rest small), and a macro pin sees about
5.2 + 1.5 = 6.7 mV (0.96%) against the rail limit of 16.8 mV. Spreading the
macro columns 18 um in from the west edge instead of 8 um would lower the mesh
part to about 4.6 mV.

The IR figures here are estimates. They rest on the assumed 1.5 mW a macro,
on a macro view that is typical-only and on our virus power, which the first
power run replaces.

Power-virus activity
~~~~~~~~~~~~~~~~~~~~

The simulated workload cannot open every clock gate. Two writes a cycle open
two of 48 entry gates, L2 reads occur only in copy-backs after mispredicts, and
rename stops during recoveries. The activity used for IR therefore follows
this rule:

- Every clock-gate output runs at the full clock rate.
- The L2 and checkpoint macro ports see one access a cycle.
- All other activity comes from the workload run (four reads and two writes a
  cycle with complementing data, spills among the reads).

The workload run sets ``CTRL.gates_open`` (doc/interface.rst, 'Registers'),
which holds all core-domain gates open. The first part therefore comes from
the run itself. The macros' own power is the 1.5 mW figure, which the
requirement gives at full port activity. The nets at the macro pins keep the
run's activity, which understates them by about 0.2 mW (184 read-data nets at
5 fF toggling every other cycle), inside the margin.

Clock tree
----------

The clock enters at the middle of the east edge. A buffered feed of three
buffers carries it 123 um west along the midline to the middle of the strip.
From there a balanced spine runs both ways along the midline to six tap
buffers about 40 um apart, at x = 23, 63, 103, 143, 183 and 223 um.

The feed and spine run on M6, which is horizontal in the kit, at double width
and spacing. With 0.38 ohm/sq on 0.064 um (5.9 ohm/um) and about 0.2 fF/um,
the spine's own skew between the inner and outer taps is
0.5 x 5.9 x 0.2 x 100^2 = 5.9 ps plus the tap loads, about 10 ps. A trunk fed
from one end of the strip would give 0.5 x 5.9 x 0.2 x 246^2 = 36 ps plus its
loads, about 45 ps.

Below the taps the tree builder builds and balances the branches, including
the 48 entry gates and the control clock gate. The macros' clock pins
(``rclk`` and ``wclk``, 25 fF each) hang on the register tree, and macro reads
and writes are timed against the same edges as the flops. Each macro pin has
a buffer of its own beside the macro, of the size of the nearest leaf buffer;
the two buffers of one macro stand at least two rows apart, so that they
share no rail. In release 1.0 and the first 1.1 layouts they stood side by
side, and that pair of BUFx12f on one rail segment gave the worst clock-cell
drop of the block (runs/15-rails-and-eco-margins.rst). The insertion delay
is about 440 ps (feed 150, spine 50, tap 45, two levels 100, entry gate 96),
of which about 300 ps is not shared between two taps. That is the clock path
the OCV line of the timing frame rests on.

.. list-table::
   :header-rows: 1

   * - Part of the skew
     - ps
   * - spine, inner to outer tap
     - 10
   * - tap buffers
     - 5
   * - trees below the taps, bounded in the tree builder
     - 40
   * - margin for gated branches and macro clock pins
     - 25
   * - limit in the core domain
     - 80

Scan
----

Scan is full, with 16 chains of about 425 flops (6,800 / 16). Their ports are
on the east edge. Flops are swapped for SDFH scan flops after the floorplan, so
that the outline is sized with scan flops from the start. The chains are
stitched by location after global placement, each over one of 16 regions of
about equal flop count cut along the strip, with both ends routed back to the
east edge. Shift runs at 100 MHz, and the chains need only hold repair at FF.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Where it is judged
   * - 900 MHz at SS with 5% OCV and 30 ps setup uncertainty, hold at FF
       with 10 ps, both modes
     - sign-off command, timing checks
   * - port budgets, drivers (BUFx2) and loads (5 fF)
     - sign-off command, SDC check against the locked limits
   * - static IR 2.4% a rail at the virus power, macros at 1.5 mW each, fed at
       the bumps
     - sign-off command, IR check at the typical corner
   * - 1.6% at every clock-tree cell at the virus power
     - ``make check-clock-drop`` on the per-pin voltages of the IR check
   * - skew 80 ps in the core domain
     - ``make check-skew`` at SS and FF
   * - SLVT on at most 25% of cells
     - ``make check-vt-mix``
   * - 46% start utilization, 4:1 outline, zones, pin sides, macro
       orientation, chains, routing layers
     - ``make check-floorplan`` in CI
   * - four L1 reads a cycle sustained in the workload
     - locked goal on the workload run's figure
   * - rename accepted within five cycles of a mispredict, copy-back two a
       cycle from a split live set with idle write ports, one owner for each
       L1 entry and L2 slot
     - testbench assertions
   * - each scan chain shifts
     - ``make scan-shift-sim`` on the final netlist
   * - no control output unknown after reset
     - ``make reset-x-sim``, a four-state simulation of the RTL

RTL freeze
----------

RTL freeze is declared. The outline was fixed from the area of the netlist
of the first routed layout on it, at the 46% start utilization and the 4:1
ratio, and the floorplan now takes its row count (``CORE_ROWS``) instead of
sizing from the utilization. The RTL changes made since then for sign-off
results and failing tests moved the start utilization by less than a tenth
of a point.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - (0, 0) to (311.04, 77.76) um, 24,186.5 um2
   * - core
     - (1.08, 1.08) to (309.96, 76.68) um, 308.88 x 75.6 um, 280 rows
   * - start utilization
     - 46.17% with the frozen RTL (9,761 um2 of cells with scan flops, 1,021 um2 of macros)
   * - north bump row, y = 63.88 um
     - VSS at x = 25, 125, 225 um and VDD at x = 75, 175, 275 um
   * - south bump row, y = 13.88 um
     - VDD at x = 25, 125, 225 um and VSS at x = 75, 175, 275 um

Bumps are 16 um pads on a 50 um pitch. Sign-off is fed at five points on the
M9 strap under each pad (``[power] sources`` in the sign-off configuration,
which the power grid stage writes for this outline).

From freeze on, the outline and the pin sides do not change. Every RTL change
needs a reason from a report, a review or a failing test, which its commit
and the run record give.

Release 1.1 changes the copy engine and the usage rows for area and power,
with the cell count over the estimate as its reason (run 12 and `Copy engine
and usage rows in release 1.1`_). Pins, per-cycle rates, the flush limit,
the register map, the scan structure, the clocks and the outline do not
change, and the locked testbench judges the release unchanged.

Release 1.2: parity log overflow by ECO
---------------------------------------

Release 1.2 adds ``PARITY_LOG`` bit 30 (`Parity log overflow` in the
interface specification) and changes nothing else. Release 1.1's views are
with chip integration, so the change is an ECO on 1.1's routed database
(``final.def`` 0f18709e), which stays as built: ``make`` still rebuilds it
from 1.1's sources, and the ECO stage (``flow/overflow_eco.tcl``,
``make eco-layout``) changes a copy of it. The RTL, model and bench changes
are patches in ``eco/`` that ``make eco-sources`` applies to a copy of the
sources under ``build/eco/src``; the patched RTL is synthesized again as the
reference for equivalence (``make eco-synth``, 69,042 cells, one register
more than 1.1's netlist).

Netlist change
~~~~~~~~~~~~~~

The synthesized RTL gives the new register its name,
``ctl.log_overflow$_SDFFE_PP0P_``. Rather than copy the cones of the patched
netlist, the ECO joins nets that 1.1's netlist already has, which the stage
checks against their drivers before it changes anything:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net in 1.1
     - What it carries, and where it was found
   * - ``_013722_``
     - log_valid, the inverter of the flop's QN that feeds its next state
       (OA21 ``_120810_`` A1)
   * - ``_058863_``
     - an erroneous record lands on either lane (``_120810_`` A2)
   * - ``_026945_``
     - neither a core reset nor a clear of the log (``_120810_`` B)
   * - ``_058861_``
     - both lanes land erroneous records, the parity counter's AND of the
       two lanes (``_120788_``)
   * - ``_013076_``
     - bit 30 of the read multiplexer ahead of ``rdata_q[30]`` (``_075241_``)
   * - ``_013051_``
     - the decode of address 0x010, the term that reads log_valid into
       ``rdata_q[31]`` (``_075216_``)

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell added
     - Type
     - Function
   * - ``ctl.log_overflow$_SDFFE_PP0P_``
     - SDFHx1 (RVT)
     - the overflow bit; clock leaf and scan enable of log_valid, stitched
       into log_valid's chain just ahead of it
   * - ``ctl.eco_overflow_inv``
     - INVx1
     - overflow from the flop's QN
   * - ``ctl.eco_overflow_set``
     - AO21x1
     - log_valid and an error, or both lanes in error
   * - ``ctl.eco_overflow_next``
     - OA21x2
     - (overflow or set) and neither reset nor clear
   * - ``ctl.eco_read_30``
     - AO21x1
     - address 0x010 and overflow, or 1.1's bit 30, into the AO32 of
       ``rdata_q[30]`` in place of ``_013076_``

The chain that holds log_valid grows by one flop; every other chain is as in
1.1. Equivalence with the resynthesized RTL is sign-off's (``equiv`` of
``signoff/prf_eco.toml``); the ``rtl`` check compares the netlist with the
patched Verilog.

Placement, routing and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell takes the run of fillers nearest the middle of the pins it
joins; the fillers under it go, no placed cell moves, and the rest of each run
is filled again (prefix ``ECO_FILLER_``). Hold on the four new path ends is
timed on estimated wires, and a delay buffer is added in front of any end
below the ECO's 15 ps margin at FF. Every net that the change rewires loses
its wires and is routed again with 1.1's routing around it, on every layer
from M2 to M7: the base has no spare cells, so the change is not a metal-only
one.

The paths that the ECO touches, and their slack in 1.1 at SS (setup) and FF
(hold) in the flow's timing of 1.1's extracted wires (the report
``build/eco/layout/reports/overflow_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup, ps
     - Hold, ps
     - Why it is touched
   * - ``_120810_/A2`` (any error)
     - 90.7
     - 68.1
     - one more load, for the set term
   * - ``_120788_/Y`` (both lanes)
     - 59.2
     - 93.1
     - one more load
   * - ``_120810_/B`` (not reset or clear)
     - 360.9
     - 66.5
     - one more load
   * - ``_120810_/A1`` (log_valid)
     - 708.5
     - 64.0
     - one more load
   * - ``_075241_/Y`` (read bit 30)
     - 795.3
     - 55.5
     - one gate more to ``rdata_q[30]``
   * - ``_075216_/Y`` (address 0x010)
     - 1,451.7
     - 147.2
     - one more load
   * - ``ctl.log_valid/SI``
     - 956.5
     - 20.2
     - the chain now reaches it from the new flop

The plan's counts, which ``signoff/prf_eco.toml`` holds as goals: no start
cell moved or removed; five cells added and at most four hold buffers; at
most 40 nets routed again (the 14 that the change rewires, five of them new,
the clock leaf ``clknet_leaf_7_clock_tap_6`` and the scan enable ``net5666``
among them, and any that the router moves beside them). Fillers give way
under the new cells (27 in the ECO as built, 13 of them under the flop) and
the rest of each run is filled again (7 new fillers); sign-off's frozen
check does not count fillers as cells. The ECO's ``[frozen]`` table keeps
ports, pin shapes and order, outline, placement and clock tree, with the new
flop, a new sink of its clock leaf, as its one exception.

Release 1.3: two RTL mends by ECO
---------------------------------

Release 1.3 mends two faults of 1.2's RTL and changes nothing else. An undo
step that names a value in L2 settled the record's own start tag, so a later
mispredict of a branch older than the value's writer kept the value and its
row (`Mispredict` and `Exception walk` in the interface specification). The
control port's response registers, which only the control reset resets,
took the core reset's asynchronous assertion as data, so a read performed
as ``rst_n`` fell could return part of a value with OKAY (`Core reset at the
control port`). The same pattern reached ``clear_toggle`` from the control
reset through the write strobe. As for 1.2, the change is an ECO, here on
1.2's routed database (``final.def`` 1fb115a3), which ``make`` still
rebuilds. The RTL, model and bench changes are patches in ``eco/1.3``, which
``make eco13-sources`` applies after those of ``eco/`` to a copy under
``build/eco13/src``; ``make eco13-synth`` synthesizes it again as the
reference for equivalence. The ECO stage is ``flow/mend_eco.tcl``
(``make eco13-layout eco13-gds``).

RTL change
~~~~~~~~~~

* ``prf_copy.v``: the record update sets a record's settled start bit only
  when its start tag becomes the oldest, no longer on the undo step that
  makes the record pending. The granted row's settled start tag stands until
  the landing, which writes the record's tag and settled bit.
* ``prf_ctl.v``: ``core_rst_meta`` and ``core_rst_ctl``, two flops on
  ``ctl_clk`` without a reset, carry the core reset to the control port, and
  ``bresp_q``, ``rresp_q`` and ``rdata_q`` decide SLVERR from
  ``core_rst_ctl``. ``write_go`` no longer takes ``ctl_rst``: every register
  that the control reset resets gives the reset priority anyway, and
  ``clear_toggle``, which only the core reset resets, must not see the
  control reset's assertion. ``clear_toggle`` flips only while
  ``core_rst_ctl`` is low, so that a write answered SLVERR clears nothing,
  also in the two ``ctl_clk`` edges after the core leaves reset, while the
  copy still stands.

Release 1.3 leaves the counters, the parity log and the AXI address and
data registers as they were; release 1.4 changes them (see `Release 1.4:
whole values as a reset asserts`_).

Netlist change
~~~~~~~~~~~~~~

The 64 records' settled start bits have 64 different cones in 1.2's
netlist, so the pins to change were found by simulation rather than by
hand. ``scripts/eco_find.py`` gives every register, macro output and input
the same random values in 1.2's routed netlist and in the resynthesized RTL
(8,192 vectors), compares every register's next state, and for each one
that differs tries each input pin of its fan-in cone, held at a constant or
moved to a new signal. It keeps the first pin with which that register, and
every other register that the pin's cell reaches, agrees on every vector,
and checks at the end that all changes together leave no register input
differing. Its table, ``flow/mend_eco.changes``, is committed with the
script (``make eco13-find`` writes it again and compares):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Registers
     - Changes
     - Pin
   * - ``copy.rec_start_settled_q[0..63]``
     - 64
     - one input of one cell that only that register reads, tied low: the
       pin that carries the record's undo grant (26 AO21, 19 OAI21, 11
       OA21, 2 OR2, 2 AO331, 2 NOR2, one AO32 and one AO221)
   * - ``ctl.rdata_q[*]``, ``ctl.rresp_q[1]``
     - 1
     - ``_089368_/C`` (AND3 of ``read_core`` and the core reset), moved
       from the core reset's buffer net ``net6636`` to ``core_rst_ctl``
   * - ``ctl.bresp_q[1]``
     - 1
     - ``_104042_/A`` (AND4), moved from ``net6636`` to ``core_rst_ctl``
   * - ``ctl.clear_toggle[0..3]``
     - 4
     - ``_103992_/A``, ``_104015_/A``, ``_104018_/A``, ``_104019_/A``,
       moved from ``write_go`` (``_032285_``, ``net3746``) to the new
       clear strobe

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Cell added
     - Type
     - Function
   * - ``copy.eco_start_tie_0`` to ``_63``
     - TIELOx1
     - the low input of each record's change, beside the cell it feeds
   * - ``ctl.core_rst_meta$_SDFF_PP0_``
     - SDFHx1
     - first stage of the copy, D from ``net6636``; clock leaf and scan
       enable of ``rresp_q[1]``, stitched into its chain
   * - ``ctl.eco_core_rst_meta_inv``
     - INVx1
     - the first stage's value from its QN
   * - ``ctl.core_rst_ctl$_DFF_P_``
     - SDFHx1
     - second stage, next in the chain, ahead of ``rresp_q[1]``
   * - ``ctl.eco_core_rst_ctl_inv``
     - INVx1
     - ``core_rst_ctl`` from its QN, to ``_089368_/C`` and ``_104042_/A``
   * - ``ctl.eco_write_clear``
     - NOR3x1
     - the clear strobe: ``aw_held`` and ``w_held`` from their QN, and
       ``core_rst_ctl`` low, without ``ctl_rst``

The chain of ``rresp_q[1]`` grows by two flops. Equivalence with the
resynthesized RTL is sign-off's ``equiv`` check of
``signoff/prf_eco13.toml``, and its ``rtl`` check compares the netlist with
the patched Verilog.

Placement, routing and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new cells go into free sites as in 1.2 (``flow/eco_procs.tcl``), each
tie within 0.9 um of the centre of the pins it joins; no placed cell moves.
Hold on the new and rewired path ends (the copy's two flops, the response
and clear registers, ``rresp_q[1]/SI``) is timed on estimated wires, with a
delay buffer in front of any end below 15 ps at FF; none was needed. Every
rewired net loses its wires and is routed again with 1.2's routing around
it.

The rewired paths and their slack, at SS for setup and FF for hold, in the
flow's timing of 1.2's extracted wires and after the ECO
(``build/eco13/layout/reports/mend_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Through
     - 1.2 setup, hold (ps)
     - 1.3 setup, hold (ps)
   * - ``_089368_/C`` (to ``rdata_q``, ``rresp_q[1]``)
     - 228.6, 211.9
     - 1,622.7, 86.1
   * - ``_104042_/A`` (to ``bresp_q[1]``)
     - 491.4, 206.4
     - 1,885.2, 81.5
   * - ``_103992_/A`` (to ``clear_toggle[0]``)
     - 1,586.3, 112.6
     - 1,803.8, 85.5
   * - ``_104015_/A`` and the other two clear bits
     - 1,611.3, 124.4
     - 1,780.6, 104.1
   * - ``ctl.rresp_q[1]/SI``
     - 2,069.4, 20.6
     - 2,037.9, 33.0
   * - ``ctl.core_rst_meta/D``, ``ctl.core_rst_ctl/D``
     - new
     - 574.8, 174.5 and 2,017.6, 40.4

The tied pins have a constant input and no path. The plan's counts, which
``signoff/prf_eco13.toml`` holds as goals: no start cell moved or removed;
69 cells added and at most eight hold buffers; at most 170 nets routed
again (141 in the ECO as built: the 70 changed pins' old and new nets, the
copy's and clear strobe's nets, the clock leaf and scan enable of ``rresp_q[1]``,
and any that the router moves beside them). The ``[frozen]`` table keeps
1.2's ports, pin shapes and order, outline, placement and clock tree, with
the copy's two flops, new sinks of the control clock leaf, as its
exceptions.

Release 1.4: whole values as a reset asserts
--------------------------------------------

Release 1.4 mends the control port where a reset's asynchronous assertion
could reach a value that the port returns or a write that it performs, and
puts the core reset's copy on ``ctl_clk`` behind a synchronizer wrapper. It
changes nothing else. The RTL, model and bench changes are patches in
``eco/1.4``, which ``make eco14-sources`` applies after those of ``eco/`` and
``eco/1.3`` to a copy under ``build/eco14/src``.

Faults of 1.3
~~~~~~~~~~~~~

* The counters and the parity log cleared on ``core_rst``, which rises as
  soon as ``rst_n`` falls. Near a ``clk`` edge some of their bits took it at
  that edge and the others one edge later, and a read performed at the next
  ``ctl_clk`` edge (E1, when the first ``clk`` edge after the fall is not a
  ``ctl_clk`` edge) loaded the mix with OKAY, since the port's own copy of the
  reset was still low.
* The same assertion reached ``copyback_count``, ``parity_count`` and the log
  through the landing strobe, which the L1 bank gated with the reset: a
  landing in the cycle of the assertion could be counted by some bits and not
  by others, and logged in part.
* ``awaddr_q``, ``wdata_q`` and ``araddr_q`` loaded on the handshakes, whose
  ready outputs fall with ``ctl_rst``, while ``aw_held`` and ``w_held`` took
  the beat by paths of their own. With the data beat held, an address beat
  offered as the control reset asserts could set ``aw_held`` with only some
  bits of ``awaddr_q`` loaded, and the write performed at the next edge then
  cleared the counter that the mixed address named (a write of
  ``WATERMARK``, 0x004, after a clear of ``SPILL_COUNT``, 0x018, could clear
  ``COPYBACK_COUNT``, 0x01C). A data beat could likewise leave a stale
  ``wdata_q[31]`` to decide a clear of the log.

RTL change
~~~~~~~~~~

* ``prf_sync_level.v`` (new): a two-stage synchronizer of a level, without
  reset. Its stages are ordinary flops, so scan replaces them like any other.
* ``prf_ctl.v``: the copy on ``ctl_clk`` of 1.3 (``core_rst_meta``,
  ``core_rst_ctl``) is now the wrapper ``core_rst_ctl_sync``, and a second
  one, ``core_rst_clk_sync``, gives ``core_rst_seen`` on ``clk``. The
  counters and the log clear on ``core_clear = core_rst & core_rst_seen``:
  it rises at the second or third ``clk`` edge after ``core_rst``, so the
  registers clear whole at one edge, and falls with ``core_rst``, so they
  count from the first cycle after the reset as before. ``clear_toggle`` on
  ``ctl_clk`` and ``clear_seen`` on ``clk`` still reset on ``core_rst``, at
  different edges when the first ``clk`` edge of the reset is not a
  ``ctl_clk`` edge; a register whose toggle stands then clears one edge
  early, whole, which the interface specification allows. ``awaddr_q``,
  ``wdata_q`` and ``araddr_q`` load whenever their channel is free
  (``valid``, not held, no response pending), with no reset in the enable:
  a beat that the held flag takes is then held whole.
* ``prf_l1_bank.v`` and ``prf_copy.v``: the L1 bank's landing strobe takes no
  reset; the copy unit gates it with the reset for every use in the core, as
  before, and passes it ungated to the port's landing and parity events.

``core_rst`` still reaches ``core_clear`` directly in one case: a core reset
that asserts again before ``core_rst_seen`` has fallen, within two ``clk``
edges of its release. The registers may then clear in part at one edge
(T3 or T4, counting from the release's first ``clk`` edge T1 after
``rst_n`` rises), and a read can load that only at the next edge, T5 at the
latest, which is D2 or earlier and answers SLVERR while the port's copy
stands. Where the first reset was short enough for D1 to answer OKAY, the
registers had counted for one cycle only, at most 2, which a partial clear
leaves at 0 or itself, and no copy-back can land in the first cycle after a
core reset, so the log is empty.

Not changed: ``watermark_q``, ``spill_enable_q`` and ``gates_open_q`` reset
on ``ctl_rst`` and may take it at different edges for one control cycle,
which the core sees as a spill threshold for that cycle (any threshold is
safe); the port never returns them then, since ``read_go`` takes
``ctl_rst``. The core's data registers that load under ``~rst`` are read
only behind valid bits that the core reset clears. A landing that the core
signals in the cycle in which it takes the reset, from flops of which some
have taken it, may be counted or logged whole.

Checks
~~~~~~

* ``scripts/check_reset_assertion.py`` (``make -f checks.mk
  reset-assert-cone``) on the final netlist: with the unit's copies of a
  reset held low and ``test_mode`` low, it follows the reset synchronizer's
  output forward through every gate whose output it can still change, and
  evaluates the register inputs that it reaches from 4,096 random values,
  with the reset released and asserted. No counter or log input may be
  reached by the core reset; any other register of the unit may change only
  as a reset. On 1.3's routed netlist it fails on 130 register inputs
  (``reset-assert-cone-before``).
* The reset-assertion bench (``make -f checks.mk reset-assert-sim``) runs two
  copies of ``prf_ctl`` whose reset rises just before and just after one
  ``clk`` edge, and right after that edge gives every register bit of the
  first copy the value of either copy. It checks reads at E1 to E4 in both
  phases against the interface specification, and control resets that meet
  an address, data or read beat. On 1.3 it fails the E1 read and the address
  and data cases (``reset-assert-before``). It leaves out the synchronizers,
  the buffer trees and the netlist, and stops the core's events at the edge.
* The bench's axi run checks the reads at E1 to E4 in both phases at the
  pins, in zero delay.

Why a new layout
~~~~~~~~~~~~~~~~

The change was first made as an ECO on 1.3's routed database
(``flow/mend_eco14.tcl``, its table ``flow/mend_eco14.changes``; it builds
at commit 386376f): nine cells in free sites, 32 pins moved, 24 nets routed
again, no router violation. Its netlist still failed
``reset-assert-cone`` on 67 register inputs, every bit of
``copyback_count`` and ``parity_count`` and the whole log, through the
landing strobe. In 1.3's netlist the strobe's reset gating is merged into
gates that feed the copy and usage units' registers as well, and no set of
pin moves that ``scripts/eco_find.py`` tried (single pins, groups on one
net, or changes one at a time) gives the port an ungated strobe while
leaving the core as it is. Copying the strobe's cone into the database was
not attempted. Release 1.4 is therefore laid out again from its sources
(``make layout14``, the flow of release 1.1 in ``build/eco14/flow``), on
1.3's outline and pins, which ``signoff/prf_r14.toml`` holds as
``[frozen]``.

The flow's own timing of the new layout, after its ECO stage
(``build/eco14/flow/reports/eco_timing.rpt``), against 1.1's flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 layout
     - Release 1.4 layout
   * - setup at SS (ps)
     - 23.0
     - 37.9
   * - hold at FF (ps)
     - 18.1
     - 17.2
   * - nets routed again by the ECO stage
     - 2,212
     - 2,221
   * - scan flops, on 16 chains of 484 or 485
     - 7,748
     - 7,753 (the overflow bit of 1.2 and the four synchronizer stages)
