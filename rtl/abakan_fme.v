// Abakan-FME top level
`include "fme_config.vh"

module abakan_fme #(
  parameter FILTER_WIDTH = `FME_FILTER_WIDTH
) (
  input clk,
  input rst_n,

  input src_valid,
  output src_ready,
  input [127:0] src_data,

  input cand_valid,
  output cand_ready,
  input [63:0] cand_data,

  input refill_fwd_valid,
  output refill_fwd_ready,
  input [63:0] refill_fwd_data,

  input refill_bwd_valid,
  output refill_bwd_ready,
  input [63:0] refill_bwd_data,

  output res_valid,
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
  output apb_pready,
  output apb_pslverr,

  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  localparam ROW_BITS = 8 * FILTER_WIDTH;

  // Tie the scan outputs until the chains are stitched after placement
  assign scan_out = 8'd0;

  // Select the APB clock and synchronize the resets
  wire apb_clk;
  wire core_rst_n;
  wire apb_rst_n;

  fme_clock_mux u_apb_clock_mux (
    .clk_0(apb_pclk),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(apb_clk)
  );

  fme_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  fme_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n_in(apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // Buffer every input stream
  wire source_valid;
  wire source_ready;
  wire [127:0] source_data;
  wire descriptor_valid;
  wire descriptor_ready;
  wire [63:0] descriptor_data;
  wire refill_fwd_beat_valid;
  wire refill_fwd_beat_ready;
  wire [63:0] refill_fwd_beat_data;
  wire refill_bwd_beat_valid;
  wire refill_bwd_beat_ready;
  wire [63:0] refill_bwd_beat_data;

  fme_skid #(
    .WIDTH(128)
  ) u_src_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(src_valid),
    .in_ready(src_ready),
    .in_data(src_data),
    .out_valid(source_valid),
    .out_ready(source_ready),
    .out_data(source_data)
  );

  fme_skid #(
    .WIDTH(64)
  ) u_cand_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(cand_valid),
    .in_ready(cand_ready),
    .in_data(cand_data),
    .out_valid(descriptor_valid),
    .out_ready(descriptor_ready),
    .out_data(descriptor_data)
  );

  fme_skid #(
    .WIDTH(64)
  ) u_refill_fwd_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(refill_fwd_valid),
    .in_ready(refill_fwd_ready),
    .in_data(refill_fwd_data),
    .out_valid(refill_fwd_beat_valid),
    .out_ready(refill_fwd_beat_ready),
    .out_data(refill_fwd_beat_data)
  );

  fme_skid #(
    .WIDTH(64)
  ) u_refill_bwd_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(refill_bwd_valid),
    .in_ready(refill_bwd_ready),
    .in_data(refill_bwd_data),
    .out_valid(refill_bwd_beat_valid),
    .out_ready(refill_bwd_beat_ready),
    .out_data(refill_bwd_beat_data)
  );

  // Connect the APB side and the register file
  wire request;
  wire [9:0] request_address;
  wire request_write;
  wire [8:0] request_data;
  wire acknowledge;
  wire [15:0] response_data;
  wire response_error;
  wire core_running;
  wire [8:0] fraction;
  wire [7:0] lambda;
  wire rounding;
  wire [7:0] mb_per_row;
  wire ev_direct_error;
  wire [1:0] ev_clamp;
  wire ev_result_issued;
  wire ev_row_error;
  wire status_mb_active;
  wire status_row_load;
  wire [3:0] status_phase;
  wire [7:0] status_mb_index;
  wire [7:0] turnaround_cycles;

  fme_apb u_apb (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata[8:0]),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_running(core_running)
  );

  fme_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_running(core_running),
    .fraction(fraction),
    .lambda(lambda),
    .rounding(rounding),
    .mb_per_row(mb_per_row),
    .ev_direct_error(ev_direct_error),
    .ev_clamp(ev_clamp),
    .ev_result_issued(ev_result_issued),
    .ev_row_error(ev_row_error),
    .status_mb_active(status_mb_active),
    .status_row_load(status_row_load),
    .status_phase(status_phase),
    .status_mb_index(status_mb_index),
    .turnaround_cycles(turnaround_cycles)
  );

  // Schedule the MB
  wire candidate_descriptor_ready;
  wire descriptor_row_start;
  wire source_slot_ready;
  wire window_fwd_ready;
  wire window_bwd_ready;
  wire window_fwd_loading;
  wire window_bwd_loading;
  wire result_free;
  wire result_push;
  wire mb_start;
  wire mb_first;
  wire [7:0] mb_index;
  wire mb_slot;
  wire load_start;
  wire refill_start;
  wire prepared;
  wire best_ready;
  wire issue;
  wire [1:0] issue_kind;
  wire [3:0] issue_index;
  wire [3:0] fwd_fraction;
  wire [3:0] bwd_fraction;
  wire read;
  wire read_valid;
  wire [4:0] read_row;
  wire interp_shift;
  wire [FILTER_WIDTH+2:0] interp_half_fwd;
  wire [FILTER_WIDTH+2:0] interp_half_bwd;
  wire interp_rnd;
  wire [1:0] fwd_fx;
  wire [1:0] fwd_fy;
  wire [1:0] bwd_fx;
  wire [1:0] bwd_fy;
  wire source_read;
  wire [3:0] source_row;
  wire source_slot;
  wire source_release;
  wire average_select;
  wire source_load;
  wire source_half;
  wire score_valid;
  wire score_first;
  wire score_last;
  wire score_half;
  wire [3:0] score_row;
  wire cost_valid;
  wire [1:0] cost_kind;
  wire [3:0] cost_index;
  wire cost_last;

  assign status_row_load = window_fwd_loading | window_bwd_loading;

  fme_sequencer #(
    .FILTER_WIDTH(FILTER_WIDTH)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .descriptor_ready(candidate_descriptor_ready),
    .descriptor_row_start(descriptor_row_start),
    .source_ready(source_slot_ready),
    .window_fwd_ready(window_fwd_ready),
    .window_bwd_ready(window_bwd_ready),
    .result_free(result_free),
    .result_push(result_push),
    .mb_per_row(mb_per_row),
    .rounding(rounding),
    .mb_start(mb_start),
    .mb_first(mb_first),
    .mb_index(mb_index),
    .mb_slot(mb_slot),
    .load_start(load_start),
    .refill_start(refill_start),
    .prepared(prepared),
    .best_ready(best_ready),
    .issue(issue),
    .issue_kind(issue_kind),
    .issue_index(issue_index),
    .fwd_fraction(fwd_fraction),
    .bwd_fraction(bwd_fraction),
    .read(read),
    .valid(read_valid),
    .row(read_row),
    .interp_shift(interp_shift),
    .interp_half_fwd(interp_half_fwd),
    .interp_half_bwd(interp_half_bwd),
    .interp_rnd(interp_rnd),
    .fwd_fx(fwd_fx),
    .fwd_fy(fwd_fy),
    .bwd_fx(bwd_fx),
    .bwd_fy(bwd_fy),
    .source_read(source_read),
    .source_row(source_row),
    .source_slot(source_slot),
    .source_release(source_release),
    .average_select(average_select),
    .source_load(source_load),
    .source_half(source_half),
    .score_valid(score_valid),
    .score_first(score_first),
    .score_last(score_last),
    .score_half(score_half),
    .score_row(score_row),
    .cost_valid(cost_valid),
    .cost_kind(cost_kind),
    .cost_index(cost_index),
    .cost_last(cost_last),
    .status_mb_active(status_mb_active),
    .status_phase(status_phase),
    .status_mb_index(status_mb_index),
    .turnaround_cycles(turnaround_cycles),
    .ev_row_error(ev_row_error)
  );

  // Choose the candidates and the mode
  wire cost_arrival;
  wire cost_0_valid;
  wire cost_1_valid;
  wire [8:0] slot_fwd_x;
  wire [7:0] slot_fwd_y;
  wire [8:0] slot_bwd_x;
  wire [7:0] slot_bwd_y;
  wire [17:0] mvcost_0;
  wire [17:0] mvcost_1;
  wire [18:0] cost_0;
  wire [18:0] cost_1;
  wire [8:0] result_fwd_x;
  wire [7:0] result_fwd_y;
  wire [8:0] result_bwd_x;
  wire [7:0] result_bwd_y;
  wire [1:0] result_mode;
  wire [13:0] result_fwd_cost;
  wire [13:0] result_bwd_cost;
  wire [13:0] result_interp_cost;
  wire [13:0] result_direct_cost;
  wire result_fwd_clamped;
  wire result_bwd_clamped;
  wire result_direct_unavailable;
  wire result_row_start;

  fme_candidate u_candidate (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(descriptor_valid),
    .beat_ready(descriptor_ready),
    .beat_data(descriptor_data),
    .descriptor_ready(candidate_descriptor_ready),
    .descriptor_row_start(descriptor_row_start),
    .mb_start(mb_start),
    .mb_first(mb_first),
    .fraction(fraction),
    .lambda(lambda),
    .prepared(prepared),
    .issue(issue),
    .issue_kind(issue_kind),
    .issue_index(issue_index),
    .fwd_x(slot_fwd_x),
    .fwd_y(slot_fwd_y),
    .bwd_x(slot_bwd_x),
    .bwd_y(slot_bwd_y),
    .fwd_fraction(fwd_fraction),
    .bwd_fraction(bwd_fraction),
    .score_first(score_first),
    .mvcost_0(mvcost_0),
    .mvcost_1(mvcost_1),
    .cost_valid(cost_arrival),
    .cost_kind(cost_kind),
    .cost_index(cost_index),
    .cost_last(cost_last),
    .cost_0(cost_0),
    .cost_1(cost_1),
    .best_ready(best_ready),
    .result_valid(result_push),
    .result_fwd_x(result_fwd_x),
    .result_fwd_y(result_fwd_y),
    .result_bwd_x(result_bwd_x),
    .result_bwd_y(result_bwd_y),
    .result_mode(result_mode),
    .result_fwd_cost(result_fwd_cost),
    .result_bwd_cost(result_bwd_cost),
    .result_interp_cost(result_interp_cost),
    .result_direct_cost(result_direct_cost),
    .result_fwd_clamped(result_fwd_clamped),
    .result_bwd_clamped(result_bwd_clamped),
    .result_direct_unavailable(result_direct_unavailable),
    .result_row_start(result_row_start),
    .ev_direct_error(ev_direct_error),
    .ev_clamp(ev_clamp)
  );

  // Hold the reference windows
  wire fwd_window_valid;
  wire fwd_window_new;
  wire [1:0] fwd_first_bank;
  wire [2:0] fwd_offset;
  wire [255:0] fwd_window_data;
  wire bwd_window_valid;
  wire bwd_window_new;
  wire [1:0] bwd_first_bank;
  wire [2:0] bwd_offset;
  wire [255:0] bwd_window_data;

  fme_window u_ref_fwd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(refill_fwd_beat_valid),
    .beat_ready(refill_fwd_beat_ready),
    .beat_data(refill_fwd_beat_data),
    .load_start(load_start),
    .refill_start(refill_start),
    .mb_index(mb_index),
    .ready(window_fwd_ready),
    .loading(window_fwd_loading),
    .read(read),
    .valid(read_valid),
    .row(read_row),
    .vector_x(slot_fwd_x),
    .vector_y(slot_fwd_y),
    .out_valid(fwd_window_valid),
    .out_new(fwd_window_new),
    .out_first_bank(fwd_first_bank),
    .out_offset(fwd_offset),
    .out_data(fwd_window_data)
  );

  fme_window u_ref_bwd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(refill_bwd_beat_valid),
    .beat_ready(refill_bwd_beat_ready),
    .beat_data(refill_bwd_beat_data),
    .load_start(load_start),
    .refill_start(refill_start),
    .mb_index(mb_index),
    .ready(window_bwd_ready),
    .loading(window_bwd_loading),
    .read(read),
    .valid(read_valid),
    .row(read_row),
    .vector_x(slot_bwd_x),
    .vector_y(slot_bwd_y),
    .out_valid(bwd_window_valid),
    .out_new(bwd_window_new),
    .out_first_bank(bwd_first_bank),
    .out_offset(bwd_offset),
    .out_data(bwd_window_data)
  );

  // Align the footprint rows
  wire fwd_row_valid;
  wire [151:0] fwd_row;
  wire bwd_row_valid;
  wire [151:0] bwd_row;

  fme_rotator u_rot_fwd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(fwd_window_valid),
    .in_new(fwd_window_new),
    .in_first_bank(fwd_first_bank),
    .in_offset(fwd_offset),
    .in_data(fwd_window_data),
    .out_valid(fwd_row_valid),
    .out_row(fwd_row)
  );

  fme_rotator u_rot_bwd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(bwd_window_valid),
    .in_new(bwd_window_new),
    .in_first_bank(bwd_first_bank),
    .in_offset(bwd_offset),
    .in_data(bwd_window_data),
    .out_valid(bwd_row_valid),
    .out_row(bwd_row)
  );

  // Interpolate both directions
  wire fwd_prediction_valid;
  wire [ROW_BITS-1:0] fwd_prediction;
  wire bwd_prediction_valid;
  wire [ROW_BITS-1:0] bwd_prediction;

  fme_interp #(
    .FILTER_WIDTH(FILTER_WIDTH)
  ) u_interp_fwd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(fwd_row_valid),
    .in_shift(interp_shift),
    .in_half(interp_half_fwd),
    .in_fx(fwd_fx),
    .in_fy(fwd_fy),
    .in_rnd(interp_rnd),
    .in_row(fwd_row),
    .out_valid(fwd_prediction_valid),
    .out_row(fwd_prediction)
  );

  fme_interp #(
    .FILTER_WIDTH(FILTER_WIDTH)
  ) u_interp_bwd (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(bwd_row_valid),
    .in_shift(interp_shift),
    .in_half(interp_half_bwd),
    .in_fx(bwd_fx),
    .in_fy(bwd_fy),
    .in_rnd(interp_rnd),
    .in_row(bwd_row),
    .out_valid(bwd_prediction_valid),
    .out_row(bwd_prediction)
  );

  // Select the array inputs
  wire prediction_pair_valid;
  wire prediction_valid;
  wire [ROW_BITS-1:0] prediction_0;
  wire [ROW_BITS-1:0] prediction_1;

  assign prediction_pair_valid = fwd_prediction_valid & bwd_prediction_valid;

  fme_average #(
    .FILTER_WIDTH(FILTER_WIDTH)
  ) u_average (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(prediction_pair_valid),
    .in_sel_avg(average_select),
    .in_fwd(fwd_prediction),
    .in_bwd(bwd_prediction),
    .out_valid(prediction_valid),
    .out_pred_0(prediction_0),
    .out_pred_1(prediction_1)
  );

  // Hold the source rows
  wire [ROW_BITS-1:0] source_row_data;

  fme_source #(
    .FILTER_WIDTH(FILTER_WIDTH)
  ) u_source (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(source_valid),
    .beat_ready(source_ready),
    .beat_data(source_data),
    .next_slot(mb_slot),
    .ready(source_slot_ready),
    .read(source_read),
    .read_row(source_row),
    .read_slot(source_slot),
    .slot_done(source_release),
    .load(source_load),
    .half(source_half),
    .out_src(source_row_data)
  );

  // Score both arrays
  wire score_in_valid;

  assign score_in_valid = prediction_valid & score_valid;
  assign cost_arrival = cost_valid & cost_0_valid & cost_1_valid;

  fme_hadamard #(
    .FILTER_WIDTH(FILTER_WIDTH)
  ) u_cost_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(score_in_valid),
    .in_first(score_first),
    .in_last(score_last),
    .in_half(score_half),
    .in_row(score_row),
    .in_pred(prediction_0),
    .in_src(source_row_data),
    .in_mvcost(mvcost_0),
    .out_valid(cost_0_valid),
    .out_cost(cost_0)
  );

  fme_hadamard #(
    .FILTER_WIDTH(FILTER_WIDTH)
  ) u_cost_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(score_in_valid),
    .in_first(score_first),
    .in_last(score_last),
    .in_half(score_half),
    .in_row(score_row),
    .in_pred(prediction_1),
    .in_src(source_row_data),
    .in_mvcost(mvcost_1),
    .out_valid(cost_1_valid),
    .out_cost(cost_1)
  );

  // Queue the results
  fme_result u_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reserve(mb_start),
    .free(result_free),
    .push(result_push),
    .fwd_x(result_fwd_x),
    .fwd_y(result_fwd_y),
    .bwd_x(result_bwd_x),
    .bwd_y(result_bwd_y),
    .mode(result_mode),
    .fwd_cost(result_fwd_cost),
    .bwd_cost(result_bwd_cost),
    .interp_cost(result_interp_cost),
    .direct_cost(result_direct_cost),
    .fwd_clamped(result_fwd_clamped),
    .bwd_clamped(result_bwd_clamped),
    .direct_unavailable(result_direct_unavailable),
    .row_start(result_row_start),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ev_result_issued(ev_result_issued)
  );

endmodule
