// Cycle-level behavioural model of the prf block, for comparison in the testbench.
module prf_model #(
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
  output logic [15:0] scan_out,

  // SCHEDULER
  input  wire [3:0]   sch_rd_valid,
  input  wire [3:0]   sch_rd_release,
  input  wire [23:0]  sch_rd_name,
  input  wire         sch_squash_done,
  output logic [1:0]  sch_wake_valid,
  output logic [11:0] sch_wake_name,

  // RENAME
  input  wire [3:0]   rn_valid,
  input  wire [7:0]   rn_src_valid,
  input  wire [39:0]  rn_src_lreg,
  input  wire [3:0]   rn_dst_valid,
  input  wire [19:0]  rn_dst_lreg,
  input  wire [3:0]   rn_branch,
  output logic        rn_ready,
  output logic [3:0]  rn_out_valid,
  output logic [47:0] rn_src_name,
  output logic [7:0]  rn_src_ready,
  output logic [23:0] rn_dst_name,
  output logic [23:0] rn_prev_name,
  output logic [5:0]  rn_tag,

  // EXECUTION
  output logic [3:0]   exe_opd_valid,
  output logic [255:0] exe_opd_data,
  input  wire  [1:0]   exe_wb_valid,
  input  wire  [11:0]  exe_wb_name,
  input  wire  [127:0] exe_wb_data,

  // BRANCH UNIT
  input  wire         br_mispredict,
  input  wire [5:0]   br_mispredict_tag,
  input  wire         br_resolve,
  input  wire [5:0]   br_resolve_tag,

  // REORDER BUFFER
  input  wire [3:0]   rob_free_valid,
  input  wire [3:0]   rob_free_l2,
  input  wire [23:0]  rob_free_name,
  output logic [1:0]  rob_move_valid,
  output logic [11:0] rob_move_l1_name,
  output logic [11:0] rob_move_l2_slot,
  input  wire [1:0]   rob_undo_valid,
  input  wire [9:0]   rob_undo_lreg,
  input  wire [11:0]  rob_undo_prev_name,
  input  wire [1:0]   rob_undo_prev_l2,
  input  wire [11:0]  rob_undo_name,
  output logic        rob_parity_error,

  // CONTROL BUS
  input  wire         axi_awvalid,
  output logic        axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output logic        axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output logic        axi_bvalid,
  input  wire         axi_bready,
  output logic [1:0]  axi_bresp,
  input  wire         axi_arvalid,
  output logic        axi_arready,
  input  wire [11:0]  axi_araddr,
  output logic        axi_rvalid,
  input  wire         axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // FAULT INJECTION
  input  wire         fault_arm,        // one cycle: the next L2 write whose low word matches is flipped
  input  wire         fault_disarm,
  input  wire [45:0]  fault_match,
  input  wire [45:0]  fault_mask
);

  localparam int N = L1_ENTRIES;

  // TYPES
  typedef struct packed {
    logic       valid;
    logic [4:0] lreg;
    logic       written;
    logic       overwritten;
    logic [5:0] start_tag;
    logic       start_settled;
    logic [5:0] end_tag;
    logic       end_settled;
  } row_t;

  typedef struct packed {
    logic       valid;
    logic       pending;
    logic [5:0] former;
    logic [5:0] start_tag;
    logic       start_settled;
    logic [5:0] end_tag;
    logic       end_settled;
  } record_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] victim;
    logic [5:0] slot;
    logic [1:0] port;
  } spill_t;

  // RESET SYNCHRONIZERS
  logic [1:0] core_sync;
  logic [1:0] ctl_sync;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) core_sync <= 2'b00;
    else        core_sync <= {core_sync[0], 1'b1};

  // the control synchronizer steps on control-clock edges only
  always @(posedge clk or negedge ctl_rst_n)
    if (!ctl_rst_n)                              ctl_sync <= 2'b00;
    else if (ctl_phase || test_mode || scan_en)  ctl_sync <= {ctl_sync[0], 1'b1};

  wire core_in_reset = !core_sync[1] && !test_mode;
  wire ctl_in_reset  = !ctl_sync[1] && !test_mode;

  // CORE STATE
  logic [5:0]   map [32];
  logic [N-1:0] free_list;
  row_t         row [N];
  logic [2:0]   count [N];
  logic [63:0]  value [N];
  record_t      record [64];
  logic [82:0]  l2 [64];               // {former L1 name, logical, parity, value}
  logic [5:0]   ck_map [32][32];
  logic [N-1:0] ck_free [32];

  logic [5:0]   next_tag;
  logic [5:0]   oldest;
  logic [63:0]  resolved;
  logic         squash_open;

  // read ports
  logic [3:0]   rd_valid_q;
  logic [3:0]   rd_release_q;
  logic [5:0]   rd_name_q [4];
  logic [3:0]   rd_spill_q;
  logic [5:0]   rd_spill_name_q [4];

  // rename stage and answer
  logic         rs_valid;
  logic [3:0]   rs_rn_valid;
  logic [7:0]   rs_src_valid;
  logic [39:0]  rs_src_lreg;
  logic [3:0]   rs_dst_valid;
  logic [19:0]  rs_dst_lreg;
  logic [3:0]   rs_branch;
  logic [7:0]   answer_src_valid;      // sources that raise a count at the end of the answer cycle

  // checkpoint write, at the end of the answer cycle
  logic         ck_wr_valid;
  logic [4:0]   ck_wr_slot;
  logic [5:0]   ck_wr_map [32];
  logic [N-1:0] ck_wr_free;

  // commit and undo requests
  logic [3:0]   fr_valid_q;
  logic [3:0]   fr_l2_q;
  logic [5:0]   fr_name_q [4];
  logic [1:0]   ud_valid_q;
  logic [4:0]   ud_lreg_q [2];
  logic [5:0]   ud_prev_q [2];
  logic [1:0]   ud_prev_l2_q;
  logic [5:0]   ud_name_q [2];
  logic         ud_any_d2;             // a step at the pins two cycles ago

  // writebacks of the previous cycle
  logic [1:0]   wb_prev_valid;
  logic [5:0]   wb_prev_name [2];

  // moves reported in the previous cycle
  logic [1:0]   mv_prev_valid;
  logic [5:0]   mv_prev_l1 [2];
  logic [5:0]   mv_prev_slot [2];

  // mispredict stages
  logic         mp1_valid;             // compare cycle
  logic [5:0]   mp1_tag;
  logic         mp2_valid;             // restore cycle
  logic [5:0]   rb_map [32];
  logic [N-1:0] rb_free;

  // spill lanes
  spill_t       s1 [2];
  spill_t       s2 [2];
  spill_t       s3 [2];
  logic [1:0]   s4_valid;
  logic [5:0]   s4_slot [2];
  logic [82:0]  s4_data [2];
  logic         last_lane;

  // copy-back lanes, two records each in pick order (index 0 the older)
  logic [1:0]   cb_phase [2][2];       // 0 empty, 1 in c1, 2 in c2 or waiting
  logic [5:0]   cb_slot [2][2];
  logic [82:0]  cb_data [2][2];
  logic         cb_second [2][2];      // picked while the lane held another record
  int           cb_waited [2];         // cycles the older record has waited for its port
  int           cb_waited_held [2];    // most records held meanwhile

  // rate rule history, bit 0 the cycle just ended
  logic [1:0]   rate_compare;
  logic [1:0]   rate_freed [2];        // a record the lane held was freed
  logic [1:0]   rate_unheld [2];       // the bank had a pending record the lane did not hold

  // fault injection
  logic         fault_armed;
  logic [45:0]  fault_match_q;
  logic [45:0]  fault_mask_q;

  // core-domain registers
  logic         plog_valid;
  logic [5:0]   plog_former;
  logic [4:0]   plog_lreg;
  logic [5:0]   plog_slot;
  logic [15:0]  parity_count;
  logic [31:0]  spill_count;
  logic [31:0]  copyback_count;
  logic [3:0]   clear_request;         // log, parity count, spill count, copy-back count

  // CONTROL STATE
  logic [5:0]   watermark;
  logic         spill_enable;
  logic         gates_open;
  logic         aw_held;
  logic [11:0]  aw_addr;
  logic         w_held;
  logic [31:0]  w_data;
  logic         b_valid;
  logic [1:0]   b_resp;
  logic         ar_held;
  logic [11:0]  ar_addr;
  logic         r_valid;
  logic [31:0]  r_data;
  logic [1:0]   r_resp;

  // VIEWS FOR THE TESTBENCH
  logic [1:0]   spill_waiting;         // lanes in s1 in this cycle
  logic [3:0]   spill_stages [2];      // s1 to s4 occupied, by lane
  int           spill_grants;          // read ports granted to spills in the cycle just ended
  logic [1:0]   copyback_phase [2];    // of the older record
  logic [5:0]   copyback_entry [2];
  logic [5:0]   copyback_slot [2];
  int           copyback_held [2];
  logic [1:0]   rate_due;              // the rate rule asks each lane to land in the cycle just ended
  int           free_entries;

  // COVERAGE
  int cov_redirect_now = 0;
  int cov_redirect_prev = 0;
  int cov_spill_cancel_mp [5] = '{0, 0, 0, 0, 0};
  int cov_spill_cancel_free = 0;
  int cov_pending_increment_block = 0;
  int cov_cb_dropped = 0;
  int cov_cb_pair = 0;
  int cov_cb_landed = 0;
  int cov_landing_ready_meet = 0;
  int cov_cb_wb_same_entry = 0;
  int cov_cb_read_meet = 0;
  int cov_saturated = 0;
  int cov_saturated_dead = 0;
  int cov_sat_clear = 0;
  int cov_l2_full_wait = 0;
  int cov_parity_errors = 0;
  int cov_undo_l2 = 0;
  int cov_live_records = 0;
  int cov_release_on_zero = 0;
  int cov_no_free_floor = 0;
  int cov_redirect_pending = 0;
  int cov_slot_free_pending = 0;
  int cov_free_cb_pending = 0;
  int cov_free_cb_in_flight = 0;
  int cov_undo_moved = 0;
  int cov_undo_free_pending = 0;
  int cov_bypass [2] = '{0, 0};
  int cov_read_after_write = 0;
  int cov_lane_slot [6][64];           // a free on request lane (commit 0 to 3, undo 4 and 5) of a pending record's former entry
  int cov_record_entry [64][N];        // a record's former entry matched at a grant, drop or slot free of the compare planes
  int free_lane;

  // meetings of the records that a lane holds, by the first and the second
  // record, by stage (c0, c1, c2, landing cycle) and by the free (a commit
  // by name, by slot, through a recent move, an undo step)
  int cov_held_free [2][4][4];
  int cov_undo_pending_two = 0;        // an undo step makes a record pending while a lane holds two
  int cov_mp_two [3] = '{0, 0, 0};     // a compare while a lane holds two: both kept, both dropped, one of each
  int cov_parity_first = 0;
  int cov_parity_second = 0;
  int cov_parity_pair = 0;             // both records of a lane in error
  int cov_parity_lanes = 0;            // errors landing on both lanes in one cycle
  int cov_parity_dropped = 0;
  int cov_port_wait [2][2];            // by one or two records held, one cycle or several
  int cov_one_bank_set = 0;            // a compare that makes four or more records live, all in one bank
  byte free_cause;                     // 1 commit by name, 2 by slot, 3 a commit or undo through a recent move, 4 undo by name, 5 compare
  byte slot_cause [64];

  // CONTROL OUTPUTS
  always_comb begin
    axi_awready = !ctl_in_reset && !aw_held && !b_valid;
    axi_wready  = !ctl_in_reset && !w_held && !b_valid;
    axi_arready = !ctl_in_reset && !ar_held && !r_valid;
    axi_bvalid  = !ctl_in_reset && b_valid;
    axi_rvalid  = !ctl_in_reset && r_valid;
    axi_bresp   = axi_bvalid ? b_resp : 2'b00;
    axi_rresp   = axi_rvalid ? r_resp : 2'b00;
    axi_rdata   = axi_rvalid ? r_data : 32'h0;
    scan_out    = 16'h0;
  end

  // CYCLE COPIES
  // The step below reads every array as it stood at the start of the cycle
  // (names ending in _c) and writes its value for the next cycle.
  row_t         row_c [N];
  record_t      record_c [64];
  logic [2:0]   count_c [N];
  logic [63:0]  value_c [N];
  logic [5:0]   map_c [32];
  logic [N-1:0] free_c;
  logic [5:0]   oldest_c;
  logic [5:0]   next_tag_c;
  logic [63:0]  resolved_c;
  logic [255:0] opd_data_c;
  logic [3:0]   answer_valid_c;
  logic [47:0]  answer_name_c;
  logic [7:0]   answer_src_valid_c;

  logic [N-1:0] entry_freed;           // row freed by a free, an undo step or the compare
  logic [N-1:0] entry_given;           // row given anew for a copy-back
  logic [N-1:0] victim_hit;            // row freed or restored by a free or an undo step
  logic [N-1:0] count_clear;
  logic [N-1:0] compare_freed;         // rows freed by the compare, which reach the free list at the restore

  // HELPERS
  function automatic logic [5:0] age(input logic [5:0] tag);
    return tag - oldest_c;
  endfunction

  function automatic logic settled_now(input logic [5:0] tag, input logic stored);
    return stored || age(tag) == 6'd0 || age(tag) > age(next_tag_c);
  endfunction

  function automatic logic younger(input logic [5:0] tag, input logic stored, input logic [5:0] branch);
    return !settled_now(tag, stored) && age(tag) > age(branch);
  endfunction

  function automatic logic [7:0] byte_parity(input logic [63:0] data);
    logic [7:0] parity;
    for (int k = 0; k < 8; k++)
      parity[k] = ^data[8*k +: 8];
    return parity;
  endfunction

  function automatic int popcount(input logic [N-1:0] bits);
    int total;
    total = 0;
    for (int e = 0; e < N; e++)
      total += int'(bits[e]);
    return total;
  endfunction

  function automatic logic [63:0] bypass(input logic [5:0] name);
    if (exe_wb_valid[1] && exe_wb_name[11:6] == name) return exe_wb_data[127:64];
    if (exe_wb_valid[0] && exe_wb_name[5:0] == name)  return exe_wb_data[63:0];
    return value_c[name];
  endfunction

  // A move reported in this cycle (1) or in the cycle before (2) that names the entry.
  function automatic int recent_move(input logic [5:0] entry, output logic [5:0] slot);
    slot = '0;
    for (int k = 0; k < 2; k++)
      if (rob_move_valid[k] && rob_move_l1_name[6*k +: 6] == entry) begin
        slot = rob_move_l2_slot[6*k +: 6];
        return 1;
      end
    for (int k = 0; k < 2; k++)
      if (mv_prev_valid[k] && mv_prev_l1[k] == entry) begin
        slot = mv_prev_slot[k];
        return 2;
      end
    return 0;
  endfunction

  task automatic hit_former(input logic [5:0] slot);
    if (record[slot].former < 6'(N))
      cov_record_entry[slot][record[slot].former]++;
  endtask

  task automatic free_slot(input logic [5:0] slot);
    slot_cause[slot] = free_cause;
    record[slot].valid = 1'b0;
    record[slot].pending = 1'b0;
  endtask

  task automatic free_entry(input logic [5:0] entry);
    row[entry].valid = 1'b0;
    free_list[entry] = 1'b1;
    entry_freed[entry] = 1'b1;
    victim_hit[entry] = 1'b1;
    if (count_c[entry] == 3'd7 && !squash_open) begin
      count_clear[entry] = 1'b1;
      cov_sat_clear++;
    end
    for (int s = 0; s < 64; s++)
      if (record[s].valid && record[s].pending && record[s].former == entry) begin
        if (free_lane >= 0)
          cov_lane_slot[free_lane][s]++;
        free_slot(6'(s));
      end
  endtask

  function automatic bit copyback_waiting(input logic [5:0] entry);
    for (int s = 0; s < 64; s++)
      if (record[s].valid && record[s].pending && record[s].former == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit copyback_in_flight(input logic [5:0] entry);
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < 2; j++)
        if (cb_phase[k][j] != 2'd0 && record[cb_slot[k][j]].valid && record[cb_slot[k][j]].former == entry)
          return 1'b1;
    return 1'b0;
  endfunction

  // A free from the ROB that reaches a pending record also frees the
  // record's former entry, whose row the copy-back would have filled.
  task automatic free_reached_slot(input logic [5:0] slot, input bit redirected);
    if (record[slot].valid && record[slot].pending) begin
      if (redirected) cov_redirect_pending++;
      else            cov_slot_free_pending++;
      hit_former(slot);
      free_entry(record[slot].former);
    end
    free_slot(slot);
  endtask

  // An L1 name from the ROB frees the slot of a recent move that names it.
  task automatic free_named(input logic [5:0] entry);
    logic [5:0] slot;
    int found;
    if (copyback_waiting(entry)) begin
      if (copyback_in_flight(entry)) cov_free_cb_in_flight++;
      else                           cov_free_cb_pending++;
    end
    found = recent_move(entry, slot);
    if (found == 1) cov_redirect_now++;
    if (found == 2) cov_redirect_prev++;
    if (found != 0)
      free_cause = 3;
    else if (free_cause != 4)
      free_cause = 1;
    if (found != 0) free_reached_slot(slot, 1'b1);
    else            free_entry(entry);
    free_lane = -1;
  endtask

  task automatic make_live(input logic [5:0] slot, input logic settle_start);
    logic [5:0] entry;
    entry = record[slot].former;
    record[slot].pending = 1'b1;
    row[entry].valid         = 1'b1;
    row[entry].written       = 1'b0;
    row[entry].overwritten   = 1'b0;
    row[entry].start_tag     = record[slot].start_tag;
    row[entry].start_settled = settle_start ? 1'b1 : record[slot].start_settled;
    row[entry].end_settled   = 1'b1;
    free_list[entry] = 1'b0;
    entry_given[entry] = 1'b1;
  endtask

  // CORE RESET
  task automatic core_reset();
    for (int r = 0; r < 32; r++)
      map[r] = 6'(r);
    free_list = '0;
    for (int e = 0; e < N; e++) begin
      row[e]   = '0;
      count[e] = 3'd0;
      value[e] = 64'h0;
      if (e < 32) begin
        row[e].valid         = 1'b1;
        row[e].lreg          = 5'(e);
        row[e].written       = 1'b1;
        row[e].start_settled = 1'b1;
        row[e].end_settled   = 1'b1;
      end else begin
        free_list[e] = 1'b1;
      end
    end
    for (int s = 0; s < 64; s++)
      record[s] = '0;
    next_tag = '0;
    oldest = '0;
    resolved = '0;
    squash_open = 1'b0;
    rd_valid_q = '0;
    rd_release_q = '0;
    rd_spill_q = '0;
    for (int p = 0; p < 4; p++) begin
      rd_name_q[p] = '0;
      rd_spill_name_q[p] = '0;
    end
    rs_valid = 1'b0;
    rs_rn_valid = '0;
    answer_src_valid = '0;
    ck_wr_valid = 1'b0;
    fr_valid_q = '0;
    ud_valid_q = '0;
    ud_any_d2 = 1'b0;
    mv_prev_valid = '0;
    wb_prev_valid = '0;
    mp1_valid = 1'b0;
    mp2_valid = 1'b0;
    for (int k = 0; k < 2; k++) begin
      s1[k] = '0;
      s2[k] = '0;
      s3[k] = '0;
      cb_phase[k][0] = 2'd0;
      cb_phase[k][1] = 2'd0;
      cb_waited[k] = 0;
      cb_waited_held[k] = 0;
      rate_freed[k] = '0;
      rate_unheld[k] = '0;
    end
    rate_compare = '0;
    rate_due = '0;
    s4_valid = '0;
    last_lane = 1'b1;
    fault_armed = 1'b0;
    plog_valid = 1'b0;
    plog_former = '0;
    plog_lreg = '0;
    plog_slot = '0;
    parity_count = '0;
    spill_count = '0;
    copyback_count = '0;
    clear_request = '0;

    rn_ready = 1'b0;
    rn_out_valid = '0;
    rn_src_name = '0;
    rn_src_ready = '0;
    rn_dst_name = '0;
    rn_prev_name = '0;
    rn_tag = '0;
    exe_opd_valid = '0;
    exe_opd_data = '0;
    sch_wake_valid = '0;
    sch_wake_name = '0;
    rob_move_valid = '0;
    rob_move_l1_name = '0;
    rob_move_l2_slot = '0;
    rob_parity_error = 1'b0;
  endtask

  // CORE CYCLE
  task automatic core_step();
    logic        mp_now;
    logic [1:0]  landed;
    logic [5:0]  landed_entry [2];
    logic [1:0]  land_error;
    logic [1:0]  take;
    logic [1:0]  take_port [2];
    logic [5:0]  take_victim [2];
    logic [1:0]  start;
    logic [5:0]  start_victim [2];
    logic [5:0]  start_slot [2];
    logic [1:0]  lane_ready;
    logic [N-1:0] in_flight;
    logic [N-1:0] pending_inc;
    logic        walk_open;
    logic        pick_allowed;
    logic [5:0]  slot;
    int          dead_total;
    int          lowest_dead;
    int          highest_dead;
    int          group_dests;
    int          offered_dests;
    logic        group_branch;
    logic        offered_branch;
    logic [1:0]  move_valid_next;
    logic [5:0]  move_l1 [2];
    logic [5:0]  move_slot [2];
    logic [1:0]  wake_next;
    logic [5:0]  wake_name_next [2];
    logic        parity_next;
    logic [63:0] held_start;
    logic [1:0]  unheld_now;
    logic [1:0]  ripe_now;
    logic [1:0]  freed_now;
    int          live_in [2];
    logic        ck_do;
    logic [4:0]  ck_do_slot;

    // SNAPSHOT
    row_c = row;
    record_c = record;
    count_c = count;
    value_c = value;
    map_c = map;
    free_c = free_list;
    oldest_c = oldest;
    next_tag_c = next_tag;
    resolved_c = resolved;
    opd_data_c = exe_opd_data;
    answer_valid_c = rn_out_valid;
    answer_name_c = rn_src_name;
    answer_src_valid_c = answer_src_valid;
    entry_freed = '0;
    entry_given = '0;
    victim_hit = '0;
    count_clear = '0;
    compare_freed = '0;
    mp_now = br_mispredict;

    // RECORDS HELD BY THE LANES
    held_start = '0;
    ripe_now = '0;
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < 2; j++) begin
        if (cb_phase[k][j] != 2'd0)
          held_start[cb_slot[k][j]] = 1'b1;
        if (cb_phase[k][j] == 2'd2)
          ripe_now[k] = 1'b1;
      end

    // CHECKPOINT WRITE
    // The write of the group answered in this cycle lands at its end. No
    // mispredict compare in this cycle reads the same slot, so the order
    // within the cycle does not matter.
    ck_do = ck_wr_valid;
    ck_do_slot = ck_wr_slot;
    if (ck_do) begin
      ck_map[ck_do_slot] = ck_wr_map;
      ck_free[ck_do_slot] = ck_wr_free;
    end
    ck_wr_valid = 1'b0;

    // SETTLED BITS
    for (int e = 0; e < N; e++) begin
      row[e].start_settled = settled_now(row_c[e].start_tag, row_c[e].start_settled);
      row[e].end_settled   = settled_now(row_c[e].end_tag, row_c[e].end_settled);
    end
    for (int s = 0; s < 64; s++) begin
      record[s].start_settled = settled_now(record_c[s].start_tag, record_c[s].start_settled);
      record[s].end_settled   = settled_now(record_c[s].end_tag, record_c[s].end_settled);
    end

    // COMMIT FREES
    free_lane = -1;
    free_cause = 0;
    for (int i = 0; i < 4; i++)
      if (fr_valid_q[i]) begin
        if (fr_l2_q[i]) begin
          free_cause = 2;
          free_reached_slot(fr_name_q[i], 1'b0);
        end else begin
          free_lane = i;
          free_named(fr_name_q[i]);
        end
      end

    // UNDO STEPS
    for (int u = 0; u < 2; u++)
      if (ud_valid_q[u]) begin
        if (copyback_waiting(ud_name_q[u]))
          cov_undo_free_pending++;
        free_lane = 4 + u;
        free_cause = 4;
        free_named(ud_name_q[u]);
        if (ud_prev_l2_q[u] || recent_move(ud_prev_q[u], slot) != 0) begin
          if (ud_prev_l2_q[u])
            slot = ud_prev_q[u];
          else
            cov_undo_moved++;
          make_live(slot, 1'b1);
          if (cb_phase[0][1] != 2'd0 || cb_phase[1][1] != 2'd0)
            cov_undo_pending_two++;
          map[ud_lreg_q[u]] = record[slot].former;
          cov_undo_l2++;
        end else begin
          map[ud_lreg_q[u]] = ud_prev_q[u];
          row[ud_prev_q[u]].overwritten = 1'b0;
          row[ud_prev_q[u]].end_settled = 1'b1;
          victim_hit[ud_prev_q[u]] = 1'b1;
        end
      end

    // COMPARE
    if (mp1_valid) begin
      for (int e = 0; e < N; e++)
        if (row[e].valid) begin
          if (younger(row_c[e].start_tag, row_c[e].start_settled, mp1_tag)) begin
            row[e].valid = 1'b0;
            entry_freed[e] = 1'b1;
            compare_freed[e] = 1'b1;
          end else if (row[e].overwritten && younger(row_c[e].end_tag, row_c[e].end_settled, mp1_tag)) begin
            row[e].overwritten = 1'b0;
            row[e].end_settled = 1'b1;
          end
        end
      live_in[0] = 0;
      live_in[1] = 0;
      free_cause = 5;
      for (int s = 0; s < 64; s++)
        if (record[s].valid) begin
          if (younger(record_c[s].start_tag, record_c[s].start_settled, mp1_tag)) begin
            if (record_c[s].pending)
              hit_former(6'(s));
            free_slot(6'(s));
          end else if (!record[s].pending && younger(record_c[s].end_tag, record_c[s].end_settled, mp1_tag)) begin
            hit_former(6'(s));
            make_live(6'(s), 1'b0);
            cov_live_records++;
            live_in[s % 2]++;
          end
        end
      if (live_in[0] + live_in[1] >= 4 && (live_in[0] == 0 || live_in[1] == 0))
        cov_one_bank_set++;
      for (int k = 0; k < 2; k++)
        if (cb_phase[k][1] != 2'd0) begin
          int dropped;
          dropped = int'(!record[cb_slot[k][0]].valid) + int'(!record[cb_slot[k][1]].valid);
          cov_mp_two[dropped == 0 ? 0 : dropped == 2 ? 1 : 2]++;
        end
    end
    free_cause = 0;

    // for the rate rule, held records freed by requests and the compare, and
    // pending records that the lane does not hold and that stay
    unheld_now = '0;
    for (int s = 0; s < 64; s++)
      if (record_c[s].valid && record_c[s].pending && !held_start[s] && record[s].valid)
        unheld_now[s % 2] = 1'b1;
    freed_now = '0;
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < 2; j++)
        if (cb_phase[k][j] != 2'd0 && record_c[cb_slot[k][j]].valid && !record[cb_slot[k][j]].valid)
          freed_now[k] = 1'b1;

    // SPILL S3
    move_valid_next = '0;
    for (int k = 0; k < 2; k++) begin
      move_l1[k] = '0;
      move_slot[k] = '0;
      if (s3[k].valid) begin
        if (victim_hit[s3[k].victim]) begin
          cov_spill_cancel_free++;
        end else begin
          logic [63:0] spilled;
          logic [5:0]  victim;
          victim = s3[k].victim;
          spilled = opd_data_c[64*s3[k].port +: 64];
          row[victim].valid = 1'b0;
          free_list[victim] = 1'b1;
          record[s3[k].slot].valid         = 1'b1;
          record[s3[k].slot].pending       = 1'b0;
          record[s3[k].slot].former        = victim;
          record[s3[k].slot].start_tag     = row_c[victim].start_tag;
          record[s3[k].slot].start_settled = settled_now(row_c[victim].start_tag, row_c[victim].start_settled);
          record[s3[k].slot].end_tag       = row_c[victim].end_tag;
          record[s3[k].slot].end_settled   = settled_now(row_c[victim].end_tag, row_c[victim].end_settled);
          move_valid_next[k] = 1'b1;
          move_l1[k] = victim;
          move_slot[k] = s3[k].slot;
          s4_slot[k] = s3[k].slot;
          s4_data[k] = {victim, row_c[victim].lreg, byte_parity(spilled), spilled};
        end
      end
    end

    // COPY-BACK LANDING
    // Only the older record of a lane can land. One that is dropped in this
    // cycle still holds the lane until its end.
    landed = '0;
    land_error = '0;
    for (int k = 0; k < 2; k++) begin
      landed_entry[k] = '0;
      if (cb_phase[k][0] == 2'd2 && record[cb_slot[k][0]].valid && record[cb_slot[k][0]].pending
          && !exe_wb_valid[k] && !mp1_valid) begin
        logic [5:0] entry;
        entry = cb_data[k][0][82:77];
        landed[k] = 1'b1;
        landed_entry[k] = entry;
        land_error[k] = byte_parity(cb_data[k][0][63:0]) != cb_data[k][0][71:64];
        // port 0 wins when the other port writes the same entry
        if (exe_wb_valid[1-k] && exe_wb_name[6*(1-k) +: 6] == entry)
          cov_cb_wb_same_entry++;
        if (!(k == 1 && exe_wb_valid[0] && exe_wb_name[5:0] == entry))
          value[entry] = cb_data[k][0][63:0];
        row[entry].written = 1'b1;
        row[entry].lreg = cb_data[k][0][76:72];
        for (int p = 0; p < 4; p++)
          if (rd_valid_q[p] && !rd_release_q[p] && rd_name_q[p] == entry)
            cov_cb_read_meet++;
        if (rs_valid)
          for (int j = 0; j < 8; j++)
            if (rs_rn_valid[j/2] && rs_src_valid[j] && map_c[rs_src_lreg[5*j +: 5]] == entry)
              cov_landing_ready_meet++;
        free_slot(cb_slot[k][0]);
        cov_cb_landed++;
      end
    end
    if (landed == 2'b11)
      cov_cb_pair++;

    // WRITEBACKS
    for (int w = 0; w < 2; w++)
      if (exe_wb_valid[w]) begin
        logic [5:0] entry;
        entry = exe_wb_name[6*w +: 6];
        if (!(w == 1 && landed[0] && landed_entry[0] == entry))
          value[entry] = exe_wb_data[64*w +: 64];
        if (row_c[entry].valid && !entry_freed[entry] && !entry_given[entry])
          row[entry].written = 1'b1;
      end

    // RENAME
    group_dests = 0;
    group_branch = 1'b0;
    begin
      logic [47:0]  src_name;
      logic [7:0]   src_ready;
      logic [23:0]  dst_name;
      logic [23:0]  prev_name;
      logic [5:0]   work_map [32];
      logic [N-1:0] work_free;
      logic [5:0]   new_entry [4];
      logic         after_branch;
      src_name = '0;
      src_ready = '0;
      dst_name = '0;
      prev_name = '0;
      for (int i = 0; i < 4; i++)
        new_entry[i] = '0;
      if (rs_valid) begin
        work_map = map_c;
        work_free = free_c;
        after_branch = 1'b0;
        for (int i = 0; i < 4; i++)
          if (rs_rn_valid[i]) begin
            logic [5:0] epoch;
            epoch = after_branch ? next_tag_c + 6'd1 : next_tag_c;
            for (int j = 0; j < 2; j++)
              if (rs_src_valid[2*i+j]) begin
                logic [4:0] lreg;
                int from_op;
                lreg = rs_src_lreg[5*(2*i+j) +: 5];
                from_op = -1;
                for (int o = 0; o < i; o++)
                  if (rs_rn_valid[o] && rs_dst_valid[o] && rs_dst_lreg[5*o +: 5] == lreg)
                    from_op = o;
                if (from_op >= 0) begin
                  src_name[6*(2*i+j) +: 6] = new_entry[from_op];
                end else begin
                  src_name[6*(2*i+j) +: 6] = map_c[lreg];
                  src_ready[2*i+j] = row_c[map_c[lreg]].written;
                end
              end
            if (rs_dst_valid[i]) begin
              logic [4:0] lreg;
              logic [5:0] prev;
              int found;
              lreg = rs_dst_lreg[5*i +: 5];
              prev = work_map[lreg];
              found = -1;
              for (int e = N - 1; e >= 0; e--)
                if (work_free[e])
                  found = e;
              if (found < 0) begin
                $display("prf_model: no free L1 entry for a destination at %0t", $time);
                found = 0;
              end
              new_entry[i] = 6'(found);
              work_free[found] = 1'b0;
              work_map[lreg] = 6'(found);
              dst_name[6*i +: 6] = 6'(found);
              prev_name[6*i +: 6] = prev;
              row[prev].overwritten = 1'b1;
              row[prev].end_tag = epoch;
              row[prev].end_settled = 1'b0;
              row[found].valid         = 1'b1;
              row[found].lreg          = lreg;
              row[found].written       = 1'b0;
              row[found].overwritten   = 1'b0;
              row[found].start_tag     = epoch;
              row[found].start_settled = 1'b0;
              row[found].end_tag       = '0;
              row[found].end_settled   = 1'b1;
              free_list[found] = 1'b0;
              group_dests++;
            end
            if (rs_branch[i] && !after_branch) begin
              after_branch = 1'b1;
              group_branch = 1'b1;
              ck_wr_valid = !mp_now;
              ck_wr_slot = next_tag_c[4:0];
              ck_wr_map = work_map;
              ck_wr_free = work_free;
              resolved[next_tag_c] = 1'b0;
            end
          end
        map = work_map;
        if (group_branch)
          next_tag = next_tag_c + 6'd1;
      end

      // a mispredict seen in this cycle drops the answer
      if (mp_now || !rs_valid) begin
        rn_out_valid = '0;
        rn_src_name = '0;
        rn_src_ready = '0;
        rn_dst_name = '0;
        rn_prev_name = '0;
        rn_tag = '0;
        answer_src_valid = '0;
      end else begin
        rn_out_valid = rs_rn_valid;
        rn_src_name = src_name;
        rn_src_ready = src_ready;
        rn_dst_name = dst_name;
        rn_prev_name = prev_name;
        rn_tag = next_tag_c;
        for (int j = 0; j < 8; j++)
          answer_src_valid[j] = rs_rn_valid[j/2] && rs_src_valid[j];
      end
    end

    // COUNTS
    begin
      int dec [N];
      int inc [N];
      for (int e = 0; e < N; e++) begin
        dec[e] = 0;
        inc[e] = 0;
      end
      for (int p = 0; p < 4; p++)
        if (rd_valid_q[p])
          dec[rd_name_q[p]]++;
      for (int j = 0; j < 8; j++)
        if (answer_src_valid_c[j])
          inc[answer_name_c[6*j +: 6]]++;
      for (int e = 0; e < N; e++) begin
        if (count_clear[e]) begin
          count[e] = 3'd0;
        end else if (count_c[e] != 3'd7) begin
          int sum;
          sum = int'(count_c[e]) + inc[e] - dec[e];
          if (sum < 0) begin
            sum = 0;
            cov_release_on_zero++;
          end
          if (sum >= 7) begin
            sum = 7;
            cov_saturated++;
          end
          count[e] = 3'(sum);
        end
      end
    end

    // RESTORE
    // Rows that a second compare frees in this cycle join at its own restore,
    // and rows that it gives to live records stay out.
    if (mp2_valid) begin
      map = rb_map;
      for (int e = 0; e < N; e++)
        free_list[e] = (rb_free[e] || (!row[e].valid && !compare_freed[e])) && !entry_given[e];
    end

    // TAGS
    if (br_resolve)
      resolved[br_resolve_tag] = 1'b1;
    if (mp_now)
      resolved[br_mispredict_tag] = 1'b1;
    if (mp1_valid) begin
      for (int t = 0; t < 64; t++)
        if (age(6'(t)) > age(mp1_tag) && age(6'(t)) < age(next_tag_c))
          resolved[t] = 1'b1;
      next_tag = mp1_tag + 6'd1;
    end
    if (oldest_c != next_tag_c && resolved_c[oldest_c])
      oldest = oldest_c + 6'd1;

    // SPILL PICK
    walk_open = (|rob_undo_valid) || (|ud_valid_q) || ud_any_d2;
    in_flight = '0;
    for (int k = 0; k < 2; k++) begin
      if (s1[k].valid) in_flight[s1[k].victim] = 1'b1;
      if (s2[k].valid) in_flight[s2[k].victim] = 1'b1;
      if (s3[k].valid) in_flight[s3[k].victim] = 1'b1;
    end
    pending_inc = '0;
    for (int j = 0; j < 8; j++)
      if (answer_src_valid_c[j])
        pending_inc[answer_name_c[6*j +: 6]] = 1'b1;
    dead_total = 0;
    lowest_dead = -1;
    highest_dead = -1;
    for (int e = 0; e < N; e++)
      if (row_c[e].valid && row_c[e].written && row_c[e].overwritten && !in_flight[e]) begin
        if (count_c[e] == 3'd7) begin
          cov_saturated_dead++;
        end else if (count_c[e] == 3'd0) begin
          if (pending_inc[e]) begin
            cov_pending_increment_block++;
          end else begin
            dead_total++;
            if (lowest_dead < 0) lowest_dead = e;
            highest_dead = e;
          end
        end
      end
    pick_allowed = spill_enable && popcount(free_c) < int'(watermark) && !mp1_valid && !walk_open;
    for (int k = 0; k < 2; k++) begin
      logic [63:0] reserved;
      int found;
      reserved = '0;
      if (s1[k].valid) reserved[s1[k].slot] = 1'b1;
      if (s2[k].valid) reserved[s2[k].slot] = 1'b1;
      if (s3[k].valid) reserved[s3[k].slot] = 1'b1;
      found = -1;
      for (int s = 62 + k; s >= 0; s -= 2)
        if (!record_c[s].valid && !reserved[s])
          found = s;
      start_slot[k] = found < 0 ? 6'd0 : 6'(found);
      lane_ready[k] = !s1[k].valid && found >= 0;
      if (pick_allowed && dead_total > 0 && !s1[k].valid && found < 0)
        cov_l2_full_wait++;
    end
    start = '0;
    start_victim[0] = '0;
    start_victim[1] = '0;
    if (pick_allowed && dead_total >= 2) begin
      if (lane_ready[0]) begin
        start[0] = 1'b1;
        start_victim[0] = 6'(lowest_dead);
      end
      if (lane_ready[1]) begin
        start[1] = 1'b1;
        start_victim[1] = 6'(highest_dead);
      end
    end else if (pick_allowed && dead_total == 1) begin
      int lane;
      lane = last_lane ? 0 : 1;
      if (!lane_ready[lane])
        lane = 1 - lane;
      if (lane_ready[lane]) begin
        start[lane] = 1'b1;
        start_victim[lane] = 6'(lowest_dead);
      end
    end
    if (start == 2'b01)      last_lane = 1'b0;
    else if (start != 2'b00) last_lane = 1'b1;

    // SPILL PORT GRANT
    take = '0;
    for (int k = 0; k < 2; k++) begin
      take_port[k] = '0;
      take_victim[k] = s1[k].victim;
    end
    if (s1[0].valid)
      for (int p = 3; p >= 0; p--)
        if (!sch_rd_valid[p]) begin
          take[0] = 1'b1;
          take_port[0] = 2'(p);
        end
    if (s1[1].valid)
      for (int p = 0; p < 4; p++)
        if (!sch_rd_valid[p] && !(take[0] && take_port[0] == 2'(p))) begin
          take[1] = 1'b1;
          take_port[1] = 2'(p);
        end
    spill_grants = int'(take[0]) + int'(take[1]);

    // SPILL ADVANCE
    // A mispredict now cancels every spill short of s3; a free or undo step
    // acting now cancels the spill of the row it touches. A port granted in
    // this cycle still carries the read.
    for (int k = 0; k < 2; k++) begin
      spill_t next_s1;
      spill_t next_s2;
      spill_t next_s3;
      next_s1 = '0;
      next_s2 = '0;
      next_s3 = '0;
      if (s2[k].valid) begin
        if (mp_now)                        cov_spill_cancel_mp[2]++;
        else if (victim_hit[s2[k].victim]) cov_spill_cancel_free++;
        else                               next_s3 = s2[k];
      end
      if (s1[k].valid) begin
        if (mp_now) begin
          cov_spill_cancel_mp[1]++;
        end else if (victim_hit[s1[k].victim]) begin
          cov_spill_cancel_free++;
        end else if (take[k]) begin
          next_s2 = s1[k];
          next_s2.port = take_port[k];
        end else begin
          next_s1 = s1[k];
        end
      end
      if (start[k]) begin
        if (mp_now) begin
          cov_spill_cancel_mp[0]++;
        end else if (victim_hit[start_victim[k]]) begin
          cov_spill_cancel_free++;
        end else begin
          next_s1.valid = 1'b1;
          next_s1.victim = start_victim[k];
          next_s1.slot = start_slot[k];
          next_s1.port = '0;
        end
      end
      if (mp_now && s3[k].valid) cov_spill_cancel_mp[3]++;
      if (mp_now && s4_valid[k]) cov_spill_cancel_mp[4]++;
      s1[k] = next_s1;
      s2[k] = next_s2;
      s3[k] = next_s3;
    end

    // L2 WRITE IN S4
    if (fault_disarm)
      fault_armed = 1'b0;
    if (fault_arm) begin
      fault_armed = 1'b1;
      fault_match_q = fault_match;
      fault_mask_q = fault_mask;
    end
    for (int k = 0; k < 2; k++)
      if (s4_valid[k]) begin
        logic [82:0] word;
        word = s4_data[k];
        if (fault_armed && word[45:0] == fault_match_q) begin
          word[45:0] = word[45:0] ^ fault_mask_q;
          fault_armed = 1'b0;
        end
        l2[s4_slot[k]] = word;
      end
    s4_valid = move_valid_next;

    // COPY-BACK LANES
    wake_next = '0;
    parity_next = 1'b0;
    for (int k = 0; k < 2; k++) begin
      int kept;
      int held;
      wake_name_next[k] = '0;

      // the older record waiting for a writeback on its port
      held = int'(cb_phase[k][0] != 2'd0) + int'(cb_phase[k][1] != 2'd0);
      if (cb_phase[k][0] == 2'd2 && exe_wb_valid[k] && !mp1_valid && record[cb_slot[k][0]].valid) begin
        cb_waited[k]++;
        if (held > cb_waited_held[k])
          cb_waited_held[k] = held;
      end else begin
        if (landed[k] && cb_waited[k] > 0)
          cov_port_wait[cb_waited_held[k] - 1][cb_waited[k] > 1]++;
        cb_waited[k] = 0;
        cb_waited_held[k] = 0;
      end

      if (landed[k]) begin
        wake_next[k] = 1'b1;
        wake_name_next[k] = landed_entry[k];
        if (land_error[k]) begin
          parity_next = 1'b1;
          cov_parity_errors++;
          if (cb_second[k][0]) cov_parity_second++;
          else                 cov_parity_first++;
          if (cb_phase[k][1] != 2'd0 && byte_parity(cb_data[k][1][63:0]) != cb_data[k][1][71:64])
            cov_parity_pair++;
          if (!plog_valid) begin
            plog_valid = 1'b1;
            plog_former = cb_data[k][0][82:77];
            plog_lreg = cb_data[k][0][76:72];
            plog_slot = cb_slot[k][0];
          end
          if (parity_count != 16'hffff)
            parity_count = parity_count + 16'd1;
        end
        copyback_count = copyback_count + 32'd1;
      end

      // landed and dropped records leave, the younger moves up
      kept = 0;
      for (int j = 0; j < 2; j++) begin
        if (cb_phase[k][j] == 2'd0 || (j == 0 && landed[k]))
          continue;
        if (!record[cb_slot[k][j]].valid) begin
          int stage;
          byte cause;
          cov_cb_dropped++;
          cause = slot_cause[cb_slot[k][j]];
          stage = cb_phase[k][j] == 2'd1 ? 1 : (j == 0 && !exe_wb_valid[k] && !mp1_valid) ? 3 : 2;
          if (cause >= 1 && cause <= 4)
            cov_held_free[cb_second[k][j]][stage][cause - 1]++;
          if (cb_phase[k][j] == 2'd2 && byte_parity(cb_data[k][j][63:0]) != cb_data[k][j][71:64])
            cov_parity_dropped++;
          continue;
        end
        cb_phase[k][kept] = 2'd2;
        cb_slot[k][kept] = cb_slot[k][j];
        cb_data[k][kept] = cb_data[k][j];
        cb_second[k][kept] = cb_second[k][j];
        kept++;
      end
      for (int j = kept; j < 2; j++)
        cb_phase[k][j] = 2'd0;

      // pick with at most one record left, never one freed in this cycle
      if (kept < 2 && !mp1_valid) begin
        int found;
        int lowest;
        found = -1;
        lowest = -1;
        for (int s = 62 + k; s >= 0; s -= 2)
          if (record_c[s].valid && record_c[s].pending && !held_start[s]) begin
            lowest = s;
            if (record[s].valid)
              found = s;
          end
        if (lowest >= 0 && !record[lowest].valid && slot_cause[lowest] >= 1 && slot_cause[lowest] <= 4)
          cov_held_free[kept][0][slot_cause[lowest] - 1]++;
        if (found >= 0) begin
          cb_phase[k][kept] = 2'd1;
          cb_slot[k][kept] = 6'(found);
          cb_data[k][kept] = l2[found];
          cb_second[k][kept] = kept == 1;
        end
      end
    end
    if (landed == 2'b11 && land_error == 2'b11)
      cov_parity_lanes++;

    // RATE RULE
    for (int k = 0; k < 2; k++)
      rate_due[k] = !exe_wb_valid[k] && !mp1_valid && !freed_now[k] && rate_freed[k] == 2'b00
                    && (ripe_now[k] || (rate_unheld[k][1] && !rate_compare[1]));
    rate_compare = {rate_compare[0], mp1_valid};
    for (int k = 0; k < 2; k++) begin
      rate_freed[k] = {rate_freed[k][0], freed_now[k]};
      rate_unheld[k] = {rate_unheld[k][0], unheld_now[k]};
    end


    // READ PORTS
    for (int p = 0; p < 4; p++) begin
      if (rd_valid_q[p] && !rd_release_q[p]) begin
        exe_opd_data[64*p +: 64] = bypass(rd_name_q[p]);
        exe_opd_valid[p] = 1'b1;
        for (int w = 0; w < 2; w++) begin
          if (exe_wb_valid[w] && exe_wb_name[6*w +: 6] == rd_name_q[p])
            cov_bypass[w]++;
          if (wb_prev_valid[w] && wb_prev_name[w] == rd_name_q[p])
            cov_read_after_write++;
        end
      end else if (!rd_valid_q[p] && rd_spill_q[p]) begin
        exe_opd_data[64*p +: 64] = bypass(rd_spill_name_q[p]);
        exe_opd_valid[p] = 1'b0;
      end else begin
        exe_opd_valid[p] = 1'b0;
      end
      rd_valid_q[p] = sch_rd_valid[p];
      rd_release_q[p] = sch_rd_release[p];
      rd_name_q[p] = sch_rd_name[6*p +: 6];
      rd_spill_q[p] = 1'b0;
    end
    for (int k = 0; k < 2; k++)
      if (take[k]) begin
        rd_spill_q[take_port[k]] = 1'b1;
        rd_spill_name_q[take_port[k]] = take_victim[k];
      end

    // RENAME INPUT AND READY
    offered_dests = 0;
    offered_branch = 1'b0;
    if (rn_ready)
      for (int i = 0; i < 4; i++)
        if (rn_valid[i]) begin
          if (rn_dst_valid[i]) offered_dests++;
          if (rn_branch[i])    offered_branch = 1'b1;
        end
    if (popcount(free_c) - group_dests - offered_dests < 4)
      cov_no_free_floor++;
    rs_valid = rn_ready && (|rn_valid) && !mp_now;
    rs_rn_valid = rn_valid;
    rs_src_valid = rn_src_valid;
    rs_src_lreg = rn_src_lreg;
    rs_dst_valid = rn_dst_valid;
    rs_dst_lreg = rn_dst_lreg;
    rs_branch = rn_branch;
    rn_ready = !mp_now && !mp1_valid && !mp2_valid && !(|rob_undo_valid) && !(|ud_valid_q)
               && popcount(free_c) - group_dests - offered_dests >= 4
               && int'(6'(next_tag_c - oldest_c)) + int'(group_branch) + int'(offered_branch) <= 31;

    // OUTPUT REGISTERS AND COUNTERS
    for (int k = 0; k < 2; k++) begin
      mv_prev_valid[k] = rob_move_valid[k];
      mv_prev_l1[k] = rob_move_l1_name[6*k +: 6];
      mv_prev_slot[k] = rob_move_l2_slot[6*k +: 6];
    end
    spill_count = spill_count + 32'(rob_move_valid[0]) + 32'(rob_move_valid[1]);
    if (clear_request[0]) begin
      plog_valid = 1'b0;
      plog_former = '0;
      plog_lreg = '0;
      plog_slot = '0;
    end
    if (clear_request[1]) parity_count = '0;
    if (clear_request[2]) spill_count = '0;
    if (clear_request[3]) copyback_count = '0;
    clear_request = '0;
    rob_move_valid = move_valid_next;
    rob_move_l1_name = {move_l1[1], move_l1[0]};
    rob_move_l2_slot = {move_slot[1], move_slot[0]};
    sch_wake_valid = wake_next;
    sch_wake_name = {wake_name_next[1], wake_name_next[0]};
    rob_parity_error = parity_next;

    for (int w = 0; w < 2; w++) begin
      wb_prev_valid[w] = exe_wb_valid[w];
      wb_prev_name[w] = exe_wb_name[6*w +: 6];
    end

    // REQUEST REGISTERS
    for (int i = 0; i < 4; i++) begin
      fr_valid_q[i] = rob_free_valid[i];
      fr_l2_q[i] = rob_free_l2[i];
      fr_name_q[i] = rob_free_name[6*i +: 6];
    end
    ud_any_d2 = |ud_valid_q;
    for (int u = 0; u < 2; u++) begin
      ud_valid_q[u] = rob_undo_valid[u];
      ud_lreg_q[u] = rob_undo_lreg[5*u +: 5];
      ud_prev_q[u] = rob_undo_prev_name[6*u +: 6];
      ud_prev_l2_q[u] = rob_undo_prev_l2[u];
      ud_name_q[u] = rob_undo_name[6*u +: 6];
    end

    // MISPREDICT STAGES
    if (mp1_valid) begin
      rb_map = ck_map[mp1_tag[4:0]];
      rb_free = ck_free[mp1_tag[4:0]];
    end
    mp2_valid = mp1_valid;
    mp1_valid = mp_now;
    mp1_tag = br_mispredict_tag;
    if (mp_now || (|rob_undo_valid))
      squash_open = 1'b1;
    else if (sch_squash_done)
      squash_open = 1'b0;
  endtask

  // CONTROL RESET
  task automatic ctl_reset();
    watermark = 6'd8;
    spill_enable = 1'b1;
    gates_open = 1'b0;
    aw_held = 1'b0;
    aw_addr = '0;
    w_held = 1'b0;
    w_data = '0;
    b_valid = 1'b0;
    b_resp = '0;
    ar_held = 1'b0;
    ar_addr = '0;
    r_valid = 1'b0;
    r_data = '0;
    r_resp = '0;
  endtask

  // CONTROL EDGE
  // Core-domain values are those before this edge.
  task automatic ctl_step(input logic core_down, input logic [31:0] log_word, input logic [15:0] parities,
                          input logic [31:0] spills, input logic [31:0] copybacks);
    logic [5:0] wm_before;
    logic       enable_before;
    logic       gates_before;
    wm_before = watermark;
    enable_before = spill_enable;
    gates_before = gates_open;

    // write channel
    if (b_valid) begin
      if (axi_bready)
        b_valid = 1'b0;
    end else if (aw_held && w_held) begin
      b_resp = 2'b00;
      case (aw_addr[11:2])
        10'h001: watermark = w_data[5:0];
        10'h002: begin
          spill_enable = w_data[0];
          gates_open = w_data[1];
        end
        10'h004, 10'h005, 10'h006, 10'h007: begin
          if (core_down) begin
            b_resp = 2'b10;
          end else begin
            case (aw_addr[11:2])
              10'h004: clear_request[0] = w_data[31];
              10'h005: clear_request[1] = 1'b1;
              10'h006: clear_request[2] = 1'b1;
              default: clear_request[3] = 1'b1;
            endcase
          end
        end
        default: ;
      endcase
      b_valid = 1'b1;
      aw_held = 1'b0;
      w_held = 1'b0;
    end else begin
      if (axi_awvalid && !aw_held) begin
        aw_held = 1'b1;
        aw_addr = axi_awaddr;
      end
      if (axi_wvalid && !w_held) begin
        w_held = 1'b1;
        w_data = axi_wdata;
      end
    end

    // read channel
    if (r_valid) begin
      if (axi_rready)
        r_valid = 1'b0;
    end else if (ar_held) begin
      r_resp = 2'b00;
      case (ar_addr[11:2])
        10'h000: r_data = 32'h5052_4600 + 32'(N);
        10'h001: r_data = {26'h0, wm_before};
        10'h002: r_data = {30'h0, gates_before, enable_before};
        10'h004: r_data = log_word;
        10'h005: r_data = {16'h0, parities};
        10'h006: r_data = spills;
        10'h007: r_data = copybacks;
        default: r_data = 32'h0;
      endcase
      if (core_down && ar_addr[11:2] >= 10'h004 && ar_addr[11:2] <= 10'h007) begin
        r_resp = 2'b10;
        r_data = 32'h0;
      end
      r_valid = 1'b1;
      ar_held = 1'b0;
    end else if (axi_arvalid) begin
      ar_held = 1'b1;
      ar_addr = axi_araddr;
    end
  endtask

  // CLOCK EDGE
  always @(posedge clk) begin
    logic        ctl_edge;
    logic        core_down;
    logic        ctl_down;
    logic [31:0] log_word;
    logic [15:0] parities;
    logic [31:0] spills;
    logic [31:0] copybacks;
    ctl_edge = ctl_phase || test_mode || scan_en;
    core_down = core_in_reset;
    ctl_down = ctl_in_reset;
    log_word = {plog_valid, 9'h0, plog_former, 3'h0, plog_lreg, 2'h0, plog_slot};
    parities = parity_count;
    spills = spill_count;
    copybacks = copyback_count;

    if (core_down) core_reset();
    else           core_step();
    if (ctl_edge) begin
      if (ctl_down) ctl_reset();
      else          ctl_step(core_down, log_word, parities, spills, copybacks);
    end

    spill_waiting = {s1[1].valid, s1[0].valid};
    for (int k = 0; k < 2; k++)
      spill_stages[k] = {s4_valid[k], s3[k].valid, s2[k].valid, s1[k].valid};
    for (int k = 0; k < 2; k++) begin
      copyback_phase[k] = cb_phase[k][0];
      copyback_entry[k] = cb_data[k][0][82:77];
      copyback_slot[k] = cb_slot[k][0];
      copyback_held[k] = int'(cb_phase[k][0] != 2'd0) + int'(cb_phase[k][1] != 2'd0);
    end
    free_entries = popcount(free_list);
  end

endmodule
