// Result queue
module fme_result (
  input clk,
  input rst_n,
  input scan_en,

  input reserve,
  output free,

  input push,
  input [8:0] fwd_x,
  input [7:0] fwd_y,
  input [8:0] bwd_x,
  input [7:0] bwd_y,
  input [1:0] mode,
  input [13:0] fwd_cost,
  input [13:0] bwd_cost,
  input [13:0] interp_cost,
  input [13:0] direct_cost,
  input fwd_clamped,
  input bwd_clamped,
  input direct_unavailable,
  input row_start,

  output res_valid,
  input res_ready,
  output [95:0] res_data,
  output ev_result_issued
);

  // Pack the result word
  wire [95:0] word;

  assign word = {row_start, direct_unavailable, bwd_clamped, fwd_clamped, direct_cost, interp_cost, bwd_cost, fwd_cost, mode, bwd_y, bwd_x, fwd_y, fwd_x};

  // Count the entries and reservations
  reg head_valid;
  reg spare_valid;
  reg [1:0] reserved;

  wire pop;
  wire head_free;
  wire head_load;
  wire spare_load;
  wire [1:0] used;

  assign pop = head_valid & res_ready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (spare_valid | push);
  assign spare_load = push & ~(head_free & ~spare_valid);
  assign used = {1'b0, head_valid} + {1'b0, spare_valid} + reserved;
  assign free = (used < 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      reserved <= 2'd0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | push;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (head_free) begin
        spare_valid <= 1'b0;
      end
      if (reserve & ~push) begin
        reserved <= reserved + 2'd1;
      end else if (push & ~reserve) begin
        reserved <= reserved - 2'd1;
      end
    end
  end

  // Load the entry seen at the port
  wire head_clk;
  reg [95:0] head_data;
  reg [95:0] spare_data;

  fme_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= 96'd0;
    end else begin
      head_data <= spare_valid ? spare_data : word;
    end
  end

  // Load the second entry
  wire spare_clk;

  fme_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= 96'd0;
    end else begin
      spare_data <= word;
    end
  end

  assign res_valid = head_valid;
  assign res_data = head_data;
  assign ev_result_issued = pop;

endmodule
