--- a/tb/xprop/prf_reset_tb.v
+++ b/tb/xprop/prf_reset_tb.v
@@ -1,4 +1,5 @@
 // Holds both resets from an unknown start, releases them and prints the control outputs.
+// Then reads PARITY_LOG after each reset: both, the core's alone and the control's alone.
 `timescale 1ns/1ps
 module prf_reset_tb;
 
@@ -46,6 +47,13 @@
   integer reset_cycles;
   integer run_cycles;
   integer cycle;
+  reg     sampling;                // outputs printed in the first reset and run only
+
+  // CONTROL PORT READS
+  reg         axi_arvalid;
+  reg  [11:0] axi_araddr;
+  reg         axi_rready;
+  integer     waited;
 
   // DESIGN UNDER TEST
   // Every other input is idle throughout.
@@ -108,11 +116,11 @@
     .axi_bvalid         (axi_bvalid),
     .axi_bready         (1'b0),
     .axi_bresp          (axi_bresp),
-    .axi_arvalid        (1'b0),
+    .axi_arvalid        (axi_arvalid),
     .axi_arready        (axi_arready),
-    .axi_araddr         (12'd0),
+    .axi_araddr         (axi_araddr),
     .axi_rvalid         (axi_rvalid),
-    .axi_rready         (1'b0),
+    .axi_rready         (axi_rready),
     .axi_rdata          (axi_rdata),
     .axi_rresp          (axi_rresp)
   );
@@ -152,7 +160,8 @@
   task run_cycle;
     begin
       #(PERIOD / 2 - 0.05);
-      sample;
+      if (sampling)
+        sample;
       #0.05 clk = 1'b1;
       #(PERIOD / 2) clk = 1'b0;
       ctl_phase = ~ctl_phase;
@@ -160,6 +169,40 @@
     end
   endtask
 
+  // One read: the address is offered until a control edge takes it, and the
+  // response is printed once axi_rvalid rises, with the response expected.
+  task read_register;
+    input [11:0]  address;
+    input [1:0]   expected_resp;
+    input [159:0] label;
+    begin
+      axi_araddr  = address;
+      axi_arvalid = 1'b1;
+      waited      = 0;
+      while (!(ctl_phase === 1'b1 && axi_arready === 1'b1) && waited < 16) begin
+        run_cycle;
+        waited = waited + 1;
+      end
+      run_cycle;
+      axi_arvalid = 1'b0;
+      while (axi_rvalid !== 1'b1 && waited < 16) begin
+        run_cycle;
+        waited = waited + 1;
+      end
+      if (axi_rvalid === 1'b1)
+        $display("READ %0s 0x%h %b %b %b", label, address, expected_resp, axi_rresp, axi_rdata);
+      else
+        $display("READ %0s 0x%h %b none", label, address, expected_resp);
+
+      // Released at the next control edge.
+      axi_rready = 1'b1;
+      while (ctl_phase !== 1'b1)
+        run_cycle;
+      run_cycle;
+      axi_rready = 1'b0;
+    end
+  endtask
+
   // RESET AND RUN
   initial begin
     if (!$value$plusargs("reset_cycles=%d", reset_cycles))
@@ -172,6 +215,10 @@
     rst_n     = 1'b0;
     ctl_rst_n = 1'b0;
     in_reset  = 1'b1;
+    sampling  = 1'b1;
+    axi_arvalid = 1'b0;
+    axi_araddr  = 12'd0;
+    axi_rready  = 1'b0;
 
     repeat (reset_cycles)
       run_cycle;
@@ -180,6 +227,30 @@
     in_reset  = 1'b0;
     repeat (run_cycles)
       run_cycle;
+    sampling = 1'b0;
+
+    // PARITY_LOG AFTER EACH RESET
+    // The core-domain registers answer SLVERR with data 0 during a core reset.
+    read_register(12'h010, 2'b00, "after_both_resets");
+
+    rst_n = 1'b0;
+    repeat (2)
+      run_cycle;
+    read_register(12'h010, 2'b10, "during_core_reset");
+    repeat (reset_cycles)
+      run_cycle;
+    rst_n = 1'b1;
+    repeat (8)
+      run_cycle;
+    read_register(12'h010, 2'b00, "after_core_reset");
+
+    ctl_rst_n = 1'b0;
+    repeat (reset_cycles)
+      run_cycle;
+    ctl_rst_n = 1'b1;
+    repeat (8)
+      run_cycle;
+    read_register(12'h010, 2'b00, "after_control_reset");
 
     $display("SAMPLE DONE");
     $finish;
