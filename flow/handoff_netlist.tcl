# Netlists of the final layout

read_db $::env(HANDOFF_ODB)

# Find the physical-only cells
# Fillers, decaps, taps and antenna diodes are the masters with no signal output.
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} {
    dict incr physical $name
    continue
  }
  set outputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {!$outputs && ![$master isBlock]} {
    dict set physical $name 1
  }
}
dict for {name count} $physical {
  puts "handoff: physical-only $name $count"
}

# Write the netlist with every cell and its supplies, then the logic alone
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_VERILOG)
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_VERILOG)
puts "handoff: wrote $::env(HANDOFF_PHYSICAL_VERILOG) and $::env(HANDOFF_VERILOG)"
