// Two-entry skid buffer
module fme_skid #(
  parameter WIDTH = 64
) (
  input clk,
  input rst_n,
  input scan_en,
  input in_valid,
  output in_ready,
  input [WIDTH-1:0] in_data,
  output out_valid,
  input out_ready,
  output [WIDTH-1:0] out_data
);

  reg ready;
  reg head_valid;
  reg [WIDTH-1:0] head_data;
  reg spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire take;
  wire give;
  wire head_free;
  wire spare_next;

  // Transfers on each side
  assign take = in_valid & ready;
  assign give = head_valid & out_ready;
  assign head_free = ~head_valid | give;

  // Spare entry fills when a beat arrives and the head cannot move
  assign spare_next = head_free ? 1'b0 : (spare_valid | take);

  // Gate the entry clocks
  // The data registers load only with a beat, which comes in few cycles of an MB, so each entry
  // has a clock gate of its own and holds its data without a feedback mux.
  wire head_load;
  wire spare_load;
  wire head_clk;
  wire spare_clk;

  assign head_load = head_free & (spare_valid | take);
  assign spare_load = take & ~head_free;

  fme_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  fme_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  // Output entry
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid | take;
    end
  end

  always @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= {WIDTH{1'b0}};
    end else begin
      head_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare entry
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
    end
  end

  always @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= {WIDTH{1'b0}};
    end else begin
      spare_data <= in_data;
    end
  end

  // Ready from the next spare state, held low in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~spare_next;
    end
  end

  assign in_ready = ready;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
