// Candidate unit
module fme_candidate (
  input clk,
  input rst_n,
  input scan_en,

  input beat_valid,
  output beat_ready,
  input [63:0] beat_data,
  output descriptor_ready,
  output descriptor_row_start,

  input mb_start,
  input mb_first,
  input [8:0] fraction,
  input [7:0] lambda,
  output reg prepared,

  input issue,
  input [1:0] issue_kind,
  input [3:0] issue_index,
  output [8:0] fwd_x,
  output [7:0] fwd_y,
  output [8:0] bwd_x,
  output [7:0] bwd_y,
  output [3:0] fwd_fraction,
  output [3:0] bwd_fraction,

  input score_first,
  output reg [17:0] mvcost_0,
  output reg [17:0] mvcost_1,

  input cost_valid,
  input [1:0] cost_kind,
  input [3:0] cost_index,
  input cost_last,
  input [18:0] cost_0,
  input [18:0] cost_1,
  output reg best_ready,

  output reg result_valid,
  output reg [8:0] result_fwd_x,
  output reg [7:0] result_fwd_y,
  output reg [8:0] result_bwd_x,
  output reg [7:0] result_bwd_y,
  output reg [1:0] result_mode,
  output reg [13:0] result_fwd_cost,
  output reg [13:0] result_bwd_cost,
  output reg [13:0] result_interp_cost,
  output reg [13:0] result_direct_cost,
  output reg result_fwd_clamped,
  output reg result_bwd_clamped,
  output reg result_direct_unavailable,
  output reg result_row_start,

  output reg ev_direct_error,
  output reg [1:0] ev_clamp
);

  localparam [1:0] KIND_DIRECT = 2'd0;
  localparam [1:0] KIND_HALF = 2'd1;
  localparam [1:0] KIND_QUARTER = 2'd2;
  localparam [1:0] KIND_INTERP = 2'd3;

  localparam [18:0] COST_UNAVAILABLE = 19'd524287;

  // Clamp one integer component to the readable range
  function [6:0] clamp;
    input [9:0] value;
    input [6:0] limit;
    begin
      if ($signed(value) > $signed({3'b000, limit})) begin
        clamp = limit;
      end else if ($signed(value) < -$signed({3'b000, limit})) begin
        clamp = ~limit + 7'd1;
      end else begin
        clamp = value[6:0];
      end
    end
  endfunction

  // Look up the offset of candidate j in steps of the search
  function [1:0] offset_x;
    input [3:0] index;
    begin
      case (index)
        4'd2: offset_x = 2'b11;
        4'd3: offset_x = 2'b01;
        4'd5: offset_x = 2'b11;
        4'd6: offset_x = 2'b01;
        4'd7: offset_x = 2'b11;
        4'd8: offset_x = 2'b01;
        default: offset_x = 2'b00;
      endcase
    end
  endfunction

  function [1:0] offset_y;
    input [3:0] index;
    begin
      case (index)
        4'd1: offset_y = 2'b11;
        4'd4: offset_y = 2'b01;
        4'd5: offset_y = 2'b11;
        4'd6: offset_y = 2'b11;
        4'd7: offset_y = 2'b01;
        4'd8: offset_y = 2'b01;
        default: offset_y = 2'b00;
      endcase
    end
  endfunction

  // Saturate a full cost to the result field
  function [13:0] saturate;
    input [18:0] cost;
    begin
      if (cost[18:14] != 5'd0) begin
        saturate = 14'h3fff;
      end else begin
        saturate = cost[13:0];
      end
    end
  endfunction

  // Hold both descriptor beats
  reg [1:0] held;
  reg [63:0] held_beat_0;
  reg [49:0] held_beat_1;

  wire accept;

  assign beat_ready = ~held[1];
  assign accept = beat_valid & beat_ready;
  assign descriptor_ready = held[1];
  assign descriptor_row_start = held_beat_1[49];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else if (mb_start) begin
      held <= 2'd0;
    end else if (accept) begin
      held <= held + 2'd1;
    end
  end

  wire beat_0_clk;
  wire beat_1_clk;

  fme_clock_gate u_beat_0_gate (
    .clk(clk),
    .enable(accept & ~held[0]),
    .test_enable(scan_en),
    .gated_clk(beat_0_clk)
  );

  always @(posedge beat_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_beat_0 <= 64'd0;
    end else begin
      held_beat_0 <= beat_data;
    end
  end

  fme_clock_gate u_beat_1_gate (
    .clk(clk),
    .enable(accept & held[0]),
    .test_enable(scan_en),
    .gated_clk(beat_1_clk)
  );

  always @(posedge beat_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_beat_1 <= 50'd0;
    end else begin
      held_beat_1 <= beat_data[49:0];
    end
  end

  // Clamp at the MB start
  wire [6:0] clamped_fwd_x;
  wire [6:0] clamped_fwd_y;
  wire [6:0] clamped_bwd_x;
  wire [6:0] clamped_bwd_y;
  wire fwd_changed;
  wire bwd_changed;

  assign clamped_fwd_x = clamp(held_beat_0[9:0], 7'd46);
  assign clamped_fwd_y = clamp(held_beat_0[19:10], 7'd22);
  assign clamped_bwd_x = clamp(held_beat_0[29:20], 7'd46);
  assign clamped_bwd_y = clamp(held_beat_0[39:30], 7'd22);
  assign fwd_changed = ({{3{clamped_fwd_x[6]}}, clamped_fwd_x} != held_beat_0[9:0]) | ({{3{clamped_fwd_y[6]}}, clamped_fwd_y} != held_beat_0[19:10]);
  assign bwd_changed = ({{3{clamped_bwd_x[6]}}, clamped_bwd_x} != held_beat_0[29:20]) | ({{3{clamped_bwd_y[6]}}, clamped_bwd_y} != held_beat_0[39:30]);

  // Sample the MB context at the start
  wire context_clk;
  reg [6:0] center_fwd_x;
  reg [5:0] center_fwd_y;
  reg [6:0] center_bwd_x;
  reg [5:0] center_bwd_y;
  reg fwd_clamped;
  reg bwd_clamped;
  reg [11:0] anchor_x;
  reg [11:0] anchor_y;
  reg [11:0] pred_fwd_x;
  reg [11:0] pred_fwd_y;
  reg [11:0] pred_bwd_x;
  reg [11:0] pred_bwd_y;
  reg [8:0] mb_fraction;
  reg [7:0] mb_lambda;
  reg mb_row_start;

  fme_clock_gate u_context_gate (
    .clk(clk),
    .enable(mb_start),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_fwd_x <= 7'd0;
      center_fwd_y <= 6'd0;
      center_bwd_x <= 7'd0;
      center_bwd_y <= 6'd0;
      fwd_clamped <= 1'b0;
      bwd_clamped <= 1'b0;
      anchor_x <= 12'd0;
      anchor_y <= 12'd0;
      pred_fwd_x <= 12'd0;
      pred_fwd_y <= 12'd0;
      pred_bwd_x <= 12'd0;
      pred_bwd_y <= 12'd0;
      mb_fraction <= 9'd0;
      mb_lambda <= 8'd0;
      mb_row_start <= 1'b0;
    end else begin
      center_fwd_x <= clamped_fwd_x;
      center_fwd_y <= clamped_fwd_y[5:0];
      center_bwd_x <= clamped_bwd_x;
      center_bwd_y <= clamped_bwd_y[5:0];
      fwd_clamped <= fwd_changed;
      bwd_clamped <= bwd_changed;
      anchor_x <= held_beat_1[48] ? 12'd0 : held_beat_0[51:40];
      anchor_y <= held_beat_1[48] ? 12'd0 : held_beat_0[63:52];
      pred_fwd_x <= held_beat_1[11:0];
      pred_fwd_y <= held_beat_1[23:12];
      pred_bwd_x <= held_beat_1[35:24];
      pred_bwd_y <= held_beat_1[47:36];
      mb_fraction <= fraction;
      mb_lambda <= lambda;
      mb_row_start <= mb_first;
    end
  end

  // Time the direct pair
  reg start_1;
  reg start_2;
  reg start_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      start_3 <= 1'b0;
      prepared <= 1'b0;
      ev_clamp <= 2'd0;
      ev_direct_error <= 1'b0;
    end else begin
      start_1 <= mb_start;
      start_2 <= start_1;
      start_3 <= start_2;
      if (mb_start) begin
        prepared <= 1'b0;
      end else if (start_3) begin
        prepared <= 1'b1;
      end
      ev_clamp <= start_1 ? {bwd_clamped, fwd_clamped} : 2'd0;
      ev_direct_error <= start_3 & ~direct_available_next;
    end
  end

  // Form the partial products of the fraction
  wire product_clk;
  reg signed [17:0] product_x_high;
  reg signed [16:0] product_x_low;
  reg signed [17:0] product_y_high;
  reg signed [16:0] product_y_low;

  fme_clock_gate u_product_gate (
    .clk(clk),
    .enable(start_1),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x_high <= 18'sd0;
      product_x_low <= 17'sd0;
      product_y_high <= 18'sd0;
      product_y_low <= 17'sd0;
    end else begin
      product_x_high <= $signed({1'b0, mb_fraction[8:4]}) * $signed(anchor_x);
      product_x_low <= $signed({1'b0, mb_fraction[3:0]}) * $signed(anchor_x);
      product_y_high <= $signed({1'b0, mb_fraction[8:4]}) * $signed(anchor_y);
      product_y_low <= $signed({1'b0, mb_fraction[3:0]}) * $signed(anchor_y);
    end
  end

  // Round the forward direct vector
  wire scale_clk;
  wire signed [21:0] scaled_x;
  wire signed [21:0] scaled_y;
  reg signed [12:0] direct_fwd_x_full;
  reg signed [12:0] direct_fwd_y_full;

  assign scaled_x = {{4{product_x_high[17]}}, product_x_high} * 22'sd16 + {{5{product_x_low[16]}}, product_x_low} + 22'sd128;
  assign scaled_y = {{4{product_y_high[17]}}, product_y_high} * 22'sd16 + {{5{product_y_low[16]}}, product_y_low} + 22'sd128;

  fme_clock_gate u_scale_gate (
    .clk(clk),
    .enable(start_2),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_fwd_x_full <= 13'sd0;
      direct_fwd_y_full <= 13'sd0;
    end else begin
      direct_fwd_x_full <= scaled_x[20:8];
      direct_fwd_y_full <= scaled_y[20:8];
    end
  end

  // Derive the backward direct vector and check both
  wire signed [12:0] direct_bwd_x_full;
  wire signed [12:0] direct_bwd_y_full;
  wire direct_available_next;
  wire direct_clk;
  reg [8:0] direct_fwd_x;
  reg [7:0] direct_fwd_y;
  reg [8:0] direct_bwd_x;
  reg [7:0] direct_bwd_y;
  reg direct_available;

  assign direct_bwd_x_full = direct_fwd_x_full - {anchor_x[11], anchor_x};
  assign direct_bwd_y_full = direct_fwd_y_full - {anchor_y[11], anchor_y};
  assign direct_available_next = (direct_fwd_x_full >= -13'sd188) & (direct_fwd_x_full <= 13'sd187) & (direct_bwd_x_full >= -13'sd188) & (direct_bwd_x_full <= 13'sd187) & (direct_fwd_y_full >= -13'sd92) & (direct_fwd_y_full <= 13'sd91) & (direct_bwd_y_full >= -13'sd92) & (direct_bwd_y_full <= 13'sd91);

  fme_clock_gate u_direct_gate (
    .clk(clk),
    .enable(start_3),
    .test_enable(scan_en),
    .gated_clk(direct_clk)
  );

  always @(posedge direct_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_fwd_x <= 9'd0;
      direct_fwd_y <= 8'd0;
      direct_bwd_x <= 9'd0;
      direct_bwd_y <= 8'd0;
      direct_available <= 1'b0;
    end else begin
      direct_fwd_x <= direct_fwd_x_full[8:0];
      direct_fwd_y <= direct_fwd_y_full[7:0];
      direct_bwd_x <= direct_bwd_x_full[8:0];
      direct_bwd_y <= direct_bwd_y_full[7:0];
      direct_available <= direct_available_next;
    end
  end

  // Keep the search positions in quarter samples
  wire [8:0] center_fwd_vector_x;
  wire [7:0] center_fwd_vector_y;
  wire [8:0] center_bwd_vector_x;
  wire [7:0] center_bwd_vector_y;
  reg [8:0] half_best_fwd_x;
  reg [7:0] half_best_fwd_y;
  reg [8:0] half_best_bwd_x;
  reg [7:0] half_best_bwd_y;
  reg [8:0] best_fwd_x;
  reg [7:0] best_fwd_y;
  reg [8:0] best_bwd_x;
  reg [7:0] best_bwd_y;
  reg [18:0] best_fwd_cost;
  reg [18:0] best_bwd_cost;

  assign center_fwd_vector_x = {center_fwd_x, 2'b00};
  assign center_fwd_vector_y = {center_fwd_y, 2'b00};
  assign center_bwd_vector_x = {center_bwd_x, 2'b00};
  assign center_bwd_vector_y = {center_bwd_y, 2'b00};

  // Find a slot's vectors from its kind and index
  function [33:0] candidate;
    input [1:0] kind;
    input [3:0] index;
    input [8:0] direct_fwd_vector_x;
    input [7:0] direct_fwd_vector_y;
    input [8:0] direct_bwd_vector_x;
    input [7:0] direct_bwd_vector_y;
    reg [1:0] step_x;
    reg [1:0] step_y;
    reg [3:0] quarter_index;
    begin
      quarter_index = index + 4'd1;
      case (kind)
        KIND_DIRECT: begin
          candidate = {direct_bwd_vector_y, direct_bwd_vector_x, direct_fwd_vector_y, direct_fwd_vector_x};
        end
        KIND_HALF: begin
          step_x = offset_x(index);
          step_y = offset_y(index);
          candidate = {center_bwd_vector_y + {{5{step_y[1]}}, step_y, 1'b0}, center_bwd_vector_x + {{6{step_x[1]}}, step_x, 1'b0}, center_fwd_vector_y + {{5{step_y[1]}}, step_y, 1'b0}, center_fwd_vector_x + {{6{step_x[1]}}, step_x, 1'b0}};
        end
        KIND_QUARTER: begin
          step_x = offset_x(quarter_index);
          step_y = offset_y(quarter_index);
          candidate = {half_best_bwd_y + {{6{step_y[1]}}, step_y}, half_best_bwd_x + {{7{step_x[1]}}, step_x}, half_best_fwd_y + {{6{step_y[1]}}, step_y}, half_best_fwd_x + {{7{step_x[1]}}, step_x}};
        end
        default: begin
          candidate = {best_bwd_y, best_bwd_x, best_fwd_y, best_fwd_x};
        end
      endcase
    end
  endfunction

  // Hold the slot vectors while the slot is read
  wire slot_clk;
  wire [33:0] issued;
  reg [8:0] slot_fwd_x;
  reg [7:0] slot_fwd_y;
  reg [8:0] slot_bwd_x;
  reg [7:0] slot_bwd_y;
  reg [1:0] slot_kind;

  assign issued = candidate(issue_kind, issue_index, direct_fwd_x, direct_fwd_y, direct_bwd_x, direct_bwd_y);

  fme_clock_gate u_slot_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_fwd_x <= 9'd0;
      slot_fwd_y <= 8'd0;
      slot_bwd_x <= 9'd0;
      slot_bwd_y <= 8'd0;
      slot_kind <= KIND_DIRECT;
    end else begin
      slot_fwd_x <= issued[8:0];
      slot_fwd_y <= issued[16:9];
      slot_bwd_x <= issued[25:17];
      slot_bwd_y <= issued[33:26];
      slot_kind <= issue_kind;
    end
  end

  assign fwd_x = slot_fwd_x;
  assign fwd_y = slot_fwd_y;
  assign bwd_x = slot_bwd_x;
  assign bwd_y = slot_bwd_y;
  assign fwd_fraction = {slot_fwd_y[1:0], slot_fwd_x[1:0]};
  assign bwd_fraction = {slot_bwd_y[1:0], slot_bwd_x[1:0]};

  // Time the vector cost
  reg issue_1;
  reg issue_2;
  reg issue_3;
  reg issue_4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_1 <= 1'b0;
      issue_2 <= 1'b0;
      issue_3 <= 1'b0;
      issue_4 <= 1'b0;
    end else begin
      issue_1 <= issue;
      issue_2 <= issue_1;
      issue_3 <= issue_2;
      issue_4 <= issue_3;
    end
  end

  // Subtract the predictors
  wire difference_clk;
  reg signed [12:0] difference_fwd_x;
  reg signed [12:0] difference_fwd_y;
  reg signed [12:0] difference_bwd_x;
  reg signed [12:0] difference_bwd_y;

  fme_clock_gate u_difference_gate (
    .clk(clk),
    .enable(issue_1),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_fwd_x <= 13'sd0;
      difference_fwd_y <= 13'sd0;
      difference_bwd_x <= 13'sd0;
      difference_bwd_y <= 13'sd0;
    end else begin
      difference_fwd_x <= $signed({{4{slot_fwd_x[8]}}, slot_fwd_x}) - $signed({pred_fwd_x[11], pred_fwd_x});
      difference_fwd_y <= $signed({{5{slot_fwd_y[7]}}, slot_fwd_y}) - $signed({pred_fwd_y[11], pred_fwd_y});
      difference_bwd_x <= $signed({{4{slot_bwd_x[8]}}, slot_bwd_x}) - $signed({pred_bwd_x[11], pred_bwd_x});
      difference_bwd_y <= $signed({{5{slot_bwd_y[7]}}, slot_bwd_y}) - $signed({pred_bwd_y[11], pred_bwd_y});
    end
  end

  // Add the magnitudes
  wire distance_clk;
  wire [12:0] magnitude_fwd_x;
  wire [12:0] magnitude_fwd_y;
  wire [12:0] magnitude_bwd_x;
  wire [12:0] magnitude_bwd_y;
  reg [12:0] distance_fwd;
  reg [12:0] distance_bwd;

  assign magnitude_fwd_x = difference_fwd_x[12] ? (13'd0 - difference_fwd_x) : difference_fwd_x;
  assign magnitude_fwd_y = difference_fwd_y[12] ? (13'd0 - difference_fwd_y) : difference_fwd_y;
  assign magnitude_bwd_x = difference_bwd_x[12] ? (13'd0 - difference_bwd_x) : difference_bwd_x;
  assign magnitude_bwd_y = difference_bwd_y[12] ? (13'd0 - difference_bwd_y) : difference_bwd_y;

  fme_clock_gate u_distance_gate (
    .clk(clk),
    .enable(issue_2),
    .test_enable(scan_en),
    .gated_clk(distance_clk)
  );

  always @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_fwd <= 13'd0;
      distance_bwd <= 13'd0;
    end else begin
      distance_fwd <= magnitude_fwd_x + magnitude_fwd_y;
      distance_bwd <= magnitude_bwd_x + magnitude_bwd_y;
    end
  end

  // Weight by lambda
  wire weight_clk;
  wire [20:0] weighted_fwd;
  wire [20:0] weighted_bwd;
  reg [16:0] vector_cost_fwd;
  reg [16:0] vector_cost_bwd;

  assign weighted_fwd = mb_lambda * distance_fwd;
  assign weighted_bwd = mb_lambda * distance_bwd;

  fme_clock_gate u_weight_gate (
    .clk(clk),
    .enable(issue_3),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_cost_fwd <= 17'd0;
      vector_cost_bwd <= 17'd0;
    end else begin
      vector_cost_fwd <= weighted_fwd[20:4];
      vector_cost_bwd <= weighted_bwd[20:4];
    end
  end

  // Select each array's vector cost
  wire issued_clk;
  reg [17:0] issued_mvcost_0;
  reg [17:0] issued_mvcost_1;

  fme_clock_gate u_issued_gate (
    .clk(clk),
    .enable(issue_4),
    .test_enable(scan_en),
    .gated_clk(issued_clk)
  );

  always @(posedge issued_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_mvcost_0 <= 18'd0;
      issued_mvcost_1 <= 18'd0;
    end else begin
      case (slot_kind)
        KIND_DIRECT: issued_mvcost_0 <= 18'd0;
        KIND_INTERP: issued_mvcost_0 <= {1'b0, vector_cost_fwd} + {1'b0, vector_cost_bwd};
        default: issued_mvcost_0 <= {1'b0, vector_cost_fwd};
      endcase
      issued_mvcost_1 <= {1'b0, vector_cost_bwd};
    end
  end

  // Hand the slot's vector cost to the arrays when its first row enters them
  wire scoring_clk;

  fme_clock_gate u_scoring_gate (
    .clk(clk),
    .enable(score_first),
    .test_enable(scan_en),
    .gated_clk(scoring_clk)
  );

  always @(posedge scoring_clk or negedge rst_n) begin
    if (!rst_n) begin
      mvcost_0 <= 18'd0;
      mvcost_1 <= 18'd0;
    end else begin
      mvcost_0 <= issued_mvcost_0;
      mvcost_1 <= issued_mvcost_1;
    end
  end

  // Compare the arriving costs with the best
  wire search_cost;
  wire [33:0] scored;
  wire better_fwd;
  wire better_bwd;
  wire first_half;

  assign search_cost = cost_valid & ((cost_kind == KIND_HALF) | (cost_kind == KIND_QUARTER));
  assign scored = candidate(cost_kind, cost_index, direct_fwd_x, direct_fwd_y, direct_bwd_x, direct_bwd_y);
  assign first_half = (cost_kind == KIND_HALF) & (cost_index == 4'd0);
  assign better_fwd = first_half | (cost_0 < best_fwd_cost);
  assign better_bwd = first_half | (cost_1 < best_bwd_cost);

  // Keep the best forward position
  wire best_fwd_clk;

  fme_clock_gate u_best_fwd_gate (
    .clk(clk),
    .enable(search_cost & better_fwd),
    .test_enable(scan_en),
    .gated_clk(best_fwd_clk)
  );

  always @(posedge best_fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_fwd_x <= 9'd0;
      best_fwd_y <= 8'd0;
      best_fwd_cost <= 19'd0;
    end else begin
      best_fwd_x <= scored[8:0];
      best_fwd_y <= scored[16:9];
      best_fwd_cost <= cost_0;
    end
  end

  // Keep the best backward position
  wire best_bwd_clk;

  fme_clock_gate u_best_bwd_gate (
    .clk(clk),
    .enable(search_cost & better_bwd),
    .test_enable(scan_en),
    .gated_clk(best_bwd_clk)
  );

  always @(posedge best_bwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_bwd_x <= 9'd0;
      best_bwd_y <= 8'd0;
      best_bwd_cost <= 19'd0;
    end else begin
      best_bwd_x <= scored[25:17];
      best_bwd_y <= scored[33:26];
      best_bwd_cost <= cost_1;
    end
  end

  // Keep the half-sample best for the quarter-sample step
  wire half_fwd_clk;
  wire half_bwd_clk;

  fme_clock_gate u_half_fwd_gate (
    .clk(clk),
    .enable(search_cost & (cost_kind == KIND_HALF) & better_fwd),
    .test_enable(scan_en),
    .gated_clk(half_fwd_clk)
  );

  always @(posedge half_fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_best_fwd_x <= 9'd0;
      half_best_fwd_y <= 8'd0;
    end else begin
      half_best_fwd_x <= scored[8:0];
      half_best_fwd_y <= scored[16:9];
    end
  end

  fme_clock_gate u_half_bwd_gate (
    .clk(clk),
    .enable(search_cost & (cost_kind == KIND_HALF) & better_bwd),
    .test_enable(scan_en),
    .gated_clk(half_bwd_clk)
  );

  always @(posedge half_bwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_best_bwd_x <= 9'd0;
      half_best_bwd_y <= 8'd0;
    end else begin
      half_best_bwd_x <= scored[25:17];
      half_best_bwd_y <= scored[33:26];
    end
  end

  // Keep the direct cost
  wire direct_cost_clk;
  reg [18:0] direct_cost;

  fme_clock_gate u_direct_cost_gate (
    .clk(clk),
    .enable(cost_valid & (cost_kind == KIND_DIRECT)),
    .test_enable(scan_en),
    .gated_clk(direct_cost_clk)
  );

  always @(posedge direct_cost_clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_cost <= 19'd0;
    end else begin
      direct_cost <= cost_0;
    end
  end

  // Report the step end
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_ready <= 1'b0;
    end else begin
      best_ready <= search_cost & cost_last;
    end
  end

  // Keep the MB's outcome at the interpolated issue, since the next MB may start before its cost returns
  wire finish_clk;
  reg [8:0] finish_fwd_x;
  reg [7:0] finish_fwd_y;
  reg [8:0] finish_bwd_x;
  reg [7:0] finish_bwd_y;
  reg [8:0] finish_direct_fwd_x;
  reg [7:0] finish_direct_fwd_y;
  reg [8:0] finish_direct_bwd_x;
  reg [7:0] finish_direct_bwd_y;
  reg [18:0] finish_fwd_cost;
  reg [18:0] finish_bwd_cost;
  reg [18:0] finish_direct_cost;
  reg finish_direct_available;
  reg finish_fwd_clamped;
  reg finish_bwd_clamped;
  reg finish_row_start;

  fme_clock_gate u_finish_gate (
    .clk(clk),
    .enable(issue & (issue_kind == KIND_INTERP)),
    .test_enable(scan_en),
    .gated_clk(finish_clk)
  );

  always @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_fwd_x <= 9'd0;
      finish_fwd_y <= 8'd0;
      finish_bwd_x <= 9'd0;
      finish_bwd_y <= 8'd0;
      finish_direct_fwd_x <= 9'd0;
      finish_direct_fwd_y <= 8'd0;
      finish_direct_bwd_x <= 9'd0;
      finish_direct_bwd_y <= 8'd0;
      finish_fwd_cost <= 19'd0;
      finish_bwd_cost <= 19'd0;
      finish_direct_cost <= 19'd0;
      finish_direct_available <= 1'b0;
      finish_fwd_clamped <= 1'b0;
      finish_bwd_clamped <= 1'b0;
      finish_row_start <= 1'b0;
    end else begin
      finish_fwd_x <= best_fwd_x;
      finish_fwd_y <= best_fwd_y;
      finish_bwd_x <= best_bwd_x;
      finish_bwd_y <= best_bwd_y;
      finish_direct_fwd_x <= direct_fwd_x;
      finish_direct_fwd_y <= direct_fwd_y;
      finish_direct_bwd_x <= direct_bwd_x;
      finish_direct_bwd_y <= direct_bwd_y;
      finish_fwd_cost <= best_fwd_cost;
      finish_bwd_cost <= best_bwd_cost;
      finish_direct_cost <= direct_available ? direct_cost : COST_UNAVAILABLE;
      finish_direct_available <= direct_available;
      finish_fwd_clamped <= fwd_clamped;
      finish_bwd_clamped <= bwd_clamped;
      finish_row_start <= mb_row_start;
    end
  end

  // Compare the four mode costs
  wire interp_arrives;
  wire compare_clk;
  reg decide;
  reg fwd_le_bwd;
  reg fwd_le_interp;
  reg fwd_le_direct;
  reg bwd_le_interp;
  reg bwd_le_direct;
  reg interp_le_direct;
  reg [13:0] interp_saturated;

  assign interp_arrives = cost_valid & (cost_kind == KIND_INTERP);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      decide <= interp_arrives;
      result_valid <= decide;
    end
  end

  fme_clock_gate u_compare_gate (
    .clk(clk),
    .enable(interp_arrives),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_le_bwd <= 1'b0;
      fwd_le_interp <= 1'b0;
      fwd_le_direct <= 1'b0;
      bwd_le_interp <= 1'b0;
      bwd_le_direct <= 1'b0;
      interp_le_direct <= 1'b0;
      interp_saturated <= 14'd0;
    end else begin
      fwd_le_bwd <= (finish_fwd_cost <= finish_bwd_cost);
      fwd_le_interp <= (finish_fwd_cost <= cost_0);
      fwd_le_direct <= (finish_fwd_cost <= finish_direct_cost);
      bwd_le_interp <= (finish_bwd_cost <= cost_0);
      bwd_le_direct <= (finish_bwd_cost <= finish_direct_cost);
      interp_le_direct <= (cost_0 <= finish_direct_cost);
      interp_saturated <= saturate(cost_0);
    end
  end

  // Choose the mode, ties to the lower code
  wire result_clk;
  wire choose_fwd;
  wire choose_bwd;
  wire choose_interp;
  wire [1:0] mode;

  assign choose_fwd = fwd_le_bwd & fwd_le_interp & fwd_le_direct;
  assign choose_bwd = bwd_le_interp & bwd_le_direct;
  assign choose_interp = interp_le_direct;
  assign mode = choose_fwd ? 2'd0 : (choose_bwd ? 2'd1 : (choose_interp ? 2'd2 : 2'd3));

  fme_clock_gate u_result_gate (
    .clk(clk),
    .enable(decide),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_fwd_x <= 9'd0;
      result_fwd_y <= 8'd0;
      result_bwd_x <= 9'd0;
      result_bwd_y <= 8'd0;
      result_mode <= 2'd0;
      result_fwd_cost <= 14'd0;
      result_bwd_cost <= 14'd0;
      result_interp_cost <= 14'd0;
      result_direct_cost <= 14'd0;
      result_fwd_clamped <= 1'b0;
      result_bwd_clamped <= 1'b0;
      result_direct_unavailable <= 1'b0;
      result_row_start <= 1'b0;
    end else begin
      result_fwd_x <= (mode == 2'd3) ? finish_direct_fwd_x : finish_fwd_x;
      result_fwd_y <= (mode == 2'd3) ? finish_direct_fwd_y : finish_fwd_y;
      result_bwd_x <= (mode == 2'd3) ? finish_direct_bwd_x : finish_bwd_x;
      result_bwd_y <= (mode == 2'd3) ? finish_direct_bwd_y : finish_bwd_y;
      result_mode <= mode;
      result_fwd_cost <= saturate(finish_fwd_cost);
      result_bwd_cost <= saturate(finish_bwd_cost);
      result_interp_cost <= interp_saturated;
      result_direct_cost <= saturate(finish_direct_cost);
      result_fwd_clamped <= finish_fwd_clamped;
      result_bwd_clamped <= finish_bwd_clamped;
      result_direct_unavailable <= ~finish_direct_available;
      result_row_start <= finish_row_start;
    end
  end

endmodule
