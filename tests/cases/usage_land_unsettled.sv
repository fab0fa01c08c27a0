// A landing whose start tag equals oldest arrives without its settled bit.
module usage_land_case;
  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg  [1:0]   land_valid = 2'b00;
  wire [47:0]  row_valid;

  always #1 clk = ~clk;

  prf_usage #(
    .ENTRIES (48)
  ) usage (
    .clk                (clk),
    .rst                (rst),
    .compare            (1'b0),
    .compare_tag        (6'd0),
    .oldest             (6'd9),
    .alloc_row          (192'd0),
    .alloc_lreg         (20'd0),
    .alloc_epoch        (24'd0),
    .prev_valid         (4'd0),
    .prev_name          (24'd0),
    .increment_valid    (8'd0),
    .increment_name     (48'd0),
    .read_valid         (4'd0),
    .read_name          (24'd0),
    .wb_valid           (2'd0),
    .wb_name            (12'd0),
    .release_row        (48'd0),
    .count_clear        (1'b1),
    .vacate_row         (48'd0),
    .restore_row        (48'd0),
    .grant_row          (48'd0),
    .land_valid         (land_valid),
    .land_name          ({6'd0, 6'd5}),
    .land_lreg          (10'd3),
    .land_start         ({6'd0, 6'd9}),
    .land_start_settled (2'b00),
    .row_valid          (row_valid),
    .row_written        (),
    .row_cleared        (),
    .dead               (),
    .row_lreg           (),
    .row_start          (),
    .row_start_settled  (),
    .row_end            (),
    .row_end_settled    ()
  );

  initial begin
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    land_valid = 2'b01;
    @(negedge clk);
    land_valid = 2'b00;
    repeat (2) @(negedge clk);
    $display("CASE END");
    $finish;
  end
endmodule
