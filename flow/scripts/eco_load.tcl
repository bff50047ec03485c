source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
