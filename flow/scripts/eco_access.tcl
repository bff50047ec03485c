# pins without access point
# The ECO route can stop with DRT-1231 on a pin of a net that kept its wire (R23, R25: a register beside the
# repair's cells, untouched by it): the wires of its neighbours leave the router no way in. The wires of every net
# on that cell and on the cells within 1 um of it are taken out as well, and the route starts again from the
# database before it (flow.mk, flow-eco).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_DB) 5_route.sdc

set block [ord::get_db_block]
set reach 1000
set stripped [dict create]
global_route -start_incremental
# the names as the router writes them, brackets escaped as in the database: split, not read as a Tcl list
foreach pin [split [string trim $::env(ECO_ACCESS_PINS)]] {
  if {$pin eq ""} continue
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco access: no cell $inst_name for pin $pin"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set cells 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    incr cells
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $stripped [$net getName]]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set stripped [$net getName] 1
    }
  }
  puts "eco access: $pin, $cells cells within [expr {$reach / 1000.0}] um"
}
puts "eco access: [dict size $stripped] nets stripped"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_access.odb
