Zones and placement density for release 1.1
============================================

Release 1.1 (RTL of 812fe0e, flat synthesis 69,754 cells) places on the
frozen outline with the settings of release 1.0, and its placement repair
closes. The unit picture of that layout shows the copy engine over two
thirds of the strip, through the bank's bit slices, while the usage rows
that its records and planes talk to sit west of the bank. We looked for
settings that put the units where their sizes and data flow say, without
moving the outline, pins, bumps, power grid or macros, and judged each at
placement and global route against the unchanged flow. The one change kept
is the placement density, from 0.62 to 0.68.

Every run below was made with ``make NUM_CORES=4`` in a build folder of its
own, from the same synthesized netlist. Most settings were placed at seed 1
(``PLACE_SEED``, the flow's value) and at seed 2, and the unchanged flow and
the kept setting were also routed globally at both, because the seed alone
moved the placed worst slack by 13 ps and the placement repair by 230 cells
on the unchanged flow. Trials A, C, D and the density of 0.72 were routed
globally at seed 1 only.

Cause
-----

The count synthesis (``make synth-count``) gives the area of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized um2
     - Flops
   * - copy engine
     - 3,626
     - 2,131
   * - bank
     - 2,715
     - 3,434
   * - usage rows
     - 1,552
     - 1,248
   * - rename (without its macros)
     - 1,044
     - 749
   * - control
     - 113
     - 186

The plan ('Zones') sized the control zone for 3,264 um2 of cells and
macros. The units it lists now take 6,222 um2 before the scan swap, plus the
1,021 um2 of macros, against about 9,000 um2 of free rows. At a density
limit of 0.62 the copy engine cannot sit beside the usage rows, so the placer
spread it over the whole bank, whose own cells fill about a quarter of its
rows. The floorplan check's zone notes read 43.2% in the control zone and
58.9% in the bank.

The zone shares themselves place no cell. ``ZONE_CONTROL`` and ``ZONE_BANK``
set the bank's columns, and with them the bank registers held for global
placement, the north read pins and south data pins over the bank, the M5 and
M7 straps on the slice boundaries and the split of entry gates from other
gates in the clock tree. ``ZONE_BUS`` is not read at all. A new share would
move frozen pins and straps and nothing else, so the shares were left as
they are.

Trials
------

We first held registers of the copy engine in their data-flow places for
global placement, as the flow holds the bank's registers, and released
them for legalization. The script changes of these trials were not kept.

- A: the 64 records (1,408 flops) in a band of rows each, from 36% to 47%
  of the core length, next to the usage rows, and the lanes' data registers
  (``held_value_q`` and the data bits of ``l2_wdata_q``) under their bit in
  the bank's south band, above the operand registers.
- B: A, with the 48 usage rows held from 24% to 36%.
- C: B, with the lanes' landing registers (``held_*_q``, ``head_q``) held
  around the bank's centre columns, where the write ports decode the entry.
- D: A with the landing registers of C, usage rows free.
- E: D with the records spread from 38% to 62%.
- F: the lanes and landing registers of D, records free.

Placed figures (worst setup slack at SS with ideal clocks, repair cells from
``scripts/cell_census.py``, half-perimeter wire length from the placer),
seed 1 then seed 2:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack ps
     - Repair cells
     - Wire length mm
   * - density 0.62 (1.0 flow)
     - +3.5, +16.6
     - 15,347, 15,577
     - 733, 741
   * - A
     - +3.0, -23.7
     - 15,208, 15,383
     - 710, 762
   * - B
     - +1.9
     - 16,083
     - 736
   * - C
     - -4.7, -2.4
     - 13,392, 15,422
     - 749, 740
   * - D
     - +19.6, +15.3
     - 13,192, 15,916
     - 734, 730
   * - E
     - -56.8, -61.0
     - 16,607, 19,573
     - 790, 815
   * - F
     - -53.8, +21.5
     - 14,351, 16,640
     - 729, 734
   * - density 0.56
     - -1.8
     - 16,545
     - 751
   * - density 0.68
     - +13.0, +20.5
     - 15,092, 14,373
     - 708, 718
   * - density 0.72
     - +6.9, +20.3
     - 12,876, 14,922
     - 698, 714

Holding the records beside the usage rows did what it was meant to do
there: the six ``oldest`` bits and the six ``compare_tag`` bits of rename
spanned 124 to 150 um and 177 to 197 um instead of 268 and 323 um, and
carried 470 to 980 repair cells instead of 1,142 and 949 (seeds 1 and 2,
``scripts/repair_census.py`` on the placed netlist). The copy engine's own broadcasts (the
request names to every record, the picks to the lanes) then took 600 to
1,100 more, since its records sat at one end of the bank and its lanes along
all of it. At global route every held layout was worse than the unchanged
flow (seed 1):

.. list-table::
   :header-rows: 1

   * - Run
     - Slack before repair, ps / ns
     - Slack after repair ps
     - Overflow of the first routes, tracks
     - Die over capacity
     - Wire length m
   * - density 0.62
     - -13.3 / -4.83
     - +24.8
     - 2,429
     - 12%
     - 1.005
   * - A
     - -68.6 / -74.5
     - +27.2
     - 3,981
     - 22%
     - 1.048
   * - C
     - -70.8 / -36.9
     - -5.6
     - 5,876
     - 28%
     - 1.085
   * - D
     - -45.4 / -8.79
     - +23.3
     - 4,813
     - 25%
     - 1.062
   * - density 0.72
     - -66.5 / -7.88
     - +21.8
     - 2,564
     - 7%
     - 0.974

Packing the copy engine into the west half of the bank left the east half at
about 28% and crowded the routes in the west half, and the landing path from
``held_former_q`` to the far columns' storage missed by 69 ps before repair
in A. The trials were stopped there.

Change
------

A higher density limit lets the placer put the copy engine where its wires
pull it. At 0.68 the copy engine starts beside the usage rows (mean x 178 um
against 191 um, 10,000 of its cells in the control zone against 6,700) and
ends about 40 um short of the bank's east end. Both zones now hold about
half of their free rows (47.3% and 55.4%). ``PLACE_DENSITY`` is 0.68 in
``flow/settings.mk``, and nothing else in the flow changed.

.. image:: pictures/zones-1.1-density-62.png

.. image:: pictures/zones-1.1-density-68.png

Before and after
----------------

``make NUM_CORES=4 place`` and ``make NUM_CORES=4 global_route`` on this
commit gave the same ``placed.def`` (sha256 ``376d4904``) and ``groute.def``
(``9d602be0``) as the trial at 0.68. The unchanged flow's ``placed.def`` is
sha256 ``3d764498``, the layout of the unit picture at 0.62.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.62, seed 1
     - 0.68, seed 1
     - 0.62, seed 2
     - 0.68, seed 2
   * - placed worst / total setup slack, ps
     - +3.5 / 0
     - +13.0 / 0
     - +16.6 / 0
     - +20.5 / 0
   * - placed cells (macros, taps and end caps aside)
     - 82,132
     - 81,850
     - 81,981
     - 80,803
   * - repair cells after placement (rebuffer, remap, load slew)
     - 15,347 (11,154, 4,134, 59)
     - 15,092 (10,896, 4,145, 51)
     - 15,577 (10,972, 4,530, 75)
     - 14,373 (10,141, 4,171, 61)
   * - placed wire length (half-perimeter), mm
     - 733
     - 708
     - 741
     - 718
   * - global route, slack before repair, worst ps / total ns
     - -13.3 / -4.83
     - -15.4 / -3.26
     - -40.6 / -2.07
     - -1.0 / -0.89
   * - global route, worst setup / hold after repair, ps
     - +24.8 / +10.2
     - +21.9 / +10.1
     - +24.6 / +10.1
     - +37.0 / +10.0
   * - buffers inserted / removed, cones rebuilt, hold buffers at global route
     - 2,159 / 1,379, 1,290, 615
     - 1,096 / 715, 1,371, 470
     - 1,447 / 858, 1,301, 488
     - 0 / 0, 2,566, 423
   * - repair cells after global route (rebuffer, remap, load slew)
     - 19,308
     - 19,461
     - 20,597
     - 19,820
   * - overflow of the first routes, tracks
     - 2,429
     - 1,823
     - 2,601
     - 2,259
   * - die over what detailed routing can fill
     - 12% (up to 131%)
     - 7% (up to 136%)
     - 14% (up to 133%)
     - 10% (up to 134%)
   * - overflow after global route
     - 0
     - 0
     - 0
     - 0
   * - global route wire length, m
     - 1.005
     - 0.979
     - 1.022
     - 1.005

Slack after repair is at SS for setup and FF for hold, on global-route
wires. The hot spots over capacity are over the L2 and checkpoint macro
columns in every run.

Start utilization
-----------------

The floorplan report gives 45.50% (flops counted at their scan size) and the
floorplan check 45.60%, against 46 +- 1, so its open row for the start
utilization is gone from the pending list. ``make NUM_CORES=4
check-floorplan`` passes on the layout above with no open row.

What was not checked
--------------------

- Detailed routing, the ECO and sign-off were not run on either layout.
  Global route ends without overflow, and the router's own note still finds
  7% of the die over what detailed routing can fill.
- The worst slack after repair at global route is 2.9 ps lower than before
  at seed 1 and 12.4 ps higher at seed 2, so the change is not a timing gain
  that we can claim. What moved at both seeds is the wire length (2 to 3%
  less), the overflow of the first routes (13 to 25% less) and the share of
  the die over capacity.
- The repair cells after global route did not fall, and the ``oldest`` and
  ``compare_tag`` broadcasts kept their repair (1,145 and 1,021 cells at
  seeds 1 and 2, against 1,142 and 949). Only a structure that gives the copy engine's
  records and the usage rows one place, which the trials above did not find,
  would shorten them.
- Two seeds are few; the figures of the trials carry the same noise.
- Equivalence of the placed netlist was not run.
