Hand-off views of layout C
==========================

The views that chip integration receives were built from layout C
(``build/flow``, the routed layout of run 06 that sign-off run 07 judged)
and each was read back once. All three targets ran from a clean checkout of
commit ea3dfa2, in 6 minutes 49 seconds on 4 threads::

   make FLOW_BUILD_DIR=build/flow HANDOFF=build/h-handoff handoff handoff-readback layout-picture

The layout's own files were passed to make with ``-o``, so that nothing in
``build/flow`` was rebuilt or written. The hand-off reads ``final.odb``,
``final.def``, ``final.gds`` and the ECO's timing report from there.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Read back by
   * - ``prf.odb``, ``prf.def``
     - the routed database and its DEF, copied from ``final.odb`` and
       ``final.def``
     - the DEF serves as the reference for the abstract and the GDS; the
       database is not opened
   * - ``prf.gds``
     - the GDS merged with the kit's cells, copied from ``final.gds``
     - KLayout, against the DEF
   * - ``prf.lef``
     - abstract with 899 signal pins, VDD and VSS on the M8/M9 straps (276
       shapes each) and obstructions on M1 to M9 and the threshold layers
     - the timer, inside a small top
   * - ``prf_ss.lib``, ``prf_tt.lib``, ``prf_ff.lib``
     - timing views, each written in a session with its corner alone, from
       the func constraints without ``set_driving_cell``
     - the timer, around the abstract, against the netlist and SPEF
   * - ``prf.v``
     - routed netlist without fill and taps
     - the timer, flat
   * - ``prf_ss.spef``, ``prf_tt.spef``, ``prf_ff.spef``
     - parasitics extracted in each corner's session
     - the timer, flat
   * - ``prf_func.sdc``, ``prf_shift.sdc``
     - the mode constraints as the timer wrote them, with driving cells and
       loads as sign-off reads them
     - the timer, flat
   * - ``virus/prf_workload.saif``, ``virus/prf_workload.vcd``
     - activity of the workload run on ``prf.v``
     - the timer, at TT
   * - ``virus/prf_ir_VDD.png``, ``virus/prf_ir_VSS.png``
     - drop maps of sign-off run 07 (``runs/pictures/ir-3-*.png``)
     - not read back
   * - ``manifest.tsv``
     - size, SHA-256 and source of every file above, with the commit
     - not read back

The manifest of this build starts as follows:

.. code-block:: text

   # commit ea3dfa291e548879522f14d4acf57a923b9fc3c3, tree clean
   # layout build/flow/final.odb sha256 be66deec18f4e2a94ab6d08ef76c566edc7b28002586a20140600871288f5f72
   file	bytes	sha256	source
   prf.def	154946167	ea230141d48709621bae41dcb05e269c0a52f150c4088f4dbb703e5a3261856f	build/flow/final.def

Notes on the views
------------------

The mode constraints name only ports and leaf pins. The generated control
clock sits on ``clocks.ctl_gate.gate/GCLK``, and the port delays refer to
the clock pins of ``copy.move_before_name_q[0]`` (core) and
``ctl.araddr_q[0]`` (control), the registers nearest the mean clock arrival
in the SS session. Sign-off picks that register at each corner, and at FF
its reference arrived up to 13 ps earlier than the flow's (run 06), so port
paths timed at FF with these files can differ from sign-off's by that much.

ASAP7 has one set of extraction rules, and sign-off uses the same set at
every corner. The three SPEF files therefore carry the same capacitances.
They come from three extraction runs, and 12 resistances on 8 of the 92,922
nets differ between them, the largest by 12.2 ohm on one segment of net
``*74619``.

The register-file macro is a black box in the GDS, as sign-off takes it
(``GDS_ALLOW_EMPTY``). Integration needs the kit's own LEF and Liberty of
``fakeregfile_32x46`` beside these views.

Power virus
-----------

``signoff/prf.toml`` names the workload run (``test=workload``) and sets no
``from_ns`` or ``to_ns``, so sign-off takes the power over the whole run.
The activity files cover the same span. The bench's workload test runs on
``prf.v`` in the simulator, four-state and zero-delay, with the kit's cell
models and the project's macro model, at ``+period_ns=1.111`` from
``design.json`` as sign-off passes it, and is dumped from time zero to its
end. Sources without a time scale take 1ns/1ps, as in sign-off's bench. The
half period is then 0.556 ns. Without that option it rounded to 1 ns, and a
trial dump lasted 5,268 ns for the same 2,634 cycles.

.. code-block:: text

   FIGURE l1_reads_per_cycle 4.000
   window of 2000 cycles: 8000 reads (15 of them spills), 1999 cycles with both writes, 1106 groups with a branch
   run workload seed 1: 2634 cycles, 5580 instructions, 44 mispredicts, 0 walks
   BENCH PASS

The SAIF's duration is 2,929.008 ns, 2,634 cycles of 1.112 ns. A sign-off
run of the power check alone on the same commit and layout
(``signoff run signoff/prf.toml --only power``, 22 minutes) gives
``workload_ns`` 2,908.992, 2,616 cycles of the same length. Both spans start
at time zero and end with the run, but the two runs of the test differ.
Sign-off's bench runs in two states from a start state of its own, ours in
four states from unknown, and the bench's traffic follows the design's
answers. Sign-off's run had 5,456 instructions, 32 mispredicts and 68
spills, ours 5,580, 44 and 15. Both read four entries in every cycle of
the measured window. The activity handed off is therefore that of the same
test over the same kind of window, not a copy of sign-off's run.

The SAIF names the nets of the design, as a gate-level SAIF usually does.
The layout tool's timer reads from it only the ports and the macro pins
(2,419 pin activities) and estimates everything else. From the VCD of the
same run (453 MB, the whole bench) it reads 389,390, every connected pin,
so both files are handed off.

In that timer at TT, the macro power from the VCD is the kit's placeholder
internal power, which sign-off replaces by the limits' 1.5 mW a macro.
Outside the macros the groups agree with sign-off's run on the same commit
within 0.12 mW:

.. list-table::
   :header-rows: 1

   * - Group, mW at TT
     - Hand-off VCD, layout tool's timer
     - Sign-off, power check
   * - sequential
     - 7.89
     - 7.92
   * - combinational
     - 5.75
     - 5.73
   * - clock
     - 5.84
     - 5.72
   * - macros
     - 49.70 (placeholder)
     - 16.29
   * - total
     - 69.20
     - 35.67

Readback
--------

``make handoff-readback`` runs ten timing sessions and a KLayout session and
compares their figures (``scripts/handoff_readback.py``). It fails unless
every item passes. On layout C all 27 passed:

.. code-block:: text

   PASS lef/size (311.04, 77.76) against the DEF's die 311.04 x 77.76
   PASS lef/pins 899 signal pins, 899 port bits in the netlist, 899 in the DEF
   PASS lib/ss/timing 1732 figures, 7 differ by more than 2.0 ps, 7 of them within their allowance
     ss worst input setup slack: sch_rd_valid[0] netlist 776.60, view 776.600
     ss longest clock-to-output: sch_wake_name[5] netlist 690.31, view 691.20
   PASS spef/ss/annotated 0 loaded drivers without parasitics, 0 partly annotated, 169 drivers without a load
   PASS netlist/ss/setup 18.62 ps from the hand-off netlist, SPEF and func SDC, 18.619583129882812 ps in the flow's report (tolerance 2.0 ps)
   PASS netlist/ff/hold 11.914 ps from the hand-off netlist, SPEF and func SDC, 11.913719177246094 ps in the flow's report (tolerance 2.0 ps)
   PASS activity/span SAIF 2929.008 ns, VCD to 2929.008 ns
   PASS activity/vcd 389390 pin activities read from the VCD, 388491 cell pins on nets and 899 ports
   PASS gds/outline [(0.0, 0.0, 311.04, 77.76)] against the DEF's die (0.0, 0.0, 311.04, 77.76)
   PASS gds/cells 458477 instances of the DEF's 223 masters, 458477 components in the DEF

For each Liberty view, a top instantiates the block from ``prf.lef`` and the
view, and the flat netlist is read with the SPEF of the same corner. Both get
the same plain constraints: ``clk`` at 1,111 ps, every other port at zero
delay against it, 5 fF on the outputs and the func mode's derates. The
block's general derates apply at the top too, and its macro derates are
left out there, because the view holds them. Each port's worst setup and
hold slack is compared, and for outputs the setup slack gives the
clock-to-output. These slacks measure the views, not the block's margins,
since the port budgets of the real constraints are left out.

The tolerance is 2 ps. On all other figures the difference is at most
1.01 ps, which is what the interpolation between the load points of the
views' tables leaves at 5 fF. Against the flow's report the tolerance is
also 2 ps, and the figures came out equal.

A few figures differ by more, at every corner:

.. list-table::
   :header-rows: 1

   * - Port, check
     - View (SS)
     - Netlist (SS)
     - Largest difference
     - Allowed
   * - ``rn_dst_valid[1]``, setup
     - 850.96
     - 841.48
     - 9.48 (SS)
     - 12
   * - ``rn_valid[2]``, setup
     - 805.59
     - 801.29
     - 4.30 (SS)
     - 6
   * - ``axi_awvalid``, hold
     - -160.48
     - -147.16
     - 14.91 (TT)
     - 18
   * - ``axi_bready``, hold
     - -149.45
     - -146.22
     - 3.23 (SS)
     - 5

The worst paths from ``rn_dst_valid`` and ``rn_valid`` reach
``rename.ready_q`` through the sum outputs of full adders (``FAx1 ... SN``),
whose arcs are not unate. In the netlist a falling input is 10 ps slower than
a rising one there (slack 841.48 against 851.44). The view gives both
transitions nearly the rising figure, so its setup is short by up to 9.5 ps
at SS. That is optimistic, so a top timed with this view would see these
ports up to 9.5 ps better than they are. Under the func constraints the flat
netlist keeps 90 ps of setup slack at ``rn_dst_valid`` and 32 to 49 ps at
``rn_valid`` (SS), more than the error, but the view is wrong there and the
fault lies in the tool that writes it. At ``axi_awvalid`` and ``axi_bready``
the view asks for more hold than the netlist needs, which is safe. We did
not find why. ``READBACK_ALLOW`` lists these four with bounds a quarter above the largest
difference seen, and the readback prints every figure that uses an
allowance.

Each comparison was seen to fail on a spoilt copy of the folder, given to
the readback as ``READBACK_VIEWS``:

.. list-table::
   :header-rows: 1

   * - Spoilt copy
     - Result
   * - ``prf_ss.spef`` cut in half
     - the SS runs stop on a syntax error, and ``lib/ss/read`` and
       ``netlist/read`` fail
   * - one net taken out of ``prf_tt.spef``
     - ``spef/tt/annotated``, 1 loaded driver without parasitics
   * - DEF die 80 um tall
     - ``lef/size`` and ``gds/outline``
   * - 20 ps added to the setup table of ``exe_wb_data[5]`` in
       ``prf_ff.lib``
     - ``lib/ff/timing``, 19.94 ps
   * - ``clocks/ctl_gate/GCLK`` (a module pin) in ``prf_func.sdc``
     - ``netlist/read``, the name matches nothing
   * - one scan flop deleted from the GDS
     - ``gds/cells``, 7387 against 7388 ``SDFHx1_ASAP7_75t_R``
   * - VCD cut at 400 MB
     - ``activity/span``, VCD to 2395.248 ns

Not read back, or read only in part:

- The database is copied and listed with its checksum, which equals the
  layout's, but it is not opened.
- The abstract's pins are counted and its size and layers checked. Pin
  positions are not compared with the DEF's.
- The Liberty views' pin capacitances, limits and power tables are not
  compared.
- The GDS is checked for its outline, its extent and its instances of each
  master, not for shapes. DRC and LVS are sign-off's checks.
- The shift constraints are read and timed (worst setup 955.0 ps at SS,
  hold 11.9 ps at FF), but the flow reports no shift figures to compare
  them with.
- Power from the activity is printed, not judged.
- The drop maps are copied, not read.

Layout picture
--------------

``make layout-picture`` draws ``runs/pictures/layout-units.png`` from the
routed DEF with ``scripts/layout_units.py``, which renders through KLayout.
Its caption names the DEF and the first digits of its checksum (ea230141).

.. image:: pictures/layout-units.png

Only registers and macros keep their module path after synthesis and
repair. Every other cell takes the unit of the nearest named cell in the
netlist, found breadth first over nets of at most 40 pins that carry no
clock. All 90,952 placed cells reach a unit: copy engine 32,832, bank
28,021, usage table 15,849, rename 12,295, control 1,336, clock tree 417 and
L2 202, with 4 L2 and 6 checkpoint macros. The copy engine's count is close
to its 32,363 cells in a hierarchical synthesis count. The bank's is 10,000
above its 17,803 there, which the hold and port buffers may explain, but we
have not checked that.

Views of the released layout
----------------------------

The views were built again from the layout of run 08, which the release run
judges, in a clean checkout of c7efcdb whose build folder links to that
layout's, with ``make -o ... handoff handoff-readback``. Two changes came
out of the first try on this layout (at 163b7ab). The netlist's worst setup
at SS read -8.6 ps against +12.5 ps in the flow, and its hold in the shift
mode at FF -12.2 ps. The single constraint file of each mode had been
written at SS, and before the wires were extracted, so it named the port
reference register that the SS session picked on arrivals without wire,
which is not the register that sign-off picks at either corner. Each mode's
constraints are now written once a corner (``prf_func_ss.sdc`` and so on),
after extraction, and the readback reads each corner's own file:

.. code-block:: text

   PASS netlist/ss/setup 12.477 ps from the hand-off netlist, SPEF and func SDC, 12.47705078125 ps in the flow's report (tolerance 2.0 ps)
   PASS netlist/ss/hold 33.019 ps from the hand-off netlist, SPEF and func SDC, 33.0191650390625 ps in the flow's report (tolerance 2.0 ps)
   PASS netlist/ff/setup 208.599 ps from the hand-off netlist, SPEF and func SDC, 208.5987548828125 ps in the flow's report (tolerance 2.0 ps)
   PASS netlist/ff/hold 8.709 ps from the hand-off netlist, SPEF and func SDC, 8.708633422851562 ps in the flow's report (tolerance 2.0 ps)
   PASS sdc/shift/ff read with every name matched; worst setup 994.485 ps, hold 6.637 ps, not compared
   FAIL lib/ss/timing 1732 figures, 6 differ by more than 2.0 ps, 3 of them within their allowance; largest not allowed 9.89 ps at axi_bready max (view 1107.710, netlist 1117.605)
   FAIL lib/tt/timing 1732 figures, 5 differ by more than 2.0 ps, 4 of them within their allowance; largest not allowed 6.40 ps at axi_bready max (view 1120.690, netlist 1127.087)
   FAIL lib/ff/timing 1732 figures, 5 differ by more than 2.0 ps, 4 of them within their allowance; largest not allowed 4.59 ps at axi_bready max (view 1123.630, netlist 1128.219)
   24 passed, 3 failed

The readback fails on the timing views at ``axi_bready``, an input of the
control bus on ``ctl_clk``. The views give its setup 4.6 to 9.9 ps less slack
than flat timing, which is the safe side for integration, but outside the
2 ps tolerance, and no allowance was set for it. We left the check failing
and list it as open. The allowed ports (``rn_valid``, ``rn_dst_valid``)
stayed within their allowances, at up to 8.1 ps. Every other comparison
passed: abstract, pins, parasitics, the netlist against the flow at SS and
FF, the activity and the GDS (459,589 instances).

Open
----

- The Liberty views are optimistic by up to 8.1 ps at the setup of
  ``rn_dst_valid`` and ``rn_valid`` on the released layout (9.5 ps on
  layout C), and pessimistic by up to 9.9 ps at ``axi_bready``, where the
  readback fails. Integration should time those ports with that margin, or
  flat.
- The activity comes from a run 18 cycles longer than sign-off's run of the
  same test, with different traffic in detail (above).

The axi_bready difference, traced as far as it goes
---------------------------------------------------

After the release run the SS view of the released layout was written again
in three scratch sessions of the layout tool, one corner each, and its
setup arc at ``axi_bready`` read at zero slews on both pins: (a) as
``make handoff`` writes it, from the layout database with the functional
constraints less the driving cells; (b) from the database with only the
clock, ``test_mode`` held at 0, the output loads and the derates; (c) from
the hand-off netlist and SS parasitics alone with the same few
constraints. All three give the same table as the handed-off view: 3.29 ps
for a rising input and -12.49 ps for a falling one. The constraints are
therefore not the cause.

Flat timing of the same netlist and parasitics with the readback's
constraints finds three endpoints from ``axi_bready``, all in the control
unit (``ctl.bresp_q[1]``, ``ctl.bresp_q[0]``, ``ctl.bvalid_q``), behind
the control clock gate. The worst for each edge is ``ctl.bresp_q[1]``:

.. list-table::
   :header-rows: 1

   * - Edge at the port
     - Flat: arrival at D, required, setup figure
     - View's setup figure
     - Difference
   * - rising
     - 172.36, 1,289.97, -6.61 ps
     - 3.29 ps
     - 9.90 ps pessimistic
   * - falling
     - 179.04, 1,302.74, -12.70 ps
     - -12.49 ps
     - 0.21 ps

The view's rising figure matches no flat path and no mix of the two edges'
arrivals and required times (those give -19.38 to +0.07 ps). It does come
from ``ctl.bresp_q[1]``: with the setup check of that register disabled
(``set_disable_timing -from CLK -to D``) in session (c), the view's figures
fall to -71.88 ps rising and -41.28 ps falling, those of the next endpoint,
and they agree with flat timing there within 0.3 ps (``ctl.bvalid_q``,
-72.16 ps rising). Disabling the other two endpoints instead leaves 3.29 ps. The fault is
inside the tool's view writer, on one arc, on the safe side; its cause was
not found. The readback keeps failing on it, and the item stays open.
