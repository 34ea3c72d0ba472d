source [file join [file dirname [info script]] vt_cones.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
