Run 24: release run of release 1.4, and its hand-off
====================================================

What was run
------------

The clone of run 23 (``/work/r14``, build folder unchanged), pulled to
943d96d, which adds to c812fe9 only run 23's rows of ``runs/signoff.csv``
and its record, with a clean tree::

   make NUM_CORES=12 signoff SIGNOFF_CONFIGS=prf_r14 SIGNOFF_FLAGS=--release

started at 06:15 UTC and took 45 minutes; no stage was rebuilt. Beside its
audits, ``make NUM_CORES=3 handoff handoff-readback`` built the hand-off
from an empty hand-off folder in the same checkout.

Outcome
-------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 276 s
   PASS  crossings    4 of 4 items passed, 551 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  rtl          7 of 7 items passed, 1278 s
   PASS  ir           2 of 2 items passed, 1449 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prf_r14: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure equals run 23's: setup at SS +46.18 ps, hold at FF
+14.48 ps, power 35.055 mW, 69,477 synthesized cells, 769,876 um of wire,
10,942.5 um2 of cells. The own checks and the four reset-assertion checks
pass again with the same figures (skew 32.1 and 29.5 ps, clock-cell drop
1.036%, SLVT 0.92%, 16 chains of 7,753 flops, the reset bench 5 of 5 on
1.4 and 3 cases failing on 1.3, the netlist check passing on 1.4 and failing
on 1.3 with 130 register inputs).

Hand-off
--------

The manifest names 943d96d with a clean tree, the layout
``build/eco14/flow/final.odb`` (``final.def`` d6adcb33) and the drop maps of
run 23. The workload run of 1.4's bench on the hand-off netlist passed. The
readback gives 27 passed and 0 failed:

.. code-block:: text

   PASS lib/ss/timing 1732 figures, 0 differ by more than 2.0 ps
   PASS lib/tt/timing 1732 figures, 0 differ by more than 2.0 ps
   PASS lib/ff/timing 1732 figures, 0 differ by more than 2.0 ps
   PASS netlist/ss/setup 37.907 ps from the hand-off netlist, SPEF and func SDC, 37.9073486328125 ps in the flow's report (tolerance 2.0 ps)
   PASS netlist/ff/hold 17.248 ps from the hand-off netlist, SPEF and func SDC, 17.248458862304688 ps in the flow's report (tolerance 2.0 ps)

The ``axi_bready`` arc that failed every earlier readback (7.53 ps at SS on
1.3) lies within 2 ps on this layout. Its cause in the view writer was not
found, so the arc is not known to be mended for other layouts; on 1.3's and
earlier layouts it still fails (``tests/cases/bready_view``).

A first hand-off, built beside run 23's audits at c812fe9, read back 27 of
27 as well but named a tree with ``runs/signoff.csv`` changed; its
manifest was not rewritten by a later ``make handoff``, since the manifest
depends only on the views, so the hand-off folder was emptied first.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ecad8f1 (run 24's record, README and
integration notes added), with an empty ``HOME`` and a new build folder:
8 of 8 steps pass in 10 minutes, release 1.4's function step (lock, design
and the twelve bench runs on its patched sources, 177 s) included.
