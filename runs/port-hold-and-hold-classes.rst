Port budgets per corner and hold buffers by class
=================================================

Both changes were made on layout C (run 06, RTL of de69fdd). Its databases up
to global placement were copied into a build folder of their own, and the
flow was run again from the scan stitch to GDS with ``make gds`` (4 threads, 8
for the router). The result is called layout C2 below. Layouts were judged
with ``signoff run signoff/prf.toml --only slack,electrical -j 4``. The
figures of layout C come from the full sign-off run 07, from ``check_skew.py``
on that run's outputs and from the flow reports of run 06.

Port budgets at each corner
---------------------------

The constraints count every port budget from the register whose clock
arrives nearest the mean clock arrival (``at_mean_arrival``), found when the
SDC is read. Sign-off reads the SDC once for each mode and corner, so it picks
that register from one corner's arrivals. The flow loaded both corners into
one timing mode and read the SDC once, so its pick was the register that came
nearest the mean at both corners together. It also read the SDC before any
parasitics were loaded, so the pick was made on arrivals without wire. At FF
sign-off's reference could then arrive some 13 ps before the flow's (run 06),
and the ECO padded every input path under 22 ps of hold where setup had
60 ps to spare.

The layout stages now time each corner in a mode of its own
(``flow/corners.tcl``). Each mode reads the SDC while the clocks of the other
mode are held ideal. An ideal clock reaches every register at the same time,
so it cannot move the pick, and each mode takes the register that sign-off
takes at that corner. The constraints are read again once the wires are
estimated or extracted, in the tree, global route, detailed route and ECO
stages, so that the pick is made on the same kind of arrivals that sign-off
sees. Global route reads them before routing as well, because the router
takes the clock nets from them. The ECO no longer pads input paths beyond its
normal hold margin of 5 ps, and ``ECO_PORT_HOLD_MARGIN`` and
``ECO_PORT_SETUP_ROOM`` are gone. The ECO report now gives the worst hold of
the paths from input ports before and after its repair.

The new timing was first compared with sign-off on finished layouts, in a
timing session that loads the ECO database and its SPEF in the new way:

.. list-table:: Worst hold from an input port at FF, ps
   :header-rows: 1

   * - Layout
     - Flow, one mode
     - Flow, a mode per corner
     - Sign-off, func and shift
   * - C (run 07)
     - +14.4
     - +17.8
     - +17.6, +17.5
   * - D, see below
     - +18.2
     - +6.2
     - +6.3, +6.1

Every worst path here runs from ``exe_wb_data`` into an operand register of
the bank (``exe_wb_data[2]`` to ``bank.column[2].port[3].operand_q`` on
layout C, in all three timings). With a mode per corner the flow's port hold at FF lies within
0.2 ps of sign-off's, where it was 3 ps pessimistic on layout C and 12 ps
optimistic on layout D.

Layout D was built by mistake: the first attempt at a separate build folder
rebuilt every stage from synthesis, with an uncommitted copy engine RTL that
was in the work tree at the time, and with the flow of run 06. It is kept
here only as a second case of the comparison above and was not used further.

Hold buffers by class
---------------------

``scripts/hold_classes.py`` reads a layout's Verilog netlist and the cell
LEF files, and counts the hold buffers with their area by the path they sit
on. A hold buffer is a buffer named by the hold repair (``holdN``) or by the
ECO (``eco_hold_buf``, ``eco_port_hold_buf``). Buffers in series are taken
together, from the cell that drives them to the pins that they feed:

- scan shift: a flop's output feeds only scan inputs (``SI``) through them
- port inputs: the nearest start points behind them include an input port
- bank: every nearest start and end point is a register of the bank
  (``bank.``)
- others: the rest

.. code-block:: text

   python3 scripts/hold_classes.py --netlist build/h-flow/final.v \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $PLATFORM_DIR/lef/fakeregfile_32x46.lef \
     --scan-pairs build/h-flow/reports/scan_hold_pairs.txt

The classes are found from the netlist alone. A buffer whose driver has both
ports and registers at the same depth counts as a port buffer, and the bank
class holds only paths whose ends are named in the bank, so bank logic that
synthesis has flattened under another name falls into others.

On layout C the scan shift connections took 1,043 of the 2,642 hold buffers.
1,010 of them sat between flops of different clock branches, and 724 on
connections from a gated bank flop into an ungated one. The latency of each
branch, timed on layout C's ECO database and SPEF without derates, shows
why:

.. list-table:: Late clock arrival by branch on layout C, ps
   :header-rows: 1

   * - Branch
     - Registers
     - SS mean
     - FF mean
   * - bank entry gates (``clock_tap_bank``)
     - 3,072
     - 269.3
     - 155.9
   * - control gate (``clock_tap_gate_0``, ``ctl_clk``)
     - 86
     - 265.8
     - 146.8
   * - taps 3 and 4
     - 1,030
     - 269.4 to 269.6
     - 159.2 to 160.6
   * - taps 0 to 2 and 5 to 7
     - 3,396
     - 269.3 to 284.6
     - 166.3 to 171.7

The tree levels its branches on the slow corner's arrivals, and there the
gated branches are level with the taps. At FF the bank gates lead the taps by
3 to 16 ps and the control gate by 12 to 25 ps. A shift path is one wire
from ``QN`` to ``SI``, so each connection from a gated flop into a later tap
needs padding.
The stitch ordered flops by location alone and crossed between the gated
rows and their ungated neighbours 834 times on layout C.

The scan stitch now keeps each branch together within its band. A chain still
runs west along the upper half of its band and back east along the lower
half. It takes the gated flops on the way back, one branch after the other,
and the ungated flops of the lower half that lie within their stretch on the
way out. The chains cross branches 24 times in all (0 to 3 each, listed in
``scan_chains.rpt``), and their estimated wire grew from 15.8 to 18.6 mm.

The other classes were left alone. The port inputs are padded because every
input budget has a minimum delay of 0 against the mean clock arrival, so a
register clocked later than the reference needs the difference in delay.
That is what the constraints ask for, and with the new timing this padding
is sized to sign-off's reference. On layout C, 326 of the 575 buffers in
others pad register paths into the write pins of the checkpoint and L2
macros, whose hold times come from their typical view. Of the remaining
buffers in others and bank, 318 sit on paths between registers of the
register taps and 68 on paths within the gated branches. Only 25 pad a path
from a gated register into a tap, so we found no clock or order cause
behind these two classes that a flow change could remove.

Results
-------

.. list-table:: Hold buffers by class (``hold_classes.py``), count and area in um2
   :header-rows: 1

   * - Class
     - Layout C
     - Layout C2
   * - scan shift
     - 1,043 (83.6)
     - 78 (6.0)
   * - port inputs
     - 855 (72.7)
     - 838 (71.4)
   * - bank
     - 169 (12.6)
     - 108 (8.1)
   * - others
     - 575 (48.5)
     - 656 (56.4)
   * - total
     - 2,642 (217.4)
     - 1,680 (141.8)

Layout C's port inputs include the 69 buffers of the ECO's port padding.
Layout C2 has none of those, and its 838 come from the normal hold repair on
the new timing, which on this layout asks about as much padding of the
inputs as the old margin did.

.. list-table:: Timing of layout C and layout C2, ps
   :header-rows: 1

   * - Figure
     - Layout C
     - Layout C2
   * - input paths padded by the ECO past its hold margin
     - 69
     - 0
   * - worst hold from an input port at FF, flow
     - +14.4
     - +9.2
   * - the same, sign-off func and shift
     - +17.6, +17.5
     - +12.1, +11.8
   * - worst setup at SS, flow
     - +18.6
     - +2.1
   * - worst setup at SS, sign-off func and shift
     - +18.4, +5362.4
     - +16.6, +5369.8
   * - worst hold at FF, flow
     - +11.9
     - +9.2
   * - worst hold at FF, sign-off func and shift
     - +11.1, +11.1
     - +10.3, +10.3
   * - core skew at SS and FF (``make -f checks.mk check-skew``)
     - 23.7, 28.0
     - 32.6, 43.1
   * - scan connections between gated and ungated branches
     - 834
     - 18
   * - estimated scan wire, mm
     - 15.8
     - 18.6

Layout C's flow figure for port hold was timed again in a session that loads
its ECO database and SPEF as the old ECO did (it reproduces the ECO's own
worst setup and hold exactly). Layout C2's are the ECO's own report.
Sign-off of layout C2 is ``build/signoff/h-flow-1``; the port figures are
the least hold slack from an input port in its ``sta.tsv`` at FF.

On layout C2 the flow's worst input hold of +9.2 ps is on the control bus
(``axi_awaddr[3]`` to ``ctl.awaddr_q[3]``), where sign-off finds +27.9 ps.
Both take a reference register with the same arrival (``ctl.rdata_q[30]``
in the flow, ``ctl.rdata_q[28]`` in sign-off, 130.6 ps at FF), so the pick is
not the cause. We believe the difference is the credit for the clock path
that the reference and the capture register share, which on ``ctl_clk``
is nearly all of it. It was not proven. The flow is pessimistic there and
pads these inputs more than sign-off asks. On the core clock the ports agree:
``rob_free_name[1]`` is +12.6 ps in the flow and +12.1 ps in sign-off.

The skew grew by 9 ps at SS and 15 ps at FF, both between the control gate's
registers and the latest registers of the copy engine (``copy.rec_former_q``
at the east end), and stays well inside the limit of 80 ps. The tree was
built again with a different setup margin around it, and we did not look
further into the later east taps.

Sign-off also finds more setup than the flow. Its worst path at SS is a port
path at +16.6 ps, while the flow's worst, at +2.1 ps, is the macro read path
described below.

.. list-table:: Flow's own timing of layout C2, ps
   :header-rows: 1

   * - Point
     - SS setup
     - FF hold
   * - after the tree
     - +18.3
     - +9.7
   * - after global route
     - +23.3
     - +10.3
   * - after detailed route
     - -69.1
     - -5.6
   * - after the ECO
     - +2.1
     - +9.2

.. code-block:: text

   eco_timing.rpt, layout C2
   before: slow_setup -69.08554077148438 fast_setup 116.18196105957031 slow_hold 25.787887573242188 fast_hold -5.6130523681640625 slew 2 capacitance 0
   input hold before: -5.6
   router violations 0
   after: slow_setup 2.0922393798828125 fast_setup 231.64361572265625 slow_hold 25.937896728515625 fast_hold 9.2049560546875 slew 0 capacitance 0
   input hold after: 9.2

   signoff run ... --only slack,electrical, layout C2 (h-flow-1)
   PASS  electrical   13 of 13 items passed, 1178 s
   PASS  slack        42 of 42 items passed, 1180 s
   setup/func/SS pass 0.01662 ns (at least 0), exe_wb_name[4] to bank.column[1].port[0].operand_q$_SDFFE_PP0P_/D
   hold/func/FF pass 0.01033 ns (at least 0), rename.next_tag_q[1]$_SDFFE_PP0P_/QN to rename.next_tag_q[0]$_SDFFE_PP0P_/SI

   make -f checks.mk scan-shift-sim CHECK_NETLIST=build/h-flow/final.v
   PASS trace/stitched 7580 of 7580 scan flops on 16 chains
   note: chain lengths 473 to 474, 7580 flops
   scan_chains_shifting 16

In the flow's own timing the worst setup of layout C2 is a single path from
the read data of ``l2.bank[1].low.macro`` at the west of the strip to the
parity check of the copy engine (``copy.lane_error_q[1]``). The macro pin
drives a wire of about 167 um to the gates near x = 232 um. Detailed routing
took the path to -69.1 ps and the ECO brought it back to +2.1 ps by sizing
and one buffer. The previous attempt at layout C2, with the same changes and
``SETUP_MARGIN`` still at 0, ended the ECO at -30.9 ps on the same path: the
ECO had resized the gate at the end of that wire, so the wire was routed
again, and it came out 40 ps slower. The margin before routing is now 20 ps,
which gave global route +23.3 ps, but it does not protect this wire. The path
existed on layout C as well, with room to spare.

An attempt before that routed the clock nets without the constraints
loaded, because global route read them only after routing. Its setup repair
at global route started at -56 ps and was still at -29 ps after 33 passes,
so the run was stopped there. The stage now reads the constraints before
routing and again after the estimate.

Open
----

- The read wire from the L2 macros to the copy engine's parity logic decides
  setup at SS with 2.1 ps to spare in the flow. Placing that logic near the
  macros, or registering the read data there, would remove the risk.
- The flow's port reference can be a macro clock pin, where sign-off always
  takes a register. On layout D's tree the flow took
  ``rename.checkpoint[0].macro.macro/rclk`` at SS. The helper's branch for
  the layout tool leaves out cells whose ``is_macro`` property is set, and
  the timer reports 0 there for the register-file macro, whose Liberty view
  marks it only as a memory. Sign-off leaves macros out by their LEF class.
  The constraints or the helper need a change to make the pick exact.
- The control bus inputs get more hold padding in the flow than sign-off asks
  (+9.2 ps against +27.9 ps on ``axi_awaddr[3]``), see above.
- The tree still levels its branches on SS arrivals alone, so the gated
  branches lead at FF. The scan order now avoids most of the cost, and only
  a few functional paths from gated registers into the taps take hold buffers
  for it (25 on layout C).
- Layout C2's build folder keeps the synthesis netlist of layout C, while the
  work tree has a newer copy engine (8af9133). Its stamps were written for
  the current RTL so that synthesis would not run again.

Not run on layout C2: the full sign-off, equivalence, power, IR drop, DRC
and LVS. Sign-off judged only slack and electrical, and of the project's own
checks only the skew check and the scan shift simulation ran.
