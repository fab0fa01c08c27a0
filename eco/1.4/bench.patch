--- a/tb/prf_tb.sv
+++ b/tb/prf_tb.sv
@@ -4328,6 +4328,176 @@
     ax_order_next = -1;
   endtask
 
+  // CORE REGISTERS FULL AS THE CORE RESETS
+  // Random traffic with corrupted spills fills the four core registers from
+  // a clear of each, and goes on until rst_n falls. The bench's own tallies
+  // give the values that the registers hold. The fill is as long as the
+  // instruction table allows for 32 fills in one run.
+  int          fill_cycles = 1200;
+  int          fill_moves;
+  int          fill_wakes;
+  int          fill_parity;
+  int          moves_at_first_edge = 0;  // reads of SPILL_COUNT whose answer counts a move of the cycle that ends at X
+  int          changed_at_first_edge = 0;  // reads whose register counted a move or a landing at X
+  logic [31:0] least_full [4] = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
+
+  task automatic fill_core_registers();
+    quiesce(3000);
+    axi_write(12'h010, 32'h8000_0000, 2'b00);
+    axi_write(12'h014, 32'h0, 2'b00);
+    axi_write(12'h018, 32'h0, 2'b00);
+    axi_write(12'h01c, 32'h0, 2'b00);
+    first_parity_log = '0;
+    fill_moves = moves_seen;
+    fill_wakes = wakes_seen;
+    fill_parity = expected_parity;
+    hold_offer = 1'b0;
+    k_offer = 700;
+    k_lregs = 16;
+    k_mispredict = 100;
+    k_resolve = 30;
+    k_resolve_oldest = 300;
+    k_commit = 700;
+    k_wb = 700;
+    inject_left = fill_cycles;
+    run(fill_cycles);
+  endtask
+
+  // The same registers as the model holds them
+  function automatic logic [31:0] model_register_value(input int index);
+    case (index)
+      0:       return {model.plog_valid, model.plog_overflow, 8'd0, model.plog_former, 3'd0, model.plog_lreg,
+                       2'd0, model.plog_slot};
+      1:       return {16'd0, model.parity_count};
+      2:       return model.spill_count;
+      default: return model.copyback_count;
+    endcase
+  endfunction
+
+  // PARITY_LOG, PARITY_COUNT, SPILL_COUNT and COPYBACK_COUNT by index
+  function automatic logic [31:0] core_register_value(input int index);
+    case (index)
+      0:       return first_parity_log;
+      1:       return 32'(expected_parity - fill_parity);
+      2:       return 32'(moves_seen - fill_moves);
+      default: return 32'(wakes_seen - fill_wakes);
+    endcase
+  endfunction
+
+  // A read of a full core register performed at edge E`k`, with the reset's
+  // first clk edge X on a control edge or, with `off_edge`, between two, so
+  // that E1 is X or X+1. The registers clear at X+2 and answer SLVERR from
+  // E3. E1 returns the value before X on a control edge and the value after
+  // X otherwise, E2 the value after X+1 or 0 after X+2. The two values
+  // differ by the moves and landings of the cycle that ends at X, which the
+  // port counts at X though the core keeps no landing; the model gives the
+  // value after X, and the bench's tallies the value before. A read of the
+  // same register at D3 then returns 0.
+  task automatic read_full_as_core_resets(input int k, input bit off_edge, input int index);
+    logic [11:0] addr;
+    logic [31:0] after_first;
+    logic [31:0] before_first;
+    logic [1:0]  zero_delay_resp;
+    logic [31:0] zero_delay_data;
+    bit          allowed;
+    bit          moved;
+    string       where;
+    int          queue_at;
+    int          performed;
+    int          fall_at;
+    int          rise_at;
+    addr = 12'h010 + 12'(4 * index);
+    where = off_edge ? "between control edges" : "on a control edge";
+    fill_core_registers();
+
+    // The read of SPILL_COUNT at E2 after X on a control edge waits for a
+    // spill in s2, which reports its move in the cycle that ends at X.
+    axi_idle_odd_cycle();
+    if (index == 2 && k == 2 && !off_edge)
+      for (int waited = 0; waited < 100 && model.spill_stages[0][1] == 1'b0 && model.spill_stages[1][1] == 1'b0; waited++)
+        run(2);
+
+    // the read and the fall, from this odd cycle or, when the fall comes
+    // first, from the next odd cycle but one
+    queue_at = k >= 3 ? cyc + 4 : cyc;
+    performed = queue_at + 4;
+    fall_at = performed - 2 * (k - 1) - int'(off_edge);
+    after_first = '0;
+    before_first = '0;
+    moved = 1'b0;
+    while (cyc <= performed) begin
+      if (cyc == queue_at)
+        axi_queue(1'b0, addr, '0, 2'b11, 1'b0, '0);
+      if (cyc == fall_at) begin
+        inject_left = 0;
+        before_first = core_register_value(index);
+        if (index == 2) begin
+          before_first = before_first - 32'($countones(d_rob_move_valid));
+          moved = d_rob_move_valid != 2'b00;
+        end
+        if (before_first !== model_register_value(index))
+          fail($sformatf("full core register: 0x%03h tallies %h and the model holds %h before X", addr,
+                         before_first, model_register_value(index)));
+        core_reset_fall();
+      end
+      if (cyc == performed && !(model.ar_held && !model.r_valid))
+        fail($sformatf("full core register: the read of 0x%03h is not due at E%0d", addr, k));
+      step();
+      if (cyc == fall_at + 1)
+        after_first = model_register_value(index);
+    end
+    if (!model.r_valid)
+      fail($sformatf("full core register: the read of 0x%03h was not performed at E%0d", addr, k));
+    if (before_first == 32'h0)
+      fail($sformatf("full core register: 0x%03h holds 0 as the core reset asserts, so a value is not told from a cleared one", addr));
+    if (index == 0 && after_first[31:30] != 2'b11)
+      fail($sformatf("full core register: PARITY_LOG holds %h, without its valid and overflow bits", after_first));
+    if (moved && (k == 1 || (k == 2 && !off_edge)))
+      moves_at_first_edge++;
+    if (after_first != before_first && (k == 1 || (k == 2 && !off_edge)))
+      changed_at_first_edge++;
+    if (before_first < least_full[index])
+      least_full[index] = before_first;
+    for (int waited = 0; waited < 400 && (ax_active >= 0 || ax_head != ax_tail); waited++)
+      step();
+
+    // the answer against the table and against zero delay
+    case (k)
+      1:       allowed = ax_last_resp === 2'b00 && (ax_last_data === before_first || ax_last_data === after_first);
+      2:       allowed = ax_last_resp === 2'b00 && (ax_last_data === before_first || ax_last_data === after_first
+                                                    || ax_last_data === 32'h0);
+      3:       allowed = (ax_last_resp === 2'b00 || ax_last_resp === 2'b10) && ax_last_data === 32'h0;
+      default: allowed = ax_last_resp === 2'b10 && ax_last_data === 32'h0;
+    endcase
+    zero_delay_resp = k >= 3 ? 2'b10 : 2'b00;
+    case (k)
+      1:       zero_delay_data = off_edge ? after_first : before_first;
+      2:       zero_delay_data = off_edge ? 32'h0 : after_first;
+      default: zero_delay_data = 32'h0;
+    endcase
+    if (!allowed)
+      fail($sformatf("full core register: read of 0x%03h at E%0d with X %s answered %0d with %h, which the table does not allow (value %h)",
+                     addr, k, where, ax_last_resp, ax_last_data, before_first));
+    else if (ax_last_resp !== zero_delay_resp || ax_last_data !== zero_delay_data)
+      fail($sformatf("full core register: read of 0x%03h at E%0d with X %s answered %0d with %h, not %0d with %h",
+                     addr, k, where, ax_last_resp, ax_last_data, zero_delay_resp, zero_delay_data));
+
+    // out of reset, and the register read at D3
+    while (cyc < fall_at + 12 || cyc % 2 == 0)
+      step();
+    rise_at = cyc;
+    core_reset_rise();
+    step();
+    axi_queue(1'b0, addr, '0, 2'b00, 1'b1, 32'h0);
+    run(4);
+    if (!(model.ar_held && !model.r_valid))
+      fail($sformatf("full core register: the read of 0x%03h is not due at D3", addr));
+    step();
+    if (cyc != rise_at + 7 || !model.r_valid)
+      fail($sformatf("full core register: the read of 0x%03h was not performed at D3", addr));
+    axi_idle_odd_cycle();
+  endtask
+
   // RUNS
   task automatic test_random();
     k_mispredict = 25;
@@ -4611,6 +4781,18 @@
       clear_as_core_leaves_reset(j);
     ax_order_next = 0;
 
+    // every core register full, read at E1 to E4 and at D3
+    cycle_limit = cyc + 60000;
+    for (int off_edge = 0; off_edge < 2; off_edge++)
+      for (int k = 1; k <= 4; k++)
+        for (int index = 0; index < 4; index++)
+          read_full_as_core_resets(k, off_edge, index);
+    expect_seen(moves_at_first_edge, "a read of SPILL_COUNT at E1 or E2 after a move in the cycle that ends at X");
+    $display("core registers read as the core resets: least PARITY_LOG %h, PARITY_COUNT %0d, SPILL_COUNT %0d, COPYBACK_COUNT %0d; %0d reads after a move at X, %0d after a move or landing",
+             least_full[0], least_full[1], least_full[2], least_full[3], moves_at_first_edge, changed_at_first_edge);
+    k_lregs = 32;
+    quiesce(3000);
+
     // back to back
     for (int i = 0; i < 12; i++) begin
       if (i % 3 == 2)
