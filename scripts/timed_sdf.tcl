# Delays of the final netlist for the timed run

set output $::env(TIMED_OUTPUT)
set corner $::env(TIMED_CORNER)

# Read the libraries of the corner
read_liberty $::env(TIMED_PLATFORM)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(TIMED_MACROS) {
  read_liberty $::env(TIMED_PLATFORM)/lib/${macro}_$corner.lib
}

# Read the netlist and its parasitics
read_verilog $::env(TIMED_NETLIST)
link_design $::env(TIMED_TOP)
puts "sdf: linked $::env(TIMED_TOP), [llength [get_cells *]] instances"
read_spef $::env(TIMED_SPEF)
puts "sdf: read $::env(TIMED_SPEF)"

# Constrain the functional mode at this corner
# The layout's constraints name the slow library in their driving cells, so a copy names the
# corner's own. The derating for OCV is left out, since the run is at typical delays.
set file [open $::env(TIMED_SDC)]
set text [read $file]
close $file
set text [string map [list sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_$corner] $text]
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_timing_derate\M}]
set file [open $output/constraints.sdc w]
puts $file [join $lines \n]
close $file
source $output/constraints.sdc
puts "sdf: constrained by $::env(TIMED_SDC), clocks [lmap clock [all_clocks] {get_name $clock}]"

# Check the parasitics cover the nets
report_parasitic_annotation

# Write the delays
# The SRAM checks come out one per bus bit, while the SRAM models check whole buses, so this file
# is rewritten with one check per bus before the run reads it.
write_sdf -divider . -digits 4 -include_typ -no_timestamp $output/abakan_fme_bits.sdf.part
file rename -force $output/abakan_fme_bits.sdf.part $output/abakan_fme_bits.sdf
puts "sdf: wrote $output/abakan_fme_bits.sdf"
