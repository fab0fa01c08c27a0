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
