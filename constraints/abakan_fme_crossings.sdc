# Clock crossings and reset inputs

# clk and apb_pclk are asynchronous and meet only at fme_sync synchronizers and at the held
# APB address and data, which the handshake keeps stable. Each path is bounded to one clk period
# so that it settles within a cycle of either clock, and it takes no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# rst_n is asserted asynchronously and released through fme_reset_sync, so its path into the
# synchronizer has no cycle relation to clk. It is bounded to one clk period with no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_presetn enters its own fme_reset_sync in the same way, bounded to one apb_pclk period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
