# After global placement

# Move the interpolators' stragglers north of the current-MB row
source [file join [file dirname [info script]] interp_north.tcl]

# Add the spare cells, then stitch the chains through every scan flop, spares included
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
