// Copy engine: spills to L2, copy records, copy-backs, commit frees and undo steps.
module prf_copy #(
  parameter ENTRIES = 48
) (
  input  wire                  clk,
  input  wire                  rst,

  // REORDER BUFFER
  input  wire [3:0]            rob_free_valid,
  input  wire [3:0]            rob_free_l2,
  input  wire [23:0]           rob_free_name,
  output wire [1:0]            rob_move_valid,
  output wire [11:0]           rob_move_l1_name,
  output wire [11:0]           rob_move_l2_slot,
  input  wire [1:0]            rob_undo_valid,
  input  wire [9:0]            rob_undo_lreg,
  input  wire [11:0]           rob_undo_prev_name,
  input  wire [1:0]            rob_undo_prev_l2,
  input  wire [11:0]           rob_undo_name,
  output wire                  rob_parity_error,

  // SCHEDULER
  input  wire                  sch_squash_done,
  output wire [1:0]            sch_wake_valid,
  output wire [11:0]           sch_wake_name,

  // CONTROL
  input  wire [5:0]            watermark,
  input  wire                  spill_enable,
  output wire [1:0]            move_event,
  output wire [1:0]            landed_event,
  output wire [1:0]            parity_event,
  output wire [11:0]           parity_slot,
  output wire [9:0]            parity_lreg,
  output wire [11:0]           parity_former,

  // TAGS AND FREE LIST
  input  wire                  compare,
  input  wire [5:0]            compare_tag,
  input  wire [5:0]            oldest,
  input  wire [5:0]            free_count,

  // USAGE ROWS
  input  wire [ENTRIES-1:0]    dead,
  input  wire [5*ENTRIES-1:0]  row_lreg,
  input  wire [6*ENTRIES-1:0]  row_start,
  input  wire [ENTRIES-1:0]    row_start_settled,
  input  wire [6*ENTRIES-1:0]  row_end,
  input  wire [ENTRIES-1:0]    row_end_settled,
  output wire [ENTRIES-1:0]    release_row,
  output wire                  count_clear,
  output wire [ENTRIES-1:0]    vacate_row,
  output wire [ENTRIES-1:0]    restore_row,
  output wire [ENTRIES-1:0]    grant_row,
  output wire [1:0]            land_valid,
  output wire [11:0]           land_name,
  output wire [9:0]            land_lreg,
  output wire [11:0]           land_start,
  output wire [1:0]            land_start_settled,

  // MAP
  output wire [1:0]            undo_map_valid,
  output wire [9:0]            undo_map_lreg,
  output wire [11:0]           undo_map_name,

  // L1 BANK
  output wire [1:0]            spill_req,
  output wire [11:0]           spill_name,
  input  wire [1:0]            spill_grant,
  input  wire [127:0]          spill_data,
  output wire [1:0]            cb_valid,
  output wire [11:0]           cb_name,
  output wire [127:0]          cb_data,
  input  wire [1:0]            cb_landed,

  // L2
  output wire [1:0]            l2_wen,
  output wire [9:0]            l2_waddr,
  output wire [165:0]          l2_wdata,
  output wire [1:0]            l2_ren,
  output wire [9:0]            l2_raddr,
  input  wire [165:0]          l2_rdata
);

  genvar  k;
  genvar  g;

  // INPUT REGISTERS
  reg [3:0]  free_valid_q;
  reg [3:0]  free_l2_q;
  reg [23:0] free_name_q;
  reg [1:0]  undo_valid_q;
  reg [9:0]  undo_lreg_q;
  reg [11:0] undo_prev_q;
  reg [1:0]  undo_prev_l2_q;
  reg [11:0] undo_name_q;
  reg        squash_done_q;
  reg        undo_before_q;               // a step two cycles ago

  always @(posedge clk) begin
    if (rst) begin
      free_valid_q   <= 4'd0;
      free_l2_q      <= 4'd0;
      free_name_q    <= 24'd0;
      undo_valid_q   <= 2'd0;
      undo_lreg_q    <= 10'd0;
      undo_prev_q    <= 12'd0;
      undo_prev_l2_q <= 2'd0;
      undo_name_q    <= 12'd0;
      squash_done_q  <= 1'b0;
      undo_before_q  <= 1'b0;
    end else begin
      free_valid_q   <= rob_free_valid;
      free_l2_q      <= rob_free_l2;
      free_name_q    <= rob_free_name;
      undo_valid_q   <= rob_undo_valid;
      undo_lreg_q    <= rob_undo_lreg;
      undo_prev_q    <= rob_undo_prev_name;
      undo_prev_l2_q <= rob_undo_prev_l2;
      undo_name_q    <= rob_undo_name;
      squash_done_q  <= sch_squash_done;
      undo_before_q  <= |undo_valid_q;
    end
  end

  // SQUASH AND WALK
  // The walk counts as open from a step at the pins, so that no victim is
  // picked in the cycle of the first step.
  reg  squash_open_q;
  wire squash_open;
  wire walk_open;

  assign squash_open = (squash_open_q & ~squash_done_q) | compare | (|undo_valid_q);
  assign walk_open = (|rob_undo_valid) | (|undo_valid_q) | undo_before_q;
  assign count_clear = ~squash_open;

  always @(posedge clk) begin
    if (rst)
      squash_open_q <= 1'b0;
    else
      squash_open_q <= squash_open;
  end

  // RECENT MOVES
  reg [1:0]  move_valid_q;
  reg [11:0] move_name_q;
  reg [11:0] move_slot_q;
  reg [1:0]  move_before_valid_q;
  reg [11:0] move_before_name_q;
  reg [11:0] move_before_slot_q;

  function automatic [6:0] redirect;      // {hit, slot}
    input [5:0] name;
    input [1:0] valid_now;
    input [11:0] name_now;
    input [11:0] slot_now;
    input [1:0] valid_before;
    input [11:0] name_before;
    input [11:0] slot_before;
    integer x;
    begin
      redirect = 7'd0;
      for (x = 0; x < 2; x = x + 1) begin
        if (valid_now[x] && name_now[6*x +: 6] == name)
          redirect = redirect | {1'b1, slot_now[6*x +: 6]};
        if (valid_before[x] && name_before[6*x +: 6] == name)
          redirect = redirect | {1'b1, slot_before[6*x +: 6]};
      end
    end
  endfunction

  // FREE REQUESTS
  // Four commit frees, then the own entries of the two undo steps.
  reg  [5:0]  request_valid;
  reg  [5:0]  request_l1;
  reg  [35:0] request_name;
  reg  [35:0] request_slot;
  reg  [6:0]  moved;
  reg  [5:0]  request_entry;             // frees an L1 entry
  reg  [63:0] release_any;               // padded to every name
  reg  [63:0] slot_release;
  reg  [5:0]  request_named_l1;          // as sent, before the redirect
  reg  [3:0]  move_taken;                // a recent move whose entry a request names
  wire [3:0]  recent_valid;
  wire [23:0] recent_name;
  wire [23:0] recent_slot;

  assign recent_valid = {move_before_valid_q, move_valid_q};
  assign recent_name = {move_before_name_q, move_name_q};
  assign recent_slot = {move_before_slot_q, move_slot_q};

  always @* begin : requests
    integer i;
    integer m;
    integer n;

    release_any = 64'd0;
    slot_release = 64'd0;
    for (i = 0; i < 6; i = i + 1) begin
      if (i < 4) begin
        request_valid[i] = free_valid_q[i];
        request_name[6*i +: 6] = free_name_q[6*i +: 6];
        request_l1[i] = ~free_l2_q[i];
      end else begin
        request_valid[i] = undo_valid_q[i-4];
        request_name[6*i +: 6] = undo_name_q[6*(i-4) +: 6];
        request_l1[i] = 1'b1;
      end
      moved = redirect(request_name[6*i +: 6], move_valid_q, move_name_q, move_slot_q,
                       move_before_valid_q, move_before_name_q, move_before_slot_q);
      request_slot[6*i +: 6] = request_name[6*i +: 6];
      if (request_l1[i] & moved[6]) begin
        request_l1[i] = 1'b0;
        request_slot[6*i +: 6] = moved[5:0];
      end
      request_named_l1[i] = request_valid[i] & (i >= 4 || !free_l2_q[i]);
      request_entry[i] = request_valid[i] & request_l1[i];
    end

    // a redirected free takes the slot straight from the move registers
    for (m = 0; m < 4; m = m + 1) begin
      move_taken[m] = 1'b0;
      for (i = 0; i < 6; i = i + 1)
        move_taken[m] = move_taken[m] | (request_named_l1[i] & (request_name[6*i +: 6] == recent_name[6*m +: 6]));
      move_taken[m] = move_taken[m] & recent_valid[m];
    end

    for (n = 0; n < 64; n = n + 1) begin
      for (i = 0; i < 6; i = i + 1)
        release_any[n] = release_any[n] | (request_entry[i] & (request_name[6*i +: 6] == n[5:0]));
      for (i = 0; i < 4; i = i + 1)
        slot_release[n] = slot_release[n] | (free_valid_q[i] & free_l2_q[i] & (free_name_q[6*i +: 6] == n[5:0]));
      for (m = 0; m < 4; m = m + 1)
        slot_release[n] = slot_release[n] | (move_taken[m] & (recent_slot[6*m +: 6] == n[5:0]));
    end
  end

  // COPY RECORDS
  reg  [63:0]  rec_valid_q;
  reg  [63:0]  rec_pending_q;
  reg  [383:0] rec_former_q;
  reg  [383:0] rec_start_q;
  reg  [63:0]  rec_start_settled_q;
  reg  [383:0] rec_end_q;
  reg  [63:0]  rec_end_settled_q;

  // UNDO STEPS
  // An undo step names its previous mapping in L1, or a record in L2 whose
  // former entry becomes pending; step 0 is applied before step 1.
  reg  [1:0]  undo_l1;
  reg  [11:0] undo_slot;
  reg  [11:0] undo_former;
  reg  [11:0] map_name;
  reg  [63:0] restore_any;
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [63:0] grant_undo;                // padded to every name
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [63:0] pending_undo;
  reg  [63:0] cancel_undo;
  reg  [6:0]  prev_moved;

  always @* begin : undo_steps
    integer i;

    restore_any = 64'd0;
    grant_undo = 64'd0;
    pending_undo = 64'd0;
    cancel_undo = 64'd0;
    for (i = 0; i < 2; i = i + 1) begin
      prev_moved = redirect(undo_prev_q[6*i +: 6], move_valid_q, move_name_q, move_slot_q,
                            move_before_valid_q, move_before_name_q, move_before_slot_q);
      undo_l1[i] = ~undo_prev_l2_q[i] & ~prev_moved[6];
      undo_slot[6*i +: 6] = undo_prev_l2_q[i] ? undo_prev_q[6*i +: 6] : prev_moved[5:0];
      undo_former[6*i +: 6] = rec_former_q[6*undo_slot[6*i +: 6] +: 6];
      map_name[6*i +: 6] = undo_l1[i] ? undo_prev_q[6*i +: 6] : undo_former[6*i +: 6];
      if (undo_valid_q[i] & undo_l1[i])
        restore_any[undo_prev_q[6*i +: 6]] = 1'b1;
      // Step 1 can free the entry that step 0 makes pending, also when its
      // name is redirected to a recent move. The record is then freed and the
      // entry gets no row, since a grant would win over the free.
      if (undo_valid_q[i] & ~undo_l1[i]) begin
        if (i == 0 && undo_valid_q[1] && undo_name_q[11:6] == undo_former[5:0])
          cancel_undo[undo_slot[5:0]] = 1'b1;
        else begin
          grant_undo[undo_former[6*i +: 6]] = 1'b1;
          pending_undo[undo_slot[6*i +: 6]] = 1'b1;
        end
      end
    end
  end

  assign restore_row = restore_any[ENTRIES-1:0];
  assign undo_map_valid = undo_valid_q;
  assign undo_map_lreg = undo_lreg_q;
  assign undo_map_name = map_name;

  // RECORD COMPARE
  wire [511:0] former_low;               // record r in bits 8r+7:8r
  wire [511:0] former_high;
  wire        branch_wrapped;
  reg  [63:0] rec_live;
  reg  [63:0] rec_dropped;               // freed by the compare
  reg  [63:0] rec_cancelled;             // pending, former entry freed
  reg  [63:0] rec_released;              // by the ROB and undo frees
  reg  [63:0] rec_freed;                 // by requests, outside the compare
  reg         start_younger;
  reg         end_younger;

  assign branch_wrapped = compare_tag < oldest;

  // A tag is younger than the branch when it lies further from oldest. Tags
  // on the same side of oldest as the branch compare directly; of the others,
  // only those below oldest have wrapped past the branch.
  function automatic younger;
    input [5:0] tag;
    input [5:0] branch;
    input [5:0] base;
    input       wrapped;
    begin
      younger = ((tag < base) == wrapped) ? (tag > branch) : (tag < base);
    end
  endfunction

  always @* begin : record_compare
    integer r;
    integer q;

    for (r = 0; r < 64; r = r + 1) begin
      start_younger = ~rec_start_settled_q[r] & younger(rec_start_q[6*r +: 6], compare_tag, oldest, branch_wrapped);
      end_younger = ~rec_end_settled_q[r] & younger(rec_end_q[6*r +: 6], compare_tag, oldest, branch_wrapped);
      rec_dropped[r] = compare & rec_valid_q[r] & start_younger;
      rec_live[r] = compare & rec_valid_q[r] & ~rec_pending_q[r] & ~start_younger & end_younger;
      rec_cancelled[r] = 1'b0;
      for (q = 0; q < 6; q = q + 1)
        rec_cancelled[r] = rec_cancelled[r] | (request_entry[q] & (request_name[6*q +: 6] == rec_former_q[6*r +: 6]));
      rec_cancelled[r] = rec_cancelled[r] & rec_valid_q[r] & rec_pending_q[r];
      rec_released[r] = (rec_valid_q[r] & slot_release[r]) | rec_cancelled[r];
      rec_freed[r] = rec_released[r] | cancel_undo[r];
    end
  end

  // GRANT AND DROP PLANES
  // Every live record gives its former entry a row at once, and every
  // pending record that the compare frees takes its row away. A pending
  // record freed by its slot frees its former entry as well.
  wire [ENTRIES-1:0] grant_compare;
  wire [ENTRIES-1:0] drop_compare;
  wire [ENTRIES-1:0] release_former;
  wire [63:0]        slot_freed_pending;

  assign slot_freed_pending = rec_valid_q & rec_pending_q & slot_release;

  // Each record's former entry is decoded in two groups of three bits. The
  // event of each plane gates the high group once per record, so that every
  // plane line is an OR of 64 two-input terms.
  wire [511:0] grant_high;
  wire [511:0] drop_high;
  wire [511:0] release_high;
  wire [63:0]  drop_event;

  assign drop_event = rec_dropped & rec_pending_q;

  generate
    for (k = 0; k < 64; k = k + 1) begin : record_decode
      assign former_low[8*k +: 8] = 8'd1 << rec_former_q[6*k +: 3];
      assign former_high[8*k +: 8] = 8'd1 << rec_former_q[6*k+3 +: 3];
      assign grant_high[8*k +: 8] = {8{rec_live[k]}} & former_high[8*k +: 8];
      assign drop_high[8*k +: 8] = {8{drop_event[k]}} & former_high[8*k +: 8];
      assign release_high[8*k +: 8] = {8{slot_freed_pending[k]}} & former_high[8*k +: 8];
    end

    for (g = 0; g < ENTRIES; g = g + 1) begin : plane
      wire [63:0] grant_term;
      wire [63:0] drop_term;
      wire [63:0] release_term;

      for (k = 0; k < 64; k = k + 1) begin : record
        assign grant_term[k] = grant_high[8*k + g/8] & former_low[8*k + g%8];
        assign drop_term[k] = drop_high[8*k + g/8] & former_low[8*k + g%8];
        assign release_term[k] = release_high[8*k + g/8] & former_low[8*k + g%8];
      end

      assign grant_compare[g] = |grant_term;
      assign drop_compare[g] = |drop_term;
      assign release_former[g] = |release_term;

      always @(posedge clk) begin
        if (!rst)
          assert ($countones(grant_term) <= 1);
      end
    end
  endgenerate

  assign grant_row = grant_compare | grant_undo[ENTRIES-1:0];
  assign release_row = release_any[ENTRIES-1:0] | release_former;

  // SPILL PICK
  // Lane k spills to bank k; a lane holds its slot from the pick on.
  reg  [1:0]  s1_valid_q;
  reg  [11:0] s1_victim_q;
  reg  [9:0]  s1_row_q;
  reg  [1:0]  s2_valid_q;
  reg  [11:0] s2_victim_q;
  reg  [9:0]  s2_row_q;
  reg  [1:0]  s3_valid_q;
  reg  [11:0] s3_victim_q;
  reg  [9:0]  s3_row_q;
  reg         next_lane_q;                // lane after the last start

  reg  [ENTRIES-1:0] in_flight;
  reg  [63:0]        reserved;
  reg  [ENTRIES-1:0] candidate;
  reg  [5:0]         lowest_name;
  reg  [5:0]         highest_name;
  reg  [1:0]         candidate_count;     // none, one, two or more
  reg  [63:0]        open_slot;           // bank k in bits 32k+31:32k
  reg  [ENTRIES-1:0] below_any;
  reg  [ENTRIES-1:0] above_any;
  reg  [ENTRIES-1:0] lowest_one;
  reg  [ENTRIES-1:0] highest_one;
  reg  [9:0]         free_row;
  reg  [1:0]         has_slot;

  always @* begin : spill_pick
    integer i;
    integer r;
    integer n;

    in_flight = {ENTRIES{1'b0}};
    reserved = 64'd0;
    for (i = 0; i < 2; i = i + 1) begin
      if (s1_valid_q[i]) begin
        in_flight[s1_victim_q[6*i +: 6]] = 1'b1;
        reserved[{s1_row_q[5*i +: 5], i[0]}] = 1'b1;
      end
      if (s2_valid_q[i]) begin
        in_flight[s2_victim_q[6*i +: 6]] = 1'b1;
        reserved[{s2_row_q[5*i +: 5], i[0]}] = 1'b1;
      end
      if (s3_valid_q[i]) begin
        in_flight[s3_victim_q[6*i +: 6]] = 1'b1;
        reserved[{s3_row_q[5*i +: 5], i[0]}] = 1'b1;
      end
    end
    candidate = dead & ~in_flight;

    // lowest and highest candidates through prefix ORs
    below_any = candidate;
    above_any = candidate;
    for (n = 1; n < ENTRIES; n = n * 2) begin
      below_any = below_any | (below_any << n);
      above_any = above_any | (above_any >> n);
    end
    lowest_one = candidate & ~(below_any << 1);
    highest_one = candidate & ~(above_any >> 1);
    lowest_name = 6'd0;
    highest_name = 6'd0;
    for (n = 0; n < ENTRIES; n = n + 1) begin
      lowest_name = lowest_name | ({6{lowest_one[n]}} & n[5:0]);
      highest_name = highest_name | ({6{highest_one[n]}} & n[5:0]);
    end
    candidate_count = 2'd0;
    if (|candidate)
      candidate_count = (|(candidate & ~lowest_one)) ? 2'd2 : 2'd1;

    for (i = 0; i < 2; i = i + 1)
      for (r = 0; r < 32; r = r + 1)
        open_slot[32*i + r] = ~rec_valid_q[2*r+i] & ~reserved[2*r+i];
  end

  // LOWEST FREE SLOT
  reg [63:0] open_below;
  reg [63:0] open_first;

  always @* begin : free_slot
    integer i;
    integer r;
    integer n;

    for (i = 0; i < 2; i = i + 1) begin
      open_below[32*i +: 32] = open_slot[32*i +: 32];
      for (n = 1; n < 32; n = n * 2)
        open_below[32*i +: 32] = open_below[32*i +: 32] | (open_below[32*i +: 32] << n);
      open_first[32*i +: 32] = open_slot[32*i +: 32] & ~(open_below[32*i +: 32] << 1);
      has_slot[i] = |open_slot[32*i +: 32];
      free_row[5*i +: 5] = 5'd0;
      for (r = 0; r < 32; r = r + 1)
        free_row[5*i +: 5] = free_row[5*i +: 5] | ({5{open_first[32*i + r]}} & r[4:0]);
    end
  end

  wire       spill_go;
  wire [1:0] lane_ready;
  wire       chosen_lane;
  reg  [1:0] pick;
  reg  [11:0] pick_victim;
  reg  [2*ENTRIES-1:0] pick_one;

  assign spill_go = spill_enable & ~compare & ~walk_open & ({1'b0, free_count} < {1'b0, watermark});
  assign lane_ready = ~s1_valid_q & has_slot;
  assign chosen_lane = lane_ready[next_lane_q] ? next_lane_q : ~next_lane_q;

  always @* begin
    pick = 2'b00;
    pick_victim = {highest_name, lowest_name};
    pick_one = {highest_one, lowest_one};
    if (candidate_count == 2'd2) begin
      pick = {2{spill_go}} & lane_ready;
    end else if (candidate_count == 2'd1) begin
      pick[chosen_lane] = spill_go & lane_ready[chosen_lane];
      pick_victim = {lowest_name, lowest_name};
      pick_one = {lowest_one, lowest_one};
    end
  end

  always @(posedge clk) begin
    if (rst)
      next_lane_q <= 1'b0;
    else if (pick[1])
      next_lane_q <= 1'b0;
    else if (pick[0])
      next_lane_q <= 1'b1;
  end

  // SPILL LANES
  // A free or an undo restore of the victim's row cancels the spill up to s3.
  wire [63:0] touched;
  wire [1:0]  cancel_s0;
  wire [1:0]  cancel_s1;
  wire [1:0]  cancel_s2;
  wire [1:0]  cancel_s3;
  wire [1:0]  spill_done;
  wire [15:0] parity;

  assign touched = release_any | restore_any;

  generate
    for (k = 0; k < 2; k = k + 1) begin : spill_lane
      assign cancel_s0[k] = |(touched[ENTRIES-1:0] & pick_one[ENTRIES*k +: ENTRIES]);
      assign cancel_s1[k] = compare | touched[s1_victim_q[6*k +: 6]];
      assign cancel_s2[k] = compare | touched[s2_victim_q[6*k +: 6]];
      assign cancel_s3[k] = compare | touched[s3_victim_q[6*k +: 6]];
      assign spill_req[k] = s1_valid_q[k] & ~compare;
      assign spill_done[k] = s3_valid_q[k] & ~cancel_s3[k];

      for (g = 0; g < 8; g = g + 1) begin : byte_parity
        assign parity[8*k + g] = ^spill_data[64*k + 8*g +: 8];
      end
    end
  endgenerate

  always @(posedge clk) begin : spill_stages
    integer i;

    if (rst) begin
      s1_valid_q  <= 2'd0;
      s2_valid_q  <= 2'd0;
      s3_valid_q  <= 2'd0;
      s1_victim_q <= 12'd0;
      s2_victim_q <= 12'd0;
      s3_victim_q <= 12'd0;
      s1_row_q    <= 10'd0;
      s2_row_q    <= 10'd0;
      s3_row_q    <= 10'd0;
    end else begin
      for (i = 0; i < 2; i = i + 1) begin
        if (pick[i]) begin
          s1_valid_q[i]         <= ~cancel_s0[i];
          s1_victim_q[6*i +: 6] <= pick_victim[6*i +: 6];
          s1_row_q[5*i +: 5]    <= free_row[5*i +: 5];
        end else if (cancel_s1[i] | spill_grant[i]) begin
          s1_valid_q[i] <= 1'b0;
        end
      end
      s2_valid_q  <= spill_req & spill_grant & ~cancel_s1;
      s2_victim_q <= s1_victim_q;
      s2_row_q    <= s1_row_q;
      s3_valid_q  <= s2_valid_q & ~cancel_s2;
      s3_victim_q <= s2_victim_q;
      s3_row_q    <= s2_row_q;
    end
  end

  assign spill_name = s1_victim_q;

  // SPILL COMPLETION
  reg [165:0] l2_wdata_q;
  reg [9:0]   l2_waddr_q;
  reg [ENTRIES-1:0] spill_vacate;

  always @* begin : spill_frees
    integer i;

    spill_vacate = {ENTRIES{1'b0}};
    for (i = 0; i < 2; i = i + 1)
      if (spill_done[i])
        spill_vacate[s3_victim_q[6*i +: 6]] = 1'b1;
  end

  assign vacate_row = spill_vacate | drop_compare;

  always @(posedge clk) begin : moves
    integer i;

    if (rst) begin
      move_valid_q        <= 2'd0;
      move_name_q         <= 12'd0;
      move_slot_q         <= 12'd0;
      move_before_valid_q <= 2'd0;
      move_before_name_q  <= 12'd0;
      move_before_slot_q  <= 12'd0;
      l2_waddr_q          <= 10'd0;
    end else begin
      move_before_valid_q <= move_valid_q;
      move_before_name_q  <= move_name_q;
      move_before_slot_q  <= move_slot_q;
      for (i = 0; i < 2; i = i + 1) begin
        move_valid_q[i] <= spill_done[i];
        move_name_q[6*i +: 6] <= spill_done[i] ? s3_victim_q[6*i +: 6] : 6'd0;
        move_slot_q[6*i +: 6] <= spill_done[i] ? {s3_row_q[5*i +: 5], i[0]} : 6'd0;
        if (spill_done[i])
          l2_waddr_q[5*i +: 5] <= s3_row_q[5*i +: 5];
      end
    end
  end

  always @(posedge clk) begin : l2_word
    integer i;

    for (i = 0; i < 2; i = i + 1)
      if (spill_done[i])
        l2_wdata_q[83*i +: 83] <= {s3_victim_q[6*i +: 6], row_lreg[5*s3_victim_q[6*i +: 6] +: 5], parity[8*i +: 8], spill_data[64*i +: 64]};
  end

  assign rob_move_valid = move_valid_q;
  assign rob_move_l1_name = move_name_q;
  assign rob_move_l2_slot = move_slot_q;
  assign move_event = move_valid_q;
  assign l2_wen = move_valid_q;
  assign l2_waddr = l2_waddr_q;
  assign l2_wdata = l2_wdata_q;

  // COPY-BACK LANES
  // Lane k serves bank k with two record slots, used as a ring: the head
  // slot is the older record and the only one that can land. Each slot's data
  // register loads straight from the macro, and the head pointer selects the
  // landing data, so neither path waits on the write port.
  reg  [3:0]   held_valid_q;               // slot j of lane k in bit 2k+j
  reg  [3:0]   held_read_q;                // c1: data arrives from L2
  reg  [19:0]  held_row_q;
  reg  [23:0]  held_former_q;
  reg  [255:0] held_value_q;
  reg  [19:0]  held_lreg_q;
  reg  [3:0]   held_error_q;
  reg  [1:0]   head_q;                     // head slot of each lane
  reg  [1:0]   take;
  reg  [1:0]   take_slot;
  reg  [9:0]   take_row;
  reg  [3:0]   held_keep;
  wire [1:0]   landing;
  wire [3:0]   held_freed;
  wire [3:0]   held_dropped;
  wire [23:0]  held_slot;
  wire [1:0]   read_error;
  wire [1:0]   head_freed;
  wire [9:0]   head_row;
  wire [11:0]  head_former;
  wire [9:0]   head_lreg;
  wire [1:0]   head_error;
  wire [11:0]  head_slot;

  reg [63:0] waiting;                    // bank k in bits 32k+31:32k
  reg [63:0] waiting_below;
  reg [63:0] waiting_first;
  reg [11:0] take_former;

  always @* begin : lane_pick
    integer i;
    integer j;
    integer r;
    integer n;

    for (i = 0; i < 2; i = i + 1) begin
      for (r = 0; r < 32; r = r + 1) begin
        waiting[32*i + r] = rec_valid_q[2*r+i] & rec_pending_q[2*r+i] & ~rec_released[2*r+i];
        for (j = 0; j < 2; j = j + 1)
          if (held_valid_q[2*i+j] && held_row_q[5*(2*i+j) +: 5] == r[4:0])
            waiting[32*i + r] = 1'b0;
      end
      waiting_below[32*i +: 32] = waiting[32*i +: 32];
      for (n = 1; n < 32; n = n * 2)
        waiting_below[32*i +: 32] = waiting_below[32*i +: 32] | (waiting_below[32*i +: 32] << n);
      waiting_first[32*i +: 32] = waiting[32*i +: 32] & ~(waiting_below[32*i +: 32] << 1);

      // A slot is kept unless its record lands or is dropped in this cycle.
      for (j = 0; j < 2; j = j + 1)
        held_keep[2*i+j] = held_valid_q[2*i+j] & ~held_dropped[2*i+j] & ~(landing[i] & (head_q[i] == j[0]));
      take[i] = ~rst & ~compare & ~(held_keep[2*i] & held_keep[2*i+1]) & (|waiting[32*i +: 32]);
      take_slot[i] = held_keep[2*i];
      take_row[5*i +: 5] = 5'd0;
      take_former[6*i +: 6] = 6'd0;
      for (r = 0; r < 32; r = r + 1) begin
        take_row[5*i +: 5] = take_row[5*i +: 5] | ({5{waiting_first[32*i + r]}} & r[4:0]);
        take_former[6*i +: 6] = take_former[6*i +: 6] | ({6{waiting_first[32*i + r]}} & rec_former_q[6*(2*r+i) +: 6]);
      end
    end
  end

  // A held record is always pending, so it is freed by a request that names
  // its slot or its former entry.
  reg [3:0] held_hit;

  always @* begin : lane_requests
    integer i;
    integer n;

    for (n = 0; n < 4; n = n + 1) begin
      held_hit[n] = 1'b0;
      for (i = 0; i < 6; i = i + 1)
        if (request_valid[i] && (request_l1[i] ? request_name[6*i +: 6] == held_former_q[6*n +: 6] : request_slot[6*i +: 6] == held_slot[6*n +: 6]))
          held_hit[n] = 1'b1;
    end
  end

  assign held_freed = held_hit;

  generate
    for (k = 0; k < 2; k = k + 1) begin : copy_lane
      localparam [0:0] BANK = k;

      wire [7:0] byte_error;

      for (g = 0; g < 2; g = g + 1) begin : held
        assign held_slot[6*(2*k+g) +: 6] = {held_row_q[5*(2*k+g) +: 5], BANK};
        assign held_dropped[2*k+g] = held_freed[2*k+g] | rec_dropped[held_slot[6*(2*k+g) +: 6]];
      end

      assign head_freed[k] = held_freed[2*k + head_q[k]];
      assign head_row[5*k +: 5] = held_row_q[5*(2*k + head_q[k]) +: 5];
      assign head_former[6*k +: 6] = held_former_q[6*(2*k + head_q[k]) +: 6];
      assign head_lreg[5*k +: 5] = held_lreg_q[5*(2*k + head_q[k]) +: 5];
      assign head_error[k] = held_error_q[2*k + head_q[k]];
      assign head_slot[6*k +: 6] = {head_row[5*k +: 5], BANK};
      assign cb_valid[k] = held_valid_q[2*k + head_q[k]] & ~held_read_q[2*k + head_q[k]] & ~compare & ~head_freed[k];
      assign cb_data[64*k +: 64] = held_value_q[64*(2*k + head_q[k]) +: 64];
      assign landing[k] = cb_landed[k];

      for (g = 0; g < 8; g = g + 1) begin : byte_check
        assign byte_error[g] = ^{l2_rdata[83*k+64+g], l2_rdata[83*k+8*g +: 8]};
      end

      assign read_error[k] = |byte_error;
      assign l2_ren[k] = take[k];
      assign l2_raddr[5*k +: 5] = take_row[5*k +: 5];
    end
  endgenerate

  always @(posedge clk) begin : lane_state
    integer i;
    integer j;

    if (rst) begin
      held_valid_q  <= 4'd0;
      held_read_q   <= 4'd0;
      held_row_q    <= 20'd0;
      held_former_q <= 24'd0;
      held_lreg_q   <= 20'd0;
      held_error_q  <= 4'd0;
      head_q        <= 2'd0;
    end else begin
      for (i = 0; i < 2; i = i + 1) begin
        for (j = 0; j < 2; j = j + 1) begin
          if (take[i] && take_slot[i] == j[0]) begin
            held_valid_q[2*i+j]             <= 1'b1;
            held_read_q[2*i+j]              <= 1'b1;
            held_row_q[5*(2*i+j) +: 5]      <= take_row[5*i +: 5];
            held_former_q[6*(2*i+j) +: 6]   <= take_former[6*i +: 6];
          end else begin
            held_valid_q[2*i+j] <= held_keep[2*i+j];
            held_read_q[2*i+j]  <= 1'b0;
          end
          if (held_read_q[2*i+j]) begin
            held_lreg_q[5*(2*i+j) +: 5] <= l2_rdata[83*i+72 +: 5];
            held_error_q[2*i+j]         <= read_error[i];
          end
        end

        // The head moves to the other slot once its record has left.
        if (~held_keep[2*i + head_q[i]])
          head_q[i] <= held_keep[2*i + 1 - head_q[i]] ? ~head_q[i] : take_slot[i];
      end
    end
  end

  always @(posedge clk) begin : lane_value
    integer n;

    for (n = 0; n < 4; n = n + 1)
      if (held_read_q[n])
        held_value_q[64*n +: 64] <= l2_rdata[83*(n/2) +: 64];
  end

  assign cb_name = head_former;

  // LANDING
  reg [1:0]  wake_valid_q;
  reg [11:0] wake_name_q;
  reg        parity_error_q;

  always @(posedge clk) begin : wakes
    integer i;

    if (rst) begin
      wake_valid_q   <= 2'd0;
      wake_name_q    <= 12'd0;
      parity_error_q <= 1'b0;
    end else begin
      wake_valid_q   <= landing;
      parity_error_q <= |(landing & head_error);
      for (i = 0; i < 2; i = i + 1)
        wake_name_q[6*i +: 6] <= landing[i] ? head_former[6*i +: 6] : 6'd0;
    end
  end

  assign sch_wake_valid = wake_valid_q;
  assign sch_wake_name = wake_name_q;
  assign rob_parity_error = parity_error_q;
  assign landed_event = landing;
  assign parity_event = landing & head_error;
  assign parity_slot = head_slot;
  assign parity_lreg = head_lreg;
  assign parity_former = head_former;

  assign land_valid = landing;
  assign land_name = head_former;
  assign land_lreg = head_lreg;
  assign land_start = {rec_start_q[6*head_slot[11:6] +: 6], rec_start_q[6*head_slot[5:0] +: 6]};
  assign land_start_settled = {rec_start_settled_q[head_slot[11:6]] | (rec_start_q[6*head_slot[11:6] +: 6] == oldest),
                               rec_start_settled_q[head_slot[5:0]] | (rec_start_q[6*head_slot[5:0] +: 6] == oldest)};

  // RECORD UPDATE
  reg [63:0] rec_written;
  reg [63:0] rec_landed;

  always @* begin : record_events
    integer i;

    rec_written = 64'd0;
    rec_landed = 64'd0;
    for (i = 0; i < 2; i = i + 1) begin
      if (spill_done[i])
        rec_written[{s3_row_q[5*i +: 5], i[0]}] = 1'b1;
      if (landing[i])
        rec_landed[{head_row[5*i +: 5], i[0]}] = 1'b1;
    end
  end

  always @(posedge clk) begin : records
    integer r;

    for (r = 0; r < 64; r = r + 1) begin
      if (rst) begin
        rec_valid_q[r]         <= 1'b0;
        rec_pending_q[r]       <= 1'b0;
        rec_former_q[6*r +: 6] <= 6'd0;
        rec_start_q[6*r +: 6]  <= 6'd0;
        rec_start_settled_q[r] <= 1'b1;
        rec_end_q[6*r +: 6]    <= 6'd0;
        rec_end_settled_q[r]   <= 1'b1;
      end else if (rec_written[r]) begin
        rec_valid_q[r]         <= 1'b1;
        rec_pending_q[r]       <= 1'b0;
        rec_former_q[6*r +: 6] <= s3_victim_q[6*r[0] +: 6];
        rec_start_q[6*r +: 6]  <= row_start[6*s3_victim_q[6*r[0] +: 6] +: 6];
        rec_start_settled_q[r] <= row_start_settled[s3_victim_q[6*r[0] +: 6]];
        rec_end_q[6*r +: 6]    <= row_end[6*s3_victim_q[6*r[0] +: 6] +: 6];
        rec_end_settled_q[r]   <= row_end_settled[s3_victim_q[6*r[0] +: 6]];
      end else if (rec_freed[r] | rec_dropped[r] | rec_landed[r]) begin
        rec_valid_q[r]         <= 1'b0;
        rec_pending_q[r]       <= 1'b0;
      end else begin
        if (rec_live[r] | pending_undo[r])
          rec_pending_q[r] <= 1'b1;
        if (pending_undo[r] | (rec_start_q[6*r +: 6] == oldest))
          rec_start_settled_q[r] <= 1'b1;
        if (rec_end_q[6*r +: 6] == oldest)
          rec_end_settled_q[r] <= 1'b1;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin : checks
    integer n;
    integer m;

    if (!rst) begin
      for (n = 0; n < 4; n = n + 1)
        assert (!held_valid_q[n] || held_freed[n] == rec_freed[held_slot[6*n +: 6]]);
      for (n = 0; n < 2; n = n + 1) begin
        assert (!(held_read_q[2*n] && held_read_q[2*n+1]));
        assert (!held_valid_q[2*n + 1 - head_q[n]] || held_valid_q[2*n + head_q[n]]);
        assert (!(held_valid_q[2*n] && held_valid_q[2*n+1] && held_row_q[10*n +: 5] == held_row_q[10*n+5 +: 5]));
      end
      for (n = 0; n < 4; n = n + 1)
        for (m = n + 1; m < 4; m = m + 1)
          assert (!(held_valid_q[n] && held_valid_q[m] && held_former_q[6*n +: 6] == held_former_q[6*m +: 6]));
      assert ((rec_written & rec_valid_q) == 64'd0);
    end
  end

endmodule
