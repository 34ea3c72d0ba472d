source [file join [file dirname [info script]] operand_vt.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
