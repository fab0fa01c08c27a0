Release run
===========

``make NUM_CORES=6 signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
606f56d, whose build folder under /var/cache holds the layout of run 08, so
that no stage was rebuilt. The sign-off judged the same files as run 08
(its inputs give the same SHA-256 for ``final.def``, 33eba0b4, ``final.gds``
and ``synth.v``). The run took 84 minutes, and the port audits finished in
time with the time-outs tripled.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 912 s
   PASS  electrical   13 of 13 items passed, 1481 s
   PASS  slack        42 of 42 items passed, 1482 s
   PASS  power        3 of 3 items passed, 1860 s
   PASS  gatesim      24 of 24 items passed, 2325 s
   PASS  ir           2 of 2 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 3072 s
   PASS  exceptions   3 of 3 items passed, 5011 s
   PASS  clocks       13 of 13 items passed, 5012 s
   PASS  constrained  19 of 19 items passed, 5012 s
   PASS  sdc          20 of 20 items passed, 5014 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       12 of 13 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints,
           exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL prf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
     rebuilt, levels, faults

(Lines of the other passing checks left out: size, placement, design,
structure, grid, crossings, macros, coverage, bench, parasitics, corners,
rtl, routing.)

Every check of the design passes, the four audit checks among them:

.. code-block:: text

   pass port_skew/func/SS/clk 0.028126 ns (at most 0.05555), bank.column[41].row[30].value_q$_SDFFE_PP0P_/CLK at 0.2456, mean 0.2737
   pass slew/func/TT 31.481 ps (at most 60), copy.rec_start_settled_q[49]$_SDFFE_PP1P_/CLK; 0 of 7752 pins over
   pass reasons 0 of 7 exceptions have no reason
   pass endpoints/func 0 endpoints are unconstrained

The verdict is still FAIL, on the record check alone. A release compares its
figures with ``runs/signoff.csv``, and the twelve figures recorded by run 08
all agree exactly. The four figures of the audit checks are missing from the
file, because those checks did not finish in run 08, so ``--record`` had
nothing to write for them. A release cannot write the record itself. The
fix is a full run with ``--record`` whose audits finish, which is run 10.

The project's own checks after the run gave the figures of run 08 (skew
50.5 ps at SS and 60.0 ps at FF, clock-cell drop 1.279%, SLVT 0.48%, 16 of
16 chains shifting, no control output unknown after reset).

A mistake on the way
--------------------

While this run went on, the hand-off was built from a second clean checkout
whose build folder linked to the same layout folder. That make rebuilt the
layout stages from synthesis at 4 threads, from 22:46 to 22:59, which it
should not have, and we have not found why. The rebuild was exact: its
``final.def`` has the same checksum as the one the sign-off runs judged.
A later make in the release checkout then began to rebuild the stages up to
the scan stitch at 6 threads, and was stopped; those intermediate databases
in the build folder no longer match the final layout, which is unchanged.
Run 10 was therefore started with the sign-off command and the checks'
make file directly, without the layout's make rules. From a fresh build
folder, ``make signoff`` rebuilds the same layout, as the rebuild showed.
