// Shifts a pseudo-random pattern through every scan chain and prints each cycle.
`timescale 1ns/1ps
module prf_scan_tb;

  localparam real HALF_PERIOD = 5.0;  // 100 MHz scan clock

  reg         clk;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;
  reg  [63:0] state;
  integer     cycles;
  integer     cycle;

  // DESIGN UNDER TEST
  // Only the clock, reset, test and scan pins are driven. With scan_en high every
  // flop takes its scan input, so the functional inputs are left open.
  prf dut (
    .clk       (clk),
    .ctl_phase (1'b0),
    .rst_n     (1'b1),
    .ctl_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1024;
    clk     = 1'b0;
    state   = 64'h9E37_79B9_7F4A_7C15;
    scan_in = 16'h0000;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(HALF_PERIOD - 1.0);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1.0 clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      state   = state ^ (state << 13);
      state   = state ^ (state >> 7);
      state   = state ^ (state << 17);
      scan_in = state[15:0];
    end

    $display("SHIFT DONE");
    $finish;
  end

endmodule
