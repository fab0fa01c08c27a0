// Two-level integer physical register file of one core.
module prf #(
  parameter L1_ENTRIES = 48
) (
  // CLOCKS, RESETS AND TEST
  input  wire         clk,
  input  wire         ctl_phase,
  input  wire         rst_n,
  input  wire         ctl_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // SCHEDULER
  input  wire [3:0]   sch_rd_valid,
  input  wire [3:0]   sch_rd_release,
  input  wire [23:0]  sch_rd_name,
  input  wire         sch_squash_done,
  output wire [1:0]   sch_wake_valid,
  output wire [11:0]  sch_wake_name,

  // RENAME
  input  wire [3:0]   rn_valid,
  input  wire [7:0]   rn_src_valid,
  input  wire [39:0]  rn_src_lreg,
  input  wire [3:0]   rn_dst_valid,
  input  wire [19:0]  rn_dst_lreg,
  input  wire [3:0]   rn_branch,
  output wire         rn_ready,
  output wire [3:0]   rn_out_valid,
  output wire [47:0]  rn_src_name,
  output wire [7:0]   rn_src_ready,
  output wire [23:0]  rn_dst_name,
  output wire [23:0]  rn_prev_name,
  output wire [5:0]   rn_tag,

  // EXECUTION
  output wire [3:0]   exe_opd_valid,
  output wire [255:0] exe_opd_data,
  input  wire [1:0]   exe_wb_valid,
  input  wire [11:0]  exe_wb_name,
  input  wire [127:0] exe_wb_data,

  // BRANCH UNIT
  input  wire         br_mispredict,
  input  wire [5:0]   br_mispredict_tag,
  input  wire         br_resolve,
  input  wire [5:0]   br_resolve_tag,

  // REORDER BUFFER
  input  wire [3:0]   rob_free_valid,
  input  wire [3:0]   rob_free_l2,
  input  wire [23:0]  rob_free_name,
  output wire [1:0]   rob_move_valid,
  output wire [11:0]  rob_move_l1_name,
  output wire [11:0]  rob_move_l2_slot,
  input  wire [1:0]   rob_undo_valid,
  input  wire [9:0]   rob_undo_lreg,
  input  wire [11:0]  rob_undo_prev_name,
  input  wire [1:0]   rob_undo_prev_l2,
  input  wire [11:0]  rob_undo_name,
  output wire         rob_parity_error,

  // CONTROL BUS
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [11:0]  axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp
);

endmodule
