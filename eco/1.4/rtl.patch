--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,4 +1,5 @@
 rtl/prf_sync2.v
+rtl/prf_sync_level.v
 rtl/prf_clkgate.v
 rtl/prf_clocks.v
 rtl/prf_sram_32x46.v
--- a/rtl/prf_copy.v
+++ b/rtl/prf_copy.v
@@ -743,7 +743,7 @@
       assign head_slot[6*k +: 6] = {head_row[5*k +: 5], BANK};
       assign cb_valid[k] = held_valid_q[2*k + head_q[k]] & ~held_read_q[2*k + head_q[k]] & ~compare & ~head_freed[k];
       assign cb_data[64*k +: 64] = held_value_q[64*(2*k + head_q[k]) +: 64];
-      assign landing[k] = cb_landed[k];
+      assign landing[k] = cb_landed[k] & ~rst;
 
       for (g = 0; g < 8; g = g + 1) begin : byte_check
         assign byte_error[g] = ^{l2_rdata[83*k+64+g], l2_rdata[83*k+8*g +: 8]};
@@ -825,8 +825,10 @@
   assign sch_wake_valid = wake_valid_q;
   assign sch_wake_name = wake_name_q;
   assign rob_parity_error = parity_error_q;
-  assign landed_event = landing;
-  assign parity_event = landing & head_error;
+  // The control port counts landings without the reset, whose asynchronous
+  // assertion it must not take as data.
+  assign landed_event = cb_landed;
+  assign parity_event = cb_landed & head_error;
   assign parity_slot = head_slot;
   assign parity_lreg = head_lreg;
   assign parity_former = head_former;
--- a/rtl/prf_ctl.v
+++ b/rtl/prf_ctl.v
@@ -58,18 +58,34 @@
   localparam SPILL    = 2;
   localparam COPYBACK = 3;
 
-  // CORE RESET ON CTL_CLK
-  // The response registers run on ctl_clk and only the control reset resets
-  // them. They decide SLVERR from this copy of the core reset, which changes
-  // only at ctl_clk edges, never from core_rst itself, whose assertion is
-  // asynchronous. Both stages have no reset and are left out of scan.
-  reg core_rst_meta;
-  reg core_rst_ctl;
+  // COPIES OF THE CORE RESET
+  // core_rst asserts asynchronously, so a register that it does not reset
+  // takes its assertion only through one of two synchronizers.
+  // core_rst_ctl, on ctl_clk, decides SLVERR in the response registers,
+  // which only the control reset resets. core_rst_seen, on clk, gates the
+  // clear of the registers that the port reads: core_clear rises just after
+  // the second or third clk edge after core_rst rises, and falls with
+  // core_rst, so that each of those registers clears whole at one edge and
+  // counts from the first cycle after the core reset. Only a core reset
+  // that asserts again within two clk edges of its release reaches
+  // core_clear directly; the plan shows that no read answers OKAY then.
+  wire core_rst_ctl;
+  wire core_rst_seen;
+  wire core_clear;
+
+  prf_sync_level core_rst_ctl_sync (
+    .clk (ctl_clk),
+    .d   (core_rst),
+    .q   (core_rst_ctl)
+  );
+
+  prf_sync_level core_rst_clk_sync (
+    .clk (clk),
+    .d   (core_rst),
+    .q   (core_rst_seen)
+  );
 
-  always @(posedge ctl_clk) begin
-    core_rst_meta <= core_rst;
-    core_rst_ctl  <= core_rst_meta;
-  end
+  assign core_clear = core_rst & core_rst_seen;
 
   // WRITE CHANNELS
   reg        aw_held;
@@ -99,10 +115,13 @@
   assign write_go = aw_held & w_held;
   assign write_core = (awaddr_q == ADDR_PARITY_LOG) | (awaddr_q == ADDR_PARITY_COUNT) | (awaddr_q == ADDR_SPILL_COUNT) | (awaddr_q == ADDR_COPYBACK_COUNT);
 
+  // The address and data registers load while their channel is free, by
+  // enables that do not take the control reset: a beat that aw_held or
+  // w_held takes at the edge at which the reset asserts is then held whole.
   always @(posedge ctl_clk) begin
-    if (aw_take)
+    if (axi_awvalid & ~aw_held & ~bvalid_q)
       awaddr_q <= axi_awaddr;
-    if (w_take)
+    if (axi_wvalid & ~w_held & ~bvalid_q)
       wdata_q <= axi_wdata;
   end
 
@@ -189,6 +208,8 @@
   assign clear = clear_toggle ^ clear_seen;
 
   // EVENT COUNTERS
+  // The counters and the parity log clear on core_clear (see COPIES OF THE
+  // CORE RESET).
   reg  [31:0] spill_count;
   reg  [31:0] copyback_count;
   reg  [15:0] parity_count;
@@ -203,21 +224,21 @@
   assign parity_sum = {1'b0, parity_count} + {15'd0, errors};
 
   always @(posedge clk) begin
-    if (core_rst | clear[SPILL])
+    if (core_clear | clear[SPILL])
       spill_count <= 32'd0;
     else
       spill_count <= spill_count + {30'd0, moves};
   end
 
   always @(posedge clk) begin
-    if (core_rst | clear[COPYBACK])
+    if (core_clear | clear[COPYBACK])
       copyback_count <= 32'd0;
     else
       copyback_count <= copyback_count + {30'd0, landings};
   end
 
   always @(posedge clk) begin
-    if (core_rst | clear[PARITY])
+    if (core_clear | clear[PARITY])
       parity_count <= 16'd0;
     else
       parity_count <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
@@ -235,7 +256,7 @@
   reg [5:0] log_slot;
 
   always @(posedge clk) begin
-    if (core_rst | clear[LOG]) begin
+    if (core_clear | clear[LOG]) begin
       log_valid  <= 1'b0;
       log_former <= 6'd0;
       log_lreg   <= 5'd0;
@@ -254,7 +275,7 @@
   end
 
   always @(posedge clk) begin
-    if (core_rst | clear[LOG])
+    if (core_clear | clear[LOG])
       log_overflow <= 1'b0;
     else if ((log_valid & |parity_event) | &parity_event)
       log_overflow <= 1'b1;
@@ -290,7 +311,7 @@
   end
 
   always @(posedge ctl_clk) begin
-    if (ar_take)
+    if (axi_arvalid & ~ar_held & ~rvalid_q)
       araddr_q <= axi_araddr;
   end
 
--- a/rtl/prf_l1_bank.v
+++ b/rtl/prf_l1_bank.v
@@ -172,7 +172,9 @@
     end
   endgenerate
 
-  assign cb_landed = cb_valid & ~wb_valid & ~{2{rst}};
+  // The copy unit gates the landing with the reset for the core, and passes
+  // it ungated to the control port's counters.
+  assign cb_landed = cb_valid & ~wb_valid;
 
   // WRITE NAME PREDECODE
   // The writeback name arrives at half the period and ends at the entry gate
--- /dev/null
+++ b/rtl/prf_sync_level.v
@@ -0,0 +1,20 @@
+// Two-stage synchronizer of a level, without reset.
+module prf_sync_level (
+  input  wire clk,
+  input  wire d,
+  output wire q
+);
+
+  // Both stages are ordinary flops, so scan replaces them like any other.
+  // The first stage drives only the second.
+  reg first_q;
+  reg second_q;
+
+  always @(posedge clk) begin
+    first_q  <= d;
+    second_q <= first_q;
+  end
+
+  assign q = second_q;
+
+endmodule
