// One 32-word by 46-bit register-file macro with one read and one write port.
module prf_sram_32x46 (
  input  wire        clk,
  input  wire        ren,
  input  wire [4:0]  raddr,
  output wire [45:0] rdata,
  input  wire        wen,
  input  wire [4:0]  waddr,
  input  wire [45:0] wdata
);

  fakeregfile_32x46 macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
