source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# parasitics of the routed wires
# One set of extraction rules serves both corners.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

# detailed route
# Every signal net is routed again from the guides of the repair stage's global route. Kept wires did not serve:
# with the old wires in place and guides left on, the router's first pass reported 1.6 million violations a third
# of the way through and ran out of memory (R11, 46 GB); with the guides of the kept nets removed, the same.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared for the detailed route"
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITERATION)] && $::env(ECO_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: unrouted nets after the repair"
}

# The database is written before the extraction, which drops the router's patch wires: R12 wrote it after, and
# sign-off then found 33,143 minimum-area misses on M2.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

extract_routed 5_4_eco
puts "eco: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
