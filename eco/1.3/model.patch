--- a/model/prf_model.sv
+++ b/model/prf_model.sv
@@ -240,6 +240,8 @@
   logic [3:0]   clear_request;         // log, parity count, spill count, copy-back count
 
   // CONTROL STATE
+  logic         core_reset_meta = 1'b1;  // the core reset, copied on control-clock edges
+  logic         core_reset_ctl = 1'b1;
   logic [5:0]   watermark;
   logic         spill_enable;
   logic         gates_open;
@@ -476,15 +478,16 @@
     free_lane = -1;
   endtask
 
-  task automatic make_live(input logic [5:0] slot, input logic settle_start);
+  // The row's start tag stays settled until the landing writes the
+  // record's own, so the compare reaches the row only through its record.
+  task automatic make_live(input logic [5:0] slot);
     logic [5:0] entry;
     entry = record[slot].former;
     record[slot].pending = 1'b1;
     row[entry].valid         = 1'b1;
     row[entry].written       = 1'b0;
     row[entry].overwritten   = 1'b0;
-    row[entry].start_tag     = record[slot].start_tag;
-    row[entry].start_settled = settle_start ? 1'b1 : record[slot].start_settled;
+    row[entry].start_settled = 1'b1;
     row[entry].end_settled   = 1'b1;
     free_list[entry] = 1'b0;
     entry_given[entry] = 1'b1;
@@ -696,7 +699,7 @@
             slot = ud_prev_q[u];
           else
             cov_undo_moved++;
-          make_live(slot, 1'b1);
+          make_live(slot);
           if (cb_phase[0][1] != 2'd0 || cb_phase[1][1] != 2'd0)
             cov_undo_pending_two++;
           map[ud_lreg_q[u]] = record[slot].former;
@@ -728,12 +731,18 @@
       for (int s = 0; s < 64; s++)
         if (record[s].valid) begin
           if (younger(record_c[s].start_tag, record_c[s].start_settled, mp1_tag)) begin
-            if (record_c[s].pending)
+            if (record_c[s].pending) begin
               hit_former(6'(s));
+              if (!entry_given[record_c[s].former]) begin
+                row[record_c[s].former].valid = 1'b0;
+                entry_freed[record_c[s].former] = 1'b1;
+                compare_freed[record_c[s].former] = 1'b1;
+              end
+            end
             free_slot(6'(s));
           end else if (!record[s].pending && younger(record_c[s].end_tag, record_c[s].end_settled, mp1_tag)) begin
             hit_former(6'(s));
-            make_live(6'(s), 1'b0);
+            make_live(6'(s));
             cov_live_records++;
             live_in[s % 2]++;
           end
@@ -813,6 +822,8 @@
           value[entry] = cb_data[k][0][63:0];
         row[entry].written = 1'b1;
         row[entry].lreg = cb_data[k][0][76:72];
+        row[entry].start_tag = record_c[cb_slot[k][0]].start_tag;
+        row[entry].start_settled = settled_now(record_c[cb_slot[k][0]].start_tag, record_c[cb_slot[k][0]].start_settled);
         for (int p = 0; p < 4; p++)
           if (rd_valid_q[p] && !rd_release_q[p] && rd_name_q[p] == entry)
             cov_cb_read_meet++;
@@ -1397,10 +1408,25 @@
     r_resp = '0;
   endtask
 
+  // A clearing write is lost while the core is in reset, and also while the
+  // copy on ctl_clk still holds the reset, when the write answers SLVERR.
+  task automatic clear_write(input logic core_down, input logic answer_down);
+    if (!core_down && !answer_down)
+      case (aw_addr[11:2])
+        10'h004: clear_request[0] = w_data[31];
+        10'h005: clear_request[1] = 1'b1;
+        10'h006: clear_request[2] = 1'b1;
+        10'h007: clear_request[3] = 1'b1;
+        default: ;
+      endcase
+  endtask
+
   // CONTROL EDGE
-  // Core-domain values are those before this edge.
-  task automatic ctl_step(input logic core_down, input logic [31:0] log_word, input logic [15:0] parities,
-                          input logic [31:0] spills, input logic [31:0] copybacks);
+  // Core-domain values are those before this edge. The answer of a core
+  // register follows core_reset_ctl, and a clear needs both it and the core
+  // reset low.
+  task automatic ctl_step(input logic core_down, input logic answer_down, input logic [31:0] log_word,
+                          input logic [15:0] parities, input logic [31:0] spills, input logic [31:0] copybacks);
     logic [5:0] wm_before;
     logic       enable_before;
     logic       gates_before;
@@ -1421,16 +1447,9 @@
           gates_open = w_data[1];
         end
         10'h004, 10'h005, 10'h006, 10'h007: begin
-          if (core_down) begin
+          if (answer_down)
             b_resp = 2'b10;
-          end else begin
-            case (aw_addr[11:2])
-              10'h004: clear_request[0] = w_data[31];
-              10'h005: clear_request[1] = 1'b1;
-              10'h006: clear_request[2] = 1'b1;
-              default: clear_request[3] = 1'b1;
-            endcase
-          end
+          clear_write(core_down, answer_down);
         end
         default: ;
       endcase
@@ -1464,7 +1483,7 @@
         10'h007: r_data = copybacks;
         default: r_data = 32'h0;
       endcase
-      if (core_down && ar_addr[11:2] >= 10'h004 && ar_addr[11:2] <= 10'h007) begin
+      if (answer_down && ar_addr[11:2] >= 10'h004 && ar_addr[11:2] <= 10'h007) begin
         r_resp = 2'b10;
         r_data = 32'h0;
       end
@@ -1481,6 +1500,7 @@
     logic        ctl_edge;
     logic        core_down;
     logic        ctl_down;
+    logic        answer_down;
     logic [31:0] log_word;
     logic [15:0] parities;
     logic [31:0] spills;
@@ -1496,8 +1516,17 @@
     if (core_down) core_reset();
     else           core_step();
     if (ctl_edge) begin
-      if (ctl_down) ctl_reset();
-      else          ctl_step(core_down, log_word, parities, spills, copybacks);
+      answer_down = core_reset_ctl;
+      core_reset_ctl = core_reset_meta;
+      core_reset_meta = core_down;
+      // a write held on both channels is still performed as the reset acts
+      if (ctl_down) begin
+        if (aw_held && w_held && !b_valid)
+          clear_write(core_down, answer_down);
+        ctl_reset();
+      end else begin
+        ctl_step(core_down, answer_down, log_word, parities, spills, copybacks);
+      end
     end
 
     spill_waiting = {s1[1].valid, s1[0].valid};
