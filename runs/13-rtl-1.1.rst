Release 1.1 RTL: copy engine and usage rows restructured
========================================================

The copy engine and the usage rows were restructured for area with the same
behaviour at every pin, from the census of run 12. The changes and the
reasons for those that were dropped are in doc/plan.rst ('Copy engine and
usage rows in release 1.1'). This record gives the synthesis figures of each
step, the checks run on the final RTL, and a first layout with the flow of
release 1.0. The RTL is that of 812fe0e; eba2717 and later change no RTL.

Synthesis
---------

Each step below is ``make NUM_CORES=4 synth-count`` with the change added to
the ones above it. The count moves by about 200 cells between runs for timing
reasons that have nothing to do with the change (the bank and the control bus
also move), so only steps well above that are taken as savings.

.. list-table::
   :header-rows: 1

   * - Step
     - ``prf_copy``
     - ``prf_usage``
     - Block
   * - release 1.0 (4b99671)
     - 32,363
     - 13,360
     - 73,346
   * - event names predecoded once in the rows
     - 32,779
     - 13,228
     - 73,598
   * - planes from predecoded former entries
     - 30,817
     - 13,560
     - 71,973
   * - cancel read from the decoded request vector
     - 30,078
     - 13,255
     - 70,535
   * - tag compares without subtraction
     - 29,051
     - 12,976
     - 69,546
   * - freed rows keep their fields, landing settled bit taken once
     - 28,906
     - 12,361
     - 68,572
   * - cancel back to six compares (812fe0e)
     - 30,065
     - 12,459
     - 70,278

The flat synthesis that the layout starts from gives 69,754 cells and
9,782 um2 on 812fe0e, against 73,450 cells and 10,236 um2 on 4b99671. Its
estimate of the worst slack before any repair went from -306.6 to -150.7 ps
(the figure of 3665e01, with the cancel by vector).

The cancel by vector was taken back after placement. On 3665e01 the placement
repair stopped at -88.7 ps (``placed_timing.rpt``: worst -91.8 ps, 1,844
endpoints) on a path from ``copy.undo_name_q`` through the redirect, the
decode of the request vector and its buffer tree to all 64 records, the
record's cancel, the copy-back pick and ``copy.held_former_q``. With the six
compares of 1.0 back, the same flow closed at +3.5 ps, as 1.0 did (+7.2 ps).

.. list-table::
   :header-rows: 1

   * - Placed, flow of 1.0
     - 4b99671
     - 3665e01
     - 812fe0e
   * - start utilization
     - 47.10%
     - 45.15%
     - 45.50%
   * - worst setup after placement repair, ps
     - +7.2
     - -91.8
     - +3.5
   * - buffers inserted by placement repair
     - 7,919
     - 4,469
     - 5,256

Checks of the RTL
-----------------

- Bench: ``signoff run ... --only lock,design,bench,coverage,mutants`` on
  3665e01 passed lock, design, bench (15 of 15 items) and coverage (4 of 4,
  the one written exclusion), with the figures 4.000 reads and 2.000
  copy-backs a cycle. The RTL of 812fe0e is checked again in the full run of
  the next record.
- Differential run against 4b99671 (``make -f checks.mk diff-1.0``,
  runs/release-diff.rst) on eba2717: 19 of 20 runs pass with every output
  equal in every cycle; seed 3 of the random run fails in the bench's final
  check with outputs equal, as it does on 1.0. On an intermediate RTL the
  run found that the new tag-compare function read ``oldest`` and the branch
  tag from the module, which an event-driven simulator does not re-evaluate
  (mispredict run, ``sch_wake_valid`` in cycle 2995); the function now takes
  them as arguments. The sign-off bench, compiled for cycles, had passed it.
- Mutants (``--only mutants`` on eba2717): 25 of 30 of all caught (83.3%,
  at least 85 needed) and one proved equivalent; the control draw passes.
  The survivors are below. The bench is locked, so they stand open in
  signoff/pending.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the bench does not catch it
   * - 6
     - ``rename.compare_q`` held high at a checkpoint macro's read enable
     - survivor 6 of 1.0; the read data is used only in a compare cycle
       (runs/bench-closure.rst)
   * - 10
     - in row 19, the wrap select of the end tag's compare held at "same
       side"
     - the bench reaches the case once (release run: end tag 0, oldest 63,
       branch 63), where the row's end stays closed instead of reopening,
       and the difference never reaches a pin
   * - 11
     - ``rec_written[45]`` held low in the pending update
     - survivor 9 of 1.0, believed equivalent, with a bench assertion
   * - 14
     - the drop plane's line for a pending record in slot 44 with a former
       entry of 24 to 31 held low
     - the bench drops a pending record in slot 44 four times, always with
       former entry 43
   * - 20
     - in row 33, bit 4 of the end tag held high in the compare with
       ``oldest``
     - the compare result changes three times (parity and release runs), and
       the difference never reaches a pin

Run 18 revised the bench, which is no longer locked: it catches 10 and 14
with two directed sequences, and argues 20 equivalent like 6 and 11
(``runs/18-bench-1.1.rst``).

The counts in the last column come from a scratch copy of the RTL with
``$display`` lines at each case, run through the 12 runs in the simulator;
the copy was not kept.

First layout
------------

``make NUM_CORES=4 gds`` on 812fe0e with the flow of release 1.0, in a build
folder of its own. Figures are the flow's own reports; the sign-off figures
follow in the next record.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (4b99671)
     - 1.1 RTL, flow of 1.0
   * - cells after the clock tree
     - 89,905
     - 84,285
   * - global route: SS setup, FF hold, ps
     - +23.3, +10.1
     - +24.8, +10.2
   * - after the ECO: SS setup, FF hold, ps
     - +12.5, +8.7
     - +32.6, +11.5
   * - placed cells (``scripts/cell_census.py``)
     - 94,095
     - 89,298
   * - of them synthesized, with names kept
     - 64,404
     - 63,708
   * - repair
     - 23,104
     - 19,308
   * - hold buffers
     - 2,085
     - 1,758
   * - standard-cell and macro area, um2
     - 12,704
     - 12,259

The placed cells fell by 4,797 against 3,696 synthesized cells. The unit
picture of the placed design still shows the copy engine spread over the
bank's bit slices, as on 1.0; the zones are the subject of their own record.

Not checked here: gate-level simulation, equivalence, power, IR and sign-off
timing of this layout (next record).
