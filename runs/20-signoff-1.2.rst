Run 20: release 1.2 by ECO, its layout and full sign-off (--record)
==================================================================

What was run
------------

A clean clone of main, ``build/`` linked to a new folder under /var/cache
that held a copy of the 1.1 layout folder (``build/flow``) of main's build,
which ``make NUM_CORES=4 gds`` had rebuilt from an empty folder at 09:25 to
09:52 UTC the same day (``final.def`` 0f18709e, ``synth.v`` 984cfb2e, the
database of release 1.1). Every stage's stamp matched, so no 1.1 stage ran
again. Then, at fe4194a::

   make NUM_CORES=14 signoff

It made the patched sources (``make eco-sources``: ``eco/rtl.patch``,
``eco/model.patch``, ``eco/bench.patch``, ``eco/xprop.patch``), synthesized
the patched RTL (``build/eco/synth/synth.v``, 69,042 cells by synthesis's
own count, one register more than 1.1), ran the ECO stage on 1.1's final
database and merged the GDS, then started both sign-offs side by side at
7 threads each.

The ECO stage took under two minutes (``flow/overflow_eco.tcl``; report
``build/eco/layout/reports/overflow_eco.rpt``). It gave the same
``final.def`` (1fb115a3) as two earlier runs of the stage in other build
folders that day.

.. code-block:: text

   cells added:
     ctl.log_overflow$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_R  at (250.236, 23.220) R0, 1.41 um from its pins' centre, 13 fillers removed
     ctl.eco_overflow_inv           INVx1_ASAP7_75t_R   at (250.236, 22.140) R0, 0.43 um from its pins' centre, 2 fillers removed
     ctl.eco_overflow_set           AO21x1_ASAP7_75t_R  at (279.612, 23.220) R0, 0.17 um from its pins' centre, 4 fillers removed
     ctl.eco_overflow_next          OA21x2_ASAP7_75t_R  at (257.580, 22.950) MX, 0.08 um from its pins' centre, 4 fillers removed
     ctl.eco_read_30                AO21x1_ASAP7_75t_R  at (295.164, 24.300) R0, 0.10 um from its pins' centre, 4 fillers removed
     hold at ctl.log_overflow$_SDFFE_PP0P_/D on estimated wires: 74.2 ps
     hold at ctl.log_overflow$_SDFFE_PP0P_/SI on estimated wires: 21.9 ps
     hold at ctl.log_valid$_SDFFE_PP0P_/SI on estimated wires: 20.9 ps
     hold at ctl.rdata_q[30]$_DFFE_PP_/D on estimated wires: 40.3 ps
   hold buffers added: 0
   nets routed again: 14
   router violations 0

Seven fillers fill the rests of the runs that the cells took (prefix
``ECO_FILLER_``). The flow's worst slacks on the extracted wires are the
same before and after the ECO (setup +23.0 ps at SS, hold +18.1 ps at FF);
the paths through the pins that it touched are in ``doc/plan.rst``.

.. image:: pictures/layout-units-1.2.png

The out-of-memory stop
----------------------

Release 1.1's sign-off (``signoff/prf.toml``) ran to its end: SIGNOFF PASS,
28 passed, with every recorded figure equal to ``runs/signoff.csv`` (the
file did not change). Release 1.2's (``signoff/prf_eco.toml``) was stopped
about 15 minutes in by the kernel's out-of-memory killer (exit 137; a
10.4 GB sign-off process, with the other run's on the same 47 GB), after
lock, size, structure, placement, grid, design, crossings and equivalence
had passed. The make then ran the own checks of both; those of 1.2 failed
on the drop check, which had no drop figures to read.

Release 1.2's sign-off was run again alone, in the same checkout and on the
same build, with the command that the make runs::

   signoff run signoff/prf_eco.toml -j 14 --record --out build/signoff/eco

Two sign-offs side by side need more memory than this machine has, so the
``signoff`` target now runs them one after the other, each on all the
threads (a later commit than this run's), and ``DEVELOPERS.md`` says so. The
same commit runs the differential run against 1.1 even where an earlier own
check of 1.2 fails; in this run it did not start.

Outcome
-------

The run of release 1.2 alone started at 14:36 UTC and took 4,430 s, the
four timing audits last. Its report lists ``final.def`` 1fb115a3 and the
patched sources of ``build/eco/src``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        15 of 15 items passed, 360 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  frozen       7 of 7 items passed, 730 s
   PASS  coverage     4 of 4 items passed, 805 s
   PASS  lvs          7 of 7 items passed, 977 s
   PASS  slack        42 of 42 items passed, 1267 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  rtl          7 of 7 items passed, 1787 s
   PASS  ir           2 of 2 items passed, 2126 s
   PASS  sdc          20 of 20 items passed, 4430 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS prf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the report:

.. code-block:: text

   setup/func/SS      0.021776 ns (at least 0), exe_wb_name[1] to bank.column[23].port[2].operand_q$_SDFFE_PP0P_/D
   hold/func/FF       0.017716 ns (at least 0), rename.group_dst_lreg_q[11]$_SDFF_PP0_/QN to rename.group_dst_lreg_q[4]$_SDFF_PP0_/SI
   mutants all        90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   power total        35.29 mW on the run test=workload, mode func, corner TT
   drop/VDD           1.0413 % (at most 2.4), 7.29 mV at clock_macro_11_buf (16.956, 75.87)
   drop/VSS           0.95257 % (at most 2.4), 6.67 mV at clock_macro_7_buf (31.104, 17.28)
   goals cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 5 (at most 9), nets_rerouted 16 (at most 40)
   frozen clock_tree: frozen.except allows 1 changes

The project's checks on 1.2's sign-off results (``make -f checks.mk checks``
with ``SIGNOFF_OUT=build/signoff/eco`` and 1.2's patched RTL) all pass: skew
37.5 ps at SS and 23.3 ps at FF, clock-cell drop 1.041% (VDD at
``clock_macro_11_buf``), SLVT 0.26% of cells, 16 of 16 chains shifting with
7,749 flops (the chain that holds log_valid grew from 484 to 485 flops),
and the four-state reset run with its four reads of ``PARITY_LOG``, bit 30
known in each. The differential run against 1.1 (``make -f checks.mk
diff-1.1``, the twelve runs and seeds 3 to 10 of the random run, with the
bench of 1.2) passes 20 of 20 runs.

Against 1.1 (run 19, the same figures in this run's 1.1 half):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup at SS
     - +18.6 ps
     - +21.8 ps, the same path; the ports' budgets count from the
       register nearest the mean clock arrival, which the new sink moves
   * - hold at FF
     - +17.7 ps
     - +17.7 ps, the same path
   * - skew SS, FF (own script)
     - 37.5, 23.3 ps
     - 37.5, 23.3 ps
   * - IR VDD, VSS; clock-cell drop
     - 1.041%, 0.953%; 1.041%
     - 1.041%, 0.953%; 1.041%, at the same cells
   * - SLVT share
     - 0.26%
     - 0.26%
   * - power, workload at TT
     - 35.291 mW
     - 35.293 mW
   * - synthesized cells (sign-off), registers
     - 69,744, 7,752
     - 69,032, 7,753 (a new synthesis of the patched RTL, the reference
       for equivalence only; the layout keeps 1.1's netlist plus five
       cells)
   * - placed cells, cell area, wire length
     - 85,878, 11,060.0 um2, 818,162 um
     - 85,883, 11,060.7 um2, 818,280 um

Hand-off
--------

``make NUM_CORES=4 handoff handoff-readback`` in the same checkout, at
df0736f (which adds only the drop maps of this run,
``runs/pictures/ir-1.2-*.png``), beside the audits of the sign-off: the
manifest names df0736f with a clean tree, the layout ``final.def``
1fb115a3 and ``final.gds`` a0d02b31; the workload run of the bench of 1.2
on the hand-off netlist passed. The readback gives 24 passed and 3 failed,
the same ``axi_bready`` arc of the Liberty views as 1.1 (9.44, 6.11 and
4.47 ps pessimistic at SS, TT and FF), whose cause the case under
``tests/cases/bready_view`` narrows to the view writer.

Not run
-------

The release runs (``--release``) of both configurations were not run in
this session; release 1.2 has the full run's SIGNOFF PASS but no release
run.

CI dry run
----------

A fresh clone of 751c60b (``env -i``, ``CI=true``, ``.ci/run``, with the
lock, design and bench checks of ``signoff/prf_eco.toml`` as a step of
their own): 6 passed, 0 failed, in 15.5 minutes. Later commits change
documents only.
