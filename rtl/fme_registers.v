// Register file
module fme_registers (
  input clk,
  input rst_n,
  input scan_en,
  input request,
  input [9:0] request_address,
  input request_write,
  input [8:0] request_data,
  output acknowledge,
  output [15:0] response_data,
  output response_error,
  output core_running,
  output [8:0] fraction,
  output [7:0] lambda,
  output rounding,
  output [7:0] mb_per_row,
  input ev_direct_error,
  input [1:0] ev_clamp,
  input ev_result_issued,
  input ev_row_error,
  input status_mb_active,
  input status_row_load,
  input [3:0] status_phase,
  input [7:0] status_mb_index,
  input [7:0] turnaround_cycles
);

  localparam FRACTION = 10'd0;
  localparam LAMBDA = 10'd1;
  localparam ROUNDING = 10'd2;
  localparam MB_PER_ROW = 10'd3;
  localparam STATUS = 10'd4;
  localparam DIRECT_ERRORS = 10'd5;
  localparam CLAMP_COUNT = 10'd6;
  localparam MB_COUNT = 10'd7;
  localparam ROW_ERRORS = 10'd8;
  localparam TURNAROUND = 10'd9;

  reg running;
  reg armed;
  reg acknowledge_reg;
  reg [8:0] fraction_reg;
  reg [7:0] lambda_reg;
  reg rounding_reg;
  reg [7:0] mb_per_row_reg;
  reg [15:0] direct_errors;
  reg [15:0] clamp_count;
  reg [15:0] mb_count;
  reg [15:0] row_errors;
  reg [15:0] read_value;
  reg [15:0] response_data_reg;
  reg response_error_reg;

  wire request_seen;
  wire accept;
  wire write_access;
  wire mapped;
  wire response_clk;
  wire [16:0] clamp_sum;

  // Tell the APB side that the core runs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Bring the request across
  // The synchronizer resets to 1, so that a request left high through the reset is never taken for a new one.
  fme_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .in(request),
    .out(request_seen)
  );

  // Arm once the request has been seen low
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // Accept and acknowledge
  assign accept = request_seen & armed & ~acknowledge_reg;
  assign write_access = accept & request_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_reg <= 1'b0;
    end else if (accept) begin
      acknowledge_reg <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_reg <= 1'b0;
    end
  end

  // Settings
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_reg <= 9'd128;
      lambda_reg <= 8'd16;
      rounding_reg <= 1'b0;
      mb_per_row_reg <= 8'd120;
    end else if (write_access) begin
      if (request_address == FRACTION) begin
        fraction_reg <= request_data[8:0];
      end
      if (request_address == LAMBDA) begin
        lambda_reg <= request_data[7:0];
      end
      if (request_address == ROUNDING) begin
        rounding_reg <= request_data[0];
      end
      if (request_address == MB_PER_ROW) begin
        mb_per_row_reg <= request_data[7:0];
      end
    end
  end

  // Count events
  // A clearing write takes precedence over an event in the same cycle.
  assign clamp_sum = {1'b0, clamp_count} + {16'd0, ev_clamp[0]} + {16'd0, ev_clamp[1]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_errors <= 16'd0;
      clamp_count <= 16'd0;
      mb_count <= 16'd0;
      row_errors <= 16'd0;
    end else begin
      if (write_access && request_address == DIRECT_ERRORS) begin
        direct_errors <= 16'd0;
      end else if (ev_direct_error && direct_errors != 16'hffff) begin
        direct_errors <= direct_errors + 16'd1;
      end

      if (write_access && request_address == CLAMP_COUNT) begin
        clamp_count <= 16'd0;
      end else if (clamp_sum[16]) begin
        clamp_count <= 16'hffff;
      end else begin
        clamp_count <= clamp_sum[15:0];
      end

      if (ev_result_issued) begin
        mb_count <= mb_count + 16'd1;
      end

      if (write_access && request_address == ROW_ERRORS) begin
        row_errors <= 16'd0;
      end else if (ev_row_error && row_errors != 16'hffff) begin
        row_errors <= row_errors + 16'd1;
      end
    end
  end

  // Select the read value
  assign mapped = request_address <= TURNAROUND;

  always @(*) begin
    case (request_address)
      FRACTION: read_value = {7'd0, fraction_reg};
      LAMBDA: read_value = {8'd0, lambda_reg};
      ROUNDING: read_value = {15'd0, rounding_reg};
      MB_PER_ROW: read_value = {8'd0, mb_per_row_reg};
      STATUS: read_value = {status_mb_index, status_phase, 2'b00, status_row_load, status_mb_active};
      DIRECT_ERRORS: read_value = direct_errors;
      CLAMP_COUNT: read_value = clamp_count;
      MB_COUNT: read_value = mb_count;
      ROW_ERRORS: read_value = row_errors;
      TURNAROUND: read_value = {8'd0, turnaround_cycles};
      default: read_value = 16'd0;
    endcase
  end

  // Hold the response
  // The response takes no reset and changes only when a request is accepted, so that a read acknowledged before a core reset still returns the value it read.
  fme_clock_gate u_response_clock_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always @(posedge response_clk) begin
    response_data_reg <= request_write ? 16'd0 : read_value;
    response_error_reg <= ~mapped;
  end

  assign acknowledge = acknowledge_reg;
  assign response_data = response_data_reg;
  assign response_error = response_error_reg;
  assign core_running = running;
  assign fraction = fraction_reg;
  assign lambda = lambda_reg;
  assign rounding = rounding_reg;
  assign mb_per_row = mb_per_row_reg;

endmodule
