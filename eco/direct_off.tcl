# DIRECT_OFF in metal

set block [ord::get_db_block]

# Find the hold and load terms of a register loaded through an and-or
# Synthesis gives each such register D = (hold & Q) | (load & data), built as an AND-OR-invert
# and an inverter. The new bit copies its terms, and the pair that holds the source is the load.
proc load_terms {flop source} {
  set inverter [[eco_driver [eco_net $flop D]] getInst]

  # Look through the hold buffers that repair put in front of D
  while {[string match sg13g2_buf_* [[$inverter getMaster] getName]]} {
    set inverter [[eco_driver [eco_net $inverter A]] getInst]
  }
  if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    utl::error FLW 950 "eco: [$flop getName] is not loaded through an inverter"
  }
  set gate [[eco_driver [eco_net $inverter A]] getInst]
  if {[[$gate getMaster] getName] ne "sg13g2_a22oi_1"} {
    utl::error FLW 951 "eco: [$flop getName] is not loaded through an and-or"
  }
  set q [eco_net $flop Q]
  set pairs [list [list [eco_net $gate A1] [eco_net $gate A2]] [list [eco_net $gate B1] [eco_net $gate B2]]]
  set hold ""
  set load ""
  foreach pair $pairs {
    lassign $pair first second
    if {$first eq $q || $second eq $q} {
      set hold [expr {$first eq $q ? $second : $first}]
    } elseif {[from_source $first $source]} {
      set load $second
    } elseif {[from_source $second $source]} {
      set load $first
    }
  }
  if {$hold eq "" || $load eq ""} {
    utl::error FLW 952 "eco: no hold and load terms at [$flop getName]"
  }
  puts "eco: [$flop getName] holds on [$hold getName] and loads on [$load getName]"
  return [list $hold $load]
}

# Tell whether a net is the source, or a buffered copy of it
proc from_source {net source} {
  if {$net eq $source} {
    return 1
  }
  set driver [eco_driver $net]
  set inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [eco_net $inst A] eq $source} {
    return 1
  }
  return 0
}

# Build hold & Q | load & data from three NAND gates
proc and_or {flop hold load data anchors name} {
  set held [eco_spare sg13g2_nand2_1 spare_* $anchors]
  eco_join $held A $hold
  eco_join $held B [eco_net $flop Q]
  set loaded [eco_spare sg13g2_nand2_1 spare_* $anchors]
  eco_join $loaded A $load
  eco_join $loaded B $data
  set sum [eco_spare sg13g2_nand2_1 spare_* $anchors]
  eco_join $sum A [eco_output $held Y ${name}_held]
  eco_join $sum B [eco_output $loaded Y ${name}_loaded]
  eco_join $flop D [eco_output $sum Y ${name}_next]
}

# Base registers that the change reads
set data_hold [eco_inst {u_apb.data_hold\[0\]$_DFFE_PP_}]
set read_reg [eco_inst {u_apb.read_reg\[15\]$_DFFE_PP0P_}]
set fraction_reg [eco_inst {u_registers.fraction_reg\[8\]$_DFFE_PP0P_}]
set response_reg [eco_inst {u_registers.response_data_reg\[15\]$_DFF_P_}]
set write_hold [eco_inst {u_apb.write_hold$_DFFE_PP_}]
set mb_fraction [eco_inst {u_candidate.mb_fraction\[0\]$_DFF_PP0_}]
set finish_reg [eco_inst {u_candidate.finish_fwd_x\[0\]$_DFF_PP0_}]
set compares {}
foreach name {fwd_le_direct bwd_le_direct interp_le_direct} {
  lappend compares [eco_inst "u_candidate.$name\$_DFF_PP0_"]
}
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [eco_net [eco_inst "u_apb.address_hold\\\[$bit\\\]\$_DFFE_PP_"] Q]
}

# Buffer apb_pwdata[16] at its port
set pwdata_port [$block findBTerm {apb_pwdata[16]}]
if {$pwdata_port eq "NULL"} {
  utl::error FLW 953 "eco: no port apb_pwdata\[16\]"
}
set pwdata_net [$pwdata_port getNet]
if {$pwdata_net eq "NULL"} {
  set pwdata_net [odb::dbNet_create $block direct_off_pwdata]
  $pwdata_port connect $pwdata_net
}
set pwdata_buffer [eco_spare sg13g2_buf_4 spare_* [list $data_hold]]
eco_join $pwdata_buffer A $pwdata_net
set pwdata [eco_output $pwdata_buffer X direct_off_pwdata_buffered]

# Hold the bit on the APB side
# The APB cluster's flops are on the APB clock and reset; this register has no reset, like the
# rest of the held access, so its reset pin joins the tie of data_hold[0].
set direct_off_hold [eco_spare sg13g2_sdfrbpq_1 spare_apb_* [list $data_hold]]
eco_join $direct_off_hold RESET_B [eco_net $data_hold RESET_B]
lassign [load_terms $data_hold [[$block findBTerm {apb_pwdata[0]}] getNet]] hold load
and_or $direct_off_hold $hold $load $pwdata [list $data_hold] direct_off_hold

# Keep the bit in the register file
set direct_off_reg [eco_spare sg13g2_sdfrbpq_1 spare_* [list $fraction_reg] spare_apb_*]
lassign [load_terms $fraction_reg [eco_net [eco_inst {u_apb.data_hold\[8\]$_DFFE_PP_}] Q]] hold load
and_or $direct_off_reg $hold $load [eco_net $direct_off_hold Q] [list $fraction_reg] direct_off_reg
set direct_off [eco_net $direct_off_reg Q]

# Read it back in bit 16 of FRACTION
# The response register takes the read value only for a read, and FRACTION is address 0.
set write_net [eco_net $write_hold Q]
set low [eco_spare sg13g2_nor3_1 spare_* [list $response_reg]]
set middle [eco_spare sg13g2_nor3_1 spare_* [list $response_reg]]
set high [eco_spare sg13g2_nor3_1 spare_* [list $response_reg]]
foreach gate [list $low $middle $high] first {0 3 6} {
  eco_join $gate A [lindex $address $first]
  eco_join $gate B [lindex $address [expr {$first + 1}]]
  eco_join $gate C [lindex $address [expr {$first + 2}]]
}
set top [eco_spare sg13g2_nor2_1 spare_* [list $response_reg]]
eco_join $top A [lindex $address 9]
eco_join $top B $write_net
set decode [eco_spare sg13g2_nand3_1 spare_* [list $response_reg]]
eco_join $decode A [eco_output $low Y direct_off_address_low]
eco_join $decode B [eco_output $middle Y direct_off_address_middle]
eco_join $decode C [eco_output $high Y direct_off_address_high]
set qualify [eco_spare sg13g2_nand2_1 spare_* [list $response_reg]]
eco_join $qualify A [eco_output $top Y direct_off_read_top]
eco_join $qualify B $direct_off
set select [eco_spare sg13g2_nor2_1 spare_* [list $response_reg]]
eco_join $select A [eco_output $decode Y direct_off_read_address]
eco_join $select B [eco_output $qualify Y direct_off_read_bit]
set response_bit [eco_spare sg13g2_sdfrbpq_1 spare_* [list $response_reg] spare_apb_*]
eco_join $response_bit CLK [eco_net $response_reg CLK]
eco_join $response_bit RESET_B [eco_net $response_reg RESET_B]
eco_join $response_bit D [eco_output $select Y direct_off_response_next]

# Carry the read value across to the APB side
set read_bit [eco_spare sg13g2_sdfrbpq_1 spare_apb_* [list $read_reg]]
lassign [load_terms $read_reg [eco_net $response_reg Q]] hold load
and_or $read_bit $hold $load [eco_net $response_bit Q] [list $read_reg] direct_off_read

# Drive apb_prdata[16] from the new bit
# The port's tie cell stays in its place with its output left open.
set prdata_port [$block findBTerm {apb_prdata[16]}]
if {$prdata_port eq "NULL" || [$prdata_port getNet] eq "NULL"} {
  utl::error FLW 954 "eco: no net on port apb_prdata\[16\]"
}
set prdata_net [$prdata_port getNet]
set prdata_tie [eco_driver $prdata_net]
dict set ::eco_touched [$prdata_net getName] 1
lappend ::eco_log [format "%-28s %-8s %s" [[$prdata_tie getInst] getName] [[$prdata_tie getMTerm] getName] "(open)"]
$prdata_tie disconnect
set prdata_buffer [eco_spare sg13g2_buf_4 spare_* [list $read_reg]]
eco_join $prdata_buffer A [eco_net $read_bit Q]
eco_join $prdata_buffer X $prdata_net

# Sample the bit at the MB start and carry it to the decision
set mb_bit [eco_spare sg13g2_sdfrbpq_1 spare_* [list $mb_fraction] spare_apb_*]
eco_join $mb_bit CLK [eco_net $mb_fraction CLK]
eco_join $mb_bit D $direct_off
set finish_bit [eco_spare sg13g2_sdfrbpq_1 spare_* [list $finish_reg] spare_apb_*]
eco_join $finish_bit CLK [eco_net $finish_reg CLK]
eco_join $finish_bit D [eco_net $mb_bit Q]
set finish_off [eco_net $finish_bit Q]

# Let the bit win each comparison with the direct cost
foreach compare $compares {
  set gate [eco_spare sg13g2_or2_1 spare_* [list $compare]]
  set name [string map {u_candidate. {} $_DFF_PP0_ {}} [$compare getName]]
  eco_join $gate A [eco_net $compare D]
  eco_join $gate B $finish_off
  eco_join $compare D [eco_output $gate X direct_off_$name]
}

# Report the registers of the change
foreach {register inst} [list u_apb.direct_off_hold $direct_off_hold u_apb.read_reg\[16\] $read_bit \
    u_registers.direct_off_reg $direct_off_reg u_registers.response_data_reg\[16\] $response_bit \
    u_candidate.mb_direct_off $mb_bit u_candidate.finish_direct_off $finish_bit] {
  puts "eco: register $register is [$inst getName]"
}
