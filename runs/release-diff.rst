Differential run against release 1.0
====================================

The next release changes only the copy engine and the usage rows inside the
block, so every pin must behave exactly as in release 1.0 (4b99671). We run the
locked bench on a generated top ``prf`` that holds both designs: the RTL of
the working tree with its top renamed ``prf_new``, and the RTL of 4b99671 taken
from git with every module renamed with ``_ref``. Both are driven from the same
inputs and share the one macro model. The top's outputs come from the new
design, so the bench judges it as usual.

At every rising edge of ``clk`` after both domains have left reset (the third
edge of each domain's clock after its pin rises, as the specification's
'Resets' section gives), each of the 24 outputs of the two designs is compared
with ``!==``. The first differing edge prints every differing port with both
values and ends the run with ``$fatal``. Later resets stay compared. Cycle
numbers follow the bench's, which counts falling edges.

``scripts/release_diff.py`` writes the sources into the build folder, runs
the bench once for each of the 12 runs of the design description and for
seeds 3 to 10 of the random run, two runs at once on two threads each, and
fails unless every run exits 0, ends with ``BENCH PASS``, reports the number
of cycles compared and shows no difference.

Fault injection
---------------

The parity runs arm one corruption for the next macro write of a given word,
and the first macro instance that runs takes it. With two designs in one
simulation only one of them saw it. On the first try the parity run stopped at
the 56th rising edge with ``DIFF MISMATCH rob_parity_error ...: new 1,
release 0``. The generated top now binds a small mirror into every macro
instance that gives the same flip to the matching write of the other design
1 ps after the edge. The macro model and the bench are unchanged.

Results
-------

Commands, on 56494a0 (the generator's commit, RTL equal to 4b99671):

.. code-block:: sh

   make -f checks.mk diff-1.0         # 72 s wall, 20 runs, 2 at once
   make -f checks.mk diff-1.0-case    # 39 s wall

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
     - Result
   * - workload
     - 2,623
     - pass
   * - random, seeds 1, 2, 4 to 10
     - 2,335 to 2,353 each
     - pass
   * - mispredict, exception, branches, release, reset, axi
     - 1,389 to 3,127 each
     - pass
   * - parity
     - 21,381
     - pass
   * - meetings
     - 5,291
     - pass
   * - full
     - 12,929
     - pass
   * - random, seed 3
     - 2,688
     - outputs equal, bench fails in cycle 2699

No output of the working tree differed from 4b99671 in any compared cycle of
the 20 runs. A single run takes 5 to 14 s, most of it compiling.

``diff-1.0`` still exits 1, because of seed 3:

.. code-block:: text

   FAIL run/test=random,seed=3 exit 1, bench FAIL, first error: ERROR cycle 2699:
   entry 0 holds a dead value that is never spilled: its count is not back at
   zero, outputs equal in the 2688 cycles compared (6.3 s)
   19 passed, 1 failed

This is the bench's final check failing on the design alone. The plain bench
on the RTL of 56494a0, without the second design, fails the same way in the
simulator, also with every register started at 0. A Verilator build of the
plain bench, with a stand-in model of the clock-gate cell, passes seeds 1 and
3. Sign-off runs seeds 1 and 2 only, in Verilator. The cause was not found.

Two more runs narrowed it. The bench draws its stimulus from its own
generator, so both simulators see the same stimulus until the design's
answers part. The sign-off bench's own Verilator build of the RTL of eba2717
passes seed 3 in 2,358 cycles, while the simulator, on one thread and with
the sign-off bench's cell models in place of the kit's, still runs on to the
failure in cycle 2699. The two simulators therefore evaluate the same bench
and RTL differently somewhere before cycle 2,358; 1.0 and the restructured
RTL part from the bench in the same way in the simulator, so the difference
is older than this release. It stays open.

The cause was found later (``runs/18-bench-1.1.rst``, design review row D8),
and the paragraph above is wrong in one point: the two simulators did not see
the same stimulus. The bench drew from its generator several times inside
one expression in five places, and the two simulators evaluate such operands
in different orders, so their inputs parted in cycle 1. Seed 3 fails in the
bench's final check because random control writes stayed on during it, and
one cleared ``CTRL.spill_enable`` after the check had set it. Both are fixed
in the bench. On 14a4fde ``diff-1.0`` passes 20 of 20 runs, and with seeds 3
to 50 it passes 60 of 60, every output equal in every cycle compared.

Bad input
---------

``diff-1.0-case`` runs the same 20 runs on a copy of the RTL in which
``scan_out`` is driven to 1 instead of 0 (``tests/cases/diff_1.0_scan_out_bit.patch``).
The bench does not compare ``scan_out``. Every run fails at that port:

.. code-block:: text

   FAIL run/test=workload mismatch at scan_out in cycle 11: new 0001, release 0000 (2.3 s)
   0 passed, 20 failed

On the other outputs the bench's own comparison with its model comes half a
cycle earlier. As a one-off check, ``rob_move_valid`` was delayed by one cycle
in a scratch copy. The bench stopped the mispredict run at cycle 20
(``rob_move_valid: design 0, model 1``), and with ``+maxerrors=1000`` the
differential run stopped at the next rising edge with ``mismatch at
rob_move_valid ...: new 0, release 1``.

Not checked
-----------

- Outputs are compared only at rising edges, so glitches between edges are
  not seen.
- Internal state is not compared, only the pins, and only under the stimulus
  of these 20 runs.
- The differential run uses the simulator alone, not Verilator.
