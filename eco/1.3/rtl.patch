--- a/rtl/prf_copy.v
+++ b/rtl/prf_copy.v
@@ -881,7 +881,9 @@
       end else begin
         if (rec_live[r] | pending_undo[r])
           rec_pending_q[r] <= 1'b1;
-        if (pending_undo[r] | (rec_start_q[6*r +: 6] == oldest))
+        // A record keeps its own start tag: an undo step that makes it
+        // pending settles only its former entry's row, until the landing.
+        if (rec_start_q[6*r +: 6] == oldest)
           rec_start_settled_q[r] <= 1'b1;
         if (rec_end_q[6*r +: 6] == oldest)
           rec_end_settled_q[r] <= 1'b1;
--- a/rtl/prf_ctl.v
+++ b/rtl/prf_ctl.v
@@ -58,6 +58,19 @@
   localparam SPILL    = 2;
   localparam COPYBACK = 3;
 
+  // CORE RESET ON CTL_CLK
+  // The response registers run on ctl_clk and only the control reset resets
+  // them. They decide SLVERR from this copy of the core reset, which changes
+  // only at ctl_clk edges, never from core_rst itself, whose assertion is
+  // asynchronous. Both stages have no reset and are left out of scan.
+  reg core_rst_meta;
+  reg core_rst_ctl;
+
+  always @(posedge ctl_clk) begin
+    core_rst_meta <= core_rst;
+    core_rst_ctl  <= core_rst_meta;
+  end
+
   // WRITE CHANNELS
   reg        aw_held;
   reg        w_held;
@@ -78,7 +91,12 @@
   assign axi_wready = ~w_held & ~bvalid_q & ~ctl_rst;
   assign aw_take = axi_awvalid & axi_awready;
   assign w_take = axi_wvalid & axi_wready;
-  assign write_go = aw_held & w_held & ~ctl_rst;
+  // A write held on both channels is performed at the next edge whether or
+  // not the control reset has asserted since: clear_toggle, which the control
+  // reset does not reset, takes write_go, so write_go must not take the
+  // reset's asynchronous assertion. The registers that the control reset
+  // does reset give it priority.
+  assign write_go = aw_held & w_held;
   assign write_core = (awaddr_q == ADDR_PARITY_LOG) | (awaddr_q == ADDR_PARITY_COUNT) | (awaddr_q == ADDR_SPILL_COUNT) | (awaddr_q == ADDR_COPYBACK_COUNT);
 
   always @(posedge ctl_clk) begin
@@ -98,7 +116,7 @@
       aw_held  <= 1'b0;
       w_held   <= 1'b0;
       bvalid_q <= 1'b1;
-      bresp_q  <= (write_core & core_rst) ? SLVERR : OKAY;
+      bresp_q  <= (write_core & core_rst_ctl) ? SLVERR : OKAY;
     end else begin
       if (aw_take)
         aw_held <= 1'b1;
@@ -152,10 +170,12 @@
   assign clear_write[SPILL] = awaddr_q == ADDR_SPILL_COUNT;
   assign clear_write[COPYBACK] = awaddr_q == ADDR_COPYBACK_COUNT;
 
+  // A write that is answered SLVERR clears nothing, also in the two edges
+  // after the core leaves reset, while core_rst_ctl still stands.
   always @(posedge ctl_clk) begin
     if (core_rst)
       clear_toggle <= 4'd0;
-    else if (write_go)
+    else if (write_go & ~core_rst_ctl)
       clear_toggle <= clear_toggle ^ clear_write;
   end
 
@@ -283,8 +303,8 @@
     end else if (read_go) begin
       ar_held  <= 1'b0;
       rvalid_q <= 1'b1;
-      rresp_q  <= (read_core & core_rst) ? SLVERR : OKAY;
-      rdata_q  <= (read_core & core_rst) ? 32'd0 : read_value;
+      rresp_q  <= (read_core & core_rst_ctl) ? SLVERR : OKAY;
+      rdata_q  <= (read_core & core_rst_ctl) ? 32'd0 : read_value;
     end else begin
       if (ar_take)
         ar_held <= 1'b1;
