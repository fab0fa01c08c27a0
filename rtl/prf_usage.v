// Usage rows of the L1 entries: owner state, consumer counts and live ranges.
module prf_usage #(
  parameter ENTRIES = 48
) (
  input  wire                  clk,
  input  wire                  rst,

  // TAGS
  input  wire                  compare,
  input  wire [5:0]            compare_tag,
  input  wire [5:0]            oldest,

  // RENAME
  input  wire [4*ENTRIES-1:0]  alloc_row,
  input  wire [19:0]           alloc_lreg,
  input  wire [23:0]           alloc_epoch,
  input  wire [3:0]            prev_valid,
  input  wire [23:0]           prev_name,
  input  wire [7:0]            increment_valid,
  input  wire [47:0]           increment_name,

  // READS AND WRITES
  input  wire [3:0]            read_valid,
  input  wire [23:0]           read_name,
  input  wire [1:0]            wb_valid,
  input  wire [11:0]           wb_name,

  // COPY ENGINE
  input  wire [ENTRIES-1:0]    release_row,      // freed by the ROB or an undo step
  input  wire                  count_clear,      // no squash open
  input  wire [ENTRIES-1:0]    vacate_row,       // spilled, or its copy-back dropped
  input  wire [ENTRIES-1:0]    restore_row,
  input  wire [ENTRIES-1:0]    grant_row,
  input  wire [1:0]            land_valid,
  input  wire [11:0]           land_name,
  input  wire [9:0]            land_lreg,
  input  wire [11:0]           land_start,
  input  wire [1:0]            land_start_settled,

  // ROW STATE
  output wire [ENTRIES-1:0]    row_valid,
  output wire [ENTRIES-1:0]    row_written,
  output wire [ENTRIES-1:0]    row_cleared,
  output wire [ENTRIES-1:0]    dead,
  output wire [5*ENTRIES-1:0]  row_lreg,
  output wire [6*ENTRIES-1:0]  row_start,
  output wire [ENTRIES-1:0]    row_start_settled,
  output wire [6*ENTRIES-1:0]  row_end,
  output wire [ENTRIES-1:0]    row_end_settled
);

  wire branch_wrapped;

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

  // NAME PREDECODE
  // Each event name is decoded once, in two groups of three bits, and every
  // row ANDs one line of each group.
  function automatic [15:0] predecode;    // {low, high}, high gated by valid
    input       valid;
    input [5:0] name;
    begin
      predecode = {8'd1 << name[2:0], {8{valid}} & (8'd1 << name[5:3])};
    end
  endfunction

  wire [63:0] source_high;
  wire [63:0] source_low;
  wire [31:0] read_high;
  wire [31:0] read_low;
  wire [31:0] prev_high;
  wire [31:0] prev_low;
  wire [15:0] wb_high;
  wire [15:0] wb_low;
  wire [15:0] land_high;
  wire [15:0] land_low;

  genvar e;
  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : source_name
      assign {source_low[8*k +: 8], source_high[8*k +: 8]} = predecode(increment_valid[k], increment_name[6*k +: 6]);
    end

    for (k = 0; k < 4; k = k + 1) begin : port_name
      assign {read_low[8*k +: 8], read_high[8*k +: 8]} = predecode(read_valid[k], read_name[6*k +: 6]);
      assign {prev_low[8*k +: 8], prev_high[8*k +: 8]} = predecode(prev_valid[k], prev_name[6*k +: 6]);
    end

    for (k = 0; k < 2; k = k + 1) begin : lane_name
      assign {wb_low[8*k +: 8], wb_high[8*k +: 8]} = predecode(wb_valid[k], wb_name[6*k +: 6]);
      assign {land_low[8*k +: 8], land_high[8*k +: 8]} = predecode(land_valid[k], land_name[6*k +: 6]);
    end
  endgenerate

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : row
      localparam [5:0] NAME = e;
      localparam       HELD = e < 32;

      reg       valid_q;
      reg [4:0] lreg_q;
      reg [2:0] count_q;
      reg       written_q;
      reg       overwritten_q;
      reg [5:0] start_q;
      reg       start_settled_q;
      reg [5:0] end_q;
      reg       end_settled_q;
      reg       linked_q;                 // start tag still held by a pending record

      // EVENT DECODE
      wire [7:0] source_hit;
      wire [3:0] read_hit;
      wire [3:0] alloc_hit;
      wire [3:0] prev_hit;
      wire [1:0] wb_hit;
      wire [1:0] land_hit;

      for (k = 0; k < 8; k = k + 1) begin : source
        assign source_hit[k] = source_high[8*k + e/8] & source_low[8*k + e%8];
      end

      for (k = 0; k < 4; k = k + 1) begin : port
        assign read_hit[k] = read_high[8*k + e/8] & read_low[8*k + e%8];
        assign alloc_hit[k] = alloc_row[ENTRIES*k + e];
        assign prev_hit[k] = prev_high[8*k + e/8] & prev_low[8*k + e%8];
      end

      for (k = 0; k < 2; k = k + 1) begin : lane
        assign wb_hit[k] = wb_high[8*k + e/8] & wb_low[8*k + e%8];
        assign land_hit[k] = land_high[8*k + e/8] & land_low[8*k + e%8];
      end

      // COUNT
      wire [3:0] up;
      wire [2:0] down;
      wire [5:0] sum;
      wire       saturated;
      wire       cleared_count;
      reg  [2:0] count_next;

      assign up = {3'd0, source_hit[0]} + {3'd0, source_hit[1]} + {3'd0, source_hit[2]} + {3'd0, source_hit[3]} +
                  {3'd0, source_hit[4]} + {3'd0, source_hit[5]} + {3'd0, source_hit[6]} + {3'd0, source_hit[7]};
      assign down = {2'd0, read_hit[0]} + {2'd0, read_hit[1]} + {2'd0, read_hit[2]} + {2'd0, read_hit[3]};
      assign sum = {3'd0, count_q} + {2'd0, up} - {3'd0, down};
      assign saturated = count_q == 3'd7;
      assign cleared_count = saturated & release_row[e] & count_clear;

      always @* begin
        if (saturated)
          count_next = 3'd7;
        else if (sum[5])
          count_next = 3'd0;
        else if (sum[4:3] != 2'd0)
          count_next = 3'd7;
        else
          count_next = sum[2:0];
      end

      always @(posedge clk) begin
        if (rst | cleared_count)
          count_q <= 3'd0;
        else
          count_q <= count_next;
      end

      // COMPARE
      // A stored tag settles when oldest reaches it. Every unsettled tag still
      // in use lies between oldest and next_tag, so the test against next_tag
      // is left out.
      wire       start_younger;
      wire       end_younger;
      wire       compare_free;
      wire       compare_open;

      assign start_younger = ~start_settled_q & younger(start_q, compare_tag, oldest, branch_wrapped);
      assign end_younger = ~end_settled_q & younger(end_q, compare_tag, oldest, branch_wrapped);
      assign compare_free = compare & valid_q & ~linked_q & start_younger;
      assign compare_open = compare & valid_q & end_younger;

      // ROW EVENTS
      // A grant wins over a free of the same entry in the same cycle: the
      // compare may free a row whose entry a live record takes back at once.
      // Rows that the compare frees reach the free list only with the restore
      // in the next cycle.
      wire       alloc;
      wire       freed;
      wire       grant;
      wire       overwrite;
      wire       reopen;
      wire       land;
      wire [4:0] alloc_lreg_e;
      wire [5:0] alloc_epoch_e;
      wire [5:0] over_epoch;
      wire [4:0] land_lreg_e;
      wire [5:0] land_start_e;
      wire       land_settled_e;

      assign alloc = |alloc_hit;
      assign grant = grant_row[e];
      assign freed = (release_row[e] | vacate_row[e] | compare_free) & ~grant;
      assign overwrite = |prev_hit;
      assign reopen = restore_row[e] | compare_open;
      assign land = |land_hit;

      assign alloc_lreg_e = ({5{alloc_hit[0]}} & alloc_lreg[4:0]) | ({5{alloc_hit[1]}} & alloc_lreg[9:5]) |
                            ({5{alloc_hit[2]}} & alloc_lreg[14:10]) | ({5{alloc_hit[3]}} & alloc_lreg[19:15]);
      assign alloc_epoch_e = ({6{alloc_hit[0]}} & alloc_epoch[5:0]) | ({6{alloc_hit[1]}} & alloc_epoch[11:6]) |
                             ({6{alloc_hit[2]}} & alloc_epoch[17:12]) | ({6{alloc_hit[3]}} & alloc_epoch[23:18]);
      assign over_epoch = ({6{prev_hit[0]}} & alloc_epoch[5:0]) | ({6{prev_hit[1]}} & alloc_epoch[11:6]) |
                          ({6{prev_hit[2]}} & alloc_epoch[17:12]) | ({6{prev_hit[3]}} & alloc_epoch[23:18]);
      assign land_lreg_e = land_hit[1] ? land_lreg[9:5] : land_lreg[4:0];
      assign land_start_e = land_hit[1] ? land_start[11:6] : land_start[5:0];
      assign land_settled_e = land_hit[1] ? land_start_settled[1] : land_start_settled[0];

      // ROW UPDATE
      always @(posedge clk) begin
        if (rst) begin
          valid_q         <= HELD;
          lreg_q          <= NAME[4:0];
          written_q       <= HELD;
          overwritten_q   <= 1'b0;
          start_q         <= 6'd0;
          start_settled_q <= 1'b1;
          end_q           <= 6'd0;
          end_settled_q   <= 1'b1;
          linked_q        <= 1'b0;
        end else if (grant) begin
          valid_q         <= 1'b1;
          written_q       <= 1'b0;
          overwritten_q   <= 1'b0;
          start_settled_q <= 1'b1;
          end_q           <= 6'd0;
          end_settled_q   <= 1'b1;
          linked_q        <= 1'b1;
        end else if (freed) begin
          // The other fields are read only while the row is valid, and an
          // allocation, or a grant with its landing, sets each one before it
          // is read again.
          valid_q         <= 1'b0;
          written_q       <= 1'b0;
        end else if (alloc) begin
          valid_q         <= 1'b1;
          lreg_q          <= alloc_lreg_e;
          written_q       <= 1'b0;
          overwritten_q   <= overwrite;
          start_q         <= alloc_epoch_e;
          start_settled_q <= 1'b0;
          end_q           <= overwrite ? over_epoch : 6'd0;
          end_settled_q   <= ~overwrite;
          linked_q        <= 1'b0;
        end else begin
          if (land) begin
            lreg_q          <= land_lreg_e;
            written_q       <= 1'b1;
            start_q         <= land_start_e;
            start_settled_q <= land_settled_e;   // joined with the oldest compare in the copy engine
            linked_q        <= 1'b0;
          end else begin
            if (valid_q & |wb_hit)
              written_q <= 1'b1;
            if (start_q == oldest)
              start_settled_q <= 1'b1;
          end
          if (overwrite) begin
            overwritten_q <= 1'b1;
            end_q         <= over_epoch;
            end_settled_q <= 1'b0;
          end else if (reopen) begin
            overwritten_q <= 1'b0;
            end_q         <= 6'd0;
            end_settled_q <= 1'b1;
          end else if (end_q == oldest) begin
            end_settled_q <= 1'b1;
          end
        end
      end

      // OUTPUTS
      assign row_valid[e] = valid_q;
      assign row_written[e] = written_q;
      assign row_cleared[e] = (release_row[e] | (vacate_row[e] & ~compare)) & ~grant;
      assign dead[e] = valid_q & written_q & overwritten_q & (count_q == 3'd0) & (up == 4'd0);
      assign row_lreg[5*e +: 5] = lreg_q;
      assign row_start[6*e +: 6] = start_q;
      assign row_start_settled[e] = start_settled_q | (start_q == oldest);
      assign row_end[6*e +: 6] = end_q;
      assign row_end_settled[e] = end_settled_q | (end_q == oldest);

      // CHECKS
      always @(posedge clk) begin
        if (!rst) begin
          assert (!(alloc && valid_q));
          assert (!(grant && valid_q && !(release_row[e] || vacate_row[e] || compare_free)));
          assert ($countones({alloc_hit, grant}) <= 1);
          assert (!(land && land_start_e == oldest && !land_settled_e))
            else $error("landing at oldest without its settled bit");
        end
      end
    end
  endgenerate

endmodule
