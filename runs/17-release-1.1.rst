Run 17: release run of 1.1 (--release) and its hand-off
=======================================================

What was run
------------

The checkout of run 16 (a clean clone of main, ``build/`` linked to a
folder under /var/cache), pulled to 8b2c36a. Between a7aa701, the commit of
run 16, and 8b2c36a only documents, run records, pictures and
``runs/signoff.csv`` changed, and in ``flow/backend.mk`` the two variables
that name the drop maps which the hand-off copies (``HANDOFF_IR_RUN`` and
``HANDOFF_IR_PREFIX``); no input of synthesis, layout or sign-off changed.

First the layout targets were made on their own, to see that no stage would
be rebuilt::

   make NUM_CORES=4 build/flow/final.def build/flow/final.gds power-view

Every stage's content stamp matched and nothing ran. Then, with nothing else
on the machine::

   make NUM_CORES=14 signoff SIGNOFF_FLAGS=--release

``NUM_CORES`` sets the sign-off's thread count here (``-j 14``); it also sets
the layout tools' threads, but no layout stage ran. The make started at
00:54 UTC. The sign-off took 5,636 s (94 minutes); the timing audits behind
the clocks, sdc, constrained and exceptions checks (one for each mode at SS,
one thread each) ran from 01:23 to 02:28, the last 65 minutes of it. The
project's checks followed within a minute.

The layout is that of run 16: sign-off's report lists ``final.def``
0f18709e, ``final.gds`` c58fdf25 and ``synth.v`` 984cfb2e as its inputs.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 109 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  bench        15 of 15 items passed, 276 s
   PASS  macros       7 of 7 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  crossings    4 of 4 items passed, 441 s
   PASS  coverage     4 of 4 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 934 s
   PASS  gatesim      24 of 24 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 1600 s
   PASS  parasitics   3 of 3 items passed, 1730 s
   PASS  electrical   13 of 13 items passed, 1730 s
   FAIL  mutants      1 of 2 items passed, 1731 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  slack        42 of 42 items passed, 1733 s
   PASS  corners      11 of 11 items passed, 1734 s
   PASS  routing      6 of 6 items passed, 1819 s
   PASS  rtl          7 of 7 items passed, 1983 s
   PASS  power        3 of 3 items passed, 2104 s
   PASS  ir           2 of 2 items passed, 2499 s
   PASS  exceptions   3 of 3 items passed, 5634 s
   PASS  constrained  19 of 19 items passed, 5635 s
   PASS  clocks       13 of 13 items passed, 5635 s
   PASS  sdc          20 of 20 items passed, 5636 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL prf (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF FAIL, on the mutant score alone. A release run takes
no open row, so the one row of ``signoff/pending`` (25 of 30 mutants caught,
83.3% against 85%) fails it, as it made run 16 OPEN. The survivors are 6,
10, 11, 14 and 20, as in runs 13, 14 and 16; mutant 24 is proved equivalent.
The bench that judges them is locked for this release, so they stay listed
with their causes (``signoff/pending``, ``13-rtl-1.1.rst``).

Every other check passes, and the record check finds all 15 figures equal to
``runs/signoff.csv``, which run 16 wrote:

.. code-block:: text

   figures: bench_l1_reads_per_cycle=4 bench_copy_backs_per_cycle=2 synth_cells=69744
     die_area_um2=24186 core_area_um2=23351 cell_area_um2=11060 wire_length_um=8.1816e+05
     power_mw=35.331 period_ns=1.111 setup_slack_ns=0.018627 hold_slack_ns=0.017716
     timed_endpoints=40894 exceptions=7 excepted_endpoints=16 max_delays_ns=1.111
   record: 0 figures are not in runs/signoff.csv; 0 recorded figures were not measured;
     each of the 15 equal to its recorded value

Project checks
--------------

Run by the same make after the sign-off, on its outputs; all pass, and each
check case fails as expected on its bad input:

.. code-block:: text

   PASS skew/SS 37.5 ps (limit 80 ps) between rename.map_q[174]$_SDFFE_PP1P_/CLK at 246.6 ps and ctl.watermark_q[1]$_DFFE_PP_/CLK at 284.1 ps
   PASS skew/FF 23.3 ps (limit 80 ps) between bank.column[41].row[18].value_q$_SDFFE_PP0P_/CLK at 149.5 ps and rename.checkpoint[4].macro.macro/wclk at 172.7 ps
   PASS drop/VDD 1.040 % (limit 1.6 %) at clock_macro_11_buf (7.28 mV)
   PASS drop/VSS 0.952 % (limit 1.6 %) at clock_macro_7_buf (6.67 mV)
   PASS vt/slvt 0.26 % of cells (limit 25 %)
   PASS trace/stitched 7748 of 7748 scan flops on 16 chains
   PASS chain/0 .. chain/15: 484 or 485 flops each, every chain shifted and compared
   PASS xprop/*: 11 of 11 control outputs known in all 32 cycles after release
   case skew_unbalanced: failed as expected
   case clock_drop_hot: failed as expected
   case vt_mix_slvt_heavy: failed as expected
   case scan_enable_tied_low: failed as expected
   case reset_x_ctl_rst_dropped: failed as expected
   case usage_land_unsettled: failed as expected

Hand-off
--------

In the same checkout at 8b2c36a, after the release run::

   make NUM_CORES=4 handoff handoff-readback

It took 2.5 minutes. No view was rebuilt: their inputs are those of the
build in run 16 at 5610d8f, so ``manifest.tsv`` still names 5610d8f, the
commit at which they were written. The readback gives the same result as in
run 16, 24 passed and 3 failed, on the Liberty views' setup arc of a rising
``axi_bready`` (pessimistic against flat timing; ``handoff-views.rst``):

.. code-block:: text

   FAIL lib/ss/timing 1732 figures, 9 differ by more than 2.0 ps, 8 of them within their allowance; largest not allowed 9.44 ps at axi_bready max (view 1128.580, netlist 1138.020)
   FAIL lib/tt/timing 1732 figures, 1 differ by more than 2.0 ps; largest not allowed 6.11 ps at axi_bready max (view 1134.660, netlist 1140.771)
   FAIL lib/ff/timing 1732 figures, 1 differ by more than 2.0 ps; largest not allowed 4.47 ps at axi_bready max (view 1135.420, netlist 1139.891)
   PASS netlist/ss/setup 22.976 ps from the hand-off netlist, SPEF and func SDC, 22.97607421875 ps in the flow's report (tolerance 2.0 ps)
   PASS netlist/ff/hold 18.066 ps from the hand-off netlist, SPEF and func SDC, 18.065841674804688 ps in the flow's report (tolerance 2.0 ps)
   24 passed, 3 failed

Outcome
-------

Release 1.1 is not signed off: its release run fails on the mutant score,
the one row open since run 13, and passes every other check with figures
equal to the record. The layout, its views and its figures are those of
runs 16 and 17; they stand as the best routed database of 1.1, with the
mutant score and the ``axi_bready`` arc of the Liberty views open. No v1.1
tag was made.

Not run
-------

- Dynamic drop and electromigration are not judged by sign-off here.
- The layout was not rebuilt for this run; run 16 built it from a clean
  clone of a7aa701, and runs 15 and 16 gave the same ``final.def``.
