First full sign-off
===================

``signoff run signoff/prf.toml -j 4`` on commit 76a14bb with the layout of run
04 (RTL of 282cba4), in a checkout of its own so that the build could not move
under it. The pending list of that commit was the one written before any
layout existed, so every check that passed also failed on a stale pending row
("nothing fails under the pending row"); those rows are gone from the list
since.

.. code-block:: text

   PASS  lock, design, size
   pass  placement, grid, macros, parasitics, corners, antenna (no rules in the kit)
   pass  equiv      routed netlist equal to the synthesized one (scan_en = 0)
   pass  lvs        metal and vias traced to every pin; no device extraction for asap7
   pass  crossings  the two reset synchronizers
   OPEN  structure  29 unread inputs: write data bits 30:6 and the strobes of the
                    control port (now allowed, with the reason)
   FAIL  bench      random seeds 2 and 4: rename stalls with 32 branches open
   OPEN  electrical 280 ports meet logic with no buffer or pad between
   OPEN  slack      output_setup/func/SS: -0.026976 ns, clocks.ctl_sync.second_q to axi_arready
                    hold/func/FF: -0.005373 ns, sch_rd_name[10] to bank.read_port[1].high_q[5]
                    hold/shift/FF: -0.005526 ns, same path
   ERROR mutants    the workload fails on the RTL as Yosys reads it (cycle 16, rn_src_name)

Register-to-register setup passes at SS in sign-off's own extraction, where
the flow's timing had shown -35 ps, so the flow's extraction is the more
pessimistic of the two for these paths. The three timing misses are at the
boundary:

- The AXI handshake outputs are gated by the synchronized control reset, so
  that they drop as soon as the reset pin falls. That path starts at a
  synchronizer flop clocked by ``clk`` and ends at an output budgeted at 40%
  of ``ctl_clk``. The fix is to register the gated outputs, or to move the
  gate ahead of the output flops, in ``prf_ctl``.
- The read names enter the bank's one-hot select registers through a short
  decode, with no hold buffer yet where the input delay is small. Hold repair
  in the placement and ECO stages must see these input paths at FF.

The electrical miss is a flow fault: the placement stage buffers no port.

Checks still running when this record was written (clocks, power, ir, drc,
gatesim, rtl) are listed as not yet judged in ``signoff/pending``; the clock
cell drop script needs the ir check's voltage files, so it has not run on this
layout.
