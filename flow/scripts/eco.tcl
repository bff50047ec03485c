source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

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

extract_routed 5_4_eco_before
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]

# clock gates that drive their registers without a tree
# The tree builder left some gated branches unbuffered, so that an ICGx1 drives its whole group of 32 registers: in
# R11 their clock pins saw 110 ps of slew at TT, against the 60 ps limit. Such a gate takes the ICGx4 footprint.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates_upsized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > 12} {
    $inst swapMaster $gate_master
    incr gates_upsized
  }
}
puts "eco: $gates_upsized clock gates that drive more than 12 registers directly take ICGx4"

# placement of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair on the routed wires
# Setup repair stops after 500 moves: on the queue head's enables, which it cannot mend, the tree stage's repair
# ran for over 1,400 moves without a gain (R11).
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -max_iterations 500
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_gate_cloning
set_dont_use $delay_cells

# Unchanged cells stay where they are: only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $before $name] eq $now} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose cells are new, resized or moved lose their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets rerouted"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
