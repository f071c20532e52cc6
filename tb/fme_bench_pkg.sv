// Abakan-FME testbench streams and sessions

package fme_bench_pkg;
  import fme_model_pkg::*;

  localparam int NO_LIMIT = 32'h7fffffff;

  // Register map
  localparam logic [11:0] ADDRESS_FRACTION = 12'h000;
  localparam logic [11:0] ADDRESS_LAMBDA = 12'h004;
  localparam logic [11:0] ADDRESS_ROUNDING = 12'h008;
  localparam logic [11:0] ADDRESS_MB_PER_ROW = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_DIRECT_ERRORS = 12'h014;
  localparam logic [11:0] ADDRESS_CLAMP_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_MB_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_ROW_ERRORS = 12'h020;
  localparam logic [11:0] ADDRESS_TURNAROUND = 12'h024;

  localparam int RESET_FRACTION = 128;
  localparam int RESET_LAMBDA = 16;
  localparam int RESET_ROUNDING = 0;
  localparam int RESET_MB_PER_ROW = 120;

  // TURNAROUND bounds of a run without stalls
  localparam int TURNAROUND_MIN = 17;
  localparam int TURNAROUND_MAX = 24;

  // Stream framing
  localparam int MAX_MBS = 120;
  localparam int MAX_COLUMNS = 16 * MAX_MBS + 96;
  localparam int ROW_LOAD_BEATS = 896;
  localparam int REFILL_BEATS = 128;

  // Picture kinds
  localparam int PICTURE_SMOOTH = 0;
  localparam int PICTURE_RANDOM = 1;
  localparam int PICTURE_FLAT = 2;
  localparam int PICTURE_VIRUS = 3;
  localparam int PICTURE_STRIPES = 4;

  // Source kinds
  localparam int SOURCE_COPY = 0;
  localparam int SOURCE_FORWARD = 1;
  localparam int SOURCE_BACKWARD = 2;
  localparam int SOURCE_BIDIRECTIONAL = 3;
  localparam int SOURCE_DIRECT = 4;
  localparam int SOURCE_RANDOM = 5;
  localparam int SOURCE_VIRUS = 6;

  // Content recipes
  localparam int RECIPE_WORKLOAD = 0;
  localparam int RECIPE_VIRUS = 1;
  localparam int RECIPE_MIXED = 2;
  localparam int RECIPE_EDGE = 3;
  localparam int RECIPE_STRIPES = 4;

  // Planned register events
  localparam int EVENT_BETWEEN = 0;
  localparam int EVENT_MID = 1;
  localparam int EVENT_ROW_HOLD = 2;

  typedef struct packed {
    logic [95:0] data;
    int mb;
    int row;
    int index;
    bit direct_error;
    int clamps;
    bit row_error;
  } expected_t;

  typedef struct packed {
    int mb;
    int kind;
    int address;
    int value;
  } event_t;

  // Seeded xorshift source, independent of the simulator's own generator
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e3779b9;
      if (state == 0) state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Return an integer from low to high, both included
    function int range(int low, int high);
      int unsigned span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One valid/ready input stream; step() runs at every falling clock edge
  class stream_model;
    logic [127:0] beats[$];
    int limit;
    int accepted;
    int gap_percent;
    int gap_max;
    int pause_percent;
    int pause_max;
    int gap_left;
    bit valid;
    logic [127:0] data;
    bit pending;
    longint first_cycle;
    longint last_cycle;
    random_source random;

    function new(int unsigned seed);
      random = new(seed);
      gap_percent = 0;
      gap_max = 0;
      pause_percent = 0;
      pause_max = 0;
      data = '0;
      clear();
    endfunction

    // Drop all beats and counts for a new session
    function void clear();
      beats.delete();
      limit = NO_LIMIT;
      accepted = 0;
      gap_left = 0;
      valid = 1'b0;
      pending = 1'b0;
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    // Hold valid low while the core is in reset
    function void hold();
      valid = 1'b0;
      pending = 1'b0;
    endfunction

    function void step(bit ready, longint cycle);
      if (pending) begin
        void'(beats.pop_front());
        if (accepted == 0) first_cycle = cycle;
        last_cycle = cycle;
        accepted++;
        valid = 1'b0;
        pending = 1'b0;
      end

      // Insert gaps only between beats, never by dropping a presented beat
      if (!valid) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (beats.size() > 0 && accepted < limit) begin
          if (pause_percent > 0 && random.chance(pause_percent)) begin
            gap_left = random.range(1, pause_max);
          end else if (gap_percent > 0 && random.chance(gap_percent)) begin
            gap_left = random.range(0, gap_max);
          end else begin
            valid = 1'b1;
            data = beats[0];
          end
        end
      end

      pending = valid && ready;
    endfunction

    function bit idle();
      return beats.size() == 0 && !valid;
    endfunction

    function void set_gaps(int gap_percent_value, int gap_max_value, int pause_percent_value, int pause_max_value);
      gap_percent = gap_percent_value;
      gap_max = gap_max_value;
      pause_percent = pause_percent_value;
      pause_max = pause_max_value;
    endfunction
  endclass

  // Stimulus, expected results and the register view of the rows since the last core reset
  class session_model;
    random_source stimulus;
    stream_model fwd_stream;
    stream_model bwd_stream;
    stream_model source_stream;
    stream_model descriptor_stream;

    int errors;
    int mbs;
    int results;
    expected_t expected[$];
    event_t planned[$];
    event_t events[$];
    int mb_row_index[$];
    int flip_row_start[$];
    int planned_anchor_x[int];
    int planned_anchor_y[int];
    bit planned_available[int];
    int hold_beats[int];
    settings_t plan;
    int recipe;
    longint first_result_cycle;
    longint last_result_cycle;
    longint longest_result_interval;

    // Register view and the counts that the block must report
    int register_fraction;
    int register_lambda;
    int register_rounding;
    int register_mb_per_row;
    int count_direct_errors;
    int count_clamps;
    int count_row_errors;
    int count_results;
    int checked_results;

    // Stimulus coverage
    int seen_clamps;
    int seen_unavailable;
    int seen_saturated;
    int seen_static;
    int seen_modes [4];
    int steered;
    int seen_sharp_fwd;
    int seen_sharp_bwd;
    int seen_sharp_direct;

    // Pictures of the row being generated
    logic [7:0] fwd_picture [64][MAX_COLUMNS];
    logic [7:0] bwd_picture [64][MAX_COLUMNS];
    int grid [12][MAX_COLUMNS / 8 + 4];
    int virus_dx;
    int virus_dy;

    // Windows and source of the MB being generated, kept here to avoid copies
    window_t fwd_window;
    window_t bwd_window;
    block_t source;

    function new(int unsigned seed);
      stimulus = new(seed * 7919 + 11);
      fwd_stream = new(seed * 31 + 1);
      bwd_stream = new(seed * 37 + 2);
      source_stream = new(seed * 41 + 3);
      descriptor_stream = new(seed * 43 + 4);
      errors = 0;
      recipe = RECIPE_WORKLOAD;
      checked_results = 0;
      seen_clamps = 0;
      seen_unavailable = 0;
      seen_saturated = 0;
      seen_static = 0;
      seen_modes = '{0, 0, 0, 0};
      steered = 0;
      seen_sharp_fwd = 0;
      seen_sharp_bwd = 0;
      seen_sharp_direct = 0;
      virus_dx = 0;
      virus_dy = 0;
      abort();
    endfunction

    function void error(string message);
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      errors++;
    endfunction

    // Forget the session, since a core reset clears every queue and register
    function void abort();
      expected.delete();
      planned.delete();
      events.delete();
      mb_row_index.delete();
      flip_row_start.delete();
      planned_anchor_x.delete();
      planned_anchor_y.delete();
      planned_available.delete();
      hold_beats.delete();
      fwd_stream.clear();
      bwd_stream.clear();
      source_stream.clear();
      descriptor_stream.clear();
      mbs = 0;
      results = 0;
      register_fraction = RESET_FRACTION;
      register_lambda = RESET_LAMBDA;
      register_rounding = RESET_ROUNDING;
      register_mb_per_row = RESET_MB_PER_ROW;
      count_direct_errors = 0;
      count_clamps = 0;
      count_row_errors = 0;
      count_results = 0;
      plan.fraction = RESET_FRACTION;
      plan.lambda = RESET_LAMBDA;
      plan.rounding = RESET_ROUNDING;
      first_result_cycle = -1;
      last_result_cycle = -1;
      longest_result_interval = 0;
    endfunction

    function bit streams_idle();
      return fwd_stream.idle() && bwd_stream.idle() && source_stream.idle() && descriptor_stream.idle();
    endfunction

    function int beats_accepted();
      return fwd_stream.accepted + bwd_stream.accepted + source_stream.accepted + descriptor_stream.accepted;
    endfunction

    function void set_gaps(int gap_percent, int gap_max, int pause_percent, int pause_max);
      fwd_stream.set_gaps(gap_percent, gap_max, pause_percent, pause_max);
      bwd_stream.set_gaps(gap_percent, gap_max, pause_percent, pause_max);
      source_stream.set_gaps(gap_percent, gap_max, pause_percent, pause_max);
      descriptor_stream.set_gaps(gap_percent, gap_max, pause_percent, pause_max);
    endfunction

    // Registers

    function void note_write(logic [11:0] address, logic [31:0] data);
      case (address & 12'hFFC)
        ADDRESS_FRACTION: register_fraction = int'(data[8:0]);
        ADDRESS_LAMBDA: register_lambda = int'(data[7:0]);
        ADDRESS_ROUNDING: register_rounding = int'(data[0]);
        ADDRESS_MB_PER_ROW: register_mb_per_row = int'(data[7:0]);
        ADDRESS_DIRECT_ERRORS: count_direct_errors = 0;
        ADDRESS_CLAMP_COUNT: count_clamps = 0;
        ADDRESS_ROW_ERRORS: count_row_errors = 0;
        default: ;
      endcase
    endfunction

    function logic [31:0] register_value(logic [11:0] address);
      case (address)
        ADDRESS_FRACTION: return 32'(register_fraction);
        ADDRESS_LAMBDA: return 32'(register_lambda);
        ADDRESS_ROUNDING: return 32'(register_rounding);
        ADDRESS_MB_PER_ROW: return 32'(register_mb_per_row);
        ADDRESS_DIRECT_ERRORS: return 32'((count_direct_errors > 65535) ? 65535 : count_direct_errors);
        ADDRESS_CLAMP_COUNT: return 32'((count_clamps > 65535) ? 65535 : count_clamps);
        ADDRESS_MB_COUNT: return 32'(count_results % 65536);
        ADDRESS_ROW_ERRORS: return 32'((count_row_errors > 65535) ? 65535 : count_row_errors);
        default: return 32'h0;
      endcase
    endfunction

    // A random settings write with noise in the unused bits
    function void random_setting(output logic [11:0] address, output int value);
      case (stimulus.range(0, 2))
        0: address = ADDRESS_FRACTION;
        1: address = ADDRESS_LAMBDA;
        default: address = ADDRESS_ROUNDING;
      endcase
      value = int'(stimulus.next());
    endfunction

    function void add_event(int mb, int kind, logic [11:0] address, int value);
      event_t e;
      e.mb = mb;
      e.kind = kind;
      e.address = int'(address);
      e.value = value;
      planned.push_back(e);
    endfunction

    // Results

    function void check_result(logic [95:0] seen, longint cycle);
      expected_t entry;
      bit differs;
      longint interval;

      if (expected.size() == 0) begin
        error($sformatf("unexpected result %h after %0d results", seen, results));
        return;
      end
      entry = expected.pop_front();

      differs = 1'b0;
      for (int field = 0; field < RESULT_FIELDS; field++) begin
        if (result_field(seen, field) != result_field(entry.data, field)) begin
          $display("MISMATCH MB %0d (row %0d, index %0d): %s expected %0d, seen %0d", entry.mb, entry.row, entry.index,
                   result_field_name(field), result_field(entry.data, field), result_field(seen, field));
          differs = 1'b1;
        end
      end
      if (differs || seen !== entry.data) error($sformatf("result of MB %0d: expected %h, seen %h", entry.mb, entry.data, seen));

      results++;
      checked_results++;
      count_results++;
      count_direct_errors += int'(entry.direct_error);
      count_clamps += entry.clamps;
      count_row_errors += int'(entry.row_error);

      if (first_result_cycle < 0) begin
        first_result_cycle = cycle;
      end else begin
        interval = cycle - last_result_cycle;
        if (interval > longest_result_interval) longest_result_interval = interval;
      end
      last_result_cycle = cycle;
      if (results % 20 == 0) $display("%0.0f ns: %0d results of %0d checked", $realtime, results, mbs);
    endfunction

    // Pictures

    function int noise(int amplitude);
      return stimulus.range(-amplitude, amplitude);
    endfunction

    // Bilinear texture over a random grid of eight-sample cells
    function void smooth_picture(bit backward, int columns);
      int cells_x;
      int value;
      int fx;
      int fy;
      int x;
      int y;
      cells_x = columns / 8 + 2;
      for (int n = 0; n < 10 * cells_x; n++) grid[n / cells_x][n % cells_x] = stimulus.range(0, 255);
      for (int n = 0; n < 64 * columns; n++) begin
        x = n % columns;
        y = n / columns;
        fx = x % 8;
        fy = y % 8;
        value = (grid[y / 8][x / 8] * (8 - fx) * (8 - fy) + grid[y / 8][x / 8 + 1] * fx * (8 - fy)
               + grid[y / 8 + 1][x / 8] * (8 - fx) * fy + grid[y / 8 + 1][x / 8 + 1] * fx * fy + 32) / 64;
        value = clip(value + noise(2));
        if (backward) bwd_picture[y][x] = value[7:0];
        else fwd_picture[y][x] = value[7:0];
      end
    endfunction

    function void make_pictures(int kind, int columns);
      int level;
      int x;
      int y;
      level = stimulus.range(0, 255);
      if (kind == PICTURE_VIRUS) begin
        virus_dx = stimulus.range(0, 8);
        virus_dy = stimulus.range(0, 8);
      end
      if (kind == PICTURE_SMOOTH) begin
        smooth_picture(1'b0, columns);
        smooth_picture(1'b1, columns);
      end else begin
        for (int n = 0; n < 64 * columns; n++) begin
          x = n % columns;
          y = n / columns;
          if (kind == PICTURE_FLAT) begin
            fwd_picture[y][x] = level[7:0];
            bwd_picture[y][x] = 8'(255 - level);
          end else if (kind == PICTURE_STRIPES) begin
            // Rows bright, dark, dark, bright drive the vertical pass negative, which random texture
            // rarely does. The dark rows are kept below 9 so that every such sum stays negative.
            fwd_picture[y][x] = 8'((y % 4 == 0 || y % 4 == 3) ? stimulus.range(224, 255) : stimulus.range(0, 8));
            bwd_picture[y][x] = 8'((y % 4 == 1 || y % 4 == 2) ? stimulus.range(224, 255) : stimulus.range(0, 8));
          end else begin
            fwd_picture[y][x] = 8'(stimulus.next());
            bwd_picture[y][x] = 8'(stimulus.next());
          end
        end
      end

      // The backward virus picture is the forward one moved by (virus_dx, virus_dy)
      if (kind == PICTURE_VIRUS) begin
        for (int n = 0; n < 64 * columns; n++) begin
          x = n % columns;
          y = n / columns;
          if (y + virus_dy < 64 && x + virus_dx < columns) bwd_picture[y][x] = fwd_picture[y + virus_dy][x + virus_dx];
        end
      end
    endfunction

    function logic [127:0] group_beat(bit backward, int row, int group);
      logic [127:0] beat;
      beat = '0;
      for (int i = 0; i < 8; i++) beat[8 * i +: 8] = backward ? bwd_picture[row][8 * group + i] : fwd_picture[row][8 * group + i];
      return beat;
    endfunction

    function void extract_windows(int index);
      int x;
      int y;
      for (int n = 0; n < WINDOW_ROWS * WINDOW_COLUMNS; n++) begin
        x = n % WINDOW_COLUMNS;
        y = n / WINDOW_COLUMNS;
        fwd_window[y][x] = fwd_picture[y][16 * index + x];
        bwd_window[y][x] = bwd_picture[y][16 * index + x];
      end
    endfunction

    // MB content

    function int nearest_integer(int quarter);
      return (quarter + 2) >>> 2;
    endfunction

    function int edge_value(bit vertical);
      int choices_x [14];
      int choices_y [14];
      choices_x = '{-512, -200, -48, -47, -46, -45, -1, 0, 44, 45, 46, 47, 48, 511};
      choices_y = '{-512, -100, -24, -23, -22, -21, -1, 0, 20, 21, 22, 23, 24, 511};
      return vertical ? choices_y[stimulus.range(0, 13)] : choices_x[stimulus.range(0, 13)];
    endfunction

    // Pick an anchor component next to a change of direct-pair availability
    function int boundary_anchor(int fraction, bit vertical);
      int found[$];
      int low;
      int high;
      int forward;
      int backward;
      bit was_available;
      bit available;
      low = vertical ? DIRECT_Y_MIN : DIRECT_X_MIN;
      high = vertical ? DIRECT_Y_MAX : DIRECT_X_MAX;
      was_available = 1'b0;
      for (int a = -2048; a < 2048; a++) begin
        forward = (fraction * a + 128) >>> 8;
        backward = ((fraction - 256) * a + 128) >>> 8;
        available = forward >= low && forward <= high && backward >= low && backward <= high;
        if (a > -2048 && available != was_available) found.push_back(a);
        was_available = available;
      end
      if (found.size() == 0) return stimulus.range(-2048, 2047);
      return found[stimulus.range(0, found.size() - 1)] + stimulus.range(-1, 0);
    endfunction

    // Put each direct-pair component alone just beyond and just inside each bound. At FRACTION 256
    // the forward pair equals the anchor and the backward pair is 0, and at FRACTION 0 it is the reverse.
    function void plan_direct_bounds(int first_mb, bit backward);
      int bound;
      int component;
      bit beyond;
      for (int n = 0; n < 8; n++) begin
        case (n / 2)
          0: bound = DIRECT_X_MAX;
          1: bound = DIRECT_X_MIN;
          2: bound = DIRECT_Y_MAX;
          default: bound = DIRECT_Y_MIN;
        endcase
        beyond = (n % 2 == 0);
        component = bound + (beyond ? (((n / 2) % 2 == 0) ? 1 : -1) : 0);
        planned_anchor_x[first_mb + n] = (n < 4) ? (backward ? -component : component) : 0;
        planned_anchor_y[first_mb + n] = (n < 4) ? 0 : (backward ? -component : component);
        planned_available[first_mb + n] = !beyond;
      end
    endfunction

    function void add_noise(int amplitude);
      int value;
      for (int n = 0; n < 256; n++) begin
        value = clip(int'(source[n / 16][n % 16]) + noise(amplitude));
        source[n / 16][n % 16] = value[7:0];
      end
    endfunction

    function int true_x(int range_x);
      return limit(stimulus.range(-range_x, range_x), -187, 187);
    endfunction

    function int true_y(int range_y);
      return limit(stimulus.range(-range_y, range_y), -91, 91);
    endfunction

    // Choose the source, vectors and anchor of one MB
    function void make_content(input int index, output descriptor_t d, output int kind);
      block_t forward;
      block_t backward;
      int range_x;
      int range_y;
      int tfx;
      int tfy;
      int tbx;
      int tby;
      int amplitude;
      int dfx;
      int dfy;
      int dbx;
      int dby;
      int hx;
      int hy;
      int gx;
      int gy;
      int whole_fwd_x;
      int whole_fwd_y;
      int whole_bwd_x;
      int whole_bwd_y;
      int attempts;
      bit sharp;

      d = '0;
      range_x = 60;
      range_y = 40;
      amplitude = 2;
      case (recipe)
        RECIPE_WORKLOAD: begin
          range_x = 40;
          range_y = 24;
          case (stimulus.range(0, 19))
            0, 1, 2, 3, 4, 5, 6, 7: kind = SOURCE_FORWARD;
            8, 9, 10, 11, 12: kind = SOURCE_BACKWARD;
            13, 14, 15, 16: kind = SOURCE_BIDIRECTIONAL;
            default: kind = SOURCE_DIRECT;
          endcase
        end
        RECIPE_VIRUS: kind = SOURCE_VIRUS;
        RECIPE_STRIPES: begin
          amplitude = 0;
          case (index % 3)
            0: kind = SOURCE_FORWARD;
            1: kind = SOURCE_BACKWARD;
            default: kind = SOURCE_DIRECT;
          endcase
        end
        RECIPE_EDGE: begin
          range_x = 187;
          range_y = 91;
          case (stimulus.range(0, 5))
            0, 1: kind = SOURCE_COPY;
            2: kind = SOURCE_RANDOM;
            3: kind = SOURCE_FORWARD;
            4: kind = SOURCE_BACKWARD;
            default: kind = SOURCE_DIRECT;
          endcase
        end
        default: begin
          range_x = 150;
          range_y = 80;
          amplitude = stimulus.range(0, 12);
          kind = stimulus.range(SOURCE_COPY, SOURCE_RANDOM);
        end
      endcase

      tfx = true_x(range_x);
      tfy = true_y(range_y);
      tbx = true_x(range_x);
      tby = true_y(range_y);
      d.anchor_x = stimulus.range(-80, 80);
      d.anchor_y = stimulus.range(-40, 40);

      // Aim at horizontal fraction 3 and vertical fraction 2, which the search reaches
      // from the integer vector through (0, +2) or (0, -2) and then (-1, 0)
      if (recipe == RECIPE_STRIPES) begin
        whole_fwd_x = stimulus.range(-30, 30);
        whole_fwd_y = stimulus.range(-15, 15);
        whole_bwd_x = stimulus.range(-30, 30);
        whole_bwd_y = stimulus.range(-15, 15);
        tfx = 4 * whole_fwd_x - 1;
        tfy = 4 * whole_fwd_y + (stimulus.chance(50) ? 2 : -2);
        tbx = 4 * whole_bwd_x - 1;
        tby = 4 * whole_bwd_y + (stimulus.chance(50) ? 2 : -2);
      end

      case (kind)
        SOURCE_COPY: begin
          tfx = 4 * limit(nearest_integer(tfx), -CLAMP_X, CLAMP_X);
          tfy = 4 * limit(nearest_integer(tfy), -CLAMP_Y, CLAMP_Y);
          predict(fwd_window, tfx, tfy, plan.rounding, source);
        end
        SOURCE_FORWARD: begin
          predict(fwd_window, tfx, tfy, plan.rounding, source);
          add_noise(amplitude);
        end
        SOURCE_BACKWARD: begin
          predict(bwd_window, tbx, tby, plan.rounding, source);
          add_noise(amplitude);
        end
        SOURCE_BIDIRECTIONAL: begin
          predict(fwd_window, tfx, tfy, plan.rounding, forward);
          predict(bwd_window, tbx, tby, plan.rounding, backward);
          average(forward, backward, source);
          add_noise(amplitude);
        end
        SOURCE_DIRECT: begin
          // Stripe rows want fraction 3 across and an odd fraction down, forward and backward in turn
          attempts = (recipe == RECIPE_STRIPES) ? 400 : 20;
          for (int attempt = 0; attempt < attempts; attempt++) begin
            d.anchor_x = stimulus.range(-range_x, range_x);
            d.anchor_y = stimulus.range(-range_y, range_y);
            if (recipe == RECIPE_STRIPES) begin
              sharp = direct_pair(d, plan.fraction, dfx, dfy, dbx, dby);
              if (mbs % 2 == 0) sharp &= (dfx & 3) == 3 && (dfy & 1) == 1;
              else sharp &= (dbx & 3) == 3 && (dby & 1) == 1;
              if (sharp) break;
            end else if (direct_pair(d, plan.fraction, dfx, dfy, dbx, dby)) begin
              break;
            end
          end
          if (!direct_pair(d, plan.fraction, dfx, dfy, dbx, dby)) begin
            d.anchor_x = 0;
            d.anchor_y = 0;
            void'(direct_pair(d, plan.fraction, dfx, dfy, dbx, dby));
          end
          predict(fwd_window, dfx, dfy, plan.rounding, forward);
          predict(bwd_window, dbx, dby, plan.rounding, backward);
          average(forward, backward, source);
          add_noise(amplitude);
          tfx = dfx + stimulus.range(-3, 3);
          tfy = dfy + stimulus.range(-3, 3);
          tbx = dbx + stimulus.range(-3, 3);
          tby = dby + stimulus.range(-3, 3);
        end
        SOURCE_VIRUS: begin
          // Steer both winners to non-centre half-sample positions
          if (FILTER_WIDTH == 16) begin
            hx = (index % 2 == 0) ? 2 : -2;
            hy = hx;
            gx = -hx;
            gy = hy;
          end else begin
            hx = (index % 2 == 0) ? 2 : 0;
            hy = 2 - hx;
            gx = -hx;
            gy = -hy;
          end
          d.fwd_int_x = stimulus.range(-30, 30);
          d.fwd_int_y = stimulus.range(-12, 12);
          d.bwd_int_x = d.fwd_int_x + (hx - gx) / 4 - virus_dx;
          d.bwd_int_y = d.fwd_int_y + (hy - gy) / 4 - virus_dy;
          tfx = 4 * d.fwd_int_x + hx;
          tfy = 4 * d.fwd_int_y + hy;
          tbx = 4 * d.bwd_int_x + gx;
          tby = 4 * d.bwd_int_y + gy;
          predict(fwd_window, tfx, tfy, plan.rounding, source);
          add_noise(2);
          d.anchor_x = stimulus.range(-300, 300);
          d.anchor_y = stimulus.range(-150, 150);
        end
        default: begin
          for (int n = 0; n < 256; n++) source[n / 16][n % 16] = 8'(stimulus.next());
        end
      endcase

      // Integer vectors and predictors near the true vectors
      if (kind != SOURCE_VIRUS) begin
        d.fwd_int_x = nearest_integer(tfx) + ((kind == SOURCE_COPY) ? 0 : stimulus.range(-1, 1));
        d.fwd_int_y = nearest_integer(tfy) + ((kind == SOURCE_COPY) ? 0 : stimulus.range(-1, 1));
        d.bwd_int_x = nearest_integer(tbx) + stimulus.range(-1, 1);
        d.bwd_int_y = nearest_integer(tby) + stimulus.range(-1, 1);
      end
      d.fwd_pred_x = tfx + ((kind == SOURCE_COPY || kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));
      d.fwd_pred_y = tfy + ((kind == SOURCE_COPY || kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));
      d.bwd_pred_x = tbx + ((kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));
      d.bwd_pred_y = tby + ((kind == SOURCE_VIRUS) ? 0 : stimulus.range(-6, 6));

      if (recipe == RECIPE_STRIPES && kind != SOURCE_DIRECT) begin
        d.fwd_int_x = whole_fwd_x;
        d.fwd_int_y = whole_fwd_y;
        d.bwd_int_x = whole_bwd_x;
        d.bwd_int_y = whole_bwd_y;
        d.fwd_pred_x = tfx;
        d.fwd_pred_y = tfy;
        d.bwd_pred_x = tbx;
        d.bwd_pred_y = tby;
      end

      if (recipe == RECIPE_EDGE) begin
        // Integer vectors at and beyond the clamp, anchors at the readable edge
        if (kind != SOURCE_COPY && stimulus.chance(60)) d.fwd_int_x = edge_value(1'b0);
        if (kind != SOURCE_COPY && stimulus.chance(60)) d.fwd_int_y = edge_value(1'b1);
        if (stimulus.chance(60)) d.bwd_int_x = edge_value(1'b0);
        if (stimulus.chance(60)) d.bwd_int_y = edge_value(1'b1);
        if (kind != SOURCE_DIRECT) begin
          d.anchor_x = stimulus.chance(70) ? boundary_anchor(plan.fraction, 1'b0) : stimulus.range(-2048, 2047);
          d.anchor_y = stimulus.chance(70) ? boundary_anchor(plan.fraction, 1'b1) : stimulus.range(-100, 100);
          d.anchor_intra = stimulus.chance(15);
        end
        if (stimulus.chance(20)) begin
          d.fwd_pred_x = stimulus.range(-2048, 2047);
          d.bwd_pred_y = stimulus.range(-2048, 2047);
        end
      end else if (recipe == RECIPE_MIXED) begin
        if (stimulus.chance(10)) d.fwd_int_x = stimulus.range(-512, 511);
        if (stimulus.chance(10)) d.bwd_int_y = stimulus.range(-512, 511);
        if (stimulus.chance(10)) d.anchor_x = stimulus.range(-2048, 2047);
        d.anchor_intra = stimulus.chance(10);
      end
    endfunction

    // Sessions

    function void apply_events(int mb);
      foreach (events[n]) begin
        if (events[n].mb == mb && events[n].kind != EVENT_ROW_HOLD) begin
          case (events[n].address)
            ADDRESS_FRACTION: plan.fraction = events[n].value & 32'h1FF;
            ADDRESS_LAMBDA: plan.lambda = events[n].value & 32'hFF;
            ADDRESS_ROUNDING: plan.rounding = events[n].value & 32'h1;
            default: ;
          endcase
        end
      end
    endfunction

    function void generate_mb(int row, int index);
      descriptor_t d;
      descriptor_t decoded;
      result_t r;
      expected_t entry;
      logic [63:0] beat0;
      logic [63:0] beat1;
      logic [127:0] row_beat;
      int kind;
      bit flip;

      extract_windows(index);
      apply_events(mbs);
      make_content(index, d, kind);
      if (planned_anchor_x.exists(mbs)) begin
        d.anchor_x = planned_anchor_x[mbs];
        d.anchor_y = planned_anchor_y[mbs];
        d.anchor_intra = 1'b0;
      end

      flip = 1'b0;
      foreach (flip_row_start[n]) if (flip_row_start[n] == mbs) flip = 1'b1;
      d.row_start = (index == 0) ^ flip;

      beat0 = descriptor_beat0(d);
      beat1 = descriptor_beat1(d, 14'(stimulus.next()));
      decoded = decode_descriptor(beat0, beat1);
      r = score_mb(fwd_window, bwd_window, source, decoded, plan);

      entry.data = pack_result(r, index == 0);
      entry.mb = mbs;
      entry.row = row;
      entry.index = index;
      entry.direct_error = r.direct_unavailable;
      entry.clamps = int'(r.fwd_clamped) + int'(r.bwd_clamped);
      entry.row_error = flip;
      expected.push_back(entry);

      // Stimulus coverage
      if (planned_available.exists(mbs) && r.direct_unavailable == planned_available[mbs]) begin
        error($sformatf("MB %0d: anchor (%0d, %0d) at FRACTION %0d gives a direct pair %savailable, against the plan",
                        mbs, d.anchor_x, d.anchor_y, plan.fraction, r.direct_unavailable ? "un" : ""));
      end
      if (recipe == RECIPE_STRIPES) begin
        if (r.fwd_cost == 0 && (r.fwd_x & 3) == 3 && (r.fwd_y & 3) != 0) seen_sharp_fwd++;
        if (r.bwd_cost == 0 && (r.bwd_x & 3) == 3 && (r.bwd_y & 3) != 0) seen_sharp_bwd++;
        if (!r.direct_unavailable && r.direct_cost == 0 && (((r.direct_fwd_x & 3) == 3 && (r.direct_fwd_y & 1) == 1)
            || ((r.direct_bwd_x & 3) == 3 && (r.direct_bwd_y & 1) == 1))) seen_sharp_direct++;
      end
      seen_clamps += entry.clamps;
      seen_unavailable += int'(r.direct_unavailable);
      seen_modes[r.mode]++;
      if (kind == SOURCE_COPY && r.fwd_cost == 0) seen_static++;
      for (int field = 5; field <= 8; field++) if (result_field(entry.data, field) == COST_FIELD_MAX) seen_saturated++;
      if (kind == SOURCE_VIRUS && r.fwd_half_x == d.fwd_pred_x && r.fwd_half_y == d.fwd_pred_y
          && r.bwd_half_x == d.bwd_pred_x && r.bwd_half_y == d.bwd_pred_y) steered++;

      descriptor_stream.beats.push_back(128'(beat0));
      descriptor_stream.beats.push_back(128'(beat1));
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 16; i++) row_beat[8 * i +: 8] = source[j][i];
        source_stream.beats.push_back(row_beat);
      end
      mb_row_index.push_back(index);
      mbs++;
    endfunction

    // Generate rows of the given lengths, with their row loads and refills
    function void generate_session(int row_lengths[$], int picture_kinds[$]);
      int first_hold;
      int first_between;
      int mb;
      int length;
      int columns;

      if (!streams_idle()) error("a session started while beats of the last one were still queued");
      fwd_stream.clear();
      bwd_stream.clear();
      source_stream.clear();
      descriptor_stream.clear();
      hold_beats.delete();
      expected.delete();
      mb_row_index.delete();
      events = planned;
      planned.delete();
      mbs = 0;
      results = 0;
      plan.fraction = register_fraction;
      plan.lambda = register_lambda;
      plan.rounding = register_rounding;
      first_result_cycle = -1;
      last_result_cycle = -1;
      longest_result_interval = 0;
      mb = 0;
      first_hold = -1;
      first_between = -1;

      foreach (row_lengths[row]) begin
        length = row_lengths[row];
        columns = 16 * length + 96;
        make_pictures(picture_kinds[row % picture_kinds.size()], columns);

        // A held row load starts here in both refill streams
        hold_beats[mb] = fwd_stream.beats.size();
        foreach (events[n]) begin
          if (events[n].kind == EVENT_ROW_HOLD && events[n].mb == mb && first_hold < 0) begin
            first_hold = n;
            fwd_stream.limit = hold_beats[mb];
            bwd_stream.limit = hold_beats[mb];
          end
        end

        for (int n = 0; n < ROW_LOAD_BEATS; n++) begin
          fwd_stream.beats.push_back(group_beat(1'b0, n / 14, n % 14));
          bwd_stream.beats.push_back(group_beat(1'b1, n / 14, n % 14));
        end
        for (int index = 0; index < length; index++) begin
          generate_mb(row, index);
          mb++;
          if (index < length - 1) begin
            for (int n = 0; n < REFILL_BEATS; n++) begin
              fwd_stream.beats.push_back(group_beat(1'b0, n / 2, 2 * index + 14 + n % 2));
              bwd_stream.beats.push_back(group_beat(1'b1, n / 2, 2 * index + 14 + n % 2));
            end
          end
        end
      end

      foreach (events[n]) begin
        if (events[n].kind == EVENT_BETWEEN && first_between < 0) begin
          first_between = n;
          descriptor_stream.limit = 2 * events[n].mb;
        end
      end
      flip_row_start.delete();
      planned_anchor_x.delete();
      planned_anchor_y.delete();
      planned_available.delete();
      $display("%0.0f ns: session of %0d MBs in %0d rows, %0d register events", $realtime, mbs, row_lengths.size(), events.size());
    endfunction

    // Let descriptors through up to the next write that must precede one
    function void release_descriptors(int n);
      descriptor_stream.limit = NO_LIMIT;
      for (int later = n + 1; later < events.size(); later++) begin
        if (events[later].kind == EVENT_BETWEEN) begin
          descriptor_stream.limit = 2 * events[later].mb;
          break;
        end
      end
    endfunction

    function void release_row_hold(int n);
      fwd_stream.limit = NO_LIMIT;
      bwd_stream.limit = NO_LIMIT;
      for (int later = n + 1; later < events.size(); later++) begin
        if (events[later].kind == EVENT_ROW_HOLD) begin
          fwd_stream.limit = hold_beats[events[later].mb];
          bwd_stream.limit = hold_beats[events[later].mb];
          break;
        end
      end
    endfunction
  endclass

endpackage
