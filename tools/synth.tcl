# Abakan-FME synthesis

# Read the arguments
# Words: the result folder, the constraints, the include folder, then the sources.
lassign $argv result_dir sdc_file include_dir
set sources [lrange $argv 3 end]
set top abakan_fme
file mkdir $result_dir

# Read the libraries
# The standard cells come first because the first library sets the units.
set cell_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_liberty $cell_kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_kit/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layout views
# Wires are estimated from the metal stack, not from the library's wire load model.
read_lef -tech $cell_kit/lef/sg13g2_tech.lef
read_lef -library $cell_kit/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram_kit/lef/$macro.lef
}

# Bar cells
# Clock gates appear only where the RTL places them.
# Delay cells are left to hold repair, and scan flops to the scan swap after the floorplan.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlygate4sd*
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the design
read_rtl -top $top -include $include_dir {*}$sources

# Keep the registers
# Equivalence and the RTL check pair flip-flops by name, so none is joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_thread_count 4

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock gates
# A gate whose enable is constant would otherwise fold into its clock.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# Synthesize
synthesize -stages $result_dir/stages -removed $result_dir/removed.txt

# Report
report_results > $result_dir/results.txt
report_estimate > $result_dir/estimate.txt
report_cell_usage -flat > $result_dir/cell_usage.txt
report_checks -path_count 20 > $result_dir/checks.txt
write_register_record $result_dir/registers.tsv

# Count the cells
set instances [llength [get_cells *]]
set buffers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*"]]
set ties [llength [get_cells -quiet -filter "ref_name =~ sg13g2_tie*"]]
set inverters [llength [get_cells -quiet -filter "ref_name =~ sg13g2_inv_*"]]
set registers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*"]]
set gates [llength [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"]]
set memories [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]]
set area 0.0
set memory_area 0.0
set usage [open $result_dir/cell_usage.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*\d+\s+([0-9.]+)\s+cells$} $line -> total]} {
        set area $total
    } elseif {[regexp {^\s*\d+\s+([0-9.]+)\s+RM_IHPSG13_} $line -> part]} {
        set memory_area [expr {$memory_area + $part}]
    }
}
close $usage
set counts [open $result_dir/$top.counts w]
puts $counts "figure\tvalue"
puts $counts "instances\t$instances"
puts $counts "buffers\t$buffers"
puts $counts "ties\t$ties"
puts $counts "instances_without_buffers_and_ties\t[expr {$instances - $buffers - $ties}]"
puts $counts "inverters\t$inverters"
puts $counts "registers\t$registers"
puts $counts "clock_gates\t$gates"
puts $counts "memories\t$memories"
puts $counts "area_um2\t[format %.1f $area]"
puts $counts "standard_cell_area_um2\t[format %.1f [expr {$area - $memory_area}]]"
puts $counts "worst_slack_ideal_ns\t[format %.3f [worst_slack -max]]"
close $counts

# Write the netlist
write_netlist $result_dir/$top.v
puts "synth: wrote $result_dir/$top.v"
