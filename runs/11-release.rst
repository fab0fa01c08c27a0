Release run 11: release 1.0
===========================

Commit 4b99671, a clean checkout, at 6 threads. Since f938d55, which full
run 10 signed off with ``--record``, only documents and the run record
changed (``README.md``, ``doc/integration.rst``, ``runs/``). The checkout's
build folder under /var/cache holds the layout that runs 08 to 10 judged.
Its intermediate layout databases had been disturbed before run 10
(``runs/09-release.rst``), so, as for run 10, the recipe of ``make signoff
SIGNOFF_FLAGS=--release`` was run directly rather than through the layout's
make rules::

   signoff run signoff/prf.toml -j 6 --release --out build/signoff/full
   make -f checks.mk checks check-cases SIGNOFF_OUT=build/signoff/full

The sign-off judged the same files as runs 08 to 10, by SHA-256:
``final.def`` 33eba0b4, ``final.gds`` 87d9be56, ``synth.v`` dbe75f0b. It
ran from 02:12 to 03:47 (95 minutes), the project's checks until 03:53.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  crossings    4 of 4 items passed, 404 s
   PASS  grid         7 of 7 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 890 s
   PASS  lvs          7 of 7 items passed, 1433 s
   PASS  bench        15 of 15 items passed, 1475 s
   PASS  macros       7 of 7 items passed, 1709 s
   PASS  electrical   13 of 13 items passed, 1861 s
   PASS  parasitics   3 of 3 items passed, 1861 s
   PASS  slack        42 of 42 items passed, 1864 s
   PASS  corners      11 of 11 items passed, 1866 s
   PASS  coverage     4 of 4 items passed, 1894 s
   PASS  rtl          7 of 7 items passed, 1931 s
   PASS  power        3 of 3 items passed, 1987 s
   PASS  gatesim      24 of 24 items passed, 2470 s
   PASS  ir           2 of 2 items passed, 2553 s
   PASS  routing      6 of 6 items passed, 2874 s
   PASS  drc          3 of 3 items passed, 2891 s
   PASS  mutants      2 of 2 items passed, 3160 s
   PASS  exceptions   3 of 3 items passed, 5710 s
   PASS  constrained  19 of 19 items passed, 5710 s
   PASS  clocks       13 of 13 items passed, 5710 s
   PASS  sdc          20 of 20 items passed, 5711 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_l1_reads_per_cycle=4 bench_copy_backs_per_cycle=2 synth_cells=73440 die_area_um2=24186
     core_area_um2=23351 cell_area_um2=11589 wire_length_um=8.8673e+05 power_mw=36.121 period_ns=1.111
     setup_slack_ns=0.017913 hold_slack_ns=0.011901 timed_endpoints=40894 exceptions=7 excepted_endpoints=16
     max_delays_ns=1.111
   SIGNOFF PASS prf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 15 figures of ``runs/signoff.csv`` (written
by run 10) and found each equal to this run's. Items of the report, for the
figures that the README quotes:

.. code-block:: text

   clocks port_skew/func/SS/clk  0.028126 ns (at most 0.05555), bank.column[41].row[30].value_q$_SDFFE_PP0P_/CLK
                                 at 0.2456, mean 0.2737; 0 of 7664 port registers over
   clocks slew/func/TT           31.481 ps (at most 60), copy.rec_start_settled_q[49]$_SDFFE_PP1P_/CLK; 0 of 7752 pins over
   ir drop/VDD                   1.279 % (at most 2.4), 8.95 mV at clock_macro_10_buf (16.956, 75.33)
   ir drop/VSS                   0.97486 % (at most 2.4), 6.82 mV at clock_macro_7_buf (31.104, 17.28)
   power total                   36.12 mW on the run test=workload, mode func, corner TT
   mutants all                   93.333 % (at least 85), 28 of 30 caught
   mutants control               100 % (at least 70), 20 of 20 caught
   coverage lines                100 % (at least 90), 787 of 787 covered
   coverage branches             100 % (at least 90), 284 of 284 covered

Setup is +17.9 ps at SS in the functional mode and +870.8 ps in the shift
mode; hold is +11.9 ps at FF in both. Every figure of the report equals run
10's. The IR figures are estimates on the plan's 1.5 mW a macro and its
activity rule ('Power-virus activity'); at 1.25 times the virus power they
are 1.60% VDD and 1.22% VSS against 3%.

Project checks
--------------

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
   scan_chains_shifting 16
   reset_unknown_controls 0
   case skew_unbalanced: failed as expected
   case clock_drop_hot: failed as expected
   case vt_mix_slvt_heavy: failed as expected
   case scan_enable_tied_low: failed as expected
   case reset_x_ctl_rst_dropped: failed as expected

``runs/skew-trace.rst`` traces the skew's rise since layout C to the routed
clock spine.

Hand-off
--------

``make handoff handoff-readback`` ran in the same checkout at 4 threads,
from 03:20 to 03:30, into an emptied ``build/handoff``, with the layout's
files passed to make with ``-o`` so that no layout stage ran::

   make -o build/flow/final.odb -o build/flow/final.def -o build/flow/final.gds \
        -o build/flow/final.v -o build/flow/reports/eco_timing.rpt NUM_CORES=4 handoff handoff-readback

The manifest names commit 4b99671 with a clean tree and the layout database
e42c4905. Every one of its 21 views has the same SHA-256 as in the build
from c7efcdb that ``runs/handoff-views.rst`` describes. The readback gives
the same result, 24 passed and 3 failed:

.. code-block:: text

   FAIL lib/ss/timing 1732 figures, 6 differ by more than 2.0 ps, 3 of them within their allowance;
        largest not allowed 9.89 ps at axi_bready max (view 1107.710, netlist 1117.605)
   FAIL lib/tt/timing ... largest not allowed 6.40 ps at axi_bready max (view 1120.690, netlist 1127.087)
   FAIL lib/ff/timing ... largest not allowed 4.59 ps at axi_bready max (view 1123.630, netlist 1128.219)
   PASS netlist/ss/setup 12.477 ps from the hand-off netlist, SPEF and func SDC, 12.47705078125 ps in the flow's report
   PASS netlist/ff/hold 8.709 ps from the hand-off netlist, SPEF and func SDC, 8.708633422851562 ps in the flow's report
   PASS gds/cells 459589 instances of the DEF's 221 masters, 459589 components in the DEF
   24 passed, 3 failed

The three failures are the timing views' rising-input setup arc at
``axi_bready``, 4.6 to 9.9 ps pessimistic against flat timing; the
addendum of ``runs/handoff-views.rst`` traces it into the view writer. It
stays open. The flow's own figures read by the netlist check (12.5 ps setup
at SS, 8.7 ps hold at FF) are the flow's timing of the ECO stage, not
sign-off's (17.9 and 11.9 ps).

Rebuild from an empty folder
----------------------------

After the run, a fresh clone of 4b99671 with no build folder was built with
``make NUM_CORES=4 gds``, from synthesis to GDS, in 17.5 minutes (03:55 to
04:12, with the CI dry run beside it):

.. code-block:: text

   33eba0b4e386716aebccef378f69ed74edb535f2d453c476d3f5dbe2b316bce1  build/flow/final.def
   27f898a553bccf33ce08d629cd47c7f52a5b8a5877cb9b9a71f32594ff175f83  build/flow/final.gds
   dbe75f0bfbf9afdd7ab61cbaf7d8b983e96411e9411522f024d545041063ba87  build/flow/synth.v

The netlist and the routed DEF are the released ones byte for byte. The
GDS differs from the released one (87d9be56) in 2,032 bytes, all in the
dates of its 254 library and structure records: with those dates set to
zero, both files read record by record give the same SHA-256, 1bb6ecd3.
The merge script now writes no dates (``scripts/merge_gds.py``, after this
release), and two merges of the same DEF gave that same file, 1bb6ecd3. A
build of 4b99671 itself still writes the date of the build.

Not run
-------

- ``make gds`` of the rebuild was not followed by a sign-off run; its DEF
  and netlist are the files that run 11 judged, and its GDS differs only in
  dates.
- ``make handoff`` wrote the IR maps from run 08 (``runs/pictures/ir-4-*``),
  whose figures equal this run's; the maps of this run were not drawn.
