// Behavioural model of the kit's 32x46 register-file macro.
module fakeregfile_32x46 (
  output reg  [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [45:0] mem [0:31];
  reg [45:0] stored;

  // WRITE PORT
  // A bench may arm one corruption: the next write of flip_match, in any
  // instance, stores flip_match ^ flip_mask. The flag is cleared with a
  // blocking assignment so that only one instance takes it.
  /* verilator lint_off BLKSEQ */
  always @(posedge wclk) begin
    stored = wdata_in;
    if (wen_in && prf_fault_pkg::flip_armed && wdata_in == prf_fault_pkg::flip_match) begin
      stored = wdata_in ^ prf_fault_pkg::flip_mask;
      prf_fault_pkg::flip_armed = 1'b0;
    end
    if (wen_in)
      mem[waddr_in] <= (stored & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end
  /* verilator lint_on BLKSEQ */

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
