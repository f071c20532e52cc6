// Trace window and result times of the timed run

module timed_trace;
  real from_ns;
  real to_ns;
  string file;
  int results;

  // Print the time of every result taken by the testbench
  always @(posedge abakan_fme_tb.clk) begin
    if (abakan_fme_tb.res_valid === 1'b1 && abakan_fme_tb.res_ready === 1'b1) begin
      results++;
      $display("FIGURE result_ns %0d %0.3f", results, $realtime);
    end
  end

  // Trace the block over the window and let the testbench run on to its own end
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns)
        && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(from_ns);
      $display("trace: %s from %0.1f ns", file, $realtime);
      $dumpfile(file);
      $dumpvars(1, abakan_fme_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $dumpoff;
      $display("trace: window ends at %0.1f ns", $realtime);
      if ($test$plusargs("trace_finish")) $finish;
    end
  end
endmodule

bind abakan_fme_tb timed_trace u_timed_trace ();
