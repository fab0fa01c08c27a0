Integration notes for prf
=========================

``prf`` is the two-level integer physical register file of one core, and each
of the 64 cores has one copy. It is a flat ASAP7 block on a frozen outline, a
strip of 311.04 x 77.76 um (die) with its core at (1.08, 1.08) to
(309.96, 76.68) um. Its long sides face the scheduler and rename stage (north)
and the integer execution cluster (south). The branch unit and the reorder
buffer meet it on the west edge, and the control bus, scan, clock and resets
enter on the east edge.

What the block does at its pins is specified in doc/interface.rst, and how it
is built in doc/plan.rst. These notes collect what the chip team needs to place,
connect, time and power it. Figures marked as estimates rest on the SRAM
macro's typical-only view or on the assumed 1.5 mW a macro.

Rules for the neighbours
------------------------

The neighbours must keep the rules listed in doc/interface.rst, 'Integration
rules'. The block does not check them, and a neighbour that breaks one can
corrupt register values. The cycle-level contracts behind them are in the
sections 'Rename', 'Commit', 'Mispredict', 'Copy-back' and 'Exception walk'.
After a mispredict the block copies the live set back at one record a cycle
from each L2 bank, and reports each landing on ``sch_wake_*`` in the next
cycle, so the scheduler sees up to two wakes a cycle.

Pins and budgets
----------------

Each neighbour must meet its share of the clock period at the pins. The
shares are taken from the mean clock arrival at the block's registers, so the
block's clock latency gives neither side any margin. The budgets assume a
BUFx2_ASAP7_75t_R driving each input and 5 fF on each output. Every output
leaves from a register, and the AXI outputs also fall as soon as
``ctl_rst_n`` falls. Every input is registered, except ``exe_wb_*``, which
feed the bypass, the copy-back landing and the entry clock gates in their own
cycle. The execution cluster's 50% is therefore a hard edge, and a later
result cannot be absorbed inside the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer
     - Inputs arrive by
     - Neighbour's share after our outputs
   * - north
     - scheduler, rename
     - ``sch_*``, ``rn_*``
     - 242
     - M5
     - 40% (445 ps)
     - 40% (445 ps)
   * - south
     - execution cluster
     - ``exe_*``
     - 402
     - M5
     - 50% (556 ps)
     - 45% (500 ps)
   * - west
     - branch unit, ROB
     - ``br_*``, ``rob_*``
     - 111
     - M4
     - 55% (612 ps)
     - 55% (612 ps)
   * - east
     - control bus master
     - ``axi_*``
     - part of 144
     - M4
     - 40% of ``ctl_clk`` (889 ps)
     - 40% of ``ctl_clk`` (889 ps)
   * - east
     - clock controller
     - ``ctl_phase``
     - part of 144
     - M4
     - 40% of ``clk`` (445 ps)
     -
   * - east
     - test controller
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - part of 144
     - M4
     - 40% of the 10 ns shift clock
     - 40% of the 10 ns shift clock

On the south edge bit b of every operand and writeback bus sits over bit
column b of the bank, from bit 0 at the west end of the bank to bit 63 at the
east end, with the names and valids over the centre columns. North read
requests sit over the bank, rename and wake-up pins over the control zone.
West pins run along the whole edge, and on the east edge ``clk`` is at the
middle with the rest either side. The neighbours' floorplans are frozen, and
their pins should line up with these. Exact positions are in the abstract.

Clocks and ctl_phase
--------------------

The block has one clock pin, ``clk``, at the middle of the east edge. It runs
at 900 MHz in function and carries the 100 MHz shift clock (``scan_clk`` in
the shift constraints) in scan shift. The insertion delay from the pin to the
flops is 246.6 to 284.1 ps at SS and 149.5 to 172.7 ps at FF on the routed
layout of release 1.1 (the skew check of run 16, derates removed; 254 to
304 ps and 148 to 200 ps on release 1.0, runs 08 and 11), and the timing
views carry it. The macro clock pins hang on the register tree, each behind
a buffer of its own.

``ctl_clk`` is made inside the block by a clock gate on ``clk`` that
``ctl_phase`` opens every other cycle. The chip's clock controller must drive
``ctl_phase`` high in the core cycle before each control-clock edge, and the
AXI master must run on the same phase, so that its edges are the block's
``ctl_clk`` edges. The control bus is then timed as a ``clk``-synchronous
interface with a period of two core cycles, and no synchronizer is needed on
either side.

``test_mode`` opens the control clock gate and holds both resets released.
``scan_en`` shifts the 16 chains and opens every clock gate.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer, on ``clk`` for the core and on ``ctl_clk`` for the control
domain. A domain leaves reset at the third rising edge of its clock after its
pin rises. The chip may drive the resets from any clock domain.
``ctl_rst_n`` is the control port's AXI reset and must be asserted with the
bus master's own reset.

All flops except the synchronizers reset synchronously, so ``clk`` and
``ctl_phase`` must run while a reset is asserted, and each reset must stay low
over at least two rising edges of its domain's clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - First accepted cycle after it
     - Meanwhile
   * - core (``rst_n``)
     - reads and results in the first cycle out of reset; the first rename
       group in the second, when the registered ``rn_ready`` rises
     - ``rn_ready`` and the valid outputs of the north, south and west edges
       are low, and inputs on those edges are ignored; AXI reads and writes
       of core-domain registers answer SLVERR with data 0 from the fourth
       ``ctl_clk`` edge after ``rst_n`` falls (the third either way) to the
       second at or after the ``clk`` edge at which the core leaves reset
       (interface specification, 'Core reset at the control port')
   * - control (``ctl_rst_n``)
     - an AXI address or data beat at the third ``ctl_clk`` edge after
       ``ctl_rst_n`` rises, at which the domain leaves reset; the ready
       outputs rise at the second
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` are low; a write whose address and data were both taken
       before ``ctl_rst_n`` fell is still performed, without a response; the
       core runs on
   * - both
     - as each of the two above
     - as each of the two above

Scan
----

Scan is full: every flop but the four stages of the two reset synchronizers
is a scan flop, the stages of the core reset's two copies in the control unit
included. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, stitched in
the layout by location and by clock branch. In release 1.4 each chain holds
484 or 485 flops, 7,753 in all (``scan_chains.rpt`` of the scan stitch
stage). ``scan_en``
high shifts every chain on the rising edge of ``clk`` and opens every clock
gate. ``test_mode`` high holds both resets released and opens the control
clock gate. Shift is timed at 100 MHz. The chains invert, since the kit's
scan flop has only an inverted output, so a pattern tool must take the
inversion at each flop into account. ``scan_out`` is zero in the RTL and in
the hand-off netlist is driven by the last flop of its chain.

Supply and bumps
----------------

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.7 V
(TT) and 0.77 V (FF). The bumps are 16 um pads on a 50 um pitch in two rows.

.. list-table::
   :header-rows: 1

   * - Row
     - VDD at x
     - VSS at x
   * - north, y = 63.88 um
     - 75, 175, 275 um
     - 25, 125, 225 um
   * - south, y = 13.88 um
     - 25, 125, 225 um
     - 75, 175, 275 um

The block's own grid has M1 and M2 rails and straps on M5 to M7. Its database
also carries M8 and M9 straps in the pattern assumed for the chip's mesh,
0.48 um wide on a 0.56 um pitch, VDD and VSS alternating. These straps are the
supply pins of the abstract. The chip's mesh must continue them with the same
pitch and offset, or land on them with at least the same coverage. The IR
analysis feeds the grid at five points on the M9 strap under each pad.

The virus power and the drop of each rail are those of the release run, which
runs/README.rst names. They are estimates, because the macros count at the
assumed 1.5 mW each and the activity follows the plan's rule
(doc/plan.rst, 'Power-virus activity').

IR share of this level
~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% a rail at 1.25 times the virus power and 2% at every
clock-tree cell, measured from the bump to the cell. The block is one level,
and the only other grid its current crosses is the chip's M8/M9 mesh above
it, so the limit is shared between the two.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Share at the virus power
     - Share at 1.25 times
   * - chip
     - bump pads, M8/M9 mesh over the block
     - 0.80%
     - 1.00%
   * - block
     - M1 to M7, vias, rails
     - 0.50%
     - 0.625%
   * - block margin
     - for the power estimate
     - 0.30%
     - 0.375%
   * - total at clock cells
     -
     - 1.60%
     - 2.00%

The rail limit (2.4% at the virus power) leaves a further 0.8% at every cell
that is not in the clock tree. The sign-off analysis models the M8/M9 straps
over the block and the feed points under the pads, so its figures hold the
chip's share and the block's together. The chip must hold the drop of its own
mesh outside the block's footprint, up to the pads, within its 0.80%.

Hand-off views
--------------

``make handoff`` writes the views to build/handoff/ from the routed database,
and ``make handoff-readback`` reads each one back (runs/handoff-views.rst).
The manifest gives each file's size, SHA-256 and source, and the commit that
built it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - What it models
   * - database
     - ``prf.odb``, ``prf.def``
     - the routed layout as the flow wrote it
   * - layout
     - ``prf.gds``
     - the block merged with the kit's cells; the SRAM macro is the kit's
       ``fakeregfile_32x46``, whose own views integration takes from the kit
   * - abstract
     - ``prf.lef``
     - outline, 899 signal pins, supply pins on the M8/M9 straps,
       obstructions by layer
   * - timing
     - ``prf_ss.lib``, ``prf_tt.lib``, ``prf_ff.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), each written
       in a session with its corner alone, from the functional constraints
       without their driver lines
   * - netlist
     - ``prf.v``
     - the routed netlist with scan stitched, without fill and taps
   * - parasitics
     - ``prf_ss.spef``, ``prf_tt.spef``, ``prf_ff.spef``
     - extracted in each corner's session with the kit's one set of RC
       rules, so they differ only through the cells' views
   * - constraints
     - ``prf_func_ss.sdc`` to ``prf_shift_ff.sdc``
     - one file a mode and corner, as sign-off reads them; the port budgets
       count from the register nearest the mean clock arrival, which is a
       different register at each corner
   * - power
     - ``virus/prf_workload.saif``, ``virus/prf_workload.vcd``,
       ``virus/prf_ir_VDD.png``, ``virus/prf_ir_VSS.png``
     - the workload run's activity over the whole run, which sign-off's
       power check uses, and the drop map of each rail
   * - manifest
     - ``manifest.tsv``
     - checksums and sources

Power from the VCD in a timer that loads the kit's macro view with its
internal power is not sign-off's figure. The hand-off readback of run 17
prints 68.9 mW at TT, of it 49.7 mW in the ten macros; sign-off's power
check gives 35.33 mW, of it 16.29 mW in the macros. The kit's macro view
carries a placeholder internal power, which sign-off's copy of the view
leaves out: sign-off counts the view's leakage (0.13 mW a macro) and the
assumed 1.5 mW a macro instead (doc/plan.rst, 'Power-virus activity').
Outside the macros the two agree within 1%: 19.15 mW from the VCD
(sequential 8.04, combinational 5.09, clock 6.02) against 19.04 mW. A
chip-level power run should put the memory's real figure in place of
either.

Arcs that pass through a macro come from its typical-only view, stretched by
10% at SS, and are estimates in each corner's view. The timing views read
up to 9.5 ps optimistic on setup at ``rn_valid`` and ``rn_dst_valid`` against
the flat netlist (runs/handoff-views.rst), where the flat netlist keeps more
than 30 ps of setup slack. In releases 1.0 to 1.3 they read the setup of a
rising ``axi_bready`` 3.5 to 9.9 ps pessimistic (FF to SS), a fault of the
view writer that the hand-off's readback reports as a failure; the views of
release 1.4 agree with flat timing within 2 ps at every arc. Flat timing of
the routed netlist with its SPEF is the reference where the two differ.

The axi_bready setup in the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pessimistic figure at ``axi_bready`` comes from the tool that writes the
views, not from the constraints or from ``flow/handoff.tcl``. A cut of 33
cells of the hand-off netlist (tests/cases/bready_view) shows it with
nothing but the clock: its view asks 4.07 ps more rising setup than flat
timing at SS, 2.65 ps at TT and 1.92 ps at FF, and the falling edge agrees
within 0.2 ps. The difference needs the first stage of the control reset
synchronizer with its D tied high, the synchronized reset reaching
``axi_awready`` and the same reset reaching a side input of the path to
``ctl.bresp_q[1]``. With that stage tied low, or without the output buffer
of ``axi_awready``, the view agrees with flat timing, and flat timing is the
same in every variant. On the whole block, the same swap to a tie-low cell
brings the SS view's figure to flat timing within 0.01 ps. The block needs
its tie high, so nothing in the block or its constraints is to change. The
view errs on the safe side, and flat timing remains the reference for this
port.

Release 1.2
-----------

Release 1.2 is release 1.1 with one change: ``PARITY_LOG`` bit 30, the
overflow bit (interface specification, 'Parity log overflow'). At the pins
only ``axi_rdata[30]`` differs, on reads of address 0x010 while the bit is
set; ports, pin shapes and places, outline, bumps and every other register
are as in 1.1, and so are the clocks, modes and port budgets. The views of
1.2 replace those of 1.1 as a set (``build/handoff``, its manifest naming
the commit); the abstract has the same pins.

The change is an ECO on 1.1's routed database: one scan flop and four gates
in free sites, no placed cell moved, 14 nets routed again (plan, 'Release
1.2: parity log overflow by ECO'). The 1.1 base holds no spare cells, so
the ECO adds cells and uses every layer from the cells up, with the base
layers, M1 and the vias of the new cells all changed: had 1.1 been taped
out, this change would need new masks for every layer. A fix after tapeout
on metal alone needs spare gates and flops placed in the base beforehand
(tied off and kept from the tree builder, as the plan's ECO notes say), or
gate-array filler cells that metal can turn into logic. The kit's standard
cell libraries list no gate-array cell, so spare cells would have to be
added to a later base. The new flop is on the scan chain of log_valid, which
is one flop longer; the other 15 chains are unchanged.

Release 1.3
-----------

Release 1.3 is release 1.2 with two RTL mends (plan, 'Release 1.3: two RTL
mends by ECO'). Ports, pin shapes and places, outline, bumps, clocks, modes
and port budgets are as in 1.2, and the views of 1.3 replace those of 1.2
as a set. What software and the chip see change only in three places:

- A value brought back from L2 by an undo step is freed by a later
  mispredict of a branch older than its writer, as the specification has
  always said; 1.2 could lose entries there.
- The control port answers a core-register access from a copy of the core
  reset taken on ``ctl_clk``: OKAY at the first two ``ctl_clk`` edges
  after ``rst_n`` falls, either answer at the third, SLVERR from the
  fourth, and SLVERR for two edges after the core leaves reset (interface specification, `Core reset at the control port`). The
  chip may still drive ``rst_n`` from any clock domain.
- A write held on both channels when ``ctl_rst_n`` falls is performed
  ('Resets' above).

The ECO adds 64 tie cells, two scan flops, two inverters and a NOR3 in free
sites; no placed cell moved. The two flops are on the chain of
``rresp_q[1]``, which is two flops longer. As for 1.2, the base had no
spare cells, so the change uses every layer.

Release 1.4
-----------

Release 1.4 is release 1.3 with the control port's values made whole as a
reset asserts (plan, 'Release 1.4: whole values as a reset asserts'). It is
laid out again on 1.3's outline: ports, pin shapes and places, outline,
bumps, clocks, modes and port budgets are as in 1.3, and the views of 1.4
replace those of 1.3 as a set, placement and clock tree included. What
software and the chip see change only here:

- The core-domain registers clear whole at the third ``clk`` edge after
  ``rst_n`` falls, or the fourth, rather than at the first. A read at E1
  returns the count as the core took the reset, one at E2 that count or 0,
  and one at E3 SLVERR or 0 with OKAY (interface specification, `Core reset
  at the control port`). In 1.3 a read at E1 could return part of a count.
- The control port counts a landing that the core signals in the cycle in
  which it takes the reset; the core itself ignores it, as before.
- A beat offered as ``ctl_rst_n`` falls is taken whole or not at all. In 1.3
  a write could be performed with part of its address, and clear another
  register.

The core reset's two copies in the control unit are scan flops; the chains
hold 484 or 485 flops each ('Scan' above). The chip may still drive
``rst_n`` and ``ctl_rst_n`` from any clock domain.

Open items
----------

The open items of the block are listed in the README, with the run that
shows each. Those that touch integration:

- The timing views' setup at ``rn_valid``, ``rn_dst_valid`` and, before 1.4, ``axi_bready``
  (above).
- Every IR and power figure is an estimate on the assumed macro power.
- The workload run reads L2 only through copy-backs and writes a checkpoint
  in about half of its cycles; the plan's activity rule stands in for the
  rest of the virus activity in the IR figures.
