# After global placement

# Add the spare cells, then stitch the chains through every scan flop, spares included
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
