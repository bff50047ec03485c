source [file dirname [info script]]/views.tcl
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# The hand-off SDC goes in without set_driving_cell, since write_timing_model counts the driving cell of the clock
# port into every arc, and the chip drives the clock from its own tree.
set source [open $views/${design}_func_$corner.sdc]
set sdc [open $session/${design}_liberty_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $session/${design}_liberty_$corner.sdc
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
