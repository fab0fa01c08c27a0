Skew of the released layout: where the 27 ps came from
=====================================================

The core clock's spread at its sinks was 23.7 ps at SS and 28.0 ps at FF on
layout C (run 07) and is 50.5 ps and 60.0 ps on the layout that runs 08 to
10 judged (``runs/10-signoff-record.rst``). Both are inside the 80 ps limit.
This record traces the rise to its cause. Nothing in the layout was changed
for it.

What was read
-------------

- The late arrival of every register and macro clock pin, with derates
  removed, from the timer logs that ``scripts/check_skew.py`` left behind:
  run 07's checks for layout C, and run 10's ``make checks`` for the
  released layout (``checks/skew/SS/skew.log`` and ``FF``). They were
  grouped by unit with ``scripts/skew_by_unit.py``.
- Clock paths and clock nets in the layout tool's timer, on the hand-off
  netlist and SS parasitics of each layout (layout C's hand-off of
  ``runs/handoff-views.rst`` and the released layout's), with ``clk`` at
  1,111 ps, propagated, no derates and no driving cell on the clock port
  (so its arrivals are about 30 ps earlier than the check's, which reads
  sign-off's constraints): ``report_checks -format
  full_clock_expanded`` to three sinks, and ``report_net`` on the three
  feed nets.
- The routed length of the clock nets in each ``final.def``, summed over
  the path segments of each net (the taper patches left out).

Arrivals by unit
----------------

Core clock ``clk`` only, at SS, in ps (``scripts/skew_by_unit.py``):

.. code-block:: text

   layout     unit      pins   first  median    last
   C          bank      3434   260.5   265.9   283.9
   C          copy      1963   262.3   273.7   278.1
   C          ctl        102   274.4   281.7   283.4
   C          rename     761   260.2   269.3   277.6
   C          usage     1248   261.9   275.4   278.1
   C          all       7518   260.2   267.6   283.9  spread 23.7
   final      bank      3434   253.9   261.6   303.7
   final      copy      2131   270.3   298.2   304.4
   final      ctl        102   292.7   294.0   301.7
   final      rename     761   271.4   293.0   302.3
   final      usage     1248   271.5   297.8   302.4
   final      all       7686   253.9   290.0   304.4  spread 50.5

The bank's median stayed where it was (265.9 to 261.6 ps), while the
medians of the copy engine, rename, usage table and control moved 12 to
25 ps later. At FF the pattern is the same: bank 154.4 to 154.8 ps, copy
engine 167.5 to 194.0, usage table 169.9 to 194.5 (clk alone spreads 24.5
and 51.6 ps there; the check's 60.0 ps also counts the control clock's
earliest pin).

Cause
-----

The clock enters at the east edge through three feed buffers. The second
(``clock_feed_1_buf``) drives the bank's own tap, whose branches pass the
bank's clock gates, and the third (``clock_feed_2_buf``), which drives the
spine net ``clock_spine`` with the eight taps that clock every other unit.
The bank's latest pins (up to 303.7 ps) were not traced to their tap.
Along the path to one late pin of each layout (SS, no derates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Layout C
     - Released layout
   * - ``clock_spine``: wire / pin / total capacitance
     - 49.4 / 5.1-7.0 / 54.5-56.4 fF
     - 64.8 / 7.4-9.9 / 72.1-74.7 fF
   * - ``clock_spine``: routed length (sum of path segments in the DEF)
     - 275.6 um (M6 270.9, M7 3.6)
     - 297.3 um (M6 270.5, M7 25.9)
   * - ``clock_feed_2_buf``: output slew, delay
     - 57.2 ps, 51.0 ps
     - 72.7 ps, 61.8 ps
   * - tap on the spine to ``copy.rec_start_q[92]``
     - ``clock_tap_2_buf`` BUFx5, 70.4 ps
     - ``clock_tap_7_buf`` BUFx8, 106.1 ps
   * - arrival at ``copy.rec_start_q[92]``
     - 250.0 ps
     - 274.9 ps
   * - ``clock_feed_1``: total capacitance
     - 34.8-35.7 fF
     - 38.2-39.3 fF
   * - arrival at ``bank.column[41].row[30]`` (bank tap, gated)
     - 235.3 ps
     - 225.2 ps

The spine's wire is 8% longer on the released layout (a 22 um jog on M7
that layout C did not have) and its wire capacitance 31% higher, so its
capacitance per micron rose from 0.179 to 0.218 fF/um. That points to more
coupling to neighbouring wires around the spine; the neighbours were not
counted. The spine's
slew at the taps rose from about 57 to 73 ps, each tap on it is slower
with that input, and the tap sizes that the tree stage chose by levelling
(BUFx3 to BUFx12f on layout C, BUFx5 to BUFx12f now) add 2.4 fF of pins.
Everything behind the spine therefore arrives 20 to 30 ps later, while the
bank's gated branches, fed ahead of the spine, do not move. The tree stage
levels the branches on estimated wires before routing; the routed spine is
not the wire that it levelled against.

The tree stage's own levelling report (``cts_levels.rpt``, latest late
arrival of each branch on estimated wires at SS) shows that the branches
left the tree stage level on both layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Spine taps 0 to 7
     - Bank tap
     - Other gate tap
   * - C (report in its build folder)
     - 272.5 to 283.6 ps
     - 275.8 ps
     - 276.9 ps
   * - released (report of the rebuild of 4b99671, whose ``final.def``
       equals the released one)
     - 261.0 to 268.2 ps
     - 268.1 ps
     - 268.4 ps

So the spread opened after the tree stage, on the routed wires, as the
spine's figures above show.

The copy-back slots put 168 more pins on the copy engine's taps; their share
of the delay was not separated. Why the spine has the jog and the higher
capacitance on this layout was not traced further (the two layouts differ
from placement on, after the copy-back change of 8af9133).

What would cure it, not done
----------------------------

The released layout keeps its skew, which passes with 29.5 ps to spare at
SS and 20.0 ps at FF. A later layout could route the spine before the
signal nets as a fixed wire on M6/M7 with the tree's non-default rule, or
drive it from two buffers in the middle of the strip, and level the taps on
the extracted spine; either is a change of the tree stage and would need a
new layout and sign-off run.
