// Abakan-FME port stub

// The testbench must fail on this design: it takes every beat, answers every
// second descriptor beat with an empty result and reads 0 from every register.
module abakan_fme (
  input clk,
  input rst_n,
  input src_valid,
  output reg src_ready,
  input [127:0] src_data,
  input cand_valid,
  output reg cand_ready,
  input [63:0] cand_data,
  input refill_fwd_valid,
  output reg refill_fwd_ready,
  input [63:0] refill_fwd_data,
  input refill_bwd_valid,
  output reg refill_bwd_ready,
  input [63:0] refill_bwd_data,
  output reg res_valid,
  input res_ready,
  output [95:0] res_data,
  input apb_pclk,
  input apb_presetn,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output reg apb_pready,
  output apb_pslverr,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  reg beat_odd;

  assign res_data = 96'h0;
  assign apb_prdata = 32'h0;
  assign apb_pslverr = 1'b0;
  assign scan_out = 8'h00;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
      cand_ready <= 1'b0;
      refill_fwd_ready <= 1'b0;
      refill_bwd_ready <= 1'b0;
      res_valid <= 1'b0;
      beat_odd <= 1'b0;
    end else begin
      src_ready <= 1'b1;
      cand_ready <= 1'b1;
      refill_fwd_ready <= 1'b1;
      refill_bwd_ready <= 1'b1;
      if (res_valid && res_ready) res_valid <= 1'b0;
      if (cand_valid && cand_ready) begin
        beat_odd <= !beat_odd;
        if (beat_odd) res_valid <= 1'b1;
      end
    end
  end

  always @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) apb_pready <= 1'b0;
    else apb_pready <= apb_psel && apb_penable && !apb_pready;
  end

endmodule
