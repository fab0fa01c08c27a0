--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -371,7 +371,7 @@
   int          inject_left = 0;        // corruptions still to place on spills
   int          inject_bank = -1;       // on this bank only
   int          injected = 0;
-  logic [31:0] first_parity_log = '0;  // PARITY_LOG as the first landed corruption sets it
+  logic [31:0] first_parity_log = '0;  // PARITY_LOG as the landed corruptions set it
   bit          parity_log_each = 1'b0;   // read and clear PARITY_LOG after every error
   int          parity_logs_read = 0;
   bit          parity_log_entry [N];
@@ -606,6 +606,8 @@
     val_flip[v] = '0;
     if (!first_parity_log[31])
       first_parity_log = {1'b1, 9'h0, entry, 3'h0, val_lreg[v], 2'h0, val_slot[v]};
+    else
+      first_parity_log[30] = 1'b1;
     expected_parity++;
     parity_pulse_due = 1'b1;
   endtask
@@ -2772,6 +2774,173 @@
     hold_commit = 1'b0;
   endtask
 
+  // PARITY LOG OVERFLOW SEQUENCES
+  function automatic logic [31:0] parity_log_word(input int v, input bit overflow);
+    return {1'b1, overflow, 8'h0, val_entry[v], 3'h0, val_lreg[v], 2'h0, val_slot[v]};
+  endfunction
+
+  // The registers are written before an unresolved branch and again after
+  // it, one at a time, each once the value before is in L2, and every move
+  // of the first values is corrupted. The values that the first writes
+  // replace are spilled before, so that no corruption is spent on them.
+  // Single victims alternate between the lanes, so two values lie one in
+  // each bank.
+  task automatic corrupted_live_set(input logic [31:0] regs, output int branch, output int values [$]);
+    go_directed();
+    axi_write(12'h004, 32'd63, 2'b00);
+    hold_resolve = 1'b1;
+    write_regs(regs);
+    offer_branch(branch);
+    run(40);
+    values = {};
+    for (int r = 0; r < 32; r++)
+      if (regs[r]) begin
+        int v;
+        v = prod_map[r];
+        inject_left = 1;
+        write_regs(32'h1 << r);
+        for (int waited = 0; waited < 40 && val_loc[v] != L_L2; waited++)
+          step();
+        inject_left = 0;
+        if (val_loc[v] != L_L2 || val_flip[v] == '0)
+          fail($sformatf("value %0d of register %0d was not spilled with a corruption", v, r));
+        values.push_back(v);
+      end
+    wait_answered(next_seq - 1);
+  endtask
+
+  // The branch mispredicts with both write ports free of results. With
+  // `pair` set the two values must land in one cycle, one on each lane.
+  task automatic land_corrupted(input int branch, input int values [$], input bit pair);
+    bit both;
+    if (pair && val_slot[values[0]][0] == val_slot[values[1]][0])
+      fail($sformatf("values %0d and %0d lie in one bank", values[0], values[1]));
+    hold_exec = 1'b1;
+    force_mispredict_seq = branch;
+    both = 1'b0;
+    for (int i = 0; i < 12; i++) begin
+      step();
+      if (d_sch_wake_valid == 2'b11 && d_rob_parity_error)
+        both = 1'b1;
+    end
+    hold_exec = 1'b0;
+    hold_resolve = 1'b0;
+    if (pair && !both)
+      fail("two corrupted values did not land in one cycle");
+    foreach (values[i])
+      if (val_loc[values[i]] != L_L1)
+        fail($sformatf("corrupted value %0d did not land", values[i]));
+  endtask
+
+  // The record waits in c2 behind its held port while a new writer of its
+  // register commits, and the free of its entry drops it with its error.
+  task automatic drop_corrupted(input int branch, input int v);
+    int bank;
+    int dropped;
+    bank = val_slot[v][0];
+    ports_held = 2'b01 << bank;
+    k_filler = 1'b1;
+    force_mispredict_seq = branch;
+    for (int waited = 0; waited < 40 && model.copyback_phase[bank] != 2'd2; waited++)
+      step();
+    dropped = model.cov_parity_dropped;
+    write_regs(32'h1 << val_lreg[v]);
+    for (int waited = 0; waited < 100 && val_loc[v] != L_NONE; waited++)
+      step();
+    run(4);
+    ports_held = '0;
+    k_filler = 1'b0;
+    hold_resolve = 1'b0;
+    run(8);
+    if (model.cov_parity_dropped == dropped)
+      fail($sformatf("the record of corrupted value %0d was not dropped in c2", v));
+  endtask
+
+  // The record waits in c2 behind its held port until the clear of
+  // PARITY_LOG is written. The port is spared in the cycle in which the
+  // clear takes effect, the one after the control edge that performs the
+  // write, so that the error lands in it and is lost.
+  task automatic land_in_clear(input int branch, input int v);
+    int bank;
+    int clear_cycle;
+    bank = val_slot[v][0];
+    ports_held = 2'b01 << bank;
+    k_filler = 1'b1;
+    force_mispredict_seq = branch;
+    for (int waited = 0; waited < 40 && model.copyback_phase[bank] != 2'd2; waited++)
+      step();
+    axi_queue(1'b1, 12'h010, 32'h8000_0000, 2'b00, 1'b0, '0);
+    for (int waited = 0; waited < 40 && !(ax_active >= 0 && ax_addr_done && ax_data_done); waited++)
+      step();
+    // address and data were taken at the last control edge, so the write is performed at the end of the next cycle
+    ports_spared[bank] = 1'b1;
+    clear_cycle = cyc + 2;
+    run(2);
+    if (!model.clear_request[0])
+      fail($sformatf("the clear of PARITY_LOG does not take effect in cycle %0d", clear_cycle));
+    step();
+    if (!d_sch_wake_valid[bank] || d_sch_wake_name[6*bank +: 6] != val_entry[v] || !d_rob_parity_error)
+      fail($sformatf("corrupted value %0d did not land in cycle %0d, in which the clear takes effect", v, clear_cycle));
+    ports_held = '0;
+    k_filler = 1'b0;
+    hold_resolve = 1'b0;
+    run(8);
+  endtask
+
+  // An error is captured with the log empty and sets the overflow bit with
+  // it full; both lanes in error in one cycle set it either way, with lane
+  // 0 captured. A dropped record, a write of bit 30 alone and an error in
+  // the cycle of a clear leave the bit as it is.
+  task automatic parity_overflow();
+    int branch;
+    int values [$];
+    int lane_zero;
+    logic [31:0] logged;
+    go_directed();
+    axi_write(12'h010, 32'h8000_0000, 2'b00);
+    axi_read(12'h010, 2'b00, 1'b1, 32'h0);
+
+    // one error with the log empty
+    corrupted_live_set(32'h0000_0008, branch, values);
+    logged = parity_log_word(values[0], 1'b0);
+    land_corrupted(branch, values, 1'b0);
+    axi_read(12'h010, 2'b00, 1'b1, logged);
+
+    // a dropped record in error with the log full
+    corrupted_live_set(32'h0000_0200, branch, values);
+    drop_corrupted(branch, values[0]);
+    axi_read(12'h010, 2'b00, 1'b1, logged);
+
+    // both lanes in error with the log full
+    corrupted_live_set(32'h0000_0c00, branch, values);
+    land_corrupted(branch, values, 1'b1);
+    logged[30] = 1'b1;
+    axi_read(12'h010, 2'b00, 1'b1, logged);
+
+    // a write of bit 30 alone, then a clear of both bits
+    axi_write(12'h010, 32'h4000_0000, 2'b00);
+    axi_read(12'h010, 2'b00, 1'b1, logged);
+    axi_write(12'h010, 32'h8000_0000, 2'b00);
+    axi_read(12'h010, 2'b00, 1'b1, 32'h0);
+
+    // both lanes in error with the log empty
+    corrupted_live_set(32'h0030_0000, branch, values);
+    lane_zero = val_slot[values[0]][0] ? values[1] : values[0];
+    logged = parity_log_word(lane_zero, 1'b1);
+    land_corrupted(branch, values, 1'b1);
+    axi_read(12'h010, 2'b00, 1'b1, logged);
+    axi_write(12'h010, 32'h8000_0000, 2'b00);
+    axi_read(12'h010, 2'b00, 1'b1, 32'h0);
+
+    // an error in the cycle of the clear, with the log full
+    corrupted_live_set(32'h0400_0000, branch, values);
+    land_corrupted(branch, values, 1'b0);
+    axi_read(12'h010, 2'b00, 1'b1, parity_log_word(values[0], 1'b0));
+    corrupted_live_set(32'h1000_0000, branch, values);
+    land_in_clear(branch, values[0]);
+    axi_read(12'h010, 2'b00, 1'b1, 32'h0);
+  endtask
+
   // RELEASE SEQUENCES
   // V is spilled from entry E behind a branch, and Y takes E with a
   // consumer C in the same group. The mispredict squashes Y and C and gives
@@ -4064,6 +4233,10 @@
   task automatic test_reset();
     logic [63:0] data;
     int earlier;
+    int branch;
+    int values [$];
+    int lane_zero;
+    logic [31:0] logged;
     k_mispredict = 25;
     k_exception = 4;
     run(400);
@@ -4097,6 +4270,23 @@
     axi_read(12'h004, 2'b00, 1'b1, 32'd8);
     axi_read(12'h008, 2'b00, 1'b1, 32'h1);
     run(400);
+
+    // PARITY_LOG with the overflow bit set, through a control reset alone
+    // and a core reset alone, with a read during the core reset
+    go_directed();
+    axi_write(12'h010, 32'h8000_0000, 2'b00);
+    corrupted_live_set(32'h0000_0300, branch, values);
+    lane_zero = val_slot[values[0]][0] ? values[1] : values[0];
+    logged = parity_log_word(lane_zero, 1'b1);
+    land_corrupted(branch, values, 1'b1);
+    axi_read(12'h010, 2'b00, 1'b1, logged);
+    control_reset(4);
+    axi_read(12'h010, 2'b00, 1'b1, logged);
+    axi_queue(1'b0, 12'h010, '0, 2'b10, 1'b1, 32'h0);
+    core_reset(24);
+    if (ax_active >= 0 || ax_head != ax_tail)
+      fail("the read of PARITY_LOG queued during the core reset did not finish inside it");
+    axi_read(12'h010, 2'b00, 1'b1, 32'h0);
   endtask
 
   // Every register of the control port, in every order of address and data,
@@ -4267,6 +4457,7 @@
     inject_left = 0;
     quiesce(2000);
     axi_read(12'h014, 2'b00, 1'b1, 32'(expected_parity - earlier));
+    parity_overflow();
     expect_seen(model.cov_parity_dropped, "a record in error dropped by a free");
     expect_seen(model.cov_parity_first, "a parity error on a lane's first record");
     expect_seen(model.cov_parity_second, "a parity error on a lane's second record");
