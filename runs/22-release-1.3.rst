Run 22: release run of release 1.3
==================================

In the clean clone of run 21, pulled to a42cc78, which adds only run 21's
rows of ``runs/signoff.csv`` to 741ceca (the hand-off's commit); no layout
input changed and no stage was rebuilt::

   make NUM_CORES=14 signoff SIGNOFF_CONFIGS=prf_eco13 SIGNOFF_FLAGS=--release

started at 02:30 UTC and took 1,746 s for the sign-off, the timing audits
last, then the project's own checks.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 1745 s
   PASS  sdc          20 of 20 items passed, 1746 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS prf_eco13: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check finds all 15 recorded figures equal to those of run 21
(setup 0.018679 ns, hold 0.017716 ns, power 35.295 mW, cell area 11,064
um2, wire length 818,040 um, 68,943 synthesized cells, 40,908 timed
endpoints among them). Every other check and figure is as in run 21
(``runs/21-signoff-1.3.rst``), and so are the own checks after the run:
skew 40.5 ps at SS and 23.3 ps at FF, clock-cell drop 1.041%, SLVT 0.26%,
16 of 16 chains shifting, and the four-state reset run with no unknown
control.

Nothing was open: ``signoff/pending`` holds no row for ``prf_eco13``.

CI
--

``.ci/run`` on a clean clone of 709a096 with an empty ``HOME`` passes 7 of 7
steps in about 13 minutes, release 1.3's lock, design and bench checks
among them.
