// Holds both resets from an unknown start, releases them and prints the control outputs.
`timescale 1ns/1ps
module prf_reset_tb;

  localparam real PERIOD = 1.111;

  // CLOCKS, RESETS AND TEST
  reg          clk;
  reg          ctl_phase;
  reg          rst_n;
  reg          ctl_rst_n;
  wire [15:0]  scan_out;

  // SCHEDULER AND RENAME
  wire [1:0]   sch_wake_valid;
  wire [11:0]  sch_wake_name;
  wire         rn_ready;
  wire [3:0]   rn_out_valid;
  wire [47:0]  rn_src_name;
  wire [7:0]   rn_src_ready;
  wire [23:0]  rn_dst_name;
  wire [23:0]  rn_prev_name;
  wire [5:0]   rn_tag;

  // EXECUTION
  wire [3:0]   exe_opd_valid;
  wire [255:0] exe_opd_data;

  // REORDER BUFFER
  wire [1:0]   rob_move_valid;
  wire [11:0]  rob_move_l1_name;
  wire [11:0]  rob_move_l2_slot;
  wire         rob_parity_error;

  // CONTROL BUS
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  reg     in_reset;
  integer reset_cycles;
  integer run_cycles;
  integer cycle;

  // DESIGN UNDER TEST
  // Every other input is idle throughout.
  prf dut (
    .clk                (clk),
    .ctl_phase          (ctl_phase),
    .rst_n              (rst_n),
    .ctl_rst_n          (ctl_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out),
    .sch_rd_valid       (4'd0),
    .sch_rd_release     (4'd0),
    .sch_rd_name        (24'd0),
    .sch_squash_done    (1'b0),
    .sch_wake_valid     (sch_wake_valid),
    .sch_wake_name      (sch_wake_name),
    .rn_valid           (4'd0),
    .rn_src_valid       (8'd0),
    .rn_src_lreg        (40'd0),
    .rn_dst_valid       (4'd0),
    .rn_dst_lreg        (20'd0),
    .rn_branch          (4'd0),
    .rn_ready           (rn_ready),
    .rn_out_valid       (rn_out_valid),
    .rn_src_name        (rn_src_name),
    .rn_src_ready       (rn_src_ready),
    .rn_dst_name        (rn_dst_name),
    .rn_prev_name       (rn_prev_name),
    .rn_tag             (rn_tag),
    .exe_opd_valid      (exe_opd_valid),
    .exe_opd_data       (exe_opd_data),
    .exe_wb_valid       (2'd0),
    .exe_wb_name        (12'd0),
    .exe_wb_data        (128'd0),
    .br_mispredict      (1'b0),
    .br_mispredict_tag  (6'd0),
    .br_resolve         (1'b0),
    .br_resolve_tag     (6'd0),
    .rob_free_valid     (4'd0),
    .rob_free_l2        (4'd0),
    .rob_free_name      (24'd0),
    .rob_move_valid     (rob_move_valid),
    .rob_move_l1_name   (rob_move_l1_name),
    .rob_move_l2_slot   (rob_move_l2_slot),
    .rob_undo_valid     (2'd0),
    .rob_undo_lreg      (10'd0),
    .rob_undo_prev_name (12'd0),
    .rob_undo_prev_l2   (2'd0),
    .rob_undo_name      (12'd0),
    .rob_parity_error   (rob_parity_error),
    .axi_awvalid        (1'b0),
    .axi_awready        (axi_awready),
    .axi_awaddr         (12'd0),
    .axi_wvalid         (1'b0),
    .axi_wready         (axi_wready),
    .axi_wdata          (32'd0),
    .axi_wstrb          (4'd0),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (1'b0),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (1'b0),
    .axi_arready        (axi_arready),
    .axi_araddr         (12'd0),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (1'b0),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

  // SAMPLE
  // Outputs are printed just before each rising edge, with the reset pins' state.
  task sample;
    begin
      $display("SAMPLE %0d %0d rn_ready %b", cycle, in_reset, rn_ready);
      $display("SAMPLE %0d %0d rn_out_valid %b", cycle, in_reset, rn_out_valid);
      $display("SAMPLE %0d %0d exe_opd_valid %b", cycle, in_reset, exe_opd_valid);
      $display("SAMPLE %0d %0d sch_wake_valid %b", cycle, in_reset, sch_wake_valid);
      $display("SAMPLE %0d %0d rob_move_valid %b", cycle, in_reset, rob_move_valid);
      $display("SAMPLE %0d %0d rob_parity_error %b", cycle, in_reset, rob_parity_error);
      $display("SAMPLE %0d %0d axi_awready %b", cycle, in_reset, axi_awready);
      $display("SAMPLE %0d %0d axi_wready %b", cycle, in_reset, axi_wready);
      $display("SAMPLE %0d %0d axi_bvalid %b", cycle, in_reset, axi_bvalid);
      $display("SAMPLE %0d %0d axi_arready %b", cycle, in_reset, axi_arready);
      $display("SAMPLE %0d %0d axi_rvalid %b", cycle, in_reset, axi_rvalid);
      $display("DATA %0d %0d sch_wake_name %b", cycle, in_reset, sch_wake_name);
      $display("DATA %0d %0d rn_src_name %b", cycle, in_reset, rn_src_name);
      $display("DATA %0d %0d rn_src_ready %b", cycle, in_reset, rn_src_ready);
      $display("DATA %0d %0d rn_dst_name %b", cycle, in_reset, rn_dst_name);
      $display("DATA %0d %0d rn_prev_name %b", cycle, in_reset, rn_prev_name);
      $display("DATA %0d %0d rn_tag %b", cycle, in_reset, rn_tag);
      $display("DATA %0d %0d exe_opd_data %b", cycle, in_reset, exe_opd_data);
      $display("DATA %0d %0d rob_move_l1_name %b", cycle, in_reset, rob_move_l1_name);
      $display("DATA %0d %0d rob_move_l2_slot %b", cycle, in_reset, rob_move_l2_slot);
      $display("DATA %0d %0d axi_bresp %b", cycle, in_reset, axi_bresp);
      $display("DATA %0d %0d axi_rdata %b", cycle, in_reset, axi_rdata);
      $display("DATA %0d %0d axi_rresp %b", cycle, in_reset, axi_rresp);
      $display("DATA %0d %0d scan_out %b", cycle, in_reset, scan_out);
    end
  endtask

  // One core cycle: ctl_phase is high in every other cycle, ahead of a control edge.
  task run_cycle;
    begin
      #(PERIOD / 2 - 0.05);
      sample;
      #0.05 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      ctl_phase = ~ctl_phase;
      cycle = cycle + 1;
    end
  endtask

  // RESET AND RUN
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 10;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 32;
    cycle     = 0;
    clk       = 1'b0;
    ctl_phase = 1'b0;
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    in_reset  = 1'b1;

    repeat (reset_cycles)
      run_cycle;
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    in_reset  = 1'b0;
    repeat (run_cycles)
      run_cycle;

    $display("SAMPLE DONE");
    $finish;
  end

endmodule
