Run 16: full sign-off of release 1.1 (--record)
===============================================

What was run
------------

A clean clone of main at a7aa701, with ``build/`` linked to an empty folder
under /var/cache, and the whole recipe from synthesis to the sign-off and
the project's checks::

   make NUM_CORES=4 signoff

``make signoff`` runs ``signoff run signoff/prf.toml -j 4 --record --out
build/signoff/full`` and then ``make -f checks.mk checks check-cases`` on
its outputs. The make started at 20:50 UTC; the layout stages took about
18 minutes, the sign-off 7,065 s (118 minutes, ending at 23:06) and the
project's checks a few minutes more. Nothing else ran on the machine
meanwhile, apart from drawing pictures from files.

The layout is the same as layout D of run 15: ``final.def`` has the same
SHA-256 (0f18709e) in both build folders. ``final.gds`` c58fdf25,
``synth.v`` 984cfb2e.

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  placement    4 of 4 items passed, 119 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  crossings    4 of 4 items passed, 922 s
   PASS  lvs          7 of 7 items passed, 1041 s
   PASS  equiv        6 of 6 items passed, 1618 s
   PASS  electrical   13 of 13 items passed, 2589 s
   PASS  parasitics   3 of 3 items passed, 2594 s
   PASS  slack        42 of 42 items passed, 2598 s
   PASS  corners      11 of 11 items passed, 2599 s
   PASS  macros       7 of 7 items passed, 2658 s
   PASS  power        3 of 3 items passed, 2940 s
   PASS  coverage     4 of 4 items passed, 3543 s
   PASS  bench        15 of 15 items passed, 3652 s
   PASS  ir           2 of 2 items passed, 4115 s
   PASS  rtl          7 of 7 items passed, 4252 s
   PASS  routing      6 of 6 items passed, 4899 s
   PASS  gatesim      24 of 24 items passed, 6293 s
   PASS  drc          3 of 3 items passed, 6317 s
   OPEN  mutants      1 of 2 items passed, 7028 s
   PASS  exceptions   3 of 3 items passed, 7062 s
   PASS  constrained  19 of 19 items passed, 7063 s
   PASS  clocks       13 of 13 items passed, 7064 s
   PASS  sdc          20 of 20 items passed, 7065 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prf (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN, not a pass: the mutants check is below its
bar (25 of 30, 83.3% against 85%; control 20 of 20), which is the row open
in ``signoff/pending``. The survivors are 6, 10, 11, 14 and 20, the same as
in runs 13 and 14 (mutant 24 is proved equivalent). Every other check
passes. The 15 figures went to ``runs/signoff.csv`` (committed in 5610d8f).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (1.1)
     - Release run 11 (1.0)
   * - setup at SS
     - +18.6 ps, ``exe_wb_name[1]`` to ``bank.column[23].port[2].operand_q/D`` (func)
     - +17.9 ps
   * - hold at FF
     - +17.7 ps, ``rename.group_dst_lreg_q[11]`` to ``rename.group_dst_lreg_q[4]/SI`` (func and shift)
     - +11.9 ps
   * - power in the workload run, TT
     - 35.33 mW, of it 16.29 mW in the macros, 5.86 mW clock, 1.35 mW leakage
     - 36.12 mW, 16.29 mW in the macros
   * - IR drop VDD, VSS at the virus power
     - 1.040% at ``clock_macro_11_buf``, 0.952% at ``clock_macro_7_buf``
     - 1.279%, 0.975%
   * - the same at 1.25 times (scaled, not simulated)
     - 1.30%, 1.19%
     - 1.60%, 1.22%
   * - clock-cell drop (own check)
     - 1.040% at ``clock_macro_11_buf`` (1.30% at 1.25 times, scaled)
     - 1.279% at ``clock_macro_10_buf``
   * - core skew SS, FF (own check)
     - 37.5 ps (``rename.map_q[174]`` to ``ctl.watermark_q[1]``), 23.3 ps (``bank.column[41].row[18].value_q`` to ``rename.checkpoint[4].macro.macro/wclk``)
     - 50.5, 60.0 ps
   * - clock slew, port-register spread
     - 27.2 ps at TT, 18.7 ps at SS
     - 31.5 ps, 28.1 ps
   * - synthesized cells (sign-off's count)
     - 69,744
     - 73,440
   * - placed cells, cell area (sign-off)
     - 85,878, 11,060 um2
     - not in the record, 11,589 um2
   * - wire length
     - 818,162 um
     - 886,728 um
   * - SLVT share (own check)
     - 0.26%
     - 0.48%
   * - scan chains (own check)
     - 16 of 16 shift, 484 or 485 flops each
     - the same
   * - control outputs known after reset (own check)
     - 11 of 11
     - 11 of 11

The project's checks after the run all pass (skew, clock-cell drop, SLVT,
scan chains, the four-state reset run), and each of its check cases fails
as expected on its bad input.

Drop maps of this run, on the scale of the earlier maps (0 to 16.8 mV,
``scripts/ir_map.py``):

.. image:: pictures/ir-5-VDD.png

.. image:: pictures/ir-5-VSS.png

Hand-off
--------

In the same checkout, pulled to 5610d8f (which adds the record's
``runs/signoff.csv`` and points the hand-off's drop maps at this run's maps,
``runs/pictures/ir-5-*.png``; no layout input changed, and the stages were
not rebuilt)::

   make NUM_CORES=4 handoff handoff-readback

The views were built in about 8 minutes; ``manifest.tsv`` names 5610d8f with
a clean tree and 21 files, among them ``prf.def`` (0f18709e, the layout
above) and ``prf.gds`` (c58fdf25). The readback gives 24 passed and 3
failed, the same three as on release 1.0 (``11-release.rst``): the Liberty
views' setup arc of a rising ``axi_bready`` reads 9.44, 6.11 and 4.47 ps
below flat timing at SS, TT and FF (pessimistic), outside the 2 ps
tolerance. Flat timing of the hand-off netlist with its SPEF equals the
flow's report at SS and FF for setup and hold within 0.01 ps, and the
``rn_valid`` and ``rn_dst_valid`` arcs stand within their allowances (4.58 ps
at most). The target fails, as on 1.0.

.. code-block:: text

   FAIL lib/ss/timing 1732 figures, 9 differ by more than 2.0 ps, 8 of them within their allowance; largest not allowed 9.44 ps at axi_bready max (view 1128.580, netlist 1138.020)
   FAIL lib/tt/timing 1732 figures, 1 differ by more than 2.0 ps; largest not allowed 6.11 ps at axi_bready max (view 1134.660, netlist 1140.771)
   FAIL lib/ff/timing 1732 figures, 1 differ by more than 2.0 ps; largest not allowed 4.47 ps at axi_bready max (view 1135.420, netlist 1139.891)
   PASS netlist/ss/setup 22.976 ps from the hand-off netlist, SPEF and func SDC, 22.97607421875 ps in the flow's report (tolerance 2.0 ps)
   PASS netlist/ff/hold 18.066 ps from the hand-off netlist, SPEF and func SDC, 18.065841674804688 ps in the flow's report (tolerance 2.0 ps)
   24 passed, 3 failed

Not run
-------

- The release run did not finish. It was started at 23:14 in the same
  checkout at 5610d8f, with run 16's outputs copied aside first, as
  ``signoff run signoff/prf.toml -j 10 --release --out build/signoff/full``.
  By 00:37, when the work had to land, 22 checks had passed, mutants had
  failed (25 of 30; under ``--release`` an open row fails), and the timing
  audits behind the clocks, sdc, constrained and exceptions checks and the
  record check were still running. That run has no verdict, and it could
  not have given SIGNOFF PASS while the mutants row is open.
- Dynamic drop and electromigration are not judged by sign-off here.
