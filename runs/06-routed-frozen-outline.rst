Port buffers, control reset and the frozen outline
==================================================

Three layouts were routed on this outline in one build folder, each from
synthesis to GDS with ``make gds`` (11 to 13 minutes, 4 threads, 8 for the
router), and judged with ``signoff run`` on a checkout of the commit named.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL and flow
     - Sign-off run
     - Result
   * - A
     - RTL and flow of f9ed38f, with the uncommitted release plane of the
       copy engine (committed later as e64da08)
     - ``--only slack,electrical`` and ``--only power,ir``
     - electrical passes; output setup -28.2 ps at SS on 41 AXI outputs;
       power 37.2 mW; IR 1.41%
   * - B
     - 98823d3
     - full, without the lock (the checkout had no locked files beside it)
     - every check passes but hold at FF (-4.9 ps, 13 input paths), coverage,
       mutants and clocks, see below
   * - C
     - 7e6e5cb (RTL of de69fdd)
     - full, with ``--record``
     - run 07

Layout A
--------

The placement stage now puts a BUFx4 at every switching port (389 inputs,
473 outputs), which cleared the electrical check's 280 unbuffered ports. Placed
setup stayed at +9.3 ps.

The only timing miss left was at the control port:

.. code-block:: text

   fail output_setup/func/SS: -0.028196 ns, clocks.ctl_sync.second_q$_DFF_PN0_/QN
        to axi_rdata[29]; 41 of 473 endpoints miss, by 1.036 ns in all

The control reset synchronizer ran on ``clk``, so its release could come at a
``clk`` edge halfway through a control cycle, 222 ps before the next
``ctl_clk`` edge at which the outputs it gates are budgeted. The data path is
only 162 ps, but the launch and capture clocks, uncertainty and the output
delay of 40% of the control period leave no room. Registering the outputs
would have made them lag the reset pin, which the specification forbids, so
the synchronizer now runs on ``ctl_clk`` (98823d3), and the control domain
leaves reset at the third ``ctl_clk`` edge ('Resets' in the interface
specification).

Power and IR drop on layout A, from the workload run with every clock gate
open:

.. code-block:: text

   power_mw 37.22 (macros 16.29, clock 5.71, internal 12.09, switching 8.77, leakage 1.36)
   ir_drop_pct 1.41 (9.88 mV), VSS; VDD 1.30 % (9.08 mV)
   clock cells: 1.413 % at clock_macro_6_buf, limit 1.6 % (scripts/check_clock_drop.py)

These are the first IR maps of the block and the reference for later grid or
clock-buffer changes. The colour scale runs from 0 (blue) to 16.8 mV (red),
which is the 2.4% rail limit at the virus power. The worst drop lies over the
west macro columns, whose macros draw 1.6 mW each, and the bumps show as the
six low spots in each row.

.. image:: pictures/ir-1-VDD.png

.. image:: pictures/ir-1-VSS.png

Layout B
--------

Sign-off on 98823d3 passed size, placement, structure, design, grid, equiv,
crossings, bench (the eight runs of that commit), lvs, macros, electrical,
parasitics, corners, rtl, power, gatesim, routing, ir and drc. Coverage and the
function checks rtl and gatesim passed as well; they show FAIL in the log only
because their pending rows had gone stale. Output setup passes at the control
port.

Hold at FF missed on input paths:

.. code-block:: text

   fail hold/func/FF: -0.004928 ns, rn_branch[0] to rename.group_branch_q[0]$_SDFF_PP0_/D;
        13 of 23365 endpoints miss
   fail hold/shift/FF: -0.004965 ns, same path; 14 of 15735 endpoints miss

The flow's ECO had seen +7.9 ps on that path. The difference is the port
budget's reference register. Sign-off times each corner alone and takes the
register whose clock arrives nearest that corner's mean. At FF it took
``usage.row[31].count_q[2]`` at 157.6 ps, and the flow took
``bank.read_port[0].high_q[0]`` at 171.8 ps. The input delay of 0 ps then
counts from a clock 14 ps earlier, while the rename register's own clock
arrives at 196 ps. The ECO now pads every input path under 22 ps of hold with
a BUFx2 where setup keeps 60 ps of room (69 paths on layout C).

Two flow faults came out of the same reading. The ECO's closing timing had
used extracted wires without a SPEF, which the timer does not read, so it
reported estimates. It now writes a SPEF and reads it for each corner.

RTL changes after the freeze
----------------------------

Each came from a failing test or a sign-off report:

- e64da08, 3403503, 7a02943: the copy engine frees the former entry of a
  pending record that a free reaches by its slot or through a recent move,
  and cancels the record when the second undo step of a cycle frees the entry
  that the first makes pending. The specification's 'Commit' rule asked for
  it, and without it the entry was lost (a row that nothing fills or frees).
- 98823d3: the control reset synchronizer runs on ``ctl_clk`` (output setup at
  the control port, layout A).
- de69fdd: the restored free list leaves out rows granted in the restore cycle
  (the mispredict run's rename assertion, layout C).

Layout C
--------

The RTL of de69fdd keeps entries granted a row in the restore cycle out of the
restored free list (a second, older mispredict one cycle after the first left
four entries both free and in use for a cycle). The flow ran unchanged from
synthesis.

.. list-table:: Flow's own timing, ps
   :header-rows: 1

   * - Point
     - SS setup
     - FF hold
   * - after the tree
     - +4.5
     - +9.2
   * - after global route
     - +11.6
     - +10.0
   * - after detailed route
     - +18.8
     - +9.5
   * - after the ECO
     - +18.6
     - +11.9

.. code-block:: text

   global route overflow 0 (M4 44.5 %, M6 40.4 % used)
   router violations 0, after the ECO 0
   cells 89,173 after the tree, SLVT 0.50 % of cells at the end (scripts/check_vt_mix.py)
   start utilization 46.17 % on the frozen outline

.. image:: pictures/routed-3-congestion.png

The congestion map is busiest over the bank and in the channels between the
macro columns, as on the first routed layout, and nothing overflows.

Not run on these layouts: the mutants check (run on the RTL alone, see
``signoff/pending``) and the hand-off views.
