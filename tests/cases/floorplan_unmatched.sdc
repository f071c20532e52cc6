# Layout constraints with a port that does not exist
source constraints/abakan_fme_flow.sdc
set_input_delay -max 1.0 -clock clk [get_ports scan_enable]
