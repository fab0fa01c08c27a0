Full sign-off with the whole record
===================================

``signoff run signoff/prf.toml -j 6 --record --out build/signoff/full``,
then ``make -f checks.mk checks check-cases SIGNOFF_OUT=build/signoff/full``
(the recipe of ``make signoff``), on a clean checkout of f938d55, with the
build folder of runs 08 and 09. Since 606f56d only documents and the
hand-off had changed. The sign-off judged the same files as runs 08 and 09
(``final.def`` 33eba0b4, ``final.gds`` 87d9be56, ``synth.v`` dbe75f0b). The
make rules of the layout were not used, because the intermediate databases
in that build folder had been disturbed (``09-release.rst``); the final
layout had not. The sign-off took 89 minutes and wrote ``runs/signoff.csv``
with every figure, the four of the audit checks included.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  crossings    4 of 4 items passed, 457 s
   PASS  bench        15 of 15 items passed, 583 s
   PASS  lvs          7 of 7 items passed, 1089 s
   PASS  coverage     4 of 4 items passed, 1579 s
   PASS  macros       7 of 7 items passed, 1803 s
   PASS  electrical   13 of 13 items passed, 2144 s
   PASS  parasitics   3 of 3 items passed, 2153 s
   PASS  slack        42 of 42 items passed, 2155 s
   PASS  corners      11 of 11 items passed, 2156 s
   PASS  power        3 of 3 items passed, 2393 s
   PASS  rtl          7 of 7 items passed, 2407 s
   PASS  routing      6 of 6 items passed, 2637 s
   PASS  ir           2 of 2 items passed, 2920 s
   PASS  gatesim      24 of 24 items passed, 3189 s
   PASS  drc          3 of 3 items passed, 3273 s
   PASS  mutants      2 of 2 items passed, 3472 s
   PASS  exceptions   3 of 3 items passed, 5360 s
   PASS  constrained  19 of 19 items passed, 5361 s
   PASS  clocks       13 of 13 items passed, 5361 s
   PASS  sdc          20 of 20 items passed, 5362 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_l1_reads_per_cycle=4 bench_copy_backs_per_cycle=2 synth_cells=73440 die_area_um2=24186 core_area_um2=23351 cell_area_um2=11589 wire_length_um=8.8673e+05 power_mw=36.121 period_ns=1.111 setup_slack_ns=0.017913 hold_slack_ns=0.011901 timed_endpoints=40894 exceptions=7 excepted_endpoints=16 max_delays_ns=1.111
   SIGNOFF PASS prf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks after the run:

.. code-block:: text

   PASS skew/SS 50.5 ps (limit 80 ps) between bank.column[41].row[30].value_q$_SDFFE_PP0P_/CLK at 253.9 ps and copy.rec_start_q[92]$_SDFFE_PP0P_/CLK at 304.4 ps
   PASS skew/FF 60.0 ps (limit 80 ps) between ctl.rdata_q[1]$_DFFE_PP_/CLK at 139.7 ps and usage.row[21].end_q[4]$_SDFFE_PP0P_/CLK at 199.7 ps
   PASS drop/VDD 1.279 % (limit 1.6 %) at clock_macro_10_buf (8.95 mV)
   PASS drop/VSS 0.975 % (limit 1.6 %) at clock_macro_7_buf (6.82 mV)
   PASS vt/slvt 0.48 % of cells (limit 25 %)
   PASS trace/stitched 7748 of 7748 scan flops on 16 chains
   note: chain lengths 484 to 485, 7748 flops
   scan_chains_shifting 16 (PASS chain/0 to chain/15)
   PASS simulation exit 0, no error reported          (four-state reset run, 0 unknown controls)
   case skew_unbalanced: failed as expected
   case clock_drop_hot: failed as expected
   case vt_mix_slvt_heavy: failed as expected
   case scan_enable_tied_low: failed as expected
   case reset_x_ctl_rst_dropped: failed as expected

This is the sign-off of the block: SIGNOFF PASS, with every own check passing.
