# port registers free again for the legalizer
foreach inst $::port_register_insts {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch.tcl]
