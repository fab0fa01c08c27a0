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
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,            // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam [5:0] ENTRY_COUNT = L1_ENTRIES[5:0];

  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  wire ctl_clk;
  wire core_rst;
  wire ctl_rst;

  prf_clocks clocks (
    .clk       (clk),
    .ctl_phase (ctl_phase),
    .rst_n     (rst_n),
    .ctl_rst_n (ctl_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ctl_clk   (ctl_clk),
    .core_rst  (core_rst),
    .ctl_rst   (ctl_rst)
  );

  // CONTROL REGISTERS
  wire [5:0]  watermark;
  wire        spill_enable;
  wire        gates_open;
  wire [1:0]  move_event;
  wire [1:0]  landed_event;
  wire [1:0]  parity_event;
  wire [11:0] parity_slot;
  wire [9:0]  parity_lreg;
  wire [11:0] parity_former;

  prf_ctl ctl (
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .core_rst      (core_rst),
    .ctl_rst       (ctl_rst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .watermark     (watermark),
    .spill_enable  (spill_enable),
    .gates_open    (gates_open),
    .move_event    (move_event),
    .landed_event  (landed_event),
    .parity_event  (parity_event),
    .parity_slot   (parity_slot),
    .parity_lreg   (parity_lreg),
    .parity_former (parity_former),
    .l1_entries    (ENTRY_COUNT)
  );

  // UNIT WIRES
  wire                      compare;
  wire [5:0]                compare_tag;
  wire [5:0]                oldest;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0]                next_tag;     // the stored tags settle on oldest alone
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0]                free_count;
  wire [4*L1_ENTRIES-1:0]   alloc_row;
  wire [19:0]               alloc_lreg;
  wire [23:0]               alloc_epoch;
  wire [3:0]                prev_valid;
  wire [23:0]               prev_name;
  wire [7:0]                increment_valid;
  wire [L1_ENTRIES-1:0]     row_valid;
  wire [L1_ENTRIES-1:0]     row_written;
  wire [L1_ENTRIES-1:0]     row_cleared;
  wire [L1_ENTRIES-1:0]     dead;
  wire [5*L1_ENTRIES-1:0]   row_lreg;
  wire [6*L1_ENTRIES-1:0]   row_start;
  wire [L1_ENTRIES-1:0]     row_start_settled;
  wire [6*L1_ENTRIES-1:0]   row_end;
  wire [L1_ENTRIES-1:0]     row_end_settled;
  wire [L1_ENTRIES-1:0]     release_row;
  wire                      count_clear;
  wire [L1_ENTRIES-1:0]     vacate_row;
  wire [L1_ENTRIES-1:0]     restore_row;
  wire [L1_ENTRIES-1:0]     grant_row;
  wire [1:0]                land_valid;
  wire [11:0]               land_name;
  wire [9:0]                land_lreg;
  wire [11:0]               land_start;
  wire [1:0]                land_start_settled;
  wire [1:0]                undo_map_valid;
  wire [9:0]                undo_map_lreg;
  wire [11:0]               undo_map_name;
  wire [1:0]                spill_req;
  wire [11:0]               spill_name;
  wire [1:0]                spill_grant;
  wire [127:0]              spill_data;
  wire [3:0]                read_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]                read_release; // a release counts down like a read
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0]               read_name;
  wire [1:0]                cb_valid;
  wire [11:0]               cb_name;
  wire [127:0]              cb_data;
  wire [1:0]                cb_landed;
  wire [1:0]                l2_wen;
  wire [9:0]                l2_waddr;
  wire [165:0]              l2_wdata;
  wire [1:0]                l2_ren;
  wire [9:0]                l2_raddr;
  wire [165:0]              l2_rdata;

  // RENAME
  prf_rename #(
    .ENTRIES (L1_ENTRIES)
  ) rename (
    .clk               (clk),
    .rst               (core_rst),
    .rn_valid          (rn_valid),
    .rn_src_valid      (rn_src_valid),
    .rn_src_lreg       (rn_src_lreg),
    .rn_dst_valid      (rn_dst_valid),
    .rn_dst_lreg       (rn_dst_lreg),
    .rn_branch         (rn_branch),
    .rn_ready          (rn_ready),
    .rn_out_valid      (rn_out_valid),
    .rn_src_name       (rn_src_name),
    .rn_src_ready      (rn_src_ready),
    .rn_dst_name       (rn_dst_name),
    .rn_prev_name      (rn_prev_name),
    .rn_tag            (rn_tag),
    .br_mispredict     (br_mispredict),
    .br_mispredict_tag (br_mispredict_tag),
    .br_resolve        (br_resolve),
    .br_resolve_tag    (br_resolve_tag),
    .rob_undo_valid    (rob_undo_valid),
    .compare           (compare),
    .compare_tag       (compare_tag),
    .oldest            (oldest),
    .next_tag          (next_tag),
    .alloc_row         (alloc_row),
    .alloc_lreg        (alloc_lreg),
    .alloc_epoch       (alloc_epoch),
    .prev_valid        (prev_valid),
    .prev_name         (prev_name),
    .increment_valid   (increment_valid),
    .row_valid         (row_valid),
    .row_written       (row_written),
    .row_cleared       (row_cleared),
    .row_granted       (grant_row),
    .undo_map_valid    (undo_map_valid),
    .undo_map_lreg     (undo_map_lreg),
    .undo_map_name     (undo_map_name),
    .free_count        (free_count)
  );

  // USAGE ROWS
  prf_usage #(
    .ENTRIES (L1_ENTRIES)
  ) usage (
    .clk                (clk),
    .rst                (core_rst),
    .compare            (compare),
    .compare_tag        (compare_tag),
    .oldest             (oldest),
    .alloc_row          (alloc_row),
    .alloc_lreg         (alloc_lreg),
    .alloc_epoch        (alloc_epoch),
    .prev_valid         (prev_valid),
    .prev_name          (prev_name),
    .increment_valid    (increment_valid),
    .increment_name     (rn_src_name),
    .read_valid         (read_valid),
    .read_name          (read_name),
    .wb_valid           (exe_wb_valid),
    .wb_name            (exe_wb_name),
    .release_row        (release_row),
    .count_clear        (count_clear),
    .vacate_row         (vacate_row),
    .restore_row        (restore_row),
    .grant_row          (grant_row),
    .land_valid         (land_valid),
    .land_name          (land_name),
    .land_lreg          (land_lreg),
    .land_start         (land_start),
    .land_start_settled (land_start_settled),
    .row_valid          (row_valid),
    .row_written        (row_written),
    .row_cleared        (row_cleared),
    .dead               (dead),
    .row_lreg           (row_lreg),
    .row_start          (row_start),
    .row_start_settled  (row_start_settled),
    .row_end            (row_end),
    .row_end_settled    (row_end_settled)
  );

  // COPY ENGINE
  prf_copy #(
    .ENTRIES (L1_ENTRIES)
  ) copy (
    .clk                (clk),
    .rst                (core_rst),
    .rob_free_valid     (rob_free_valid),
    .rob_free_l2        (rob_free_l2),
    .rob_free_name      (rob_free_name),
    .rob_move_valid     (rob_move_valid),
    .rob_move_l1_name   (rob_move_l1_name),
    .rob_move_l2_slot   (rob_move_l2_slot),
    .rob_undo_valid     (rob_undo_valid),
    .rob_undo_lreg      (rob_undo_lreg),
    .rob_undo_prev_name (rob_undo_prev_name),
    .rob_undo_prev_l2   (rob_undo_prev_l2),
    .rob_undo_name      (rob_undo_name),
    .rob_parity_error   (rob_parity_error),
    .sch_squash_done    (sch_squash_done),
    .sch_wake_valid     (sch_wake_valid),
    .sch_wake_name      (sch_wake_name),
    .watermark          (watermark),
    .spill_enable       (spill_enable),
    .move_event         (move_event),
    .landed_event       (landed_event),
    .parity_event       (parity_event),
    .parity_slot        (parity_slot),
    .parity_lreg        (parity_lreg),
    .parity_former      (parity_former),
    .compare            (compare),
    .compare_tag        (compare_tag),
    .oldest             (oldest),
    .free_count         (free_count),
    .dead               (dead),
    .row_lreg           (row_lreg),
    .row_start          (row_start),
    .row_start_settled  (row_start_settled),
    .row_end            (row_end),
    .row_end_settled    (row_end_settled),
    .release_row        (release_row),
    .count_clear        (count_clear),
    .vacate_row         (vacate_row),
    .restore_row        (restore_row),
    .grant_row          (grant_row),
    .land_valid         (land_valid),
    .land_name          (land_name),
    .land_lreg          (land_lreg),
    .land_start         (land_start),
    .land_start_settled (land_start_settled),
    .undo_map_valid     (undo_map_valid),
    .undo_map_lreg      (undo_map_lreg),
    .undo_map_name      (undo_map_name),
    .spill_req          (spill_req),
    .spill_name         (spill_name),
    .spill_grant        (spill_grant),
    .spill_data         (spill_data),
    .cb_valid           (cb_valid),
    .cb_name            (cb_name),
    .cb_data            (cb_data),
    .cb_landed          (cb_landed),
    .l2_wen             (l2_wen),
    .l2_waddr           (l2_waddr),
    .l2_wdata           (l2_wdata),
    .l2_ren             (l2_ren),
    .l2_raddr           (l2_raddr),
    .l2_rdata           (l2_rdata)
  );

  // FIRST LEVEL
  prf_l1_bank #(
    .ENTRIES (L1_ENTRIES)
  ) bank (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .gates_open  (gates_open),
    .rd_valid    (sch_rd_valid),
    .rd_release  (sch_rd_release),
    .rd_name     (sch_rd_name),
    .spill_req   (spill_req),
    .spill_name  (spill_name),
    .spill_grant (spill_grant),
    .spill_data  (spill_data),
    .rdq_valid   (read_valid),
    .rdq_release (read_release),
    .rdq_name    (read_name),
    .opd_valid   (exe_opd_valid),
    .opd_data    (exe_opd_data),
    .wb_valid    (exe_wb_valid),
    .wb_name     (exe_wb_name),
    .wb_data     (exe_wb_data),
    .cb_valid    (cb_valid),
    .cb_name     (cb_name),
    .cb_data     (cb_data),
    .cb_landed   (cb_landed)
  );

  // SECOND LEVEL
  prf_l2 l2 (
    .clk   (clk),
    .wen   (l2_wen),
    .waddr (l2_waddr),
    .wdata (l2_wdata),
    .ren   (l2_ren),
    .raddr (l2_raddr),
    .rdata (l2_rdata)
  );

endmodule
