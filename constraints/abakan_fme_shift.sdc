# Abakan-FME scan shift mode

# Clock
set core_period 40.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold test_mode high, so that u_apb_clock_mux clocks the APB registers from clk and the resets
# come straight from the pins.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

# Environment
source constraints/abakan_fme_environment.sdc

# Give every port the tester budget
set tester_inputs [all_inputs -no_clocks]
set_input_delay -max 10.0 {*}$outside $tester_inputs
set_input_delay -min 0.0 {*}$outside $tester_inputs
set_output_delay -max 10.0 {*}$outside [all_outputs]
set_output_delay -min 0.0 {*}$outside [all_outputs]
