source [file join [file dirname [info script]] eco_load.tcl]

# parasitics of the routed wires
# The extraction rewrites the wires and drops the router's patches, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
