Run 19: release run of 1.1 (--release) and its hand-off
=======================================================

What was run
------------

The checkout of run 18 (a clean clone of main, ``build/`` linked to a folder
under /var/cache), pulled to 74545a1. Between d199237, the commit of run 18,
and 74545a1 only run records, the design review and ``runs/signoff.csv``
(which run 18 wrote) changed. With nothing else on the machine but two short
simulator checks of the bench during the timing audits::

   make NUM_CORES=14 signoff SIGNOFF_FLAGS=--release

No layout stage ran. The make started at 06:45 UTC; the sign-off took
5,294 s (88 minutes), and the project's checks followed within three
minutes. Sign-off's report lists ``final.def`` 0f18709e, ``final.gds``
c58fdf25, ``synth.v`` 984cfb2e and ``tb/prf_tb.sv`` 91ac6697 as inputs, the
layout of runs 16 to 18.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  coverage     4 of 4 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 1045 s
   PASS  gatesim      24 of 24 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1712 s
   PASS  slack        42 of 42 items passed, 1723 s
   PASS  power        3 of 3 items passed, 2200 s
   PASS  ir           2 of 2 items passed, 2648 s
   PASS  sdc          20 of 20 items passed, 5294 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From the report:

.. code-block:: text

   mutants all        90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   setup/func/SS      0.018627 ns (at least 0), exe_wb_name[1] to bank.column[23].port[2].operand_q$_SDFFE_PP0P_/D
   hold/func/FF       0.017716 ns (at least 0), rename.group_dst_lreg_q[11]$_SDFF_PP0_/QN to rename.group_dst_lreg_q[4]$_SDFF_PP0_/SI
   power total        35.29 mW on the run test=workload, mode func, corner TT
   drop/VDD           1.0413 % (at most 2.4), 7.29 mV at clock_macro_11_buf (16.956, 75.87)
   drop/VSS           0.95257 % (at most 2.4), 6.67 mV at clock_macro_7_buf (31.104, 17.28)
   record power_mw    35.291, recorded as 35.291 (within 0.706)

Every one of the 15 recorded figures equals run 18's. The project's checks
after it all pass: skew 37.5 ps at SS and 23.3 ps at FF, clock-cell drop
1.041% (VDD at ``clock_macro_11_buf``), SLVT 0.26% of cells, 16 of 16 scan
chains shifting, no control output unknown after reset, and all six check
cases fail as expected.

Against run 16, the last full run on the same layout, only the power
(35.33 to 35.29 mW) and the drops that follow it moved (VDD 1.040 to
1.041%, VSS 0.952 to 0.953%, clock cells 1.040 to 1.041%), because the
revised bench's workload run writes other data (``runs/18-bench-1.1.rst``).
Every margin of 1.0 is kept as run 16 gave it.

Not run in this record: sign-off on a layout rebuilt from an empty build
folder (the layout stages' content stamps matched those of a7aa701, whose
rebuild from empty is recorded in run 16).

Hand-off
--------

``make NUM_CORES=4 handoff handoff-readback`` in the same checkout, right
after the release run, 7.7 minutes. The views were written again (the
workload activity follows the revised bench), and the manifest names the
release commit:

.. code-block:: text

   wrote build/handoff/manifest.tsv: 21 files, commit 74545a17e1a8, tree clean
   FAIL lib/ss/timing 1732 figures, 9 differ by more than 2.0 ps, 8 of them within their allowance; largest not allowed 9.44 ps at axi_bready max (view 1128.580, netlist 1138.020)
   FAIL lib/tt/timing 1732 figures, 1 differ by more than 2.0 ps; largest not allowed 6.11 ps at axi_bready max (view 1134.660, netlist 1140.771)
   FAIL lib/ff/timing 1732 figures, 1 differ by more than 2.0 ps; largest not allowed 4.47 ps at axi_bready max (view 1135.420, netlist 1139.891)
   24 passed, 3 failed

The three failures are the Liberty views' setup arc at ``axi_bready``, the
same figures as in runs 16 and 17 and pessimistic on the safe side; it stays
open as in 1.0 (``runs/handoff-views.rst``). The manifest gives
``prf.def`` 0f18709e and ``prf.gds`` c58fdf25, the files that sign-off
judged. The drop maps that the hand-off carries are still those of run 16
(``runs/pictures/ir-5-*``), whose worst drops differ from run 19's by 0.001
points.

Continuous integration
----------------------

A dry run of the landing checks on c98b634 (later commits change documents
only): a fresh clone, ``env -i`` with an empty ``HOME`` and ``CI=true``,
``.ci/run``: 5 passed, 0 failed, in 18 minutes. The function step takes
longer than before (15 minutes in the last dry run in all), because the
mutant runs now include the longer release run.
