source [file join [file dirname [info script]] tie_groups.tcl]
source [file join [file dirname [info script]] place_checks.tcl]
