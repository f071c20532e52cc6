// APB slave and register file testbench
`timescale 1ns/1ps

module fme_apb_tb;

  localparam real CLK_PERIOD = 7.29;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real INPUT_DELAY = 1.0;
  localparam real SETTLE_TIME = 120.0;
  localparam int ACCESS_LIMIT = 10;
  localparam int HANG_LIMIT = 64;

  localparam int NONE = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  localparam int CORE = 1;
  localparam int APB = 2;
  localparam int BOTH = 3;

  // Clocks and pins
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n_pin = 1'b1;
  logic apb_presetn_pin = 1'b1;

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic ev_direct_error = 1'b0;
  logic [1:0] ev_clamp = 2'd0;
  logic ev_result_issued = 1'b0;
  logic ev_row_error = 1'b0;
  logic status_mb_active = 1'b0;
  logic status_row_load = 1'b0;
  logic [3:0] status_phase = 4'd0;
  logic [7:0] status_mb_index = 8'd0;
  logic [7:0] turnaround_cycles = 8'd0;

  wire apb_clock;
  wire core_rst_n;
  wire apb_rst_n;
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

  initial begin
    #($urandom_range(0, 7289) / 1000.0);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 19999) / 1000.0);
    forever #(PCLK_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Design under test, wired as at the top level
  fme_clock_mux u_apb_clock_mux (
    .clk_0(apb_pclk),
    .clk_1(clk),
    .select(test_mode),
    .clk_out(apb_clock)
  );

  fme_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  fme_reset_sync u_apb_reset_sync (
    .clk(apb_clock),
    .rst_n_in(apb_presetn_pin),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  fme_apb u_apb (
    .clk(apb_clock),
    .rst_n(apb_rst_n),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr[11:2]),
    .apb_pwdata(pwdata[8:0]),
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

  // Score keeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("[%0t] FAIL %s", $time, what);
      end
    end
  endtask

  // Events and status on the core clock
  int event_mode = 0;
  bit stop_on_accept = 1'b0;
  bit event_at_stop = 1'b0;

  always @(posedge clk) begin
    if (stop_on_accept && u_registers.accept) begin
      event_at_stop <= ev_direct_error & ev_row_error & (ev_clamp == 2'd3);
      stop_on_accept <= 1'b0;
      event_mode = 0;
    end
    case (event_mode)
      1: begin
        ev_direct_error <= ($urandom_range(0, 3) == 0);
        ev_clamp <= 2'($urandom_range(0, 3));
        ev_result_issued <= ($urandom_range(0, 2) == 0);
        ev_row_error <= ($urandom_range(0, 5) == 0);
      end
      2: begin
        ev_direct_error <= 1'b1;
        ev_clamp <= 2'd3;
        ev_result_issued <= 1'b1;
        ev_row_error <= 1'b1;
      end
      default: begin
        ev_direct_error <= 1'b0;
        ev_clamp <= 2'd0;
        ev_result_issued <= 1'b0;
        ev_row_error <= 1'b0;
      end
    endcase
    status_mb_active <= 1'($urandom);
    status_row_load <= 1'($urandom);
    status_phase <= 4'($urandom_range(0, 8));
    status_mb_index <= 8'($urandom);
    turnaround_cycles <= 8'($urandom);
  end

  // Reference register file, following the accept of the core
  bit model_valid = 1'b0;
  logic [8:0] model_fraction;
  logic [7:0] model_lambda;
  logic model_rounding;
  logic [7:0] model_mb_per_row;
  logic [15:0] model_direct_errors;
  logic [15:0] model_clamp_count;
  logic [15:0] model_mb_count;
  logic [15:0] model_row_errors;

  int accept_count = 0;
  logic [9:0] accept_word;
  logic accept_write;
  logic [15:0] accept_read;

  logic [9:0] bench_word = 10'd0;
  logic bench_write = 1'b0;
  logic [31:0] bench_wdata = 32'd0;
  bit access_active = 1'b0;
  int accepts_in_access = 0;
  real stray_until = -1.0e9;

  function automatic logic [15:0] model_read(input logic [9:0] word);
    case (word)
      10'd0: return {7'd0, model_fraction};
      10'd1: return {8'd0, model_lambda};
      10'd2: return {15'd0, model_rounding};
      10'd3: return {8'd0, model_mb_per_row};
      10'd4: return {status_mb_index, status_phase, 2'b00, status_row_load, status_mb_active};
      10'd5: return model_direct_errors;
      10'd6: return model_clamp_count;
      10'd7: return model_mb_count;
      10'd8: return model_row_errors;
      10'd9: return {8'd0, turnaround_cycles};
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input int increment);
    int sum;
    sum = int'(value) + increment;
    if (sum > 65535) begin
      return 16'hffff;
    end
    return 16'(sum);
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    logic clear_direct;
    logic clear_clamp;
    logic clear_row;
    if (!core_rst_n) begin
      model_valid <= 1'b1;
      model_fraction <= 9'd128;
      model_lambda <= 8'd16;
      model_rounding <= 1'b0;
      model_mb_per_row <= 8'd120;
      model_direct_errors <= 16'd0;
      model_clamp_count <= 16'd0;
      model_mb_count <= 16'd0;
      model_row_errors <= 16'd0;
    end else if (model_valid) begin
      clear_direct = 1'b0;
      clear_clamp = 1'b0;
      clear_row = 1'b0;
      if (u_registers.accept) begin
        accept_count++;
        accepts_in_access++;
        accept_word = bench_word;
        accept_write = bench_write;
        accept_read = bench_write ? 16'd0 : model_read(bench_word);
        check(access_active || $realtime < stray_until, "accept outside an access");
        check(accepts_in_access <= 1, "two accepts in one access");
        check(request_address == bench_word && request_write == bench_write && request_data == bench_wdata[8:0],
              "held access differs from the bus");
        if (bench_write) begin
          case (bench_word)
            10'd0: model_fraction <= bench_wdata[8:0];
            10'd1: model_lambda <= bench_wdata[7:0];
            10'd2: model_rounding <= bench_wdata[0];
            10'd3: model_mb_per_row <= bench_wdata[7:0];
            10'd5: clear_direct = 1'b1;
            10'd6: clear_clamp = 1'b1;
            10'd8: clear_row = 1'b1;
            default: ;
          endcase
        end
      end
      model_direct_errors <= clear_direct ? 16'd0 : saturate_add(model_direct_errors, int'(ev_direct_error));
      model_clamp_count <= clear_clamp ? 16'd0 : saturate_add(model_clamp_count, int'(ev_clamp[0]) + int'(ev_clamp[1]));
      model_mb_count <= model_mb_count + 16'(ev_result_issued);
      model_row_errors <= clear_row ? 16'd0 : saturate_add(model_row_errors, int'(ev_row_error));
    end
  end

  // Settings outputs against the model
  always @(negedge clk) begin
    if (model_valid && core_rst_n) begin
      if (fraction != model_fraction || lambda != model_lambda || rounding != model_rounding || mb_per_row != model_mb_per_row) begin
        check(1'b0, "settings outputs differ from the model");
      end
    end
  end

  // Bus rules on every APB edge
  bit bus_checks = 1'b0;
  real core_release_time = -1.0e9;
  real apb_assert_time = -1.0e9;
  real apb_release_time = -1.0e9;

  always @(posedge apb_clock) begin
    if (bus_checks) begin
      if (!apb_pready && (apb_prdata != 32'd0 || apb_pslverr)) begin
        check(1'b0, "read data or error without ready");
      end
      if (apb_pready && !(psel && penable)) begin
        check(1'b0, "ready outside an access phase");
      end
      if (apb_prdata[31:16] != 16'd0) begin
        check(1'b0, "upper read data bits set");
      end
    end
  end

  always @(posedge clk) begin
    if (bus_checks && !apb_presetn_pin && $realtime - apb_assert_time > 0.5 && apb_pready) begin
      check(1'b0, "ready during APB reset");
    end
  end

  // Resets
  bit core_reset_hit = 1'b0;
  bit apb_reset_hit = 1'b0;

  task automatic pulse_reset(input int kind, input real delay, input real length);
    #(delay);
    if ((kind & CORE) != 0) begin
      rst_n_pin = 1'b0;
      core_reset_hit = 1'b1;
    end
    if ((kind & APB) != 0) begin
      apb_presetn_pin = 1'b0;
      apb_assert_time = $realtime;
      apb_reset_hit = 1'b1;
      stray_until = $realtime + 60.0;
    end
    #(length);
    if ((kind & CORE) != 0) begin
      rst_n_pin = 1'b1;
      core_release_time = $realtime;
    end
    if ((kind & APB) != 0) begin
      apb_presetn_pin = 1'b1;
      apb_release_time = $realtime;
    end
  endtask

  // APB master, timed from the clock of the APB registers
  int latency_min = 1000;
  int latency_max = 0;
  int latency_count = 0;
  bit previous_clean = 1'b0;

  typedef struct {
    logic [31:0] rdata;
    logic error;
    int outcome;
    int cycles;
    bit core_hit;
    bit apb_hit;
    bit ok;
  } result_t;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata, output result_t result);
    int start_accepts;
    real start_time;
    bit mapped;
    bit core_affected;
    bit clean;
    result.outcome = NONE;
    result.cycles = 0;
    result.rdata = 32'd0;
    result.error = 1'b0;
    bench_word = address[11:2];
    bench_write = write;
    bench_wdata = wdata;
    start_accepts = accept_count;
    accepts_in_access = 0;
    start_time = $realtime;
    core_reset_hit = 1'b0;
    apb_reset_hit = 1'b0;
    access_active = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge apb_clock);
    if (!apb_presetn_pin) begin
      result.outcome = ABORTED;
    end else begin
      #(INPUT_DELAY);
      penable = 1'b1;
    end
    while (result.outcome == NONE) begin
      @(posedge apb_clock);
      result.cycles++;
      if (!apb_presetn_pin) begin
        result.outcome = ABORTED;
      end else if (apb_pready) begin
        result.rdata = apb_prdata;
        result.error = apb_pslverr;
        result.outcome = DONE;
      end else if (result.cycles > HANG_LIMIT) begin
        result.outcome = HUNG;
      end
    end
    #(INPUT_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    access_active = 1'b0;
    result.core_hit = core_reset_hit;
    result.apb_hit = apb_reset_hit;

    // Judge the outcome
    mapped = address[11:2] <= 10'd9;
    core_affected = core_reset_hit || !rst_n_pin || start_time < core_release_time + SETTLE_TIME;
    clean = !core_affected && !apb_reset_hit && start_time > apb_release_time + SETTLE_TIME && test_mode == 1'b0;
    check(result.outcome != HUNG, $sformatf("access to %h hung", address));
    result.ok = (result.outcome == DONE) && !result.error;
    if (result.outcome == DONE) begin
      if (!mapped) begin
        check(result.error && result.rdata == 32'd0, $sformatf("unmapped access to %h not refused", address));
      end else if (result.error) begin
        check(core_affected, $sformatf("error on %h without a core reset", address));
        check(result.rdata == 32'd0, "read data with an error");
      end
      if (mapped && !result.error) begin
        check(accept_count == start_accepts + 1, $sformatf("access to %h completed without its own accept", address));
        check(accept_word == address[11:2] && accept_write == write, "completed with another access's accept");
        check(result.rdata == {16'd0, accept_read},
              $sformatf("read %h gave %h, expected %h", address, result.rdata, accept_read));
      end
      if (clean) begin
        check(result.cycles <= ACCESS_LIMIT, $sformatf("access took %0d cycles", result.cycles));
        if (mapped && previous_clean) begin
          latency_count++;
          if (result.cycles < latency_min) latency_min = result.cycles;
          if (result.cycles > latency_max) latency_max = result.cycles;
        end
      end
    end
    previous_clean = clean && result.outcome == DONE;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge apb_clock);
    #(INPUT_DELAY);
  endtask

  task automatic read_register(input int word, output result_t result);
    apb_access(1'b0, 12'(word * 4), 32'($urandom), result);
  endtask

  task automatic write_register(input int word, input logic [31:0] data, output result_t result);
    apb_access(1'b1, 12'(word * 4), data, result);
  endtask

  // Read every register and compare with the model
  task automatic read_all(input string label);
    result_t result;
    for (int word = 0; word < 10; word++) begin
      read_register(word, result);
      check(result.ok, $sformatf("%s: read of word %0d failed", label, word));
    end
  endtask

  // Give the settings values other than their reset values
  task automatic scramble_settings();
    result_t result;
    write_register(0, 32'h0000_01a5 ^ 32'($urandom_range(0, 15)), result);
    write_register(1, 32'h0000_005a ^ 32'($urandom_range(0, 15)), result);
    write_register(2, 32'd1, result);
    write_register(3, 32'h0000_0033 ^ 32'($urandom_range(0, 15)), result);
  endtask

  task automatic random_access(output result_t result);
    int word;
    logic write;
    logic [11:0] address;
    word = $urandom_range(0, 11);
    if (word > 9) begin
      address = 12'($urandom_range(10, 1023) * 4) | 12'($urandom_range(0, 3));
    end else begin
      address = 12'(word * 4) | 12'($urandom_range(0, 3));
    end
    write = ($urandom_range(0, 9) < 4);
    apb_access(write, address, 32'($urandom), result);
  endtask

  // Watchdog
  initial begin
    #(20_000_000.0);
    $display("[%0t] FAIL watchdog", $time);
    $fatal(1, "watchdog expired");
  end

  // Test sequence
  initial begin
    result_t result;
    result_t first;
    int recovered;
    real release_gap;
    real recover_max;
    int first_after_apb_max;
    int kinds [3];
    kinds[0] = CORE;
    kinds[1] = APB;
    kinds[2] = BOTH;

    // Leave the random start state under both resets
    $display("[%0t] start: random state, then both resets for %0.1f ns", $time, RESET_LENGTH);
    #(200.0 + $urandom_range(0, 20000) / 1000.0);
    pulse_reset(BOTH, 0.0, RESET_LENGTH);
    bus_checks = 1'b1;
    @(posedge apb_clock);
    #(INPUT_DELAY);
    read_register(0, first);
    check(first.outcome == DONE, "first access after both resets did not complete");
    idle(8);
    read_all("after power-up");
    check(fraction == 9'd128 && lambda == 8'd16 && rounding == 1'b0 && mb_per_row == 8'd120, "reset values of the settings");

    // Reads and writes
    $display("[%0t] registers: writes, read-only writes, unmapped addresses", $time);
    scramble_settings();
    read_all("settings written");
    for (int word = 4; word < 10; word++) begin
      write_register(word, 32'hffff_ffff, result);
      check(result.ok, $sformatf("write to word %0d refused", word));
    end
    read_all("read-only writes");
    for (int step = 0; step < 40; step++) begin
      apb_access(step[0], 12'($urandom_range(10, 1023) * 4), 32'($urandom), result);
      check(result.error && result.rdata == 32'd0, "unmapped access completed without an error");
    end
    read_all("after unmapped accesses");

    // Random traffic with events
    $display("[%0t] traffic: 3000 random accesses with counter events", $time);
    event_mode = 1;
    for (int step = 0; step < 3000; step++) begin
      random_access(result);
      if ($urandom_range(0, 3) != 0) begin
        idle($urandom_range(0, 3));
      end
    end
    read_all("after traffic");

    // Counter clear against an event in the same cycle
    $display("[%0t] counters: clearing write against an event in the same cycle", $time);
    for (int round = 0; round < 6; round++) begin
      int target;
      target = (round % 3 == 0) ? 5 : ((round % 3 == 1) ? 6 : 8);
      event_mode = 2;
      idle(20);
      stop_on_accept = 1'b1;
      event_at_stop = 1'b0;
      write_register(target, 32'($urandom), result);
      check(result.ok, "clearing write failed");
      check(event_at_stop, "no event in the cycle of the clearing write");
      idle(2);
      read_register(target, result);
      check(result.ok && result.rdata == 32'd0, $sformatf("counter %0d reads %h after clear with event", target, result.rdata));
    end

    // Saturation and wrapping
    $display("[%0t] counters: saturation and wrap", $time);
    event_mode = 2;
    #(66000.0 * CLK_PERIOD);
    event_mode = 0;
    idle(4);
    read_all("saturated");
    for (int word = 5; word < 9; word++) begin
      read_register(word, result);
      if (word != 7) begin
        check(result.rdata == 32'h0000_ffff, $sformatf("counter %0d did not saturate", word));
      end
    end
    event_mode = 1;

    // Access while the core is held in reset
    $display("[%0t] resets: access while the core is in reset", $time);
    for (int round = 0; round < 20; round++) begin
      scramble_settings();
      idle($urandom_range(0, 3));
      fork
        pulse_reset(CORE, 0.0, RESET_LENGTH);
        begin
          #(45.0 + $urandom_range(0, 5000) / 1000.0);
          @(posedge apb_clock);
          #(INPUT_DELAY);
          read_register($urandom_range(0, 9), result);
          check(result.outcome == DONE && result.error && result.cycles == 2 && result.rdata == 32'd0,
                $sformatf("access in core reset: outcome %0d error %0d cycles %0d", result.outcome, result.error, result.cycles));
        end
      join
      idle(10);
      read_all("after core reset");
    end

    // Each reset in each cycle of a transfer
    $display("[%0t] resets: sweep over every cycle of a transfer, %0.1f ns each", $time, RESET_LENGTH);
    recover_max = 0.0;
    first_after_apb_max = 0;
    for (int kind_index = 0; kind_index < 3; kind_index++) begin
      int kind;
      int completed_ok;
      int completed_error;
      int aborted;
      kind = kinds[kind_index];
      completed_ok = 0;
      completed_error = 0;
      aborted = 0;
      for (int step = 0; step < 166; step++) begin
        real offset;
        offset = (step / 2) * (CLK_PERIOD / 3.0);
        scramble_settings();
        idle($urandom_range(0, 1));
        fork
          apb_access(step[0], 12'($urandom_range(0, 3) * 4), 32'($urandom), result);
          pulse_reset(kind, offset, RESET_LENGTH);
        join
        if (result.outcome == ABORTED) begin
          aborted++;
        end else if (result.ok) begin
          completed_ok++;
        end else begin
          completed_error++;
        end

        // First cycle after the release
        @(posedge apb_clock);
        #(INPUT_DELAY);
        release_gap = $realtime - (((kind & CORE) != 0) ? core_release_time : apb_release_time);
        read_register($urandom_range(0, 3), first);
        check(first.outcome == DONE, "first access after reset did not complete");
        if (kind == APB && release_gap <= PCLK_PERIOD + INPUT_DELAY) begin
          check(first.ok, "first access after an APB reset failed");
          if (first.cycles > first_after_apb_max) first_after_apb_max = first.cycles;
        end

        // Recover and compare the whole register file
        recovered = 0;
        result = first;
        while (!result.ok && recovered < 10) begin
          recovered++;
          read_register(0, result);
        end
        check(result.ok, "no access succeeded after the reset");
        if ($realtime - core_release_time > recover_max && (kind & CORE) != 0) begin
          recover_max = $realtime - core_release_time;
        end
        read_all("after sweep reset");
      end
      $display("[%0t]   kind %0d: interrupted access ok %0d, error %0d, aborted %0d", $time, kind, completed_ok, completed_error, aborted);
    end
    $display("[%0t]   first access in the first cycle after an APB reset: at most %0d cycles", $time, first_after_apb_max);
    $display("[%0t]   slowest recovery after a core reset: %0.1f ns from release to the end of the first good access", $time, recover_max);

    // Random resets during traffic
    $display("[%0t] resets: 150 random resets during traffic", $time);
    for (int round = 0; round < 150; round++) begin
      fork
        begin
          for (int step = 0; step < 12; step++) begin
            random_access(result);
            idle($urandom_range(0, 2));
          end
        end
        pulse_reset($urandom_range(1, 3), $urandom_range(0, 600000) / 1000.0, RESET_LENGTH + $urandom_range(0, 100000) / 1000.0);
      join
      idle(8);
      read_all("after random reset");
    end

    // Test mode
    $display("[%0t] test mode: APB registers on the core clock, synchronizers bypassed", $time);
    event_mode = 1;
    rst_n_pin = 1'b0;
    apb_presetn_pin = 1'b0;
    #(RESET_LENGTH);
    test_mode = 1'b1;
    #(RESET_LENGTH);
    pulse_reset(BOTH, 0.0, RESET_LENGTH);
    idle(6);
    for (int step = 0; step < 300; step++) begin
      random_access(result);
    end
    read_all("test mode");
    rst_n_pin = 1'b0;
    apb_presetn_pin = 1'b0;
    #(RESET_LENGTH);
    test_mode = 1'b0;
    #(RESET_LENGTH);
    rst_n_pin = 1'b1;
    apb_presetn_pin = 1'b1;
    core_release_time = $realtime;
    apb_release_time = $realtime;
    idle(10);
    read_all("back in functional mode");

    $display("[%0t] access phase in apb_pclk cycles over %0d clean accesses: min %0d, max %0d", $time, latency_count, latency_min, latency_max);
    check(latency_count > 1000, "too few clean accesses measured");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "testbench failed");
    end
    $finish;
  end

endmodule
