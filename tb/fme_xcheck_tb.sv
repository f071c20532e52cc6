// Four-state reset check
`timescale 1ns / 1ps

module fme_xcheck_tb;

  // Clocks and resets
  // Each reset is held for its minimum assertion, which must be enough to clear every control output.
  localparam real CLK_PERIOD = 7.29;
  localparam real APB_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam integer IDLE_CYCLES = 40;
  localparam integer APB_TIMEOUT = 40;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // Design ports
  // Both resets assert at power-up, before the first clock edge, so that no edge can clear a register that lacks its reset.
  logic rst_n = 1'bx;
  logic apb_presetn = 1'bx;
  logic src_valid = 1'b0;
  logic [127:0] src_data = '0;
  logic cand_valid = 1'b0;
  logic [63:0] cand_data = '0;
  logic refill_fwd_valid = 1'b0;
  logic [63:0] refill_fwd_data = '0;
  logic refill_bwd_valid = 1'b0;
  logic [63:0] refill_bwd_data = '0;
  logic res_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire src_ready;
  wire cand_ready;
  wire refill_fwd_ready;
  wire refill_bwd_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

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

  // Unknown control outputs
  // Checking starts once the first reset has been asserted for a few cycles and never stops.
  logic checking = 1'b0;
  integer faults = 0;
  string phase = "power-up";

  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      faults = faults + 1;
      if (faults <= 20)
        $error("%t, %s: %s is unknown (%b)", $time, phase, name, value);
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      check_known("src_ready", {7'd0, src_ready});
      check_known("cand_ready", {7'd0, cand_ready});
      check_known("refill_fwd_ready", {7'd0, refill_fwd_ready});
      check_known("refill_bwd_ready", {7'd0, refill_bwd_ready});
      check_known("res_valid", {7'd0, res_valid});
      check_known("scan_out", scan_out);
    end

  always @(negedge apb_pclk)
    if (checking) begin
      check_known("apb_pready", {7'd0, apb_pready});
      check_known("apb_pslverr", {7'd0, apb_pslverr});
    end

  // APB access
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    integer waited;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      waited = waited + 1;
      @(posedge apb_pclk);
    end
    if (apb_pready !== 1'b1) begin
      faults = faults + 1;
      $error("%t, %s: APB access to 0x%03h got no apb_pready in %0d cycles", $time, phase, address, APB_TIMEOUT);
    end else begin
      $display("xcheck: %s: APB %s 0x%03h, %0d wait cycles, pslverr %b, prdata 0x%08h", phase,
               write ? "write" : "read", address, waited, apb_pslverr, apb_prdata);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Idle traffic
  task automatic idle(input integer cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle(input string name);
    phase = name;
    idle(IDLE_CYCLES);
    apb_access(1'b0, 12'h010, 32'd0);
    apb_access(1'b1, 12'h004, 32'd16);
    apb_access(1'b0, 12'h004, 32'd0);
    idle(IDLE_CYCLES);
    $display("xcheck: %s: %0d faults so far", name, faults);
  endtask

  // Reset sequence
  initial begin
    $timeformat(-9, 2, " ns", 12);
    $display("xcheck: start");
    phase = "both resets";
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    idle(3);
    checking = 1'b1;
    #(RESET_LENGTH);
    apb_presetn = 1'b1;
    #(APB_PERIOD / 3);
    rst_n = 1'b1;
    settle("after both resets");

    phase = "core reset";
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    settle("after the core reset");

    phase = "APB reset";
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    apb_presetn = 1'b1;
    settle("after the APB reset");

    if (faults != 0) begin
      $display("XCHECK FAIL: %0d faults", faults);
      $fatal(1, "unknown or stuck control outputs");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #50us;
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
