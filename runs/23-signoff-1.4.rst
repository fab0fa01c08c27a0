Run 23: release 1.4, its new layout, full sign-off (--record) and own checks
===========================================================================

What was run
------------

A clean clone of main at 8a1ccbc, ``build/`` linked to an empty folder under
/var/cache. ``make NUM_CORES=4 layout14 eco13-gds power-view`` rebuilt
release 1.1's database (``final.def`` 0f18709e), the ECOs of 1.2
(1fb115a3) and 1.3 (07846e81) on it, and release 1.4's layout from its
patched sources (d6adcb33), each equal to main's build folder; it took
16 minutes. The clone was then pulled to 3bf0143 (the model and bench
patches of 1.4, nothing that the layout reads) and::

   make NUM_CORES=12 signoff SIGNOFF_CONFIGS=prf_r14

started at 05:21 UTC; it took 48 minutes, the sign-off 2,632 s and the
timing audit of func at SS last. During the audits the clone was pulled to
c812fe9, which adds only this run's drop maps, the unit picture and the
hand-off's map names; the own checks at the end ran there.

Why a new layout
----------------

The change was first made as an ECO on 1.3's database (``flow/mend_eco14.tcl``
at 386376f): 32 pins moved, nine cells added, 24 nets routed again, no router
violation, setup 22.9 ps and hold 15.0 ps in the stage's own timing. The
netlist check written for this release then failed on it:

.. code-block:: text

   FAIL core reset: ctl.copyback_count[0]/D (returned by the port) takes the assertion as data, reached through the logic, ...
   core reset: copies held low [...]; 191 register inputs, 77 reached, 67 take the assertion
   check_reset_assertion: FAIL, 67 register inputs

All 32 bits of ``copyback_count`` and 16 of ``parity_count`` and the 19 of
the parity log take the core reset through the landing strobe, which the L1
bank gated with the reset. In 1.3's netlist that gating is merged into gates
that also feed registers of the copy and usage units (two AND2 with the
inverted reset feed five cells, whose loads reach ``copy.rec_*``,
``copy.wake_*``, ``usage.row[*]`` and the port's counters alike), and
``scripts/eco_find.py`` found no pin or group of pins, nor a sequence of
single changes, that gives the port an ungated strobe. The RTL change moves
the gating into the copy unit, and the release is laid out again with the
flow of 1.1 (``make layout14``), on 1.3's outline and pins.

The flow's own timing after its ECO stage
(``build/eco14/flow/reports/eco_timing.rpt``):

.. code-block:: text

   before: slow_setup 27.124 fast_setup 266.391 slow_hold 29.127 fast_hold 3.445 slew 0 capacitance 0
   nets routed again: 2221
   router violations 0
   after: slow_setup 37.907 fast_setup 251.791 slow_hold 45.043 fast_hold 17.248 slew 0 capacitance 0

.. image:: pictures/layout-units-1.4.png

Outcome
-------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 430 s
   PASS  lvs          7 of 7 items passed, 615 s
   PASS  slack        42 of 42 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  rtl          7 of 7 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 1275 s
   PASS  ir           2 of 2 items passed, 1561 s
   PASS  sdc          20 of 20 items passed, 2632 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS prf_r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the report:

.. code-block:: text

   setup/func/SS      0.04618 ns (at least 0), exe_wb_name[2] to bank.column[28].port[3].operand_q$_SDFFE_PP0P_/D
   hold/func/FF       0.014479 ns (at least 0), usage.row[16].linked_q$_SDFFE_PP0P_/QN to usage.row[23].start_settled_q$_SDFFE_PP1P_/SI
   drop/VDD           1.0361 % (at most 2.4), 7.25 mV at clock_macro_11_buf (16.956, 75.87)
   drop/VSS           0.87843 % (at most 2.4), 6.15 mV at clock_macro_6_buf (31.104, 16.2)
   mutants all        90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control    100 % (at least 70), 20 of 20 caught
   power total        35.06 mW on the run test=workload, mode func, corner TT
   frozen             ports, pins, pin_order, outline: 0 changes against 1.3's final.def
   rtl                not a full proof: 27 of 24788 compare points rest on 20000 random cycles

The three mutant survivors are 1.1's (the checkpoint read enable, the
pending update of record 45, bit 4 of a row's end tag), under new numbers
6, 12 and 21, since the new module shifts the draw.

The project's checks on this run's results all pass (``make -k -f checks.mk
checks reset-assert-sim reset-assert-before reset-assert-cone
reset-assert-cone-before`` with ``SIGNOFF_OUT=build/signoff/r14``): skew
32.1 ps at SS and 29.5 ps at FF, clock-cell drop 1.036% at
``clock_macro_11_buf``, SLVT 0.92% of cells, 16 of 16 chains shifting with
7,753 flops (484 to 485 a chain), the four-state reset run with no unknown
control; the reset-assertion bench passes its five cases on 1.4 and fails
core/A, control/address and control/data on 1.3; the netlist check passes on
1.4's routed netlist (the core reset reaches 10 register inputs of the unit,
none that the port returns; the control reset reaches 49, each reset by it)
and fails on 1.3's with 130.

Against 1.3 (run 21):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - setup at SS
     - +18.7 ps, ``exe_wb_name[1]`` to ``bank.column[23].port[2]``
     - +46.2 ps, ``exe_wb_name[2]`` to ``bank.column[28].port[3]``
   * - hold at FF
     - +17.7 ps
     - +14.5 ps, a scan path inside the usage rows
   * - skew SS, FF (own script)
     - 40.5, 23.3 ps
     - 32.1, 29.5 ps
   * - IR VDD, VSS; clock-cell drop
     - 1.041%, 0.953%; 1.041%
     - 1.036%, 0.878%; 1.036%
   * - SLVT share
     - 0.26%
     - 0.92%
   * - power, workload at TT
     - 35.295 mW
     - 35.055 mW
   * - synthesized cells (sign-off), registers
     - 68,943, 7,755
     - 69,477, 7,757
   * - placed cells, cell area, wire length
     - 85,952, 11,064.5 um2, 818,045 um
     - 83,001, 10,942.5 um2, 769,876 um
   * - scan
     - 16 chains, 7,751 flops
     - 16 chains, 7,753 flops
   * - bench, mutants, coverage
     - 12 of 12; 27 of 30, 20 of 20; 100%, 100%
     - 12 of 12; 27 of 30, 20 of 20; 100%, 100%

The new layout is release 1.1's flow on a netlist that differs by the three
releases' RTL changes; it came out shorter in wire and faster than 1.1's
layout, whose figures 1.2 and 1.3 inherited. Placed cells are counted by
sign-off; 1.3's figure included its 69 ECO cells.

Drop maps of this run, on the scale of the earlier maps (0 to 16.8 mV,
``scripts/ir_map.py``):

.. image:: pictures/ir-1.4-VDD.png

.. image:: pictures/ir-1.4-VSS.png

The same 12 runs of the bench also pass in the team's simulator (57 s, one
thread), and on 1.3's RTL with 1.4's model and bench the axi run fails at
every read of a full register at E2 on a control edge and at E1 between
control edges.

Not run
-------

No differential run of 1.4 against 1.3 at every pin. The hand-off built
beside the audits named c812fe9 with ``runs/signoff.csv`` changed, so it is
built again from the release run's commit (run 24).
