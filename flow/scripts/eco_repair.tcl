source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

# parasitics of the routed wires
# The database holds no global routes, and the estimator refuses to mix its own values with these, so a net that
# the steps below change is timed without its wire (EST-0027) until the extraction after the route.
read_spef -corner slow $::eco_spef
read_spef -corner fast $::eco_spef

proc eco_route_report {label} {
  puts "eco route: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_route_report before

# cells and connections before the repairs
set block [ord::get_db_block]
proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [eco_net_signature $net]
}

remove_fillers
global_route -start_incremental

# clock sinks far from their leaf
repair_far_clock_sinks 30 15 15

# slew, capacitance, then setup and hold
# tex_req_ready's tree is left as it is: it crosses some 400 um from the south-west corner to the output register,
# and on R21 the repair spent over 1,000 iterations on its 494 endpoints without gain. Its input delay is eased
# by 200 ps for the setup repair only, so that the repair reaches the other endpoints.
repair_design_helper
set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports tex_req_ready]
repair_timing_helper -setup
set_input_delay {*}[at_mean_arrival clk] -max 650 [get_ports tex_req_ready]
repair_timing_helper -hold
eco_route_report "after repair"

# legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets beside the new and resized cells
# With only the changed nets stripped, the router stopped in its third pass on R23 with DRT-1231, a pin without
# access point on an unchanged register beside a new cell. Every net on a cell within 3 um of a new or resized
# cell is therefore stripped and routed again too.
set bin 5000
set bins [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
}
set beside [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - 3000}]
  set x1 [expr {[$box xMax] + 3000}]
  set y0 [expr {[$box yMin] - 3000}]
  set y1 [expr {[$box yMax] + 3000}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx $by"]} continue
      foreach other [dict get $bins "$bx $by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        dict set beside [$other getName] $other
      }
    }
  }
}
set beside_nets [dict create]
dict for {name inst} $beside {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set beside_nets [$net getName] $net
    }
  }
}
puts "eco route: [dict size $beside] cells beside new or resized cells, [dict size $beside_nets] nets on them"

# wires of the changed nets
# The detailed router keeps every wire it finds, so a net whose pins changed or moved is stripped of its old wire
# and routed again from its new guide.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [eco_net_signature $net]
      && ![dict exists $beside_nets $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco route: $changed nets to route again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
