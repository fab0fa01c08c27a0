Run 15: macro clock buffers on rails of their own, and ECO slack margins
=======================================================================

What was run
------------

Four layouts of the release 1.1 netlist (RTL of 812fe0e, unchanged since),
each by ``make power-view gds`` (4 threads, 8 for the router) in a build
folder of its own, with the databases up to detailed placement copied from
layout A, since those stages did not change:

- A: commit 1068193, the layout of run 14 after the spine cure. Its ECO
  report equals run 14's (+15.6 ps SS setup, +6.8 ps FF hold), so it is the
  same layout.
- B: A's flow with the ECO change of a7aa701 alone (branch commit 67e8b1e):
  the ECO repairs wherever a slack is below its margin, not only where it
  fails, and keeps 20 ps of setup (was 0) and 15 ps of hold (was 5) in hand.
- C: A's flow with the tree-stage change of 01509a6 alone: each macro's two
  clock buffers go two rows below and above their pins (``MACRO_CLOCK_ROW_OFFSET``),
  so that they share no rail.
- D: both changes, commit a7aa701, which is main from this run on.

On these layouts the sign-off command's checks were run alone, each with its
own ``--out`` (so each verdict is SIGNOFF PARTIAL, and none is a sign-off):
``signoff run signoff/prf.toml --only slack`` on A, B and D, and
``--only parasitics,ir`` on C; the ``ir`` part on D was stopped to leave the
machine to the full sign-off run of D (run 16). The project's skew check ran
on the parasitics of C and D, and its clock-cell drop check on the IR
voltages of C::

    make -f checks.mk check-skew check-clock-drop SIGNOFF_OUT=build/signoff/pir \
      CHECK_IR=build/signoff/pir/ir CHECK_DEF=build/flow/final.def

A diagnostic timing session (read in the ECO's way: the ECO database, its
SPEF per corner, the constraints per corner) named the port-budget
reference register that the flow picks on A.

Not run here: equivalence, gate-level simulation, power, DRC and LVS on
these layouts; they belong to run 16. A first try of C with the buffers one
row off their pins left 3 of 10 pairs on a shared rail after legalisation
(``cts_macro_rows.rpt``), among them the pair of ``clock_macro_6_buf``, the
worst cell of run 14; it was stopped at the ECO and not measured. A try of
B's change with 12 ps of hold and 25 ps of setup in hand was built to the
ECO (flow: +16.6 ps setup, +16.8 ps hold, 505 hold buffers more) and not
signed off.

Why the ECO margins
-------------------

Sign-off's slack on A gave +23.9 ps of setup at SS but only +1.2 ps of hold
at FF (shift mode; +1.4 ps in func mode), on ``scan_in[10]`` to
``copy.rec_start_q[150]/SI``, where the flow read +6.8 ps on the same path.
The path counts from the port-budget reference register, the register whose
clock arrives nearest the mean (``runs/port-hold-and-hold-classes.rst``).
At FF the flow picked ``copy.rec_start_q[94]`` (151.0 ps) and sign-off
``usage.row[26].end_q[3]`` (146.1 ps): sign-off's own extraction puts the
clock feed about 7 ps earlier than the flow's SPEF at FF, and that moves the
pick. Hold on input paths therefore reads some 5 ps better in the flow than
in sign-off. The ECO also repaired only failing slacks, and on A the clock
levelling in the ECO took 9 ps of setup and left hold at +4.9 ps, so no
repair ran at all. With the ECO repairing to 15 ps of hold, sign-off's hold
on B is +13.7 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A (1068193)
     - B (ECO margins)
     - C (rails)
     - D (both, a7aa701)
   * - sign-off setup at SS, ps
     - +23.9 (``exe_wb_name[9]`` to ``bank.column[18].port[3].operand_q``)
     - +21.1 (``exe_wb_name[3]`` to ``bank.column[4].port[0].operand_q``)
     - not run
     - +18.6 (``exe_wb_name[1]`` to ``bank.column[23].port[2].operand_q``)
   * - sign-off hold at FF, ps
     - +1.2 (``scan_in[10]`` to ``copy.rec_start_q[150]/SI``, shift)
     - +13.7 (``rob_undo_lreg[9]`` to ``copy.undo_lreg_q[9]/D``, shift)
     - not run
     - +17.7 (``rename.group_dst_lreg_q[11]`` to ``rename.group_dst_lreg_q[4]/SI``, both modes)
   * - flow after the ECO: SS setup, FF hold, ps
     - +15.6, +6.8
     - +17.0, +18.4
     - +22.2, +9.7
     - +23.0, +18.1
   * - skew SS, FF, ps (own check)
     - 37.7, 23.6 (run 14)
     - not run
     - 34.5, 24.8
     - 37.5, 23.3
   * - IR drop VDD, VSS, % (sign-off ``ir``)
     - 1.266, 1.281 (run 14)
     - not run
     - 1.038 at ``clock_macro_11_buf``, 0.952 at ``clock_macro_7_buf``
     - run 16
   * - clock-cell drop, % (own check)
     - 1.281 at ``clock_macro_6_buf`` (run 14)
     - not run
     - 1.038 at ``clock_macro_11_buf``
     - run 16
   * - macro buffer pairs on a shared rail
     - not counted
     - not counted
     - 0 of 10
     - 0 of 10
   * - placed cells
     - 88,338
     - 89,357
     - 88,131
     - 89,102
   * - hold buffers
     - 1,240
     - 2,259
     - 1,499
     - 2,470
   * - repair
     - 19,297
     - 19,297
     - 19,268
     - 19,268
   * - placed area with macros, um2
     - 12,167
     - 12,247
     - 12,100
     - 12,175
   * - wire length after the ECO, um
     - 816,706
     - 817,771
     - 817,041
     - 818,161

Global route: the final congestion report of every layout shows no
overflow; its last logged extra iteration had 1 track short on A and B and
24 on C and D. The router closed every layout with no violations, in the
routing stage and in the ECO.

Counts and areas come from ``scripts/cell_census.py`` on each
``final.def``, wire length from the ECO stage's router log.

Reading
-------

- Rails: with each macro's buffers four or more rows apart, the worst
  clock-cell drop falls from 1.281% to 1.038%, below 1.0's 1.279%, and the
  worst drop of either rail moves off the south-west column; VSS falls from
  1.281% to 0.952%. Skew stays within 3 ps of A.
- ECO margins: sign-off's FF hold rises from +1.2 ps to +13.7 ps (B) and
  +17.7 ps (D), above 1.0's +11.9 ps, for about 1,000 hold buffers more
  (80 um2). Sign-off's SS setup stays above 1.0's +17.9 ps, at +18.6 ps on D;
  the flow's setup figure lay 8.3 ps under sign-off's on A, 4.1 ps under
  on B and 4.4 ps over on D, so setup has no fixed offset to cover. The
  ECO's 20 ps of setup margin resized 14 cells on B and changed little.
- D has about 1,230 hold buffers more than A and 385 more than 1.0
  (2,085); its placed cells and area stay under 1.0's (94,095, 12,704 um2).
- A margin of 15 ps in the flow left 13.7 to 17.7 ps at sign-off here; the
  difference in the reference pick is not cured, only covered.
