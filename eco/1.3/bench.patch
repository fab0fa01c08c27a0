--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -395,6 +395,7 @@
   int          walk_delay = -1;        // cycles from the earliest first step, random when negative
   int          walk_steps = 0;         // steps a cycle, random when zero
   int          walks_after_mispredict = 0;
+  int          undo_l2_under_branch = 0;   // undo steps from L2 of a value younger than an unresolved branch
 
   // FIGURE
   int          measure_from = -1;
@@ -1122,6 +1123,11 @@
       if (rob_knows_slot(p)) begin
         rob_undo_prev_l2[u] = 1'b1;
         rob_undo_prev_name[6*u +: 6] = val_slot[p];
+        for (int s = rob_head; s < p; s++)
+          if (live_in_rob(s) && ins_branch[s] && !ins_resolved[s]) begin
+            undo_l2_under_branch++;
+            break;
+          end
       end else begin
         rob_undo_prev_name[6*u +: 6] = val_entry[p];
       end
@@ -1694,6 +1700,7 @@
   logic [31:0] ax_last_data;
   logic [1:0]  ax_last_resp;
   bit          ctl_up = 1'b0;
+  bit          ctl_paused = 1'b0;      // ctl_phase held low, so that a control cycle stretches
   bit          edge_before = 1'b0;
   bit          pre_awready;
   bit          pre_wready;
@@ -1719,11 +1726,14 @@
     ax_tail++;
   endtask
 
+  // An expected answer of 3 takes OKAY with the expected data or SLVERR with 0.
   task automatic axi_finish(input int i, input logic [1:0] resp, input logic [31:0] data);
-    if (resp !== ax_resp[i])
+    bit either;
+    either = ax_resp[i] == 2'b11 && (resp === 2'b00 || resp === 2'b10);
+    if (resp !== ax_resp[i] && !either)
       fail($sformatf("%s of 0x%03h answered %0d, expected %0d", ax_write[i] ? "write" : "read", ax_addr[i], resp, ax_resp[i]));
-    if (!ax_write[i] && ax_check[i] && data !== ax_expect[i])
-      fail($sformatf("read of 0x%03h returned %h, expected %h", ax_addr[i], data, ax_expect[i]));
+    if (!ax_write[i] && ax_check[i] && data !== (resp === 2'b10 ? 32'h0 : ax_expect[i]))
+      fail($sformatf("read of 0x%03h returned %h, expected %h", ax_addr[i], data, resp === 2'b10 ? 32'h0 : ax_expect[i]));
     if (ax_write[i] && resp == 2'b00) begin
       if (ax_addr[i][11:2] == 10'h001) wm_view = ax_data[i][5:0];
       if (ax_addr[i][11:2] == 10'h002) ctrl_view = ax_data[i][1:0];
@@ -1830,7 +1840,7 @@
         else                     axi_rready = chance(700);
       end
     end
-    ctl_phase = cyc[0];
+    ctl_phase = cyc[0] && !ctl_paused;
     edge_before = ctl_phase;
     if (ctl_phase) begin
       pre_awready = d_axi_awready;
@@ -2688,6 +2698,104 @@
     hold_commit_seq = -1;
   endtask
 
+  // From a core reset, branch b stays unresolved while W and then U write
+  // r3 (entries 32 and 33). W's value and r3's first value spill to slots
+  // 1 and 0, U excepts with no branch younger than it, and the undo step
+  // brings W's value back from slot 1. When b mispredicts, W's value is
+  // younger than b and goes with entry 32, while r3's first value is
+  // copied back to entry 3. With `again` r3 is written once more after the
+  // landing and W's value spills again before b mispredicts; with `waiting`
+  // the copy-back still waits behind results on port 1 when b mispredicts.
+  int          undo_under_branch_cases = 0;
+
+  task automatic undo_under_branch(input bit again, input bit waiting);
+    int b;
+    int w;
+    int u;
+    int v;
+    int first;
+    int reader;
+    int mispredicts_before;
+    bit first_back;
+    bit entry_woke;
+    go_directed();
+    core_reset(3);
+    axi_write(12'h004, 32'd63, 2'b00);
+    hold_resolve = 1'b1;
+    first = prod_map[3];
+    offer_branch(b);
+    offer_group(4'b0001, 4'b0001, 20'd3, '0, '0, '0, w);
+    offer_group(4'b0001, 4'b0001, 20'd3, '0, '0, '0, u);
+    wait_answered(u);
+    if (ins_tag[b] != 6'd0 || val_entry[w] != 6'd32 || val_entry[u] != 6'd33)
+      fail($sformatf("undo under a branch: tag %0d, W on entry %0d and U on %0d, not 0, 32 and 33",
+                     ins_tag[b], val_entry[w], val_entry[u]));
+
+    // both values in L2, the moves known to the ROB
+    for (int waited = 0; waited < 60 && !(val_loc[w] == L_L2 && val_loc[first] == L_L2 && val_moved[w] < cyc - 1); waited++)
+      step();
+    if (val_loc[w] != L_L2 || val_slot[w] != 6'd1 || val_loc[first] != L_L2 || val_slot[first] != 6'd0)
+      fail("undo under a branch: W's value and r3's first value did not spill to slots 1 and 0");
+    if (waiting)
+      ports_held = 2'b10;
+
+    // the walk, with no mispredict first
+    mispredicts_before = mispredicts;
+    walk_steps = 1;
+    force_exception_seq = u;
+    wait_walk();
+    walk_steps = 0;
+    if (mispredicts != mispredicts_before || val_loc[w] != L_CB)
+      fail("undo under a branch: the walk did not restore W's value from its slot without a mispredict");
+
+    if (waiting) begin
+      run(8);
+      if (model.copyback_phase[1] != 2'd2 || model.copyback_slot[1] != 6'd1)
+        fail("undo under a branch: the copy-back of slot 1 is not waiting for port 1");
+    end else begin
+      for (int waited = 0; waited < 20 && val_loc[w] != L_L1; waited++)
+        step();
+      if (val_loc[w] != L_L1)
+        fail("undo under a branch: W's value was not copied back to entry 32");
+      if (again) begin
+        offer_group(4'b0001, 4'b0001, 20'd3, '0, '0, '0, v);
+        for (int waited = 0; waited < 40 && val_loc[w] != L_L2; waited++)
+          step();
+        if (val_loc[w] != L_L2)
+          fail("undo under a branch: W's value did not spill again");
+      end
+      run(4);
+    end
+
+    // b mispredicts: entry 3 is woken, entry 32 never
+    force_mispredict_seq = b;
+    first_back = 1'b0;
+    entry_woke = 1'b0;
+    for (int i = 0; i < 40; i++) begin
+      if (i == 12)
+        ports_held = '0;
+      step();
+      for (int k = 0; k < 2; k++)
+        if (d_sch_wake_valid[k] && cyc - 1 > last_mispredict) begin
+          if (d_sch_wake_name[6*k +: 6] == 6'd3)  first_back = 1'b1;
+          if (d_sch_wake_name[6*k +: 6] == 6'd32) entry_woke = 1'b1;
+        end
+    end
+    if (!first_back)
+      fail("undo under a branch: r3's first value was not copied back to entry 3 after the mispredict");
+    if (entry_woke)
+      fail("undo under a branch: entry 32 was woken after the mispredict of a branch older than W");
+
+    // r3 names entry 3, and entry 32 is the lowest free entry
+    read_regs(32'h0000_0008);
+    offer_group(4'b0001, 4'b0001, 20'd5, '0, '0, '0, reader);
+    wait_answered(reader);
+    if (val_entry[reader] != 6'd32)
+      fail($sformatf("undo under a branch: the next destination took entry %0d, not the freed entry 32", val_entry[reader]));
+    hold_resolve = 1'b0;
+    undo_under_branch_cases++;
+  endtask
+
   // PARITY SEQUENCES
   // Every spilled value of a live set is corrupted, and both write ports are
   // held after the mispredict, so that the copy-backs land one at a time and
@@ -4078,6 +4186,148 @@
     expect_seen(landing_before_oldest, "a copy-back landing in the cycle before oldest reaches its start tag");
   endtask
 
+  // CONTROL PORT SEQUENCES
+  // Control edges end the odd cycles. An access queued after the work of
+  // cycle c takes its address and data at the edge that ends c+2 and is
+  // performed at the edge that ends c+4.
+  task automatic axi_idle_odd_cycle();
+    for (int waited = 0; waited < 400 && (ax_active >= 0 || ax_head != ax_tail); waited++)
+      step();
+    if (cyc % 2 == 0)
+      step();
+  endtask
+
+  task automatic core_reset_fall();
+    rst_n = 1'b0;
+    core_up = 1'b0;
+    drive_idle_core(1'b0);
+  endtask
+
+  task automatic core_reset_rise();
+    rst_n = 1'b1;
+    run(1);
+    core_noise = 1'b0;
+    bench_core_reset();
+    core_up = 1'b1;
+  endtask
+
+  // A core-register access performed at edge E`k` after rst_n falls, with
+  // the fall in the cycle that E1 ends. The answer follows a copy of the
+  // core reset on ctl_clk: OKAY at E1 and E2 (a read returns the value
+  // before that edge), either answer at E3, SLVERR from E4 on.
+  task automatic access_as_core_resets(input int k, input bit write, input logic [11:0] addr,
+                                       input logic [31:0] value);
+    logic [1:0] resp;
+    resp = k <= 2 ? 2'b00 : k == 3 ? 2'b11 : 2'b10;
+    if (k == 1 && !write && value == 32'h0)
+      fail("access as the core resets: the register reads 0, so a value is not told from a reset one");
+    ax_order_next = 0;
+    axi_idle_odd_cycle();
+    if (k <= 2) begin
+      axi_queue(write, addr, 32'h0, resp, !write, value);
+      run(6 - 2 * k);
+      core_reset_fall();
+    end else begin
+      core_reset_fall();
+      run(2 * k - 6);
+      axi_queue(write, addr, 32'h0, resp, !write, value);
+    end
+    run(12);
+    core_reset_rise();
+    axi_idle_odd_cycle();
+  endtask
+
+  // A read of a core register performed at edge R`j`, the j-th control
+  // edge after the core leaves reset, answers SLVERR at R1 and R2 and OKAY
+  // from R3 on. With rst_n rising in cycle r, which ends at a control edge,
+  // the core leaves reset at the end of r+1 and R1 ends r+2.
+  task automatic read_as_core_leaves_reset(input int j, input logic [11:0] addr);
+    logic [1:0] resp;
+    resp = j <= 2 ? 2'b10 : 2'b00;
+    axi_idle_odd_cycle();
+    core_reset_fall();
+    run(8);
+    if (j == 1) begin
+      axi_queue(1'b0, addr, 32'h0, resp, 1'b1, 32'h0);
+      run(2);
+    end
+    if (j == 2)
+      axi_queue(1'b0, addr, 32'h0, resp, 1'b1, 32'h0);
+    core_reset_rise();
+    if (j == 3) begin
+      run(1);
+      axi_queue(1'b0, addr, 32'h0, resp, 1'b1, 32'h0);
+    end
+    axi_idle_odd_cycle();
+  endtask
+
+  // A clear of SPILL_COUNT performed at D`j`, the j-th control edge from
+  // the clk edge at which the core leaves reset, answers SLVERR and clears
+  // nothing. With a control edge every other cycle no count can be above 0
+  // there, because the first event to count is a spill, at the seventh clk
+  // edge after the core leaves reset at the earliest, while a clear from D2
+  // would act by the fourth. So the control clock is held before D`j`
+  // until a spill of the old values of r0 to r3 has moved.
+  task automatic clear_as_core_leaves_reset(input int j);
+    int moves_before;
+    int first;
+    axi_idle_odd_cycle();
+    core_reset_fall();
+    run(8);
+    moves_before = moves_seen;
+    ax_order_next = 0;
+    axi_queue(1'b1, 12'h018, 32'h0, 2'b10, 1'b0, '0);
+    if (j == 1) begin
+      run(2);
+      ctl_paused = 1'b1;
+      core_reset_rise();
+    end else begin
+      core_reset_rise();
+      step();
+      ctl_paused = 1'b1;
+    end
+    offer_group(4'b1111, 4'b1111, {5'd3, 5'd2, 5'd1, 5'd0}, '0, '0, '0, first);
+    for (int waited = 0; waited < 40 && moves_seen == moves_before; waited++)
+      step();
+    if (moves_seen == moves_before)
+      fail($sformatf("clear as the core leaves reset: no spill moved before D%0d", j));
+    ctl_paused = 1'b0;
+    quiesce(3000);
+    axi_read(12'h018, 2'b00, 1'b1, 32'(moves_seen - moves_before));
+  endtask
+
+  // A clear of SPILL_COUNT whose address and data are both held when
+  // ctl_rst_n falls is still performed, with no response, and the count
+  // then reads as cleared.
+  task automatic clear_as_control_resets();
+    int moves_before;
+    int aborted_before;
+    axi_read(12'h018, 2'b00, 1'b0, '0);
+    if (ax_last_data == 32'h0)
+      fail("clear during a control reset: SPILL_COUNT is already 0");
+    ax_order_next = 0;
+    axi_idle_odd_cycle();
+    axi_queue(1'b1, 12'h018, 32'h0, 2'b00, 1'b0, '0);
+    run(3);
+    if (!(ax_active >= 0 && ax_addr_done && ax_data_done))
+      fail("clear during a control reset: the write is not held on both channels");
+    aborted_before = ax_aborted;
+    moves_before = moves_seen;
+    ctl_rst_n = 1'b0;
+    ctl_up = 1'b0;
+    axi_abort();
+    wm_view = 6'd8;
+    ctrl_view = 2'b01;
+    run(4);
+    ctl_rst_n = 1'b1;
+    run(1);
+    ctl_up = 1'b1;
+    if (ax_aborted != aborted_before + 1)
+      fail("clear during a control reset: the write was not in flight as the reset fell");
+    axi_read(12'h018, 2'b00, 1'b1, 32'(moves_seen - moves_before));
+    ax_order_next = -1;
+  endtask
+
   // RUNS
   task automatic test_random();
     k_mispredict = 25;
@@ -4164,15 +4414,21 @@
 
   // Exception walks at random, with and without a mispredict first, over
   // few registers so that undo steps often restore a value that the next
-  // step undoes; then walks after wrapped tags, undo steps that free
-  // entries with pending copy-backs, and restores through recent moves.
+  // step undoes, and with branches resolved slowly so that some undo steps
+  // restore a value younger than an older unresolved branch; then
+  // walks after wrapped tags, undo steps that free entries with pending
+  // copy-backs, restores through recent moves and undo steps from L2 under
+  // an older branch that then mispredicts.
   task automatic test_exception();
     axi_write(12'h004, 32'd30, 2'b00);
     k_exception = 40;
     k_mispredict = 20;
+    k_resolve = 200;
     k_lregs = 6;
     k_lag0 = 200;
     run(1600);
+    expect_seen(undo_l2_under_branch, "an undo step from L2 of a value younger than an unresolved branch, at random");
+    k_resolve = 500;
     k_lregs = 32;
     exception_after_wrap(1'b0);
     exception_after_wrap(1'b1);
@@ -4181,6 +4437,10 @@
     for (int offset = 0; offset < 8; offset++)
       for (int steps = 1; steps <= 2; steps++)
         undo_through_move(offset, steps);
+    undo_under_branch(1'b0, 1'b0);
+    undo_under_branch(1'b1, 1'b0);
+    undo_under_branch(1'b0, 1'b1);
+    expect_seen(undo_under_branch_cases, "an undo step from L2 under an older unresolved branch");
     expect_seen(walks - walks_after_mispredict, "a walk with no mispredict first");
     expect_seen(walks_after_mispredict, "a walk after a mispredict");
     expect_seen(model.cov_undo_l2 - model.cov_undo_moved, "an undo step that names a slot");
@@ -4286,6 +4546,7 @@
     core_reset(24);
     if (ax_active >= 0 || ax_head != ax_tail)
       fail("the read of PARITY_LOG queued during the core reset did not finish inside it");
+    run(4);
     axi_read(12'h010, 2'b00, 1'b1, 32'h0);
   endtask
 
@@ -4335,6 +4596,21 @@
     axi_read(12'h018, 2'b00, 1'b1, 32'(moves_seen - moves_before));
     axi_read(12'h01c, 2'b00, 1'b1, 32'(wakes_seen - wakes_before));
 
+    // a clearing write through a control reset, and core registers at the
+    // control edges after the core reset falls and after it rises
+    clear_as_control_resets();
+    access_as_core_resets(1, 1'b0, 12'h01c, 32'(wakes_seen - wakes_before));
+    for (int k = 2; k <= 4; k++)
+      access_as_core_resets(k, 1'b0, 12'h01c, 32'h0);
+    for (int k = 1; k <= 4; k++)
+      access_as_core_resets(k, 1'b1, 12'h018, 32'h0);
+    for (int j = 1; j <= 3; j++)
+      read_as_core_leaves_reset(j, 12'h018);
+    axi_write(12'h004, 32'd30, 2'b00);
+    for (int j = 1; j <= 2; j++)
+      clear_as_core_leaves_reset(j);
+    ax_order_next = 0;
+
     // back to back
     for (int i = 0; i < 12; i++) begin
       if (i % 3 == 2)
@@ -4357,6 +4633,8 @@
     core_reset(120);
     if (ax_active >= 0 || ax_head != ax_tail)
       fail("control accesses queued during the core reset did not finish inside it");
+    // core registers answer SLVERR until two control edges after the reset
+    run(4);
     axi_read(12'h018, 2'b00, 1'b1, 32'h0);
     axi_read(12'h004, 2'b00, 1'b1, 32'd33);
     ax_order_next = -1;
