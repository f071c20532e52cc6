// Abakan-FME top-level testbench

module abakan_fme_tb;
  import fme_model_pkg::*;
  import fme_bench_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real RESET_NS = 100.0;
  localparam real APB_SETTLE_NS = 600.0;
  localparam int APB_ACCESS_CYCLES = 10;
  localparam int APB_HANDSHAKE_CYCLES = 4;
  localparam int APB_BACK_TO_BACK_CYCLES = 9;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam longint STALL_CYCLES = 40000;
  localparam longint SOURCE_WAIT_CYCLES = 100;
  localparam int SOURCE_BURST_MIN = 4 * (16 / FILTER_WIDTH);

  localparam int APB_DONE = 0;
  localparam int APB_ABORTED = 1;
  localparam int APB_TIMEOUT = 2;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  logic src_valid = 1'b0;
  logic src_ready;
  logic [127:0] src_data = '0;
  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [63:0] cand_data = '0;
  logic refill_fwd_valid = 1'b0;
  logic refill_fwd_ready;
  logic [63:0] refill_fwd_data = '0;
  logic refill_bwd_valid = 1'b0;
  logic refill_bwd_ready;
  logic [63:0] refill_bwd_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [95:0] res_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  abakan_fme dut (
    .clk(clk),
    .rst_n(rst_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .refill_fwd_valid(refill_fwd_valid),
    .refill_fwd_ready(refill_fwd_ready),
    .refill_fwd_data(refill_fwd_data),
    .refill_bwd_valid(refill_bwd_valid),
    .refill_bwd_ready(refill_bwd_ready),
    .refill_bwd_data(refill_bwd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 7.29;
  real apb_phase_ns = 3.0;
  real time_limit_ns = 800000.0;
  bit finished = 1'b0;

  session_model session;
  random_source noise;
  random_source ready_random;

  // Core-side state seen by the bench
  longint cycle = 0;
  longint last_progress_cycle = 0;
  int beats_before = 0;
  int source_before = 0;
  int ready_edges_since_release = 2;
  bit port_checks = 1'b0;
  int session_id = 0;
  int reset_epoch = 0;
  real last_reset_release_ns = 0.0;

  // Source bursts after a wait for a free slot
  bit source_burst_check = 1'b0;
  longint source_last_cycle = -1;
  int source_run = 0;
  bit source_run_waited = 1'b0;
  int source_bursts = 0;
  int source_shortest_burst = 0;

  // Result back-pressure
  int ready_percent = 100;
  int ready_burst_max = 1;
  int ready_burst_left = 0;
  bit ready_level = 1'b1;
  bit result_pending = 1'b0;
  bit result_hold = 1'b0;
  logic [95:0] result_captured = '0;

  // Unit activity in the virus run
  bit activity_check = 1'b0;
  bit activity_record = 1'b0;
  real activity_edge_ns[$];
  logic [4:0] activity_taken[$];

`ifdef FME_UNIT_PROBES
  // These probes read the input valid of each datapath unit and the row flags of both windows
  // through the hierarchy, which only the RTL has, so the build that also runs on netlists leaves
  // them out
  localparam bit UNIT_PROBES = 1'b1;
  wire [4:0] unit_taking = {dut.u_cost_1.in_valid, dut.u_cost_0.in_valid, dut.u_average.in_valid,
                            dut.u_interp_bwd.in_valid, dut.u_interp_fwd.in_valid};
  wire [1:0] window_valid = {dut.u_ref_bwd.out_valid, dut.u_ref_fwd.out_valid};
  wire [1:0] window_new = {dut.u_ref_bwd.out_new, dut.u_ref_fwd.out_new};
`else
  localparam bit UNIT_PROBES = 1'b0;
  wire [4:0] unit_taking = 5'b0;
  wire [1:0] window_valid = 2'b0;
  wire [1:0] window_new = 2'b0;
`endif

  // Window row flags
  localparam int ROW_CYCLES = 16 / FILTER_WIDTH;
  localparam int SLOT_CYCLES = 19 * ROW_CYCLES;
  bit window_rows_required = 1'b0;
  int window_run = 0;
  int window_slots = 0;
  int window_rows = 0;

  // APB master state
  bit apb_busy = 1'b0;
  real apb_last_start_ns = 0.0;
  real apb_last_end_ns = 0.0;
  int apb_last_cycles = 0;
  int turnaround_max = 0;

  // Reporting

  function automatic void fail(string message);
    session.error(message);
  endfunction

  function automatic void finish_bench();
    int total;
    if (finished) return;
    finished = 1'b1;
    total = session.errors;
    $display("Summary: %0d results checked, %0d errors", session.checked_results, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", total, test_name);
    end
    $finish;
  endfunction

  always @(negedge clk) if (session.errors >= 12) finish_bench();

  // Cycle count
  always @(posedge clk) cycle++;

  // Track runs of source transfers in back-to-back cycles.
  // Once the slot of MB k frees, no source row is read until the first output row of the direct
  // pair of MB k+1. The second half of the last row, at least one MB start cycle and the pair's
  // three filter rows come first, so the beats that waited for the slot must pass back to back
  // for at least four row times.
  function automatic void end_source_run();
    if (source_burst_check && source_run_waited) begin
      source_bursts++;
      if (source_bursts == 1 || source_run < source_shortest_burst) source_shortest_burst = source_run;
      if (source_run < SOURCE_BURST_MIN) begin
        fail($sformatf("source beats ran back to back for only %0d cycles after a wait, expected at least %0d", source_run, SOURCE_BURST_MIN));
      end
    end
    source_run = 0;
    source_run_waited = 1'b0;
  endfunction

  function automatic void note_source_transfer();
    // The transfer took place at the rising edge that counted this cycle
    if (source_run > 0 && cycle == source_last_cycle + 1) begin
      source_run++;
    end else begin
      end_source_run();
      source_run = 1;
      source_run_waited = source_last_cycle >= 0 && cycle - source_last_cycle > SOURCE_WAIT_CYCLES;
    end
    source_last_cycle = cycle;
  endfunction

  function automatic void start_source_bursts();
    source_burst_check = 1'b1;
    source_last_cycle = -1;
    source_run = 0;
    source_run_waited = 1'b0;
    source_bursts = 0;
  endfunction

  function automatic void finish_source_bursts();
    end_source_run();
    source_burst_check = 1'b0;
    $display("Source bursts after a wait for a free slot: %0d, the shortest %0d beats", source_bursts, source_shortest_burst);
    if (source_bursts == 0) fail("no source beat waited for a free slot");
  endfunction

  // Stream drivers; every input changes on the falling edge
  always @(negedge clk) begin
    beats_before = session.beats_accepted();
    source_before = session.source_stream.accepted;
    if (!rst_n) begin
      session.fwd_stream.hold();
      session.bwd_stream.hold();
      session.source_stream.hold();
      session.descriptor_stream.hold();
    end else begin
      session.fwd_stream.step(refill_fwd_ready, cycle);
      session.bwd_stream.step(refill_bwd_ready, cycle);
      session.source_stream.step(src_ready, cycle);
      session.descriptor_stream.step(cand_ready, cycle);
    end

    // Data lines carry noise while valid is low
    refill_fwd_valid = session.fwd_stream.valid;
    refill_fwd_data = refill_fwd_valid ? session.fwd_stream.data[63:0] : {noise.next(), noise.next()};
    refill_bwd_valid = session.bwd_stream.valid;
    refill_bwd_data = refill_bwd_valid ? session.bwd_stream.data[63:0] : {noise.next(), noise.next()};
    src_valid = session.source_stream.valid;
    src_data = src_valid ? session.source_stream.data : {noise.next(), noise.next(), noise.next(), noise.next()};
    cand_valid = session.descriptor_stream.valid;
    cand_data = cand_valid ? session.descriptor_stream.data[63:0] : {noise.next(), noise.next()};
    if (session.beats_accepted() != beats_before) last_progress_cycle = cycle;
    if (session.source_stream.accepted != source_before) note_source_transfer();
  end

  // Result checker with random back-pressure.
  // Three changes to the datapath control leave every port as it is, so this check cannot see them.
  // The backward window's valid held high (u_ref_bwd.valid_2) only meets the forward path in the
  // averager's pair valid, and its rotator and interpolator stages are pure pipelines whose line
  // buffer shifts on the sequencer's shift tag. A source capture enabled in every cycle
  // (u_source.read_2) loads the same data, because the SRAM output holds between reads. A cost
  // arrival taken from array 1 alone matches the full condition, because the sequencer's cost tag
  // and both arrays' valids are the same slot tag delayed by the same stages and reset together.
  // Only the window row check of the unit probe build sees the first of these.
  always @(negedge clk) begin
    if (!rst_n) begin
      result_pending = 1'b0;
      result_hold = 1'b0;
    end else begin
      if (result_pending) begin
        session.check_result(result_captured, cycle);
        last_progress_cycle = cycle;
      end

      // A result that waits must hold its valid and data
      if (result_hold && (res_valid !== 1'b1 || res_data !== result_captured)) begin
        fail("res_valid or res_data changed while res_ready was low");
      end

      if (ready_burst_left > 0) begin
        ready_burst_left--;
      end else begin
        ready_level = ready_random.chance(ready_percent);
        ready_burst_left = ready_random.range(0, ready_burst_max - 1);
      end
      res_ready = ready_level;

      result_pending = res_valid && res_ready;
      result_hold = res_valid && !res_ready;
      result_captured = res_data;
    end
  end

  // Record which units take new data at the next rising edge
  always @(negedge clk) begin
    if (activity_record) begin
      activity_edge_ns.push_back($realtime + clk_period_ns / 2.0);
      activity_taken.push_back(unit_taking);
    end
  end

  // Count the cycles in which each unit takes new data inside the power window
  function automatic void check_virus_activity(int start_ns, int end_ns);
    string names [5] = '{"u_interp_fwd", "u_interp_bwd", "u_average", "u_cost_0", "u_cost_1"};
    int taken [5] = '{default: 0};
    int window = 0;
    foreach (activity_edge_ns[n]) begin
      if (activity_edge_ns[n] >= start_ns && activity_edge_ns[n] <= end_ns) begin
        window++;
        for (int unit = 0; unit < 5; unit++) if (activity_taken[n][unit]) taken[unit]++;
      end
    end
    if (window == 0) fail($sformatf("no clock edge between %0d and %0d ns", start_ns, end_ns));
    for (int unit = 0; unit < 5; unit++) begin
      $display("virus activity: %s %0d/%0d cycles", names[unit], taken[unit], window);
      if (taken[unit] != window) fail($sformatf("%s took new data in %0d of the %0d cycles of the virus window", names[unit], taken[unit], window));
    end
  endfunction

  // Check the window row flags
  // Both windows see the same reads, so their flags must agree in every cycle. A slot holds
  // out_valid for its 19 rows, each row for ROW_CYCLES cycles with out_new in the first, and
  // slots may follow back to back. A core reset clears the flags and may cut a slot short.
  always @(negedge clk) begin
    if (UNIT_PROBES) begin
      if (window_valid[1] !== window_valid[0] || window_new[1] !== window_new[0]) begin
        fail($sformatf("cycle %0d: u_ref_fwd has out_valid %b out_new %b, u_ref_bwd out_valid %b out_new %b",
                       cycle, window_valid[0], window_new[0], window_valid[1], window_new[1]));
      end
      if (!rst_n) begin
        if (window_valid !== 2'b00 || window_new !== 2'b00) begin
          fail($sformatf("cycle %0d: window out_valid %b out_new %b in core reset", cycle, window_valid, window_new));
        end
        window_run = 0;
      end else if (window_valid[0] === 1'b1) begin
        if (window_new[0] !== (window_run % ROW_CYCLES == 0)) begin
          fail($sformatf("cycle %0d: window out_new %b in cycle %0d of a run of out_valid", cycle, window_new[0], window_run));
        end
        if (window_new[0] === 1'b1) window_rows++;
        window_run++;
      end else begin
        if (window_new[0] !== 1'b0) fail($sformatf("cycle %0d: window out_new %b without out_valid", cycle, window_new[0]));
        if (window_run % SLOT_CYCLES != 0) begin
          fail($sformatf("cycle %0d: window out_valid ran for %0d cycles, not whole slots of %0d", cycle, window_run, SLOT_CYCLES));
        end
        window_slots += window_run / SLOT_CYCLES;
        window_run = 0;
      end
    end
  end

  function automatic void finish_window_rows();
    if (!UNIT_PROBES) begin
      $display("Window rows: not checked, which needs a build with FME_UNIT_PROBES");
      return;
    end
    $display("Window rows: %0d slots and %0d new rows in both windows", window_slots, window_rows);
    if (window_run != 0) fail($sformatf("window out_valid still high after %0d cycles at the end", window_run));
    if (window_slots == 0) fail("no slot reached the windows' outputs");
  endfunction

  // Port checks in reset and between transfers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) ready_edges_since_release <= 0;
    else if (ready_edges_since_release < 2) ready_edges_since_release <= ready_edges_since_release + 1;
  end

  function automatic void check_core_ports_quiet(string when);
    if (src_ready !== 1'b0 || cand_ready !== 1'b0 || refill_fwd_ready !== 1'b0 || refill_bwd_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail($sformatf("%s: src_ready %b cand_ready %b refill_fwd_ready %b refill_bwd_ready %b res_valid %b", when,
                     src_ready, cand_ready, refill_fwd_ready, refill_bwd_ready, res_valid));
    end
  endfunction

  // A tag or valid register that loses its reset (u_sequencer.late_9, u_ref_bwd.valid_1) cannot
  // show here either. The reset synchronizer keeps the core in reset for at least one clock edge
  // after rst_n rises, at which the register loads the cleared stage before it, and a stale tag
  // would still be masked by a datapath valid that does reset.
  always @(negedge clk) begin
    if (port_checks) begin
      if (!rst_n) check_core_ports_quiet("core in reset");
      else if (ready_edges_since_release < 2) check_core_ports_quiet("first clk edge after core reset");
      if (scan_out !== 8'h00) fail($sformatf("scan_out is %h in functional mode", scan_out));
      if (cycle - last_progress_cycle > STALL_CYCLES && session.expected.size() > 0) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d results, beats fwd %0d bwd %0d source %0d descriptor %0d",
                       STALL_CYCLES, session.results, session.mbs, session.fwd_stream.accepted, session.bwd_stream.accepted,
                       session.source_stream.accepted, session.descriptor_stream.accepted));
        finish_bench();
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (port_checks) begin
      if (!apb_presetn && apb_pready !== 1'b0) fail("apb_pready high while apb_presetn is asserted");
      if (apb_pready !== 1'b1 && apb_prdata !== 32'h0) fail($sformatf("apb_prdata %h while apb_pready is low", apb_prdata));
    end
  end

  // APB master, driving on the falling edge of apb_pclk. One process carries out
  // every access, so that the tests stay small after the simulator inlines them.
  bit apb_request = 1'b0;
  bit apb_request_checked = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_response_rdata = '0;
  bit apb_response_slverr = 1'b0;
  int apb_response_outcome = APB_DONE;

  initial begin
    int cycles;
    int epoch;
    real start_ns;
    forever begin
      wait (apb_request);
      epoch = reset_epoch;
      start_ns = $realtime;
      apb_response_rdata = '0;
      apb_response_slverr = 1'b0;
      apb_response_outcome = APB_DONE;
      cycles = 0;

      @(negedge apb_pclk);
      if (!apb_presetn) begin
        apb_response_outcome = APB_ABORTED;
      end else begin
        // Bits 1:0 of the address and the write data of a read carry noise
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = {apb_request_address[11:2], 2'(noise.next())};
        apb_pwdata = apb_request_write ? apb_request_wdata : noise.next();
        apb_last_start_ns = $realtime;

        @(negedge apb_pclk);
        apb_penable = 1'b1;
        forever begin
          if (!apb_presetn) begin
            apb_response_outcome = APB_ABORTED;
            break;
          end
          cycles++;
          if (apb_pready === 1'b1) begin
            apb_response_rdata = apb_prdata;
            apb_response_slverr = apb_pslverr;
            break;
          end
          if (cycles >= APB_TIMEOUT_CYCLES) begin
            apb_response_outcome = APB_TIMEOUT;
            break;
          end
          @(negedge apb_pclk);
        end

        // Hold the access through its completing edge
        if (apb_response_outcome == APB_DONE) @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_last_end_ns = $realtime;
      apb_last_cycles = cycles;

      // Accesses near a reset may end with an error, which their callers then accept
      if (apb_request_checked && epoch == reset_epoch && start_ns > last_reset_release_ns + APB_SETTLE_NS && rst_n && apb_presetn) begin
        if (apb_response_outcome == APB_TIMEOUT) begin
          fail($sformatf("APB access to %h never ended", apb_request_address));
        end else if (apb_response_slverr) begin
          fail($sformatf("APB %s of %h ended with apb_pslverr", apb_request_write ? "write" : "read", apb_request_address));
        end else if (cycles < APB_HANDSHAKE_CYCLES || cycles > APB_ACCESS_CYCLES) begin
          fail($sformatf("APB access to %h took %0d cycles", apb_request_address, cycles));
        end
      end
      // A write that a reset overtook is left to the caller
      if (apb_response_outcome == APB_DONE && !apb_response_slverr && apb_request_write && epoch == reset_epoch) begin
        session.note_write(apb_request_address, apb_request_wdata);
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int outcome, input bit checked = 1'b0);
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1'b1;
    apb_request_checked = checked;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_rdata;
    slverr = apb_response_slverr;
    outcome = apb_response_outcome;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    apb_transfer(1'b1, address, data, rdata, slverr, outcome, 1'b1);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    int outcome;
    apb_transfer(1'b0, address, '0, data, slverr, outcome, 1'b1);
  endtask

  // Retry while the APB side has not yet seen the core leave reset
  task automatic apb_retry(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    bit slverr;
    int outcome;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_transfer(write, address, wdata, rdata, slverr, outcome);
      if (outcome == APB_DONE && !slverr) return;
      if (outcome == APB_TIMEOUT) fail($sformatf("APB access to %h never ended", address));
      if (slverr && rdata !== 32'h0) fail($sformatf("APB access to %h with apb_pslverr returned %h", address, rdata));
    end
    fail($sformatf("APB access to %h kept ending with apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // Run accesses back to back, each setup phase in the cycle after the previous completion.
  // Each read's expected value is taken after the writes before it.
  task automatic apb_back_to_back(input bit writes[$], input logic [11:0] addresses[$], input logic [31:0] wdata[$],
                                  output logic [31:0] rdata[$], output bit slverr[$], output int cycles[$],
                                  output logic [31:0] expected[$]);
    int count;
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1'b1;
    rdata.delete();
    slverr.delete();
    cycles.delete();
    expected.delete();
    @(negedge apb_pclk);
    foreach (addresses[n]) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = writes[n];
      apb_paddr = {addresses[n][11:2], 2'(noise.next())};
      apb_pwdata = writes[n] ? wdata[n] : noise.next();
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      count = 0;
      forever begin
        count++;
        if (apb_pready === 1'b1 || count >= APB_TIMEOUT_CYCLES) break;
        @(negedge apb_pclk);
      end
      expected.push_back(session.register_value(addresses[n]));
      rdata.push_back(apb_prdata);
      slverr.push_back(apb_pslverr);
      cycles.push_back(count);
      if (apb_pready === 1'b1 && apb_pslverr === 1'b0 && writes[n]) session.note_write(addresses[n], wdata[n]);
      @(negedge apb_pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  // Compare every settings register with the bench's view
  task automatic check_settings(string what);
    logic [11:0] address;
    for (int n = 0; n < 4; n++) begin
      address = 12'(4 * n);
      apb_expect(address, session.register_value(address), what);
    end
  endtask

  // Compare the counters once no MB is in flight
  task automatic check_counters(string what);
    logic [11:0] address;
    for (int n = 5; n < 9; n++) begin
      address = 12'(4 * n);
      apb_expect(address, session.register_value(address), what);
    end
  endtask

  // Keep reset edges off the clock edges, where their order would be a race
  task automatic avoid_clock_edges();
    real half;
    real offset;
    half = clk_period_ns / 2.0;
    offset = $realtime - half * $floor($realtime / half);
    if (offset < 0.05 || offset > half - 0.05) #0.1;
    offset = $realtime - apb_phase_ns - 10.0 * $floor(($realtime - apb_phase_ns) / 10.0);
    if (offset < 0.05 || offset > 9.95) #0.1;
  endtask

  // Assert one or both resets; with align the release falls 0.5 ns before a falling edge
  task automatic reset_assert(input bit core, input bit apb, input real length_ns, input bit align, output real release_ns);
    real period;
    if (align) begin
      period = core ? clk_period_ns : APB_PERIOD_NS;
      if (core) @(negedge clk);
      else @(negedge apb_pclk);
      release_ns = $realtime + period * $ceil((length_ns + 1.0) / period) - 0.5;
      #(release_ns - length_ns - $realtime);
    end else begin
      avoid_clock_edges();
      release_ns = $realtime + length_ns;
    end

    reset_epoch++;
    if (core) begin
      rst_n = 1'b0;
      session_id++;
      session.abort();
      source_last_cycle = -1;
      source_run = 0;
    end
    if (apb) begin
      apb_presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

    // Assertion acts at once, without a clock edge
    #0.5;
    if (core && port_checks) check_core_ports_quiet("0.5 ns after rst_n fell");
    if (apb && port_checks && apb_pready !== 1'b0) fail("apb_pready high 0.5 ns after apb_presetn fell");
  endtask

  task automatic reset_release(input bit core, input bit apb, input real release_ns);
    if (release_ns > $realtime) #(release_ns - $realtime);
    if (core) rst_n = 1'b1;
    if (apb) apb_presetn = 1'b1;
    last_reset_release_ns = $realtime;
  endtask

  // Sessions

  task automatic wait_results(int count, int id);
    while (session.results < count && id == session_id && !finished) @(negedge clk);
  endtask

  // Carry out the planned register events in MB order
  task automatic run_events(int id);
    logic [31:0] status;
    logic [31:0] rdata;
    event_t e;
    int previous;
    bit written;

    for (int n = 0; n < session.events.size(); n++) begin
      if (id != session_id) return;
      e = session.events[n];
      case (e.kind)
        EVENT_BETWEEN: begin
          wait_results(e.mb, id);
          if (id != session_id) return;
          apb_retry(1'b1, 12'(e.address), 32'(e.value), rdata);
          $display("%0.0f ns: wrote %h to register %h before MB %0d", $realtime, e.value, e.address, e.mb);
          session.release_descriptors(n);
        end
        EVENT_MID: begin
          // Write while MB mb-1 is in its half-sample step or first turnaround.
          // Polling starts five MBs ahead, which rows of five or more keep free of aliases.
          previous = session.mb_row_index[e.mb - 1];
          wait_results(e.mb - 5, id);
          written = 1'b0;
          while (!written && id == session_id && session.results < e.mb && !finished) begin
            apb_read(ADDRESS_STATUS, status);
            if (status[0] && int'(status[15:8]) == previous && status[7:4] >= 2 && status[7:4] <= 4) begin
              apb_write(12'(e.address), 32'(e.value));
              apb_read(ADDRESS_STATUS, status);
              if (!(status[0] && int'(status[15:8]) == previous && status[7:4] >= 2)) begin
                fail($sformatf("write in MB %0d ended after the MB, STATUS %h", e.mb - 1, status));
              end
              written = 1'b1;
              $display("%0.0f ns: wrote %h to register %h during MB %0d", $realtime, e.value, e.address, e.mb - 1);
            end
          end
          if (id != session_id) return;
          if (!written) fail($sformatf("MB %0d passed without the planned mid-MB write", e.mb - 1));
        end
        EVENT_ROW_HOLD: begin
          // The block must wait for the held row load, idle at index 0
          wait_results(e.mb, id);
          if (id != session_id) return;
          repeat (20) @(negedge clk);
          apb_read(ADDRESS_STATUS, status);
          if (status !== 32'h2) fail($sformatf("STATUS %h while the row load before MB %0d is held, expected 00000002", status, e.mb));
          session.release_row_hold(n);
          $display("%0.0f ns: row load before MB %0d released", $realtime, e.mb);
        end
        default: ;
      endcase
    end
  endtask

  // With defer_events the caller starts run_events itself, after its own first access
  task automatic start_session(int rows[$], int kinds[$], output int id, input bit defer_events = 1'b0);
    session.generate_session(rows, kinds);
    id = session_id;
    last_progress_cycle = cycle;
    if (!defer_events) begin
      fork
        run_events(id);
      join_none
    end
  endtask

  task automatic start_events(int id);
    fork
      run_events(id);
    join_none
  endtask

  // Wait for every result of the session, then check the counters
  task automatic finish_session(int id, string what);
    wait_results(session.mbs, id);
    if (id != session_id || finished) return;
    repeat (200) @(negedge clk);
    if (!session.streams_idle()) fail($sformatf("%s: input beats left over after the last result", what));
    check_counters(what);
    $display("%0.0f ns: %s done, %0d MBs", $realtime, what, session.mbs);
  endtask

  function automatic void set_back_pressure(int percent, int burst_max);
    ready_percent = percent;
    ready_burst_max = burst_max;
    ready_burst_left = 0;
  endfunction

  // Tests

  task automatic start_up();
    real release_ns;
    $display("%0.0f ns: reset", $realtime);
    #2.0;
    reset_assert(1'b1, 1'b1, 2.0 * RESET_NS, 1'b0, release_ns);
    reset_release(1'b1, 1'b1, release_ns);
    port_checks = 1'b1;
    #(APB_SETTLE_NS);
  endtask

  task automatic test_workload();
    int rows[$];
    int kinds[$];
    int id;
    longint first_beat;
    logic [31:0] data;
    int turnaround_first;

    session.set_gaps(0, 0, 0, 0);
    set_back_pressure(100, 1);
    session.recipe = RECIPE_WORKLOAD;
    apb_expect(ADDRESS_MB_PER_ROW, RESET_MB_PER_ROW, "MB_PER_ROW after reset");
    rows.push_back(RESET_MB_PER_ROW);
    kinds.push_back(PICTURE_SMOOTH);
    start_source_bursts();
    start_session(rows, kinds, id);

    // Read TURNAROUND through the row, which has no stalls, so it must keep one value
    wait_results(1, id);
    turnaround_first = -1;
    while (session.results < session.mbs && id == session_id && !finished) begin
      apb_read(ADDRESS_TURNAROUND, data);
      if (int'(data[7:0]) > turnaround_max) turnaround_max = int'(data[7:0]);
      if (data[31:8] != 0 || data[7:0] < TURNAROUND_MIN || data[7:0] > TURNAROUND_MAX) begin
        fail($sformatf("TURNAROUND reads %h after %0d results, expected %0d to %0d", data, session.results, TURNAROUND_MIN, TURNAROUND_MAX));
      end else if (turnaround_first < 0) begin
        turnaround_first = int'(data[7:0]);
      end else if (int'(data[7:0]) != turnaround_first) begin
        fail($sformatf("TURNAROUND changed from %0d to %0d after %0d results", turnaround_first, data[7:0], session.results));
      end
    end

    finish_session(id, "workload row");
    finish_source_bursts();
    first_beat = (session.fwd_stream.first_cycle < session.bwd_stream.first_cycle) ? session.fwd_stream.first_cycle : session.bwd_stream.first_cycle;
    if (turnaround_max == 0) fail("TURNAROUND stayed 0 over the row");
    $display("FIGURE cycles_per_mb %0d", session.longest_result_interval);
    $display("FIGURE row_cycles %0d", session.last_result_cycle - first_beat);
    $display("FIGURE hq_turnaround_cycles %0d", turnaround_max);
  endtask

  task automatic test_virus();
    int rows[$];
    int kinds[$];
    int id;
    logic [31:0] data;
    real poll_start[$];
    real poll_end[$];
    logic [31:0] poll_value[$];
    real start_ns;
    real half_start;
    real half_end;
    real quarter_start;
    real quarter_end;
    int target;

    session.set_gaps(0, 0, 0, 0);
    set_back_pressure(100, 1);
    session.recipe = RECIPE_VIRUS;
    apb_write(ADDRESS_MB_PER_ROW, 8);
    rows.push_back(8);
    kinds.push_back(PICTURE_VIRUS);
    activity_record = activity_check;
    start_session(rows, kinds, id);
    if (session.steered != session.mbs) begin
      fail($sformatf("only %0d of %0d virus MBs have both half-sample winners off centre", session.steered, session.mbs));
    end

    // Poll STATUS through the row
    while (session.results < session.mbs && id == session_id && !finished) begin
      start_ns = $realtime;
      apb_read(ADDRESS_STATUS, data);
      poll_start.push_back(start_ns);
      poll_end.push_back($realtime);
      poll_value.push_back(data);
    end
    finish_session(id, "virus row");

    // A phase edge lies between two polls, so the window is taken from the inner ends
    target = 5;
    half_start = -1.0;
    half_end = -1.0;
    quarter_start = -1.0;
    quarter_end = -1.0;
    foreach (poll_value[n]) begin
      if (poll_value[n][0] && int'(poll_value[n][15:8]) == target) begin
        if (poll_value[n][7:4] == 3) begin
          if (half_start < 0.0) half_start = poll_end[n];
          half_end = poll_start[n];
        end
        if (poll_value[n][7:4] == 5) begin
          if (quarter_start < 0.0) quarter_start = poll_end[n];
          quarter_end = poll_start[n];
        end
      end
    end
    if (half_start < 0.0 || quarter_start < 0.0 || half_end <= half_start || quarter_end <= quarter_start) begin
      fail($sformatf("STATUS polls did not show the half-sample and quarter-sample phases of MB %0d", target));
    end else begin
      $display("Virus MB %0d: half-sample phase inside %0.1f to %0.1f ns, quarter-sample phase inside %0.1f to %0.1f ns",
               target, half_start, half_end, quarter_start, quarter_end);
      $display("FIGURE virus_half_start_ns %0d", $rtoi(half_start));
      $display("FIGURE virus_half_end_ns %0d", $rtoi(half_end));
      $display("FIGURE virus_quarter_start_ns %0d", $rtoi(quarter_start));
      $display("FIGURE virus_quarter_end_ns %0d", $rtoi(quarter_end));
      if (activity_check && UNIT_PROBES) check_virus_activity($rtoi(half_start), $rtoi(half_end));
      else $display("virus activity: not counted, which needs +activity and a build with FME_UNIT_PROBES");
    end
    activity_record = 1'b0;
    if (session.seen_saturated == 0) fail("no cost saturated in the virus row");
  endtask

  task automatic test_random();
    int rows[$];
    int kinds[$];
    int id;
    int mbs;
    int used[$];
    int mb;
    int count;
    bit clash;
    logic [11:0] address;
    int value;
    logic [31:0] data;

    mbs = session.stimulus.range(5, 8);
    rows = '{mbs, mbs, mbs};
    kinds = '{PICTURE_SMOOTH, PICTURE_RANDOM, PICTURE_FLAT};
    if (session.stimulus.chance(50)) kinds = '{PICTURE_RANDOM, PICTURE_FLAT, PICTURE_SMOOTH};
    session.set_gaps(session.stimulus.range(10, 40), session.stimulus.range(1, 8), 1, session.stimulus.range(40, 200));
    set_back_pressure(session.stimulus.range(30, 90), session.stimulus.range(1, 40));
    session.recipe = RECIPE_MIXED;
    $display("Random rows, seed %0d: %0d MBs a row", seed, mbs);

    // Settings writes between MBs and in mid-MB, at least two MBs apart
    session.add_event(0, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, mbs);
    for (int n = 0; n < 4; n++) begin
      do begin
        mb = session.stimulus.range(2, 3 * mbs - 1);
        clash = 1'b0;
        foreach (used[u]) if (mb >= used[u] - 1 && mb <= used[u] + 1) clash = 1'b1;
      end while (clash);
      used.push_back(mb);
    end
    used.sort();
    foreach (used[u]) begin
      count = session.stimulus.range(1, 2);
      for (int w = 0; w < count; w++) begin
        session.random_setting(address, value);
        session.add_event(used[u], (u % 2 == 0) ? EVENT_BETWEEN : EVENT_MID, address, value);
      end
    end
    start_session(rows, kinds, id);

    // Random STATUS reads while the rows run
    while (session.results < session.mbs && id == session_id && !finished) begin
      repeat (session.stimulus.range(50, 600)) @(negedge clk);
      apb_read(ADDRESS_STATUS, data);
      if (data[31:16] != 0 || data[3:2] != 0 || data[7:4] > 8) fail($sformatf("STATUS reads %h", data));
    end
    finish_session(id, "random rows");
    check_settings("after the random rows");
    $display("Modes chosen: %0d forward, %0d backward, %0d interpolated, %0d direct",
             session.seen_modes[0], session.seen_modes[1], session.seen_modes[2], session.seen_modes[3]);
  endtask

  task automatic test_rowstart();
    int rows[$];
    int kinds[$];
    int id;
    int mb;
    logic [31:0] data;
    int phases_seen [9];
    int longest_row;
    string counts;

    rows = '{3, 3, 2, 1, 3};
    longest_row = 3;
    phases_seen = '{default: 0};
    kinds = '{PICTURE_SMOOTH, PICTURE_RANDOM};
    session.set_gaps(15, 4, 1, 80);
    set_back_pressure(70, 20);
    session.recipe = RECIPE_MIXED;

    mb = 0;
    foreach (rows[row]) begin
      if (row > 0) session.add_event(mb, EVENT_ROW_HOLD, 0, 0);
      if (row == 0 || rows[row] != rows[row - 1]) session.add_event(mb, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, rows[row] | 32'hFFFF_FF00);
      mb += rows[row];
    end

    // Descriptors whose row_start disagrees with the block's count
    session.flip_row_start = '{1, 3, 8, 10};
    start_session(rows, kinds, id);

    // Poll STATUS through the rows, yielding the bus to the register events after each read
    while (session.results < session.mbs && id == session_id && !finished) begin
      apb_read(ADDRESS_STATUS, data);
      if (data[31:16] != 0 || data[3:2] != 0 || data[7:4] > 8 || data[0] != (data[7:4] != 0) || data[15:8] >= longest_row) begin
        fail($sformatf("STATUS reads %h", data));
      end else begin
        phases_seen[data[7:4]]++;
      end
      @(negedge apb_pclk);
      #1.0;
    end
    finish_session(id, "short rows");

    // The MB start is too short for the polls, but the decision phase shows at the row ends,
    // where the held row load keeps the next MB from starting
    foreach (phases_seen[phase]) counts = {counts, $sformatf(" %0d", phases_seen[phase])};
    $display("STATUS polls in phases 0 to 8:%s", counts);
    for (int phase = 2; phase <= 8; phase++) if (phases_seen[phase] == 0) fail($sformatf("STATUS never showed phase %0d", phase));
    apb_expect(ADDRESS_STATUS, 32'h2, "STATUS after the last row");
    if (session.count_row_errors != 4) fail($sformatf("bench counted %0d row errors", session.count_row_errors));
  endtask

  task automatic test_edge();
    int rows[$];
    int kinds[$];
    int id;

    rows = '{5, 5, 5, 5, 5};
    kinds = '{PICTURE_SMOOTH, PICTURE_RANDOM, PICTURE_SMOOTH, PICTURE_RANDOM};
    session.set_gaps(5, 3, 0, 0);
    set_back_pressure(80, 10);
    session.recipe = RECIPE_EDGE;

    session.add_event(0, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, 5);
    session.add_event(5, EVENT_BETWEEN, ADDRESS_FRACTION, 256);
    session.add_event(5, EVENT_BETWEEN, ADDRESS_LAMBDA, 0);
    session.add_event(13, EVENT_BETWEEN, ADDRESS_FRACTION, 0);
    session.add_event(13, EVENT_BETWEEN, ADDRESS_LAMBDA, 255);
    session.add_event(13, EVENT_BETWEEN, ADDRESS_ROUNDING, 1);
    session.add_event(21, EVENT_BETWEEN, ADDRESS_FRACTION, 511);
    session.add_event(21, EVENT_BETWEEN, ADDRESS_LAMBDA, 40);

    // Each direct-pair bound, forward at FRACTION 256 and backward at FRACTION 0
    session.plan_direct_bounds(5, 1'b0);
    session.plan_direct_bounds(13, 1'b1);
    start_session(rows, kinds, id);
    finish_session(id, "edge rows");
    $display("Edge rows: %0d clamps, %0d unavailable direct pairs, %0d saturated costs, %0d static MBs",
             session.seen_clamps, session.seen_unavailable, session.seen_saturated, session.seen_static);
    if (session.seen_clamps == 0 || session.seen_unavailable == 0 || session.seen_saturated == 0 || session.seen_static == 0) begin
      fail("edge rows missed a case");
    end

    // Clearing writes, whatever the data
    if (session.count_direct_errors == 0 || session.count_clamps == 0) fail("counters had nothing to clear");
    apb_write(ADDRESS_DIRECT_ERRORS, noise.next());
    apb_write(ADDRESS_CLAMP_COUNT, 0);
    apb_write(ADDRESS_ROW_ERRORS, noise.next());
    check_counters("after clearing");

    // Sources equal to a prediction at horizontal fraction 3 over sharp stripes keep the
    // costs far below saturation, so that an error in one sample shows in the result
    $display("Stripe rows");
    rows = '{5, 5};
    kinds = '{PICTURE_STRIPES};
    session.recipe = RECIPE_STRIPES;
    session.add_event(0, EVENT_BETWEEN, ADDRESS_FRACTION, 128);
    session.add_event(0, EVENT_BETWEEN, ADDRESS_LAMBDA, 255);
    session.add_event(0, EVENT_BETWEEN, ADDRESS_ROUNDING, seed % 2);
    session.add_event(5, EVENT_BETWEEN, ADDRESS_ROUNDING, (seed + 1) % 2);
    start_session(rows, kinds, id);
    finish_session(id, "stripe rows");
    $display("Stripe rows: %0d forward, %0d backward and %0d direct MBs matched at fraction 3 with zero cost",
             session.seen_sharp_fwd, session.seen_sharp_bwd, session.seen_sharp_direct);
    if (session.seen_sharp_fwd == 0 || session.seen_sharp_bwd == 0 || session.seen_sharp_direct == 0) fail("stripe rows missed a case");
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] address;
    logic [31:0] rdata;
    logic [31:0] mask;
    bit slverr;
    int outcome;
    int rows[$];
    int kinds[$];
    int id;
    bit chain_writes[$];
    logic [11:0] chain_addresses[$];
    logic [31:0] chain_wdata[$];
    logic [31:0] chain_rdata[$];
    bit chain_slverr[$];
    int chain_cycles[$];
    logic [31:0] chain_expected[$];

    // Reset values
    $display("Reset values");
    check_settings("reset value");
    check_counters("reset value");
    apb_read(ADDRESS_STATUS, data);
    if (data[31:2] != 0 || data[0] != 0) fail($sformatf("STATUS after reset reads %h", data));
    apb_expect(ADDRESS_TURNAROUND, 0, "TURNAROUND after reset");

    // Settings registers keep only their listed bits
    $display("Settings registers");
    for (int r = 0; r < 4; r++) begin
      address = 12'(4 * r);
      case (r)
        0: mask = 32'h1FF;
        1: mask = 32'hFF;
        2: mask = 32'h1;
        default: mask = 32'hFF;
      endcase
      for (int p = 0; p < 6; p++) begin
        case (p)
          0: pattern = 32'hFFFF_FFFF;
          1: pattern = 32'h0;
          2: pattern = 32'hAAAA_AAAA;
          3: pattern = 32'h5555_5555;
          default: pattern = noise.next();
        endcase
        apb_write(address, pattern);
        apb_expect(address, pattern & mask, "written value");
      end
    end
    check_settings("after the patterns");

    // Writes to read-only registers are ignored without an error
    $display("Read-only registers");
    for (int r = 0; r < 3; r++) begin
      address = (r == 0) ? ADDRESS_STATUS : (r == 1) ? ADDRESS_MB_COUNT : ADDRESS_TURNAROUND;
      apb_transfer(1'b1, address, 32'hFFFF_FFFF, rdata, slverr, outcome);
      if (outcome != APB_DONE || slverr) fail($sformatf("write to read-only %h: outcome %0d, apb_pslverr %b", address, outcome, slverr));
    end
    apb_read(ADDRESS_STATUS, data);
    if (data[31:2] != 0 || data[0] != 0) fail($sformatf("STATUS after a write reads %h", data));
    apb_expect(ADDRESS_MB_COUNT, 0, "MB_COUNT after a write");
    apb_expect(ADDRESS_TURNAROUND, 0, "TURNAROUND after a write");

    // Unmapped addresses end with an error, read 0 and change nothing
    $display("Unmapped addresses");
    for (int n = 0; n < 24; n++) begin
      case (n)
        0: address = 12'h028;
        1: address = 12'h02C;
        2: address = 12'h030;
        3: address = 12'h040;
        4: address = 12'h080;
        5: address = 12'h100;
        6: address = 12'h200;
        7: address = 12'h400;
        8: address = 12'h800;
        9: address = 12'hFFC;
        10: address = 12'h824;
        11: address = 12'h410;
        default: address = 12'(session.stimulus.range(10, 1023) * 4);
      endcase
      for (int w = 0; w < 2; w++) begin
        apb_transfer((n + w) % 2 == 1, address, 32'hFFFF_FFFF, rdata, slverr, outcome);
        if (outcome != APB_DONE || !slverr || rdata !== 32'h0) begin
          fail($sformatf("access to unmapped %h: outcome %0d, apb_pslverr %b, apb_prdata %h", address, outcome, slverr, rdata));
        end
      end
    end
    check_settings("after unmapped accesses");
    check_counters("after unmapped accesses");

    // Back-to-back accesses: settings writes and reads, a read-only write and an unmapped address
    $display("Back-to-back accesses");
    for (int chain = 0; chain < 3; chain++) begin
      chain_writes.delete();
      chain_addresses.delete();
      chain_wdata.delete();
      for (int n = 0; n < 8; n++) begin
        chain_wdata.push_back(noise.next());
        case (n)
          0, 2, 5: begin
            chain_writes.push_back(1'b1);
            chain_addresses.push_back(12'(4 * session.stimulus.range(0, 3)));
          end
          6: begin
            chain_writes.push_back(1'b1);
            chain_addresses.push_back((chain == 0) ? ADDRESS_STATUS : (chain == 1) ? ADDRESS_MB_COUNT : ADDRESS_TURNAROUND);
          end
          7: begin
            chain_writes.push_back(chain == 1);
            chain_addresses.push_back(12'(4 * session.stimulus.range(10, 1023)));
          end
          default: begin
            // STATUS is left out, since it shows the row load that the block waits for
            chain_writes.push_back(1'b0);
            address = 12'(4 * session.stimulus.range(0, 8));
            chain_addresses.push_back((address == ADDRESS_STATUS) ? ADDRESS_TURNAROUND : address);
          end
        endcase
      end

      apb_back_to_back(chain_writes, chain_addresses, chain_wdata, chain_rdata, chain_slverr, chain_cycles, chain_expected);
      foreach (chain_addresses[n]) begin
        address = chain_addresses[n];
        // A request must wait for the previous acknowledge to fall, so no access is shorter than a single one
        if (chain_cycles[n] < APB_HANDSHAKE_CYCLES || chain_cycles[n] > APB_BACK_TO_BACK_CYCLES) begin
          fail($sformatf("back-to-back access %0d to %h took %0d cycles", n, address, chain_cycles[n]));
        end
        if (chain_slverr[n] !== (address > ADDRESS_TURNAROUND)) begin
          fail($sformatf("back-to-back access %0d to %h ended with apb_pslverr %b", n, address, chain_slverr[n]));
        end
        if (!chain_writes[n] && chain_rdata[n] !== chain_expected[n]) begin
          fail($sformatf("back-to-back read %0d of %h returned %h, expected %h", n, address, chain_rdata[n], chain_expected[n]));
        end
      end
      $display("Back-to-back chain %0d: %0d accesses of %0d to %0d cycles", chain, chain_cycles.size(),
               chain_cycles.min()[0], chain_cycles.max()[0]);
    end
    check_settings("after back-to-back accesses");
    check_counters("after back-to-back accesses");

    // Counters from a few MBs, then their clearing writes
    $display("Counters");
    apb_write(ADDRESS_FRACTION, 128);
    apb_write(ADDRESS_LAMBDA, 16);
    apb_write(ADDRESS_ROUNDING, 0);
    rows = '{3, 3};
    kinds = '{PICTURE_SMOOTH};
    session.recipe = RECIPE_EDGE;
    session.set_gaps(0, 0, 0, 0);
    set_back_pressure(100, 1);
    session.add_event(0, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, 3);
    session.flip_row_start = '{0, 4};
    start_session(rows, kinds, id);
    finish_session(id, "counter rows");
    apb_read(ADDRESS_TURNAROUND, data);
    if (data[31:8] != 0 || data[7:0] < TURNAROUND_MIN || data[7:0] > TURNAROUND_MAX) fail($sformatf("TURNAROUND reads %h after MBs", data));
    if (session.count_row_errors != 2) fail($sformatf("bench counted %0d row errors", session.count_row_errors));
    apb_write(ADDRESS_DIRECT_ERRORS, 32'h1234_5678);
    apb_write(ADDRESS_CLAMP_COUNT, 32'hFFFF_FFFF);
    apb_write(ADDRESS_ROW_ERRORS, 32'h0);
    apb_write(ADDRESS_MB_COUNT, 32'h0);
    check_counters("after clearing");
    check_settings("after the counter rows");
  endtask

  // Start short rows and write MB_PER_ROW before their first descriptor
  task automatic restart_rows(int mbs, int rows_count, output int id, input bit defer_events = 1'b0);
    int rows[$];
    int kinds[$];
    for (int r = 0; r < rows_count; r++) rows.push_back(mbs);
    kinds = '{PICTURE_SMOOTH, PICTURE_RANDOM};
    session.add_event(0, EVENT_BETWEEN, ADDRESS_MB_PER_ROW, mbs);
    start_session(rows, kinds, id, defer_events);
  endtask

  // First APB access after a reset: either an error reading 0, or a correct value
  task automatic first_access_after_reset(string what);
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    apb_transfer(1'b0, ADDRESS_MB_PER_ROW, '0, rdata, slverr, outcome);
    if (outcome != APB_DONE) fail($sformatf("%s: first access did not end", what));
    else if (slverr && rdata !== 32'h0) fail($sformatf("%s: first access with apb_pslverr read %h", what, rdata));
    else if (!slverr && rdata !== session.register_value(ADDRESS_MB_PER_ROW)) fail($sformatf("%s: first access read %h", what, rdata));
    $display("%0.0f ns: %s, first access started %0.1f ns after release and %s", $realtime, what,
             apb_last_start_ns - last_reset_release_ns, slverr ? "ended with an error" : "read MB_PER_ROW");
  endtask

  // Reset during an APB write or read, swept across the transfer
  task automatic sweep_reset(bit core, bit write, real delay_ns);
    logic [31:0] rdata;
    logic [31:0] data;
    bit slverr;
    int outcome;
    real release_ns;
    int old_fraction;
    int new_fraction;

    old_fraction = 100 + session.stimulus.range(0, 20);
    new_fraction = 300 + session.stimulus.range(0, 20);
    apb_write(ADDRESS_FRACTION, old_fraction);
    apb_write(ADDRESS_LAMBDA, 77);
    apb_write(ADDRESS_ROUNDING, 1);
    apb_write(ADDRESS_MB_PER_ROW, 9);

    fork
      apb_transfer(write, write ? ADDRESS_FRACTION : ADDRESS_LAMBDA, new_fraction, rdata, slverr, outcome);
      begin
        @(negedge apb_pclk);
        #(delay_ns);
        reset_assert(core, !core, RESET_NS, 1'b0, release_ns);
        reset_release(core, !core, release_ns);
      end
    join

    if (outcome == APB_TIMEOUT) fail($sformatf("access hung with a %s reset %0.1f ns into it", core ? "core" : "APB", delay_ns));
    if (outcome == APB_DONE && slverr && rdata !== 32'h0) fail("access ended with apb_pslverr and data");
    if (outcome == APB_DONE && !slverr && !write && rdata !== 32'd77) fail($sformatf("read across a reset returned %h", rdata));

    #(APB_SETTLE_NS);
    apb_retry(1'b0, ADDRESS_FRACTION, '0, data);
    if (core) begin
      // The core's registers are back at reset, and the old request is never carried out
      if (data !== RESET_FRACTION) fail($sformatf("FRACTION %h after a core reset %0.1f ns into the access", data, delay_ns));
      check_settings("after a core reset in an access");
    end else begin
      if (data !== old_fraction && !(write && data === new_fraction)) begin
        fail($sformatf("FRACTION %h after an APB reset %0.1f ns into the access, expected %0d or %0d", data, delay_ns, old_fraction, new_fraction));
      end
      session.register_fraction = int'(data);
      check_settings("after an APB reset in an access");
    end

    // Later accesses see their own data, not a stale acknowledge
    apb_write(ADDRESS_LAMBDA, 33);
    apb_expect(ADDRESS_LAMBDA, 33, "write after the reset");
    apb_expect(ADDRESS_MB_PER_ROW, session.register_value(ADDRESS_MB_PER_ROW), "read after the reset");
  endtask

  task automatic test_reset();
    int id;
    real release_ns;
    real access_ns;
    logic [31:0] rdata;
    bit slverr;
    int outcome;
    bit in_slot;

    session.recipe = RECIPE_MIXED;
    session.set_gaps(10, 3, 0, 0);
    set_back_pressure(90, 4);

    // APB reset alone in mid-traffic: the rows go on undisturbed
    $display("APB reset in mid-traffic");
    restart_rows(4, 2, id);
    wait_results(2, id);
    repeat (session.stimulus.range(0, 300)) @(negedge clk);
    reset_assert(1'b0, 1'b1, RESET_NS, 1'b1, release_ns);
    reset_release(1'b0, 1'b1, release_ns);
    first_access_after_reset("APB reset alone");
    finish_session(id, "rows across an APB reset");
    check_settings("after the APB reset");

    // Core reset alone in mid-traffic; the streams restart in the first cycle after it
    $display("Core reset in mid-traffic");
    restart_rows(4, 2, id);
    wait_results(1, id);
    repeat (session.stimulus.range(0, 400)) @(negedge clk);
    reset_assert(1'b1, 1'b0, RESET_NS, 1'b1, release_ns);
    restart_rows(4, 2, id, 1'b1);
    reset_release(1'b1, 1'b0, release_ns);
    first_access_after_reset("core reset alone");
    start_events(id);
    finish_session(id, "rows after a core reset");

    // Core reset while results are held back, so that every queue is full
    $display("Core reset under back-pressure");
    restart_rows(3, 2, id);
    wait_results(1, id);
    set_back_pressure(0, 1);
    repeat (2500) @(negedge clk);
    reset_assert(1'b1, 1'b0, RESET_NS, 1'b1, release_ns);
    set_back_pressure(90, 4);
    restart_rows(3, 1, id);
    reset_release(1'b1, 1'b0, release_ns);
    finish_session(id, "rows after a reset under back-pressure");

    // Core reset in the half-sample step, while every stage of the slot pipeline is busy
    $display("Core reset in a slot");
    restart_rows(4, 1, id);
    wait_results(1, id);
    in_slot = 1'b0;
    for (int poll = 0; poll < 400 && !in_slot && !finished; poll++) begin
      apb_read(ADDRESS_STATUS, rdata);
      in_slot = rdata[0] && rdata[7:4] == 4'd3;
    end
    if (!in_slot) fail("STATUS never showed a half-sample step before the reset");
    $display("%0.0f ns: core reset in the half-sample step of MB %0d of the row", $realtime, rdata[15:8]);
    reset_assert(1'b1, 1'b0, RESET_NS, 1'b0, release_ns);
    restart_rows(4, 1, id, 1'b1);
    reset_release(1'b1, 1'b0, release_ns);
    start_events(id);
    finish_session(id, "rows after a reset in a slot");

    // Both resets together
    $display("Both resets together");
    restart_rows(4, 2, id);
    wait_results(3, id);
    repeat (session.stimulus.range(0, 400)) @(negedge clk);
    reset_assert(1'b1, 1'b1, RESET_NS, 1'b1, release_ns);
    restart_rows(4, 1, id, 1'b1);
    reset_release(1'b1, 1'b1, release_ns);
    first_access_after_reset("both resets");
    start_events(id);
    finish_session(id, "rows after both resets");

    // A long core reset: every access ends at once with an error
    $display("Accesses during a long core reset");
    reset_assert(1'b1, 1'b0, 1500.0, 1'b1, release_ns);
    #(200.0);
    for (int n = 0; n < 4; n++) begin
      apb_transfer(n % 2 == 1, ADDRESS_FRACTION, 32'h55, rdata, slverr, outcome);
      if (outcome != APB_DONE || !slverr || rdata !== 32'h0 || apb_last_cycles > 2) begin
        fail($sformatf("access in a core reset: outcome %0d, apb_pslverr %b, apb_prdata %h, %0d cycles", outcome, slverr, rdata, apb_last_cycles));
      end
    end
    reset_release(1'b1, 1'b0, release_ns);
    first_access_after_reset("long core reset");
    #(APB_SETTLE_NS);
    check_settings("after a long core reset");

    // Measure one access, then sweep each reset across it
    apb_read(ADDRESS_LAMBDA, rdata);
    access_ns = apb_last_end_ns - apb_last_start_ns;
    $display("%0.0f ns: sweeping resets over a %0.1f ns access", $realtime, access_ns);
    for (real delay = 0.0; delay <= access_ns + 10.0; delay += 5.0) begin
      sweep_reset(1'b1, 1'b1, delay);
      sweep_reset(1'b1, 1'b0, delay);
      sweep_reset(1'b0, 1'b1, delay);
      sweep_reset(1'b0, 1'b0, delay);
    end

    // The block still runs rows after the sweep
    $display("Rows after the sweep");
    reset_assert(1'b1, 1'b0, RESET_NS, 1'b1, release_ns);
    restart_rows(3, 1, id);
    reset_release(1'b1, 1'b0, release_ns);
    finish_session(id, "rows after the sweep");
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    activity_check = $test$plusargs("activity");
    window_rows_required = $test$plusargs("window_rows");

    session = new(seed);
    noise = new(seed * 65537 + 5);
    ready_random = new(seed * 104729 + 3);
    apb_phase_ns = 1.0 + 0.001 * noise.range(0, 8000);

    $display("Abakan-FME bench: test %s, seed %0d, clk %0.3f ns, apb_pclk %0.1f ns, FILTER_WIDTH %0d",
             test_name, seed, clk_period_ns, APB_PERIOD_NS, FILTER_WIDTH);

    case (test_name)
      "workload": time_limit_ns = 1200000.0;
      "reset": time_limit_ns = 1500000.0;
      default: time_limit_ns = 800000.0;
    endcase

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(apb_phase_ns);
        forever begin
          #(APB_PERIOD_NS / 2.0);
          apb_pclk = ~apb_pclk;
        end
      end
      begin
        #(time_limit_ns);
        fail($sformatf("time limit of %0.0f ns reached", time_limit_ns));
        finish_bench();
      end
    join_none

    // The activity count needs the unit probes and the virus run
    if (activity_check && !UNIT_PROBES) fail("+activity needs a build with FME_UNIT_PROBES defined");
    if (activity_check && test_name != "virus") fail("+activity applies to the virus run only");
    if (window_rows_required && !UNIT_PROBES) fail("+window_rows needs a build with FME_UNIT_PROBES defined");

    start_up();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "random": test_random();
      "rowstart": test_rowstart();
      "edge": test_edge();
      "apb": test_apb();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // No result may follow the last one
    repeat (500) @(negedge clk);
    if (session.expected.size() != 0) fail($sformatf("%0d results missing", session.expected.size()));
    finish_window_rows();
    finish_bench();
  end

endmodule
