source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_route.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
check_placement

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
