Run 14: release 1.1 layouts and the clock spine cure
====================================================

What was run
------------

Two layouts of the release 1.1 netlist (RTL of 812fe0e, unchanged since),
each by ``make NUM_CORES=4 power-view gds`` in a build folder of its own,
and on each the sign-off command's ``parasitics`` and ``ir`` checks alone
(``signoff run signoff/prf.toml --only parasitics`` and ``--only ir``, each
with its own ``--out``, so the verdict is SIGNOFF PARTIAL and neither is a
sign-off), followed by the project's skew and clock-cell drop checks on
those outputs::

    make -f checks.mk check-skew check-clock-drop SIGNOFF_OUT=build/signoff/parasitics \
      CHECK_IR=build/signoff/ir/ir CHECK_DEF=build/flow/final.def

- Layout "before": commit 4c02540 (placement density 0.68 of
  ``zones-1.1.rst``, the tree stage of 1.0).
- Layout "spine cure": commit 880e55b, the same netlist with the clock
  spine cure of ``skew-trace.rst`` (below).

Also run: the sign-off command's ``mutants`` check alone on 4c02540
(RTL unchanged since): 25 of 30 caught (83.3%, 1 other proved equivalent),
the same five survivors (6, 10, 11, 14, 20) as ``13-rtl-1.1.rst``, so the
open row in ``signoff/pending`` stands as written.

Not run: a full sign-off of either layout, gate-level simulation,
equivalence, power, DRC, LVS and slack on these layouts, the 1.25 times IR
scale, the clock buffers of the north-west macro column sized to their
pins, and the hand-off views. These are open (README, 'Release 1.1').

The spine cure
--------------

``skew-trace.rst`` found that the tree stage levelled its branches on
estimated wires, while the routed spine carried far more capacitance than
the estimate, so the branches behind the spine ended late. The cure in
880e55b changes three things in the tree and ECO stages:

- the trunk (feed and spine) takes five times the least width, a width in
  the kit's wide-wire table; at twice the width the router had dropped the
  rule and routed the trunk at the least width;
- the tree stage prices the trunk's layers at 0.40 fF/um (``CLOCK_TRUNK_CAPACITANCE``);
- the ECO stage, which reads the extracted wires, levels every tap branch
  again to the latest one (``eco_levels.rpt``): on this layout it changed 7
  of the tap buffers and added one delay buffer ahead of one gate tap.

Figures
-------

Skew and clock-cell drop from the project's checks on sign-off's
parasitics and IR voltages; IR from sign-off's ``ir`` check; the rest from
the flow's reports and ``scripts/cell_census.py`` on ``final.def``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run 11)
     - 1.1 before (4c02540)
     - 1.1 spine cure (880e55b)
   * - core skew at SS, ps
     - 50.5
     - 37.0 (``bank.column[54].row[22].value_q`` to ``copy.rec_start_settled_q[10]``)
     - 37.7 (``rename.map_q[174]`` to ``ctl.watermark_q[1]``)
   * - core skew at FF, ps
     - 60.0
     - 41.0 (``ctl.watermark_q[5]`` to ``copy.rec_start_settled_q[10]``)
     - 23.6 (``bank.column[41].row[18].value_q`` to ``rename.checkpoint[4].macro.macro/rclk``)
   * - IR drop VDD, % (limit 2.4)
     - 1.279
     - 1.291 at ``clock_macro_10_buf``
     - 1.266 at ``clock_macro_10_buf``
   * - IR drop VSS, % (limit 2.4)
     - 0.975
     - 1.314 at ``clock_macro_6_buf``
     - 1.281 at ``clock_macro_6_buf``
   * - clock-cell drop, % (limit 1.6)
     - 1.279 at ``clock_macro_10_buf``
     - 1.314 at ``clock_macro_6_buf``
     - 1.281 at ``clock_macro_6_buf``
   * - global route: SS setup, FF hold, ps (flow)
     - +23.3, +10.1
     - +21.9, +10.1
     - +20.9, +11.3
   * - global route overflow, tracks
     - 0
     - 1
     - 1
   * - after the ECO: SS setup, FF hold, ps (flow)
     - +12.5, +8.7 (flow); +17.9, +11.9 (sign-off)
     - +16.8, +10.3
     - +15.6, +6.8
   * - placed cells
     - 94,095
     - 89,024
     - 88,338
   * - repair
     - 23,104
     - 19,461
     - 19,297
   * - hold buffers
     - 2,085
     - 1,862
     - 1,240
   * - clock-tree cells
     - n/a
     - 402
     - 441
   * - port buffers
     - n/a
     - 859
     - 859
   * - placed area with macros, um2
     - 12,704
     - 12,311
     - 12,167
   * - routed wire length, um
     - n/a
     - 806,517
     - 816,640
   * - router violations
     - 0
     - 0
     - 0

Reading
-------

- The cure takes the FF skew from 41.0 to 23.6 ps, below layout C's 28.0,
  and leaves SS at 37.7 ps (37.0 before). Both 1.1 layouts are below 1.0's
  50.5 and 60.0 ps at both corners. The SS figure of the cured layout is
  set by a rename register against a control register, not by the spine.
- Hold buffers fell by 622 with the levelled branches.
- The flow's FF hold after the ECO is +6.8 ps on the cured layout against
  +10.3 ps before, below 1.0's sign-off figure of +11.9 ps. Whether
  sign-off's hold figure follows the flow's was not measured (no slack run).
- Both 1.1 layouts have their worst rail and clock-cell drop at the
  macro clock buffers (BUFx12f driving one 25 fF pin), as 1.0 had; the VSS
  figure is now the worst, at the south-west column. The sizing of these
  buffers to their pins was not built in this run.
- Global route left one overflowing track on one gcell edge on both
  layouts; the router closed with no violations.

Trial: macro clock buffers sized to their pins
----------------------------------------------

On branch ``layout`` (not on main), the tree stage gave each macro clock
buffer the weakest of BUFx4, BUFx6f, BUFx8 and BUFx12f whose arrival at its
macro pin was no later than the registers of the leaves fed from the same
net plus a tolerance (``cts_macro_buffers.rpt``). With a tolerance of 5 ps
every buffer kept BUFx12f: BUFx6f arrives about 9.5 ps later and BUFx4
about 30 ps later than BUFx12f on a 25 fF pin. With 15 ps all 20 took
BUFx6f. That layout first stopped in the ECO stage (RSZ-3017: the levelling
wanted a delay buffer ahead of spine tap 4, and the spine net was held);
48b9223 on main lets that buffer go on the spine. The layout then
finished, with the flow's ECO at SS setup +12.0 ps and FF hold +0.6 ps,
against +15.6 and +6.8 ps without the sizing: the later macro pins raised
the latest branch, and the levelling added delay ahead of the others. The
sizing was not kept. On sign-off's ``parasitics`` and ``ir`` checks alone and
the own checks, that layout gave a clock-cell drop of 1.208% VDD at
``clock_macro_10_buf`` and 1.198% VSS at ``clock_macro_6_buf`` (1.281% without
the sizing), and skew of 34.8 ps at SS and 36.4 ps at FF (37.7 and 23.6
without). The drop gain is 0.07 points; the hold cost is 6 ps.

Pictures
--------

``pictures/layout-units-1.1.png`` is the unit picture of the cured layout,
made by ``make layout-picture`` on 880e55b; its title names the DEF by its
path in the build folder and the commit.
