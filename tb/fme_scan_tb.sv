// Scan shift testbench
`timescale 1ns / 1ps

module fme_scan_tb;

  localparam int CHAINS = 8;
  localparam real CLK_PERIOD = 40.0;
  localparam real APB_PERIOD = 20.0;
  // The 9,505 scan flops of release 2.0 (9,425 registers and 80 spare flops) over eight chains
  localparam int LENGTH_MIN = 1188;
  localparam int LENGTH_MAX = 1189;
  localparam int FLUSH_CYCLES = LENGTH_MAX + 50;
  localparam int WALK_BITS = 1200;
  localparam int RANDOM_BITS = 1200;
  localparam int STREAM_BITS = 1 + WALK_BITS + RANDOM_BITS + LENGTH_MAX + 50;
  localparam int MISS_REPORTS = 5;

  // Clocks
  // The APB clock runs at its own rate, so a chain that still takes it in test mode loses bits.
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.0;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Design ports
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire src_ready;
  wire cand_ready;
  wire refill_fwd_ready;
  wire refill_bwd_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  abakan_fme dut (
    .clk(clk),
    .rst_n(rst_n),
    .src_valid(1'b0),
    .src_ready(src_ready),
    .src_data(128'd0),
    .cand_valid(1'b0),
    .cand_ready(cand_ready),
    .cand_data(64'd0),
    .refill_fwd_valid(1'b0),
    .refill_fwd_ready(refill_fwd_ready),
    .refill_fwd_data(64'd0),
    .refill_bwd_valid(1'b0),
    .refill_bwd_ready(refill_bwd_ready),
    .refill_bwd_data(64'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Results
  int expected_length[CHAINS];
  int length[CHAINS];
  int checked[CHAINS];
  int misses[CHAINS];
  int failures = 0;
  bit stream[CHAINS][STREAM_BITS];

  function automatic void fail(string message);
    failures++;
    $display("scan: FAIL %s", message);
  endfunction

  // Build each chain's stream
  // A single 1 marks the start, then a walking one and a walking zero in a field of a width
  // that differs per chain, then random bits from the chain's own seed, then zeros.
  task automatic build_streams(int seed);
    int width;
    int state;
    int bit_index;
    for (int chain = 0; chain < CHAINS; chain++) begin
      width = 5 + chain;
      state = seed * 7919 + chain * 104729 + 1;
      for (int n = 0; n < STREAM_BITS; n++) stream[chain][n] = 1'b0;
      stream[chain][0] = 1'b1;
      for (int n = 0; n < WALK_BITS; n++) begin
        bit_index = n % width;
        stream[chain][1 + n] = (bit_index == (n / width) % width) ^ (n >= WALK_BITS / 2);
      end
      for (int n = 0; n < RANDOM_BITS; n++) begin
        state = state * 1103515245 + 12345;
        stream[chain][1 + WALK_BITS + n] = state[16];
      end
    end
  endtask

  // Read the expected lengths
  task automatic read_lengths();
    int lowest;
    int highest;
    lowest = 1 << 30;
    highest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])) begin
        $fatal(1, "scan: no +chain_length_%0d", chain);
      end
      if (expected_length[chain] < lowest) lowest = expected_length[chain];
      if (expected_length[chain] > highest) highest = expected_length[chain];
    end
    if (lowest < LENGTH_MIN || highest > LENGTH_MAX || highest - lowest > 1) begin
      fail($sformatf("expected lengths %0d to %0d, outside %0d to %0d or more than one apart", lowest, highest, LENGTH_MIN, LENGTH_MAX));
    end
  endtask

  // Flush every chain with zeros
  task automatic flush();
    scan_in = '0;
    repeat (FLUSH_CYCLES) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d cycles of zeros", chain, scan_out[chain], FLUSH_CYCLES));
      end
    end
    $display("scan: %0.0f ns: flushed %0d cycles", $realtime, FLUSH_CYCLES);
  endtask

  // Shift the streams and compare what comes out
  // Each negative edge samples scan_out and then drives the next bit, so the bit out at
  // cycle n is the one driven at n - length.
  task automatic shift_streams();
    bit out;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
      misses[chain] = 0;
    end
    for (int cycle = 0; cycle < STREAM_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        out = scan_out[chain];
        if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
          misses[chain]++;
          if (misses[chain] <= MISS_REPORTS) fail($sformatf("chain %0d: scan_out unknown at cycle %0d", chain, cycle));
        end else if (length[chain] < 0) begin
          if (out) begin
            length[chain] = cycle;
            $display("scan: %0.0f ns: chain %0d length %0d, expected %0d", $realtime, chain, cycle, expected_length[chain]);
          end else if (cycle > LENGTH_MAX + 20) begin
            misses[chain]++;
            if (misses[chain] == 1) fail($sformatf("chain %0d: no marker after %0d cycles", chain, cycle));
          end
        end else begin
          expected = stream[chain][cycle - length[chain]];
          checked[chain]++;
          if (out !== expected) begin
            misses[chain]++;
            if (misses[chain] <= MISS_REPORTS) begin
              fail($sformatf("chain %0d: bit %0d out as %b, expected %b", chain, cycle - length[chain], out, expected));
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      @(negedge clk);
    end
  endtask

  // Watchdog
  initial begin
    #((FLUSH_CYCLES + STREAM_BITS + 100) * CLK_PERIOD);
    $fatal(1, "scan: watchdog");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_lengths();
    build_streams(seed);
    $display("scan: test_mode 1, scan_en 1, clk %0.0f ns, %0d chains, seed %0d", CLK_PERIOD, CHAINS, seed);

    @(negedge clk);
    flush();
    shift_streams();

    // Check the lengths and report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] != expected_length[chain]) begin
        fail($sformatf("chain %0d: measured length %0d, expected %0d", chain, length[chain], expected_length[chain]));
      end
      if (checked[chain] < WALK_BITS + RANDOM_BITS) begin
        fail($sformatf("chain %0d: only %0d bits checked", chain, checked[chain]));
      end
      $display("scan: chain %0d: length %0d, %0d bits checked, %0d misses", chain, length[chain], checked[chain], misses[chain]);
    end

    if (failures != 0) $fatal(1, "SCAN FAIL: %0d failures", failures);
    $display("SCAN PASS");
    $finish;
  end

endmodule
