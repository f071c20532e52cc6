// Pulse filtering on one annotated buffer

`timescale 1ns/1ps
module pulse_tb;
  reg in = 1'b0;
  wire out;
  integer edges = 0;
  integer before;

  sg13g2_buf_1 u_buffer (.X(out), .A(in));

  always @(out) edges = edges + 1;

  // Send one pulse and report whether it reached the output
  task send(input real width_ns, input integer expected);
    begin
      before = edges;
      #1 in = 1'b1;
      #(width_ns) in = 1'b0;
      #1;
      $display("pulse: %0.0f ps in, %0d output edges, %0d expected", width_ns * 1000.0, edges - before, expected);
      if (edges - before != expected) $error("pulse: %0.0f ps pulse gave %0d output edges", width_ns * 1000.0, edges - before);
    end
  endtask

  // Pulses narrower than the 50 ps path delay must die in the cell
  initial begin
    #1;
    send(0.020, 0);
    send(0.040, 0);
    send(0.060, 2);
    send(0.100, 2);
    $display("pulse: done");
    $finish;
  end
endmodule
