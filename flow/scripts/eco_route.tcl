source $::env(SCRIPTS_DIR)/load.tcl
# the repair's database, or the one that eco_access.tcl wrote after a pin without access point
set route_db [expr {[info exists ::env(ECO_ROUTE_DB)] ? $::env(ECO_ROUTE_DB) : "5_4_eco_repair.odb"}]
load_design $route_db 5_route.sdc

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
check_placement

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
