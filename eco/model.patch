--- a/model/prf_model.sv
+++ b/model/prf_model.sv
@@ -230,6 +230,7 @@
 
   // core-domain registers
   logic         plog_valid;
+  logic         plog_overflow;         // an error landed that the log did not capture
   logic [5:0]   plog_former;
   logic [4:0]   plog_lreg;
   logic [5:0]   plog_slot;
@@ -549,6 +550,7 @@
     last_lane = 1'b1;
     fault_armed = 1'b0;
     plog_valid = 1'b0;
+    plog_overflow = 1'b0;
     plog_former = '0;
     plog_lreg = '0;
     plog_slot = '0;
@@ -1197,6 +1199,8 @@
             plog_former = cb_data[k][0][82:77];
             plog_lreg = cb_data[k][0][76:72];
             plog_slot = cb_slot[k][0];
+          end else begin
+            plog_overflow = 1'b1;
           end
           if (parity_count != 16'hffff)
             parity_count = parity_count + 16'd1;
@@ -1325,6 +1329,7 @@
     spill_count = spill_count + 32'(rob_move_valid[0]) + 32'(rob_move_valid[1]);
     if (clear_request[0]) begin
       plog_valid = 1'b0;
+      plog_overflow = 1'b0;
       plog_former = '0;
       plog_lreg = '0;
       plog_slot = '0;
@@ -1483,7 +1488,7 @@
     ctl_edge = ctl_phase || test_mode || scan_en;
     core_down = core_in_reset;
     ctl_down = ctl_in_reset;
-    log_word = {plog_valid, 9'h0, plog_former, 3'h0, plog_lreg, 2'h0, plog_slot};
+    log_word = {plog_valid, plog_overflow, 8'h0, plog_former, 3'h0, plog_lreg, 2'h0, plog_slot};
     parities = parity_count;
     spills = spill_count;
     copybacks = copyback_count;
