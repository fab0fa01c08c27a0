Full sign-off on the frozen outline
===================================

``signoff run signoff/prf.toml -j 5 --record`` on a checkout of commit 7e6e5cb
(RTL of de69fdd), with the layout that ``make gds`` built from that commit
(layout C of run 06). The run took 98 minutes. It wrote
``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 115 s
   PASS  size         2 of 2 items passed, 124 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  structure    7 of 7 items passed, 165 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  crossings    4 of 4 items passed, 496 s
   PASS  equiv        6 of 6 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 838 s
   PASS  macros       7 of 7 items passed, 1778 s
   PASS  coverage     4 of 4 items passed, 1914 s
   PASS  bench        15 of 15 items passed, 2169 s
   PASS  electrical   13 of 13 items passed, 2298 s
   PASS  parasitics   3 of 3 items passed, 2301 s
   PASS  slack        42 of 42 items passed, 2304 s
   PASS  corners      11 of 11 items passed, 2304 s
   PASS  rtl          7 of 7 items passed, 2510 s
   PASS  power        3 of 3 items passed, 2549 s
   PASS  ir           2 of 2 items passed, 3017 s
   PASS  routing      6 of 6 items passed, 3254 s
   PASS  gatesim      24 of 24 items passed, 3427 s
   PASS  drc          3 of 3 items passed, 3476 s
   OPEN  mutants      1 of 2 items passed, 4198 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); see /var/cache/prf-build/wt2build/signoff/full/mutants/mutants
   PASS  exceptions   3 of 3 items passed, 5874 s
   PASS  constrained  19 of 19 items passed, 5874 s
   FAIL  clocks       13 of 14 items passed, 5874 s
           fail pending/*: nothing fails under the pending row prf:clocks: remove the row
   PASS  sdc          20 of 20 items passed, 5876 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row prf:record: remove the row
   figures: bench_l1_reads_per_cycle=4 synth_cells=71699 die_area_um2=24186 core_area_um2=23351 cell_area_um2=11597 wire_length_um=8.3856e+05 power_mw=35
   SIGNOFF FAIL prf (not signed off): 26 passed; failed: clocks, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every timing, electrical, power, IR, DRC and LVS check passes in both modes at
both corners, with sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - worst setup, SS, func
     - +18.4 ps
   * - worst hold, FF, func and shift
     - +11.1 ps
   * - power in the workload run
     - 35.67 mW (macros 16.29, internal 11.74, switching 7.58, clock 5.72, leakage 1.36)
   * - static IR drop
     - 1.30% VDD (9.07 mV), 1.03% VSS (7.20 mV)
   * - drop at clock-tree cells (scripts/check_clock_drop.py)
     - 1.295% at clock_macro_10_buf, limit 1.6%
   * - core-domain skew (scripts/check_skew.py)
     - 23.7 ps at SS, 28.0 ps at FF, limit 80 ps
   * - SLVT share (scripts/check_vt_mix.py)
     - 0.50% of cells
   * - coverage
     - 100% of lines and of branches, with the saturation of ``PARITY_COUNT`` excluded

The input-path padding of the ECO (run 06) cleared the hold misses at FF, and
releasing the control reset on ``ctl_clk`` cleared the output setup misses at
the control port.

The mutant check of this run used the bench of that commit and caught 22 of 30
mutants over all modules, with 26 required. The parity and full runs were
then extended (commits a15eeb4 and 05621d3), and the mutant check on the
RTL and bench of 05621d3 caught 26 of 30 and 20 of 20 in control logic:

.. code-block:: text

   mutants_percent 86.67, control_mutants_percent 100.0 (signoff run --only mutants on 05621d3)

Four survivors remain. Two we believe equivalent, without a proof: the
checkpoint macro's read enable held high (its data is used only in the
restore cycle, whose address changes only with a mispredict) and
``rec_written[45]`` in the pending-bit update (a record is only written into a
free slot). Two are reachable but not yet tested: a free on commit lane 3 of
the former entry of a waiting record in slot 63, which needs bank 1 full, and
record 22's former-entry compare for entry 30.

IR drop after the changes of run 06, on the same colour scale as the first
maps (0 to 16.8 mV):

.. image:: pictures/ir-3-VDD.png

.. image:: pictures/ir-3-VSS.png

The clocks check passed all 13 of its items (clock slew at TT 32.9 ps
against 60, port-register spread 14.9 ps). It and the record check show FAIL
above only because their pending rows had not yet been removed, and the run
wrote ``runs/signoff.csv`` for the record check of later runs. With those
rows gone and the mutant check passing on the bench of 05621d3, nothing that
this run judged is open, but no single full run has yet been made on a
commit whose bench catches 26 mutants.

Not judged here: the copy-back rate. Each copy-back lane picks its next record
in the cycle its record lands, so a lane lands one record every other cycle
and a live set split over both banks lands two in one cycle every other cycle.
The requirement asks for two a cycle. Reaching that needs a second record in
flight in each lane, which is not built.

Function checks on the current bench
------------------------------------

``signoff run signoff/prf.toml --only bench,gatesim,coverage,mutants -j 8`` on
a checkout of 618c655 (RTL of de69fdd, bench of 05621d3) with the same
layout:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 178 s
   PASS  coverage     4 of 4 items passed, 194 s
   PASS  gatesim      24 of 24 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 678 s
   SIGNOFF PARTIAL prf (not signed off): 4 passed

Together with run 07 every check has passed on this RTL and layout, but not
in one run: a full run on the current commit is the next step, and only its
SIGNOFF PASS will sign the block off.

