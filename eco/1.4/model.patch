--- a/model/prf_model.sv
+++ b/model/prf_model.sv
@@ -238,6 +238,8 @@
   logic [31:0]  spill_count;
   logic [31:0]  copyback_count;
   logic [3:0]   clear_request;         // log, parity count, spill count, copy-back count
+  logic         core_seen_first = 1'b1;  // the core reset, copied on clk edges
+  logic         core_seen_second = 1'b1;
 
   // CONTROL STATE
   logic         core_reset_meta = 1'b1;  // the core reset, copied on control-clock edges
@@ -494,7 +496,8 @@
   endtask
 
   // CORE RESET
-  task automatic core_reset();
+  // The registers that the port reads clear only with clear_registers.
+  task automatic core_reset(input logic clear_registers);
     for (int r = 0; r < 32; r++)
       map[r] = 6'(r);
     free_list = '0;
@@ -552,14 +555,16 @@
     s4_valid = '0;
     last_lane = 1'b1;
     fault_armed = 1'b0;
-    plog_valid = 1'b0;
-    plog_overflow = 1'b0;
-    plog_former = '0;
-    plog_lreg = '0;
-    plog_slot = '0;
-    parity_count = '0;
-    spill_count = '0;
-    copyback_count = '0;
+    if (clear_registers) begin
+      plog_valid = 1'b0;
+      plog_overflow = 1'b0;
+      plog_former = '0;
+      plog_lreg = '0;
+      plog_slot = '0;
+      parity_count = '0;
+      spill_count = '0;
+      copyback_count = '0;
+    end
     clear_request = '0;
 
     rn_ready = 1'b0;
@@ -579,6 +584,45 @@
     rob_parity_error = 1'b0;
   endtask
 
+  // MOVES AND CLEARS OF THE PORT'S REGISTERS
+  task automatic count_moves_and_clear();
+    spill_count = spill_count + 32'(rob_move_valid[0]) + 32'(rob_move_valid[1]);
+    if (clear_request[0]) begin
+      plog_valid = 1'b0;
+      plog_overflow = 1'b0;
+      plog_former = '0;
+      plog_lreg = '0;
+      plog_slot = '0;
+    end
+    if (clear_request[1]) parity_count = '0;
+    if (clear_request[2]) spill_count = '0;
+    if (clear_request[3]) copyback_count = '0;
+    clear_request = '0;
+  endtask
+
+  // LANDINGS AS THE RESET ASSERTS
+  // The port counts the landings of the cycle in which the core takes the
+  // reset, as a core step would, though the core keeps none of them.
+  task automatic count_landings();
+    for (int k = 0; k < 2; k++)
+      if (cb_phase[k][0] == 2'd2 && record[cb_slot[k][0]].valid && record[cb_slot[k][0]].pending
+          && !exe_wb_valid[k] && !mp1_valid) begin
+        if (byte_parity(cb_data[k][0][63:0]) != cb_data[k][0][71:64]) begin
+          if (!plog_valid) begin
+            plog_valid = 1'b1;
+            plog_former = cb_data[k][0][82:77];
+            plog_lreg = cb_data[k][0][76:72];
+            plog_slot = cb_slot[k][0];
+          end else begin
+            plog_overflow = 1'b1;
+          end
+          if (parity_count != 16'hffff)
+            parity_count = parity_count + 16'd1;
+        end
+        copyback_count = copyback_count + 32'd1;
+      end
+  endtask
+
   // CORE CYCLE
   task automatic core_step();
     logic        mp_now;
@@ -1337,18 +1381,7 @@
       mv_prev_l1[k] = rob_move_l1_name[6*k +: 6];
       mv_prev_slot[k] = rob_move_l2_slot[6*k +: 6];
     end
-    spill_count = spill_count + 32'(rob_move_valid[0]) + 32'(rob_move_valid[1]);
-    if (clear_request[0]) begin
-      plog_valid = 1'b0;
-      plog_overflow = 1'b0;
-      plog_former = '0;
-      plog_lreg = '0;
-      plog_slot = '0;
-    end
-    if (clear_request[1]) parity_count = '0;
-    if (clear_request[2]) spill_count = '0;
-    if (clear_request[3]) copyback_count = '0;
-    clear_request = '0;
+    count_moves_and_clear();
     rob_move_valid = move_valid_next;
     rob_move_l1_name = {move_l1[1], move_l1[0]};
     rob_move_l2_slot = {move_slot[1], move_slot[0]};
@@ -1500,6 +1533,7 @@
     logic        ctl_edge;
     logic        core_down;
     logic        ctl_down;
+    logic        core_clear;
     logic        answer_down;
     logic [31:0] log_word;
     logic [15:0] parities;
@@ -1513,8 +1547,22 @@
     spills = spill_count;
     copybacks = copyback_count;
 
-    if (core_down) core_reset();
-    else           core_step();
+    // The port's registers clear from the third edge of a core reset on,
+    // or at once when the reset asserts again within two edges of its
+    // release. Until then they count the moves and landings of the cycle
+    // before the first edge and take pending clears.
+    core_clear = core_down && core_seen_second;
+    core_seen_second = core_seen_first;
+    core_seen_first = core_down;
+    if (core_down) begin
+      if (!core_clear) begin
+        count_landings();
+        count_moves_and_clear();
+      end
+      core_reset(core_clear);
+    end else begin
+      core_step();
+    end
     if (ctl_edge) begin
       answer_down = core_reset_ctl;
       core_reset_ctl = core_reset_meta;
