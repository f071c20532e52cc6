# Clock one SRAM straight from the clk pin, ahead of the trunk and tree
s/ ( u_source\.u_cur_left\.u_macro A_CLK )//
s/^\( *- clk ( PIN clk )\)/\1 ( u_source.u_cur_left.u_macro A_CLK )/
