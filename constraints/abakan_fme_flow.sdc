# Abakan-FME layout constraints

# Clocks
set core_period 7.29
set apb_period 20.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Environment
source constraints/abakan_fme_environment.sdc

# Leave test_mode and scan_en free, so that placement and repair also see the shift paths and
# the APB registers clocked from clk through u_apb_clock_mux. Both get the scan ports' budget.
set test_budget [expr {0.2 * $core_period}]
set_input_delay -max $test_budget {*}$outside [get_ports {test_mode scan_en}]
set_input_delay -min 0.0 {*}$outside [get_ports {test_mode scan_en}]
# Cut the paths from test_mode. It is static in every mode and only selects the APB clock and
# the reset bypass, so its paths through the reset nets are not real.
set_false_path -from [get_ports test_mode]

# Interfaces
source constraints/abakan_fme_interfaces.sdc

# Crossings and resets
source constraints/abakan_fme_crossings.sdc

# Cut the APB inputs' paths to clk. They reach clk registers only through u_apb_clock_mux in
# test mode, where the shift constraints time them at 40 ns, and their apb_pclk budget does not
# fit a clk cycle.
set_false_path -from $apb_inputs -to [get_clocks clk]
# Cut the paths from clk to the APB outputs, which exist only in test mode for the same reason.
set_false_path -from [get_clocks clk] -to $apb_outputs

# Bound rst_n past its synchronizer as the shift mode does. Beyond u_core_reset_sync, rst_n
# reaches the core's reset pins only through the synchronizer's bypass, which test_mode selects
# in the test modes alone, where the shift constraints give it the 40 ns shift clock less the
# tester's 10 ns input budget. Timed at the core clock, that path through the reset tree to the
# farthest capture registers took every repair stage's worst slack (0.54 ns short after routing),
# and the routed repair then stopped on it. rst_n into the synchronizer keeps one clk period.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_core_reset_sync.stage_1$_DFF_PN0_/RESET_B u_core_reset_sync.stage_2$_DFF_PN0_/RESET_B}]
