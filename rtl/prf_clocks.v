// Control clock gate, reset synchronizers and test overrides.
module prf_clocks (
  input  wire clk,
  input  wire ctl_phase,
  input  wire rst_n,
  input  wire ctl_rst_n,
  input  wire test_mode,
  input  wire scan_en,
  output wire ctl_clk,
  output wire core_rst,
  output wire ctl_rst
);

  wire core_released;
  wire ctl_released;

  // CONTROL CLOCK
  prf_clkgate ctl_gate (
    .clk     (clk),
    .en      (ctl_phase | test_mode),
    .test_en (scan_en),
    .gclk    (ctl_clk)
  );

  // RESET SYNCHRONIZERS
  prf_sync2 core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .q     (core_released)
  );

  // The control reset is released on ctl_clk, so that the AXI outputs that it
  // gates change only at control-clock edges and have a whole control cycle.
  prf_sync2 ctl_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .q     (ctl_released)
  );

  assign core_rst = ~core_released & ~test_mode;
  assign ctl_rst  = ~ctl_released & ~test_mode;

endmodule
