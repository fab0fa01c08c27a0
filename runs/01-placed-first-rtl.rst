Placement of the first complete RTL
===================================

Commit f263afe (first complete top), placed with the floorplan of 2382836 and
4e940a6. Ideal clocks, SS corner, functional constraints.

The first placement missed the period by far. The worst paths did not start
in the bank, as we expected, but in the copy engine and the usage rows:

.. code-block:: text

   Startpoint: copy.move_name_q[11]$_SDFF_PP0_
   Endpoint: usage.row[17].lreg_q[0]$_SDFFE_PP1P_
   ...  44 cells ...
                            1262.2   data arrival time
                            -221.7   slack (VIOLATED)

   -306  rename.out_src_name_q   -> copy.s*_valid_q
   -280  copy.move_before_name_q -> copy.lane_former_q
   -243  rename.oldest_q         -> usage.row.start_q   (115 paths)

Diagnosis. A commit free went through the move redirect, then through a
48-way search for the entry's row, then through the cancel of any spill or
copy-back of that entry, and only then into the row update. The tag settle
logic subtracted ``oldest`` from every stored tag in series with the row's
next-state mux. Each was written as a chain of compares and priority logic
behind a 6-bit name.

Fix (commits c03f173 and bce3a9f). Requests are decoded to one-hot vectors
once and compared in parallel against every record and row, the copy-back
lane decides a drop from the requests that name its record, and rows freed by
a compare wait for the restore cycle before they join the free list, which
takes the free list out of the compare cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 02)
   * - Worst setup slack
     - -305.6 ps
     - +8.8 ps
   * - Total negative slack
     - -554 ns
     - 0
   * - Synthesized cells
     - 68,631
     - 69,875
