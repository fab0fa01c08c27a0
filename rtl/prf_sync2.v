// Two-stage reset synchronizer, asserted asynchronously and released on clk.
module prf_sync2 (
  input  wire clk,
  input  wire rst_n,
  output wire q
);

  reg first_q;
  reg second_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= 1'b1;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
