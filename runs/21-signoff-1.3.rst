Run 21: release 1.3 by ECO, its layout, full sign-off (--record) and hand-off
=============================================================================

What was run
------------

A clean clone of main at 6c470f7, ``build/`` linked to an empty folder under
/var/cache. ``make eco13-gds eco13-synth eco-synth power-view`` rebuilt
release 1.1's database (``final.def`` 0f18709e), the ECO of 1.2 on it
(``final.def`` 1fb115a3) and the ECO of 1.3 on that, all at 4 threads; the
last gave ``final.def`` 07846e81, the same as main's build folder. The clone
was then pulled to 39886ff (integration notes only) and::

   make NUM_CORES=14 signoff SIGNOFF_CONFIGS=prf_eco13

started at 01:39 UTC. During its timing audits the clone was pulled to
741ceca, which adds only documents, the unit picture, its legend and the
drop maps of this run; the own checks at the end ran there.

The ECO stage (``flow/mend_eco.tcl``, report
``build/eco13/layout/reports/mend_eco.rpt``) checked the 70 rows of
``flow/mend_eco.changes`` against 1.2's database, added 64 tie cells, two
scan flops, two inverters and a NOR3, and routed 141 nets again:

.. code-block:: text

   ctl.core_rst_meta$_SDFF_PP0_       SDFHx1_ASAP7_75t_R   at (279.612, 22.950) MX, 0.80 um from its pins' centre, 13 fillers removed
   ctl.eco_core_rst_meta_inv          INVx1_ASAP7_75t_R    at (279.396, 22.950) MX, 0.14 um from its pins' centre, 2 fillers removed
   ctl.core_rst_ctl$_DFF_P_           SDFHx1_ASAP7_75t_R   at (285.336, 23.760) R0, 0.08 um from its pins' centre, 13 fillers removed
   ctl.eco_core_rst_ctl_inv           INVx1_ASAP7_75t_R    at (300.780, 23.490) MX, 0.35 um from its pins' centre, 2 fillers removed
   ctl.eco_write_clear                NOR3x1_ASAP7_75t_R   at (307.800, 22.140) R0, 0.30 um from its pins' centre, 6 fillers removed
   hold buffers added: 0
   nets routed again: 141
   router violations 0
   start: slow_setup 22.976 fast_setup 235.583 slow_hold 48.936 fast_hold 18.066 slew 0 capacitance 0
   after: slow_setup 22.894 fast_setup 235.721 slow_hold 48.936 fast_hold 18.066 slew 0 capacitance 0

Each tie sits within 0.9 um of the centre of the pins it joins. The stage
takes under two minutes.

.. image:: pictures/layout-units-1.3.png

Outcome
-------

The run took 2,005 s, the four timing audits last.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  frozen       7 of 7 items passed, 389 s
   PASS  coverage     4 of 4 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  slack        42 of 42 items passed, 641 s
   PASS  gatesim      24 of 24 items passed, 824 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  rtl          7 of 7 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  sdc          20 of 20 items passed, 2005 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS prf_eco13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the report:

.. code-block:: text

   setup/func/SS      0.018679 ns (at least 0), exe_wb_name[1] to bank.column[23].port[2].operand_q$_SDFFE_PP0P_/D
   hold/func/FF       0.017716 ns (at least 0), rename.group_dst_lreg_q[11]$_SDFF_PP0_/QN to rename.group_dst_lreg_q[4]$_SDFF_PP0_/SI
   mutants all        90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   power total        35.3 mW on the run test=workload, mode func, corner TT
   drop/VDD           1.0413 % (at most 2.4), 7.29 mV at clock_macro_11_buf (16.956, 75.87)
   drop/VSS           0.95257 % (at most 2.4), 6.67 mV at clock_macro_7_buf (31.104, 17.28)
   goals cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 69 (at most 77), nets_rerouted 158 (at most 170)
   frozen clock_tree: 0 changes (the two new flops excepted)

The ``rtl`` check notes, as in earlier runs, that 30 of 24,782 compare
points rest on 20,000 random cycles rather than a proof. The project's
checks on this run's results (``checks.mk`` with
``SIGNOFF_OUT=build/signoff/eco13`` and 1.3's patched RTL) all pass: skew
40.5 ps at SS (between ``rename.map_q[174]`` and the new
``ctl.core_rst_meta``, on the control clock's leaf) and 23.3 ps at FF,
clock-cell drop 1.041% at ``clock_macro_11_buf``, SLVT 0.26% of cells, 16
of 16 chains shifting with 7,751 flops (the chain of ``rresp_q[1]`` grew
from 484 to 486), and the four-state reset run with no unknown control and
its four reads of ``PARITY_LOG`` known.

Against 1.2 (run 20):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - setup at SS
     - +21.8 ps
     - +18.7 ps, the same path; the port budgets count from the register
       nearest the mean clock arrival, which the two new sinks moved
   * - hold at FF
     - +17.7 ps
     - +17.7 ps, the same path
   * - skew SS, FF (own script)
     - 37.5, 23.3 ps
     - 40.5, 23.3 ps
   * - IR VDD, VSS; clock-cell drop
     - 1.041%, 0.953%; 1.041%
     - the same, at the same cells
   * - SLVT share
     - 0.26%
     - 0.26%
   * - power, workload at TT
     - 35.293 mW
     - 35.295 mW
   * - synthesized cells (sign-off), registers
     - 69,032, 7,753
     - 68,943, 7,755 (the resynthesized reference; the layout keeps 1.2's
       netlist plus 69 cells)
   * - placed cells, cell area, wire length
     - 85,883, 11,060.7 um2, 818,280 um
     - 85,952, 11,064.5 um2, 818,045 um
   * - scan
     - 16 chains, 7,749 flops
     - 16 chains, 7,751 flops
   * - bench, mutants, coverage
     - 12 of 12; 27 of 30, 20 of 20; 100%, 100%
     - 12 of 12; 27 of 30, 20 of 20; 100%, 100%

Drop maps of this run, on the scale of the earlier maps (0 to 16.8 mV,
``scripts/ir_map.py``):

.. image:: pictures/ir-1.3-VDD.png

.. image:: pictures/ir-1.3-VSS.png

Hand-off
--------

``make handoff handoff-readback`` in the same checkout at 741ceca, beside
the sign-off's audits: the manifest names 741ceca with a clean tree, the
layout ``final.def`` 07846e81; the workload run of 1.3's bench on the
hand-off netlist passed. The readback gives 24 passed and 3 failed, the
``axi_bready`` arc of the Liberty views (7.53, 4.86 and 3.49 ps pessimistic
at SS, TT and FF; 9.44, 6.11 and 4.47 in 1.2), whose cause
``tests/cases/bready_view`` narrows to the view writer. The netlist's own
timing from the hand-off files equals the flow's within 0.01 ps at SS and
FF.

Not run
-------

No differential run of 1.3 against 1.2 at every pin was built (1.2 has one
against 1.1): the mends change behaviour in cases that the bench reaches
only through the new directed cases and the exception run's random part.
