--- /dev/null
+++ b/tb/assert/prf_ctl_assert_tb.sv
@@ -0,0 +1,793 @@
+// Reset assertion at prf_ctl with every register bit taking the reset at one of two edges.
+`timescale 1ns/1ps
+module prf_ctl_assert_tb;
+
+  localparam PERIOD = 10;
+  localparam CORE_TRIALS = 96;                    // rounds of 16 reads: all early, all late, four mixed
+  localparam CONTROL_TRIALS = 100;
+
+  localparam [11:0] ADDR_ID             = 12'h000;
+  localparam [11:0] ADDR_WATERMARK      = 12'h004;
+  localparam [11:0] ADDR_CTRL           = 12'h008;
+  localparam [11:0] ADDR_PARITY_LOG     = 12'h010;
+  localparam [11:0] ADDR_PARITY_COUNT   = 12'h014;
+  localparam [11:0] ADDR_SPILL_COUNT    = 12'h018;
+  localparam [11:0] ADDR_COPYBACK_COUNT = 12'h01C;
+
+  localparam [1:0] OKAY   = 2'b00;
+  localparam [1:0] SLVERR = 2'b10;
+
+  // which copy each register bit takes
+  localparam ALL_EARLY = 0;
+  localparam ALL_LATE  = 1;
+  localparam MIXED     = 2;
+
+  // read checks
+  localparam RULE_E1      = 1;
+  localparam RULE_E2      = 2;
+  localparam RULE_E3      = 3;
+  localparam RULE_E4      = 4;
+  localparam RULE_CLEARED = 5;
+  localparam RULE_VALUE   = 6;
+
+  // answers to the read at Ek, counted per case
+  localparam OKAY_VALUE  = 0;
+  localparam OKAY_ZERO   = 1;
+  localparam SLVERR_ZERO = 2;
+  localparam OTHER       = 3;
+
+  // control-reset cases
+  localparam ADDRESS_BEAT = 0;
+  localparam DATA_BEAT    = 1;
+  localparam READ_BEAT    = 2;
+
+  // CLOCKS AND RESETS
+  // ctl_clk rises with clk after every cycle in which ctl_phase is high.
+  reg clk = 1'b0;
+  reg ctl_clk = 1'b0;
+  reg ctl_phase = 1'b0;
+  reg core_rst_early = 1'b1;
+  reg core_rst_late = 1'b1;
+  reg ctl_rst_early = 1'b1;
+  reg ctl_rst_late = 1'b1;
+
+  always begin
+    #(PERIOD / 2);
+    clk = 1'b1;
+    ctl_clk = ctl_phase;
+    #(PERIOD / 2);
+    clk = 1'b0;
+    ctl_clk = 1'b0;
+    ctl_phase = ~ctl_phase;
+  end
+
+  // PORT INPUTS, SHARED BY BOTH COPIES
+  reg        awvalid = 1'b0;
+  reg [11:0] awaddr = 12'd0;
+  reg        wvalid = 1'b0;
+  reg [31:0] wdata = 32'd0;
+  reg        arvalid = 1'b0;
+  reg [11:0] araddr = 12'd0;
+  reg [1:0]  move_event = 2'b00;
+  reg [1:0]  landed_event = 2'b00;
+  reg [1:0]  parity_event = 2'b00;
+  reg [11:0] parity_slot = 12'd0;
+  reg [9:0]  parity_lreg = 10'd0;
+  reg [11:0] parity_former = 12'd0;
+
+  // OUTPUTS OF THE EARLY COPY
+  wire        awready;
+  wire        wready;
+  wire        bvalid;
+  wire [1:0]  bresp;
+  wire        arready;
+  wire        rvalid;
+  wire [31:0] rdata;
+  wire [1:0]  rresp;
+  wire [5:0]  watermark;
+  wire        spill_enable;
+  wire        gates_open;
+
+  // TWO COPIES OF THE UNIT
+  // They differ only in when the reset under test rises: just before edge X
+  // in the early copy and just after it in the late one. Right after X the
+  // bench builds the early copy's registers from both, and only the early
+  // copy is checked from then on.
+  prf_ctl early (
+    .clk           (clk),
+    .ctl_clk       (ctl_clk),
+    .core_rst      (core_rst_early),
+    .ctl_rst       (ctl_rst_early),
+    .axi_awvalid   (awvalid),
+    .axi_awready   (awready),
+    .axi_awaddr    (awaddr),
+    .axi_wvalid    (wvalid),
+    .axi_wready    (wready),
+    .axi_wdata     (wdata),
+    .axi_wstrb     (4'hF),
+    .axi_bvalid    (bvalid),
+    .axi_bready    (1'b1),
+    .axi_bresp     (bresp),
+    .axi_arvalid   (arvalid),
+    .axi_arready   (arready),
+    .axi_araddr    (araddr),
+    .axi_rvalid    (rvalid),
+    .axi_rready    (1'b1),
+    .axi_rdata     (rdata),
+    .axi_rresp     (rresp),
+    .watermark     (watermark),
+    .spill_enable  (spill_enable),
+    .gates_open    (gates_open),
+    .move_event    (move_event),
+    .landed_event  (landed_event),
+    .parity_event  (parity_event),
+    .parity_slot   (parity_slot),
+    .parity_lreg   (parity_lreg),
+    .parity_former (parity_former),
+    .l1_entries    (6'd40)
+  );
+
+  prf_ctl late (
+    .clk           (clk),
+    .ctl_clk       (ctl_clk),
+    .core_rst      (core_rst_late),
+    .ctl_rst       (ctl_rst_late),
+    .axi_awvalid   (awvalid),
+    .axi_awready   (),
+    .axi_awaddr    (awaddr),
+    .axi_wvalid    (wvalid),
+    .axi_wready    (),
+    .axi_wdata     (wdata),
+    .axi_wstrb     (4'hF),
+    .axi_bvalid    (),
+    .axi_bready    (1'b1),
+    .axi_bresp     (),
+    .axi_arvalid   (arvalid),
+    .axi_arready   (),
+    .axi_araddr    (araddr),
+    .axi_rvalid    (),
+    .axi_rready    (1'b1),
+    .axi_rdata     (),
+    .axi_rresp     (),
+    .watermark     (),
+    .spill_enable  (),
+    .gates_open    (),
+    .move_event    (move_event),
+    .landed_event  (landed_event),
+    .parity_event  (parity_event),
+    .parity_slot   (parity_slot),
+    .parity_lreg   (parity_lreg),
+    .parity_former (parity_former),
+    .l1_entries    (6'd40)
+  );
+
+  // REGISTERS OF THE UNIT
+  // ON_REGISTER is defined at each use. Release 1.3 has the two stages of
+  // its core-reset copy inline, 1.4 two synchronizer instances.
+`ifdef RELEASE_1_3
+  `define SYNC_REGISTERS \
+    `ON_REGISTER(core_rst_meta) \
+    `ON_REGISTER(core_rst_ctl)
+`else
+  `define SYNC_REGISTERS \
+    `ON_REGISTER(core_rst_ctl_sync.first_q) \
+    `ON_REGISTER(core_rst_ctl_sync.second_q) \
+    `ON_REGISTER(core_rst_clk_sync.first_q) \
+    `ON_REGISTER(core_rst_clk_sync.second_q)
+`endif
+
+  `define EACH_REGISTER \
+    `ON_REGISTER(aw_held) \
+    `ON_REGISTER(w_held) \
+    `ON_REGISTER(bvalid_q) \
+    `ON_REGISTER(bresp_q) \
+    `ON_REGISTER(awaddr_q) \
+    `ON_REGISTER(wdata_q) \
+    `ON_REGISTER(watermark_q) \
+    `ON_REGISTER(spill_enable_q) \
+    `ON_REGISTER(gates_open_q) \
+    `ON_REGISTER(clear_toggle) \
+    `ON_REGISTER(clear_seen) \
+    `ON_REGISTER(spill_count) \
+    `ON_REGISTER(copyback_count) \
+    `ON_REGISTER(parity_count) \
+    `ON_REGISTER(log_valid) \
+    `ON_REGISTER(log_overflow) \
+    `ON_REGISTER(log_former) \
+    `ON_REGISTER(log_lreg) \
+    `ON_REGISTER(log_slot) \
+    `ON_REGISTER(ar_held) \
+    `ON_REGISTER(rvalid_q) \
+    `ON_REGISTER(rresp_q) \
+    `ON_REGISTER(rdata_q) \
+    `ON_REGISTER(araddr_q) \
+    `SYNC_REGISTERS
+
+  function automatic [63:0] draw_mask(input integer mode);
+    reg [31:0] high;
+    reg [31:0] low;
+    if (mode == ALL_EARLY)
+      return 64'd0;
+    if (mode == ALL_LATE)
+      return {64{1'b1}};
+    high = $urandom;
+    low = $urandom;
+    return {high, low};
+  endfunction
+
+  // BLEND AT X
+  task automatic blend(input integer mode);
+    reg [63:0] mask;
+`define ON_REGISTER(name) \
+    mask = draw_mask(mode); \
+    early.name = (early.name & ~$bits(early.name)'(mask)) | (late.name & $bits(early.name)'(mask));
+    `EACH_REGISTER
+`undef ON_REGISTER
+  endtask
+
+  task automatic align;
+`define ON_REGISTER(name) \
+    late.name = early.name;
+    `EACH_REGISTER
+`undef ON_REGISTER
+  endtask
+
+  // MODEL OF THE CORE REGISTERS
+  // The tasks clear it for a reset or a clearing write, while no event is
+  // driven.
+  reg [31:0] model_spill;
+  reg [31:0] model_copyback;
+  reg [15:0] model_parity;
+  reg        model_log_valid;
+  reg        model_log_overflow;
+  reg [5:0]  model_log_former;
+  reg [4:0]  model_log_lreg;
+  reg [5:0]  model_log_slot;
+
+  function automatic [31:0] lane_count(input [1:0] lanes);
+    return {31'd0, lanes[0]} + {31'd0, lanes[1]};
+  endfunction
+
+  always @(posedge clk) begin
+    model_spill <= model_spill + lane_count(move_event);
+    model_copyback <= model_copyback + lane_count(landed_event);
+    model_parity <= ({16'd0, model_parity} + lane_count(parity_event) > 32'hFFFF) ? 16'hFFFF
+                    : model_parity + lane_count(parity_event);
+    if (!model_log_valid && parity_event[0]) begin
+      model_log_valid  <= 1'b1;
+      model_log_former <= parity_former[5:0];
+      model_log_lreg   <= parity_lreg[4:0];
+      model_log_slot   <= parity_slot[5:0];
+    end else if (!model_log_valid && parity_event[1]) begin
+      model_log_valid  <= 1'b1;
+      model_log_former <= parity_former[11:6];
+      model_log_lreg   <= parity_lreg[9:5];
+      model_log_slot   <= parity_slot[11:6];
+    end
+    if ((model_log_valid && parity_event != 2'b00) || parity_event == 2'b11)
+      model_log_overflow <= 1'b1;
+  end
+
+  task automatic clear_log_model;
+    model_log_valid = 1'b0;
+    model_log_overflow = 1'b0;
+    model_log_former = 6'd0;
+    model_log_lreg = 5'd0;
+    model_log_slot = 6'd0;
+  endtask
+
+  task automatic clear_model;
+    model_spill = 32'd0;
+    model_copyback = 32'd0;
+    model_parity = 16'd0;
+    clear_log_model;
+  endtask
+
+  function automatic [31:0] model_value(input [11:0] address);
+    case (address)
+      ADDR_PARITY_LOG:     return {model_log_valid, model_log_overflow, 8'd0, model_log_former, 3'd0,
+                                   model_log_lreg, 2'd0, model_log_slot};
+      ADDR_PARITY_COUNT:   return {16'd0, model_parity};
+      ADDR_SPILL_COUNT:    return model_spill;
+      ADDR_COPYBACK_COUNT: return model_copyback;
+      default:             return 32'd0;
+    endcase
+  endfunction
+
+  function automatic string register_name(input [11:0] address);
+    case (address)
+      ADDR_ID:             return "ID";
+      ADDR_WATERMARK:      return "WATERMARK";
+      ADDR_CTRL:           return "CTRL";
+      ADDR_PARITY_LOG:     return "PARITY_LOG";
+      ADDR_PARITY_COUNT:   return "PARITY_COUNT";
+      ADDR_SPILL_COUNT:    return "SPILL_COUNT";
+      ADDR_COPYBACK_COUNT: return "COPYBACK_COUNT";
+      default:             return $sformatf("0x%03h", address);
+    endcase
+  endfunction
+
+  function automatic string mode_name(input integer mode);
+    case (mode)
+      ALL_EARLY: return "all bits early";
+      ALL_LATE:  return "all bits late";
+      default:   return "bits mixed";
+    endcase
+  endfunction
+
+  function automatic [11:0] core_address(input integer index);
+    case (index % 4)
+      0:       return ADDR_SPILL_COUNT;
+      1:       return ADDR_COPYBACK_COUNT;
+      2:       return ADDR_PARITY_COUNT;
+      default: return ADDR_PARITY_LOG;
+    endcase
+  endfunction
+
+  // WATCHES ON THE EARLY COPY
+  reg       watch_controls = 1'b0;
+  reg       watch_responses = 1'b0;
+  reg       controls_moved;
+  reg       response_seen;
+  reg [5:0] expect_watermark;
+  reg [1:0] expect_ctrl;
+
+  always @(posedge clk) begin
+    if (watch_controls && (watermark !== expect_watermark || {gates_open, spill_enable} !== expect_ctrl))
+      controls_moved = 1'b1;
+    if (watch_responses && (bvalid !== 1'b0 || rvalid !== 1'b0))
+      response_seen = 1'b1;
+  end
+
+  // BUS AND EVENT STEPS
+  // Inputs change 1 ns after a clk edge.
+  task automatic next_edge;
+    @(posedge clk);
+    #1;
+  endtask
+
+  task automatic next_ctl_edge;
+    do
+      next_edge;
+    while (!ctl_clk);
+  endtask
+
+  task automatic axi_write(input [11:0] address, input [31:0] data, output reg answered, output reg [1:0] response);
+    awvalid = 1'b1;
+    awaddr = address;
+    wvalid = 1'b1;
+    wdata = data;
+    next_ctl_edge;
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    next_ctl_edge;
+    answered = bvalid;
+    response = bresp;
+    next_ctl_edge;
+  endtask
+
+  task automatic axi_read(input [11:0] address, output reg answered, output reg [1:0] response,
+                          output reg [31:0] data);
+    arvalid = 1'b1;
+    araddr = address;
+    next_ctl_edge;
+    arvalid = 1'b0;
+    next_ctl_edge;
+    answered = rvalid;
+    response = rresp;
+    data = rdata;
+    next_ctl_edge;
+  endtask
+
+  function automatic [1:0] lanes_for(input [31:0] remaining);
+    reg [31:0] draw;
+    if (remaining >= 2)
+      return 2'b11;
+    if (remaining == 0)
+      return 2'b00;
+    draw = $urandom;
+    return draw[0] ? 2'b01 : 2'b10;
+  endfunction
+
+  // Bits 1:0 are left clear, so that the up to two events of the cycle
+  // that ends at X carry into no other bit.
+  function automatic [31:0] draw_count(input [31:0] low, input [31:0] high, input integer ones);
+    reg [31:0] value;
+    do begin
+      value = $urandom;
+      value = (low + value % (high - low + 1)) & ~32'd3;
+    end while ($countones(value) < ones);
+    return value;
+  endfunction
+
+  // EVENTS
+  task automatic build(input [31:0] spill_add, input [31:0] copyback_add, input [31:0] parity_add);
+    reg [31:0] spill_goal;
+    reg [31:0] copyback_goal;
+    reg [31:0] parity_goal;
+    reg [31:0] draw;
+    spill_goal = model_spill + spill_add;
+    copyback_goal = model_copyback + copyback_add;
+    parity_goal = {16'd0, model_parity} + parity_add;
+    if (!model_log_valid && parity_add != 0) begin
+      draw = $urandom;
+      parity_slot = draw[11:0] | 12'h041;
+      draw = $urandom;
+      parity_lreg = draw[9:0] | 10'h021;
+      draw = $urandom;
+      parity_former = draw[11:0] | 12'h041;
+      draw = $urandom;
+      parity_event = draw[0] ? 2'b10 : 2'b01;
+      next_edge;
+    end
+    while (model_spill != spill_goal || model_copyback != copyback_goal || {16'd0, model_parity} != parity_goal) begin
+      move_event = lanes_for(spill_goal - model_spill);
+      landed_event = lanes_for(copyback_goal - model_copyback);
+      parity_event = lanes_for(parity_goal - {16'd0, model_parity});
+      next_edge;
+    end
+    move_event = 2'b00;
+    landed_event = 2'b00;
+    parity_event = 2'b00;
+  endtask
+
+  // TRIAL STEPS
+  // The late copy takes every register of the early one after the reset,
+  // because a blend leaves them apart.
+  task automatic start_trial;
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    arvalid = 1'b0;
+    core_rst_early = 1'b1;
+    core_rst_late = 1'b1;
+    ctl_rst_early = 1'b1;
+    ctl_rst_late = 1'b1;
+    repeat (3) next_ctl_edge;
+    core_rst_early = 1'b0;
+    core_rst_late = 1'b0;
+    ctl_rst_early = 1'b0;
+    ctl_rst_late = 1'b0;
+    clear_model;
+    controls_moved = 1'b0;
+    response_seen = 1'b0;
+    repeat (2) next_ctl_edge;
+    align;
+  endtask
+
+  task automatic set_controls(inout string note);
+    reg        answered;
+    reg [1:0]  response;
+    reg [31:0] draw;
+    draw = $urandom;
+    expect_watermark = draw[5:0] == 6'd8 ? 6'd9 : draw[5:0];
+    axi_write(ADDR_WATERMARK, {draw[31:6], expect_watermark}, answered, response);
+    if (!answered || response !== OKAY)
+      note = "WATERMARK write before the reset not answered OKAY";
+    draw = $urandom;
+    expect_ctrl = draw[1:0] == 2'b01 ? 2'b10 : draw[1:0];
+    axi_write(ADDR_CTRL, {draw[31:2], expect_ctrl}, answered, response);
+    if (!answered || response !== OKAY)
+      note = "CTRL write before the reset not answered OKAY";
+  endtask
+
+  // The next clk edge is X.
+  task automatic skew_reset(input reg control, input integer mode);
+    #(PERIOD - 2);
+    if (control)
+      ctl_rst_early = 1'b1;
+    else
+      core_rst_early = 1'b1;
+    @(posedge clk);
+    #1;
+    if (control)
+      ctl_rst_late = 1'b1;
+    else
+      core_rst_late = 1'b1;
+    blend(mode);
+  endtask
+
+  function automatic reg read_allowed(input integer rule, input reg [1:0] response, input reg [31:0] data,
+                                      input reg [31:0] value);
+    case (rule)
+      RULE_E1:      return response === OKAY && data === value;
+      RULE_E2:      return response === OKAY && (data === value || data === 32'd0);
+      RULE_E3:      return (response === OKAY || response === SLVERR) && data === 32'd0;
+      RULE_E4:      return response === SLVERR && data === 32'd0;
+      RULE_CLEARED: return response === OKAY && data === 32'd0;
+      default:      return response === OKAY && data === value;
+    endcase
+  endfunction
+
+  function automatic string response_text(input reg [1:0] response, input reg [31:0] data);
+    return $sformatf("%s 0x%08h", response === OKAY ? "OKAY" : response === SLVERR ? "SLVERR" : "resp", data);
+  endfunction
+
+  // CORE RESET
+  // Edge offsets count from a ctl_clk edge C, so the ctl_clk edges are the
+  // even ones. X is 3 in phase A and 4 in phase B, so E1 to E4 are 4, 6, 8
+  // and 10 in both. A read performed at Ek takes its address at 2k. The
+  // reset falls after edge 13 or 14, so D1 is 14 or 16, and the reads that
+  // follow are performed at D3 and every sixth edge after it.
+  task automatic core_trial(input reg phase_b, input integer edge_index, input [11:0] address, input integer mode,
+                            output string note, output integer answer);
+    localparam READS = 7;
+    integer    x;
+    integer    fall_edge;
+    integer    d1;
+    integer    n;
+    integer    r;
+    integer    beat [READS];
+    reg [11:0] read_address [READS];
+    integer    rule [READS];
+    reg [31:0] value [READS];
+    reg [31:0] value_before;
+    reg [31:0] value_at_reset;
+    reg [31:0] draw;
+
+    note = "";
+    answer = OTHER;
+    start_trial;
+    set_controls(note);
+    build(draw_count(1024, 4095, 8), draw_count(1024, 4095, 8), draw_count(1024, 4095, 8));
+    watch_controls = 1'b1;
+    next_ctl_edge;
+
+    x = phase_b ? 4 : 3;
+    draw = $urandom;
+    fall_edge = draw[0] ? 14 : 13;
+    d1 = (fall_edge + 1) % 2 == 0 ? fall_edge + 1 : fall_edge + 2;
+    beat[0] = 2 * edge_index;
+    read_address[0] = address;
+    rule[0] = edge_index;
+    for (r = 1; r < READS; r = r + 1) begin
+      beat[r] = d1 + 2 + 6 * (r - 1);
+      read_address[r] = r <= 4 ? core_address(r - 1) : r == 5 ? ADDR_WATERMARK : ADDR_CTRL;
+      rule[r] = r <= 4 ? RULE_CLEARED : RULE_VALUE;
+      value[r] = r == 5 ? {26'd0, expect_watermark} : r == 6 ? {30'd0, expect_ctrl} : 32'd0;
+    end
+
+    for (n = 1; n <= beat[READS - 1] + 2; n = n + 1) begin
+      // inputs of the cycle that ends at edge n
+      arvalid = 1'b0;
+      for (r = 0; r < READS; r = r + 1)
+        if (beat[r] == n) begin
+          arvalid = 1'b1;
+          araddr = read_address[r];
+        end
+      if (n == x) begin
+        draw = $urandom;
+        move_event = draw[1:0];
+        landed_event = draw[3:2];
+        parity_event = draw[5:4];
+        draw = $urandom;
+        parity_slot = draw[11:0];
+        parity_lreg = draw[21:12];
+        draw = $urandom;
+        parity_former = draw[11:0];
+        value_before = model_value(address);
+        skew_reset(1'b0, mode);
+        value_at_reset = model_value(address);
+        value[0] = phase_b && edge_index == 1 ? value_before : value_at_reset;
+        move_event = 2'b00;
+        landed_event = 2'b00;
+        parity_event = 2'b00;
+      end else begin
+        next_edge;
+      end
+
+      // just after edge n
+      if (n == fall_edge) begin
+        core_rst_early = 1'b0;
+        core_rst_late = 1'b0;
+      end
+      if (beat[0] + 2 == n && rvalid === 1'b1)
+        answer = rresp === SLVERR && rdata === 32'd0 ? SLVERR_ZERO
+                 : rresp === OKAY && rdata === 32'd0 ? OKAY_ZERO
+                 : rresp === OKAY && rdata === value[0] ? OKAY_VALUE : OTHER;
+      for (r = 0; r < READS; r = r + 1)
+        if (beat[r] + 2 == n && note == "") begin
+          if (rvalid !== 1'b1)
+            note = $sformatf("%s read at offset %0d not answered", register_name(read_address[r]), n);
+          else if (!read_allowed(rule[r], rresp, rdata, value[r]))
+            note = $sformatf("%s read %s: %s, allowed %s", register_name(read_address[r]),
+                             r == 0 ? $sformatf("at E%0d", edge_index) : $sformatf("at D%0d", (n - d1) / 2 + 1),
+                             response_text(rresp, rdata),
+                             rule[r] == RULE_E2 ? $sformatf("OKAY 0x%08h or 0", value[r])
+                             : rule[r] == RULE_E3 ? "OKAY or SLVERR with 0"
+                             : rule[r] == RULE_E4 ? "SLVERR 0"
+                             : response_text(OKAY, rule[r] == RULE_CLEARED ? 32'd0 : value[r]));
+        end
+    end
+    watch_controls = 1'b0;
+    if (controls_moved && note == "")
+      note = "WATERMARK or CTRL changed during the core reset";
+    if (note != "")
+      note = $sformatf("%s, %s, %s", phase_b ? "phase B" : "phase A", mode_name(mode), note);
+  endtask
+
+  // CONTROL RESET
+  // X is a ctl_clk edge.
+  task automatic control_trial(input integer kind, input integer mode, output string note);
+    reg        answered;
+    reg [1:0]  response;
+    reg [31:0] data;
+    reg [31:0] draw;
+    integer    r;
+    reg [11:0] address;
+
+    note = "";
+    start_trial;
+    set_controls(note);
+    case (kind)
+      ADDRESS_BEAT: begin
+        build(draw_count(16, 63, 3), draw_count(16, 63, 3), draw_count(16, 63, 3));
+        draw = $urandom;
+        axi_write(ADDR_SPILL_COUNT, draw, answered, response);
+        if (!answered || response !== OKAY)
+          note = "SPILL_COUNT clear not answered OKAY";
+        next_edge;
+        model_spill = 32'd0;
+        build(draw_count(16, 63, 3), 0, 0);
+        next_ctl_edge;
+        // data beat of a WATERMARK write, held
+        draw = $urandom;
+        wvalid = 1'b1;
+        wdata = draw;
+        next_ctl_edge;
+        wvalid = 1'b0;
+        awvalid = 1'b1;
+        awaddr = ADDR_WATERMARK;
+      end
+      DATA_BEAT: begin
+        draw = $urandom;
+        axi_write(ADDR_PARITY_LOG, draw | 32'h8000_0000, answered, response);
+        if (!answered || response !== OKAY)
+          note = "PARITY_LOG clear not answered OKAY";
+        next_edge;
+        clear_log_model;
+        build(draw_count(16, 63, 3), draw_count(16, 63, 3), draw_count(16, 63, 3));
+        next_ctl_edge;
+        // address beat of a PARITY_LOG write, held
+        awvalid = 1'b1;
+        awaddr = ADDR_PARITY_LOG;
+        next_ctl_edge;
+        awvalid = 1'b0;
+        draw = $urandom;
+        wvalid = 1'b1;
+        wdata = draw & 32'h7FFF_FFFF;
+      end
+      default: begin
+        build(draw_count(16, 63, 3), draw_count(16, 63, 3), draw_count(16, 63, 3));
+        next_ctl_edge;
+        draw = $urandom;
+        arvalid = 1'b1;
+        araddr = draw[0] ? core_address(draw[2:1]) : draw[1] ? ADDR_WATERMARK : ADDR_CTRL;
+      end
+    endcase
+    next_edge;
+    skew_reset(1'b1, mode);
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    arvalid = 1'b0;
+    watch_responses = 1'b1;
+    repeat (2) next_ctl_edge;
+    ctl_rst_early = 1'b0;
+    ctl_rst_late = 1'b0;
+    repeat (4) next_ctl_edge;
+    watch_responses = 1'b0;
+    if (response_seen && note == "")
+      note = "a response was given";
+
+    for (r = 0; r < 6; r = r + 1) begin
+      address = r < 4 ? core_address(r) : r == 4 ? ADDR_WATERMARK : ADDR_CTRL;
+      axi_read(address, answered, response, data);
+      if (note == "") begin
+        if (!answered)
+          note = $sformatf("%s read after the reset not answered", register_name(address));
+        else if (!read_allowed(RULE_VALUE, response, data,
+                               r < 4 ? model_value(address) : r == 4 ? 32'd8 : 32'd1))
+          note = $sformatf("%s reads %s after the reset, expected OKAY 0x%08h", register_name(address),
+                           response_text(response, data), r < 4 ? model_value(address) : r == 4 ? 32'd8 : 32'd1);
+      end
+    end
+    if (note != "")
+      note = $sformatf("%s, %s", mode_name(mode), note);
+  endtask
+
+  // CASES
+  integer seed;
+  integer cases_failed = 0;
+  integer cases_run = 0;
+
+  // The first failed trial of each mask mode is printed.
+  task automatic report(input string name, input integer trials, input integer failures, input string details[3]);
+    cases_run = cases_run + 1;
+    if (failures != 0)
+      cases_failed = cases_failed + 1;
+    $display("%s %s %0d trials, %0d failed", failures != 0 ? "FAIL" : "PASS", name, trials, failures);
+    foreach (details[i])
+      if (details[i] != "")
+        $display("  %s", details[i]);
+  endtask
+
+  task automatic core_case(input reg phase_b);
+    integer trial;
+    integer failures;
+    integer mode;
+    integer index;
+    integer answer;
+    integer answers [1:4][4];
+    string  note;
+    string  details [3];
+    failures = 0;
+    foreach (answers[i, j])
+      answers[i][j] = 0;
+    for (trial = 0; trial < CORE_TRIALS; trial = trial + 1) begin
+      mode = trial < 16 ? ALL_EARLY : trial < 32 ? ALL_LATE : MIXED;
+      index = (trial / 4) % 4 + 1;
+      core_trial(phase_b, index, core_address(trial), mode, note, answer);
+      answers[index][answer] = answers[index][answer] + 1;
+      if (note != "") begin
+        failures = failures + 1;
+        if (details[mode] == "")
+          details[mode] = $sformatf("trial %0d: %s", trial, note);
+      end
+    end
+    report(phase_b ? "core/B" : "core/A", CORE_TRIALS, failures, details);
+    for (index = 1; index <= 4; index = index + 1)
+      $display("  E%0d answers: %0d OKAY with the value, %0d OKAY 0, %0d SLVERR 0, %0d other", index,
+               answers[index][OKAY_VALUE], answers[index][OKAY_ZERO], answers[index][SLVERR_ZERO],
+               answers[index][OTHER]);
+  endtask
+
+  task automatic control_case(input integer kind, input string name);
+    integer trial;
+    integer failures;
+    integer mode;
+    string  note;
+    string  details [3];
+    failures = 0;
+    for (trial = 0; trial < CONTROL_TRIALS; trial = trial + 1) begin
+      mode = trial == 0 ? ALL_EARLY : trial == 1 ? ALL_LATE : MIXED;
+      control_trial(kind, mode, note);
+      if (note != "") begin
+        failures = failures + 1;
+        if (details[mode] == "")
+          details[mode] = $sformatf("trial %0d: %s", trial, note);
+      end
+    end
+    report(name, CONTROL_TRIALS, failures, details);
+  endtask
+
+  initial begin
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    void'($urandom(seed));
+`ifdef RELEASE_1_3
+    $display("prf_ctl reset assertion, release 1.3 register names, seed %0d", seed);
+`else
+    $display("prf_ctl reset assertion, release 1.4 register names, seed %0d", seed);
+`endif
+    core_case(1'b0);
+    core_case(1'b1);
+    control_case(ADDRESS_BEAT, "control/address");
+    control_case(DATA_BEAT, "control/data");
+    control_case(READ_BEAT, "control/read");
+    if (cases_failed != 0) begin
+      $error("%0d of %0d cases failed", cases_failed, cases_run);
+      $display("FAIL %0d of %0d cases", cases_failed, cases_run);
+    end else begin
+      $display("PASS %0d of %0d cases", cases_run, cases_run);
+    end
+    $finish;
+  end
+
+  // time limit
+  initial begin
+    #50_000_000;
+    $error("time limit reached");
+    $display("FAIL time limit");
+    $finish;
+  end
+
+endmodule
