# The move of the port registers and their cones to the pins (port_registers.tcl) stacked the texture queue's
# entries into the west column and left global routing with overflow there (run R15); it runs only with PORT_MOVE=1.
# PORT_MOVE=outputs, the default, moves the texture request output register alone, with its muxes (output_registers.tcl).
# PORT_MOVE=0 leaves every register where the placer put it.
if {[info exists ::env(PORT_MOVE)] && $::env(PORT_MOVE) eq "outputs"} {
  source [file join [file dirname [info script]] output_registers.tcl]
} elseif {[info exists ::env(PORT_MOVE)] && $::env(PORT_MOVE) eq "1"} {
  source [file join [file dirname [info script]] port_registers.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
