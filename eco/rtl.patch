--- a/rtl/prf_ctl.v
+++ b/rtl/prf_ctl.v
@@ -204,7 +204,12 @@
   end
 
   // PARITY LOG
+  // log_overflow is set at the end of a cycle in which an erroneous record
+  // lands and the log does not capture it: the log was already valid, or both
+  // lanes landed erroneous records (lane 0 is captured). It clears with the
+  // log, and a control reset leaves it.
   reg       log_valid;
+  reg       log_overflow;
   reg [5:0] log_former;
   reg [4:0] log_lreg;
   reg [5:0] log_slot;
@@ -228,6 +233,13 @@
     end
   end
 
+  always @(posedge clk) begin
+    if (core_rst | clear[LOG])
+      log_overflow <= 1'b0;
+    else if ((log_valid & |parity_event) | &parity_event)
+      log_overflow <= 1'b1;
+  end
+
   // READ CHANNELS
   reg        ar_held;
   reg        rvalid_q;
@@ -249,7 +261,7 @@
       ADDR_ID:             read_value = {24'h505246, 2'd0, l1_entries};
       ADDR_WATERMARK:      read_value = {26'd0, watermark_q};
       ADDR_CTRL:           read_value = {30'd0, gates_open_q, spill_enable_q};
-      ADDR_PARITY_LOG:     read_value = {log_valid, 9'd0, log_former, 3'd0, log_lreg, 2'd0, log_slot};
+      ADDR_PARITY_LOG:     read_value = {log_valid, log_overflow, 8'd0, log_former, 3'd0, log_lreg, 2'd0, log_slot};
       ADDR_PARITY_COUNT:   read_value = {16'd0, parity_count};
       ADDR_SPILL_COUNT:    read_value = spill_count;
       ADDR_COPYBACK_COUNT: read_value = copyback_count;
