// Abakan-FME reference model

package fme_model_pkg;

`include "fme_config.vh"

  localparam int FILTER_WIDTH = `FME_FILTER_WIDTH;

  // The large functions are kept out of line (no_inline_task), because the
  // simulator otherwise inlines and unrolls them into megabytes of code.

  localparam int WINDOW_COLUMNS = 112;
  localparam int WINDOW_ROWS = 64;
  localparam int WINDOW_LEFT = 48;
  localparam int WINDOW_TOP = 24;

  localparam int CLAMP_X = 46;
  localparam int CLAMP_Y = 22;
  localparam int DIRECT_X_MIN = -188;
  localparam int DIRECT_X_MAX = 187;
  localparam int DIRECT_Y_MIN = -92;
  localparam int DIRECT_Y_MAX = 91;

  localparam int COST_UNAVAILABLE = 524287;
  localparam int COST_FIELD_MAX = 16383;

  localparam int HALF_COUNT = (FILTER_WIDTH == 16) ? 9 : 5;
  localparam int QUARTER_COUNT = (FILTER_WIDTH == 16) ? 8 : 4;

  localparam int MODE_FORWARD = 0;
  localparam int MODE_BACKWARD = 1;
  localparam int MODE_INTERPOLATED = 2;
  localparam int MODE_DIRECT = 3;

  // Window rows by stored row (y + 24), columns by x + 48
  typedef logic [7:0] window_t [WINDOW_ROWS][WINDOW_COLUMNS];

  // MB samples by row j, then sample i
  typedef logic [7:0] block_t [16][16];

  typedef struct packed {
    int fwd_int_x;
    int fwd_int_y;
    int bwd_int_x;
    int bwd_int_y;
    int anchor_x;
    int anchor_y;
    int fwd_pred_x;
    int fwd_pred_y;
    int bwd_pred_x;
    int bwd_pred_y;
    bit anchor_intra;
    bit row_start;
  } descriptor_t;

  typedef struct packed {
    int fraction;
    int lambda;
    int rounding;
  } settings_t;

  typedef struct packed {
    int fwd_x;
    int fwd_y;
    int bwd_x;
    int bwd_y;
    int fwd_half_x;
    int fwd_half_y;
    int bwd_half_x;
    int bwd_half_y;
    int direct_fwd_x;
    int direct_fwd_y;
    int direct_bwd_x;
    int direct_bwd_y;
    int mode;
    int fwd_cost;
    int bwd_cost;
    int interp_cost;
    int direct_cost;
    bit fwd_clamped;
    bit bwd_clamped;
    bit direct_unavailable;
  } result_t;

  typedef struct packed {
    int vx;
    int vy;
    int cost;
    int vector_cost;
    int half_x;
    int half_y;
  } search_t;

  // Descriptor beats

  function automatic logic [63:0] descriptor_beat0(descriptor_t d);
    logic [63:0] beat;
    beat[9:0] = d.fwd_int_x[9:0];
    beat[19:10] = d.fwd_int_y[9:0];
    beat[29:20] = d.bwd_int_x[9:0];
    beat[39:30] = d.bwd_int_y[9:0];
    beat[51:40] = d.anchor_x[11:0];
    beat[63:52] = d.anchor_y[11:0];
    return beat;
  endfunction

  function automatic logic [63:0] descriptor_beat1(descriptor_t d, logic [13:0] filler);
    logic [63:0] beat;
    beat[11:0] = d.fwd_pred_x[11:0];
    beat[23:12] = d.fwd_pred_y[11:0];
    beat[35:24] = d.bwd_pred_x[11:0];
    beat[47:36] = d.bwd_pred_y[11:0];
    beat[48] = d.anchor_intra;
    beat[49] = d.row_start;
    beat[63:50] = filler;
    return beat;
  endfunction

  function automatic descriptor_t decode_descriptor(logic [63:0] beat0, logic [63:0] beat1);
    descriptor_t d;
    d.fwd_int_x = int'($signed(beat0[9:0]));
    d.fwd_int_y = int'($signed(beat0[19:10]));
    d.bwd_int_x = int'($signed(beat0[29:20]));
    d.bwd_int_y = int'($signed(beat0[39:30]));
    d.anchor_x = int'($signed(beat0[51:40]));
    d.anchor_y = int'($signed(beat0[63:52]));
    d.fwd_pred_x = int'($signed(beat1[11:0]));
    d.fwd_pred_y = int'($signed(beat1[23:12]));
    d.bwd_pred_x = int'($signed(beat1[35:24]));
    d.bwd_pred_y = int'($signed(beat1[47:36]));
    d.anchor_intra = beat1[48];
    d.row_start = beat1[49];
    return d;
  endfunction

  // Small helpers

  function automatic int limit(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int clip(int value);
    return limit(value, 0, 255);
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int saturate_field(int cost);
    return (cost > COST_FIELD_MAX) ? COST_FIELD_MAX : cost;
  endfunction

  // Read a window sample at (x, y) relative to the MB's top-left sample
  function automatic int sample(const ref window_t window, input int x, input int y);
    /*verilator no_inline_task*/
    if (x < -WINDOW_LEFT || x >= WINDOW_COLUMNS - WINDOW_LEFT || y < -WINDOW_TOP || y >= WINDOW_ROWS - WINDOW_TOP) begin
      $fatal(1, "fme_model_pkg: read outside the readable window at x %0d y %0d", x, y);
    end
    return int'(window[y + WINDOW_TOP][x + WINDOW_LEFT]);
  endfunction

  // Bicubic taps of SMPTE 421M (VC-1 Compressed Video Bitstream Format and Decoding
  // Process), section 8.3, progressive P pictures, luma interpolation
  function automatic int tap(int fraction, int k);
    case (fraction)
      1: case (k) 0: return -4; 1: return 53; 2: return 18; default: return -3; endcase
      2: case (k) 0: return -1; 1: return 9; 2: return 9; default: return -1; endcase
      default: case (k) 0: return -3; 1: return 18; 2: return 53; default: return -4; endcase
    endcase
  endfunction

  // Predict the MB at quarter-sample vector (vx, vy), SMPTE 421M section 8.3
  function automatic void predict(const ref window_t window, input int vx, input int vy, input int rnd, output block_t prediction);
    /*verilator no_inline_task*/
    int ix;
    int iy;
    int fx;
    int fy;
    int shift;
    int sum;
    int column_sum;
    int pass [4];

    ix = vx >>> 2;
    iy = vy >>> 2;
    fx = vx & 3;
    fy = vy & 3;

    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        int x;
        int y;
        int value;
        x = ix + i;
        y = iy + j;

        if (fx == 0 && fy == 0) begin
          value = sample(window, x, y);
        end else if (fx == 0) begin
          shift = (fy == 2) ? 4 : 6;
          sum = 0;
          for (int k = 0; k < 4; k++) sum += tap(fy, k) * sample(window, x, y - 1 + k);
          value = clip((sum + (1 << (shift - 1)) - 1 + rnd) >>> shift);
        end else if (fy == 0) begin
          shift = (fx == 2) ? 4 : 6;
          sum = 0;
          for (int k = 0; k < 4; k++) sum += tap(fx, k) * sample(window, x - 1 + k, y);
          value = clip((sum + (1 << (shift - 1)) - rnd) >>> shift);
        end else begin
          // Vertical pass keeps its sign and range unclipped
          if (fx == 2 && fy == 2) shift = 1;
          else if ((fx & 1) == 1 && (fy & 1) == 1) shift = 5;
          else shift = 3;
          for (int m = 0; m < 4; m++) begin
            column_sum = 0;
            for (int k = 0; k < 4; k++) column_sum += tap(fy, k) * sample(window, x - 1 + m, y - 1 + k);
            pass[m] = (column_sum + (1 << (shift - 1)) - 1 + rnd) >>> shift;
          end
          sum = 0;
          for (int m = 0; m < 4; m++) sum += tap(fx, m) * pass[m];
          value = clip((sum + 64 - rnd) >>> 7);
        end

        prediction[j][i] = value[7:0];
      end
    end
  endfunction

  // Average two predictions, rounding up
  function automatic void average(input block_t forward, input block_t backward, output block_t mean);
    /*verilator no_inline_task*/
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        int value;
        value = (int'(forward[j][i]) + int'(backward[j][i]) + 1) >>> 1;
        mean[j][i] = value[7:0];
      end
    end
  endfunction

  function automatic int hadamard_entry(int row, int column);
    case (row)
      0: return 1;
      1: return (column < 2) ? 1 : -1;
      2: return (column == 0 || column == 3) ? 1 : -1;
      default: return (column == 0 || column == 2) ? 1 : -1;
    endcase
  endfunction

  // Sum the absolute 4x4 Hadamard coefficients of source minus prediction
  function automatic int satd(input block_t source, input block_t prediction);
    /*verilator no_inline_task*/
    int total;
    int difference [4][4];
    int partial [4][4];
    int coefficient;

    total = 0;
    for (int block_y = 0; block_y < 4; block_y++) begin
      for (int block_x = 0; block_x < 4; block_x++) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            difference[r][c] = int'(source[4 * block_y + r][4 * block_x + c]) - int'(prediction[4 * block_y + r][4 * block_x + c]);
          end
        end

        // Form M D, then (M D) M^T
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            partial[r][c] = 0;
            for (int k = 0; k < 4; k++) partial[r][c] += hadamard_entry(r, k) * difference[k][c];
          end
        end
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            coefficient = 0;
            for (int k = 0; k < 4; k++) coefficient += partial[r][k] * hadamard_entry(c, k);
            total += magnitude(coefficient);
          end
        end
      end
    end
    return total;
  endfunction

  function automatic int vector_cost(int lambda, int vx, int vy, int px, int py);
    return (lambda * (magnitude(vx - px) + magnitude(vy - py))) >>> 4;
  endfunction

  // Candidate offsets in scoring order, quarter samples
  function automatic void half_offset(int index, output int dx, output int dy);
    case (index)
      0: begin dx = 0; dy = 0; end
      1: begin dx = 0; dy = -2; end
      2: begin dx = -2; dy = 0; end
      3: begin dx = 2; dy = 0; end
      4: begin dx = 0; dy = 2; end
      5: begin dx = -2; dy = -2; end
      6: begin dx = 2; dy = -2; end
      7: begin dx = -2; dy = 2; end
      default: begin dx = 2; dy = 2; end
    endcase
  endfunction

  function automatic void quarter_offset(int index, output int dx, output int dy);
    case (index)
      0: begin dx = 0; dy = -1; end
      1: begin dx = -1; dy = 0; end
      2: begin dx = 1; dy = 0; end
      3: begin dx = 0; dy = 1; end
      4: begin dx = -1; dy = -1; end
      5: begin dx = 1; dy = -1; end
      6: begin dx = -1; dy = 1; end
      default: begin dx = 1; dy = 1; end
    endcase
  endfunction

  // Clamp an integer vector so that every candidate footprint stays readable
  function automatic bit clamp_vector(input int x, input int y, output int clamped_x, output int clamped_y);
    clamped_x = limit(x, -CLAMP_X, CLAMP_X);
    clamped_y = limit(y, -CLAMP_Y, CLAMP_Y);
    return (clamped_x != x) || (clamped_y != y);
  endfunction

  // Direct-mode scaling of SMPTE 421M, section 8.4 (progressive B pictures)
  function automatic bit direct_pair(input descriptor_t d, input int fraction,
                                     output int fwd_x, output int fwd_y, output int bwd_x, output int bwd_y);
    int ax;
    int ay;
    ax = d.anchor_intra ? 0 : d.anchor_x;
    ay = d.anchor_intra ? 0 : d.anchor_y;
    fwd_x = (fraction * ax + 128) >>> 8;
    fwd_y = (fraction * ay + 128) >>> 8;
    bwd_x = ((fraction - 256) * ax + 128) >>> 8;
    bwd_y = ((fraction - 256) * ay + 128) >>> 8;
    return fwd_x >= DIRECT_X_MIN && fwd_x <= DIRECT_X_MAX && bwd_x >= DIRECT_X_MIN && bwd_x <= DIRECT_X_MAX
        && fwd_y >= DIRECT_Y_MIN && fwd_y <= DIRECT_Y_MAX && bwd_y >= DIRECT_Y_MIN && bwd_y <= DIRECT_Y_MAX;
  endfunction

  // Refine one direction from its clamped integer vector
  function automatic search_t refine(const ref window_t window, input block_t source, input int ix, input int iy,
                                     input int px, input int py, input settings_t settings, output block_t best_prediction);
    /*verilator no_inline_task*/
    search_t best;
    block_t prediction;
    int dx;
    int dy;
    int vx;
    int vy;
    int vcost;
    int cost;
    int centre_x;
    int centre_y;

    best.cost = -1;
    for (int n = 0; n < HALF_COUNT; n++) begin
      half_offset(n, dx, dy);
      vx = 4 * ix + dx;
      vy = 4 * iy + dy;
      predict(window, vx, vy, settings.rounding, prediction);
      vcost = vector_cost(settings.lambda, vx, vy, px, py);
      cost = satd(source, prediction) + vcost;
      if (best.cost < 0 || cost < best.cost) begin
        best.vx = vx;
        best.vy = vy;
        best.cost = cost;
        best.vector_cost = vcost;
        best_prediction = prediction;
      end
    end
    best.half_x = best.vx;
    best.half_y = best.vy;

    centre_x = best.vx;
    centre_y = best.vy;
    for (int n = 0; n < QUARTER_COUNT; n++) begin
      quarter_offset(n, dx, dy);
      vx = centre_x + dx;
      vy = centre_y + dy;
      predict(window, vx, vy, settings.rounding, prediction);
      vcost = vector_cost(settings.lambda, vx, vy, px, py);
      cost = satd(source, prediction) + vcost;
      if (cost < best.cost) begin
        best.vx = vx;
        best.vy = vy;
        best.cost = cost;
        best.vector_cost = vcost;
        best_prediction = prediction;
      end
    end
    return best;
  endfunction

  // Score one MB
  function automatic result_t score_mb(const ref window_t fwd_window, const ref window_t bwd_window, input block_t source,
                                       input descriptor_t d, input settings_t settings);
    /*verilator no_inline_task*/
    result_t r;
    search_t forward;
    search_t backward;
    block_t fwd_best;
    block_t bwd_best;
    block_t mean;
    block_t fwd_direct;
    block_t bwd_direct;
    int ix;
    int iy;
    int least;

    r = '0;

    r.fwd_clamped = clamp_vector(d.fwd_int_x, d.fwd_int_y, ix, iy);
    forward = refine(fwd_window, source, ix, iy, d.fwd_pred_x, d.fwd_pred_y, settings, fwd_best);
    r.bwd_clamped = clamp_vector(d.bwd_int_x, d.bwd_int_y, ix, iy);
    backward = refine(bwd_window, source, ix, iy, d.bwd_pred_x, d.bwd_pred_y, settings, bwd_best);

    r.fwd_x = forward.vx;
    r.fwd_y = forward.vy;
    r.bwd_x = backward.vx;
    r.bwd_y = backward.vy;
    r.fwd_half_x = forward.half_x;
    r.fwd_half_y = forward.half_y;
    r.bwd_half_x = backward.half_x;
    r.bwd_half_y = backward.half_y;
    r.fwd_cost = forward.cost;
    r.bwd_cost = backward.cost;

    average(fwd_best, bwd_best, mean);
    r.interp_cost = satd(source, mean) + forward.vector_cost + backward.vector_cost;

    r.direct_unavailable = !direct_pair(d, settings.fraction, r.direct_fwd_x, r.direct_fwd_y, r.direct_bwd_x, r.direct_bwd_y);
    if (r.direct_unavailable) begin
      r.direct_cost = COST_UNAVAILABLE;
    end else begin
      predict(fwd_window, r.direct_fwd_x, r.direct_fwd_y, settings.rounding, fwd_direct);
      predict(bwd_window, r.direct_bwd_x, r.direct_bwd_y, settings.rounding, bwd_direct);
      average(fwd_direct, bwd_direct, mean);
      r.direct_cost = satd(source, mean);
    end

    // Lower mode code wins a tie; an unavailable pair is never chosen
    r.mode = MODE_FORWARD;
    least = r.fwd_cost;
    if (r.bwd_cost < least) begin r.mode = MODE_BACKWARD; least = r.bwd_cost; end
    if (r.interp_cost < least) begin r.mode = MODE_INTERPOLATED; least = r.interp_cost; end
    if (!r.direct_unavailable && r.direct_cost < least) begin r.mode = MODE_DIRECT; least = r.direct_cost; end
    return r;
  endfunction

  // Pack the 96-bit result beat
  function automatic logic [95:0] pack_result(result_t r, bit row_start);
    logic [95:0] beat;
    int fwd_x;
    int fwd_y;
    int bwd_x;
    int bwd_y;
    int direct_cost;

    if (r.mode == MODE_DIRECT) begin
      fwd_x = r.direct_fwd_x;
      fwd_y = r.direct_fwd_y;
      bwd_x = r.direct_bwd_x;
      bwd_y = r.direct_bwd_y;
    end else begin
      fwd_x = r.fwd_x;
      fwd_y = r.fwd_y;
      bwd_x = r.bwd_x;
      bwd_y = r.bwd_y;
    end
    direct_cost = saturate_field(r.direct_cost);

    beat[8:0] = fwd_x[8:0];
    beat[16:9] = fwd_y[7:0];
    beat[25:17] = bwd_x[8:0];
    beat[33:26] = bwd_y[7:0];
    beat[35:34] = r.mode[1:0];
    beat[49:36] = saturate_field(r.fwd_cost);
    beat[63:50] = saturate_field(r.bwd_cost);
    beat[77:64] = saturate_field(r.interp_cost);
    beat[91:78] = direct_cost[13:0];
    beat[92] = r.fwd_clamped;
    beat[93] = r.bwd_clamped;
    beat[94] = r.direct_unavailable;
    beat[95] = row_start;
    return beat;
  endfunction

  // Result fields, for messages
  localparam int RESULT_FIELDS = 13;

  function automatic string result_field_name(int index);
    case (index)
      0: return "fwd_x";
      1: return "fwd_y";
      2: return "bwd_x";
      3: return "bwd_y";
      4: return "mode";
      5: return "fwd_cost";
      6: return "bwd_cost";
      7: return "interp_cost";
      8: return "direct_cost";
      9: return "fwd_clamped";
      10: return "bwd_clamped";
      11: return "direct_unavailable";
      12: return "row_start";
      default: return "unused";
    endcase
  endfunction

  function automatic int result_field(logic [95:0] beat, int index);
    case (index)
      0: return int'($signed(beat[8:0]));
      1: return int'($signed(beat[16:9]));
      2: return int'($signed(beat[25:17]));
      3: return int'($signed(beat[33:26]));
      4: return int'(beat[35:34]);
      5: return int'(beat[49:36]);
      6: return int'(beat[63:50]);
      7: return int'(beat[77:64]);
      8: return int'(beat[91:78]);
      9: return int'(beat[92]);
      10: return int'(beat[93]);
      11: return int'(beat[94]);
      12: return int'(beat[95]);
      default: return 0;
    endcase
  endfunction

endpackage
