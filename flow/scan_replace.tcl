# Scan flip-flops

# Swap each flip-flop for its scan twin by odb. The flops are rebuilt here, after the
# floorplan and before the grid, because scan_replace crashes on this kit once the grid exists.
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set block [ord::get_db_block]
set db [ord::get_db]

# Find the shift enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan: no net scan_en"
}

# Rebuild every plain flop as a scan flop
# SCD takes the flop's own Q until stitching, so that the flop holds its value in shift.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}__q"]
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [$q getNet]
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# Check that every register scans
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    puts "scan: no scan twin for [$inst getName] ($master)"
    incr unscanned
  }
}
puts "scan: $swapped flops made scan flops, $unscanned left"
if {$unscanned} {
  utl::error FLW 911 "scan: $unscanned registers cannot scan"
}
