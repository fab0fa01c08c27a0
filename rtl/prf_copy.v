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

  integer i;
  integer r;
  integer n;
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

  function [6:0] redirect;                // {hit, slot}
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
  reg  [63:0] release_any;               // padded to every name
  reg  [63:0] release_step0;
  reg  [63:0] slot_release;

  always @* begin
    release_any = 64'd0;
    release_step0 = 64'd0;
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
      if (request_valid[i] & request_l1[i]) begin
        release_any[request_name[6*i +: 6]] = 1'b1;
        if (i != 5)
          release_step0[request_name[6*i +: 6]] = 1'b1;
      end
      if (request_valid[i] & ~request_l1[i])
        slot_release[request_slot[6*i +: 6]] = 1'b1;
    end
  end

  assign release_row = release_any[ENTRIES-1:0];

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

  always @* begin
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
      if (undo_valid_q[i] & ~undo_l1[i]) begin
        if (i == 0 && release_any[undo_former[5:0]] && !release_step0[undo_former[5:0]])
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
  wire [5:0]  branch_age;
  reg  [63:0] rec_live;
  reg  [63:0] rec_dropped;               // freed by the compare
  reg  [63:0] rec_cancelled;             // pending, former entry freed
  reg  [63:0] rec_freed;                 // by requests, outside the compare
  reg  [5:0]  age;
  reg         start_younger;
  reg         end_younger;

  assign branch_age = compare_tag - oldest;

  always @* begin
    for (r = 0; r < 64; r = r + 1) begin
      age = rec_start_q[6*r +: 6] - oldest;
      start_younger = ~rec_start_settled_q[r] & (age > branch_age);
      age = rec_end_q[6*r +: 6] - oldest;
      end_younger = ~rec_end_settled_q[r] & (age > branch_age);
      rec_dropped[r] = compare & rec_valid_q[r] & start_younger;
      rec_live[r] = compare & rec_valid_q[r] & ~rec_pending_q[r] & ~start_younger & end_younger;
      rec_cancelled[r] = rec_valid_q[r] & rec_pending_q[r] & release_any[rec_former_q[6*r +: 6]];
      rec_freed[r] = (rec_valid_q[r] & slot_release[r]) | rec_cancelled[r] | cancel_undo[r];
    end
  end

  // GRANT AND DROP PLANES
  // Every live record gives its former entry a row at once, and every
  // pending record that the compare frees takes its row away.
  reg [ENTRIES-1:0] grant_compare;
  reg [ENTRIES-1:0] drop_compare;
  reg [ENTRIES-1:0] grant_twice;

  always @* begin
    grant_compare = {ENTRIES{1'b0}};
    drop_compare = {ENTRIES{1'b0}};
    grant_twice = {ENTRIES{1'b0}};
    for (r = 0; r < 64; r = r + 1)
      for (n = 0; n < ENTRIES; n = n + 1)
        if (rec_former_q[6*r +: 6] == n[5:0]) begin
          grant_twice[n] = grant_twice[n] | (grant_compare[n] & rec_live[r]);
          grant_compare[n] = grant_compare[n] | rec_live[r];
          drop_compare[n] = drop_compare[n] | (rec_dropped[r] & rec_pending_q[r]);
        end
  end

  assign grant_row = grant_compare | grant_undo[ENTRIES-1:0];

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
  reg  [9:0]         free_row;
  reg  [1:0]         has_slot;

  always @* begin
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

    lowest_name = 6'd0;
    highest_name = 6'd0;
    candidate_count = 2'd0;
    for (n = ENTRIES - 1; n >= 0; n = n - 1)
      if (candidate[n])
        lowest_name = n[5:0];
    for (n = 0; n < ENTRIES; n = n + 1)
      if (candidate[n])
        highest_name = n[5:0];
    if (|candidate)
      candidate_count = (|(candidate & ~(candidate & (~candidate + 1'b1)))) ? 2'd2 : 2'd1;

    free_row = 10'd0;
    has_slot = 2'd0;
    for (i = 0; i < 2; i = i + 1)
      for (r = 31; r >= 0; r = r - 1)
        if (~rec_valid_q[2*r+i] & ~reserved[2*r+i]) begin
          free_row[5*i +: 5] = r[4:0];
          has_slot[i] = 1'b1;
        end
  end

  wire       spill_go;
  wire [1:0] lane_ready;
  wire       chosen_lane;
  reg  [1:0] pick;
  reg  [11:0] pick_victim;

  assign spill_go = spill_enable & ~compare & ~walk_open & ({1'b0, free_count} < {1'b0, watermark});
  assign lane_ready = ~s1_valid_q & has_slot;
  assign chosen_lane = lane_ready[next_lane_q] ? next_lane_q : ~next_lane_q;

  always @* begin
    pick = 2'b00;
    pick_victim = {highest_name, lowest_name};
    if (candidate_count == 2'd2) begin
      pick = {2{spill_go}} & lane_ready;
    end else if (candidate_count == 2'd1) begin
      pick[chosen_lane] = spill_go & lane_ready[chosen_lane];
      pick_victim = {lowest_name, lowest_name};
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
      assign cancel_s0[k] = touched[pick_victim[6*k +: 6]];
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

  always @(posedge clk) begin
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

  always @* begin
    spill_vacate = {ENTRIES{1'b0}};
    for (i = 0; i < 2; i = i + 1)
      if (spill_done[i])
        spill_vacate[s3_victim_q[6*i +: 6]] = 1'b1;
  end

  assign vacate_row = spill_vacate | drop_compare;

  always @(posedge clk) begin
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

  always @(posedge clk) begin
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
  // Lane k serves bank k, one record at a time, and picks the next one in
  // the cycle its record lands.
  reg  [1:0]   lane_valid_q;
  reg  [1:0]   lane_read_q;                // c1: data arrives from L2
  reg  [9:0]   lane_row_q;
  reg  [11:0]  lane_former_q;
  reg  [127:0] lane_value_q;
  reg  [9:0]   lane_lreg_q;
  reg  [1:0]   lane_error_q;
  reg  [1:0]   take;
  reg  [9:0]   take_row;
  wire [1:0]   landing;
  wire [1:0]   lane_freed;
  wire [1:0]   lane_dropped;
  wire [11:0]  lane_slot;
  wire [11:0]  take_slot;
  wire [1:0]   read_error;

  always @* begin
    take = 2'b00;
    take_row = 10'd0;
    for (i = 0; i < 2; i = i + 1)
      for (r = 31; r >= 0; r = r - 1)
        if (rec_valid_q[2*r+i] & rec_pending_q[2*r+i] & ~rec_freed[2*r+i] & ~(lane_valid_q[i] & (lane_row_q[5*i +: 5] == r[4:0]))) begin
          take[i] = ~rst & ~compare & (~lane_valid_q[i] | landing[i] | lane_freed[i]);
          take_row[5*i +: 5] = r[4:0];
        end
  end

  // The lane's own record is always pending, so it is freed by a request
  // that names its slot or its former entry.
  reg [1:0] lane_hit;

  always @* begin
    for (n = 0; n < 2; n = n + 1) begin
      lane_hit[n] = 1'b0;
      for (i = 0; i < 6; i = i + 1)
        if (request_valid[i] && (request_l1[i] ? request_name[6*i +: 6] == lane_former_q[6*n +: 6] : request_slot[6*i +: 6] == lane_slot[6*n +: 6]))
          lane_hit[n] = 1'b1;
    end
  end

  assign lane_freed = lane_hit;

  generate
    for (k = 0; k < 2; k = k + 1) begin : copy_lane
      localparam [0:0] BANK = k;

      wire [7:0] byte_error;

      assign lane_slot[6*k +: 6] = {lane_row_q[5*k +: 5], BANK};
      assign take_slot[6*k +: 6] = {take_row[5*k +: 5], BANK};
      assign lane_dropped[k] = lane_freed[k] | rec_dropped[lane_slot[6*k +: 6]];
      assign cb_valid[k] = lane_valid_q[k] & ~lane_read_q[k] & ~compare & ~lane_freed[k];
      assign landing[k] = cb_landed[k];

      for (g = 0; g < 8; g = g + 1) begin : byte_check
        assign byte_error[g] = ^{l2_rdata[83*k+64+g], l2_rdata[83*k+8*g +: 8]};
      end

      assign read_error[k] = |byte_error;
      assign l2_ren[k] = take[k];
      assign l2_raddr[5*k +: 5] = take_row[5*k +: 5];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      lane_valid_q  <= 2'd0;
      lane_read_q   <= 2'd0;
      lane_row_q    <= 10'd0;
      lane_former_q <= 12'd0;
      lane_lreg_q   <= 10'd0;
      lane_error_q  <= 2'd0;
    end else begin
      for (i = 0; i < 2; i = i + 1) begin
        if (take[i]) begin
          lane_valid_q[i]         <= 1'b1;
          lane_read_q[i]          <= 1'b1;
          lane_row_q[5*i +: 5]    <= take_row[5*i +: 5];
          lane_former_q[6*i +: 6] <= rec_former_q[6*take_slot[6*i +: 6] +: 6];
        end else begin
          if (landing[i] | lane_dropped[i])
            lane_valid_q[i] <= 1'b0;
          lane_read_q[i] <= 1'b0;
        end
        if (lane_read_q[i]) begin
          lane_lreg_q[5*i +: 5] <= l2_rdata[83*i+72 +: 5];
          lane_error_q[i]       <= read_error[i];
        end
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 2; i = i + 1)
      if (lane_read_q[i])
        lane_value_q[64*i +: 64] <= l2_rdata[83*i +: 64];
  end

  assign cb_name = lane_former_q;
  assign cb_data = lane_value_q;

  // LANDING
  reg [1:0]  wake_valid_q;
  reg [11:0] wake_name_q;
  reg [1:0]  parity_event_q;
  reg [11:0] parity_slot_q;
  reg [9:0]  parity_lreg_q;
  reg [11:0] parity_former_q;
  reg        parity_error_q;

  always @(posedge clk) begin
    if (rst) begin
      wake_valid_q    <= 2'd0;
      wake_name_q     <= 12'd0;
      parity_event_q  <= 2'd0;
      parity_slot_q   <= 12'd0;
      parity_lreg_q   <= 10'd0;
      parity_former_q <= 12'd0;
      parity_error_q  <= 1'b0;
    end else begin
      wake_valid_q   <= landing;
      parity_event_q <= landing & lane_error_q;
      parity_error_q <= |(landing & lane_error_q);
      for (i = 0; i < 2; i = i + 1) begin
        wake_name_q[6*i +: 6] <= landing[i] ? lane_former_q[6*i +: 6] : 6'd0;
        parity_slot_q[6*i +: 6] <= {lane_row_q[5*i +: 5], i[0]};
        parity_lreg_q[5*i +: 5] <= lane_lreg_q[5*i +: 5];
        parity_former_q[6*i +: 6] <= lane_former_q[6*i +: 6];
      end
    end
  end

  assign sch_wake_valid = wake_valid_q;
  assign sch_wake_name = wake_name_q;
  assign rob_parity_error = parity_error_q;
  assign landed_event = wake_valid_q;
  assign parity_event = parity_event_q;
  assign parity_slot = parity_slot_q;
  assign parity_lreg = parity_lreg_q;
  assign parity_former = parity_former_q;

  assign land_valid = landing;
  assign land_name = lane_former_q;
  assign land_lreg = lane_lreg_q;
  assign land_start = {rec_start_q[6*lane_slot[11:6] +: 6], rec_start_q[6*lane_slot[5:0] +: 6]};
  assign land_start_settled = {rec_start_settled_q[lane_slot[11:6]] | (rec_start_q[6*lane_slot[11:6] +: 6] == oldest),
                               rec_start_settled_q[lane_slot[5:0]] | (rec_start_q[6*lane_slot[5:0] +: 6] == oldest)};

  // RECORD UPDATE
  reg [63:0] rec_written;
  reg [63:0] rec_landed;

  always @* begin
    rec_written = 64'd0;
    rec_landed = 64'd0;
    for (i = 0; i < 2; i = i + 1) begin
      if (spill_done[i])
        rec_written[{s3_row_q[5*i +: 5], i[0]}] = 1'b1;
      if (landing[i])
        rec_landed[{lane_row_q[5*i +: 5], i[0]}] = 1'b1;
    end
  end

  always @(posedge clk) begin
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
  always @(posedge clk) begin
    if (!rst) begin
      assert (grant_twice == {ENTRIES{1'b0}});
      assert (!lane_valid_q[0] || lane_freed[0] == rec_freed[lane_slot[5:0]]);
      assert (!lane_valid_q[1] || lane_freed[1] == rec_freed[lane_slot[11:6]]);
      assert (!(lane_valid_q[0] && lane_valid_q[1] && lane_former_q[5:0] == lane_former_q[11:6]));
      assert ((rec_written & rec_valid_q) == 64'd0);
    end
  end

endmodule
