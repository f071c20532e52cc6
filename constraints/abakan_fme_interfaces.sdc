# Functional port budgets

# Source
set_input_delay -max 2.6 {*}$outside [get_ports {src_valid src_data[*]}]
set_input_delay -min 0.0 {*}$outside [get_ports {src_valid src_data[*]}]
set_output_delay -max 2.6 {*}$outside [get_ports src_ready]
set_output_delay -min 0.0 {*}$outside [get_ports src_ready]

# Descriptor
set_input_delay -max 2.9 {*}$outside [get_ports {cand_valid cand_data[*]}]
set_input_delay -min 0.0 {*}$outside [get_ports {cand_valid cand_data[*]}]
set_output_delay -max 2.9 {*}$outside [get_ports cand_ready]
set_output_delay -min 0.0 {*}$outside [get_ports cand_ready]

# Forward and backward refill
set refill_inputs [get_ports {refill_fwd_valid refill_fwd_data[*] refill_bwd_valid refill_bwd_data[*]}]
set_input_delay -max 3.6 {*}$outside $refill_inputs
set_input_delay -min 0.0 {*}$outside $refill_inputs
set_output_delay -max 3.6 {*}$outside [get_ports {refill_fwd_ready refill_bwd_ready}]
set_output_delay -min 0.0 {*}$outside [get_ports {refill_fwd_ready refill_bwd_ready}]

# Result
set_input_delay -max 3.3 {*}$outside [get_ports res_ready]
set_input_delay -min 0.0 {*}$outside [get_ports res_ready]
set_output_delay -max 3.3 {*}$outside [get_ports {res_valid res_data[*]}]
set_output_delay -min 0.0 {*}$outside [get_ports {res_valid res_data[*]}]

# APB, on its own clock
# Its budgets count from the mean arrival of apb_pclk at the APB registers, as the core's do
# from that of clk, because a bare -clock apb_pclk leaves the tree's latency out of the budget.
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -max 8.0 {*}$apb_outside $apb_inputs
set_input_delay -min 0.0 {*}$apb_outside $apb_inputs
set_output_delay -max 8.0 {*}$apb_outside $apb_outputs
set_output_delay -min 0.0 {*}$apb_outside $apb_outputs

# Core reset and scan ports
set test_budget [expr {0.2 * $core_period}]
set_input_delay -max $test_budget {*}$outside [get_ports {rst_n scan_in[*]}]
set_input_delay -min 0.0 {*}$outside [get_ports {rst_n scan_in[*]}]
set_output_delay -max $test_budget {*}$outside [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}$outside [get_ports {scan_out[*]}]
