# The move of the port registers and their cones to the pins (port_registers.tcl) stacked the texture queue's
# entries into the west column and left global routing with overflow there (run R15); it runs only with PORT_MOVE=1.
if {[info exists ::env(PORT_MOVE)] && $::env(PORT_MOVE)} {
  source [file join [file dirname [info script]] port_registers.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
