# Timing repair behind the clock tree

# Read the constraints again with the tree in place, so that the port budgets count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup, then hold with the margin that the SRAM inputs need
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
if {[info exists ::env(PDN_HOTSPOTS)] && $::env(PDN_HOTSPOTS) ne ""} {
  source [file join [file dirname [info script]] clock_spread.tcl]
}
detailed_placement
check_placement

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew -clocks clk
report_worst_slack -max
report_worst_slack -min
report_tns
