source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] tie_groups.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
source [file join [file dirname [info script]] place_checks.tcl]
