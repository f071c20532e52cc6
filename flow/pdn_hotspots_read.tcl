# Hot-spot list reader

# Read the hot spots of each list: tile box in um, rail, drops and cause, one a line after a header
proc read_hotspots {paths} {
  set spots {}
  foreach path $paths {
    lappend spots {*}[read_hotspot_list $path]
  }
  return $spots
}

proc read_hotspot_list {path} {
  if {[catch {open $path} handle]} {
    utl::error FLW 910 "hotspots: cannot read $path"
  }
  set spots {}
  while {[gets $handle header] >= 0 && [string match #* $header]} {
  }
  if {![string match x0_um* $header]} {
    utl::error FLW 911 "hotspots: $path has no header line"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] < 10} {
      utl::error FLW 912 "hotspots: cannot parse '$line'"
    }
    lappend spots $fields
  }
  close $handle
  return $spots
}
