Run 18: the random-seed failures at their cause, and a stronger bench
=====================================================================

Seeds 3, 34, 36 and 49 of the random run failed the bench's final check in
the event-driven simulator, on the RTL of 1.0 and 1.1 and on the synthesized
netlist, and passed in the Verilator build that sign-off uses (design review
row D8). Both faults are in the bench. The design behaves as specified in
every seed, so release 1.0 carries no erratum.

The two simulators side by side
-------------------------------

We built the bench of 85c44c1 in Verilator with a VCD of the whole design,
ran seed 3 in both simulators, and compared every signal of the design at
every rising clock edge (values just before the edge, unknowns skipped; the
comparison script was a scratch file and was not kept).

The simulators never ran the same stimulus. The first pin to differ is
``exe_wb_data`` in cycle 1, during the reset noise, with its two 64-bit
halves swapped; every core input differs from cycle 7 and the first control
write's data from cycle 26, and the Verilator run ends after 2,358 cycles
where the other goes on to the failure in cycle 2,699. The bench drew from
its generator several times inside one expression in five places:

.. list-table::
   :header-rows: 1

   * - Place in the bench
     - Expression
   * - ``rand64``
     - ``{rand32(), rand32()}``
   * - reset noise
     - ``{rand64(), rand64()}`` on ``exe_wb_data``
   * - random ``WATERMARK`` write
     - ``32'(4 + below(40)) | (rand32() & ...)``
   * - random ``CTRL`` write
     - ``{rand32()[31:2], rand32()[1], chance(900)}``
   * - random counter write
     - ``axi_queue(..., 12'(16 + 4 * below(4)), rand32(), ...)``

The language leaves the order of such operands and call arguments open. The
event-driven simulator takes them from left to right. Verilator took the
right-hand call first in the reset noise's 128-bit draw, and in a five-line
case also in a sum and in a call's arguments (``tools/README.rst``). Each draw uses the generator
once, so the generator's state stays in step, but the values land in other
fields. Each draw is now a statement of its own, in the left-to-right order.
With that change alone, Verilator fails seed 3 in cycle 2,699 with the same
message, the inputs of the two runs are equal in all 2,699 cycles, and every
register of the design holds the same value in both in every cycle after
reset. Two signals differ in the traces, and neither is a register: the
control port's read multiplexer before ``araddr_q`` is first loaded in cycle
148 (its address is unknown in one simulator and random in the other), and a
loop variable of the rename's combinational block.

Why the bench failed
--------------------

The register that decides the failure is ``ctl.spill_enable_q`` in seeds 3
and 34 and ``ctl.watermark_q`` in seeds 36 and 49. Both are clocked by
``ctl_clk``, the control clock's gated pulse from the clock gate in
``prf_clocks``, and both load ``axi_wdata`` on a write to ``CTRL`` or
``WATERMARK``. The final check writes ``CTRL`` = 1 and ``WATERMARK`` = 63
and then waits, in each of up to eight rounds, for every dead value to be
spilled. The random run leaves random control accesses on (30 per mille of
control cycles), and the final check did not stop them, so a random write
could land after its two:

.. list-table::
   :header-rows: 1

   * - Seed
     - Random write after the final check's own, from the clock edge
     - First error
   * - 3
     - ``CTRL``, ``spill_enable`` 0 from edge 2240
     - cycle 2699, entry 0 never spilled
   * - 34
     - ``CTRL``, ``spill_enable`` 0 from edge 2308
     - cycle 2756, entry 4
   * - 36
     - ``WATERMARK`` 8 from edge 2278
     - cycle 2668, entry 21
   * - 49
     - ``WATERMARK`` 11 from edge 2252
     - cycle 2668, entry 16

With spills disabled, or with more free entries than the watermark, the
specification ('Spill') asks for no spill, so the block was right. The final
check now sets ``k_axi`` to 0 before its writes; a random access already
queued completes before them. In seed 3, entry 0's row was valid, written,
overwritten and at count 0 from cycle 2301 on, which is what the bench's
message called a dead value; the message's "its count is not back at zero"
was the bench's guess at a cause and did not hold.

Results after the fix
---------------------

On 14a4fde:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - seeds 1 to 50 of the random run, event-driven simulator, RTL
     - 50 of 50 pass
   * - seeds 1 to 50, Verilator with sign-off's flags and cell models, RTL
     - 50 of 50 pass; every line of the bench's report equal to the other
       simulator's in every seed
   * - seeds 3, 34, 36 and 49 on the synthesized netlist of 1.1
       (``synth.v`` of run 16), event-driven simulator
     - 4 of 4 pass (seed 3 fails there with the bench of 85c44c1, in cycle
       2699)
   * - ``make -f checks.mk diff-1.0``
     - 20 of 20 pass, every output equal to 4b99671 in every cycle
   * - the same with seeds 3 to 50
     - 60 of 60 pass
   * - the twelve runs of ``design.json``, Verilator
     - 12 of 12 pass in 5.3 s together

Not run: the four seeds on the routed netlist, and seeds beyond 50.
