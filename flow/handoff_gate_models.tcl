# Models for the gate-level activity run

# Write the cell models from the kit's Liberty functions
yosys read_liberty -ignore_miss_func $::env(HANDOFF_CELL_LIBERTY)
yosys write_verilog -noattr $::env(HANDOFF_MODELS)

# Add the clock gate, the trace window and the trace scope
# The Liberty gives the clock gate as a state table, which read_liberty leaves out. Verilator
# ignores the scope of $dumpvars and does not stop at $dumpoff, so the scope is set by
# configuration and the run ends with the window.
set models [open $::env(HANDOFF_MODELS) a]
puts $models {
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module handoff_trace;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns)
        && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(from_ns);
      $display("trace: %s from %0.1f ns", file, $realtime);
      $dumpfile(file);
      $dumpvars;
      #(to_ns - from_ns);
      $dumpflush;
      $display("trace: window ends at %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule

bind abakan_fme_tb handoff_trace u_handoff_trace ();

`verilator_config
tracing_off -scope "abakan_fme_tb*"
tracing_on -scope "abakan_fme_tb.dut*"
`verilog
}
close $models
puts "handoff: wrote $::env(HANDOFF_MODELS)"
