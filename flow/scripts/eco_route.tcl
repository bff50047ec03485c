source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_route.sdc

# stored access points
# The router keeps the access points that the route stage stored, and a pin beside a cell that the repair added or
# resized can be left with none that still holds: the ECO routes of R23 and R25 stopped in the router's 2nd
# iteration with DRT-1231 on such pins. Every stored point is cleared, so that pin access runs afresh.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
check_placement

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
