Cell census of the copy engine and the usage rows
=================================================

The copy engine synthesizes to 32,363 cells against an estimate of 5,000, and
the usage rows to 13,360 against 6,000. The routed layout of release 1.0 adds
23,104 repair cells. We counted where these cells sit, by structure of the
RTL for the two units and by unit and kind of net for the repair cells, so
that a restructuring with the same pin behaviour can aim at the large parts.
No RTL or layout was changed.

How the census was made
-----------------------

Synthesized cells (run 12a) come from ``make NUM_CORES=4 synth-count`` at
commit 6b70a3e, whose RTL equals that of 4b99671. That commit makes the count
synthesis also write its units as modules with their ports
(``build/flow/synth_count/units.v``, sha256 ``392869e498b7fb0b``). The flat
count netlist is unchanged by it, byte for byte. The run reports 73,346 cells
in all, and ``prf_copy`` and ``prf_usage`` hold 32,363 and 13,360, the figures
of the plan.

.. code-block:: text

   python3 scripts/synth_census.py build/flow/synth_count/units.v --liberty LIB_FILES MACRO_LIB

``scripts/synth_census.py`` reads the netlist and the SS Liberty files of the
flow's settings (pin directions, clock pins, areas). Every register is a sink
and a source named by its RTL register (``rec_former_q``, ``row[*].count_q``),
and every module port by its port name. Each combinational cell gets two
marks:

- fan-out: the registers and output ports that its value reaches;
- fan-in: the registers and input ports that reach it.

Each view is printed twice, once with every cell in exactly one row (a cell
that reaches several groups goes to a row named "shared by" those groups) and
once as cones, where a cell counts in every group it reaches. The structure
table below combines both marks by a list of rules in the script, tried in
order, so a cell shared by two structures counts under the first one listed.
The script stops with a message and exit code 1 on a line it cannot read, a
cell without Liberty view, a net without driver, a combinational loop, a cell
that reaches no register or port, or a cell that no rule takes. Given the
first 200,000 bytes of ``units.v`` it stopped::

   FAIL /tmp/census_truncated.v: file ends inside a statement

Repair cells (run 12b) come from the routed layout of release 1.0, rebuilt
from an empty folder (``final.def`` sha256 ``33eba0b4``, equal to the layout of
run 08; ``final.v`` ``81acc4754fc1dd20``; its synthesized netlist ``synth.v``
``dbe75f0bfbf9afdd``).

.. code-block:: text

   python3 scripts/repair_census.py final.v --synth synth.v --def final.def --liberty LIB_FILES MACRO_LIB

``scripts/repair_census.py`` takes the repair cells by the name patterns of
``scripts/cell_census.py``. For each one it follows the routed netlist up to
the first synthesized driver and down to the synthesized loads, and finds the
net of the synthesized netlist it serves. Synthesis buffers its own large
fan-outs, so the net is taken from the root of that buffer tree, and its
loads are the logic cells that the tree reaches. The unit is that of a named
driver (a register, clock gate or macro), else that of most named loads, else
the units whose registers the driver's logic reaches. Combinational cells of
the flat netlist carry no unit in their names, so a label such as
``copy+rename+usage`` means a driver whose logic reaches registers of all
three. The kinds are checked in this order:

- remapped gate (``remap`` and ``gate_clone`` cells);
- macro wire (the net has a macro pin);
- broadcast (more than 16 loads through the synthesis buffers);
- other net (slew, capacitance and length repair on any other net).

The span is the half-perimeter of the net's driver and loads in the routed
placement. Given a DEF cut off at 10 MB the script stopped::

   FAIL /tmp/census_truncated.def: file ends inside COMPONENTS

Copy engine
-----------

Run 12a, ``prf_copy``, structure table:

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - um2
   * - grant, drop and release planes (each record's former entry against 48 names)
     - 10,160
     - 1,054.6
   * - free requests against every record's former entry (``rec_cancelled``)
     - 3,156
     - 368.4
   * - record write muxes (``rec_*_q`` from ``row_*[victim]``) and settle updates
     - 2,975
     - 345.3
   * - record ages and settle compares (tag minus ``oldest``, equal to ``oldest``)
     - 2,318
     - 269.9
   * - spill pick and lowest free slot
     - 2,103
     - 197.9
   * - copy-back pick and lane state
     - 2,051
     - 185.6
   * - release and slot decodes (``release_any``, ``slot_release``, redirects)
     - 1,656
     - 179.5
   * - lane data muxes, L2 word and parity
     - 1,481
     - 154.2
   * - record range compares against the branch age (``rec_dropped``, ``rec_live``)
     - 1,454
     - 158.9
   * - record flops (``rec_*_q``)
     - 1,408
     - 410.6
   * - undo former mux (``rec_former_q[undo slot]``) and undo decodes
     - 1,368
     - 163.4
   * - other control
     - 804
     - 74.5
   * - lane data flops (``held_value_q``, ``l2_wdata_q``)
     - 422
     - 123.1
   * - record valid and pending update
     - 386
     - 31.8
   * - landing muxes (``land_start`` from ``rec_start_q[head slot]``)
     - 320
     - 40.4
   * - other flops
     - 301
     - 88.4
   * - total
     - 32,363
     - 3,846.3

The fan-out view gives the same picture without rules. Cells whose every sink
is one of ``grant_row``, ``vacate_row`` and ``release_row`` number 10,730
(3,819 shared by all three, 2,473 ``vacate_row`` alone, 2,323 ``grant_row``
alone, 2,115 ``release_row`` alone). The cone of ``grant_row`` holds 11,294
cells, that of ``rec_pending_q`` 10,595. In the fan-in view the cone of
``rec_former_q`` holds 16,444 cells, half the unit.

The planes are a third of the unit because they are written as a full
crossbar: for each of the 48 names, 64 records compare their own 6-bit former
entry with the constant name, and three OR trees of 64 inputs collect
``rec_live``, ``rec_dropped & rec_pending_q`` and ``slot_freed_pending``. That
is 3,072 equality decodes and 144 wide OR trees, although at most one record
is live for a name. The ``rec_cancelled`` compares are 64 records times six
requests of 6 bits, and the undo former mux and the copy-back pick read
``rec_former_q`` again by slot. A restructuring that decodes each former entry
once (64 one-hot vectors of 48) and shares it between the planes, or keeps a
per-name record pointer, would remove most of the largest row. The record
flops themselves are 1,408 cells.

Usage rows
----------

Run 12a, ``prf_usage``:

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - um2
   * - row next-state muxes
     - 4,416
     - 484.0
   * - ages and settle compares (start and end tag minus ``oldest``, equal to ``oldest``)
     - 1,999
     - 257.7
   * - row flops
     - 1,248
     - 363.9
   * - count update (up, down, saturate)
     - 1,137
     - 135.2
   * - row outputs (the flops hold the complement) and the rest
     - 990
     - 47.3
   * - allocation muxes (``alloc_lreg``, ``alloc_epoch`` by ``alloc_row``)
     - 956
     - 123.5
   * - increment decode (8 names a row)
     - 801
     - 78.9
   * - range compares (start and end age against the branch age)
     - 713
     - 83.4
   * - read decode (4 names a row)
     - 323
     - 27.1
   * - landing decode (2 names a row)
     - 261
     - 19.0
   * - previous decode (4 names a row)
     - 258
     - 20.6
   * - ``dead``
     - 189
     - 18.0
   * - writeback decode (2 names a row)
     - 69
     - 5.3
   * - total
     - 13,360
     - 1,663.9

Every row carries its own copy of everything. The two 6-bit subtractions
against ``oldest``, the two compares against the branch age and the two
equality tests for settling take about 2,700 cells over 48 rows. The
next-state muxes are large because each row's nine registers choose between
grant, free, allocation, landing, overwrite and reopen, with the landing and
allocation fields selected from two and four lanes in the row. The name
decodes of the 20 broadcast names are about 1,700 cells.

Repair cells
------------

Run 12b, cells and um2 by unit and kind of net:

.. list-table::
   :header-rows: 1

   * - Unit
     - Broadcast
     - Macro wire
     - Other net
     - Remapped gate
     - All
   * - usage
     - 1,041 / 106.6
     - 11 / 1.2
     - 764 / 51.0
     - 5,842 / 652.6
     - 7,658 / 811.3
   * - copy
     - 2,799 / 170.8
     - 342 / 29.1
     - 1,022 / 59.1
     - 1,567 / 168.7
     - 5,730 / 427.7
   * - rename
     - 2,139 / 145.8
     - 31 / 2.6
     - 678 / 38.5
     - 1,483 / 159.4
     - 4,331 / 346.3
   * - bank
     - 1,316 / 129.8
     - 0
     - 269 / 17.5
     - 767 / 88.2
     - 2,352 / 235.6
   * - copy+rename+usage
     - 118 / 7.7
     - 0
     - 43 / 2.7
     - 816 / 97.2
     - 977 / 107.6
   * - top (ports)
     - 542 / 59.5
     - 6 / 0.7
     - 89 / 4.9
     - 4 / 0.3
     - 641 / 65.4
   * - rename+usage
     - 196 / 13.2
     - 0
     - 34 / 2.1
     - 396 / 37.3
     - 626 / 52.6
   * - l2
     - 0
     - 53 / 5.5
     - 0
     - 269 / 31.0
     - 322 / 36.5
   * - ctl
     - 18 / 1.6
     - 0
     - 39 / 2.8
     - 106 / 10.1
     - 163 / 14.5
   * - other shared labels
     - 129 / 8.7
     - 0
     - 84 / 5.3
     - 91 / 6.7
     - 304 / 20.7
   * - all
     - 8,298 / 643.8
     - 443 / 39.1
     - 3,022 / 183.9
     - 11,341 / 1,251.3
     - 23,104 / 2,118.1

The original nets with the most repair cells (span in um):

.. list-table::
   :header-rows: 1

   * - Driver
     - Repair cells
     - Loads
     - Span
     - Kind
   * - port ``scan_en``
     - 458
     - 49
     - 162
     - broadcast
   * - core reset (``test_mode`` or the released reset), all units
     - 278
     - 2,845
     - 376
     - broadcast
   * - ``rename.oldest_q[0]`` to ``[5]``
     - 271, 222, 196, 183, 181, 88
     - 558 to 777
     - 283 to 289
     - broadcast
   * - one bank gate (AND3)
     - 104
     - 72
     - 140
     - remapped gate
   * - eight usage gates
     - 53 to 88 each
     - 7 to 14
     - 3 to 12
     - remapped gate
   * - ``rename.compare_q``
     - 62
     - 275
     - 326
     - broadcast
   * - one rename gate (AO21)
     - 60
     - 2
     - 0.3
     - remapped gate

Below these, the broadcast list continues with three XOR and XNOR outputs of
gates that we assigned to rename, with about 300 loads each (45, 31 and 30
cells), the copy engine's request names ``undo_name_q[1]``, ``[3]``,
``[6]``, ``[11]`` and ``free_name_q[5]`` (29 to 33 cells each, about 160
loads and 165 um), and ``exe_wb_valid[1]`` (29).

Half of the repair cells are remapped gates, and 5,842 of them sit in the
usage rows, in small cones of 7 to 14 loads that the repair rebuilt many
times over (up to 88 cells on one net). Broadcasts take 8,298 cells. The six
``oldest`` bits alone carry 1,141 repair cells, because every usage row and
every copy record subtracts ``oldest`` from its own tags and the bits run the
whole length of the block. ``compare_q`` and the request names of the copy
engine follow. A structure that computes ages once per tag rather than per
row and record would remove both the synthesized subtractors and most of
these broadcast repairs. Macro wires are few (443 cells), 342 of them on nets
of the copy engine.

What was not checked
--------------------

- The structure rules are our reading of the RTL, applied by fan-out and
  fan-in marks. A cell shared by two structures counts under the first rule,
  and "other control" (804 cells in the copy engine) was not broken down.
- The count synthesis keeps the modules and is not the flat synthesis that
  the layout starts from (73,346 against 73,450 cells in the rebuild's
  synthesis report). The two censuses are therefore of different netlists.
- The unit of a repair cell whose driver and loads are all unnamed logic is
  inferred from the registers that logic reaches, and was not checked by
  hand. Spans of remapped gates are often zero, because the synthesized
  gates around them were removed by the repair.
- Repair cells were not related to timing paths or to the slack they bought.
