Runs
====

One row per run that decided something. Slack is the worst at SS for setup
and at FF for hold, in ps; TNS in ns. Area is the standard-cell area with the
macros' 1,021 um2 on top.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 01
     - f263afe to 60bffbf
     - placed, ideal clocks
     - -305.6
     - -554
     - not timed
     - not routed
     - not routed
     - 8,812
     - `01-placed-first-rtl.rst`
   * - 02
     - 229fa90
     - placed, ideal clocks
     - +8.8
     - 0
     - not timed
     - not routed
     - not routed
     - 9,530
     - `02-placed-restructured.rst`
   * - 03
     - 322625b
     - synthesis at 40 and 48 entries, bench at 40
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 8,847 at 40
     - `03-entry-count.rst`
   * - 04
     - RTL 282cba4, flow ce48a30
     - routed, ECO, GDS
     - -35.2
     - see run 05
     - +9.2
     - 0
     - 0 router violations
     - see run 05
     - `04-routed-first.rst`
   * - 05
     - 76a14bb, layout of run 04
     - full sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - see record
     - `05-signoff-first.rst`
   * - 06
     - f9ed38f, 98823d3, 7e6e5cb
     - three layouts on the frozen outline, routed, ECO, GDS
     - +18.6 (flow, layout C)
     - 0
     - +11.9 (flow, layout C)
     - 0
     - 0 router violations
     - 9,761 at synthesis
     - `06-routed-frozen-outline.rst`
   * - 07
     - 7e6e5cb, layout C of run 06
     - full sign-off
     - +18.4
     - 0
     - +11.1
     - 0
     - pass
     - 9,761 at synthesis
     - `07-signoff-frozen.rst`
   * - port hold and hold classes
     - 0101fe5, dda11de, on layout C
     - routed, ECO, GDS (layout C2), sign-off slack and electrical
     - +16.6
     - 0
     - +10.3
     - 0
     - 0 router violations
     - 9,761 at synthesis
     - `port-hold-and-hold-classes.rst`
   * - IR rounds
     - 1766ece, layouts A to C
     - IR maps and a global-route trial, no new layout
     - see record
     - see record
     - see record
     - 0
     - not routed
     - not changed
     - `ir-rounds.rst`
   * - bench closure
     - 5026569 to 14808fc, RTL 8af9133
     - bench, coverage and mutants in sign-off
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
     - `bench-closure.rst`
   * - hand-off views
     - ea3dfa2, layout C
     - hand-off views and their readback
     - +18.6 (flow, read back)
     - 0
     - +11.9 (flow, read back)
     - 0
     - not rerouted
     - not changed
     - `handoff-views.rst`
   * - E
     - RTL 8af9133, flow 9a67651
     - routed, ECO, GDS, sign-off slack and electrical
     - +13.4
     - 0
     - +6.1
     - 0
     - 0 router violations
     - 10,236 at synthesis
     - `08-signoff-copyback.rst`
   * - 08
     - 1250da7 (layout), 14808fc (sign-off)
     - full sign-off with --record; four audit checks timed out
     - +17.9
     - 0
     - +11.9
     - 0
     - pass
     - 11,589 placed
     - `08-signoff-copyback.rst`
   * - 09
     - 606f56d, layout of run 08
     - release run; every check of the design passes, record misses four figures
     - +17.9
     - 0
     - +11.9
     - 0
     - pass
     - 11,589 placed
     - `09-release.rst`
   * - 10
     - f938d55, layout of run 08
     - full sign-off with --record, SIGNOFF PASS
     - +17.9
     - 0
     - +11.9
     - 0
     - pass
     - 11,589 placed
     - `10-signoff-record.rst`
   * - 11
     - 4b99671, layout of run 08
     - release run (--release), SIGNOFF PASS; release 1.0
     - +17.9
     - 0
     - +11.9
     - 0
     - pass
     - 11,589 placed
     - `11-release.rst`
   * - skew trace
     - d36fbe0, layout of run 08 against layout C
     - clock arrivals by unit and the clock spine, no new layout
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - `skew-trace.rst`
   * - 12
     - 6b70a3e (count synthesis), layout of run 08 (repair cells)
     - cell census of the copy engine, the usage rows and the repair cells, no new layout
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - `12-census.rst`
   * - 13
     - 812fe0e (RTL), layout with the flow of 1.0
     - restructured copy engine and usage rows; count synthesis, checks of the RTL, a first routed layout by the flow
     - +32.6 (flow)
     - 0
     - +11.5 (flow)
     - 0
     - not checked
     - 11,238 placed
     - `13-rtl-1.1.rst`
   * - zones 1.1
     - 812fe0e (RTL), placement density 0.68
     - placed and globally routed, against density 0.62 at two seeds; trials of held copy-engine registers
     - +21.9 at global route
     - 0
     - +10.1 at global route
     - 0 at global route
     - not routed
     - 10,724 placed
     - `zones-1.1.rst`
   * - 14
     - 4c02540 and 880e55b (spine cure)
     - routed to GDS; sign-off parasitics and IR checks alone, own skew and clock-drop checks; mutants alone
     - +16.8 and +15.6 (flow)
     - 0
     - +10.3 and +6.8 (flow)
     - 1 track at global route
     - 0 router violations; sign-off DRC not run
     - 11,290 and 11,146 placed
     - `14-layout-1.1.rst`
   * - 15
     - 1068193 (A), 67e8b1e (B), 01509a6 (C), a7aa701 (D)
     - routed to GDS; sign-off slack alone on A, B, D; parasitics and IR alone on C; own skew and clock-drop checks
     - +23.9, +21.1, +18.6 (sign-off, A, B, D)
     - 0
     - +1.2, +13.7, +17.7 (sign-off, A, B, D)
     - 0 in the final congestion report (the last extra iteration logged 1 track on A and B, 24 on C and D)
     - 0 router violations; sign-off DRC not run
     - 11,146, 11,226, 11,078, 11,154 placed
     - `15-rails-and-eco-margins.rst`
   * - 16
     - a7aa701, clean checkout
     - full sign-off with ``--record``: SIGNOFF OPEN (27 pass, mutants open); own checks pass
     - +18.6
     - 0
     - +17.7
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 11,060 (sign-off)
     - `16-signoff-1.1.rst`
   * - 17
     - 8b2c36a (layout of a7aa701, documents changed since)
     - release run (``--release``): SIGNOFF FAIL on mutants alone (28 pass, record 17 of 17 equal); own checks pass; hand-off readback 24 of 27
     - +18.6
     - 0
     - +17.7
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 11,060 (sign-off)
     - `17-release-1.1.rst`
   * - 18
     - d199237, clean checkout (layout of a7aa701; bench revised since)
     - bench revision (D8 found in the bench, range and drop sequences); full sign-off with ``--record``: SIGNOFF PASS (28 pass, mutants 27 of 30); own checks pass
     - +18.6
     - 0
     - +17.7
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 11,060 (sign-off)
     - `18-bench-1.1.rst`
   * - 19
     - 74545a1 (run 18's checkout; records only changed since)
     - release run (``--release``): SIGNOFF PASS (29 pass, record 17 of 17 equal); own checks pass; hand-off readback 24 of 27
     - +18.6
     - 0
     - +17.7
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 11,060 (sign-off)
     - `19-release-1.1.rst`
   * - 20
     - fe4194a, clean checkout (1.1's database rebuilt byte-equal; ECO of release 1.2)
     - ECO of 1.2 (5 cells, 0 moved, 16 nets); full sign-off with ``--record``: prf SIGNOFF PASS (28), prf_eco SIGNOFF PASS (29, run alone after an out-of-memory stop); own checks and diff-1.1 pass; hand-off readback 24 of 27
     - +21.8
     - 0
     - +17.7
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 11,061 (sign-off)
     - `20-signoff-1.2.rst`
   * - 21
     - 39886ff, clean checkout (1.1's and 1.2's databases rebuilt byte-equal; ECO of release 1.3)
     - ECO of 1.3 (69 cells, 0 moved, 158 nets); full sign-off with ``--record``: prf_eco13 SIGNOFF PASS (29); own checks pass; hand-off from 741ceca, readback 24 of 27
     - +18.7
     - 0
     - +17.7
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 11,064 (sign-off)
     - `21-signoff-1.3.rst`
   * - 22
     - a42cc78, the clone of run 21 (only run 21's rows of ``runs/signoff.csv`` added)
     - release run of 1.3: prf_eco13 SIGNOFF PASS (30), record equal to run 21; own checks pass
     - +18.7
     - 0
     - +17.7
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 11,064 (sign-off)
     - `22-release-1.3.rst`
   * - 23
     - 8a1ccbc, clean checkout (1.1's, 1.2's and 1.3's databases rebuilt byte-equal; release 1.4 laid out again)
     - new layout of 1.4 on 1.3's outline; full sign-off with ``--record``: prf_r14 SIGNOFF PASS (29); own checks and the reset-assertion checks pass
     - +46.2
     - 0
     - +14.5
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 10,943 (sign-off)
     - `23-signoff-1.4.rst`
   * - 24
     - 943d96d (run 23's record and rows added)
     - release run of 1.4: prf_r14 SIGNOFF PASS (30), record equal to run 23; own checks pass; hand-off from 943d96d, readback 27 of 27
     - +46.2
     - 0
     - +14.5
     - 0
     - 0 (sign-off drc, lvs, routing pass)
     - 10,943 (sign-off)
     - `24-release-1.4.rst`
