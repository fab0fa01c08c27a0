// Self-checking top-level testbench of the prf block.
module prf_tb;

  localparam int N = 48;               // L1 entries of the design as built
  localparam int SEQS = 65536;         // instruction numbers of one run
  localparam int NEVER = 32'h3fff_ffff;

  localparam byte S_NONE      = 0;
  localparam byte S_ACCEPTED  = 1;
  localparam byte S_ANSWERED  = 2;
  localparam byte S_COMMITTED = 3;
  localparam byte S_SQUASHED  = 4;

  localparam byte R_WAIT     = 1;
  localparam byte R_ISSUED   = 2;
  localparam byte R_DONE     = 3;
  localparam byte R_RELEASED = 4;

  localparam byte L_NONE = 0;
  localparam byte L_L1   = 1;
  localparam byte L_L2   = 2;
  localparam byte L_CB   = 3;          // restored, waiting for its copy-back

  // CLOCK
  real  period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // DESIGN INPUTS
  logic         ctl_phase = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [3:0]   sch_rd_valid = '0;
  logic [3:0]   sch_rd_release = '0;
  logic [23:0]  sch_rd_name = '0;
  logic         sch_squash_done = 1'b0;
  logic [3:0]   rn_valid = '0;
  logic [7:0]   rn_src_valid = '0;
  logic [39:0]  rn_src_lreg = '0;
  logic [3:0]   rn_dst_valid = '0;
  logic [19:0]  rn_dst_lreg = '0;
  logic [3:0]   rn_branch = '0;
  logic [1:0]   exe_wb_valid = '0;
  logic [11:0]  exe_wb_name = '0;
  logic [127:0] exe_wb_data = '0;
  logic         br_mispredict = 1'b0;
  logic [5:0]   br_mispredict_tag = '0;
  logic         br_resolve = 1'b0;
  logic [5:0]   br_resolve_tag = '0;
  logic [3:0]   rob_free_valid = '0;
  logic [3:0]   rob_free_l2 = '0;
  logic [23:0]  rob_free_name = '0;
  logic [1:0]   rob_undo_valid = '0;
  logic [9:0]   rob_undo_lreg = '0;
  logic [11:0]  rob_undo_prev_name = '0;
  logic [1:0]   rob_undo_prev_l2 = '0;
  logic [11:0]  rob_undo_name = '0;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rready = 1'b0;
  logic         fault_arm = 1'b0;
  logic         fault_disarm = 1'b0;
  logic [45:0]  fault_match = '0;
  logic [45:0]  fault_mask = '0;

  // DESIGN OUTPUTS
  wire [15:0]  d_scan_out,         m_scan_out;
  wire [1:0]   d_sch_wake_valid,   m_sch_wake_valid;
  wire [11:0]  d_sch_wake_name,    m_sch_wake_name;
  wire         d_rn_ready,         m_rn_ready;
  wire [3:0]   d_rn_out_valid,     m_rn_out_valid;
  wire [47:0]  d_rn_src_name,      m_rn_src_name;
  wire [7:0]   d_rn_src_ready,     m_rn_src_ready;
  wire [23:0]  d_rn_dst_name,      m_rn_dst_name;
  wire [23:0]  d_rn_prev_name,     m_rn_prev_name;
  wire [5:0]   d_rn_tag,           m_rn_tag;
  wire [3:0]   d_exe_opd_valid,    m_exe_opd_valid;
  wire [255:0] d_exe_opd_data,     m_exe_opd_data;
  wire [1:0]   d_rob_move_valid,   m_rob_move_valid;
  wire [11:0]  d_rob_move_l1_name, m_rob_move_l1_name;
  wire [11:0]  d_rob_move_l2_slot, m_rob_move_l2_slot;
  wire         d_rob_parity_error, m_rob_parity_error;
  wire         d_axi_awready,      m_axi_awready;
  wire         d_axi_wready,       m_axi_wready;
  wire         d_axi_bvalid,       m_axi_bvalid;
  wire [1:0]   d_axi_bresp,        m_axi_bresp;
  wire         d_axi_arready,      m_axi_arready;
  wire         d_axi_rvalid,       m_axi_rvalid;
  wire [31:0]  d_axi_rdata,        m_axi_rdata;
  wire [1:0]   d_axi_rresp,        m_axi_rresp;

  // DESIGN AND MODEL
  prf dut (
    .clk(clk), .ctl_phase(ctl_phase), .rst_n(rst_n), .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(d_scan_out),
    .sch_rd_valid(sch_rd_valid), .sch_rd_release(sch_rd_release), .sch_rd_name(sch_rd_name),
    .sch_squash_done(sch_squash_done), .sch_wake_valid(d_sch_wake_valid), .sch_wake_name(d_sch_wake_name),
    .rn_valid(rn_valid), .rn_src_valid(rn_src_valid), .rn_src_lreg(rn_src_lreg),
    .rn_dst_valid(rn_dst_valid), .rn_dst_lreg(rn_dst_lreg), .rn_branch(rn_branch),
    .rn_ready(d_rn_ready), .rn_out_valid(d_rn_out_valid), .rn_src_name(d_rn_src_name),
    .rn_src_ready(d_rn_src_ready), .rn_dst_name(d_rn_dst_name), .rn_prev_name(d_rn_prev_name),
    .rn_tag(d_rn_tag),
    .exe_opd_valid(d_exe_opd_valid), .exe_opd_data(d_exe_opd_data),
    .exe_wb_valid(exe_wb_valid), .exe_wb_name(exe_wb_name), .exe_wb_data(exe_wb_data),
    .br_mispredict(br_mispredict), .br_mispredict_tag(br_mispredict_tag),
    .br_resolve(br_resolve), .br_resolve_tag(br_resolve_tag),
    .rob_free_valid(rob_free_valid), .rob_free_l2(rob_free_l2), .rob_free_name(rob_free_name),
    .rob_move_valid(d_rob_move_valid), .rob_move_l1_name(d_rob_move_l1_name),
    .rob_move_l2_slot(d_rob_move_l2_slot),
    .rob_undo_valid(rob_undo_valid), .rob_undo_lreg(rob_undo_lreg),
    .rob_undo_prev_name(rob_undo_prev_name), .rob_undo_prev_l2(rob_undo_prev_l2),
    .rob_undo_name(rob_undo_name), .rob_parity_error(d_rob_parity_error),
    .axi_awvalid(axi_awvalid), .axi_awready(d_axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(d_axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(d_axi_bvalid), .axi_bready(axi_bready), .axi_bresp(d_axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(d_axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(d_axi_rvalid), .axi_rready(axi_rready), .axi_rdata(d_axi_rdata), .axi_rresp(d_axi_rresp)
  );

  prf_model #(.L1_ENTRIES(N)) model (
    .clk(clk), .ctl_phase(ctl_phase), .rst_n(rst_n), .ctl_rst_n(ctl_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(m_scan_out),
    .sch_rd_valid(sch_rd_valid), .sch_rd_release(sch_rd_release), .sch_rd_name(sch_rd_name),
    .sch_squash_done(sch_squash_done), .sch_wake_valid(m_sch_wake_valid), .sch_wake_name(m_sch_wake_name),
    .rn_valid(rn_valid), .rn_src_valid(rn_src_valid), .rn_src_lreg(rn_src_lreg),
    .rn_dst_valid(rn_dst_valid), .rn_dst_lreg(rn_dst_lreg), .rn_branch(rn_branch),
    .rn_ready(m_rn_ready), .rn_out_valid(m_rn_out_valid), .rn_src_name(m_rn_src_name),
    .rn_src_ready(m_rn_src_ready), .rn_dst_name(m_rn_dst_name), .rn_prev_name(m_rn_prev_name),
    .rn_tag(m_rn_tag),
    .exe_opd_valid(m_exe_opd_valid), .exe_opd_data(m_exe_opd_data),
    .exe_wb_valid(exe_wb_valid), .exe_wb_name(exe_wb_name), .exe_wb_data(exe_wb_data),
    .br_mispredict(br_mispredict), .br_mispredict_tag(br_mispredict_tag),
    .br_resolve(br_resolve), .br_resolve_tag(br_resolve_tag),
    .rob_free_valid(rob_free_valid), .rob_free_l2(rob_free_l2), .rob_free_name(rob_free_name),
    .rob_move_valid(m_rob_move_valid), .rob_move_l1_name(m_rob_move_l1_name),
    .rob_move_l2_slot(m_rob_move_l2_slot),
    .rob_undo_valid(rob_undo_valid), .rob_undo_lreg(rob_undo_lreg),
    .rob_undo_prev_name(rob_undo_prev_name), .rob_undo_prev_l2(rob_undo_prev_l2),
    .rob_undo_name(rob_undo_name), .rob_parity_error(m_rob_parity_error),
    .axi_awvalid(axi_awvalid), .axi_awready(m_axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(m_axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(m_axi_bvalid), .axi_bready(axi_bready), .axi_bresp(m_axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(m_axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(m_axi_rvalid), .axi_rready(axi_rready), .axi_rdata(m_axi_rdata), .axi_rresp(m_axi_rresp),
    .fault_arm(fault_arm), .fault_disarm(fault_disarm), .fault_match(fault_match), .fault_mask(fault_mask)
  );

  // RUN CONTROL
  string test_name = "random";
  int    seed = 1;
  int    max_errors = 1;
  int    errors = 0;
  int    cyc = 0;
  int    cycle_limit = 20000;
  bit    compare_on = 1'b0;
  bit    core_up = 1'b0;               // the core domain is out of reset and the neighbours run
  int    last_progress = 0;
  logic [63:0] rng = 64'h9e37_79b9_7f4a_7c15;
  int    trace_entry = -1;             // +trace=E prints what the bench does with entry E, 98 its directed sequences, 99 its branches

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("cycle %0d: %s", cyc, message);
      $finish;
    end else begin
      $error("cycle %0d: %s", cyc, message);
    end
  endtask

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return 32'((rng * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // Calls that draw from the generator are made one statement at a time,
  // because the order in which a simulator evaluates the operands of one
  // expression is not defined, and the two simulators differ in it.
  function automatic logic [63:0] rand64();
    logic [31:0] high;
    high = rand32();
    return {high, rand32()};
  endfunction

  function automatic int below(input int limit);
    if (limit <= 1) return 0;
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic bit chance(input int per_mille);
    return below(1000) < per_mille;
  endfunction

  // KNOBS
  int  k_offer = 700;                  // per mille of cycles with a group offered
  int  k_ops = 4;                      // most operations a group
  int  k_ops_min = 1;
  int  k_holes = 100;                  // groups with a gap in rn_valid
  int  k_src = 600;                    // per source
  int  k_dst = 600;
  int  k_branch = 400;                 // groups with a branch
  int  k_lregs = 32;                   // logical registers in use
  int  k_offer_blind = 100;            // offers while rn_ready is low
  int  k_read_ports = 4;               // scheduler reads a cycle at most
  int  k_idle_port = 100;              // per port, left idle on purpose
  int  k_release_late = 300;           // releases held back
  int  k_release_delay = 30;
  int  k_wb = 700;                     // per candidate result and cycle
  int  k_wrong_path = 500;             // planned results of squashed work still sent in cycles 0 and 1
  int  k_resolve = 500;
  int  k_resolve_oldest = 300;
  int  k_mispredict = 20;
  int  k_commit = 700;
  int  k_commits = 4;
  int  k_exception = 0;
  int  k_lag0 = 300;                   // frees that already know the moves of their own cycle
  int  k_free_cb_by_slot = 0;          // frees of a restored value that name its slot, while its record cannot have landed
  int  k_axi = 0;                      // per mille of control cycles with a random access
  bit  k_workload = 1'b0;
  bit  k_filler = 1'b0;

  // DIRECTED CONTROLS
  bit  hold_offer = 1'b0;
  bit  hold_branch = 1'b0;
  bit  hold_commit = 1'b0;
  bit  hold_exec = 1'b0;
  bit  hold_reads = 1'b0;
  bit  hold_releases = 1'b0;
  bit  hold_resolve = 1'b0;
  bit  hold_squash_done = 1'b0;
  int  hold_commit_seq = -1;           // this instruction and younger ones do not commit
  int  hold_exec_seq = -1;             // this instruction is not executed
  logic [1:0] ports_held = '0;        // write ports kept busy with fillers
  logic [1:0] ports_spared = '0;      // held ports left idle in the cycle after next
  int  force_mispredict_seq = -1;
  int  force_resolve_seq = -1;
  int  force_exception_seq = -1;
  bit  force_offer = 1'b0;
  bit  group_fixed = 1'b0;             // offer the group below instead of a random one
  logic [3:0]  fixed_valid;
  logic [7:0]  fixed_src_valid;
  logic [39:0] fixed_src_lreg;
  logic [3:0]  fixed_dst_valid;
  logic [19:0] fixed_dst_lreg;
  logic [3:0]  fixed_branch;
  int  groups_taken = 0;
  int  probe_port = -1;                // one-off read of probe_entry on this port
  int  busy_ports = 0;                 // highest read ports kept busy with reads of busy_entry
  logic [5:0] busy_entry;
  logic [5:0] probe_entry;
  bit  probe_release = 1'b0;
  int  extra_wb_port = -1;             // one-off write of extra_wb_data to extra_wb_entry
  int  extra_wb_at = -1;               // in this cycle
  logic [5:0]  extra_wb_entry;
  logic [63:0] extra_wb_data;
  int  extra_wb_owner = -1;

  // INSTRUCTIONS
  byte         ins_state [SEQS];
  int          ins_accept [SEQS];
  int          ins_squash [SEQS];
  bit          ins_dst [SEQS];
  logic [4:0]  ins_dst_lreg [SEQS];
  int          ins_prev [SEQS];
  bit          ins_branch [SEQS];
  logic [5:0]  ins_tag [SEQS];
  bit          ins_resolved [SEQS];
  bit          ins_wb_done [SEQS];
  bit          ins_answered [SEQS];
  bit          ins_src [SEQS][2];
  int          ins_src_prod [SEQS][2];
  bit          ins_src_group [SEQS][2];
  byte         ins_src_state [SEQS][2];

  // VALUES, by the number of the instruction that wrote them
  logic [63:0] val_data [SEQS];
  int          val_ready [SEQS];       // cycle at whose end the value was in L1
  byte         val_loc [SEQS];
  logic [5:0]  val_entry [SEQS];
  logic [5:0]  val_slot [SEQS];
  int          val_moved [SEQS];
  int          val_restore_until [SEQS];
  logic [4:0]  val_lreg [SEQS];
  logic [45:0] val_flip [SEQS];
  int          val_restore_cycle [SEQS];

  int          next_seq;
  int          rob_head;
  int          prod_map [32];
  int          commit_map [32];
  logic [5:0]  fe_next_tag;

  // OWNERS
  int          l1_owner [N];
  int          l2_owner [64];
  int          l1_grace_seq [N];
  int          l1_grace_until [N];
  bit          l1_grace_cb [N];        // the value dropped there waited for its copy-back

  // GROUPS AWAITING THEIR ANSWER, by cycle of acceptance
  bit          grp_valid [4];
  int          grp_cycle [4];
  int          grp_seq [4][4];
  bit          grp_dropped [4];
  logic [5:0]  grp_tag [4];

  // OPERANDS AWAITED, by cycle of issue
  bit          opx_valid [4][4];
  bit          opx_read [4][4];
  int          opx_seq [4][4];
  int          opx_src [4][4];
  bit          opx_probe [4][4];
  logic [5:0]  opx_name [4][4];

  // BENCH COUNTS
  int          cnt [N];
  int          inc_ring [4][N];
  int          dec_ring [4][N];
  bit          free_ring_valid [4][6];
  logic [5:0]  free_ring_name [4][6];
  bit          squash_ring [4];
  bit          squash_next;
  bit          move_seen [4][N];

  // RELEASES
  localparam int RELEASES = 2048;
  int          rel_count;
  logic [5:0]  rel_name [RELEASES];
  int          rel_due [RELEASES];
  int          rel_gen [RELEASES];
  int          l1_gen [N];             // allocations of the entry so far
  int          l1_restores [N];        // values restored to the entry from L2 so far
  int          rel_restores [RELEASES];
  int          last_release = -100;

  // RESULTS PLANNED FOR THE NEXT CYCLE
  bit          plan_valid [2];
  int          plan_seq [2];
  logic [5:0]  plan_name [2];
  logic [63:0] plan_data [2];
  logic [63:0] pattern = 64'h5a5a_c3c3_0f0f_9696;

  // RECOVERY
  int          last_mispredict = -100;
  int          flush_due = -1;         // a group must be accepted by this cycle
  int          walk_state = 0;         // 0 none, 1 waiting for the first step, 2 stepping
  int          walk_seq = -1;
  int          walk_first = 0;
  int          walk_next = -1;
  int          walk_end = -100;
  int          recovery_check_at = -1;
  int          expected_parity = 0;
  bit          parity_pulse_due;
  int          inject_left = 0;        // corruptions still to place on spills
  int          inject_bank = -1;       // on this bank only
  int          injected = 0;
  logic [31:0] first_parity_log = '0;  // PARITY_LOG as the first landed corruption sets it
  bit          parity_log_each = 1'b0;   // read and clear PARITY_LOG after every error
  int          parity_logs_read = 0;
  bit          parity_log_entry [N];
  bit          parity_log_half [N][2];  // by entry, with a register below 16 or from 16 up
  bit          parity_log_lreg [32];
  bit          parity_log_slot [64];
  int          parity_seen = 0;
  int          wakes_seen = 0;
  int          moves_seen = 0;
  int          mispredicts = 0;
  int          walks = 0;
  int          releases_late = 0;
  int          release_reuse = 0;
  int          release_restored = 0;
  int          flushes_with_releases = 0;
  int          wb_squashed [2] = '{0, 0};
  int          free_by_slot_restored = 0;
  int          double_wakes = 0;
  int          flushes_short = 0;
  int          pair_checks = 0;
  int          walk_delay = -1;        // cycles from the earliest first step, random when negative
  int          walk_steps = 0;         // steps a cycle, random when zero
  int          walks_after_mispredict = 0;

  // FIGURE
  int          measure_from = -1;
  int          measure_to = -1;
  longint      reads_counted = 0;
  int          cycles_counted = 0;
  int          spill_reads_counted = 0;
  int          write_pairs_counted = 0;
  int          checkpoint_groups_counted = 0;
  int          own_reads_this_cycle = 0;

  bit          examined [N];           // entries spilled since the final check began

  // DRIVEN IN THIS CYCLE
  bit          drove_mispredict;
  bit          drove_step;
  bit          drove_squash_done;

  // HELPERS
  function automatic int slot_of(input int cycle);
    return cycle & 3;
  endfunction

  function automatic int live_in_rob(input int seq);
    return ins_state[seq] == S_ANSWERED || ins_state[seq] == S_ACCEPTED;
  endfunction

  // A producer is younger than the branch when its number is larger.
  function automatic int unresolved_branches();
    int total;
    total = 0;
    for (int s = rob_head; s < next_seq; s++)
      if (live_in_rob(s) && ins_branch[s] && !ins_resolved[s])
        total++;
    return total;
  endfunction

  function automatic int owned_entries();
    int total;
    total = 0;
    for (int e = 0; e < N; e++)
      if (l1_owner[e] >= 0) total++;
    return total;
  endfunction

  function automatic bit value_dead(input int v);
    return v >= 0 && val_loc[v] == L_L1 && val_ready[v] < cyc && prod_map[val_lreg[v]] != v;
  endfunction

  // BENCH STATE AT A CORE RESET
  // The reset values of the 32 logical registers get instruction numbers of
  // their own, so every value in the run has exactly one number.
  task automatic bench_core_reset();
    for (int r = 0; r < 32; r++) begin
      int v;
      v = next_seq;
      next_seq++;
      ins_state[v] = S_COMMITTED;
      ins_dst[v] = 1'b1;
      ins_dst_lreg[v] = 5'(r);
      ins_branch[v] = 1'b0;
      val_data[v] = 64'h0;
      val_ready[v] = -1;
      val_loc[v] = L_L1;
      val_entry[v] = 6'(r);
      val_lreg[v] = 5'(r);
      val_flip[v] = '0;
      val_restore_until[v] = -1;
      val_moved[v] = -1;
      prod_map[r] = v;
      commit_map[r] = v;
    end
    rob_head = next_seq;
    for (int e = 0; e < N; e++) begin
      l1_owner[e] = e < 32 ? commit_map[e] : -1;
      l1_grace_seq[e] = -1;
      l1_grace_until[e] = -1;
      l1_grace_cb[e] = 1'b0;
      l1_gen[e] = 0;
      l1_restores[e] = 0;
      cnt[e] = 0;
    end
    for (int s = 0; s < 64; s++)
      l2_owner[s] = -1;
    for (int g = 0; g < 4; g++) begin
      grp_valid[g] = 1'b0;
      squash_ring[g] = 1'b0;
      for (int e = 0; e < N; e++) begin
        inc_ring[g][e] = 0;
        dec_ring[g][e] = 0;
        move_seen[g][e] = 1'b0;
      end
      for (int i = 0; i < 6; i++)
        free_ring_valid[g][i] = 1'b0;
      for (int p = 0; p < 4; p++)
        opx_valid[g][p] = 1'b0;
    end
    fe_next_tag = '0;
    squash_next = 1'b0;
    rel_count = 0;
    plan_valid[0] = 1'b0;
    plan_valid[1] = 1'b0;
    walk_state = 0;
    walk_end = -100;
    flush_due = -1;
    recovery_check_at = -1;
    last_mispredict = -100;
    force_mispredict_seq = -1;
    force_resolve_seq = -1;
    force_exception_seq = -1;
  endtask

  // OUTPUT COMPARISON
  task automatic compare(input string name, input logic [255:0] design_value, input logic [255:0] model_value);
    if (design_value !== model_value)
      fail($sformatf("%s: design %0h, model %0h", name, design_value, model_value));
  endtask

  // The scan outputs are left out: after stitching they carry the chains.
  task automatic compare_outputs();
    compare("rn_ready", 256'(d_rn_ready), 256'(m_rn_ready));
    compare("rn_out_valid", 256'(d_rn_out_valid), 256'(m_rn_out_valid));
    compare("rn_src_name", 256'(d_rn_src_name), 256'(m_rn_src_name));
    compare("rn_src_ready", 256'(d_rn_src_ready), 256'(m_rn_src_ready));
    compare("rn_dst_name", 256'(d_rn_dst_name), 256'(m_rn_dst_name));
    compare("rn_prev_name", 256'(d_rn_prev_name), 256'(m_rn_prev_name));
    compare("rn_tag", 256'(d_rn_tag), 256'(m_rn_tag));
    compare("sch_wake_valid", 256'(d_sch_wake_valid), 256'(m_sch_wake_valid));
    compare("sch_wake_name", 256'(d_sch_wake_name), 256'(m_sch_wake_name));
    compare("exe_opd_valid", 256'(d_exe_opd_valid), 256'(m_exe_opd_valid));
    compare("exe_opd_data", d_exe_opd_data, m_exe_opd_data);
    compare("rob_move_valid", 256'(d_rob_move_valid), 256'(m_rob_move_valid));
    compare("rob_move_l1_name", 256'(d_rob_move_l1_name), 256'(m_rob_move_l1_name));
    compare("rob_move_l2_slot", 256'(d_rob_move_l2_slot), 256'(m_rob_move_l2_slot));
    compare("rob_parity_error", 256'(d_rob_parity_error), 256'(m_rob_parity_error));
    compare("axi_awready", 256'(d_axi_awready), 256'(m_axi_awready));
    compare("axi_wready", 256'(d_axi_wready), 256'(m_axi_wready));
    compare("axi_bvalid", 256'(d_axi_bvalid), 256'(m_axi_bvalid));
    compare("axi_bresp", 256'(d_axi_bresp), 256'(m_axi_bresp));
    compare("axi_arready", 256'(d_axi_arready), 256'(m_axi_arready));
    compare("axi_rvalid", 256'(d_axi_rvalid), 256'(m_axi_rvalid));
    compare("axi_rdata", 256'(d_axi_rdata), 256'(m_axi_rdata));
    compare("axi_rresp", 256'(d_axi_rresp), 256'(m_axi_rresp));
  endtask

  // VALUE STORAGE
  // Gives up the place of a value that was freed, squashed or undone. A
  // spill of it that completes within the block's redirect window is let
  // through without an owner for its slot.
  task automatic drop_value(input int v);
    if ((val_loc[v] == L_L1 || val_loc[v] == L_CB) && val_entry[v] == 6'(trace_entry))
      $display("trace %0d: value %0d dropped", cyc, v);
    if (val_loc[v] == L_L1 || val_loc[v] == L_CB) begin
      if (l1_owner[val_entry[v]] == v)
        l1_owner[val_entry[v]] = -1;
      l1_grace_seq[val_entry[v]] = v;
      l1_grace_until[val_entry[v]] = cyc + 1;
      l1_grace_cb[val_entry[v]] = val_loc[v] == L_CB;
    end
    if ((val_loc[v] == L_L2 || val_loc[v] == L_CB) && l2_owner[val_slot[v]] == v)
      l2_owner[val_slot[v]] = -1;
    val_loc[v] = L_NONE;
  endtask

  // A value that lost its overwriter: one in L2 waits for its copy-back,
  // and one still in L1 turns into a copy-back if its spill completes in time.
  task automatic restore_value(input int v);
    // a copy-back already under way goes on from its own restore
    if (val_loc[v] != L_CB)
      val_restore_cycle[v] = cyc;
    if (val_loc[v] == L_L2) begin
      l1_restores[val_entry[v]]++;
      if (l1_owner[val_entry[v]] >= 0 && l1_owner[val_entry[v]] != v)
        fail($sformatf("entry %0d is owned by value %0d when value %0d is restored to it",
                       val_entry[v], l1_owner[val_entry[v]], v));
      l1_owner[val_entry[v]] = v;
      val_loc[v] = L_CB;
      val_ready[v] = NEVER;
    end else if (val_loc[v] == L_L1) begin
      val_restore_until[v] = cyc + 1;
    end
  endtask

  function automatic int youngest_producer(input int lreg);
    int v;
    v = commit_map[lreg];
    for (int s = rob_head; s < next_seq; s++)
      if (live_in_rob(s) && ins_dst[s] && ins_dst_lreg[s] == 5'(lreg))
        v = s;
    return v;
  endfunction

  task automatic remap_after_squash();
    for (int r = 0; r < 32; r++) begin
      int v;
      v = youngest_producer(r);
      if (v != prod_map[r]) begin
        prod_map[r] = v;
        restore_value(v);
      end
    end
  endtask

  // OUTPUTS: WAKES
  task automatic corrupt_landing(input int v, input logic [5:0] entry);
    if (val_flip[v] == '0)
      return;
    val_data[v][45:0] = val_data[v][45:0] ^ val_flip[v];
    val_flip[v] = '0;
    if (!first_parity_log[31])
      first_parity_log = {1'b1, 9'h0, entry, 3'h0, val_lreg[v], 2'h0, val_slot[v]};
    expected_parity++;
    parity_pulse_due = 1'b1;
  endtask

  // Copy-back rate, as the specification's 'Rate' rule gives it. The model
  // keeps the rule's conditions from its own records and lanes; the landing
  // is seen here as the design's wake one cycle later.
  int          rate_cycles = 0;

  task automatic check_rate();
    for (int k = 0; k < 2; k++)
      if (model.rate_due[k]) begin
        rate_cycles++;
        if (!d_sch_wake_valid[k])
          fail($sformatf("lane %0d held a record picked two cycles before or could have picked one then, had a free port and no free of its records, and landed nothing in cycle %0d",
                         k, cyc - 1));
      end
  endtask

  task automatic observe_wakes();
    check_rate();
    parity_pulse_due = 1'b0;
    for (int k = 0; k < 2; k++)
      if (d_sch_wake_valid[k]) begin
        logic [5:0] entry;
        int v;
        entry = d_sch_wake_name[6*k +: 6];
        if (entry >= 6'(N)) begin
          fail($sformatf("wake on port %0d names entry %0d, beyond the bank", k, entry));
          continue;
        end
        v = l1_owner[entry];
        wakes_seen++;
        if (entry == 6'(trace_entry))
          $display("trace %0d: wake, owner %0d", cyc, v);
        if (l1_grace_cb[entry] && l1_grace_until[entry] >= cyc
            && (v < 0 || val_loc[v] != L_CB || cyc - 1 < val_restore_cycle[v] + 3)) begin
          // landed just before the squash or free of its value took effect,
          // also when the same mispredict gave the entry back to an older value
          corrupt_landing(l1_grace_seq[entry], entry);
        end else if (v < 0 || val_loc[v] != L_CB) begin
          fail($sformatf("wake on port %0d for entry %0d, which awaits no copy-back", k, entry));
        end else begin
          if (l2_owner[val_slot[v]] == v)
            l2_owner[val_slot[v]] = -1;
          if (cyc - 1 < val_restore_cycle[v] + 4)
            fail($sformatf("copy-back of value %0d landed in cycle %0d, less than four cycles after its restore in cycle %0d",
                           v, cyc - 1, val_restore_cycle[v]));
          val_loc[v] = L_L1;
          val_ready[v] = cyc - 1;
          corrupt_landing(v, entry);
          if (extra_wb_owner == v) begin
            val_data[v] = extra_wb_data;
            extra_wb_owner = -1;
          end
        end
      end
    if (d_sch_wake_valid == 2'b11)
      double_wakes++;
    if (d_rob_parity_error)
      parity_seen++;
    if (d_rob_parity_error && parity_log_each && ax_active < 0 && ax_head == ax_tail) begin
      axi_queue(1'b0, 12'h010, '0, 2'b00, 1'b0, '0);
      axi_queue(1'b1, 12'h010, 32'h8000_0000, 2'b00, 1'b0, '0);
    end
    if (d_rob_parity_error != parity_pulse_due)
      fail($sformatf("rob_parity_error is %b in the cycle after %s", d_rob_parity_error,
                     parity_pulse_due ? "a corrupted copy-back landed" : "landings without error"));
  endtask

  // OUTPUTS: MOVES
  function automatic logic [7:0] byte_parity(input logic [63:0] data);
    logic [7:0] parity;
    for (int k = 0; k < 8; k++)
      parity[k] = ^data[8*k +: 8];
    return parity;
  endfunction

  // FAULT INJECTION
  // The L2 write of a move happens at the end of the cycle that reports it,
  // so a corruption armed now lands on that write. It is armed only where
  // no other macro word written at the same edge has the same value.
  task automatic inject_on_moves();
    logic [45:0] words [4];
    int candidate;
    fault_arm = 1'b0;
    fault_disarm = 1'b1;
    prf_fault_pkg::flip_armed = 1'b0;
    if (inject_left == 0)
      return;
    candidate = -1;
    for (int k = 0; k < 2; k++) begin
      int v;
      words[2*k] = '0;
      words[2*k+1] = '0;
      if (!d_rob_move_valid[k])
        continue;
      v = l1_owner[d_rob_move_l1_name[6*k +: 6]];
      if (v < 0 || val_loc[v] != L_L1 || val_restore_until[v] >= cyc)
        return;
      words[2*k] = val_data[v][45:0];
      words[2*k+1] = {9'h0, d_rob_move_l1_name[6*k +: 6], val_lreg[v], byte_parity(val_data[v]), val_data[v][63:46]};
      if ((inject_bank < 0 || inject_bank == k) && candidate < 0)
        candidate = k;
    end
    // a word with few ones might also be written to a checkpoint macro
    if (candidate < 0 || $countones(words[2*candidate]) < 8)
      return;
    for (int i = 0; i < 4; i++)
      if (i != 2*candidate && d_rob_move_valid[i/2] && words[i] == words[2*candidate])
        return;
    begin
      int v;
      logic [45:0] mask;
      v = l1_owner[d_rob_move_l1_name[6*candidate +: 6]];
      mask = 46'h1 << below(46);
      fault_arm = 1'b1;
      fault_disarm = 1'b0;
      fault_match = words[2*candidate];
      fault_mask = mask;
      prf_fault_pkg::flip_match = words[2*candidate];
      prf_fault_pkg::flip_mask = mask;
      prf_fault_pkg::flip_armed = 1'b1;
      val_flip[v] = mask;
      inject_left--;
      injected++;
    end
  endtask

  task automatic observe_moves();
    inject_on_moves();
    for (int e = 0; e < N; e++)
      move_seen[slot_of(cyc)][e] = 1'b0;
    for (int k = 0; k < 2; k++)
      if (d_rob_move_valid[k]) begin
        logic [5:0] entry;
        logic [5:0] slot;
        int v;
        entry = d_rob_move_l1_name[6*k +: 6];
        slot = d_rob_move_l2_slot[6*k +: 6];
        moves_seen++;
        if (entry >= 6'(N))
          fail($sformatf("move on lane %0d names entry %0d, beyond the bank", k, entry));
        if (entry == 6'(trace_entry))
          $display("trace %0d: move to slot %0d, owner %0d", cyc, slot, l1_owner[entry]);
        move_seen[slot_of(cyc)][entry] = 1'b1;
        if (entry < N)
          examined[entry] = 1'b1;
        if (slot[0] != 1'(k))
          fail($sformatf("move on lane %0d names slot %0d of the other bank", k, slot));
        v = entry < N ? l1_owner[entry] : -1;
        if (v >= 0 && val_loc[v] == L_L1) begin
          if (l2_owner[slot] >= 0)
            fail($sformatf("move of entry %0d to slot %0d, which holds value %0d", entry, slot, l2_owner[slot]));
          if (val_restore_until[v] >= cyc) begin
            val_loc[v] = L_CB;
            val_slot[v] = slot;
            val_ready[v] = NEVER;
            l2_owner[slot] = v;
          end else begin
            if (!value_dead(v))
              fail($sformatf("entry %0d spilled while its value %0d is live", entry, v));
            if (cnt[entry] != 0)
              fail($sformatf("entry %0d spilled with a count of %0d", entry, cnt[entry]));
            val_loc[v] = L_L2;
            val_slot[v] = slot;
            val_moved[v] = cyc;
            l1_owner[entry] = -1;
            l2_owner[slot] = v;
          end
        end else if (entry < N && l1_grace_seq[entry] >= 0 && l1_grace_until[entry] >= cyc) begin
          // freed or squashed while its spill completed; the block frees the slot
        end else begin
          fail($sformatf("move of entry %0d, which holds no value", entry));
        end
      end
  endtask

  // OUTPUTS: RENAME ANSWERS
  task automatic observe_answer();
    int  g;
    bit  expected;
    logic [3:0] mask;
    g = slot_of(cyc - 2);
    expected = grp_valid[g] && grp_cycle[g] == cyc - 2 && !grp_dropped[g];
    mask = '0;
    if (expected)
      for (int i = 0; i < 4; i++)
        mask[i] = grp_seq[g][i] >= 0;
    if (d_rn_out_valid != mask)
      fail($sformatf("rn_out_valid is %b, the group accepted in cycle %0d needs %b", d_rn_out_valid, cyc - 2, mask));
    if (grp_valid[g] && grp_cycle[g] == cyc - 2)
      grp_valid[g] = 1'b0;
    if (!expected)
      return;
    if (d_rn_tag !== grp_tag[g])
      fail($sformatf("rn_tag is %0d, the group needs %0d", d_rn_tag, grp_tag[g]));
    for (int i = 0; i < 4; i++) begin
      int s;
      s = grp_seq[g][i];
      if (s < 0)
        continue;
      ins_state[s] = S_ANSWERED;
      ins_answered[s] = 1'b1;
      for (int j = 0; j < 2; j++)
        if (ins_src[s][j]) begin
          int p;
          logic [5:0] name;
          bit ready;
          p = ins_src_prod[s][j];
          name = d_rn_src_name[6*(2*i+j) +: 6];
          ready = !ins_src_group[s][j] && val_loc[p] == L_L1 && val_ready[p] <= cyc - 2;
          if (name !== val_entry[p])
            fail($sformatf("rn_src_name[%0d] is %0d, its producer %0d holds entry %0d", 2*i+j, name, p, val_entry[p]));
          else if (val_loc[p] == L_L2 || val_loc[p] == L_NONE)
            fail($sformatf("source %0d names value %0d, which is not in L1", 2*i+j, p));
          if (d_rn_src_ready[2*i+j] !== ready)
            fail($sformatf("rn_src_ready[%0d] is %b, value %0d needs %b", 2*i+j, d_rn_src_ready[2*i+j], p, ready));
          ins_src_state[s][j] = R_WAIT;
          inc_ring[slot_of(cyc)][name]++;
        end
      if (ins_dst[s]) begin
        logic [5:0] name;
        int p;
        name = d_rn_dst_name[6*i +: 6];
        p = ins_prev[s];
        if (name >= 6'(N)) begin
          fail($sformatf("rn_dst_name[%0d] is %0d, beyond the bank", i, name));
        end else begin
          if (l1_owner[name] >= 0)
            fail($sformatf("entry %0d given to instruction %0d while value %0d owns it", name, s, l1_owner[name]));
          l1_owner[name] = s;
          l1_gen[name]++;
          if (name == 6'(trace_entry))
            $display("trace %0d: given to %0d", cyc, s);
        end
        val_entry[s] = name;
        val_loc[s] = L_L1;
        if (d_rn_prev_name[6*i +: 6] !== val_entry[p])
          fail($sformatf("rn_prev_name[%0d] is %0d, the previous value %0d holds entry %0d",
                         i, d_rn_prev_name[6*i +: 6], p, val_entry[p]));
      end
    end
  endtask

  // OUTPUTS: OPERANDS
  task automatic observe_operands();
    int g;
    g = slot_of(cyc - 2);
    for (int p = 0; p < 4; p++) begin
      bit expected;
      expected = opx_valid[g][p] && opx_read[g][p];
      if (d_exe_opd_valid[p] !== expected)
        fail($sformatf("exe_opd_valid[%0d] is %b, the read issued in cycle %0d needs %b", p, d_exe_opd_valid[p], cyc - 2, expected));
      if (expected && opx_seq[g][p] >= 0) begin
        int s;
        int j;
        int v;
        s = opx_seq[g][p];
        j = opx_src[g][p];
        v = ins_src_prod[s][j];
        if (!opx_probe[g][p] && d_exe_opd_data[64*p +: 64] !== val_data[v])
          fail($sformatf("operand on port %0d for instruction %0d is %h, value %0d in entry %0d is %h",
                         p, s, d_exe_opd_data[64*p +: 64], v, opx_name[g][p], val_data[v]));
        if (ins_src_state[s][j] == R_ISSUED)
          ins_src_state[s][j] = R_DONE;
      end
      opx_valid[g][p] = 1'b0;
    end
  endtask

  // BENCH COUNTS
  // Follows the consumer counts by the rules of the specification from what
  // the bench sent and saw: it tells which entries must be dead.
  task automatic update_counts();
    int gi;
    int gd;
    bit open;
    gi = slot_of(cyc - 1);
    gd = slot_of(cyc - 2);
    open = squash_ring[slot_of(cyc - 1)];
    for (int e = 0; e < N; e++) begin
      bit clear;
      clear = 1'b0;
      for (int i = 0; i < 6; i++)
        if (free_ring_valid[gd][i] && free_ring_name[gd][i] == 6'(e)
            && !move_seen[gd][e] && !move_seen[gi][e])
          clear = 1'b1;
      if (clear && cnt[e] == 7 && !open)
        cnt[e] = 0;
      else if (cnt[e] != 7) begin
        int sum;
        sum = cnt[e] + inc_ring[gi][e] - dec_ring[gd][e];
        if (sum < 0) sum = 0;
        if (sum > 7) sum = 7;
        cnt[e] = sum;
      end
      inc_ring[gi][e] = 0;
      dec_ring[gd][e] = 0;
    end
    for (int i = 0; i < 6; i++)
      free_ring_valid[gd][i] = 1'b0;
  endtask

  // RELEASES
  task automatic queue_release(input logic [5:0] name, input int due);
    if (rel_count >= RELEASES) begin
      fail("release queue overflow");
      return;
    end
    rel_name[rel_count] = name;
    rel_due[rel_count] = due;
    rel_gen[rel_count] = l1_gen[name];
    rel_restores[rel_count] = l1_restores[name];
    rel_count++;
  endtask

  // Every waiting source of a squashed or undone instruction is released, some late.
  task automatic squash_instruction(input int s);
    if (ins_state[s] == S_ANSWERED) begin
      for (int j = 0; j < 2; j++)
        if (ins_src[s][j] && ins_src_state[s][j] == R_WAIT) begin
          int delay;
          delay = chance(k_release_late) ? 4 + below(k_release_delay) : below(3);
          if (delay > 6) releases_late++;
          queue_release(val_entry[ins_src_prod[s][j]], cyc + delay);
          ins_src_state[s][j] = R_RELEASED;
        end
      if (ins_dst[s])
        drop_value(s);
    end
    ins_state[s] = S_SQUASHED;
    ins_squash[s] = cyc;
  endtask

  // BRANCH UNIT
  task automatic mispredict(input int b);
    if (trace_entry == 99)
      $display("trace %0d: mispredict of %0d, tag %0d", cyc, b, ins_tag[b]);
    br_mispredict = 1'b1;
    br_mispredict_tag = ins_tag[b];
    ins_resolved[b] = 1'b1;
    for (int s = b + 1; s < next_seq; s++)
      if (live_in_rob(s))
        squash_instruction(s);
    for (int g = 0; g < 4; g++)
      if (grp_valid[g] && grp_cycle[g] >= cyc - 1)
        grp_dropped[g] = 1'b1;
    fe_next_tag = ins_tag[b] + 6'd1;
    remap_after_squash();
    last_mispredict = cyc;
    recovery_check_at = cyc + 6;
    flush_due = hold_offer ? -1 : cyc + 5;
    drove_mispredict = 1'b1;
    mispredicts++;
  endtask

  task automatic resolve(input int b);
    if (trace_entry == 99)
      $display("trace %0d: resolve of %0d, tag %0d", cyc, b, ins_tag[b]);
    br_resolve = 1'b1;
    br_resolve_tag = ins_tag[b];
    ins_resolved[b] = 1'b1;
  endtask

  function automatic int pick_branch(input bit oldest_first, input bit youngest = 1'b0);
    int found;
    int total;
    found = -1;
    total = 0;
    for (int s = rob_head; s < next_seq; s++)
      if (ins_state[s] == S_ANSWERED && ins_branch[s] && !ins_resolved[s]) begin
        if (oldest_first)
          return s;
        total++;
        if (youngest || below(total) == 0)
          found = s;
      end
    return found;
  endfunction

  task automatic drive_branch_unit();
    br_mispredict = 1'b0;
    br_resolve = 1'b0;
    if (walk_state != 0)
      return;
    if (force_mispredict_seq >= 0) begin
      mispredict(force_mispredict_seq);
      force_mispredict_seq = -1;
      return;
    end
    if (force_resolve_seq >= 0) begin
      resolve(force_resolve_seq);
      force_resolve_seq = -1;
      return;
    end
    if (hold_branch)
      return;
    if (chance(k_mispredict)) begin
      int b;
      b = pick_branch(1'b0, k_workload);
      if (b >= 0) begin
        mispredict(b);
        return;
      end
    end
    if (!hold_resolve && chance(k_resolve)) begin
      int b;
      b = pick_branch(chance(k_resolve_oldest));
      if (b >= 0)
        resolve(b);
    end
  endtask

  // ROB: EXCEPTIONS
  // The ROB mispredicts the oldest unresolved branch younger than the
  // excepting instruction, then walks back from the youngest instruction.
  // An unanswered group with a branch delays the decision, because its tag
  // would stay allocated behind a walk without a mispredict.
  task automatic start_exception(input int x);
    int b;
    b = -1;
    if (ins_state[x] != S_ANSWERED) begin
      fail($sformatf("exception raised on instruction %0d, which is not waiting in the ROB", x));
      force_exception_seq = -1;
      return;
    end
    // an unresolved branch as the excepting instruction would keep its tag for good
    if (ins_branch[x] && !ins_resolved[x])
      return;
    for (int s = x + 1; s < next_seq; s++) begin
      if (ins_state[s] == S_ACCEPTED && ins_branch[s])
        return;
      if (b < 0 && ins_state[s] == S_ANSWERED && ins_branch[s] && !ins_resolved[s])
        b = s;
    end
    if (b >= 0) begin
      mispredict(b);
      walks_after_mispredict++;
    end
    walk_first = cyc + (b >= 0 ? 3 : 2) + (walk_delay >= 0 ? walk_delay : below(3));
    if (trace_entry == 99)
      $display("trace %0d: exception at %0d, mispredict of %0d", cyc, x, b);
    walk_state = 1;
    walk_seq = x;
    flush_due = -1;
    force_exception_seq = -1;
    walks++;
  endtask

  function automatic int pick_exception();
    int total;
    int found;
    total = 0;
    found = -1;
    for (int s = rob_head; s < next_seq; s++)
      if (ins_state[s] == S_ANSWERED) begin
        total++;
        if (below(total) == 0)
          found = s;
      end
    return found;
  endfunction

  // ROB VIEW OF A VALUE
  // A move is known to the ROB from the cycle after it left the block, or
  // already in its own cycle.
  function automatic bit rob_knows_slot(input int v);
    return val_loc[v] == L_L2 && val_moved[v] <= cyc - (chance(k_lag0) ? 0 : 1);
  endfunction

  task automatic drive_walk();
    int steps;
    rob_undo_valid = '0;
    rob_undo_lreg = '0;
    rob_undo_prev_name = '0;
    rob_undo_prev_l2 = '0;
    rob_undo_name = '0;
    drove_step = 1'b0;
    if (walk_state == 1 && cyc >= walk_first) begin
      walk_state = 2;
      walk_next = next_seq - 1;
      for (int s = walk_seq; s < next_seq; s++)
        if (ins_state[s] == S_ANSWERED)
          for (int j = 0; j < 2; j++)
            if (ins_src[s][j] && ins_src_state[s][j] == R_WAIT) begin
              queue_release(val_entry[ins_src_prod[s][j]], cyc + (chance(k_release_late) ? below(k_release_delay) : 0));
              ins_src_state[s][j] = R_RELEASED;
            end
    end
    if (walk_state != 2)
      return;
    steps = walk_steps > 0 ? walk_steps : chance(800) ? 2 : 1;
    for (int u = 0; u < steps; u++) begin
      int w;
      int p;
      while (walk_next >= walk_seq && !(ins_state[walk_next] == S_ANSWERED && ins_dst[walk_next])) begin
        if (live_in_rob(walk_next)) begin
          ins_state[walk_next] = S_SQUASHED;
          ins_squash[walk_next] = cyc;
        end
        walk_next--;
      end
      if (walk_next < walk_seq)
        break;
      w = walk_next;
      walk_next--;
      p = ins_prev[w];
      rob_undo_valid[u] = 1'b1;
      rob_undo_lreg[5*u +: 5] = ins_dst_lreg[w];
      rob_undo_name[6*u +: 6] = val_entry[w];
      if (rob_knows_slot(p)) begin
        rob_undo_prev_l2[u] = 1'b1;
        rob_undo_prev_name[6*u +: 6] = val_slot[p];
      end else begin
        rob_undo_prev_name[6*u +: 6] = val_entry[p];
      end
      free_ring_valid[slot_of(cyc)][4 + u] = 1'b1;
      free_ring_name[slot_of(cyc)][4 + u] = val_entry[w];
      drop_value(w);
      ins_state[w] = S_SQUASHED;
      ins_squash[w] = cyc;
      prod_map[ins_dst_lreg[w]] = p;
      restore_value(p);
      drove_step = 1'b1;
    end
    while (walk_next >= walk_seq && !(ins_state[walk_next] == S_ANSWERED && ins_dst[walk_next])) begin
      if (live_in_rob(walk_next)) begin
        ins_state[walk_next] = S_SQUASHED;
        ins_squash[walk_next] = cyc;
      end
      walk_next--;
    end
    if (walk_next < walk_seq) begin
      walk_state = 0;
      walk_end = drove_step ? cyc : cyc - 1;
      recovery_check_at = cyc + 4;
      for (int r = 0; r < 32; r++)
        if (youngest_producer(r) != prod_map[r])
          fail($sformatf("after the walk, logical %0d maps value %0d, the ROB says %0d", r, prod_map[r], youngest_producer(r)));
    end
  endtask

  // A restored value may be freed by its slot only while its record cannot
  // have landed, because the ROB never names a landed record by its slot. A
  // free of this cycle acts in the next, and the record lands in this cycle
  // at the earliest when it is its lane's older one and out of c1.
  function automatic bit slot_free_safe(input int v);
    int k;
    k = val_slot[v][0];
    return !(model.copyback_phase[k] == 2'd2 && model.copyback_slot[k] == val_slot[v]) || port_taken(k);
  endfunction

  // Port k carries a result or a filler in this cycle, as planned in the last.
  function automatic bit port_taken(input int k);
    int v;
    if (!plan_valid[k])
      return 1'b0;
    if (plan_seq[k] >= 0)
      return !(ins_state[plan_seq[k]] == S_SQUASHED && ins_squash[plan_seq[k]] < cyc - 1);
    v = l1_owner[plan_name[k]];
    return v >= 0 && val_loc[v] == L_L1 && val_ready[v] < cyc;
  endfunction

  // ROB: COMMIT
  task automatic drive_commits();
    int lane;
    rob_free_valid = '0;
    rob_free_l2 = '0;
    rob_free_name = '0;
    lane = 0;
    if (walk_state != 0 || hold_commit)
      return;
    while (rob_head < next_seq && lane < k_commits) begin
      int s;
      bit ready;
      s = rob_head;
      if (ins_state[s] == S_SQUASHED || ins_state[s] == S_COMMITTED) begin
        rob_head++;
        continue;
      end
      if (ins_state[s] != S_ANSWERED || (hold_commit_seq >= 0 && s >= hold_commit_seq))
        break;
      ready = !ins_branch[s] || ins_resolved[s];
      for (int j = 0; j < 2; j++)
        if (ins_src[s][j] && ins_src_state[s][j] != R_DONE)
          ready = 1'b0;
      if (ins_dst[s] && !(ins_wb_done[s] && val_ready[s] < cyc))
        ready = 1'b0;
      if (!ready || !chance(k_commit))
        break;
      ins_state[s] = S_COMMITTED;
      if (ins_dst[s]) begin
        int p;
        p = ins_prev[s];
        rob_free_valid[lane] = 1'b1;
        if (rob_knows_slot(p) || (val_loc[p] == L_CB && slot_free_safe(p) && chance(k_free_cb_by_slot))) begin
          if (val_loc[p] == L_CB)
            free_by_slot_restored++;
          rob_free_l2[lane] = 1'b1;
          rob_free_name[6*lane +: 6] = val_slot[p];
        end else begin
          rob_free_name[6*lane +: 6] = val_entry[p];
          free_ring_valid[slot_of(cyc)][lane] = 1'b1;
          free_ring_name[slot_of(cyc)][lane] = val_entry[p];
        end
        drop_value(p);
        commit_map[ins_dst_lreg[s]] = s;
        lane++;
      end
      rob_head++;
      last_progress = cyc;
    end
  endtask

  // EXECUTION
  function automatic bit copyback_wants_port(input int k);
    return model.copyback_phase[k] == 2'd1 || (model.copyback_phase[k] == 2'd2 && exe_wb_valid[k]);
  endfunction

  function automatic bit sources_issued(input int s);
    for (int j = 0; j < 2; j++)
      if (ins_src[s][j] && (ins_src_state[s][j] == R_WAIT))
        return 1'b0;
    return 1'b1;
  endfunction

  // A live value in L1 that may be written again with the data it holds.
  function automatic int pick_filler(input int other_entry);
    for (int tries = 0; tries < 8; tries++) begin
      int v;
      v = prod_map[below(32)];
      if (val_loc[v] == L_L1 && val_ready[v] < cyc && int'(val_entry[v]) != other_entry
          && l1_owner[val_entry[v]] == v && ins_state[v] != S_ACCEPTED)
        return v;
    end
    return -1;
  endfunction

  task automatic drive_results();
    exe_wb_valid = '0;
    exe_wb_name = '0;
    exe_wb_data = '0;
    pattern = {~pattern[63:12], 12'(cyc)};
    for (int w = 0; w < 2; w++) begin
      if (!plan_valid[w])
        continue;
      if (plan_seq[w] >= 0) begin
        int s;
        logic [63:0] data;
        s = plan_seq[w];
        data = k_workload ? (w == 0 ? pattern : ~pattern) : rand64();
        if (ins_state[s] == S_SQUASHED && ins_squash[s] < cyc - 1)
          continue;
        if (ins_state[s] == S_SQUASHED)
          wb_squashed[cyc - ins_squash[s]]++;
        // a squashed result still feeds reads that counted on its bypass
        val_data[s] = data;
        if (ins_state[s] != S_SQUASHED) begin
          val_ready[s] = cyc;
          ins_wb_done[s] = 1'b1;
        end
        exe_wb_valid[w] = 1'b1;
        exe_wb_name[6*w +: 6] = plan_name[w];
        exe_wb_data[64*w +: 64] = data;
        if (plan_name[w] == 6'(trace_entry))
          $display("trace %0d: result of %0d on port %0d, %h", cyc, s, w, data);
      end else begin
        int v;
        v = l1_owner[plan_name[w]];
        if (v >= 0 && val_loc[v] == L_L1 && val_ready[v] < cyc) begin
          exe_wb_valid[w] = 1'b1;
          exe_wb_name[6*w +: 6] = plan_name[w];
          exe_wb_data[64*w +: 64] = val_data[v];
          if (plan_name[w] == 6'(trace_entry))
            $display("trace %0d: filler of %0d on port %0d, %h", cyc, v, w, val_data[v]);
        end
      end
    end
    if (extra_wb_port >= 0 && cyc == extra_wb_at) begin
      if (exe_wb_valid[extra_wb_port])
        fail("directed write collides with a planned result");
      exe_wb_valid[extra_wb_port] = 1'b1;
      exe_wb_name[6*extra_wb_port +: 6] = extra_wb_entry;
      exe_wb_data[64*extra_wb_port +: 64] = extra_wb_data;
      extra_wb_port = -1;
    end
  endtask

  task automatic plan_results();
    bit taken [2];
    logic [1:0] held;
    held = ports_held & ~ports_spared;
    plan_valid[0] = 1'b0;
    plan_valid[1] = 1'b0;
    taken[0] = ports_spared[0];
    taken[1] = ports_spared[1];
    ports_spared = '0;
    if (k_workload || held != '0)
      for (int k = 0; k < 2; k++)
        if (!held[k] && copyback_wants_port(k))
          taken[k] = 1'b1;
    if (!hold_exec) begin
      for (int s = rob_head; s < next_seq; s++) begin
        int w;
        bit squashed_now;
        squashed_now = ins_state[s] == S_SQUASHED && ins_answered[s] && ins_squash[s] == cyc && chance(k_wrong_path);
        if (!(ins_state[s] == S_ANSWERED || squashed_now) || !ins_dst[s] || ins_wb_done[s])
          continue;
        if (s == hold_exec_seq || (walk_state != 0 && s >= walk_seq) || !sources_issued(s))
          continue;
        if (!k_workload && !chance(k_wb))
          continue;
        w = below(2);
        if (taken[w] || held[w])
          w = 1 - w;
        if (taken[w] || held[w])
          break;
        if (plan_valid[1 - w] && plan_seq[1 - w] == s)
          continue;
        taken[w] = 1'b1;
        plan_valid[w] = 1'b1;
        plan_seq[w] = s;
        plan_name[w] = val_entry[s];
      end
    end
    for (int w = 0; w < 2; w++)
      if (!taken[w] && (k_filler || held[w])) begin
        int v;
        v = pick_filler(plan_valid[1 - w] ? int'(plan_name[1 - w]) : -1);
        if (v >= 0) begin
          plan_valid[w] = 1'b1;
          plan_seq[w] = -1;
          plan_name[w] = val_entry[v];
        end
      end
  endtask

  function automatic bit planned_next(input int v);
    return (plan_valid[0] && plan_seq[0] == v) || (plan_valid[1] && plan_seq[1] == v);
  endfunction

  // SCHEDULER
  task automatic drive_scheduler();
    int  order [4];
    int  used;
    int  reserve;
    int  budget;
    int  g;
    bit  port_used [4];
    sch_rd_valid = '0;
    sch_rd_release = '0;
    sch_rd_name = '0;
    g = slot_of(cyc);
    for (int p = 0; p < 4; p++) begin
      order[p] = p;
      port_used[p] = 1'b0;
      opx_valid[g][p] = 1'b0;
    end
    for (int p = 3; p > 0; p--) begin
      int q;
      int t;
      q = below(p + 1);
      t = order[p];
      order[p] = order[q];
      order[q] = t;
    end
    reserve = 0;
    if (k_workload) begin
      reserve = int'(model.spill_waiting[0]) + int'(model.spill_waiting[1]);
    end else begin
      for (int p = 0; p < 4; p++)
        if (chance(k_idle_port)) reserve++;
    end
    if (probe_port >= 0) begin
      port_used[probe_port] = 1'b1;
      sch_rd_valid[probe_port] = 1'b1;
      sch_rd_release[probe_port] = probe_release;
      sch_rd_name[6*probe_port +: 6] = probe_entry;
      opx_valid[g][probe_port] = 1'b1;
      opx_read[g][probe_port] = !probe_release;
      opx_seq[g][probe_port] = -1;
      opx_probe[g][probe_port] = 1'b1;
      dec_ring[g][probe_entry]++;
      probe_port = -1;
      probe_release = 1'b0;
      reserve++;
    end
    budget = k_read_ports - reserve;
    used = 0;

    // operand reads, oldest first
    if (!hold_reads)
      for (int s = rob_head; s < next_seq && used < budget; s++) begin
        if (ins_state[s] != S_ANSWERED || (walk_state != 0 && s >= walk_seq))
          continue;
        for (int j = 0; j < 2 && used < budget; j++) begin
          int v;
          int p;
          if (!ins_src[s][j] || ins_src_state[s][j] != R_WAIT)
            continue;
          v = ins_src_prod[s][j];
          if (val_loc[v] == L_L2 || val_loc[v] == L_NONE) begin
            fail($sformatf("value %0d left L1 while instruction %0d still waits to read it", v, s));
            ins_src_state[s][j] = R_DONE;
            continue;
          end
          if (!(val_loc[v] == L_L1 && (val_ready[v] <= cyc || planned_next(v))))
            continue;
          if (!k_workload && !chance(800))
            continue;
          p = -1;
          for (int q = 0; q < 4; q++)
            if (p < 0 && !port_used[order[q]])
              p = order[q];
          if (p < 0)
            break;
          port_used[p] = 1'b1;
          sch_rd_valid[p] = 1'b1;
          sch_rd_name[6*p +: 6] = val_entry[v];
          opx_valid[g][p] = 1'b1;
          opx_read[g][p] = 1'b1;
          opx_seq[g][p] = s;
          opx_src[g][p] = j;
          opx_probe[g][p] = 1'b0;
          opx_name[g][p] = val_entry[v];
          if (val_entry[v] == 6'(trace_entry))
            $display("trace %0d: read for %0d on port %0d, value %0d", cyc, s, p, v);
          dec_ring[g][val_entry[v]]++;
          ins_src_state[s][j] = R_ISSUED;
          used++;
        end
      end
    own_reads_this_cycle = used;

    // ports kept busy, so that only spill lane 0 finds a free one
    for (int p = 4 - busy_ports; p < 4; p++)
      if (!port_used[p] && !(p == 0 && model.spill_waiting[0])) begin
        port_used[p] = 1'b1;
        sch_rd_valid[p] = 1'b1;
        sch_rd_name[6*p +: 6] = busy_entry;
        opx_valid[g][p] = 1'b1;
        opx_read[g][p] = 1'b1;
        opx_seq[g][p] = -1;
        opx_probe[g][p] = 1'b1;
        dec_ring[g][busy_entry]++;
        used++;
      end

    // releases on the ports left, never in the measurement window
    if (!hold_releases && !(cyc >= measure_from && cyc < measure_to))
      for (int i = 0; i < rel_count; ) begin
        int p;
        if (rel_due[i] > cyc || used >= budget) begin
          i++;
          continue;
        end
        p = -1;
        for (int q = 0; q < 4; q++)
          if (p < 0 && !port_used[order[q]])
            p = order[q];
        if (p < 0)
          break;
        port_used[p] = 1'b1;
        sch_rd_valid[p] = 1'b1;
        sch_rd_release[p] = 1'b1;
        sch_rd_name[6*p +: 6] = rel_name[i];
        opx_valid[g][p] = 1'b1;
        opx_read[g][p] = 1'b0;
        opx_seq[g][p] = -1;
        dec_ring[g][rel_name[i]]++;
        if (l1_gen[rel_name[i]] != rel_gen[i])
          release_reuse++;
        if (l1_restores[rel_name[i]] != rel_restores[i])
          release_restored++;
        last_release = cyc;
        used++;
        rel_name[i] = rel_name[rel_count - 1];
        rel_due[i] = rel_due[rel_count - 1];
        rel_gen[i] = rel_gen[rel_count - 1];
        rel_restores[i] = rel_restores[rel_count - 1];
        rel_count--;
      end
  endtask

  // FRONT END
  task automatic accept_group();
    int g;
    int first;
    bit branch_seen;
    g = slot_of(cyc);
    grp_valid[g] = 1'b1;
    grp_cycle[g] = cyc;
    grp_dropped[g] = 1'b0;
    grp_tag[g] = fe_next_tag;
    first = next_seq;
    branch_seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      int s;
      grp_seq[g][i] = -1;
      if (!rn_valid[i])
        continue;
      if (next_seq >= SEQS - 64) begin
        fail("run too long for the instruction table");
        return;
      end
      s = next_seq;
      next_seq++;
      grp_seq[g][i] = s;
      ins_state[s] = S_ACCEPTED;
      ins_accept[s] = cyc;
      ins_squash[s] = NEVER;
      ins_wb_done[s] = 1'b0;
      ins_answered[s] = 1'b0;
      ins_branch[s] = rn_branch[i];
      ins_resolved[s] = 1'b0;
      ins_tag[s] = fe_next_tag;
      for (int j = 0; j < 2; j++) begin
        ins_src[s][j] = rn_src_valid[2*i+j];
        ins_src_state[s][j] = 0;
        if (rn_src_valid[2*i+j]) begin
          ins_src_prod[s][j] = prod_map[rn_src_lreg[5*(2*i+j) +: 5]];
          ins_src_group[s][j] = ins_src_prod[s][j] >= first;
        end
      end
      ins_dst[s] = rn_dst_valid[i];
      val_loc[s] = L_NONE;
      val_ready[s] = NEVER;
      val_flip[s] = '0;
      val_restore_until[s] = -1;
      val_moved[s] = -1;
      if (rn_dst_valid[i]) begin
        ins_dst_lreg[s] = rn_dst_lreg[5*i +: 5];
        val_lreg[s] = rn_dst_lreg[5*i +: 5];
        ins_prev[s] = prod_map[rn_dst_lreg[5*i +: 5]];
        prod_map[rn_dst_lreg[5*i +: 5]] = s;
      end
      if (rn_branch[i]) begin
        if (branch_seen)
          fail("front end built a group with two branches");
        branch_seen = 1'b1;
      end
    end
    if (branch_seen)
      fe_next_tag = fe_next_tag + 6'd1;
    if (branch_seen && cyc >= measure_from && cyc < measure_to)
      checkpoint_groups_counted++;
    if (branch_seen) begin
      if (6'(grp_tag[g] - model.oldest) > 6'd31)
        fail($sformatf("branch tag %0d accepted while tag %0d is the oldest unresolved", grp_tag[g], model.oldest));
      for (int s = rob_head; s < first; s++)
        if (live_in_rob(s) && ins_branch[s] && !ins_resolved[s] && ins_tag[s][4:0] == grp_tag[g][4:0])
          fail($sformatf("branch tag %0d takes checkpoint slot %0d of unresolved tag %0d", grp_tag[g], grp_tag[g][4:0], ins_tag[s]));
    end
    if (trace_entry == 99)
      $display("trace %0d: group of %0d operations from %0d, tag %0d", cyc, next_seq - first, first, grp_tag[g]);
    if (unresolved_branches() > 32)
      fail("a 33rd unresolved branch was accepted");
    groups_taken++;
  endtask

  task automatic build_group();
    int ops;
    int branch_op;
    rn_valid = '0;
    rn_src_valid = '0;
    rn_dst_valid = '0;
    rn_branch = '0;
    rn_src_lreg = rand64()[39:0];
    rn_dst_lreg = rand32()[19:0];
    if (group_fixed) begin
      rn_valid = fixed_valid;
      rn_src_valid = fixed_src_valid;
      rn_src_lreg = fixed_src_lreg;
      rn_dst_valid = fixed_dst_valid;
      rn_dst_lreg = fixed_dst_lreg;
      rn_branch = fixed_branch;
      return;
    end
    ops = k_ops_min + below(k_ops - k_ops_min + 1);
    for (int i = 0; i < ops; i++)
      rn_valid[i] = 1'b1;
    if (chance(k_holes))
      rn_valid = rand32()[3:0] | 4'b0001;
    branch_op = chance(k_branch) ? below(4) : -1;
    for (int i = 0; i < 4; i++) begin
      // invalid operations carry random fields that the block must ignore
      if (!rn_valid[i]) begin
        rn_src_valid[2*i +: 2] = rand32()[1:0];
        rn_dst_valid[i] = rand32()[0];
        continue;
      end
      for (int j = 0; j < 2; j++) begin
        rn_src_valid[2*i+j] = chance(k_src);
        rn_src_lreg[5*(2*i+j) +: 5] = 5'(below(k_lregs));
      end
      rn_dst_valid[i] = chance(k_dst);
      rn_dst_lreg[5*i +: 5] = 5'(below(k_lregs));
      if (i == branch_op)
        rn_branch[i] = 1'b1;
    end
  endtask

  task automatic drive_front_end();
    bit blocked;
    bit offer;
    rn_valid = '0;
    rn_src_valid = '0;
    rn_src_lreg = '0;
    rn_dst_valid = '0;
    rn_dst_lreg = '0;
    rn_branch = '0;
    blocked = hold_offer || walk_state != 0 || cyc <= walk_end + 2
              || (force_exception_seq >= 0);
    if (blocked)
      return;
    offer = force_offer || group_fixed || chance(k_offer)
            || (flush_due >= 0 && cyc > last_mispredict);
    if (!offer)
      return;
    if (!d_rn_ready && !group_fixed && !force_offer && !(flush_due >= 0) && !chance(k_offer_blind))
      return;
    build_group();
    if (d_rn_ready && (|rn_valid)) begin
      if (!drove_mispredict)
        accept_group();
      if (flush_due >= 0 && cyc > last_mispredict) begin
        flushes_with_releases += rel_count >= 8;
        flush_due = -1;
      end
    end
  endtask

  // The first group after a mispredict must be accepted within five cycles,
  // unless the restore leaves fewer than four entries free or 32 tags
  // outstanding. Commits driven up to cycle 2 reach the free list in time.
  bit flush_short = 1'b0;

  task automatic check_flush();
    if (hold_offer)
      flush_due = -1;
    if (flush_due < 0)
      return;
    if (cyc == last_mispredict + 3)
      flush_short = N - owned_entries() < 4 || 6'(model.next_tag - model.oldest) >= 6'd32;
    if (cyc > flush_due) begin
      if (flush_short)
        flushes_short++;
      else
        fail($sformatf("no group accepted within five cycles of the mispredict in cycle %0d", last_mispredict));
      flush_due = -1;
    end
  endtask

  task automatic drive_squash_done();
    sch_squash_done = 1'b0;
    drove_squash_done = 1'b0;
    if (squash_next && rel_count == 0 && walk_state == 0 && cyc > walk_end + 2
        && cyc > last_mispredict + 1 && cyc > last_release && !hold_squash_done) begin
      sch_squash_done = 1'b1;
      drove_squash_done = 1'b1;
    end
  endtask

  // CONTROL BUS MASTER
  // Signals change only after a control-clock edge; a handshake is judged on
  // the values sampled in the last core cycle before that edge.
  localparam int AXQ = 64;
  bit          ax_write [AXQ];
  logic [11:0] ax_addr [AXQ];
  logic [31:0] ax_data [AXQ];
  logic [1:0]  ax_resp [AXQ];
  bit          ax_check [AXQ];
  logic [31:0] ax_expect [AXQ];
  int          ax_head = 0;
  int          ax_tail = 0;
  int          ax_active = -1;
  int          ax_done = 0;
  int          ax_aborted = 0;
  int          ax_order = 0;
  int          ax_order_next = -1;     // fixed rotation of the write orders when not negative
  bit          ax_addr_done;
  bit          ax_data_done;
  logic [31:0] ax_last_data;
  logic [1:0]  ax_last_resp;
  bit          ctl_up = 1'b0;
  bit          edge_before = 1'b0;
  bit          pre_awready;
  bit          pre_wready;
  bit          pre_bvalid;
  logic [1:0]  pre_bresp;
  bit          pre_arready;
  bit          pre_rvalid;
  logic [31:0] pre_rdata;
  logic [1:0]  pre_rresp;
  logic [5:0]  wm_view = 6'd8;
  logic [1:0]  ctrl_view = 2'b01;

  task automatic axi_queue(input bit write, input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] resp, input bit check, input logic [31:0] expect_data);
    int i;
    i = ax_tail % AXQ;
    ax_write[i] = write;
    ax_addr[i] = addr;
    ax_data[i] = data;
    ax_resp[i] = resp;
    ax_check[i] = check;
    ax_expect[i] = expect_data;
    ax_tail++;
  endtask

  task automatic axi_finish(input int i, input logic [1:0] resp, input logic [31:0] data);
    if (resp !== ax_resp[i])
      fail($sformatf("%s of 0x%03h answered %0d, expected %0d", ax_write[i] ? "write" : "read", ax_addr[i], resp, ax_resp[i]));
    if (!ax_write[i] && ax_check[i] && data !== ax_expect[i])
      fail($sformatf("read of 0x%03h returned %h, expected %h", ax_addr[i], data, ax_expect[i]));
    if (ax_write[i] && resp == 2'b00) begin
      if (ax_addr[i][11:2] == 10'h001) wm_view = ax_data[i][5:0];
      if (ax_addr[i][11:2] == 10'h002) ctrl_view = ax_data[i][1:0];
    end
    if (!ax_write[i] && ax_addr[i] == 12'h010 && data[31]) begin
      parity_logs_read++;
      if (data[21:16] < 6'(N))
        parity_log_entry[data[21:16]] = 1'b1;
        parity_log_half[data[21:16]][data[12]] = 1'b1;
      parity_log_lreg[data[12:8]] = 1'b1;
      parity_log_slot[data[5:0]] = 1'b1;
    end
    ax_last_data = data;
    ax_last_resp = resp;
    ax_active = -1;
    ax_done++;
  endtask

  task automatic axi_random_access();
    int pick;
    int low_field;
    logic [31:0] first_word;
    logic [31:0] second_word;
    pick = below(10);
    case (pick)
      0: axi_queue(1'b0, 12'h000, '0, 2'b00, 1'b1, 32'h5052_4600 + 32'(N));
      1: axi_queue(1'b0, 12'h004, '0, 2'b00, 1'b1, {26'h0, wm_view});
      2: axi_queue(1'b0, 12'h008, '0, 2'b00, 1'b1, {30'h0, ctrl_view});
      3: axi_queue(1'b0, 12'(16 + 4 * below(4)), '0, 2'b00, 1'b0, '0);
      4: axi_queue(1'b0, 12'(32 + 4 * below(1000)), '0, 2'b00, 1'b1, '0);
      5, 6: begin
        low_field = 4 + below(40);
        axi_queue(1'b1, 12'h004, 32'(low_field) | (rand32() & 32'hffff_ffc0), 2'b00, 1'b0, '0);
      end
      7: begin
        first_word = rand32();
        second_word = rand32();
        axi_queue(1'b1, 12'h008, {first_word[31:2], second_word[1], chance(900)}, 2'b00, 1'b0, '0);
      end
      8: begin
        low_field = 16 + 4 * below(4);
        axi_queue(1'b1, 12'(low_field), rand32(), 2'b00, 1'b0, '0);
      end
      default: axi_queue(1'b1, 12'hffc, rand32(), 2'b00, 1'b0, '0);
    endcase
  endtask

  task automatic drive_control_bus();
    if (edge_before) begin
      if (pre_bvalid && !(ax_active >= 0 && ax_write[ax_active] && ax_addr_done && ax_data_done))
        fail("axi_bvalid high with no write taken");
      if (pre_rvalid && !(ax_active >= 0 && !ax_write[ax_active] && ax_addr_done))
        fail("axi_rvalid high with no read taken");
      if (axi_awvalid && pre_awready) begin
        axi_awvalid = 1'b0;
        ax_addr_done = 1'b1;
      end
      if (axi_wvalid && pre_wready) begin
        axi_wvalid = 1'b0;
        ax_data_done = 1'b1;
      end
      if (axi_arvalid && pre_arready) begin
        axi_arvalid = 1'b0;
        ax_addr_done = 1'b1;
      end
      if (axi_bready && pre_bvalid) begin
        axi_bready = 1'b0;
        if (ax_active >= 0) axi_finish(ax_active, pre_bresp, '0);
        else fail("write response with no write in flight");
      end
      if (axi_rready && pre_rvalid) begin
        axi_rready = 1'b0;
        if (ax_active >= 0) axi_finish(ax_active, pre_rresp, pre_rdata);
        else fail("read response with no read in flight");
      end
      if (ctl_up && ax_active < 0 && ax_head == ax_tail && chance(k_axi))
        axi_random_access();
      if (ctl_up && ax_active < 0 && ax_head != ax_tail) begin
        int i;
        i = ax_head % AXQ;
        ax_head++;
        ax_active = i;
        ax_addr_done = 1'b0;
        ax_data_done = 1'b0;
        if (ax_write[i]) begin
          ax_order = ax_order_next >= 0 ? ax_order_next : below(3);
          if (ax_order_next >= 0)
            ax_order_next = (ax_order_next + 1) % 3;
          axi_awaddr = ax_addr[i];
          axi_wdata = ax_data[i];
          axi_wstrb = rand32()[3:0];
          axi_awvalid = ax_order != 2;
          axi_wvalid = ax_order != 1;
        end else begin
          axi_araddr = ax_addr[i];
          axi_arvalid = 1'b1;
        end
      end else if (ax_active >= 0 && ax_write[ax_active]) begin
        if (ax_addr_done && !ax_data_done && !axi_wvalid) axi_wvalid = 1'b1;
        if (ax_data_done && !ax_addr_done && !axi_awvalid) axi_awvalid = 1'b1;
      end
      if (ax_active >= 0 && ax_addr_done && (!ax_write[ax_active] || ax_data_done)) begin
        if (ax_write[ax_active]) axi_bready = chance(700);
        else                     axi_rready = chance(700);
      end
    end
    ctl_phase = cyc[0];
    edge_before = ctl_phase;
    if (ctl_phase) begin
      pre_awready = d_axi_awready;
      pre_wready = d_axi_wready;
      pre_bvalid = d_axi_bvalid;
      pre_bresp = d_axi_bresp;
      pre_arready = d_axi_arready;
      pre_rvalid = d_axi_rvalid;
      pre_rdata = d_axi_rdata;
      pre_rresp = d_axi_rresp;
    end
  endtask

  task automatic axi_abort();
    if (ax_active >= 0)
      ax_aborted++;
    ax_active = -1;
    ax_head = ax_tail;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // FIGURES OF THE WORKLOAD
  // Called at the start of a cycle for the cycle just ended, whose inputs
  // are still at the pins.
  task automatic measure_cycle();
    reads_counted += own_reads_this_cycle + model.spill_grants;
    spill_reads_counted += model.spill_grants;
    cycles_counted++;
    if (exe_wb_valid == 2'b11)
      write_pairs_counted++;
  endtask

  // OWNERSHIP
  // Every live value (the committed map and every answered instruction still
  // in flight) has exactly one place, and no entry or slot has two values.
  task automatic check_ownership();
    int owner [N];
    int holder [64];
    for (int e = 0; e < N; e++) owner[e] = -1;
    for (int s = 0; s < 64; s++) holder[s] = -1;
    for (int i = 0; i < 32 + next_seq - rob_head; i++) begin
      int v;
      v = i < 32 ? commit_map[i] : rob_head + i - 32;
      if (i >= 32 && !(ins_state[v] == S_ANSWERED && ins_dst[v]))
        continue;
      if (val_loc[v] == L_NONE)
        fail($sformatf("live value %0d has no place", v));
      if (val_loc[v] == L_L1 || val_loc[v] == L_CB) begin
        if (owner[val_entry[v]] >= 0)
          fail($sformatf("entry %0d has two owners, values %0d and %0d", val_entry[v], owner[val_entry[v]], v));
        owner[val_entry[v]] = v;
      end
      if (val_loc[v] == L_L2 || val_loc[v] == L_CB) begin
        if (holder[val_slot[v]] >= 0)
          fail($sformatf("slot %0d has two owners, values %0d and %0d", val_slot[v], holder[val_slot[v]], v));
        holder[val_slot[v]] = v;
      end
    end
    for (int e = 0; e < N; e++)
      if (owner[e] != l1_owner[e])
        fail($sformatf("entry %0d: the values say owner %0d, the bookkeeping %0d", e, owner[e], l1_owner[e]));
    for (int s = 0; s < 64; s++)
      if (holder[s] != l2_owner[s])
        fail($sformatf("slot %0d: the values say owner %0d, the bookkeeping %0d", s, holder[s], l2_owner[s]));
  endtask

  // ONE CYCLE
  task automatic drive_idle_core(input bit noise);
    logic [63:0] high_word;
    sch_rd_valid = noise ? rand32()[3:0] : '0;
    sch_rd_release = noise ? rand32()[3:0] : '0;
    sch_rd_name = noise ? rand32()[23:0] : '0;
    sch_squash_done = noise ? rand32()[0] : 1'b0;
    rn_valid = noise ? rand32()[3:0] : '0;
    rn_src_valid = noise ? rand32()[7:0] : '0;
    rn_src_lreg = noise ? rand64()[39:0] : '0;
    rn_dst_valid = noise ? rand32()[3:0] : '0;
    rn_dst_lreg = noise ? rand32()[19:0] : '0;
    rn_branch = noise ? rand32()[3:0] : '0;
    exe_wb_valid = noise ? rand32()[1:0] : '0;
    exe_wb_name = noise ? rand32()[11:0] : '0;
    if (noise) begin
      high_word = rand64();
      exe_wb_data = {high_word, rand64()};
    end else begin
      exe_wb_data = '0;
    end
    br_mispredict = noise ? rand32()[0] : 1'b0;
    br_mispredict_tag = noise ? rand32()[5:0] : '0;
    br_resolve = noise ? rand32()[0] : 1'b0;
    br_resolve_tag = noise ? rand32()[5:0] : '0;
    rob_free_valid = noise ? rand32()[3:0] : '0;
    rob_free_l2 = noise ? rand32()[3:0] : '0;
    rob_free_name = noise ? rand32()[23:0] : '0;
    rob_undo_valid = noise ? rand32()[1:0] : '0;
    rob_undo_lreg = noise ? rand32()[9:0] : '0;
    rob_undo_prev_name = noise ? rand32()[11:0] : '0;
    rob_undo_prev_l2 = noise ? rand32()[1:0] : '0;
    rob_undo_name = noise ? rand32()[11:0] : '0;
    scan_in = rand32()[15:0];
  endtask

  bit core_noise = 1'b0;               // random inputs while the core is in reset

  // IDLE FIELDS
  // The fields of every request whose valid bit is low carry random bits,
  // which the block must ignore. They come from a generator of their own so
  // that the traffic of each run stays as it was. The workload run keeps them
  // at zero from start to end, because its activity gives the power figures.
  logic [63:0] idle_rng = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [63:0] idle_bits();
    idle_rng = idle_rng ^ (idle_rng << 13);
    idle_rng = idle_rng ^ (idle_rng >> 7);
    idle_rng = idle_rng ^ (idle_rng << 17);
    return idle_rng;
  endfunction

  task automatic scatter_idle_fields();
    logic [63:0] bits;
    if (test_name == "workload")
      return;
    bits = idle_bits();
    for (int i = 0; i < 4; i++)
      if (!rob_free_valid[i]) begin
        rob_free_l2[i] = bits[i];
        rob_free_name[6*i +: 6] = bits[4 + 6*i +: 6];
      end
    for (int u = 0; u < 2; u++)
      if (!rob_undo_valid[u]) begin
        rob_undo_lreg[5*u +: 5] = bits[28 + 5*u +: 5];
        rob_undo_prev_name[6*u +: 6] = bits[38 + 6*u +: 6];
        rob_undo_prev_l2[u] = bits[50 + u];
        rob_undo_name[6*u +: 6] = bits[52 + 6*u +: 6];
      end
    bits = idle_bits();
    for (int p = 0; p < 4; p++)
      if (!sch_rd_valid[p]) begin
        sch_rd_release[p] = bits[p];
        sch_rd_name[6*p +: 6] = bits[4 + 6*p +: 6];
      end
    if (!br_mispredict)
      br_mispredict_tag = bits[28 +: 6];
    if (!br_resolve)
      br_resolve_tag = bits[34 +: 6];
    for (int w = 0; w < 2; w++)
      if (!exe_wb_valid[w]) begin
        exe_wb_name[6*w +: 6] = bits[40 + 6*w +: 6];
        exe_wb_data[64*w +: 64] = idle_bits();
      end
  endtask

  task automatic drive_core();
    drove_mispredict = 1'b0;
    drove_step = 1'b0;
    br_mispredict = 1'b0;
    br_resolve = 1'b0;
    if (walk_state == 0 && (force_exception_seq >= 0 || chance(k_exception))) begin
      int x;
      x = force_exception_seq >= 0 ? force_exception_seq : pick_exception();
      if (x >= 0)
        start_exception(x);
    end
    if (!drove_mispredict)
      drive_branch_unit();
    drive_walk();
    drive_commits();
    drive_results();
    plan_results();
    drive_scheduler();
    drive_front_end();
    drive_squash_done();
    scatter_idle_fields();
    if (drove_mispredict || drove_step)
      squash_next = 1'b1;
    else if (drove_squash_done)
      squash_next = 1'b0;
  endtask

  // The work of a cycle runs in one always block, so that the simulator
  // compiles it once rather than at every place that waits for a cycle.
  event cycle_done;
  logic bench_started = 1'b0;

  task automatic step();
    @(cycle_done);
  endtask

  always @(negedge clk) begin
    if (bench_started) begin
      cycle_work();
      -> cycle_done;
    end
  end

  task automatic cycle_work();
    cyc++;
    if (cyc > cycle_limit)
      fail("watchdog: the run passed its cycle limit");
    if (compare_on)
      compare_outputs();
    squash_ring[slot_of(cyc)] = squash_next;
    if (core_up) begin
      observe_wakes();
      observe_moves();
      observe_answer();
      observe_operands();
      update_counts();
      check_flush();
      if (recovery_check_at == cyc)
        check_ownership();
      if (cyc - 1 >= measure_from && cyc - 1 < measure_to)
        measure_cycle();
      drive_core();
      if (rob_head < next_seq && cyc - last_progress > 3000)
        fail("watchdog: nothing committed for 3000 cycles");
    end else begin
      drive_idle_core(core_noise);
      last_progress = cyc;
    end
    drive_control_bus();
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step();
  endtask

  // RESETS
  // A reset pin that rises in the second half of cycle r is seen by the
  // synchronizer at the end of r, and its domain acts again at the third
  // edge, the end of cycle r+2. Inputs of cycle r+1 are ignored, and those
  // of r+2 are the first that count.
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    core_up = 1'b0;
    drive_idle_core(1'b0);
    run(cycles);
    rst_n = 1'b1;
    run(1);
    core_noise = 1'b0;
    bench_core_reset();
    core_up = 1'b1;
  endtask

  task automatic control_reset(input int cycles);
    ctl_rst_n = 1'b0;
    ctl_up = 1'b0;
    axi_abort();
    wm_view = 6'd8;
    ctrl_view = 2'b01;
    run(cycles);
    ctl_rst_n = 1'b1;
    run(1);
    ctl_up = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp);
    int target;
    target = ax_done + (ax_tail - ax_head) + (ax_active >= 0 ? 1 : 0) + 1;
    axi_queue(1'b1, addr, data, resp, 1'b0, '0);
    for (int i = 0; i < 400 && ax_done < target; i++)
      step();
    if (ax_done < target)
      fail($sformatf("write of 0x%03h never completed", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, input logic [1:0] resp, input bit check, input logic [31:0] expect_data);
    int target;
    target = ax_done + (ax_tail - ax_head) + (ax_active >= 0 ? 1 : 0) + 1;
    axi_queue(1'b0, addr, '0, resp, check, expect_data);
    for (int i = 0; i < 400 && ax_done < target; i++)
      step();
    if (ax_done < target)
      fail($sformatf("read of 0x%03h never completed", addr));
  endtask

  // DRAIN
  function automatic int copybacks_pending();
    int total;
    total = 0;
    for (int e = 0; e < N; e++)
      if (l1_owner[e] >= 0 && val_loc[l1_owner[e]] == L_CB)
        total++;
    return total;
  endfunction

  function automatic bit rob_empty();
    for (int s = rob_head; s < next_seq; s++)
      if (live_in_rob(s))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic quiesce(input int limit);
    int waited;
    hold_offer = 1'b1;
    hold_branch = 1'b0;
    hold_resolve = 1'b0;
    hold_commit = 1'b0;
    hold_exec = 1'b0;
    hold_reads = 1'b0;
    hold_releases = 1'b0;
    hold_squash_done = 1'b0;
    hold_commit_seq = -1;
    hold_exec_seq = -1;
    ports_held = '0;
    group_fixed = 1'b0;
    force_offer = 1'b0;
    k_mispredict = 0;
    k_exception = 0;
    k_resolve = 1000;
    k_commit = 1000;
    k_wb = 1000;
    k_release_late = 0;
    k_idle_port = 0;
    for (int i = 0; i < rel_count; i++)
      rel_due[i] = cyc;
    waited = 0;
    while (!(rob_empty() && rel_count == 0 && copybacks_pending() == 0 && walk_state == 0
             && !squash_next && ax_active < 0 && ax_head == ax_tail) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("the block did not drain within %0d cycles: %0d releases, %0d copy-backs, squash open %b",
                     limit, rel_count, copybacks_pending(), squash_next));
    run(8);
  endtask

  // A count left saturated by an owner squashed under a mispredict stays
  // with the entry until a commit frees it, so commits are let through
  // while such entries keep the group out.
  task automatic offer_fixed_group(input logic [19:0] lregs, input string what);
    int taken;
    int waited;
    bit held;
    taken = groups_taken;
    held = hold_commit;
    group_fixed = 1'b1;
    fixed_dst_lreg = lregs;
    for (waited = 0; waited < 300 && groups_taken == taken; waited++) begin
      if (waited == 40)
        hold_commit = 1'b0;
      step();
    end
    group_fixed = 1'b0;
    hold_commit = held;
    if (groups_taken == taken)
      fail($sformatf("%s: a group was never accepted (rn_ready %b, %0d entries free by the bench, tags %0d to %0d in the model)",
                     what, d_rn_ready, N - owned_entries(), model.oldest, model.next_tag));
  endtask

  // FINAL COUNT CHECK
  // With WATERMARK at 63 every entry whose value is dead by the bench's
  // bookkeeping must be spilled, which it is only with a count of zero.
  // Rounds that rewrite every logical register pass each entry through.
  task automatic final_check();
    int missing;
    quiesce(3000);
    check_ownership();

    fixed_valid = 4'hf;
    fixed_src_valid = '0;
    fixed_branch = '0;
    fixed_dst_valid = 4'hf;
    k_offer = 0;
    k_offer_blind = 0;
    // Random control accesses stop before spills are enabled, because a
    // random write to CTRL or WATERMARK after the two below can stop the
    // spills that the rounds wait for.
    k_axi = 0;
    for (int e = 0; e < N; e++)
      examined[e] = 1'b0;
    axi_write(12'h008, 32'h1, 2'b00);
    axi_write(12'h004, 32'd63, 2'b00);
    for (int round = 0; round < 8; round++) begin
      int waited;
      int left;
      hold_commit = 1'b1;
      hold_offer = 1'b0;
      for (int g = 0; g < 8; g++)
        offer_fixed_group({5'(4*g+3), 5'(4*g+2), 5'(4*g+1), 5'(4*g)}, $sformatf("final round %0d", round));
      hold_offer = 1'b1;
      waited = 0;
      do begin
        step();
        waited++;
        left = 0;
        for (int e = 0; e < N; e++)
          if (l1_owner[e] >= 0 && value_dead(l1_owner[e]) && cnt[e] == 0)
            left++;
      end while (left > 0 && waited < 400);
      // a count still saturated is cleared when the commit below frees its entry
      for (int e = 0; e < N; e++)
        if (l1_owner[e] >= 0 && value_dead(l1_owner[e]) && cnt[e] == 0)
          fail($sformatf("entry %0d holds a dead value that is never spilled: its count is not back at zero", e));
      hold_commit = 1'b0;
      quiesce(2000);
      missing = 0;
      if (trace_entry == 99)
        $display("trace %0d: final round %0d done", cyc, round);
      for (int e = 0; e < N; e++)
        if (!examined[e] || cnt[e] != 0) missing++;
      if (missing == 0)
        break;
    end
    for (int e = 0; e < N; e++) begin
      if (cnt[e] != 0)
        fail($sformatf("entry %0d keeps a count of %0d by the bench's own bookkeeping", e, cnt[e]));
      if (!examined[e])
        fail($sformatf("entry %0d was never spilled in the final rounds", e));
    end
    check_ownership();
  endtask

  // DIRECTED SEQUENCES
  task automatic expect_seen(input int count, input string what);
    if (count == 0)
      fail($sformatf("the run never reached this case: %s", what));
  endtask

  // Random traffic stops, and only the groups below are offered.
  task automatic go_directed();
    quiesce(3000);
    if (trace_entry == 98)
      $display("trace %0d: directed sequence", cyc);
    k_offer = 0;
    k_offer_blind = 0;
    k_axi = 0;
    k_filler = 1'b0;
  endtask

  task automatic try_group(input logic [3:0] valid, input logic [3:0] dst_valid, input logic [19:0] dst_lreg,
                           input logic [7:0] src_valid, input logic [39:0] src_lreg, input logic [3:0] branch,
                           input int limit, output int first, output bit taken);
    int earlier;
    bit held;
    earlier = groups_taken;
    held = hold_offer;
    hold_offer = 1'b0;
    group_fixed = 1'b1;
    fixed_valid = valid;
    fixed_dst_valid = dst_valid;
    fixed_dst_lreg = dst_lreg;
    fixed_src_valid = src_valid;
    fixed_src_lreg = src_lreg;
    fixed_branch = branch;
    first = next_seq;
    for (int waited = 0; waited < limit && groups_taken == earlier; waited++)
      step();
    group_fixed = 1'b0;
    hold_offer = held;
    taken = groups_taken != earlier;
  endtask

  task automatic offer_group(input logic [3:0] valid, input logic [3:0] dst_valid, input logic [19:0] dst_lreg,
                             input logic [7:0] src_valid, input logic [39:0] src_lreg, input logic [3:0] branch,
                             output int first);
    bit taken;
    try_group(valid, dst_valid, dst_lreg, src_valid, src_lreg, branch, 300, first, taken);
    if (!taken)
      fail($sformatf("a directed group was never accepted (rn_ready %b, %0d entries free by the bench)",
                     d_rn_ready, N - owned_entries()));
  endtask

  task automatic offer_branch(output int branch);
    offer_group(4'b0001, '0, '0, '0, '0, 4'b0001, branch);
  endtask

  // Groups of up to four operations, each writing one of the registers.
  task automatic write_regs(input logic [31:0] regs);
    int first;
    int r;
    r = 0;
    while (r < 32) begin
      logic [3:0]  valid;
      logic [19:0] lregs;
      int n;
      valid = '0;
      lregs = '0;
      n = 0;
      while (r < 32 && n < 4) begin
        if (regs[r]) begin
          valid[n] = 1'b1;
          lregs[5*n +: 5] = 5'(r);
          n++;
        end
        r++;
      end
      if (n > 0)
        offer_group(valid, valid, lregs, '0, '0, '0, first);
    end
  endtask

  // Groups of up to four operations without a destination, each reading two
  // of the registers.
  task automatic read_regs(input logic [31:0] regs);
    int first;
    int r;
    r = 0;
    while (r < 32) begin
      logic [7:0]  valid;
      logic [39:0] lregs;
      int n;
      valid = '0;
      lregs = '0;
      n = 0;
      while (r < 32 && n < 8) begin
        if (regs[r]) begin
          valid[n] = 1'b1;
          lregs[5*n +: 5] = 5'(r);
          n++;
        end
        r++;
      end
      if (n > 0)
        offer_group({valid[6], valid[4], valid[2], valid[0]}, '0, '0, valid, lregs, '0, first);
    end
  endtask

  task automatic wait_answered(input int s);
    for (int waited = 0; waited < 20 && ins_state[s] == S_ACCEPTED; waited++)
      step();
  endtask

  task automatic wait_walk();
    for (int waited = 0; waited < 400 && (walk_state != 0 || force_exception_seq >= 0); waited++)
      step();
    if (walk_state != 0)
      fail("an exception walk never ended");
  endtask

  function automatic int l2_used(input int bank);
    int total;
    total = 0;
    for (int s = 0; s < 64; s++)
      if (l2_owner[s] >= 0 && (bank < 0 || s % 2 == bank))
        total++;
    return total;
  endfunction

  // The registers are written before the older branch, others between the
  // branches, and all of them again after the younger one. Both branches
  // stay unresolved until every first value is spilled. WATERMARK must be
  // high enough for the dead values to go.
  // With `mixed` set the first values are overwritten one at a time, each
  // once the last is spilled, two of the older set and then two of the
  // newer one, so that the two sets alternate in the order of their slots.
  task automatic nested_live_set(input logic [31:0] older_regs, input logic [31:0] newer_regs,
                                 output int older, output int younger, input bit mixed = 1'b0);
    int  values [32];
    bit  done;
    hold_resolve = 1'b1;
    write_regs(older_regs);
    offer_branch(older);
    write_regs(newer_regs);
    offer_branch(younger);
    for (int r = 0; r < 32; r++)
      values[r] = prod_map[r];
    if (mixed) begin
      int order [$];
      int a;
      int b;
      a = 0;
      b = 0;
      while (a < 32 || b < 32) begin
        for (int n = 0; n < 2; n++) begin
          while (a < 32 && !older_regs[a]) a++;
          if (a < 32) order.push_back(a++);
        end
        for (int n = 0; n < 2; n++) begin
          while (b < 32 && !newer_regs[b]) b++;
          if (b < 32) order.push_back(b++);
        end
      end
      foreach (order[i]) begin
        write_regs(32'h1 << order[i]);
        for (int waited = 0; waited < 20 && val_loc[values[order[i]]] != L_L2; waited++)
          step();
      end
    end else begin
      write_regs(older_regs | newer_regs);
    end
    done = 1'b0;
    for (int waited = 0; waited < 300 && !done; waited++) begin
      step();
      done = 1'b1;
      for (int r = 0; r < 32; r++)
        if ((older_regs | newer_regs) & (32'h1 << r))
          if (val_loc[values[r]] != L_L2)
            done = 1'b0;
    end
    if (!done)
      fail("the first values of a live set were never spilled");
    wait_answered(younger);
  endtask

  // MISPREDICT SEQUENCES
  // A live set of sixteen values split evenly over both banks lands two
  // values a cycle while both write ports are idle. The rate is the values
  // landed over the cycles from the first landing to the last, inclusive.
  real         copyback_rate = 0.0;

  task automatic copyback_pairs();
    int older;
    int younger;
    int earlier;
    int expected;
    int first;
    int last;
    int landed;
    int busy;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    nested_live_set(32'h0000_ffff, '0, older, younger);
    if (l2_used(0) != 8 || l2_used(1) != 8)
      fail($sformatf("the live set lies %0d and %0d in the two banks, not 8 and 8", l2_used(0), l2_used(1)));
    expected = l2_used(0) < l2_used(1) ? l2_used(0) : l2_used(1);
    hold_exec = 1'b1;
    earlier = double_wakes;
    force_mispredict_seq = older;
    first = -1;
    last = -1;
    landed = 0;
    busy = 0;
    for (int i = 0; i < 24; i++) begin
      step();
      if (d_sch_wake_valid != '0) begin
        if (first < 0)
          first = cyc - 1;
        last = cyc - 1;
        landed += $countones(d_sch_wake_valid);
      end
      if (exe_wb_valid != '0)
        busy++;
    end
    hold_exec = 1'b0;
    if (busy > 0)
      fail($sformatf("write ports carried results in %0d cycles while the live set landed", busy));
    if (landed != 16)
      fail($sformatf("%0d of the 16 values of the live set landed", landed));
    if (double_wakes - earlier < expected)
      fail($sformatf("a live set of 8 values in each bank landed in %0d pairs", double_wakes - earlier));
    if (first >= 0)
      copyback_rate = real'(landed) / real'(last - first + 1);
    $display("FIGURE copy_backs_per_cycle %0.3f", copyback_rate);
    $display("live set of %0d values landed in cycles %0d to %0d after the mispredict in cycle %0d",
             landed, first, last, last_mispredict);
    pair_checks++;
  endtask

  // The younger branch mispredicts, and the older one follows while the
  // copy-backs of the first are under way. Values written between the
  // branches lose their records and rows again.
  task automatic nested_mispredict(input int delay, input logic [31:0] older_regs, input logic [31:0] newer_regs,
                                   input bit mixed = 1'b0);
    int older;
    int younger;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    if (mixed) begin
      busy_entry = val_entry[commit_map[0]];
      busy_ports = 4;
      hold_commit = 1'b1;
    end
    nested_live_set(older_regs, newer_regs, older, younger, mixed);
    busy_ports = 0;
    hold_commit = 1'b0;
    force_mispredict_seq = younger;
    run(delay);
    force_mispredict_seq = older;
    run(16);
  endtask

  // The values are overwritten between the branches and spilled before the
  // younger branch is renamed, so its checkpoint lists their entries as
  // free. The older mispredict then takes the entries back in the same
  // cycle as the younger one's restore.
  task automatic overwrite_between(input int delay, input logic [31:0] regs);
    int older;
    int younger;
    int values [32];
    bit done;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    hold_resolve = 1'b1;
    write_regs(regs);
    offer_branch(older);
    for (int r = 0; r < 32; r++)
      values[r] = prod_map[r];
    write_regs(regs);
    done = 1'b0;
    for (int waited = 0; waited < 300 && !done; waited++) begin
      step();
      done = 1'b1;
      for (int r = 0; r < 32; r++)
        if ((regs & (32'h1 << r)) && val_loc[values[r]] != L_L2)
          done = 1'b0;
    end
    offer_branch(younger);
    wait_answered(younger);
    force_mispredict_seq = younger;
    run(delay);
    force_mispredict_seq = older;
    run(16);
  endtask

  // Commits are held while registers are written again without consumers,
  // so that dead values fill L2 and the lanes wait for a slot. The commits
  // then free everything by slot.
  task automatic fill_l2();
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    write_regs(32'hffff_ffff);
    write_regs(32'hffff_ffff);
    quiesce(2000);
    hold_commit = 1'b1;
    for (int g = 0; g < 40 && l2_used(-1) < 64; g++) begin
      int  first;
      bit  taken;
      try_group(4'hf, 4'hf, {5'(4*(g%8)+3), 5'(4*(g%8)+2), 5'(4*(g%8)+1), 5'(4*(g%8))}, '0, '0, '0, 80, first, taken);
      if (!taken)
        break;
    end
    run(30);
    if (l2_used(-1) != 64)
      fail($sformatf("L2 holds %0d spilled values with commits held, not 64", l2_used(-1)));
    expect_seen(model.cov_l2_full_wait, "a spill waits for a free L2 slot");
    hold_commit = 1'b0;
    quiesce(2000);
  endtask

  // EXCEPTION SEQUENCES
  // The excepting instruction stays in the ROB while more than 32 tags
  // resolve behind it, so that checkpoint slots are reused before the
  // exception. With a branch left unresolved the ROB mispredicts it first.
  task automatic exception_after_wrap(input bit with_branch);
    int x;
    int first;
    int b;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    offer_group(4'b0001, 4'b0001, 20'd7, '0, '0, '0, x);
    hold_commit_seq = x;
    for (int i = 0; i < 40; i++)
      offer_group(4'b0011, i % 3 == 0 ? 4'b0001 : 4'b0000, 20'(8 + i % 6), 8'b0000_0100, 40'(5'(8 + (i + 1) % 6)) << 10,
                  4'b0010, first);
    if (with_branch) begin
      hold_resolve = 1'b1;
      offer_branch(b);
      write_regs(32'h0000_3f00);
      wait_answered(next_seq - 1);
    end
    run(6);
    force_exception_seq = x;
    wait_walk();
    hold_commit_seq = -1;
    hold_resolve = 1'b0;
  endtask

  // The read ports are kept busy while a live set is spilled, but for port
  // 0 while spill lane 0 waits, so that lane 1 never gets a port and every
  // value goes to bank 0. Commits are held meanwhile, or a free would cancel
  // the victim that lane 1 holds and it would take a value of the set. The
  // mispredict then lands the set one record a cycle.
  task automatic one_bank_live_set();
    int  older;
    int  younger;
    int  first;
    int  last;
    int  landed;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    busy_entry = val_entry[commit_map[31]];
    busy_ports = 4;
    hold_commit = 1'b1;
    nested_live_set(32'h0000_ff00, '0, older, younger);
    busy_ports = 0;
    hold_commit = 1'b0;
    run(8);
    if (l2_used(1) > 1)
      fail($sformatf("%0d values went to bank 1 while lane 1 had no read port", l2_used(1)));
    hold_exec = 1'b1;
    force_mispredict_seq = older;
    first = -1;
    last = -1;
    landed = 0;
    for (int i = 0; i < 20; i++) begin
      step();
      if (d_sch_wake_valid != '0) begin
        if (first < 0)
          first = cyc - 1;
        last = cyc - 1;
        landed += $countones(d_sch_wake_valid);
      end
    end
    hold_exec = 1'b0;
    $display("live set of %0d values in bank 0 landed in cycles %0d to %0d after the mispredict in cycle %0d",
             landed, first, last, last_mispredict);
    if (landed != 8 || last - first + 1 != 8)
      fail($sformatf("a live set of 8 values in one bank landed %0d values in %0d cycles", landed, last - first + 1));
  endtask

  // Values of the walked instructions are restored by the mispredict that
  // comes first, and bank 0 keeps its copy-backs waiting behind a held
  // port, so that undo steps free entries whose copy-back is pending.
  task automatic undo_frees_pending();
    int x;
    int older;
    int younger;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    offer_group(4'b0001, 4'b0001, 20'd7, '0, '0, '0, x);
    hold_commit_seq = x;
    nested_live_set(32'h0000_0f00, '0, older, younger);
    ports_held = 2'b01;
    k_filler = 1'b1;
    force_exception_seq = x;
    wait_walk();
    hold_commit_seq = -1;
    run(4);
    ports_held = '0;
    k_filler = 1'b0;
  endtask

  // Two undo steps: the first restores p, which is being spilled, and the
  // second undoes p itself, in the same cycle or, with one step a cycle, in
  // the next. Over the offsets the move reaches the block before, with or
  // after the steps.
  task automatic undo_through_move(input int offset, input int steps = 2);
    int x;
    int p;
    int u;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    k_lag0 = 0;
    offer_group(4'b0001, 4'b0001, 20'd7, '0, '0, '0, x);
    hold_commit_seq = x;
    offer_group(4'b0001, 4'b0001, 20'd4, '0, '0, '0, p);
    for (int waited = 0; waited < 20 && val_ready[p] >= cyc; waited++)
      step();
    offer_group(4'b0001, 4'b0001, 20'd4, '0, '0, '0, u);
    run(offset);
    walk_delay = 2;
    walk_steps = steps;
    force_exception_seq = x;
    wait_walk();
    walk_delay = -1;
    walk_steps = 0;
    k_lag0 = 300;
    hold_commit_seq = -1;
  endtask

  // PARITY SEQUENCES
  // Every spilled value of a live set is corrupted, and both write ports are
  // held after the mispredict, so that the copy-backs land one at a time and
  // PARITY_LOG is read and cleared between them.
  task automatic parity_one_by_one(input logic [31:0] regs);
    int older;
    int younger;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    inject_left = $countones(regs);
    nested_live_set(regs, '0, older, younger);
    inject_left = 0;
    ports_held = 2'b11;
    k_filler = 1'b1;
    parity_log_each = 1'b1;
    force_mispredict_seq = older;
    run(4);
    for (int waited = 0; waited < 1500 && copybacks_pending() > 0; waited++) begin
      if (ax_active < 0 && ax_head == ax_tail && ports_spared == '0 && d_sch_wake_valid == '0)
        for (int k = 0; k < 2; k++)
          if (ports_spared == '0 && model.copyback_phase[k] == 2'd2)
            ports_spared[k] = 1'b1;
      step();
    end
    ports_held = '0;
    k_filler = 1'b0;
    run(20);
    parity_log_each = 1'b0;
    read_regs(regs);
    run(10);
  endtask

  // The value in `entry` is overwritten and spilled. Then, with spills off
  // and commits held, registers other than lreg are written until `entry`
  // is the lowest free one, so that the next write of lreg takes it. Once
  // the other dead values have left, that value is spilled alone behind a
  // branch with its move corrupted, and the mispredict brings it back with
  // its error, which PARITY_LOG shows with the register name of its row.
  task automatic parity_on_entry(input int entry, input int lreg);
    int  b;
    int  v;
    int  lowest;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    if (l1_owner[entry] >= 0) begin
      write_regs(32'h1 << val_lreg[l1_owner[entry]]);
      for (int waited = 0; waited < 40 && !model.free_list[entry]; waited++)
        step();
    end
    axi_write(12'h008, 32'h0, 2'b00);
    hold_resolve = 1'b1;
    hold_commit = 1'b1;
    lowest = -1;
    for (int g = 0; g < 12; g++) begin
      lowest = -1;
      for (int e = N - 1; e >= 0; e--)
        if (model.free_list[e])
          lowest = e;
      if (lowest < 0 || lowest >= entry)
        break;
      write_regs(32'h1 << ((lreg + 1 + g) % 32));
      run(2);
    end
    if (lowest == entry) begin
      write_regs(32'h1 << lreg);
      v = prod_map[lreg];
      offer_branch(b);
      axi_write(12'h008, 32'h1, 2'b00);
      run(40);
      inject_left = 1;
      write_regs(32'h1 << lreg);
      for (int waited = 0; waited < 100 && val_loc[v] != L_L2; waited++)
        step();
      inject_left = 0;
      if (val_entry[v] == 6'(entry) && val_flip[v] != '0) begin
        parity_log_each = 1'b1;
        force_mispredict_seq = b;
        run(20);
        parity_log_each = 1'b0;
      end
    end
    axi_write(12'h008, 32'h1, 2'b00);
    hold_resolve = 1'b0;
    hold_commit = 1'b0;
  endtask

  // RELEASE SEQUENCES
  // V is spilled from entry E behind a branch, and Y takes E with a
  // consumer C in the same group. The mispredict squashes Y and C and gives
  // E back to V, so C's late release lowers the count of E under V.
  task automatic release_after_restore();
    int  b;
    int  v;
    int  first;
    logic [5:0] entry;
    go_directed();
    axi_write(12'h008, 32'h0, 2'b00);
    axi_write(12'h004, 32'd63, 2'b00);
    hold_commit = 1'b1;
    hold_resolve = 1'b1;
    write_regs(32'h0000_0008);
    v = prod_map[3];
    offer_branch(b);
    write_regs(32'h0000_0008);
    run(4);
    axi_write(12'h008, 32'h1, 2'b00);
    for (int waited = 0; waited < 100 && val_loc[v] != L_L2; waited++)
      step();
    axi_write(12'h008, 32'h0, 2'b00);
    entry = val_entry[v];
    for (int g = 0; g < 12 && !model.free_list[entry]; g++)
      step();
    for (int g = 0; g < 12; g++) begin
      int lowest;
      lowest = -1;
      for (int e = N - 1; e >= 0; e--)
        if (model.free_list[e])
          lowest = e;
      if (lowest == int'(entry))
        break;
      write_regs(32'h1 << (10 + g));
      run(2);
    end
    hold_reads = 1'b1;
    offer_group(4'b0011, 4'b0001, 20'd9, 8'b0000_0100, 40'd9 << 10, '0, first);
    wait_answered(first);
    if (val_entry[first] != entry)
      fail($sformatf("entry %0d was not the lowest free one when the group was renamed", entry));
    k_release_late = 1000;
    k_release_delay = 8;
    force_mispredict_seq = b;
    step();
    hold_reads = 1'b0;
    axi_write(12'h008, 32'h1, 2'b00);
    hold_commit = 1'b0;
    run(30);
  endtask

  // MEETING SEQUENCES
  // A lane's copy-back waits behind held write ports until it is let land
  // in a chosen cycle, in which a read, a rename and a write of the other
  // port meet it on its entry.
  task automatic landing_meetings(input int lane);
    int older;
    int younger;
    int v;
    int waited;
    logic [5:0] entry;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    nested_live_set(32'h00ff_0000, '0, older, younger);
    ports_held = 2'b11;
    k_filler = 1'b1;
    force_mispredict_seq = older;
    for (waited = 0; waited < 40 && model.copyback_phase[lane] != 2'd2; waited++)
      step();
    if (model.copyback_phase[lane] != 2'd2) begin
      fail($sformatf("copy-back lane %0d never waited for its port", lane));
      return;
    end
    entry = model.copyback_entry[lane];
    v = l1_owner[entry];
    ports_spared = 2'b11;
    probe_port = 3;
    probe_entry = entry;
    extra_wb_port = 1 - lane;
    extra_wb_at = cyc + 2;
    extra_wb_entry = entry;
    extra_wb_data = rand64();
    // port 0's data is written when the copy-back takes port 1
    if (lane == 1)
      extra_wb_owner = v;
    group_fixed = 1'b1;
    hold_offer = 1'b0;
    fixed_valid = 4'b0001;
    fixed_dst_valid = '0;
    fixed_branch = '0;
    fixed_src_valid = 8'b0000_0001;
    fixed_src_lreg = 40'(val_lreg[v]);
    step();
    group_fixed = 1'b0;
    hold_offer = 1'b1;
    run(6);
    ports_held = '0;
    k_filler = 1'b0;
  endtask

  // Bank 0 keeps its copy-backs waiting while new writers of the restored
  // registers commit, so that their frees name entries whose copy-back is
  // in flight or pending, by name or by slot.
  task automatic free_pending_copybacks(input bit by_slot);
    int older;
    int younger;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    nested_live_set(32'h0000_00ff, '0, older, younger);
    ports_held = 2'b01;
    k_filler = 1'b1;
    k_free_cb_by_slot = by_slot ? 1000 : 0;
    force_mispredict_seq = older;
    run(8);
    write_regs(32'h0000_00ff);
    run(30);
    ports_held = '0;
    k_filler = 1'b0;
    k_free_cb_by_slot = 0;
  endtask

  // Bank k's live records wait behind its held port while new writers of
  // the live registers wait to commit. The port is let go, and the commits
  // follow `offset` cycles later, four a cycle in a rotated order, so that
  // their frees meet the lane's first and second records in c0, c1, c2 and
  // in their landing cycles, by name or by slot.
  task automatic held_record_frees(input int bank, input int offset, input int turn, input bit by_slot);
    int  older;
    int  younger;
    int  first;
    int  regs [16];
    logic [31:0] live;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    live = '0;
    for (int i = 0; i < 16; i++) begin
      regs[i] = 2 * i + turn % 2;
      live[regs[i]] = 1'b1;
    end
    nested_live_set(live, '0, older, younger);
    ports_held = 2'b01 << bank;
    k_filler = 1'b1;
    force_mispredict_seq = older;
    run(6);
    hold_commit_seq = next_seq;
    for (int g = 0; g < 4; g++) begin
      logic [19:0] lregs;
      for (int i = 0; i < 4; i++)
        lregs[5*i +: 5] = 5'(regs[(4 * g + i + turn) % 16]);
      offer_group(4'hf, 4'hf, lregs, '0, '0, '0, first);
    end
    for (int waited = 0; waited < 200; waited++) begin
      bit done;
      done = rob_head >= hold_commit_seq;
      for (int s = hold_commit_seq; s < next_seq; s++)
        if (!(ins_state[s] == S_ANSWERED && ins_wb_done[s] && val_ready[s] < cyc))
          done = 1'b0;
      if (done)
        break;
      step();
    end
    ports_held = '0;
    k_filler = 1'b0;
    run(offset);
    k_free_cb_by_slot = by_slot ? 1000 : 0;
    hold_commit_seq = -1;
    run(12);
    k_free_cb_by_slot = 0;
    hold_resolve = 1'b0;
  endtask

  // A release and a read that name an entry whose count is zero.
  task automatic zero_count_requests();
    int found;
    go_directed();
    found = -1;
    for (int r = 0; r < 32; r++)
      if (found < 0 && cnt[val_entry[commit_map[r]]] == 0)
        found = r;
    if (found < 0)
      return;
    probe_port = 1;
    probe_entry = val_entry[commit_map[found]];
    probe_release = 1'b1;
    step();
    probe_port = 2;
    probe_entry = val_entry[commit_map[found]];
    step();
    run(4);
  endtask

  // FULL SEQUENCES
  // Sixteen consumers of one value saturate its count, which keeps the dead
  // value in L1 until its overwriter commits and the free clears the count.
  task automatic saturate_count();
    int first;
    int v;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    write_regs(32'h0000_0002);
    v = prod_map[1];
    run(4);
    hold_reads = 1'b1;
    offer_group(4'hf, '0, '0, 8'hff, {8{5'd1}}, '0, first);
    offer_group(4'hf, '0, '0, 8'hff, {8{5'd1}}, '0, first);
    run(4);
    hold_reads = 1'b0;
    run(12);
    if (cnt[val_entry[v]] != 7)
      fail($sformatf("the count of entry %0d is %0d after sixteen consumers", val_entry[v], cnt[val_entry[v]]));
    hold_commit = 1'b1;
    write_regs(32'h0000_0002);
    run(40);
    if (val_loc[v] != L_L1)
      fail($sformatf("value %0d was spilled with a saturated count", v));
    expect_seen(model.cov_saturated_dead, "a dead value with a saturated count");
    hold_commit = 1'b0;
    quiesce(2000);
    if (cnt[val_entry[v]] != 0)
      fail($sformatf("the saturated count of entry %0d was not cleared by the free", val_entry[v]));
  endtask

  // With spills off, commits held and no consumers, rename stops short of
  // four free entries; spills turned on again free entries and let it go on.
  task automatic fill_l1();
    int first;
    int stalled;
    bit taken;
    go_directed();
    axi_write(12'h008, 32'h0, 2'b00);
    axi_write(12'h004, 32'd63, 2'b00);
    hold_commit = 1'b1;
    taken = 1'b1;
    for (int g = 0; g < 12 && taken; g++)
      try_group(4'hf, 4'hf, {5'(4*g+3), 5'(4*g+2), 5'(4*g+1), 5'(4*g)}, '0, '0, '0, 40, first, taken);
    if (taken)
      fail("rename went on with spills off and commits held");
    stalled = 0;
    for (int i = 0; i < 20; i++) begin
      step();
      if (!d_rn_ready && model.free_entries < 8)
        stalled++;
    end
    if (stalled < 20)
      fail("rn_ready rose with fewer than four entries to spare");
    axi_write(12'h008, 32'h1, 2'b00);
    try_group(4'hf, 4'hf, {5'd31, 5'd30, 5'd29, 5'd28}, '0, '0, '0, 60, first, taken);
    if (!taken)
      fail("spills turned on again did not let rename go on");
    hold_commit = 1'b0;
    quiesce(2000);
  endtask

  // SLOT AND LANE SWEEPS
  // Dead values whose commits are held fill the low rows of both banks, so
  // that the live set of the next mispredict lies in bank k from row `row`
  // up. Port k is held while the set waits, and new writers of the live
  // registers commit four a cycle in a rotated order, so that each commit
  // lane frees the former entry of a record still waiting in bank k. The
  // live values overwrite sixteen older ones, which take eight rows of each
  // bank below the set unless their own writers commit first.
  task automatic frees_by_lane(input int bank, input int row, input int turn);
    int  older;
    int  younger;
    int  first;
    int  regs [16];
    logic [31:0] live;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    live = '0;
    for (int i = 0; i < 16; i++) begin
      regs[i] = 2 * i;
      live[regs[i]] = 1'b1;
    end
    if (row > 0) begin
      hold_commit = 1'b1;
      for (int g = 0; g < 40 && l2_used(bank) < row - 8; g++) begin
        bit taken;
        try_group(4'hf, 4'hf, {5'(4*(g%8)+3), 5'(4*(g%8)+2), 5'(4*(g%8)+1), 5'(4*(g%8))}, '0, '0, '0, 80, first, taken);
        run(8);
      end
    end
    nested_live_set(live, '0, older, younger);

    // the writers before the branch commit, and their frees leave the rows
    hold_commit_seq = older;
    hold_commit = 1'b0;
    for (int waited = 0; waited < 100 && rob_head < older; waited++)
      step();
    ports_held = 2'b01 << bank;
    k_filler = 1'b1;
    force_mispredict_seq = older;
    run(6);
    hold_commit_seq = next_seq;
    for (int g = 0; g < 4; g++) begin
      logic [19:0] lregs;
      for (int i = 0; i < 4; i++)
        lregs[5*i +: 5] = 5'(regs[(4 * g + i + turn) % 16]);
      offer_group(4'hf, 4'hf, lregs, '0, '0, '0, first);
    end
    for (int waited = 0; waited < 200; waited++) begin
      bit done;
      done = rob_head >= hold_commit_seq;
      for (int s = hold_commit_seq; s < next_seq; s++)
        if (!(ins_state[s] == S_ANSWERED && ins_wb_done[s] && val_ready[s] < cyc))
          done = 1'b0;
      if (done)
        break;
      step();
    end
    hold_commit_seq = -1;
    run(12);
    ports_held = '0;
    k_filler = 1'b0;
    hold_resolve = 1'b0;
  endtask

  task automatic report_sweeps();
    int lane_slots;
    int record_entries;
    lane_slots = 0;
    record_entries = 0;
    for (int q = 0; q < 4; q++)
      for (int r = 0; r < 64; r++)
        lane_slots += model.cov_lane_slot[q][r] > 0;
    for (int r = 0; r < 64; r++)
      for (int e = 0; e < N; e++)
        record_entries += model.cov_record_entry[r][e] > 0;
    $display("commit lane and slot pairs in which a free named the former entry of a waiting record: %0d of 256", lane_slots);
    $display("record and entry pairs matched by the compare planes: %0d of %0d", record_entries, 64 * N);
  endtask

  // PENDING RECORD DROPS
  // A value written after branch b0 and overwritten after branch b1 is
  // spilled; b1 mispredicts, which makes its record pending and gives its
  // former entry a row, and b0 mispredicts one or two cycles later, which
  // drops the record and must free the row again. The restore for b0 gives
  // back the entries of its checkpoint and every entry without a row, so a
  // row left behind is seen only on an entry that was not free in the
  // checkpoint. Before b0, a filler register is therefore written once for
  // every entry the batch needs, with execution held, and those values die
  // and leave their entries only after the checkpoint. The next batch is
  // renamed onto the same entries, and an entry still held shows in
  // rn_dst_name.
  localparam int DROP_VALUES = 8;      // spilled values of one batch
  localparam int DROP_HOLDERS = 2;     // most values after b0 that stay live and push the batch up the free list
  localparam int DROP_FILLER = 31;     // register whose old values take the entries before b0

  bit          drop_seen [64][N];      // by slot and former entry, with the entry taken in b0's checkpoint
  int          drop_pairs = 0;
  int          drop_batches = 0;
  int          drop_unseen = 0;        // drops on an entry that was free in b0's checkpoint

  function automatic int drop_missing(input int entry);
    int total;
    total = 0;
    for (int s = 0; s < 64; s++)
      total += !drop_seen[s][entry];
    return total;
  endfunction

  function automatic int free_slots();
    int total;
    total = 0;
    for (int s = 0; s < 64; s++)
      total += !model.record[s].valid;
    return total;
  endfunction

  // Missing pairs between the free entries from rank `holders` up and the
  // free slots after the first `skip`, which the fillers of the batch take.
  function automatic int drop_score(input int holders, input int skip);
    int entries [$];
    int slots [$];
    int rank;
    int total;
    rank = 0;
    for (int e = 0; e < N; e++)
      if (model.free_list[e]) begin
        if (rank >= holders && entries.size() < DROP_VALUES)
          entries.push_back(e);
        rank++;
      end
    rank = 0;
    for (int s = 0; s < 64; s++)
      if (!model.record[s].valid) begin
        if (rank >= skip && slots.size() < DROP_VALUES)
          slots.push_back(s);
        rank++;
      end
    total = 0;
    foreach (entries[i])
      foreach (slots[j])
        total += !drop_seen[slots[j]][entries[i]];
    return total;
  endfunction

  // Groups of up to four operations that write `lregs` in order.
  task automatic offer_writes(input int lregs [$], output int first);
    int i;
    int seq;
    first = -1;
    i = 0;
    while (i < lregs.size()) begin
      logic [3:0]  valid;
      logic [19:0] dst;
      valid = '0;
      dst = '0;
      for (int j = 0; j < 4 && i < lregs.size(); j++) begin
        valid[j] = 1'b1;
        dst[5*j +: 5] = 5'(lregs[i]);
        i++;
      end
      offer_group(valid, valid, dst, '0, '0, '0, seq);
      if (first < 0)
        first = seq;
    end
  endtask

  // Operations without a destination that read `lregs`, two each.
  task automatic offer_reads(input int lregs [$]);
    int i;
    int seq;
    i = 0;
    while (i < lregs.size()) begin
      logic [3:0]  valid;
      logic [7:0]  src_valid;
      logic [39:0] src;
      valid = '0;
      src_valid = '0;
      src = '0;
      for (int j = 0; j < 8 && i < lregs.size(); j++) begin
        valid[j / 2] = 1'b1;
        src_valid[j] = 1'b1;
        src[5*j +: 5] = 5'(lregs[i]);
        i++;
      end
      offer_group(valid, '0, '0, src_valid, src, '0, seq);
    end
  endtask

  // Old values of the filler register spill to L2 and stay there while
  // commits are held, which moves the next batch up by four rows.
  task automatic drop_filler_step();
    int first;
    int dying [$];
    int fillers [$];
    bit done;
    dying.push_back(prod_map[DROP_FILLER]);
    for (int i = 0; i < DROP_VALUES; i++)
      fillers.push_back(DROP_FILLER);
    offer_writes(fillers, first);
    for (int i = 0; i < DROP_VALUES - 1; i++)
      dying.push_back(first + i);
    done = 1'b0;
    for (int waited = 0; waited < 60 && !done; waited++) begin
      step();
      done = 1'b1;
      foreach (dying[i])
        if (val_loc[dying[i]] != L_L2)
          done = 1'b0;
    end
    if (!done)
      fail("the old values of the filler register were never spilled");
  endtask

  // With `held` set, commits stay held and the old values of the filler
  // register stay in L2, below the batch; otherwise they commit and the
  // batch takes the lowest rows.
  task automatic drop_batch(input int regs [DROP_VALUES], input int holder_regs [DROP_HOLDERS],
                            input int holders, input int turn, input bit held);
    int  older;
    int  younger;
    int  first;
    int  fillers [$];
    int  readers [$];
    int  writers [$];
    int  dying [$];
    int  values [DROP_VALUES];
    int  slots [DROP_VALUES];
    int  order [DROP_VALUES];
    int  holder_of [DROP_VALUES];     // slot that takes each value
    bit  taken [64];
    int  lane;
    int  spilled;
    bit  done;
    logic [4:0] tag;

    // fillers own the entries of the batch in b0's checkpoint
    hold_exec = 1'b1;
    hold_reads = 1'b1;
    dying.push_back(prod_map[DROP_FILLER]);
    for (int i = 0; i < DROP_VALUES + holders; i++)
      fillers.push_back(DROP_FILLER);
    offer_writes(fillers, first);
    for (int i = 0; i < DROP_VALUES + holders - 1; i++)
      dying.push_back(first + i);

    // b0 and the readers that keep the values before it in L1
    for (int i = 0; i < holders; i++)
      readers.push_back(holder_regs[i]);
    for (int i = 0; i < DROP_VALUES; i++)
      readers.push_back(regs[i]);
    offer_group(4'b1111, '0, '0, 8'b1111_1100,
                {5'(readers[5]), 5'(readers[4]), 5'(readers[3]), 5'(readers[2]), 5'(readers[1]), 5'(readers[0]), 10'd0},
                4'b0001, older);
    tag = ins_tag[older][4:0];
    readers = readers[6:$];
    offer_reads(readers);
    hold_exec = 1'b0;
    done = 1'b0;
    for (int waited = 0; waited < 60 && !done; waited++) begin
      step();
      done = 1'b1;
      foreach (dying[i])
        if (held ? val_loc[dying[i]] != L_L2 : val_loc[dying[i]] != L_NONE)
          done = 1'b0;
      if (!held && free_slots() != 64)
        done = 1'b0;
    end
    if (!done)
      fail("the old values of the filler register never left L1");

    // the holders, then the values on the entries the fillers left
    for (int i = 0; i < holders; i++)
      writers.push_back(holder_regs[i]);
    for (int i = 0; i < DROP_VALUES; i++)
      writers.push_back(regs[i]);
    offer_writes(writers, first);
    for (int i = 0; i < DROP_VALUES; i++)
      values[i] = prod_map[regs[i]];
    done = 1'b0;
    for (int waited = 0; waited < 40 && !done; waited++) begin
      step();
      done = 1'b1;
      for (int i = 0; i < DROP_VALUES; i++)
        if (!(ins_wb_done[values[i]] && val_ready[values[i]] < cyc))
          done = 1'b0;
    end

    // slots of single spills, which alternate between the lanes while
    // both banks have room; values beyond the free slots stay live
    for (int s = 0; s < 64; s++)
      taken[s] = model.record[s].valid;
    lane = model.last_lane ? 0 : 1;
    spilled = 0;
    for (int i = 0; i < DROP_VALUES; i++) begin
      slots[i] = -1;
      for (int k = 0; k < 2 && slots[i] < 0; k++)
        for (int s = 62 + (lane ^ k); s >= 0; s -= 2)
          if (!taken[s])
            slots[i] = s;
      if (slots[i] < 0)
        break;
      taken[slots[i]] = 1'b1;
      lane = 1 - slots[i] % 2;
      spilled++;
    end

    // overwrite order: a largest matching of slots to values whose pairs
    // are still missing, grown by augmenting paths; other slots take the
    // values left
    for (int u = 0; u < DROP_VALUES; u++)
      holder_of[u] = -1;
    for (int i = 0; i < DROP_VALUES; i++)
      order[i] = -1;
    for (int i = 0; i < spilled; i++) begin
      int queue [$];
      int parent [DROP_VALUES];
      bit seen [DROP_VALUES];
      int found;
      for (int u = 0; u < DROP_VALUES; u++)
        seen[u] = 1'b0;
      queue.push_back(i);
      found = -1;
      while (queue.size() > 0 && found < 0) begin
        int x;
        x = queue.pop_front();
        for (int j = 0; j < DROP_VALUES && found < 0; j++) begin
          int u;
          u = (j + turn) % DROP_VALUES;
          if (!seen[u] && !drop_seen[slots[x]][val_entry[values[u]]]) begin
            seen[u] = 1'b1;
            parent[u] = x;
            if (holder_of[u] < 0)
              found = u;
            else
              queue.push_back(holder_of[u]);
          end
        end
      end
      while (found >= 0) begin
        int x;
        int previous;
        x = parent[found];
        previous = order[x];
        order[x] = found;
        holder_of[found] = x;
        found = previous;
      end
    end
    for (int i = 0; i < spilled; i++)
      for (int j = 0; j < DROP_VALUES && order[i] < 0; j++) begin
        int u;
        u = (i + j + turn) % DROP_VALUES;
        if (holder_of[u] < 0) begin
          order[i] = u;
          holder_of[u] = i;
        end
      end

    // b1, then one overwrite a group, so that one value at a time is dead
    offer_group(4'b0011, 4'b0010, 20'(regs[order[0]]) << 5, '0, '0, 4'b0001, younger);
    for (int i = 1; i < spilled; i++)
      offer_group(4'b0001, 4'b0001, 20'(regs[order[i]]), '0, '0, '0, first);
    done = 1'b0;
    for (int waited = 0; waited < 40 && !done; waited++) begin
      step();
      done = 1'b1;
      for (int i = 0; i < spilled; i++)
        if (val_loc[values[order[i]]] != L_L2)
          done = 1'b0;
    end
    if (!done)
      fail("the values of a drop batch were never all spilled");
    wait_answered(younger);

    // both mispredicts while the write ports are held
    ports_held = 2'b11;
    k_filler = 1'b1;
    force_mispredict_seq = younger;
    run(1 + turn % 2);
    force_mispredict_seq = older;
    run(2);
    for (int i = 0; i < spilled; i++) begin
      int s;
      int e;
      s = val_slot[values[order[i]]];
      e = val_entry[values[order[i]]];
      if (model.record[s].valid && model.record[s].pending && model.record[s].former == 6'(e)) begin
        if (model.ck_free[tag][e]) begin
          drop_unseen++;
        end else if (!drop_seen[s][e]) begin
          drop_seen[s][e] = 1'b1;
          drop_pairs++;
        end
      end
    end
    run(2);
    ports_held = '0;
    k_filler = 1'b0;
    hold_reads = 1'b0;
    drop_batches++;
  endtask

  // One epoch: the registers on the entries that miss the most pairs are
  // written again first, so that those entries come free. Each turn then
  // drops a batch from the lowest rows with commits flowing, and batches
  // from the rows above the old values of the filler register, which stay
  // in L2 while commits are held.
  task automatic drop_epoch(input int epoch, input int turns, input int cycles_end);
    int  regs [DROP_VALUES];
    int  holder_regs [DROP_HOLDERS];
    go_directed();

    // entries that miss the most pairs come free as the lowest ones: with
    // spills off and commits held, their registers and those of the highest
    // entries are written again, onto every free entry below them
    if (epoch > 0) begin
      int wanted [$];
      int highest;
      int below;
      logic [31:0] again;
      // With sixteen entries free, the six highest never come low enough
      // in the free list for a batch, so they are left out.
      for (int n = 0; n < DROP_VALUES; n++) begin
        int best;
        best = -1;
        for (int e = 0; e < N - 6; e++)
          if (l1_owner[e] >= 0 && drop_missing(e) > 0 && !(e inside {wanted})
              && (best < 0 || drop_missing(e) > drop_missing(best)))
            best = e;
        if (best >= 0)
          wanted.push_back(best);
      end
      highest = -1;
      foreach (wanted[i])
        if (wanted[i] > highest)
          highest = wanted[i];
      below = 0;
      for (int e = 0; e < highest; e++)
        below += model.free_list[e];
      again = '0;
      foreach (wanted[i])
        again[val_lreg[l1_owner[wanted[i]]]] = 1'b1;
      for (int e = N - 1; e >= 0 && $countones(again) < below && $countones(again) < 16; e--)
        if (l1_owner[e] >= 0 && !(e inside {wanted}))
          again[val_lreg[l1_owner[e]]] = 1'b1;
      axi_write(12'h004, 32'd0, 2'b00);
      hold_commit = 1'b1;
      write_regs(again);
      hold_commit = 1'b0;
      quiesce(2000);
      axi_write(12'h004, 32'd63, 2'b00);
    end
    for (int i = 0; i < DROP_VALUES + DROP_HOLDERS; i++) begin
      int r;
      r = (7 * epoch + i) % 31;
      if (i < DROP_VALUES)
        regs[i] = r;
      else
        holder_regs[i - DROP_VALUES] = r;
    end
    for (int turn = 0; turn < turns && cyc < cycles_end; turn++) begin
      int holders;
      int earlier;
      earlier = drop_pairs;
      hold_resolve = 1'b1;
      holders = 0;
      for (int k = 1; k <= DROP_HOLDERS; k++)
        if (drop_score(k, 0) > drop_score(holders, 0))
          holders = k;
      if (drop_score(holders, 0) >= DROP_VALUES)
        drop_batch(regs, holder_regs, holders, turn, 1'b0);

      // rows above, each batch over the fillers of its own entries
      hold_commit = 1'b1;
      while (free_slots() >= 2 * DROP_VALUES && cyc < cycles_end) begin
        holders = 0;
        for (int k = 1; k <= DROP_HOLDERS && free_slots() >= DROP_VALUES + k + 2; k++)
          if (drop_score(k, DROP_VALUES + k) > drop_score(holders, DROP_VALUES + holders))
            holders = k;
        if (drop_score(holders, DROP_VALUES + holders) >= DROP_VALUES)
          drop_batch(regs, holder_regs, holders, turn, 1'b1);
        else
          drop_filler_step();
      end
      if (free_slots() >= DROP_VALUES + 2 && drop_score(0, DROP_VALUES) > 0)
        drop_batch(regs, holder_regs, 0, turn, 1'b1);
      hold_commit = 1'b0;
      quiesce(2000);
      if (drop_pairs - earlier < DROP_VALUES / 2)
        break;
    end
    hold_resolve = 1'b0;
  endtask

  task automatic pending_drops();
    int slots;
    int groups;
    int cycles_end;
    go_directed();
    cycles_end = cyc + 25000;
    cycle_limit = cyc + 35000;
    axi_write(12'h004, 32'd63, 2'b00);
    for (int epoch = 0; epoch < 24 && cyc < cycles_end; epoch++)
      drop_epoch(epoch, 12, cycles_end);
    slots = 0;
    groups = 0;
    for (int s = 0; s < 64; s++) begin
      bit seen;
      seen = 1'b0;
      for (int e = 0; e < N; e++)
        seen |= drop_seen[s][e];
      slots += seen;
      expect_seen(seen, $sformatf("a pending record dropped from slot %0d", s));
    end
    for (int g = 0; g < N / 8; g++) begin
      bit seen;
      seen = 1'b0;
      for (int s = 0; s < 64; s++)
        for (int e = 8 * g; e < 8 * g + 8; e++)
          seen |= drop_seen[s][e];
      groups += seen;
      expect_seen(seen, $sformatf("a pending record dropped with a former entry from %0d to %0d", 8 * g, 8 * g + 7));
    end
    $display("pending records dropped: %0d slot-entry pairs of %0d in %0d batches, every slot %0d of 64, every group of eight %0d of %0d; %0d drops on an entry free in the checkpoint",
             drop_pairs, 64 * N, drop_batches, slots, groups, N / 8, drop_unseen);
  endtask

  // BRANCH SEQUENCES
  // With nothing resolved, rename stops after exactly 32 branches and goes
  // on by one when the oldest resolves.
  task automatic unresolved_window();
    int  first;
    int  accepted;
    int  oldest_branch;
    bit  taken;
    go_directed();
    hold_resolve = 1'b1;
    accepted = 0;
    oldest_branch = next_seq;
    taken = 1'b1;
    while (taken && accepted < 40) begin
      try_group(4'b0001, '0, '0, '0, '0, 4'b0001, 30, first, taken);
      accepted += taken;
    end
    if (accepted != 32 || unresolved_branches() != 32)
      fail($sformatf("rename took %0d branches with none resolved, not 32", accepted));
    force_resolve_seq = oldest_branch;
    try_group(4'b0001, '0, '0, '0, '0, 4'b0001, 10, first, taken);
    if (!taken)
      fail("rename did not go on when the oldest branch resolved");
    hold_resolve = 1'b0;
  endtask

  // The oldest branch stays unresolved while every younger one resolves:
  // the distance of the tags, not the number of unresolved branches, stops
  // rename.
  task automatic tag_distance_window();
    int  first;
    int  oldest_branch;
    int  stalled;
    bit  taken;
    go_directed();
    hold_resolve = 1'b1;
    offer_branch(oldest_branch);
    taken = 1'b1;
    for (int i = 0; i < 40 && taken; i++) begin
      try_group(4'b0001, '0, '0, '0, '0, 4'b0001, 30, first, taken);
      if (taken) begin
        wait_answered(first);
        force_resolve_seq = first;
        step();
      end
    end
    stalled = 0;
    for (int i = 0; i < 20; i++) begin
      step();
      if (!d_rn_ready && unresolved_branches() == 1)
        stalled++;
    end
    if (taken || stalled < 20)
      fail("rename went on with 32 tags outstanding behind one unresolved branch");
    force_resolve_seq = oldest_branch;
    try_group(4'b0001, '0, '0, '0, '0, 4'b0001, 10, first, taken);
    if (!taken)
      fail("rename did not go on when the oldest branch resolved");
    hold_resolve = 1'b0;
  endtask

  // A value written at tag e is left alone while 40 branches resolve; then
  // a branch 40 tags later mispredicts after overwriting it. Its start tag
  // reads as younger than the branch unless it is settled.
  task automatic wrapped_tags(input bit spilled);
    int  first;
    int  b;
    int  v;
    logic [5:0] epoch;
    go_directed();
    axi_write(12'h008, spilled ? 32'h1 : 32'h0, 2'b00);
    axi_write(12'h004, 32'd63, 2'b00);
    epoch = fe_next_tag;
    write_regs(32'h0010_0000);
    v = prod_map[20];
    for (int i = 0; i < 40; i++)
      offer_group(4'b0011, 4'b0001, 20'd21, 8'b0000_0100, 40'd21 << 10, 4'b0010, first);
    hold_resolve = 1'b1;
    offer_branch(b);
    if (6'(ins_tag[b] - epoch) <= 6'd32)
      fail($sformatf("the branch of tag %0d is only %0d tags after the value", ins_tag[b], 6'(ins_tag[b] - epoch)));
    write_regs(32'h0010_0000);
    for (int waited = 0; waited < 100 && spilled && val_loc[v] != L_L2; waited++)
      step();
    if (spilled && val_loc[v] != L_L2)
      fail("the value of the old tag was never spilled");
    wait_answered(b);
    force_mispredict_seq = b;
    run(12);
    hold_resolve = 1'b0;
    offer_group(4'b0001, '0, '0, 8'b0000_0001, 40'd20, '0, first);
    run(12);
    if (val_loc[v] != L_L1 || l1_owner[val_entry[v]] != v)
      fail($sformatf("value %0d of the old tag did not come back to its entry", v));
    axi_write(12'h008, 32'h1, 2'b00);
  endtask

  // RANGE SEQUENCES
  // Rows are compared at a mispredict whose branch and end tag lie on
  // different sides of the wrap of oldest. Spills are off while the rows are
  // set up, so that every value is still in L1 at the compare; they are
  // switched on after it, and a row that the compare left closed is then
  // spilled as dead, while a reopened one stays.
  int          range_reopened = 0;     // end tag across the wrap, younger than the branch
  int          range_closed = 0;       // end tag across the wrap, not younger
  bit          range_row_reopened [N];
  bit          range_row_closed [N];
  int          range_bit4 [2][2];      // by bit 4 of the end tag equal to that of oldest, and reopened
  int          landing_at_oldest = 0;  // copy-back landed as oldest reached its start tag
  int          landing_before_oldest = 0;

  // Oldest and next_tag both reach `tag`, every branch before it resolved.
  task automatic move_oldest(input logic [5:0] tag);
    int branch;
    hold_resolve = 1'b0;
    while (fe_next_tag != tag)
      offer_branch(branch);
    for (int waited = 0; waited < 300 && model.oldest != tag; waited++)
      step();
    if (model.oldest != tag)
      fail($sformatf("oldest stays at %0d, not %0d, with every branch resolved", model.oldest, tag));
  endtask

  // Classify the rows in the compare cycle of the mispredict just forced.
  // An unsettled end tag counts when it lies across the wrap from the branch
  // and its row is not freed by its start tag.
  task automatic note_range_compare();
    logic [5:0] b;
    logic [5:0] o;
    logic [5:0] n;
    for (int waited = 0; waited < 4 && !model.mp1_valid; waited++)
      step();
    if (!model.mp1_valid) begin
      fail("the forced mispredict never reached its compare cycle");
      return;
    end
    b = model.mp1_tag;
    o = model.oldest;
    n = model.next_tag;
    for (int e = 0; e < N; e++) begin
      logic [5:0] s;
      logic [5:0] t;
      bit start_young;
      bit end_young;
      if (!model.row[e].valid || !model.row[e].overwritten)
        continue;
      s = model.row[e].start_tag;
      t = model.row[e].end_tag;
      if (model.row[e].end_settled || t == o || 6'(t - o) > 6'(n - o))
        continue;
      start_young = !model.row[e].start_settled && s != o && 6'(s - o) <= 6'(n - o) && 6'(s - o) > 6'(b - o);
      if (start_young || (t < o) == (b < o))
        continue;
      end_young = 6'(t - o) > 6'(b - o);
      range_bit4[t[4] == o[4]][end_young]++;
      if (end_young) begin
        range_reopened++;
        range_row_reopened[e] = 1'b1;
      end else begin
        range_closed++;
        range_row_closed[e] = 1'b1;
      end
      if (trace_entry == 98)
        $display("trace %0d: row %0d end %0d, branch %0d, oldest %0d: %s", cyc, e, t, b, o,
                 end_young ? "reopened" : "kept closed");
    end
  endtask

  // After the compare, dead rows go to L2 and the restored registers are read.
  task automatic spill_after_compare(input logic [31:0] regs);
    run(3);
    axi_write(12'h008, 32'h1, 2'b00);
    run(12);
    hold_resolve = 1'b0;
    read_regs(regs);
    run(8);
  endtask

  // With spills off, `regs` are written into every free entry, the last
  // register into the highest one, and committed there.
  task automatic lift_registers(input logic [31:0] regs);
    axi_write(12'h008, 32'h0, 2'b00);
    axi_write(12'h004, 32'd63, 2'b00);
    write_regs(regs);
    quiesce(3000);
  endtask

  // The committed values of `regs` are overwritten at a tag past the wrap,
  // and a branch before the wrap mispredicts: their rows must reopen.
  task automatic reopen_across_wrap(input logic [5:0] oldest_tag, input int end_offset, input int branch_offset,
                                    input logic [31:0] regs);
    int branches [32];
    go_directed();
    lift_registers(regs);
    move_oldest(oldest_tag);
    hold_resolve = 1'b1;
    for (int j = 0; j < end_offset; j++)
      offer_branch(branches[j]);

    // overwrites past the wrap
    write_regs(regs);
    wait_answered(next_seq - 1);
    force_mispredict_seq = branches[branch_offset];
    note_range_compare();
    spill_after_compare(regs);
  endtask

  // `regs` are written after the first branch and again `end_offset` tags
  // later, still before the wrap, and a branch past the wrap mispredicts:
  // the rows of the committed values and of the first writes stay closed.
  // Up to six registers, because the branches after the second writes need
  // four free entries.
  task automatic closed_across_wrap(input logic [5:0] oldest_tag, input int end_offset, input int branch_offset,
                                    input logic [31:0] lifted, input logic [31:0] regs);
    int branches [32];
    go_directed();
    lift_registers(lifted);
    move_oldest(oldest_tag);
    hold_resolve = 1'b1;
    offer_branch(branches[0]);
    write_regs(regs);
    for (int j = 1; j <= end_offset; j++)
      offer_branch(branches[j]);
    write_regs(regs);

    // branches up to the one past the wrap
    for (int j = end_offset + 1; j <= branch_offset; j++)
      offer_branch(branches[j]);
    wait_answered(next_seq - 1);
    force_mispredict_seq = branches[branch_offset];
    note_range_compare();
    spill_after_compare(regs);
  endtask

  function automatic int rows_marked(input bit marks [N]);
    int total;
    total = 0;
    for (int e = 0; e < N; e++)
      total += marks[e];
    return total;
  endfunction

  // Oldest at several tags before the wrap; end tags and branches at
  // several distances on either side of it. The two halves of the registers
  // take turns in the free entries, so the reopened rows, which are the free
  // entries of each turn, cover the bank in three turns. The closed rows are
  // six lifted entries and the lowest free ones.
  task automatic ranges_across_wrap();
    logic [5:0] oldest_tags [8] = '{6'd63, 6'd60, 6'd56, 6'd50, 6'd47, 6'd44, 6'd40, 6'd35};
    for (int i = 0; i < 8; i++) begin
      logic [5:0] x;
      int low;
      x = oldest_tags[i];
      low = 64 - int'(x);
      reopen_across_wrap(x, low + (i * 5) % (31 - low), low - 1 - (i * 3) % low, 32'hffff << (16 * (i % 2)));
    end
    for (int i = 0; i < 8; i++) begin
      logic [5:0] x;
      int low;
      x = i == 0 ? 6'd62 : oldest_tags[i];
      low = 64 - int'(x);
      closed_across_wrap(x, (i * 7) % (low - 1), low + (i * 5) % (31 - low), 32'hffff << (16 * (i % 2)),
                         32'h3f << (16 * (i % 2) + 5 * (2 - i / 2 % 3)));
    end
    $display("end tags compared across the wrap: reopened %0d on %0d rows, kept closed %0d on %0d rows",
             range_reopened, rows_marked(range_row_reopened), range_closed, rows_marked(range_row_closed));
    $display("  by bit 4 of the end tag against oldest: equal %0d reopened, %0d closed; different %0d reopened, %0d closed",
             range_bit4[1][1], range_bit4[1][0], range_bit4[0][1], range_bit4[0][0]);
    expect_seen(range_reopened, "an end tag past the wrap reopened by a branch before it");
    expect_seen(range_closed, "an end tag before the wrap kept closed by a branch past it");
  endtask

  // A value of start tag s is spilled, made live by the mispredict of the
  // branch of tag s, and copied back while the branch of tag s-1 resolves
  // `delay` cycles after the mispredict, so that oldest passes s in the
  // cycle of the landing or next to it. Oldest then goes round the tag space
  // to s-2, and the branch of tag s-1 mispredicts: the value must stay.
  task automatic landing_at_start_tag(input int delay);
    int  older;
    int  b;
    int  v;
    int  landed;
    logic [5:0] start;
    logic [5:0] oldest_seen;
    logic [5:0] oldest_then;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    move_oldest(fe_next_tag);

    // value of start tag s, spilled
    hold_resolve = 1'b1;
    offer_branch(older);
    write_regs(32'h0000_0800);
    v = prod_map[11];
    start = ins_tag[older] + 6'd1;
    offer_branch(b);
    write_regs(32'h0000_0800);
    for (int waited = 0; waited < 100 && val_loc[v] != L_L2; waited++)
      step();
    if (val_loc[v] != L_L2)
      fail("the value of the landing sequence was never spilled");

    // copy-back against the resolve
    wait_answered(b);
    hold_exec = 1'b1;
    force_mispredict_seq = b;
    step();
    run(delay - 1);
    force_resolve_seq = older;
    landed = -1;
    oldest_then = model.oldest;
    for (int waited = 0; waited < 20 && landed < 0; waited++) begin
      oldest_seen = oldest_then;
      step();
      oldest_then = model.oldest;
      for (int k = 0; k < 2; k++)
        if (d_sch_wake_valid[k] && d_sch_wake_name[6*k +: 6] == val_entry[v])
          landed = cyc - 1;
    end
    hold_exec = 1'b0;
    if (landed < 0)
      fail("the value of the landing sequence was never copied back");
    else if (oldest_seen == start)
      landing_at_oldest++;
    else if (oldest_seen == start - 6'd1 && oldest_then == start)
      landing_before_oldest++;
    if (trace_entry == 98)
      $display("trace %0d: landing in cycle %0d, start tag %0d, oldest %0d then %0d", cyc, landed, start,
               oldest_seen, oldest_then);

    // one lap of the tag space
    hold_resolve = 1'b0;
    move_oldest(start - 6'd2);
    hold_resolve = 1'b1;
    offer_branch(older);
    offer_branch(b);
    wait_answered(b);
    force_mispredict_seq = b;
    run(12);
    hold_resolve = 1'b0;
    read_regs(32'h0000_0800);
    write_regs(32'h0000_0700);
    run(8);
    if (val_loc[v] != L_L1 || l1_owner[val_entry[v]] != v)
      fail($sformatf("value %0d, landed with start tag %0d, did not stay in its entry", v, start));
  endtask

  task automatic landings_at_start_tag();
    for (int delay = 1; delay <= 4; delay++)
      landing_at_start_tag(delay);
    $display("copy-backs landed as oldest reached their start tag %0d, one cycle before %0d",
             landing_at_oldest, landing_before_oldest);
    expect_seen(landing_at_oldest, "a copy-back landing in the cycle in which oldest reaches its start tag");
    expect_seen(landing_before_oldest, "a copy-back landing in the cycle before oldest reaches its start tag");
  endtask

  // RUNS
  task automatic test_random();
    k_mispredict = 25;
    k_exception = 4;
    k_axi = 30;
    run(2200);
  endtask

  // Four reads through the bank in every cycle of the window: the scheduler
  // leaves a port idle only where a spill waits for one, and holds its
  // releases back until the window ends. Groups are full and few operations
  // write a register, so that the 16 entries above the committed map carry
  // enough waiting consumers to keep the ports busy while rename stops after
  // a mispredict, and a mispredict takes the youngest unresolved branch.
  task automatic test_workload();
    k_workload = 1'b1;
    k_filler = 1'b1;
    k_offer = 1000;
    k_offer_blind = 0;
    k_ops = 4;
    k_ops_min = 4;
    k_holes = 0;
    k_src = 900;
    k_dst = 150;
    k_branch = 950;
    k_resolve = 1000;
    k_resolve_oldest = 900;
    k_mispredict = 30;
    k_commit = 1000;
    k_idle_port = 0;
    k_release_late = 0;
    axi_write(12'h008, 32'h3, 2'b00);
    axi_read(12'h008, 2'b00, 1'b1, 32'h3);
    run(300);
    measure_from = cyc;
    measure_to = cyc + 2000;
    run(2000);
    $display("FIGURE l1_reads_per_cycle %0.3f", real'(reads_counted) / real'(cycles_counted));
    $display("window of %0d cycles: %0d reads (%0d of them spills), %0d cycles with both writes, %0d groups with a branch",
             cycles_counted, reads_counted, spill_reads_counted, write_pairs_counted, checkpoint_groups_counted);
    axi_read(12'h008, 2'b00, 1'b1, 32'h3);
    k_workload = 1'b0;
    k_filler = 1'b0;
    axi_write(12'h008, 32'h1, 2'b00);
  endtask

  // Mispredict storms with many spills, wrong-path results and late
  // releases, then nested mispredicts over live sets, the copy-back rate of
  // a split live set and a full L2 after all the copy-backs.
  task automatic test_mispredict();
    axi_write(12'h004, 32'd24, 2'b00);
    k_mispredict = 120;
    k_resolve = 350;
    k_resolve_oldest = 300;
    k_wrong_path = 900;
    k_release_late = 800;
    k_release_delay = 60;
    run(1600);
    for (int delay = 1; delay <= 6; delay++)
      nested_mispredict(delay, 32'h0000_000f << (4 * (delay % 3)), 32'h0f00_0000 >> (4 * (delay % 3)));
    // Both sets in bank 0 alone, their records alternating in pairs. Lane 0
    // holds its records of ranks t-4 and t-3 in cycle t, so the compare of
    // the older branch finds it with two older records (delay 3), one of
    // each (4 and 6) or two newer ones (5).
    for (int delay = 3; delay <= 6; delay++)
      nested_mispredict(delay, 32'h00ff_0000, 32'hff00_0000, 1'b1);
    overwrite_between(2, 32'h000f_0000);
    copyback_pairs();
    fill_l2();
    for (int k = 0; k < 5; k++)
      expect_seen(model.cov_spill_cancel_mp[k], $sformatf("a mispredict while a spill is in stage s%0d", k));
    expect_seen(model.cov_cb_dropped, "a copy-back dropped by an older mispredict");
    expect_seen(wb_squashed[0], "a result of a squashed instruction in cycle 0");
    expect_seen(wb_squashed[1], "a result of a squashed instruction in cycle 1");
    expect_seen(flushes_with_releases, "a restart of rename with eight releases outstanding");
    expect_seen(pair_checks, "a split live set landing in pairs");
    expect_seen(model.cov_mp_two[0], "a compare that keeps both records of a lane");
    expect_seen(model.cov_mp_two[1], "a compare that drops both records of a lane");
    expect_seen(model.cov_mp_two[2], "a compare that drops one of the two records of a lane");
    if (wakes_seen <= 64)
      fail($sformatf("only %0d copy-backs, not more than 64", wakes_seen));
    overwrite_between(1, 32'h0000_00f0);
  endtask

  // Exception walks at random, with and without a mispredict first, over
  // few registers so that undo steps often restore a value that the next
  // step undoes; then walks after wrapped tags, undo steps that free
  // entries with pending copy-backs, and restores through recent moves.
  task automatic test_exception();
    axi_write(12'h004, 32'd30, 2'b00);
    k_exception = 40;
    k_mispredict = 20;
    k_lregs = 6;
    k_lag0 = 200;
    run(1600);
    k_lregs = 32;
    exception_after_wrap(1'b0);
    exception_after_wrap(1'b1);
    one_bank_live_set();
    undo_frees_pending();
    for (int offset = 0; offset < 8; offset++)
      for (int steps = 1; steps <= 2; steps++)
        undo_through_move(offset, steps);
    expect_seen(walks - walks_after_mispredict, "a walk with no mispredict first");
    expect_seen(walks_after_mispredict, "a walk after a mispredict");
    expect_seen(model.cov_undo_l2 - model.cov_undo_moved, "an undo step that names a slot");
    expect_seen(model.cov_undo_moved, "an undo step that restores through a recent move");
    expect_seen(model.cov_undo_free_pending, "an undo step that frees an entry with a pending copy-back");
    expect_seen(model.cov_undo_pending_two, "an undo step that makes a record pending while a lane holds two");
    expect_seen(model.cov_held_free[0][1][3] + model.cov_held_free[0][2][3] + model.cov_held_free[0][3][3]
                + model.cov_held_free[1][1][3] + model.cov_held_free[1][2][3] + model.cov_held_free[1][3][3],
                "an undo step that frees a record that a lane holds");
    expect_seen(model.cov_held_free[0][0][2], "a free through a recent move of the record that a lane would pick");
    expect_seen(model.cov_one_bank_set, "a live set in one bank");
    expect_seen(model.cov_redirect_pending, "a free redirected to a pending record");
  endtask

  // The window of 32 tags: all unresolved, then only the oldest, then a
  // value older than 40 resolved tags; random traffic in between resolves
  // out of order.
  task automatic test_branches();
    k_branch = 900;
    k_resolve = 600;
    k_resolve_oldest = 50;
    k_mispredict = 15;
    run(1000);
    unresolved_window();
    tag_distance_window();
    wrapped_tags(1'b0);
    wrapped_tags(1'b1);
    ranges_across_wrap();
    landings_at_start_tag();
  endtask

  // Releases held back for many cycles behind storms of mispredicts, so
  // that they reach entries reallocated or restored in between.
  task automatic test_release();
    axi_write(12'h004, 32'd24, 2'b00);
    k_mispredict = 90;
    k_resolve = 400;
    k_resolve_oldest = 300;
    k_release_late = 800;
    k_release_delay = 60;
    run(2400);
    release_after_restore();
    expect_seen(release_reuse, "a release that reaches its entry under a new owner");
    expect_seen(release_restored, "a release that reaches its entry after a restore");
    expect_seen(flushes_with_releases, "a restart of rename with eight releases outstanding");
    pending_drops();
  endtask

  // Each reset alone in mid-traffic, and traffic in the first cycle after it.
  task automatic test_reset();
    logic [63:0] data;
    int earlier;
    k_mispredict = 25;
    k_exception = 4;
    run(400);
    core_noise = 1'b1;
    core_reset(3);
    data = rand64();
    probe_port = 0;
    probe_entry = 6'd9;
    extra_wb_port = 1;
    extra_wb_at = cyc + 1;
    extra_wb_entry = 6'd9;
    // the first cycle out of reset carries a read and a result
    extra_wb_data = data;
    val_data[commit_map[9]] = data;
    step();
    if (d_rn_ready)
      fail("rn_ready is high in the first cycle after the core reset");
    step();
    if (!d_rn_ready)
      fail("rn_ready is low in the second cycle after the core reset");
    run(400);
    axi_write(12'h004, 32'd20, 2'b00);
    axi_write(12'h008, 32'h3, 2'b00);
    axi_queue(1'b0, 12'h018, '0, 2'b00, 1'b0, '0);
    for (int waited = 0; waited < 20 && ax_active < 0; waited++)
      step();
    earlier = ax_aborted;
    control_reset(4);
    if (ax_aborted == earlier)
      fail("the control reset met no transfer in flight");
    axi_read(12'h004, 2'b00, 1'b1, 32'd8);
    axi_read(12'h008, 2'b00, 1'b1, 32'h1);
    run(400);
  endtask

  // Every register of the control port, in every order of address and data,
  // back to back, during a core reset, and the event counters against the
  // bench's own counts.
  task automatic test_axi();
    int moves_before;
    int wakes_before;
    ax_order_next = 0;
    axi_read(12'h000, 2'b00, 1'b1, 32'h5052_4600 + 32'(N));
    axi_write(12'h000, 32'h0, 2'b00);
    axi_read(12'h000, 2'b00, 1'b1, 32'h5052_4600 + 32'(N));
    axi_write(12'h004, 32'hffff_ffe5, 2'b00);
    axi_read(12'h004, 2'b00, 1'b1, 32'h25);
    axi_write(12'h008, 32'hffff_fffe, 2'b00);
    axi_read(12'h008, 2'b00, 1'b1, 32'h2);
    axi_write(12'h008, 32'h1, 2'b00);
    axi_read(12'h008, 2'b00, 1'b1, 32'h1);
    axi_read(12'h010, 2'b00, 1'b1, 32'h0);
    axi_read(12'h014, 2'b00, 1'b1, 32'h0);
    axi_write(12'h010, 32'h8000_0000, 2'b00);
    axi_write(12'h014, 32'h0, 2'b00);
    for (int a = 12'h00c; a < 12'h040; a += 12'h014)
      axi_read(12'(a), 2'b00, 1'b1, 32'h0);
    axi_read(12'hffc, 2'b00, 1'b1, 32'h0);
    axi_write(12'h804, 32'h3f, 2'b00);
    axi_write(12'hffc, 32'hffff_ffff, 2'b00);
    axi_read(12'h004, 2'b00, 1'b1, 32'h25);

    // counters, with spills in consecutive cycles and in pairs
    quiesce(3000);
    axi_write(12'h004, 32'd30, 2'b00);
    axi_write(12'h018, 32'h0, 2'b00);
    axi_write(12'h01c, 32'h0, 2'b00);
    moves_before = moves_seen;
    wakes_before = wakes_seen;
    hold_offer = 1'b0;
    k_offer = 700;
    k_mispredict = 80;
    k_resolve = 400;
    k_resolve_oldest = 300;
    k_commit = 700;
    k_wb = 700;
    run(1200);
    quiesce(3000);
    axi_read(12'h018, 2'b00, 1'b1, 32'(moves_seen - moves_before));
    axi_read(12'h01c, 2'b00, 1'b1, 32'(wakes_seen - wakes_before));

    // back to back
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2)
        axi_queue(1'b1, 12'h004, 32'(10 + i), 2'b00, 1'b0, '0);
      else
        axi_queue(1'b0, 12'(4 * (i % 8)), '0, 2'b00, 1'b0, '0);
    end
    for (int waited = 0; waited < 400 && (ax_active >= 0 || ax_head != ax_tail); waited++)
      step();

    // during a core reset
    axi_queue(1'b0, 12'h010, '0, 2'b10, 1'b1, 32'h0);
    axi_queue(1'b0, 12'h018, '0, 2'b10, 1'b1, 32'h0);
    axi_queue(1'b1, 12'h014, 32'h0, 2'b10, 1'b0, '0);
    axi_queue(1'b1, 12'h010, 32'h8000_0000, 2'b10, 1'b0, '0);
    axi_queue(1'b1, 12'h004, 32'd33, 2'b00, 1'b0, '0);
    axi_queue(1'b0, 12'h004, '0, 2'b00, 1'b1, 32'd33);
    axi_queue(1'b0, 12'h000, '0, 2'b00, 1'b1, 32'h5052_4600 + 32'(N));
    axi_queue(1'b0, 12'h01c, '0, 2'b10, 1'b1, 32'h0);
    core_reset(120);
    if (ax_active >= 0 || ax_head != ax_tail)
      fail("control accesses queued during the core reset did not finish inside it");
    axi_read(12'h018, 2'b00, 1'b1, 32'h0);
    axi_read(12'h004, 2'b00, 1'b1, 32'd33);
    ax_order_next = -1;
    k_axi = 200;
    k_mispredict = 25;
    run(600);
  endtask

  // Corruptions of spilled values brought back by mispredicts, on either
  // bank, with PARITY_LOG, PARITY_COUNT and their clears checked.
  task automatic test_parity();
    int older;
    int younger;
    int earlier;
    cycle_limit = 40000;
    go_directed();
    axi_write(12'h004, 32'd63, 2'b00);
    inject_left = 4;
    nested_live_set(32'h0000_00ff, '0, older, younger);
    inject_left = 0;
    force_mispredict_seq = older;
    run(24);
    quiesce(2000);
    if (expected_parity == 0)
      fail("no corrupted value was copied back");
    axi_read(12'h010, 2'b00, 1'b1, first_parity_log);
    axi_read(12'h014, 2'b00, 1'b1, 32'(expected_parity));
    axi_write(12'h010, 32'h7fff_ffff, 2'b00);
    axi_read(12'h010, 2'b00, 1'b1, first_parity_log);
    axi_write(12'h010, 32'h8000_0000, 2'b00);
    axi_read(12'h010, 2'b00, 1'b1, 32'h0);
    axi_write(12'h014, 32'h0, 2'b00);
    axi_read(12'h014, 2'b00, 1'b1, 32'h0);

    // the first error after the clear on bank 1
    first_parity_log = '0;
    earlier = expected_parity;
    go_directed();
    inject_bank = 1;
    inject_left = 3;
    nested_live_set(32'h00ff_0000, '0, older, younger);
    inject_left = 0;
    inject_bank = -1;
    force_mispredict_seq = older;
    run(24);
    quiesce(2000);
    if (expected_parity == earlier || first_parity_log[0] != 1'b1)
      fail("no corrupted value was copied back from bank 1");
    axi_read(12'h010, 2'b00, 1'b1, first_parity_log);
    axi_read(12'h014, 2'b00, 1'b1, 32'(expected_parity - earlier));

    // every error read back from PARITY_LOG on its own, over many entries,
    // registers and slots
    for (int round = 0; round < 96; round++)
      parity_one_by_one(round % 2 ? rand32() | rand32() : rand32() & rand32());
    // every entry logged with registers from both halves, which differ in bit 12
    for (int round = 0; round < 16; round++) begin
      int missing [2];
      missing[0] = 0;
      missing[1] = 0;
      for (int e = 0; e < N; e++)
        for (int h = 0; h < 2; h++)
          missing[h] += !parity_log_half[e][h];
      if (missing[0] + missing[1] == 0)
        break;
      parity_one_by_one((rand32() | rand32()) & (missing[0] >= missing[1] ? 32'h0000_ffff : 32'hffff_0000));
    end
    for (int e = 0; e < N; e++)
      for (int h = 0; h < 2; h++)
        if (!parity_log_half[e][h])
          parity_on_entry(e, 16 * h + 5);
    begin
      int entries;
      int halves;
      int lregs;
      int slots;
      entries = 0;
      halves = 0;
      lregs = 0;
      slots = 0;
      for (int e = 0; e < N; e++) entries += parity_log_entry[e];
      for (int e = 0; e < N; e++) halves += parity_log_half[e][0] + parity_log_half[e][1];
      $display("PARITY_LOG errors of an entry with a register below 16 and from 16 up: %0d of %0d", halves, 2 * N);
      for (int r = 0; r < 32; r++) lregs += parity_log_lreg[r];
      for (int t = 0; t < 64; t++) slots += parity_log_slot[t];
      $display("PARITY_LOG read %0d times with an error, over %0d entries, %0d registers and %0d slots",
               parity_logs_read, entries, lregs, slots);
      for (int e = 0; e < N; e++)
        if (!parity_log_entry[e])
          $display("  no error logged for entry %0d", e);
    end
    axi_write(12'h014, 32'h0, 2'b00);

    // records in error that frees drop, which PARITY_COUNT must leave out
    earlier = expected_parity;
    inject_left = 8;
    free_pending_copybacks(1'b0);
    inject_left = 0;
    quiesce(2000);
    axi_read(12'h014, 2'b00, 1'b1, 32'(expected_parity - earlier));
    expect_seen(model.cov_parity_dropped, "a record in error dropped by a free");
    expect_seen(model.cov_parity_first, "a parity error on a lane's first record");
    expect_seen(model.cov_parity_second, "a parity error on a lane's second record");
    expect_seen(model.cov_parity_pair, "parity errors on both records of a lane");
    expect_seen(model.cov_parity_lanes, "parity errors landing on both lanes in one cycle");
    for (int held = 0; held < 2; held++)
      for (int several = 0; several < 2; several++)
        expect_seen(model.cov_port_wait[held][several], $sformatf("a writeback holding the port for %s while the lane holds %s",
                    several ? "several cycles" : "one cycle", held ? "two records" : "one"));

    // corruptions in random traffic
    axi_write(12'h004, 32'd24, 2'b00);
    hold_offer = 1'b0;
    k_offer = 700;
    k_mispredict = 100;
    k_resolve = 400;
    k_resolve_oldest = 300;
    k_commit = 700;
    k_wb = 700;
    inject_left = 1000;
    run(1500);
    inject_left = 0;
  endtask

  // Every case of the interface note where requests meet on one entry,
  // slot or port, in random traffic and in directed sequences.
  task automatic test_meetings();
    axi_write(12'h004, 32'd30, 2'b00);
    k_mispredict = 60;
    k_wrong_path = 1000;
    k_lag0 = 500;
    k_wb = 800;
    run(1500);
    landing_meetings(0);
    landing_meetings(1);
    free_pending_copybacks(1'b0);
    free_pending_copybacks(1'b1);
    for (int offset = 0; offset < 8; offset++)
      undo_through_move(offset);
    zero_count_requests();
    for (int offset = 0; offset < 8; offset++)
      for (int by_slot = 0; by_slot < 2; by_slot++)
        for (int turn = 0; turn < 2; turn++)
          held_record_frees((offset + turn) % 2, offset, offset / 2 + 5 * turn, by_slot);
    begin
      string stage [4] = '{"c0", "c1", "c2", "its landing cycle"};
      for (int j = 0; j < 2; j++)
        for (int t = 0; t < 4; t++)
          for (int c = 0; c < 2; c++)
            expect_seen(model.cov_held_free[j][t][c], $sformatf("a commit free by %s of a lane's %s record in %s",
                        c == 0 ? "name" : "slot", j == 0 ? "first" : "second", stage[t]));
    end
    expect_seen(model.cov_bypass[0], "a read that takes the result of write port 0");
    expect_seen(model.cov_bypass[1], "a read that takes the result of write port 1");
    expect_seen(model.cov_read_after_write, "a read of an entry written in the cycle of the request");
    expect_seen(model.cov_free_cb_pending, "a free of an entry whose copy-back is pending");
    expect_seen(model.cov_free_cb_in_flight, "a free of an entry whose copy-back is in flight");
    expect_seen(model.cov_slot_free_pending, "a free by slot of a pending record");
    expect_seen(model.cov_redirect_pending, "a free redirected to a pending record");
    expect_seen(wb_squashed[0], "a result of a squashed instruction in cycle 0");
    expect_seen(wb_squashed[1], "a result of a squashed instruction in cycle 1");
    expect_seen(model.cov_spill_cancel_free, "a spill cancelled by a free");
    expect_seen(model.cov_spill_cancel_mp[1] + model.cov_spill_cancel_mp[2], "a spill cancelled by a mispredict");
    expect_seen(model.cov_redirect_now, "a free redirected to a move of the next cycle");
    expect_seen(model.cov_redirect_prev, "a free redirected to a move of its own cycle");
    expect_seen(model.cov_pending_increment_block, "a dead entry kept by an increment in flight");
    expect_seen(model.cov_landing_ready_meet, "a rename that reads the ready bit of a landing entry");
    expect_seen(model.cov_cb_wb_same_entry, "a copy-back and a write of the other port on one entry");
    expect_seen(model.cov_cb_read_meet, "a read of an entry in the cycle its copy-back lands");
    expect_seen(model.cov_release_on_zero, "a release or read of an entry whose count is zero");
  endtask

  // Saturated counts, rename stopped for want of entries, L2 full, and
  // spills under several watermarks and with spills off.
  task automatic test_full();
    int earlier;
    cycle_limit = 80000;
    k_mispredict = 20;
    k_src = 900;
    k_lregs = 8;
    run(800);
    k_lregs = 32;
    saturate_count();
    fill_l1();
    // the drains free by slot on one, two and four commit lanes, and each
    // fill after a drain needs every slot back
    for (int lanes = 1; lanes <= 4; lanes *= 2) begin
      k_commits = lanes;
      fill_l2();
    end
    k_commits = 4;
    go_directed();
    axi_write(12'h004, 32'd0, 2'b00);
    earlier = moves_seen;
    hold_offer = 1'b0;
    k_offer = 700;
    k_mispredict = 20;
    run(500);
    if (moves_seen != earlier)
      fail("values were spilled with WATERMARK at 0");
    axi_write(12'h004, 32'd40, 2'b00);
    run(500);
    axi_write(12'h008, 32'h0, 2'b00);
    earlier = moves_seen;
    run(300);
    if (moves_seen > earlier + 6)
      fail("values were spilled with spill_enable clear");
    axi_write(12'h008, 32'h1, 2'b00);
    for (int turn = 0; turn < 4; turn++)
      for (int bank = 0; bank < 2; bank++)
        for (int row = 0; row <= 24; row += row < 8 ? 8 : 4)
          frees_by_lane(bank, row, turn);
    // rows that the live sets missed, with the lanes turned on
    for (int extra = 0; extra < 32; extra++) begin
      int slot;
      int row;
      slot = -1;
      for (int r = 0; r < 64 && slot < 0; r++)
        for (int q = 0; q < 4; q++)
          if (model.cov_lane_slot[q][r] == 0)
            slot = r;
      if (slot < 0)
        break;
      row = slot / 2 - extra % 8;
      frees_by_lane(slot % 2, row < 8 ? (slot / 2 < 8 ? 0 : 8) : row > 24 ? 24 : row, extra);
    end
    report_sweeps();
    expect_seen(model.cov_saturated, "a count that saturates");
    expect_seen(model.cov_sat_clear, "a saturated count cleared by a free");
    expect_seen(model.cov_no_free_floor, "rename held for want of four free entries");
  endtask

  // Meetings of the two records that a copy-back lane holds.
  task automatic report_lane_records();
    string stage [4] = '{"c0", "c1", "c2", "landing"};
    for (int j = 0; j < 2; j++)
      for (int t = 0; t < 4; t++)
        $display("  %s record in %s freed: by name %0d, by slot %0d, through a move %0d, by an undo step %0d",
                 j == 0 ? "first" : "second", stage[t], model.cov_held_free[j][t][0], model.cov_held_free[j][t][1],
                 model.cov_held_free[j][t][2], model.cov_held_free[j][t][3]);
    $display("  undo steps that make a record pending while a lane holds two %0d", model.cov_undo_pending_two);
    $display("  compares while a lane holds two: both kept %0d, both dropped %0d, one of each %0d",
             model.cov_mp_two[0], model.cov_mp_two[1], model.cov_mp_two[2]);
    $display("  parity errors landed on a first record %0d, a second %0d, both of a lane %0d, both lanes in a cycle %0d; dropped in error %0d",
             model.cov_parity_first, model.cov_parity_second, model.cov_parity_pair, model.cov_parity_lanes,
             model.cov_parity_dropped);
    $display("  waits for a writeback with one record held: one cycle %0d, several %0d; with two: one cycle %0d, several %0d",
             model.cov_port_wait[0][0], model.cov_port_wait[0][1], model.cov_port_wait[1][0], model.cov_port_wait[1][1]);
    $display("  compares that make a live set of four or more in one bank %0d", model.cov_one_bank_set);
  endtask

  task automatic report();
    $display("run %s seed %0d: %0d cycles, %0d instructions, %0d mispredicts, %0d walks",
             test_name, seed, cyc, next_seq, mispredicts, walks);
    $display("  moves %0d, copy-backs %0d (%0d in pairs), parity errors %0d, late releases %0d (%0d after reuse)",
             moves_seen, wakes_seen, double_wakes, parity_seen, releases_late, release_reuse);
    $display("  redirects %0d+%0d, spill cancels by mispredict %0d/%0d/%0d/%0d/%0d, by free %0d, saturated %0d, L2 full %0d",
             model.cov_redirect_now, model.cov_redirect_prev, model.cov_spill_cancel_mp[0], model.cov_spill_cancel_mp[1],
             model.cov_spill_cancel_mp[2], model.cov_spill_cancel_mp[3], model.cov_spill_cancel_mp[4],
             model.cov_spill_cancel_free, model.cov_saturated, model.cov_l2_full_wait);
    $display("  control accesses %0d (%0d aborted), flushes past five cycles for want of entries or tags %0d, with eight releases out %0d",
             ax_done, ax_aborted, flushes_short, flushes_with_releases);
    $display("  corruptions placed %0d, landed %0d; releases after a restore %0d; wrong-path results %0d+%0d",
             injected, expected_parity, release_restored, wb_squashed[0], wb_squashed[1]);
    $display("  lane cycles in which the rate rule asked for a landing %0d", rate_cycles);
    $display("  end tags across the wrap: reopened %0d, kept closed %0d; copy-backs landing as oldest reaches the start tag %0d, one cycle before %0d",
             range_reopened, range_closed, landing_at_oldest, landing_before_oldest);
    report_lane_records();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("maxerrors=%d", max_errors));
    void'($value$plusargs("trace=%d", trace_entry));
    rng = rng ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    for (int i = 0; i < test_name.len(); i++)
      rng = (rng ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    if (rng == '0) rng = 64'h1;
    next_seq = 0;
    bench_core_reset();
    bench_started = 1'b1;

    // both resets from time zero
    core_noise = 1'b1;
    run(3);
    compare_on = 1'b1;
    run(3);
    ctl_rst_n = 1'b1;
    core_reset(1);
    run(2);
    ctl_up = 1'b1;

    case (test_name)
      "workload":   test_workload();
      "mispredict": test_mispredict();
      "exception":  test_exception();
      "branches":   test_branches();
      "release":    test_release();
      "reset":      test_reset();
      "axi":        test_axi();
      "parity":     test_parity();
      "meetings":   test_meetings();
      "full":       test_full();
      default:      test_random();
    endcase

    final_check();
    report();
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
