// Clock select
module fme_clock_mux (
  input clk_0,
  input clk_1,
  input select,
  output clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0(clk_0),
    .A1(clk_1),
    .S(select),
    .X(clk_out)
  );

endmodule
