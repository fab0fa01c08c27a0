// Control and status registers behind the AXI4-Lite port.
module prf_ctl (
  input  wire        clk,
  input  wire        ctl_clk,
  input  wire        core_rst,
  input  wire        ctl_rst,

  // CONTROL BUS
  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [11:0] axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]  axi_wstrb,           // every write writes the whole word
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [11:0] axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  // CONTROLS
  output wire [5:0]  watermark,
  output wire        spill_enable,
  output wire        gates_open,

  // CORE EVENTS
  input  wire [1:0]  move_event,
  input  wire [1:0]  landed_event,
  input  wire [1:0]  parity_event,
  input  wire [11:0] parity_slot,
  input  wire [9:0]  parity_lreg,
  input  wire [11:0] parity_former,
  input  wire [5:0]  l1_entries
);

  localparam [11:0] ADDR_ID             = 12'h000;
  localparam [11:0] ADDR_WATERMARK      = 12'h004;
  localparam [11:0] ADDR_CTRL           = 12'h008;
  localparam [11:0] ADDR_PARITY_LOG     = 12'h010;
  localparam [11:0] ADDR_PARITY_COUNT   = 12'h014;
  localparam [11:0] ADDR_SPILL_COUNT    = 12'h018;
  localparam [11:0] ADDR_COPYBACK_COUNT = 12'h01C;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // clear requests, one toggle bit per core register
  localparam LOG      = 0;
  localparam PARITY   = 1;
  localparam SPILL    = 2;
  localparam COPYBACK = 3;

  // WRITE CHANNELS
  reg        aw_held;
  reg        w_held;
  reg        bvalid_q;
  reg [1:0]  bresp_q;
  reg [11:0] awaddr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [31:0] wdata_q;                     // no register uses bits 30:6
  /* verilator lint_on UNUSEDSIGNAL */
  wire       aw_take;
  wire       w_take;
  wire       write_go;
  wire       write_core;

  // Ready, valid and response outputs are gated with ctl_rst itself, so that
  // they fall as soon as the reset asserts and not at the next ctl_clk edge.
  assign axi_awready = ~aw_held & ~bvalid_q & ~ctl_rst;
  assign axi_wready = ~w_held & ~bvalid_q & ~ctl_rst;
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign write_go = aw_held & w_held & ~ctl_rst;
  assign write_core = (awaddr_q == ADDR_PARITY_LOG) | (awaddr_q == ADDR_PARITY_COUNT) | (awaddr_q == ADDR_SPILL_COUNT) | (awaddr_q == ADDR_COPYBACK_COUNT);

  always @(posedge ctl_clk) begin
    if (aw_take)
      awaddr_q <= axi_awaddr;
    if (w_take)
      wdata_q <= axi_wdata;
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q  <= OKAY;
    end else if (write_go) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      bvalid_q <= 1'b1;
      bresp_q  <= (write_core & core_rst) ? SLVERR : OKAY;
    end else begin
      if (aw_take)
        aw_held <= 1'b1;
      if (w_take)
        w_held <= 1'b1;
      if (bvalid_q & axi_bready) begin
        bvalid_q <= 1'b0;
        bresp_q  <= OKAY;
      end
    end
  end

  assign axi_bvalid = bvalid_q & ~ctl_rst;
  assign axi_bresp = bresp_q & {2{~ctl_rst}};

  // CONTROL REGISTERS
  reg [5:0] watermark_q;
  reg       spill_enable_q;
  reg       gates_open_q;

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      watermark_q    <= 6'd8;
      spill_enable_q <= 1'b1;
      gates_open_q   <= 1'b0;
    end else if (write_go) begin
      if (awaddr_q == ADDR_WATERMARK)
        watermark_q <= wdata_q[5:0];
      if (awaddr_q == ADDR_CTRL) begin
        spill_enable_q <= wdata_q[0];
        gates_open_q   <= wdata_q[1];
      end
    end
  end

  assign watermark = watermark_q;
  assign spill_enable = spill_enable_q;
  assign gates_open = gates_open_q;

  // CLEAR REQUESTS
  // A clearing write flips a toggle on ctl_clk and the core side clears at
  // the next clk edge. Both sides are reset by the core reset, so that a
  // control reset alone never fakes a clear.
  reg  [3:0] clear_toggle;
  reg  [3:0] clear_seen;
  wire [3:0] clear_write;
  wire [3:0] clear;

  assign clear_write[LOG] = (awaddr_q == ADDR_PARITY_LOG) & wdata_q[31];
  assign clear_write[PARITY] = awaddr_q == ADDR_PARITY_COUNT;
  assign clear_write[SPILL] = awaddr_q == ADDR_SPILL_COUNT;
  assign clear_write[COPYBACK] = awaddr_q == ADDR_COPYBACK_COUNT;

  always @(posedge ctl_clk) begin
    if (core_rst)
      clear_toggle <= 4'd0;
    else if (write_go)
      clear_toggle <= clear_toggle ^ clear_write;
  end

  always @(posedge clk) begin
    if (core_rst)
      clear_seen <= 4'd0;
    else
      clear_seen <= clear_toggle;
  end

  assign clear = clear_toggle ^ clear_seen;

  // EVENT COUNTERS
  reg  [31:0] spill_count;
  reg  [31:0] copyback_count;
  reg  [15:0] parity_count;
  wire [1:0]  moves;
  wire [1:0]  landings;
  wire [1:0]  errors;
  wire [16:0] parity_sum;

  assign moves = {&move_event, ^move_event};
  assign landings = {&landed_event, ^landed_event};
  assign errors = {&parity_event, ^parity_event};
  assign parity_sum = {1'b0, parity_count} + {15'd0, errors};

  always @(posedge clk) begin
    if (core_rst | clear[SPILL])
      spill_count <= 32'd0;
    else
      spill_count <= spill_count + {30'd0, moves};
  end

  always @(posedge clk) begin
    if (core_rst | clear[COPYBACK])
      copyback_count <= 32'd0;
    else
      copyback_count <= copyback_count + {30'd0, landings};
  end

  always @(posedge clk) begin
    if (core_rst | clear[PARITY])
      parity_count <= 16'd0;
    else
      parity_count <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
  end

  // PARITY LOG
  reg       log_valid;
  reg [5:0] log_former;
  reg [4:0] log_lreg;
  reg [5:0] log_slot;

  always @(posedge clk) begin
    if (core_rst | clear[LOG]) begin
      log_valid  <= 1'b0;
      log_former <= 6'd0;
      log_lreg   <= 5'd0;
      log_slot   <= 6'd0;
    end else if (~log_valid & parity_event[0]) begin
      log_valid  <= 1'b1;
      log_former <= parity_former[5:0];
      log_lreg   <= parity_lreg[4:0];
      log_slot   <= parity_slot[5:0];
    end else if (~log_valid & parity_event[1]) begin
      log_valid  <= 1'b1;
      log_former <= parity_former[11:6];
      log_lreg   <= parity_lreg[9:5];
      log_slot   <= parity_slot[11:6];
    end
  end

  // READ CHANNELS
  reg        ar_held;
  reg        rvalid_q;
  reg [1:0]  rresp_q;
  reg [31:0] rdata_q;
  reg [11:0] araddr_q;
  reg [31:0] read_value;
  wire       ar_take;
  wire       read_go;
  wire       read_core;

  assign axi_arready = ~ar_held & ~rvalid_q & ~ctl_rst;
  assign ar_take = axi_arvalid & axi_arready;
  assign read_go = ar_held & ~ctl_rst;
  assign read_core = (araddr_q == ADDR_PARITY_LOG) | (araddr_q == ADDR_PARITY_COUNT) | (araddr_q == ADDR_SPILL_COUNT) | (araddr_q == ADDR_COPYBACK_COUNT);

  always @(*) begin
    case (araddr_q)
      ADDR_ID:             read_value = {24'h505246, 2'd0, l1_entries};
      ADDR_WATERMARK:      read_value = {26'd0, watermark_q};
      ADDR_CTRL:           read_value = {30'd0, gates_open_q, spill_enable_q};
      ADDR_PARITY_LOG:     read_value = {log_valid, 9'd0, log_former, 3'd0, log_lreg, 2'd0, log_slot};
      ADDR_PARITY_COUNT:   read_value = {16'd0, parity_count};
      ADDR_SPILL_COUNT:    read_value = spill_count;
      ADDR_COPYBACK_COUNT: read_value = copyback_count;
      default:             read_value = 32'd0;
    endcase
  end

  always @(posedge ctl_clk) begin
    if (ar_take)
      araddr_q <= axi_araddr;
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ar_held  <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q  <= OKAY;
      rdata_q  <= 32'd0;
    end else if (read_go) begin
      ar_held  <= 1'b0;
      rvalid_q <= 1'b1;
      rresp_q  <= (read_core & core_rst) ? SLVERR : OKAY;
      rdata_q  <= (read_core & core_rst) ? 32'd0 : read_value;
    end else begin
      if (ar_take)
        ar_held <= 1'b1;
      if (rvalid_q & axi_rready) begin
        rvalid_q <= 1'b0;
        rresp_q  <= OKAY;
        rdata_q  <= 32'd0;
      end
    end
  end

  assign axi_rvalid = rvalid_q & ~ctl_rst;
  assign axi_rresp = rresp_q & {2{~ctl_rst}};
  assign axi_rdata = rdata_q & {32{~ctl_rst}};

endmodule
