source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
