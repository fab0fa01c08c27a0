Two copy-backs a lane, per-corner port timing, and a full sign-off
=================================================================

Three changes went into this layout. The copy-back lanes now hold two
records each and land one a cycle (8af9133, specification 3d06211 and
640f7bd), which meets the requirement of two copy-backs a cycle from a live
set split over both banks. The layout stages time each corner in a mode of
its own, so that the port budgets take sign-off's reference register, and
the ECO no longer pads input paths beyond its normal margin (0101fe5). The
scan stitch keeps each clock branch together (dda11de). The last two are
recorded in ``port-hold-and-hold-classes.rst``.

Layout E: the new RTL on the old flow
-------------------------------------

Before the flow changes had landed, the copy-back RTL was laid out with the
flow of 9a67651 in a build folder of its own, to see whether the second
record slots cost timing. Synthesis gave 73,450 cells and 7,752 registers
(71,709 and 7,584 before), and the start utilization rose from 46.17% to
47.10%. Sign-off's slack and electrical checks passed
(``--only slack,electrical``):

.. code-block:: text

   pass setup/func/SS 0.013445 ns (at least 0), exe_wb_name[2] to bank.entry[2].gate.gate/ENA
   pass setup/func/TT 0.14376 ns (at least 0), exe_wb_valid[1] to l2.bank[1].low.macro/ren_in
   pass hold/func/FF 0.006336 ns (at least 0), exe_wb_data[50] to bank.column[50].port[2].operand_q$_SDFFE_PP0P_/D

The new path from ``exe_wb_valid`` through the landing to the macro's read
enable is the worst at TT, with 144 ps, and is not among the worst at SS.
The old ECO still padded 122 input paths on this layout.

Layout of run 08
----------------

``make gds`` on a fresh clone of 1250da7 with its build folder under
/var/cache, 4 threads and 8 for the router, in about 20 minutes on a loaded
machine. The flow's own timing, each corner in its own mode:

.. list-table:: Flow timing of the run 08 layout, ps
   :header-rows: 1

   * - Point
     - SS setup
     - FF hold
   * - after the tree
     - +23.0
     - +9.9
   * - after global route
     - +23.3
     - +10.1
   * - after detailed route
     - +12.5
     - -0.1
   * - after the ECO
     - +12.5
     - +8.7

The ECO buffered no input path beyond its 5 ps hold margin; its worst input
hold went from -0.1 to +8.7 ps. Global route ended without overflow and
detailed route without violations. The census of the routed cells is in
doc/plan.rst ('Block and sizes'): 94,095 placed cells with 2,085 hold
buffers, against 2,642 hold buffers on layout C.

Sign-off run 08
---------------

``make signoff NUM_CORES=6`` in the same clone, after a pull of 14808fc (a
run record only), so that no stage was rebuilt. It ran ``signoff run
signoff/prf.toml -j 6 --record`` and the project's own checks, and took 110
minutes. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  bench        15 of 15 items passed, 931 s
   PASS  coverage     4 of 4 items passed, 1060 s
   PASS  lvs          7 of 7 items passed, 1104 s
   PASS  power        3 of 3 items passed, 1686 s
   PASS  ir           2 of 2 items passed, 2301 s
   PASS  electrical   13 of 13 items passed, 2515 s
   PASS  slack        42 of 42 items passed, 2532 s
   PASS  gatesim      24 of 24 items passed, 2824 s
   PASS  drc          3 of 3 items passed, 2902 s
   PASS  mutants      2 of 2 items passed, 3167 s
   ERROR sdc          0 of 1 items passed, 6264 s
           error run: openroad had not finished after 60 minutes ...; see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 6264 s
   ERROR clocks       0 of 1 items passed, 6264 s
   ERROR constrained  0 of 1 items passed, 6264 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       11 figures were written to runs/signoff.csv, not compared
   figures: bench_l1_reads_per_cycle=4 bench_copy_backs_per_cycle=2 synth_cells=73440 die_area_um2=24186
     core_area_um2=23351 cell_area_um2=11589 wire_length_um=8.8673e+05 power_mw=36.121 period_ns=1.111
     setup_slack_ns=0.017913 hold_slack_ns=0.011901
   SIGNOFF FAIL prf (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

(Lines of the other passing checks left out: size, placement, structure,
grid, crossings, macros, rtl, parasitics, corners, routing.)

The run is not a sign-off. Its four failed checks share one timing session,
the port audit at SS of each mode, which sign-off stopped at its time-out of
60 minutes. The audit's table shows it had walked 763 of the 867 ports in
its second pass when it was stopped, so it needed about 70 minutes, where
run 07's had finished inside the limit. We gave the sign-off three times
its time-outs (``patience = 3`` in signoff/prf.toml, 606f56d) and ran again
as the release run 09. Nothing in the design was changed for it.

Every other check passed. The figures, all from run 08:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 07 (layout C)
   * - worst setup, SS, func
     - +17.9 ps, ``exe_wb_name[11]`` to an operand register
     - +18.4 ps
   * - worst setup, SS, shift
     - +870.8 ps
     - +960.2 ps
   * - worst hold, FF, func and shift
     - +11.9 ps
     - +11.1 ps
   * - power in the workload run (TT)
     - 36.12 mW, 16.29 mW of it in the macros
     - 35.67 mW
   * - IR drop at the virus power (estimate)
     - 1.279% VDD (8.95 mV), 0.975% VSS (6.82 mV)
     - 1.295% VDD, 1.03% VSS
   * - the same at 1.25 times the power, against 3%
     - 1.60% VDD, 1.22% VSS
     - 1.62%, 1.29%
   * - copy-backs a cycle, split live set (mispredict run)
     - 2.000
     - not measured (one every other cycle a lane)
   * - reads a cycle (workload run)
     - 4.000
     - 4.000
   * - mutants
     - 28 of 30, 20 of 20 in control
     - 22 of 30
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - synthesized cells, placed cells
     - 73,440, 90,871
     - 71,699, 90,952

The two mutants left are 6 and 9, the ones the bench record
(``bench-closure.rst``) argues are equivalent under legal inputs.

Own checks
----------

``make checks`` after the sign-off run, on its netlist, parasitics and
voltages:

.. code-block:: text

   PASS skew/SS 50.5 ps (limit 80 ps) between bank.column[41].row[30].value_q$_SDFFE_PP0P_/CLK at 253.9 ps
        and copy.rec_start_q[92]$_SDFFE_PP0P_/CLK at 304.4 ps
   PASS skew/FF 60.0 ps (limit 80 ps) between ctl.rdata_q[1]$_DFFE_PP_/CLK at 139.7 ps
        and usage.row[21].end_q[4]$_SDFFE_PP0P_/CLK at 199.7 ps
   PASS drop/VDD 1.279 % (limit 1.6 %) at clock_macro_10_buf (8.95 mV)
   PASS drop/VSS 0.975 % (limit 1.6 %) at clock_macro_7_buf (6.82 mV)
   PASS vt/slvt 0.48 % of cells (limit 25 %)
   PASS trace/stitched 7748 of 7748 scan flops on 16 chains
   note: chain lengths 484 to 485, 7748 flops
   PASS simulation exit 0, no error reported          (four-state reset run, 0 unknown controls)
   case skew_unbalanced: failed as expected
   case clock_drop_hot: failed as expected
   case vt_mix_slvt_heavy: failed as expected
   case scan_enable_tied_low: failed as expected
   case reset_x_ctl_rst_dropped: failed as expected

Skew rose from 23.7 and 28.0 ps on layout C to 50.5 and 60.0 ps. At FF the
control clock's 86 registers arrive first (139.7 to 142.6 ps), while the
core clock reaches its registers from 148.1 to 199.7 ps. The skew stays
inside the 80 ps target, but we have not traced why the spread of the core
clock grew; the scan stitch by branch and the tree stage's repair on the
per-corner modes both changed in this layout.

IR maps of this layout on the scale of the earlier maps (0 to 16.8 mV),
made by ``scripts/ir_map.py`` from run 08's voltages:

.. image:: pictures/ir-4-VDD.png

.. image:: pictures/ir-4-VSS.png

Not run or not judged
---------------------

- The sign-off checks clocks, sdc, constrained and exceptions did not run to
  the end in run 08; run 09 judges them.
- The readback of the hand-off views was made on layout C
  (``handoff-views.rst``), and is made again on this layout with the release.
