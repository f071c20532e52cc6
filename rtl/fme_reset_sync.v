// Reset synchronizer
module fme_reset_sync (
  input clk,
  input rst_n_in,
  input test_mode,
  output rst_n_out
);

  reg stage_1;
  reg stage_2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Bypass in test mode so that scan controls the reset from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule
