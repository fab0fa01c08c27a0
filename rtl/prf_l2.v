// Second level: two banks of 32 slots, each two macros wide.
module prf_l2 (
  input  wire         clk,
  input  wire [1:0]   wen,
  input  wire [9:0]   waddr,
  input  wire [165:0] wdata,
  input  wire [1:0]   ren,
  input  wire [9:0]   raddr,
  output wire [165:0] rdata
);

  genvar k;

  generate
    for (k = 0; k < 2; k = k + 1) begin : bank
      /* verilator lint_off UNUSEDSIGNAL */
      wire [45:0] high_rdata;             // bits 45:37 are spare
      /* verilator lint_on UNUSEDSIGNAL */

      // value bits 45:0
      prf_sram_32x46 low (
        .clk   (clk),
        .ren   (ren[k]),
        .raddr (raddr[5*k +: 5]),
        .rdata (rdata[83*k +: 46]),
        .wen   (wen[k]),
        .waddr (waddr[5*k +: 5]),
        .wdata (wdata[83*k +: 46])
      );

      // rest of the value, parity, logical name and former L1 name
      prf_sram_32x46 high (
        .clk   (clk),
        .ren   (ren[k]),
        .raddr (raddr[5*k +: 5]),
        .rdata (high_rdata),
        .wen   (wen[k]),
        .waddr (waddr[5*k +: 5]),
        .wdata ({9'd0, wdata[83*k+46 +: 37]})
      );

      assign rdata[83*k+46 +: 37] = high_rdata[36:0];
    end
  endgenerate

endmodule
