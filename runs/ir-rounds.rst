IR rounds since the first drop maps
===================================

The supply grid is the one that ``flow/pdn.tcl`` has built since the first
routed layout: M1 and M2 rails on every row, M5 and M7 straps on bit-slice
boundaries, M6 straps every 2.7 um, a denser grid over the ten macros and
the chip's M8/M9 mesh fed at twelve bumps. Since the first IR maps (layout A,
run 06) the grid, the clock tree stage and the feed points of the drop
analysis have not changed. Layouts B and C were judged on the same grid, and
their drop figures moved only because each was built again from synthesis.
On layout C we make no round. The reasons are given in 'Judgement on
layout C'.

Every IR figure in this note is an estimate. Sign-off computes static drop at
the typical corner (0.7 V) with ideal supplies at the bump points, from the
workload run with every clock gate open and each macro at the assumed
1.5 mW (doc/plan.rst, 'Power-virus activity'). Another macro power, or a
workload that is less of a virus, moves every figure. Static drop is linear
in current, so the figures at 1.25 times the virus power are 1.25 times those
at the virus power. The limits there are 3% a rail and 2% at clock-tree
cells, which is 2.4% and 1.6% at the virus power.

Changes since the first maps
----------------------------

We read ``git log`` on the grid and tree scripts, their settings, the
constraints and the sign-off configuration, and the run records.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Last change
     - Since layout A's IR run
   * - straps and vias
     - ``flow/pdn.tcl``, POWER GRID settings
     - 8723844 and 20b4f52, before the first routed layout
     - none
   * - bump feed points
     - ``[power]`` of ``signoff/prf.toml``
     - 402ebee moved them 0.405 um north for the frozen outline
     - none
   * - clock buffers
     - ``flow/cts.tcl``, CLOCK TREE settings
     - ce48a30
     - none in script or settings, but each rebuild placed its own tree
       (454, 495 and 466 clock-tree cells in A, B and C)
   * - constraints
     - ``constraints/``
     - 87232b8
     - none

Commit 402ebee landed four minutes before layout A's IR run started, and
that run already fed the new points. Its solver input
(``build/signoff/ir1/ir/VDD.tcl``) has the north row at y = 57.48 to
70.28 um, and the 425 VDD and 430 VSS points are the same in the solver
inputs of all three runs.

Changes made for other reasons did move the figures:

- The workload (f24d88c, after layout A's IR run). A's run read 3.876
  entries a cycle and made 684 moves in 2,574 cycles. C's run reads 4.000
  and makes 148 moves in 2,616 cycles, with both writes in 1,999 of its 2,000
  window cycles, so it still meets the activity rule. Power fell from
  37.22 mW to 35.79 mW (B) and 35.67 mW (C), mostly in switching power
  (8.77 to 7.58 mW). The mean drop in the control zone stayed at 2.0 mV
  (VDD) and 2.2 mV (VSS), and neither worst figure follows the workload.
- The RTL changes of run 06 and the ECO's input-path padding (69 BUFx2 cells
  on C). Each gave a new netlist, placement and tree.
- The placement of the clock tree. The worst VSS figure moved with the
  buffers around one macro's clock pins, from 9.88 mV on A to 7.20 mV on C,
  as the next section shows.

Figures of the three layouts
----------------------------

All IR figures are estimates (see above). Layout A's figures come from
``build/signoff/ir1`` (power and ir) and ``build/signoff/t1`` (slack), layout
B's from its full run in ``build/wtbuild/signoff/full`` and layout C's from
run 07.
The clock-cell drop comes from ``scripts/check_clock_drop.py`` on each run's
voltages, and the skew from ``scripts/check_skew.py`` on each run's
parasitics. We ran both on A and B (``build/h-ir/checks-A``,
``build/h-ir/checks-B``), and C's come from run 07.

.. list-table:: Drop at the virus power, % of 0.7 V (mV)
   :header-rows: 1

   * - Layout
     - Power
     - VDD, limit 2.4
     - VSS, limit 2.4
     - Clock cells, limit 1.6
   * - A
     - 37.22 mW
     - 1.30 (9.08)
     - 1.41 (9.88)
     - 1.41 VSS at ``clock_macro_6_buf``
   * - B
     - 35.79 mW
     - 1.27 (8.92)
     - 1.25 (8.75)
     - 1.27 VDD at ``clock_macro_10_buf``
   * - C
     - 35.67 mW
     - 1.30 (9.07)
     - 1.03 (7.20)
     - 1.30 VDD at ``clock_macro_10_buf``

.. list-table:: Drop at 1.25 times the virus power, % of 0.7 V (mV)
   :header-rows: 1

   * - Layout
     - VDD, limit 3
     - VSS, limit 3
     - Clock cells, limit 2
   * - A
     - 1.62 (11.35)
     - 1.76 (12.35)
     - 1.77 (12.36)
   * - B
     - 1.59 (11.15)
     - 1.56 (10.94)
     - 1.59 (11.15)
   * - C
     - 1.62 (11.34)
     - 1.29 (9.00)
     - 1.62 (11.34)

.. list-table:: Timing, ps (sign-off's extraction)
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, FF
     - Skew, SS and FF
   * - A
     - -28.2 at ``axi_rdata[29]`` (output setup), +12.8 at register inputs
     - +4.5
     - 39.9 and 52.1
   * - B
     - +7.9
     - -4.9 at ``rename.group_branch_q[0]``
     - 41.6 and 49.4
   * - C
     - +18.4
     - +11.1
     - 23.7 and 28.0

The setup and hold changes have their causes in run 06 (the control reset
and the ECO's input padding), not in the grid or the tree stage. Skew moved
with each new tree, and A and B had a macro clock pin at the late end at FF.

What moved the drop
-------------------

Both worst points lie beside a checkpoint macro, at the two BUFx12f cells
that the tree stage puts at its ``rclk`` and ``wclk`` pins. Each cell draws
about 17 uW and drives a single 25 fF pin. The pins sit on the first few
rows east of the macro, where the rails start at the macro's halo and the
nearest supply stacks are one to two um away on the 4.49 um strap pitch.

.. list-table:: Worst point against the median drop 5 to 8 um from it, mV
   :header-rows: 1

   * - Spot
     - Layout
     - Worst
     - Surroundings
     - Local part
     - Clock cells within 3 um
   * - VDD at ``rename.checkpoint[0]`` (north-west)
     - A, B, C
     - 9.08, 8.92, 9.07
     - 5.30, 4.96, 5.11
     - 3.78, 3.96, 3.96
     - the two macro buffers, sharing the VDD rail at y = 75.33 um
   * - VSS at ``rename.checkpoint[2]`` (south-west)
     - A
     - 9.88
     - 4.13
     - 5.75
     - both macro buffers on the VSS rail at y = 16.74 um, a leaf buffer
       2.7 um east and a BUFx6f (62 uW)
   * -
     - B
     - 8.75
     - 3.93
     - 4.82
     - the macro buffers on two rails, a leaf buffer on one of them (51 uW)
   * -
     - C
     - 7.20
     - 3.89
     - 3.31
     - the macro buffers on two rails only (34 uW)

The VDD pair has the same place and row order in all three layouts, and its
figure held within 0.16 mV. At the VSS spot the tree put one macro buffer a
row higher in C, and no leaf buffer landed beside them, so the VSS worst fell
by 2.68 mV. The surroundings moved by less than 0.4 mV at either spot.

Elsewhere the maps changed little. Mean drop by zone, VDD and VSS, mV:

.. list-table::
   :header-rows: 1

   * - Layout
     - Control zone
     - Bank, west half
     - Bank, east half
     - Bus zone
   * - A
     - 1.97, 2.24
     - 1.14, 1.21
     - 1.38, 1.42
     - 0.99, 0.88
   * - C
     - 1.95, 2.23
     - 1.14, 1.19
     - 1.17, 1.18
     - 0.86, 0.74

The east half of the bank and the bus zone fell by about 0.2 mV, since C's
cells there draw less (12.33 mW in the bank against 13.43 mW on A). B ran
the same workload as C and kept A's figures there, so this follows layout C
itself rather than the workload.

Maps of A, B and C on one scale, 0 (blue) to 16.8 mV (red), which is the
rail limit at the virus power:

.. image:: pictures/ir-1-VDD.png

.. image:: pictures/ir-1-VSS.png

.. image:: pictures/ir-rounds-b-VDD.png

.. image:: pictures/ir-rounds-b-VSS.png

.. image:: pictures/ir-3-VDD.png

.. image:: pictures/ir-3-VSS.png

Change from A to C, -3 mV (blue) to +3 mV (red), drawn with
``scripts/ir_map.py --base``. The speckle is cells that moved between the two
layouts. The single-pixel extremes (up to +3.0 and -3.6 mV) are such moves
at the macro columns' edges. The blue spot at (32, 16) um is the VSS change
above.

.. image:: pictures/ir-rounds-change-VDD.png

.. image:: pictures/ir-rounds-change-VSS.png

Judgement on layout C
---------------------

We read the maps, the router's log of layout C, the worst paths of run 07
at SS and the congestion picture, and tried one idea at global route.

The bank has IR to spare. Its worst drop is 2.92 mV (VDD, 0.42%) and
3.45 mV (VSS, 0.49%), both at leaf clock buffers on its south edge, against
11.2 mV at clock cells. Its straps take roughly 14% of the bank's M5 tracks,
18% of M6 and 11% of M7, by the router's capacity with and without them.

The bank's centre carries the worst setup paths, but they are not wire
bound:

.. list-table:: Worst setup at SS on C by path group (run 07)
   :header-rows: 1

   * - From
     - To
     - Slack, ps
   * - ``exe_wb_valid``
     - bank operand registers (140 ends)
     - +18.4
   * - ``exe_wb_name``
     - bank operand registers
     - +22.0
   * - ``exe_wb_valid``
     - ``usage.row[].start_settled_q``
     - +24.8
   * - ``sch_rd_valid``
     - read-name registers of the bank
     - +30.6

The worst path enters at x = 215 um on the south edge, rises through the
centre columns to y = 67 um, comes back to the south rows and runs almost
60 um east to column 59. It has fourteen cells with slews under 45 ps, two
of them hold buffers (52 ps together). The read buses from the read-name
registers to the operand registers do not show among the worst ends.

The router saw no shortage. Global route ended with no overflow (M4 44.5%,
M5 22.5%, M6 40.4%, M7 23.1% used), and detailed route with no violations.
Its tightest gcells lie over macro columns, not the bank. Before repair the
worst was over the ``l2.bank[1]`` column at (67.3, 68.4) to (69.5, 70.7) um,
at 122% of what detailed routing can fill, with 6.0% of the die above 100%.
After repair 7% of the die was above 100%, at most 130% near (39.9, 47.9) um
over ``rename.checkpoint[5]``.

To bound what thinner bank straps could buy, we took C's tree-stage
database, removed every M5, M6 and M7 supply shape and via over the bank
(x = 140.1 to 288.3 um), and routed it globally with the layout's router,
timing before repair at SS. Such a bank would have no working grid, so this
is an upper bound and not a candidate.

.. list-table:: Global route of layout C, slack before repair at SS, ps
   :header-rows: 1

   * - Figure
     - As built
     - No bank straps on M5 to M7
   * - die share above 100%
     - 6.0%
     - 2.9%
   * - worst setup, TNS
     - -19.2, -75.7
     - -9.8, -34.9
   * - ``exe_wb`` ports to operand registers
     - -2.4
     - +1.0
   * - read buses to operand registers
     - +76.0
     - +85.8
   * - ``sch_rd`` ports to read-name registers
     - +77.6
     - +76.7
   * - copy lanes (``copy.lane_former_q``, at the bank's west edge)
     - -19.2
     - -9.8
   * - wire length
     - 1,020,647 um
     - 1,018,524 um

The straps do cost the read buses about 10 ps, but those paths keep 76 ps
with the straps in. The paths that limit the block gain at most 3.4 ps, and
repair already closes the copy lanes (+61.0 ps at sign-off). A real round
could free only part of these tracks, because the bank's clock cells need
stacks within reach of their rails.

The congestion picture of run 06 (``routed-3-congestion.png``) routes the
placed cells again with another router and without the supply wires, so it
shows neither the straps' blockage nor the layout router's own demand.
Rerun with the straps kept, that router put 0.13% of its demand on M7,
where the layout's router put 23%. The figures above come from the layout's
router instead.

Decision: no round on layout C.

- Every IR figure passes with room. At 1.25 times the virus power the block
  stands at 1.62% against 3% on VDD, 1.29% on VSS and 1.62% against 2% at
  clock cells, all estimates.
- Thinning the bank's straps would gain at most a few ps on the limiting
  paths. That is less than the spread between rebuilds (worst setup at
  register and gate inputs of +12.8, +7.9 and +18.4 ps on A, B and C). Any
  grid change also sends the layout through placement, routing and a full
  sign-off again.
- More straps or vias over the west end would take tracks over the macro
  columns, which are the tightest gcells of the layout. They would also
  leave the local part at the macro clock buffers (3.3 to 4.0 mV) in place.
  That part comes from two cells of 17 uW on one short rail, and the fix
  belongs to the tree stage (see below).

Not checked
-----------

- No new layout was built and no sign-off run was made for this note. The
  figures of A, B and C come from the runs named above, and the 1.25 times
  figures are scaled, not simulated. Dynamic drop and electromigration were
  not judged.
- The global-route trial rests on one draw of the router and on
  estimated wires before repair.
- The clock-cell drop of A was recorded as 1.413% in run 06. Our rerun of
  the same check on the same voltages gives 1.412%.

Final layout (run 08)
---------------------

The layout of run 08 carries the copy-back slots (47.2% start utilization)
and the flow changes of ``port-hold-and-hold-classes.rst``. The grid, the
feed points and the tree stage's macro buffers are those of layouts A to C.
Its figures come from sign-off run 08 and ``make checks`` on it
(``08-signoff-copyback.rst``). All are estimates, on the assumed 1.5 mW a
macro and the plan's activity rule.

.. list-table:: Drop at the virus power and at 1.25 times, % of 0.7 V
   :header-rows: 1

   * - Figure
     - Layout C (run 07)
     - Run 08
     - Run 08 at 1.25 times
     - Limit at 1.25 times
   * - VDD, worst
     - 1.295
     - 1.279 (8.95 mV)
     - 1.60
     - 3
   * - VSS, worst
     - 1.03
     - 0.975 (6.82 mV)
     - 1.22
     - 3
   * - clock cells, worst
     - 1.295
     - 1.279 at ``clock_macro_10_buf``
     - 1.60
     - 2
   * - over the bank (x = 140.1 to 288.3 um), VDD and VSS
     - 2.92 and 3.45 mV
     - 3.19 and 3.57 mV
     -
     -

The change from C is small and local (``ir-rounds-change-c-08-*.png``, on
the scale of -3 to +3 mV): the worst VDD drop fell by 0.11 mV and the worst
VSS drop by 0.38 mV, and the largest local changes of about 3 mV sit at the
macro clock buffers of the north-west column, which the tree placed a few
rows apart from C. The bank's drop rose by about 0.2 mV with its denser
cells. Setup at SS is +17.9 ps, hold at FF +11.9 ps and skew 50.5 and
60.0 ps on this layout.

.. image:: pictures/ir-rounds-change-c-08-VDD.png

.. image:: pictures/ir-rounds-change-c-08-VSS.png

Decision: no round on the final layout either. The reasons given for C hold:
every figure passes with room, the bank's worst drop is a third of the
clock-cell limit so there is nothing to win from more straps there, and
thinner straps over the bank would buy a few ps on paths that already pass.
The worst drop is still the local one at the macro clock buffers.

Open
----

- The macro clock buffers set the worst clock-cell drop on every layout so
  far, and the margin to 1.6% is 0.30% (2.1 mV) on C. In the tree stage each
  macro pin could get a buffer sized to its 25 fF load, or the pair could be
  placed so that they share no rail. Either should remove most of the
  3.3 to 4.0 mV local part. This has not been built or measured, and it
  needs a change to ``flow/cts.tcl``.
- The regional drop at the west corners (about 5 mV) rests on the assumed
  1.5 mW a macro, and a higher macro figure raises the west end first.
