# Clock crossings and reset inputs

# Bound clk to apb_pclk paths to one clk period. The clocks are asynchronous and meet only at
# fme_sync synchronizers and at the held read data, which the handshake keeps stable.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Drop hold on clk to apb_pclk paths, because no capture edge is fixed across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# Bound apb_pclk to clk paths to one clk period. They end at fme_sync synchronizers and at the
# registers that take the held APB address and data after the request has been synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Drop hold on apb_pclk to clk paths, because no capture edge is fixed across the crossing.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Bound rst_n to one clk period. It is asserted asynchronously and released through
# fme_reset_sync, so its path into the synchronizer has no cycle relation to clk.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Drop the removal check on rst_n, because the synchronizer releases the reset on clk.
set_false_path -hold -from [get_ports rst_n]

# Bound apb_presetn to one apb_pclk period. It enters its own fme_reset_sync in the same way.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# Drop the removal check on apb_presetn, because its synchronizer releases it on apb_pclk.
set_false_path -hold -from [get_ports apb_presetn]
