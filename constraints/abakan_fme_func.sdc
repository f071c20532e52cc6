# Abakan-FME functional mode

# Clocks
set core_period 7.29
set apb_period 20.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold test_mode low, so that u_apb_clock_mux passes apb_pclk and the reset synchronizers drive
# the resets.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# Disable the clk input of u_apb_clock_mux as well. check_setup does not follow the case
# analysis through the mux and would report both clocks on every APB register.
set_disable_timing -from A1 -to X [get_cells u_apb_clock_mux*u_cell]

# Environment
source constraints/abakan_fme_environment.sdc

# Time the held test inputs
set_input_delay 0.0 {*}$outside [get_ports {test_mode scan_en}]

# Interfaces
source constraints/abakan_fme_interfaces.sdc

# Crossings and resets
source constraints/abakan_fme_crossings.sdc
