// MB schedule
module fme_sequencer #(
  parameter FILTER_WIDTH = 16
) (
  input clk,
  input rst_n,

  input descriptor_ready,
  input descriptor_row_start,
  input source_ready,
  input window_fwd_ready,
  input window_bwd_ready,
  input result_free,
  input result_push,
  input [7:0] mb_per_row,
  input rounding,

  output mb_start,
  output mb_first,
  output reg [7:0] mb_index,
  output reg mb_slot,
  output reg load_start,
  output reg refill_start,

  input prepared,
  input best_ready,
  output issue,
  output [1:0] issue_kind,
  output [3:0] issue_index,

  input [3:0] fwd_fraction,
  input [3:0] bwd_fraction,
  output read,
  output valid,
  output [4:0] row,

  output interp_shift,
  output [FILTER_WIDTH+2:0] interp_half_fwd,
  output [FILTER_WIDTH+2:0] interp_half_bwd,
  output interp_rnd,
  output [1:0] fwd_fx,
  output [1:0] fwd_fy,
  output [1:0] bwd_fx,
  output [1:0] bwd_fy,

  output source_read,
  output [3:0] source_row,
  output source_slot,
  output source_release,

  output average_select,
  output source_load,
  output source_half,

  output score_valid,
  output score_first,
  output score_last,
  output score_half,
  output [3:0] score_row,

  output cost_valid,
  output [1:0] cost_kind,
  output [3:0] cost_index,
  output cost_last,

  output status_mb_active,
  output reg [3:0] status_phase,
  output [7:0] status_mb_index,
  output reg [7:0] turnaround_cycles,
  output reg ev_row_error
);

  // Size the schedule for the width
  localparam HALVES = (FILTER_WIDTH == 8) ? 1 : 0;
  localparam [5:0] SLOT_LAST = (FILTER_WIDTH == 8) ? 6'd37 : 6'd18;
  localparam [3:0] HALF_LAST = (FILTER_WIDTH == 8) ? 4'd4 : 4'd8;
  localparam [3:0] QUARTER_LAST = (FILTER_WIDTH == 8) ? 4'd3 : 4'd7;

  localparam [1:0] KIND_DIRECT = 2'd0;
  localparam [1:0] KIND_HALF = 2'd1;
  localparam [1:0] KIND_QUARTER = 2'd2;
  localparam [1:0] KIND_INTERP = 2'd3;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_PREPARE = 2'd1;
  localparam [1:0] STATE_SLOT = 2'd2;
  localparam [1:0] STATE_TURN = 2'd3;

  localparam [3:0] PHASE_IDLE = 4'd0;
  localparam [3:0] PHASE_START = 4'd1;
  localparam [3:0] PHASE_DIRECT = 4'd2;
  localparam [3:0] PHASE_HALF = 4'd3;
  localparam [3:0] PHASE_TURN_1 = 4'd4;
  localparam [3:0] PHASE_QUARTER = 4'd5;
  localparam [3:0] PHASE_TURN_2 = 4'd6;
  localparam [3:0] PHASE_INTERP = 4'd7;
  localparam [3:0] PHASE_DECISION = 4'd8;

  reg [1:0] state;
  reg [5:0] slot_cycle;
  reg [1:0] slot_kind;
  reg [3:0] slot_index;
  reg [1:0] turn_kind;
  reg mb_last;
  reg mb_rnd;
  reg [7:0] turn_count;

  wire slot_active;
  wire slot_end;
  wire half_end;
  wire quarter_end;
  wire step_end;
  wire issue_direct;
  wire issue_turn;
  wire issue_next;
  wire mb_end;
  wire last_now;
  wire [8:0] index_next;

  // Find the slot and step ends
  assign slot_active = (state == STATE_SLOT);
  assign slot_end = slot_active & (slot_cycle == SLOT_LAST);
  assign half_end = (slot_kind == KIND_HALF) & (slot_index == HALF_LAST);
  assign quarter_end = (slot_kind == KIND_QUARTER) & (slot_index == QUARTER_LAST);
  assign step_end = half_end | quarter_end;
  assign mb_end = slot_end & (slot_kind == KIND_INTERP);

  // Check the MB start conditions
  // Hold the start while a row load is being requested, because the windows only show it as busy a cycle later
  assign mb_start = (state == STATE_IDLE) & ~load_start & descriptor_ready & source_ready & window_fwd_ready & window_bwd_ready & result_free;
  assign mb_first = (mb_index == 8'd0);
  assign index_next = {1'b0, mb_index} + 9'd1;
  assign last_now = (index_next >= {1'b0, mb_per_row});

  // Issue the next slot
  assign issue_direct = (state == STATE_PREPARE) & prepared;
  assign issue_turn = (state == STATE_TURN) & best_ready;
  assign issue_next = slot_end & ~step_end & (slot_kind != KIND_INTERP);
  assign issue = issue_direct | issue_turn | issue_next;
  assign issue_kind = issue_direct ? KIND_DIRECT : (issue_turn ? turn_kind : ((slot_kind == KIND_DIRECT) ? KIND_HALF : slot_kind));
  assign issue_index = (issue_direct | issue_turn | (slot_kind == KIND_DIRECT)) ? 4'd0 : (slot_index + 4'd1);

  // Step through the schedule
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      slot_cycle <= 6'd0;
      slot_kind <= KIND_DIRECT;
      slot_index <= 4'd0;
      turn_kind <= KIND_QUARTER;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (mb_start) begin
            state <= STATE_PREPARE;
          end
        end
        STATE_PREPARE: begin
          if (issue_direct) begin
            state <= STATE_SLOT;
            slot_cycle <= 6'd0;
            slot_kind <= issue_kind;
            slot_index <= issue_index;
          end
        end
        STATE_SLOT: begin
          if (issue_next) begin
            slot_cycle <= 6'd0;
            slot_kind <= issue_kind;
            slot_index <= issue_index;
          end else if (slot_end & step_end) begin
            state <= STATE_TURN;
            turn_kind <= half_end ? KIND_QUARTER : KIND_INTERP;
          end else if (slot_end) begin
            state <= STATE_IDLE;
          end else begin
            slot_cycle <= slot_cycle + 6'd1;
          end
        end
        default: begin
          if (issue_turn) begin
            state <= STATE_SLOT;
            slot_cycle <= 6'd0;
            slot_kind <= issue_kind;
            slot_index <= issue_index;
          end
        end
      endcase
    end
  end

  // Count the MBs of the row
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_index <= 8'd0;
      mb_slot <= 1'b0;
      mb_last <= 1'b0;
      mb_rnd <= 1'b0;
      load_start <= 1'b0;
      refill_start <= 1'b0;
      ev_row_error <= 1'b0;
    end else begin
      load_start <= mb_end & mb_last;
      refill_start <= mb_start & ~last_now;
      ev_row_error <= mb_start & (descriptor_row_start != mb_first);
      if (mb_start) begin
        mb_last <= last_now;
        mb_rnd <= rounding;
      end
      if (mb_end) begin
        mb_index <= mb_last ? 8'd0 : index_next[7:0];
        mb_slot <= ~mb_slot;
      end
    end
  end

  // Tag each datapath cycle at the address stage
  wire [4:0] tag_row;
  wire tag_half;
  wire tag_mb_row;
  wire tag_first;
  wire tag_last;
  wire tag_step_last;
  wire tag_release;

  assign tag_half = (HALVES != 0) & slot_cycle[0];
  assign tag_row = (HALVES != 0) ? slot_cycle[5:1] : slot_cycle[4:0];
  assign tag_mb_row = (tag_row >= 5'd3);
  assign tag_first = (tag_row == 5'd3) & ~tag_half;
  assign tag_last = (tag_row == 5'd18) & (tag_half | (HALVES == 0));
  assign tag_step_last = (slot_kind == KIND_DIRECT) | (slot_kind == KIND_INTERP) | step_end;
  assign tag_release = (slot_kind == KIND_INTERP) & (tag_row == 5'd18);

  assign valid = slot_active;
  assign read = slot_active & ~tag_half;
  assign row = tag_row;

  // Name the tag fields
  localparam TAG_VALID = 0;
  localparam TAG_HALF = 1;
  localparam TAG_ROW = 2;
  localparam TAG_MB_ROW = 7;
  localparam TAG_FIRST = 8;
  localparam TAG_LAST = 9;
  localparam TAG_KIND = 10;
  localparam TAG_INDEX = 12;
  localparam TAG_STEP_LAST = 16;
  localparam TAG_SLOT = 17;
  localparam TAG_RELEASE = 18;
  localparam TAG_RND = 19;
  localparam TAG_FWD_FX = 20;
  localparam TAG_FWD_FY = 22;
  localparam TAG_BWD_FX = 24;
  localparam TAG_BWD_FY = 26;
  localparam EARLY_WIDTH = 28;
  localparam LATE_WIDTH = 19;

  // Name the fields of the cost tag
  localparam COST_VALID = 0;
  localparam COST_KIND = 1;
  localparam COST_INDEX = 3;
  localparam COST_STEP_LAST = 7;
  localparam COST_WIDTH = 8;

  wire [EARLY_WIDTH-1:0] early_in;
  reg [EARLY_WIDTH-1:0] early_1;
  reg [EARLY_WIDTH-1:0] early_2;
  reg [EARLY_WIDTH-1:0] early_3;
  reg [EARLY_WIDTH-1:0] early_4;
  reg [EARLY_WIDTH-1:0] early_5;
  reg [EARLY_WIDTH-1:0] early_6;
  reg [LATE_WIDTH-1:0] late_7;
  reg [LATE_WIDTH-1:0] late_8;
  reg [LATE_WIDTH-1:0] late_9;
  reg [LATE_WIDTH-1:0] late_10;
  reg [LATE_WIDTH-1:0] late_11;
  reg [COST_WIDTH-1:0] cost_12;
  reg [COST_WIDTH-1:0] cost_13;
  reg [COST_WIDTH-1:0] cost_14;
  reg [COST_WIDTH-1:0] cost_15;

  assign early_in = {bwd_fraction, fwd_fraction, mb_rnd, tag_release, mb_slot, tag_step_last, slot_index, slot_kind, tag_last, tag_first, tag_mb_row, tag_row, tag_half, slot_active};

  // Delay the tags alongside the datapath
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_1 <= {EARLY_WIDTH{1'b0}};
      early_2 <= {EARLY_WIDTH{1'b0}};
      early_3 <= {EARLY_WIDTH{1'b0}};
      early_4 <= {EARLY_WIDTH{1'b0}};
      early_5 <= {EARLY_WIDTH{1'b0}};
      early_6 <= {EARLY_WIDTH{1'b0}};
      late_7 <= {LATE_WIDTH{1'b0}};
      late_8 <= {LATE_WIDTH{1'b0}};
      late_9 <= {LATE_WIDTH{1'b0}};
      late_10 <= {LATE_WIDTH{1'b0}};
      late_11 <= {LATE_WIDTH{1'b0}};
      cost_12 <= {COST_WIDTH{1'b0}};
      cost_13 <= {COST_WIDTH{1'b0}};
      cost_14 <= {COST_WIDTH{1'b0}};
      cost_15 <= {COST_WIDTH{1'b0}};
    end else begin
      early_1 <= early_in;
      early_2 <= early_1;
      early_3 <= early_2;
      early_4 <= early_3;
      early_5 <= early_4;
      early_6 <= early_5;
      late_7 <= early_6[LATE_WIDTH-1:0];
      late_8 <= late_7;
      late_9 <= late_8;
      late_10 <= late_9;
      late_11 <= late_10;
      cost_12 <= {late_11[TAG_STEP_LAST], late_11[TAG_INDEX +: 4], late_11[TAG_KIND +: 2], late_11[TAG_VALID] & late_11[TAG_LAST]};
      cost_13 <= cost_12;
      cost_14 <= cost_13;
      cost_15 <= cost_14;
    end
  end

  // Copy the half of stage 6 for each interpolator column
  // Each copy drives the tap selects of one column only, so that the selects arrive with the tap
  // data rather than through one deep buffer tree, which let glitches into the vertical adders.
  reg [FILTER_WIDTH+2:0] half_fwd_6;
  reg [FILTER_WIDTH+2:0] half_bwd_6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_fwd_6 <= {(FILTER_WIDTH+3){1'b0}};
      half_bwd_6 <= {(FILTER_WIDTH+3){1'b0}};
    end else begin
      half_fwd_6 <= {(FILTER_WIDTH+3){early_5[TAG_HALF]}};
      half_bwd_6 <= {(FILTER_WIDTH+3){early_5[TAG_HALF]}};
    end
  end

  // Drive the interpolators
  assign interp_shift = early_6[TAG_VALID] & (early_6[TAG_HALF] | (HALVES == 0));
  assign interp_half_fwd = half_fwd_6;
  assign interp_half_bwd = half_bwd_6;
  assign interp_rnd = early_6[TAG_RND];
  assign fwd_fx = early_6[TAG_FWD_FX +: 2];
  assign fwd_fy = early_6[TAG_FWD_FY +: 2];
  assign bwd_fx = early_6[TAG_BWD_FX +: 2];
  assign bwd_fy = early_6[TAG_BWD_FY +: 2];

  // Read one source row with both halves
  wire [4:0] source_row_full;

  assign source_row_full = late_7[TAG_ROW +: 5] - 5'd3;
  assign source_read = late_7[TAG_VALID] & late_7[TAG_MB_ROW] & ~late_7[TAG_HALF];
  assign source_row = source_row_full[3:0];
  assign source_slot = late_7[TAG_SLOT];
  assign source_release = source_read & late_7[TAG_RELEASE];

  // Select the array inputs and move the source half
  assign average_select = (late_10[TAG_KIND +: 2] == KIND_DIRECT) | (late_10[TAG_KIND +: 2] == KIND_INTERP);
  assign source_load = late_10[TAG_VALID] & late_10[TAG_MB_ROW];
  assign source_half = late_10[TAG_HALF];

  // Drive the cost arrays
  wire [4:0] score_row_full;

  assign score_row_full = late_11[TAG_ROW +: 5] - 5'd3;
  assign score_valid = late_11[TAG_VALID] & late_11[TAG_MB_ROW];
  assign score_first = late_11[TAG_VALID] & late_11[TAG_FIRST];
  assign score_last = late_11[TAG_VALID] & late_11[TAG_LAST];
  assign score_half = late_11[TAG_HALF];
  assign score_row = score_row_full[3:0];

  // Tag the costs at the array outputs
  assign cost_valid = cost_15[COST_VALID];
  assign cost_kind = cost_15[COST_KIND +: 2];
  assign cost_index = cost_15[COST_INDEX +: 4];
  assign cost_last = cost_15[COST_STEP_LAST];

  // Find the reads at the bank pins
  wire pin_read;
  wire pin_first_read;
  wire pin_last_read;
  wire address_first_read;

  assign pin_read = early_1[TAG_VALID] & ~early_1[TAG_HALF];
  assign pin_last_read = pin_read & (early_1[TAG_ROW +: 5] == 5'd18) & early_1[TAG_STEP_LAST];
  assign pin_first_read = pin_read & (early_1[TAG_ROW +: 5] == 5'd0) & (early_1[TAG_INDEX +: 4] == 4'd0);
  assign address_first_read = read & (tag_row == 5'd0) & (slot_index == 4'd0);

  // Track the STATUS phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_phase <= PHASE_IDLE;
    end else if (mb_start) begin
      status_phase <= PHASE_START;
    end else if (address_first_read) begin
      case (slot_kind)
        KIND_DIRECT: status_phase <= PHASE_DIRECT;
        KIND_HALF: status_phase <= PHASE_HALF;
        KIND_QUARTER: status_phase <= PHASE_QUARTER;
        default: status_phase <= PHASE_INTERP;
      endcase
    end else if (pin_last_read) begin
      case (early_1[TAG_KIND +: 2])
        KIND_HALF: status_phase <= PHASE_TURN_1;
        KIND_QUARTER: status_phase <= PHASE_TURN_2;
        KIND_INTERP: status_phase <= PHASE_DECISION;
        default: status_phase <= status_phase;
      endcase
    end else if (result_push & (status_phase == PHASE_DECISION)) begin
      status_phase <= PHASE_IDLE;
    end
  end

  assign status_mb_active = (status_phase != PHASE_IDLE);
  assign status_mb_index = mb_index;

  // Count the half-to-quarter turnaround at the bank pins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_count <= 8'd0;
      turnaround_cycles <= 8'd0;
    end else begin
      if (pin_last_read & (early_1[TAG_KIND +: 2] == KIND_HALF)) begin
        turn_count <= 8'd1;
      end else if (turn_count != 8'hff) begin
        turn_count <= turn_count + 8'd1;
      end
      if (pin_first_read & (early_1[TAG_KIND +: 2] == KIND_QUARTER)) begin
        turnaround_cycles <= turn_count;
      end
    end
  end

endmodule
