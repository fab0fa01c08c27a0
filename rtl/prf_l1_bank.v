// First-level bank: entries in flops, four read ports with the writeback bypass and two write ports.
module prf_l1_bank #(
  parameter ENTRIES = 48
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         gates_open,

  // READ REQUESTS AND SPILLS
  input  wire [3:0]   rd_valid,
  input  wire [3:0]   rd_release,
  input  wire [23:0]  rd_name,
  input  wire [1:0]   spill_req,
  input  wire [11:0]  spill_name,
  output wire [1:0]   spill_grant,
  output wire [127:0] spill_data,
  output wire [3:0]   rdq_valid,
  output wire [3:0]   rdq_release,
  output wire [23:0]  rdq_name,

  // OPERANDS
  output wire [3:0]   opd_valid,
  output wire [255:0] opd_data,

  // WRITES
  input  wire [1:0]   wb_valid,
  input  wire [11:0]  wb_name,
  input  wire [127:0] wb_data,
  input  wire [1:0]   cb_valid,
  input  wire [11:0]  cb_name,
  input  wire [127:0] cb_data,
  output wire [1:0]   cb_landed
);

  localparam GROUPS = (ENTRIES + 7) / 8;

  genvar p;
  genvar w;
  genvar g;
  genvar e;
  genvar b;

  // SPILL PORT CHOICE
  wire [3:0] idle;
  wire [1:0] lowest_idle;
  wire [1:0] highest_idle;
  wire       any_idle;
  wire       two_idle;
  wire [3:0] spill_port;                  // port p carries a spill read next cycle
  wire [3:0] spill_lane1;                 // that spill is lane 1's

  assign idle = ~rd_valid;
  assign lowest_idle = idle[0] ? 2'd0 : idle[1] ? 2'd1 : idle[2] ? 2'd2 : 2'd3;
  assign highest_idle = idle[3] ? 2'd3 : idle[2] ? 2'd2 : idle[1] ? 2'd1 : 2'd0;
  assign any_idle = |idle;
  assign two_idle = any_idle & (lowest_idle != highest_idle);

  assign spill_grant[0] = spill_req[0] & any_idle & ~rst;
  assign spill_grant[1] = spill_req[1] & (spill_req[0] ? two_idle : any_idle) & ~rst;

  // READ-NAME REGISTERS
  reg  [3:0]           valid_q;
  reg  [3:0]           release_q;
  reg  [3:0]           spill_q;
  wire [3:0]           read_q;
  wire [3:0]           load;
  wire [4*ENTRIES-1:0] select;
  wire [3:0]           bypass0;
  wire [3:0]           bypass1;

  always @(posedge clk) begin
    valid_q   <= rd_valid & ~{4{rst}};
    release_q <= rd_valid & rd_release & ~{4{rst}};
    spill_q   <= spill_port;
  end

  assign read_q = valid_q & ~release_q;
  assign load = read_q | spill_q;

  // The name is also registered as two one-hot groups, so that the read
  // cycle starts from the decoded select and only ANDs one line of each.
  generate
    for (p = 0; p < 4; p = p + 1) begin : read_port
      localparam [1:0] PORT = p;

      reg  [5:0]        name_q;
      reg  [7:0]        low_q;            // one-hot name[2:0]
      reg  [GROUPS-1:0] high_q;           // one-hot name[5:3]
      wire [5:0]        next_name;
      wire [7:0]        next_low;
      wire [GROUPS-1:0] next_high;

      assign spill_port[p] = (spill_grant[0] & (lowest_idle == PORT)) | (spill_grant[1] & (highest_idle == PORT));
      assign spill_lane1[p] = spill_grant[1] & (highest_idle == PORT);
      assign next_name = rd_valid[p] ? rd_name[6*p +: 6] : spill_lane1[p] ? spill_name[11:6] : spill_name[5:0];

      for (g = 0; g < 8; g = g + 1) begin : low
        localparam [2:0] LOW = g;
        assign next_low[g] = next_name[2:0] == LOW;
      end

      for (g = 0; g < GROUPS; g = g + 1) begin : high
        localparam [2:0] HIGH = g;
        assign next_high[g] = next_name[5:3] == HIGH;
      end

      always @(posedge clk) begin
        if (rd_valid[p] | spill_port[p]) begin
          name_q <= next_name;
          low_q  <= next_low;
          high_q <= next_high;
        end
      end

      assign rdq_name[6*p +: 6] = name_q;

      for (e = 0; e < ENTRIES; e = e + 1) begin : decode
        assign select[ENTRIES*p + e] = low_q[e % 8] & high_q[e / 8];
      end

      assign bypass0[p] = wb_valid[0] & (wb_name[5:0] == name_q);
      assign bypass1[p] = wb_valid[1] & (wb_name[11:6] == name_q);
    end
  endgenerate

  assign rdq_valid = valid_q;
  assign rdq_release = release_q;

  // OPERAND VALID
  reg [3:0] opd_valid_q;

  always @(posedge clk) begin
    opd_valid_q <= read_q & ~{4{rst}};
  end

  assign opd_valid = opd_valid_q;

  // SPILL PORT PIPELINE
  reg [1:0] grant_s2;
  reg [3:0] port_s2;                      // lane k in bits 2k+1:2k
  reg [3:0] port_s3;

  always @(posedge clk) begin
    if (rst) begin
      grant_s2 <= 2'b00;
      port_s2  <= 4'd0;
      port_s3  <= 4'd0;
    end else begin
      grant_s2 <= spill_grant;
      if (spill_grant[0])
        port_s2[1:0] <= lowest_idle;
      if (spill_grant[1])
        port_s2[3:2] <= highest_idle;
      if (grant_s2[0])
        port_s3[1:0] <= port_s2[1:0];
      if (grant_s2[1])
        port_s3[3:2] <= port_s2[3:2];
    end
  end

  assign spill_data[63:0] = opd_data[64*port_s3[1:0] +: 64];
  assign spill_data[127:64] = opd_data[64*port_s3[3:2] +: 64];

  // WRITE PORTS
  // Reset zeroes the port data, so that the open entry gates clear every entry.
  wire [127:0] write_data;

  generate
    for (w = 0; w < 2; w = w + 1) begin : write_port
      assign write_data[64*w +: 64] = rst ? 64'd0 : wb_valid[w] ? wb_data[64*w +: 64] : cb_data[64*w +: 64];
    end
  endgenerate

  assign cb_landed = cb_valid & ~wb_valid & ~{2{rst}};

  // WRITE NAME PREDECODE
  // The writeback name arrives at half the period and ends at the entry gate
  // enables, so it is split into a low and a high group of one-hot lines and
  // each entry ANDs one line of each.
  wire [15:0]         wb_low;
  wire [15:0]         cb_low;
  wire [2*GROUPS-1:0] wb_high;
  wire [2*GROUPS-1:0] cb_high;

  generate
    for (w = 0; w < 2; w = w + 1) begin : predecode
      for (g = 0; g < 8; g = g + 1) begin : low
        localparam [2:0] LOW = g;
        assign wb_low[8*w + g] = wb_name[6*w +: 3] == LOW;
        assign cb_low[8*w + g] = cb_name[6*w +: 3] == LOW;
      end
      for (g = 0; g < GROUPS; g = g + 1) begin : high
        localparam [2:0] HIGH = g;
        assign wb_high[GROUPS*w + g] = wb_valid[w] & (wb_name[6*w+3 +: 3] == HIGH);
        assign cb_high[GROUPS*w + g] = cb_valid[w] & (cb_name[6*w+3 +: 3] == HIGH);
      end
    end
  endgenerate

  // ENTRY CLOCK GATES
  wire [ENTRIES-1:0] port0_hit;
  wire [ENTRIES-1:0] port1_hit;
  wire [ENTRIES-1:0] take_port1;
  wire [ENTRIES-1:0] entry_clk;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : entry
      assign port0_hit[e] = (wb_low[e % 8] & wb_high[e / 8]) | (cb_low[e % 8] & cb_high[e / 8] & ~wb_valid[0]);
      assign port1_hit[e] = (wb_low[8 + e % 8] & wb_high[GROUPS + e / 8]) | (cb_low[8 + e % 8] & cb_high[GROUPS + e / 8] & ~wb_valid[1]);

      assign take_port1[e] = port1_hit[e] | rst;

      prf_clkgate gate (
        .clk     (clk),
        .en      (port0_hit[e] | take_port1[e] | gates_open),
        .test_en (scan_en),
        .gclk    (entry_clk[e])
      );
    end
  endgenerate

  // BIT COLUMNS
  generate
    for (b = 0; b < 64; b = b + 1) begin : column
      wire [ENTRIES-1:0] cells;

      // An entry holds its value when its gate is open without a write, so
      // that gates_open and the test enable may hold every gate open.
      for (e = 0; e < ENTRIES; e = e + 1) begin : row
        reg value_q;

        always @(posedge entry_clk[e]) begin
          if (port0_hit[e])
            value_q <= write_data[b];
          else if (take_port1[e])
            value_q <= write_data[64 + b];
        end

        assign cells[e] = value_q;
      end

      // read mux, bypass and operand register
      for (p = 0; p < 4; p = p + 1) begin : port
        wire bank_bit;
        wire operand_bit;
        reg  operand_q;

        assign bank_bit = |(select[ENTRIES*p +: ENTRIES] & cells);
        assign operand_bit = bypass1[p] ? wb_data[64 + b] : bypass0[p] ? wb_data[b] : bank_bit;

        always @(posedge clk) begin
          if (rst)
            operand_q <= 1'b0;
          else if (load[p])
            operand_q <= operand_bit;
        end

        assign opd_data[64*p + b] = operand_q;
      end
    end
  endgenerate

endmodule
