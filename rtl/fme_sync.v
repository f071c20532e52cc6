// Two-flop synchronizer
module fme_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input clk,
  input rst_n,
  input in,
  output out
);

  reg stage_1;
  reg stage_2;

  // Resolve then pass on
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= in;
      stage_2 <= stage_1;
    end
  end

  assign out = stage_2;

endmodule
