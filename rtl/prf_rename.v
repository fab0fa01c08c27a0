// Rename map, L1 free list, branch tags and checkpoints.
module prf_rename #(
  parameter ENTRIES = 48
) (
  input  wire                  clk,
  input  wire                  rst,

  // RENAME PORT
  input  wire [3:0]            rn_valid,
  input  wire [7:0]            rn_src_valid,
  input  wire [39:0]           rn_src_lreg,
  input  wire [3:0]            rn_dst_valid,
  input  wire [19:0]           rn_dst_lreg,
  input  wire [3:0]            rn_branch,
  output wire                  rn_ready,
  output wire [3:0]            rn_out_valid,
  output wire [47:0]           rn_src_name,
  output wire [7:0]            rn_src_ready,
  output wire [23:0]           rn_dst_name,
  output wire [23:0]           rn_prev_name,
  output wire [5:0]            rn_tag,

  // BRANCH UNIT AND WALK
  input  wire                  br_mispredict,
  input  wire [5:0]            br_mispredict_tag,
  input  wire                  br_resolve,
  input  wire [5:0]            br_resolve_tag,
  input  wire [1:0]            rob_undo_valid,

  // TAGS
  output wire                  compare,          // compare cycle of a mispredict
  output wire [5:0]            compare_tag,
  output wire [5:0]            oldest,
  output wire [5:0]            next_tag,

  // ROW WRITES
  output wire [4*ENTRIES-1:0]  alloc_row,        // one-hot new entry of each operation
  output wire [19:0]           alloc_lreg,
  output wire [23:0]           alloc_epoch,
  output wire [3:0]            prev_valid,
  output wire [23:0]           prev_name,
  output wire [7:0]            increment_valid,  // sources in the answer registers

  // ROW STATE
  input  wire [ENTRIES-1:0]    row_valid,
  input  wire [ENTRIES-1:0]    row_written,
  input  wire [ENTRIES-1:0]    row_cleared,
  input  wire [ENTRIES-1:0]    row_granted,

  // UNDO STEPS
  input  wire [1:0]            undo_map_valid,
  input  wire [9:0]            undo_map_lreg,
  input  wire [11:0]           undo_map_name,

  output wire [5:0]            free_count
);

  localparam GROUPS = (ENTRIES + 7) / 8;
  localparam CHECKPOINT_BITS = 276;


  // INPUT REGISTERS
  reg        ready_q;
  reg [3:0]  group_valid_q;
  reg [7:0]  group_src_valid_q;
  reg [39:0] group_src_lreg_q;
  reg [3:0]  group_dst_valid_q;
  reg [19:0] group_dst_lreg_q;
  reg [3:0]  group_branch_q;
  reg        compare_q;
  reg [5:0]  compare_tag_q;
  reg        restore_q;
  reg        resolve_q;
  reg [5:0]  resolve_tag_q;
  reg        undo_q;

  always @(posedge clk) begin
    if (rst) begin
      group_valid_q     <= 4'd0;
      group_src_valid_q <= 8'd0;
      group_src_lreg_q  <= 40'd0;
      group_dst_valid_q <= 4'd0;
      group_dst_lreg_q  <= 20'd0;
      group_branch_q    <= 4'd0;
      compare_q         <= 1'b0;
      compare_tag_q     <= 6'd0;
      restore_q         <= 1'b0;
      resolve_q         <= 1'b0;
      resolve_tag_q     <= 6'd0;
      undo_q            <= 1'b0;
    end else begin
      group_valid_q     <= rn_valid & {4{ready_q}};
      group_src_valid_q <= rn_src_valid;
      group_src_lreg_q  <= rn_src_lreg;
      group_dst_valid_q <= rn_dst_valid;
      group_dst_lreg_q  <= rn_dst_lreg;
      group_branch_q    <= rn_branch;
      compare_q         <= br_mispredict;
      compare_tag_q     <= br_mispredict_tag;
      restore_q         <= compare_q;
      resolve_q         <= br_resolve;
      resolve_tag_q     <= br_resolve_tag;
      undo_q            <= |rob_undo_valid;
    end
  end

  assign compare = compare_q;
  assign compare_tag = compare_tag_q;

  // GROUP IN RENAME
  // A group accepted in the cycle of a mispredict is dropped here.
  wire [3:0] op_valid;
  wire [3:0] has_dst;
  wire [3:0] is_branch;
  wire       group_branch;
  reg  [3:0] after_branch;
  reg  [3:0] upto_branch;                 // operation is the branch or older
  reg  [1:0] dst_before [0:3];

  assign op_valid = group_valid_q & ~{4{compare_q}};
  assign has_dst = op_valid & group_dst_valid_q;
  assign is_branch = op_valid & group_branch_q;
  assign group_branch = |is_branch;

  always @* begin : group_order
    integer i;

    after_branch[0] = 1'b0;
    for (i = 1; i < 4; i = i + 1)
      after_branch[i] = after_branch[i-1] | is_branch[i-1];
    upto_branch = ~after_branch & {4{group_branch}};
    dst_before[0] = 2'd0;
    for (i = 1; i < 4; i = i + 1)
      dst_before[i] = dst_before[i-1] + {1'b0, has_dst[i-1]};
  end

  // TAG STATE
  reg  [5:0]  next_tag_q;
  reg  [5:0]  oldest_q;
  reg  [31:0] resolved_q;
  wire        oldest_resolved;
  wire [5:0]  window;

  assign oldest_resolved = resolved_q[oldest_q[4:0]] | (resolve_q & (resolve_tag_q == oldest_q)) | (compare_q & (compare_tag_q == oldest_q));
  assign window = next_tag_q - oldest_q;

  always @(posedge clk) begin
    if (rst) begin
      next_tag_q <= 6'd0;
      oldest_q   <= 6'd0;
      resolved_q <= {32{1'b1}};
    end else begin
      if (compare_q)
        next_tag_q <= compare_tag_q + 6'd1;
      else if (group_branch)
        next_tag_q <= next_tag_q + 6'd1;
      if ((oldest_q != next_tag_q) & oldest_resolved)
        oldest_q <= oldest_q + 6'd1;
      if (resolve_q)
        resolved_q[resolve_tag_q[4:0]] <= 1'b1;
      if (compare_q)
        resolved_q[compare_tag_q[4:0]] <= 1'b1;
      if (group_branch)
        resolved_q[next_tag_q[4:0]] <= 1'b0;
    end
  end

  assign oldest = oldest_q;
  assign next_tag = next_tag_q;

  // FREE ENTRY ORDER
  // Each entry gets a thermometer count of the free entries below it,
  // saturating at four, built per group of eight and then across groups.
  reg  [ENTRIES-1:0]   free_q;
  reg  [4*ENTRIES-1:0] below_local;
  reg  [4*GROUPS-1:0]  group_total;
  reg  [4*GROUPS-1:0]  group_below;
  reg  [4*ENTRIES-1:0] below;
  reg  [ENTRIES-1:0]   lowest [0:3];
  reg  [3:0]           run;

  function [3:0] therm_add;
    input [3:0] a;
    input [3:0] b;
    begin
      therm_add[0] = a[0] | b[0];
      therm_add[1] = a[1] | b[1] | (a[0] & b[0]);
      therm_add[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
      therm_add[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    end
  endfunction

  always @* begin : free_order
    integer m;
    integer e;

    run = 4'd0;
    group_total = {4*GROUPS{1'b0}};
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (e % 8 == 0)
        run = 4'd0;
      below_local[4*e +: 4] = run;
      run = run | ({run[2:0], 1'b1} & {4{free_q[e]}});
      group_total[4*(e/8) +: 4] = run;
    end
    group_below[3:0] = 4'd0;
    for (m = 1; m < GROUPS; m = m + 1)
      group_below[4*m +: 4] = therm_add(group_below[4*(m-1) +: 4], group_total[4*(m-1) +: 4]);
    for (e = 0; e < ENTRIES; e = e + 1) begin
      below[4*e +: 4] = therm_add(group_below[4*(e/8) +: 4], below_local[4*e +: 4]);
      lowest[0][e] = free_q[e] & ~below[4*e];
      lowest[1][e] = free_q[e] & below[4*e] & ~below[4*e+1];
      lowest[2][e] = free_q[e] & below[4*e+1] & ~below[4*e+2];
      lowest[3][e] = free_q[e] & below[4*e+2] & ~below[4*e+3];
    end
  end

  // ALLOCATION
  reg [4*ENTRIES-1:0] alloc;
  reg [23:0]          new_name;
  reg [ENTRIES-1:0]   alloc_all;
  reg [ENTRIES-1:0]   alloc_upto_branch;

  always @* begin : allocation
    integer i;
    integer e;

    new_name = 24'd0;
    alloc_all = {ENTRIES{1'b0}};
    alloc_upto_branch = {ENTRIES{1'b0}};
    for (i = 0; i < 4; i = i + 1) begin
      alloc[ENTRIES*i +: ENTRIES] = has_dst[i] ? lowest[dst_before[i]] : {ENTRIES{1'b0}};
      for (e = 0; e < ENTRIES; e = e + 1)
        new_name[6*i +: 6] = new_name[6*i +: 6] | ({6{alloc[ENTRIES*i + e]}} & e[5:0]);
      alloc_all = alloc_all | alloc[ENTRIES*i +: ENTRIES];
      if (upto_branch[i])
        alloc_upto_branch = alloc_upto_branch | alloc[ENTRIES*i +: ENTRIES];
    end
  end

  assign alloc_row = alloc;
  assign alloc_lreg = group_dst_lreg_q;

  // MAP LOOKUP AND GROUP DEPENDENCIES
  reg  [191:0] map_q;
  reg  [47:0]  src_name;
  reg  [7:0]   src_ready;
  reg  [7:0]   src_valid;
  reg  [23:0]  prev;
  reg  [5:0]   looked;
  reg  [4:0]   lreg;
  reg          in_group;
  wire [63:0]  written_wide;

  assign written_wide = {{64-ENTRIES{1'b0}}, row_written};

  always @* begin : lookup
    integer i;
    integer j;
    integer m;

    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j < 2; j = j + 1) begin
        lreg = group_src_lreg_q[10*i+5*j +: 5];
        looked = map_q[6*lreg +: 6];
        src_valid[2*i+j] = op_valid[i] & group_src_valid_q[2*i+j];
        src_name[12*i+6*j +: 6] = looked;
        src_ready[2*i+j] = written_wide[looked];
        in_group = 1'b0;
        for (m = 0; m < i; m = m + 1)
          if (has_dst[m] && group_dst_lreg_q[5*m +: 5] == lreg) begin
            src_name[12*i+6*j +: 6] = new_name[6*m +: 6];
            in_group = 1'b1;
          end
        if (in_group | ~src_valid[2*i+j]) begin
          src_ready[2*i+j] = 1'b0;
        end
        if (~src_valid[2*i+j])
          src_name[12*i+6*j +: 6] = 6'd0;
      end
      lreg = group_dst_lreg_q[5*i +: 5];
      prev[6*i +: 6] = map_q[6*lreg +: 6];
      for (m = 0; m < i; m = m + 1)
        if (has_dst[m] && group_dst_lreg_q[5*m +: 5] == lreg)
          prev[6*i +: 6] = new_name[6*m +: 6];
      if (~has_dst[i])
        prev[6*i +: 6] = 6'd0;
    end
  end

  assign prev_valid = has_dst;
  assign prev_name = prev;

  // EPOCHS
  wire [5:0] epoch_after;

  assign epoch_after = next_tag_q + 6'd1;
  assign alloc_epoch = {after_branch[3] ? epoch_after : next_tag_q,
                        after_branch[2] ? epoch_after : next_tag_q,
                        after_branch[1] ? epoch_after : next_tag_q,
                        after_branch[0] ? epoch_after : next_tag_q};

  // MAP UPDATE
  reg  [191:0] map_next;
  reg  [191:0] map_upto_branch;
  wire [191:0] checkpoint_map;

  // Writes are decoded per logical register: synthesis reads a write at a
  // variable part-select base as a shift that the simulator gets wrong.
  always @* begin : map_update
    integer i;
    integer l;

    map_next = map_q;
    map_upto_branch = map_q;
    for (i = 0; i < 4; i = i + 1)
      for (l = 0; l < 32; l = l + 1)
        if (has_dst[i] && group_dst_lreg_q[5*i +: 5] == l[4:0]) begin
          map_next[6*l +: 6] = new_name[6*i +: 6];
          if (upto_branch[i])
            map_upto_branch[6*l +: 6] = new_name[6*i +: 6];
        end
    for (i = 0; i < 2; i = i + 1)
      for (l = 0; l < 32; l = l + 1)
        if (undo_map_valid[i] && undo_map_lreg[5*i +: 5] == l[4:0])
          map_next[6*l +: 6] = undo_map_name[6*i +: 6];
  end

  always @(posedge clk) begin : map_state
    integer l;

    if (rst) begin
      for (l = 0; l < 32; l = l + 1)
        map_q[6*l +: 6] <= l[5:0];
    end else if (restore_q) begin
      map_q <= checkpoint_map;
    end else begin
      map_q <= map_next;
    end
  end

  // FREE LIST
  // The restore joins the checkpoint's list with every entry left without a
  // row, less the rows that a later compare or an undo step grants meanwhile.
  wire [ENTRIES-1:0] checkpoint_free;
  wire [ENTRIES-1:0] reset_free;

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : reset_list
      assign reset_free[g] = g >= 32;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      free_q <= reset_free;
    else if (restore_q)
      free_q <= (checkpoint_free | ~row_valid | row_cleared) & ~row_granted;
    else
      free_q <= (free_q & ~alloc_all & ~row_granted) | row_cleared;
  end

  reg [5:0] free_total;

  always @* begin : free_total_count
    integer e;

    free_total = 6'd0;
    for (e = 0; e < ENTRIES; e = e + 1)
      free_total = free_total + {5'd0, free_q[e]};
  end

  assign free_count = free_total;

  // READY
  // The group at the pins in this cycle counts when the block accepts it.
  wire [2:0] stage_dsts;
  wire [2:0] offered_dsts;
  wire [3:0] offered;
  wire [6:0] free_left;
  wire [6:0] branches;
  wire       ready_next;

  assign offered = rn_valid & {4{ready_q}};
  assign stage_dsts = {2'd0, has_dst[0]} + {2'd0, has_dst[1]} + {2'd0, has_dst[2]} + {2'd0, has_dst[3]};
  assign offered_dsts = {2'd0, offered[0] & rn_dst_valid[0]} + {2'd0, offered[1] & rn_dst_valid[1]} +
                        {2'd0, offered[2] & rn_dst_valid[2]} + {2'd0, offered[3] & rn_dst_valid[3]};
  assign free_left = {1'b0, free_total} - {4'd0, stage_dsts} - {4'd0, offered_dsts};
  assign branches = {1'b0, window} + {6'd0, |(group_valid_q & group_branch_q)} + {6'd0, |(offered & rn_branch)};
  assign ready_next = ~br_mispredict & ~compare_q & ~restore_q & ~(|rob_undo_valid) & ~undo_q &
                      ~free_left[6] & (free_left >= 7'd4) & (branches <= 7'd31);

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign rn_ready = ready_q;

  // ANSWER REGISTERS
  // A mispredict at the pins drops the group answered in the next cycle.
  reg [3:0]  out_valid_q;
  reg [47:0] out_src_name_q;
  reg [7:0]  out_src_ready_q;
  reg [7:0]  out_src_valid_q;
  reg [23:0] out_dst_name_q;
  reg [23:0] out_prev_name_q;
  reg [5:0]  out_tag_q;
  wire       answer;

  assign answer = ~rst & ~br_mispredict;

  always @(posedge clk) begin
    if (~answer) begin
      out_valid_q     <= 4'd0;
      out_src_name_q  <= 48'd0;
      out_src_ready_q <= 8'd0;
      out_src_valid_q <= 8'd0;
      out_dst_name_q  <= 24'd0;
      out_prev_name_q <= 24'd0;
      out_tag_q       <= 6'd0;
    end else begin
      out_valid_q     <= op_valid;
      out_src_name_q  <= src_name;
      out_src_ready_q <= src_ready;
      out_src_valid_q <= src_valid;
      out_dst_name_q  <= new_name;
      out_prev_name_q <= prev;
      out_tag_q       <= (|op_valid) ? next_tag_q : 6'd0;
    end
  end

  assign rn_out_valid = out_valid_q;
  assign rn_src_name = out_src_name_q;
  assign rn_src_ready = out_src_ready_q;
  assign rn_dst_name = out_dst_name_q;
  assign rn_prev_name = out_prev_name_q;
  assign rn_tag = out_tag_q;
  assign increment_valid = out_src_valid_q;

  // CHECKPOINTS
  // Written in the answer cycle from staged copies, read in the compare cycle.
  reg                  stage_write_q;
  reg [4:0]            stage_slot_q;
  reg [191:0]          stage_map_q;
  reg [ENTRIES-1:0]    stage_free_q;
  wire [CHECKPOINT_BITS-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [CHECKPOINT_BITS-1:0] read_word;    // spare bits above the free list
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (rst) begin
      stage_write_q <= 1'b0;
      stage_slot_q  <= 5'd0;
      stage_map_q   <= 192'd0;
      stage_free_q  <= {ENTRIES{1'b0}};
    end else begin
      stage_write_q <= group_branch;
      if (group_branch) begin
        stage_slot_q <= next_tag_q[4:0];
        stage_map_q  <= map_upto_branch;
        stage_free_q <= free_q & ~alloc_upto_branch;
      end
    end
  end

  assign write_word = {{CHECKPOINT_BITS-192-ENTRIES{1'b0}}, stage_free_q, stage_map_q};
  assign checkpoint_map = read_word[191:0];
  assign checkpoint_free = read_word[192 +: ENTRIES];

  generate
    for (g = 0; g < 6; g = g + 1) begin : checkpoint
      prf_sram_32x46 macro (
        .clk   (clk),
        .ren   (compare_q),
        .raddr (compare_tag_q[4:0]),
        .rdata (read_word[46*g +: 46]),
        .wen   (stage_write_q & ~compare_q),
        .waddr (stage_slot_q),
        .wdata (write_word[46*g +: 46])
      );
    end
  endgenerate

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert ((free_q & row_valid) == {ENTRIES{1'b0}});
      assert (!(group_branch && window == 6'd32));
    end
  end

endmodule
