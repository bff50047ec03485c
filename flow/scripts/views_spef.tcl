source [file dirname [info script]]/views.tcl
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]

# The platform's extraction rules hold one set of values, so the corners' SPEF files are alike and their timing
# differs in the cells alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
