Integration notes for prf
=========================

``prf`` is the two-level integer physical register file of one core, and each
of the 64 cores has one copy. It is a flat ASAP7 block, a strip of about
246 x 62 um (core, an estimate until the first synthesis). Its long sides face
the scheduler and rename stage (north) and the integer execution cluster
(south). The branch unit and the reorder buffer meet it on the west edge, and
the control bus, scan, clock and resets enter on the east edge.

What the block does at its pins is specified in doc/interface.rst, and how it
is built in doc/plan.rst. These notes collect what the chip team needs to place
and connect it.

Rules for the neighbours
------------------------

The neighbours must keep the rules listed in doc/interface.rst, 'Integration
rules'. The block does not check them, and a neighbour that breaks one can
corrupt register values. The cycle-level contracts behind them are in the
sections 'Rename', 'Commit', 'Mispredict' and 'Exception walk'.

Each neighbour must also meet its share of the clock period at the pins. The
shares are taken from the mean clock arrival at the registers on both sides.
The block's budgets assume a BUFx2_ASAP7_75t_R driving each input and 5 fF on
each output.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Edge
     - Ports
     - Inputs arrive by
     - Neighbour's share after our outputs
   * - scheduler and rename
     - north
     - ``sch_*``, ``rn_*``
     - 40% (445 ps)
     - 40% (445 ps)
   * - execution cluster
     - south
     - ``exe_*``
     - 50% (556 ps)
     - 45% (500 ps)
   * - branch unit and ROB
     - west
     - ``br_*``, ``rob_*``
     - 55% (612 ps)
     - 55% (612 ps)
   * - control bus master
     - east
     - ``axi_*``
     - 40% of ``ctl_clk`` (889 ps)
     - 40% of ``ctl_clk`` (889 ps)
   * - clock controller
     - east
     - ``ctl_phase``
     - 40% of ``clk`` (445 ps)
     -
   * - test controller
     - east
     - ``scan_*``, ``scan_en``, ``test_mode``
     - 40% of the 10 ns shift clock
     - 40% of the 10 ns shift clock

Every output leaves from a register. Every input is registered, except
``exe_wb_*``, which feed the bypass and the entry clock gates in their own
cycle. The execution cluster's 50% is therefore a hard edge for the block, and
a later result cannot be absorbed inside it.

Clocks and ctl_phase
--------------------

The block has one clock pin, ``clk``, at the middle of the east edge. It runs
at 900 MHz in function and carries the 100 MHz shift clock in scan shift. The
insertion delay from the pin to the flops is about 440 ps (estimate), and the
Liberty views carry it.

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
pin rises, so the control port's outputs change only at ``ctl_clk`` edges. The
chip may drive the resets from any clock domain.

All flops except the synchronizers reset synchronously, and ``clk`` and
``ctl_phase`` must run while a reset is asserted. We hold each reset low over
at least two rising edges of its domain's clock, because the first edge after an asynchronous assertion may
come before the reset has crossed the reset tree. doc/interface.rst does not
give a minimum length of its own.

Either domain may be reset alone. doc/interface.rst ('Resets') gives what each
reset does. While a domain is in reset its ports accept nothing, ``rn_ready``
and the valid outputs of the north, south and west edges are low, and the AXI
ready and valid outputs are low.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer
     - Order along the edge
   * - North
     - scheduler, rename
     - ``sch_*``, ``rn_*``
     - 242
     - M5
     - read requests over the bank, rename and wakeup over the control zone
   * - South
     - execution cluster
     - ``exe_*``
     - 402
     - M5
     - bit b of every operand and writeback bus over bit column b, names
       and valids over the centre columns
   * - West
     - branch unit, ROB
     - ``br_*``, ``rob_*``
     - 111
     - M4
     - along the whole edge
   * - East
     - control bus, test, clock, resets
     - ``axi_*``, ``scan_*``, ``test_mode``, ``clk``, ``ctl_phase``,
       ``rst_n``, ``ctl_rst_n``
     - 144
     - M4
     - ``clk`` at the middle, the rest either side

The neighbours' floorplans are frozen, and their pins should line up with
these. The operand and writeback bits run from bit 0 at the west end of the bank
to bit 63 at the east end. Exact positions are in the hand-off LEF.

Supply and bumps
----------------

The block has one supply domain, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.7 V (TT)
and 0.77 V (FF). Bumps are on a 50 um pitch in two rows 25 um either side of
the strip's midline, VDD and VSS alternating. The block's IR analysis assumes
VDD bumps at x = 25, 125 and 225 um in the south row and 75 and 175 um in the
north row of the die, and VSS at the mirrored places.

The block's own grid ends at M7. Its database also carries M8 and M9 straps in
the pattern assumed for the chip's mesh, 0.48 um wide on a 0.56 um pitch, VDD
and VSS alternating, so that each net covers 43% of each layer. These straps
are the supply pins of the LEF. The chip's mesh must continue them with the
same pitch and offset, or land on them with at least the same coverage.

At the virus activity the block draws about 29 mW, 40.7 mA a rail at 0.7 V
(estimate). The busiest VDD bump, at the west end next to the macro columns,
carries about 16 mA (estimate). Both figures rest on the assumed 1.5 mW a
macro.

IR share of this level
~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% a rail at 1.25 times the virus power and 2% at every
clock-tree cell, measured from the bump to the cell. The block is one level,
and the only other grid its current crosses is the chip's M8/M9 mesh above it,
so the limit is shared between the two.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Share at the virus power
     - Share at 1.25 times
     - Our estimate at the virus power
   * - chip
     - bump pads, M8/M9 mesh over the block
     - 0.80%
     - 1.00%
     - 0.74%
   * - block
     - M1 to M7, vias, rails
     - 0.50%
     - 0.625%
     - 0.24%
   * - block margin
     - for the power estimate
     - 0.30%
     - 0.375%
     -
   * - total at clock cells
     -
     - 1.60%
     - 2.00%
     - 0.98%

The rail limit (2.4% at the virus power) leaves a further 0.8% over this table
at every cell that is not in the clock tree. The chip must hold the drop of
its mesh over the block's footprint within its 0.80%. The figures here are
estimates, because it rests on the assumed 1.5 mW a macro and on the macro's
typical-only view.

Hand-off views
--------------

``make handoff`` will write the views to build/handoff/, from the routed
database that the sign-off run judged.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``prf.gds``
     - the block merged with the kit's cell and macro layouts
   * - abstract
     - ``prf.lef``
     - outline, signal pins, supply pins on the M8/M9 straps, obstructions
       on M1 to M7
   * - timing
     - ``prf_ss.lib``, ``prf_tt.lib``, ``prf_ff.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), each written
       in its own session at one corner from the functional constraints
       without their driver lines
   * - netlist
     - ``prf.v``
     - the final netlist with scan stitched
   * - parasitics
     - ``prf_ss.spef``, ``prf_tt.spef``, ``prf_ff.spef``
     - maximum, nominal and minimum RC
   * - constraints
     - ``prf_func.sdc``, ``prf_shift.sdc``
     - one file a mode, as signed off
   * - power
     - ``virus/``
     - the power-virus activity and the drop map of each rail

Arcs that pass through a macro come from its typical-only view, stretched by
10% at SS. They are estimates in each corner's Liberty view.
