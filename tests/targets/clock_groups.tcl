source [file join [file dirname [info script]] session.tcl]

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
file mkdir $out
set corner $::env(CORNER)

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "expected one clock, found [llength $clocks]"
}
set clock [lindex $clocks 0]

# The latency of a pin is taken midway between its early and late arrival, so the 5% derates cancel.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# registers
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  if {[string match ICG* [$cell name]]} continue
  dict set registers [get_full_name $pin] [expr {[string match fakeram* [$cell name]] ? "macro" : "flop"}]
}
if {![dict size $registers]} {
  error "no clocked register found"
}

# tree walk
# Every register is given the nearest clock gate above it, walking down from the clock port through buffers,
# inverters and gates. A register that the walk does not reach would be left out of the table, so it is an error.
set group_of {}
set tree_cells 0
set pending {}
foreach source [get_property $clock sources] {
  set port [[ord::get_db_block] findBTerm [get_full_name $source]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock source [get_full_name $source] is not a connected port"
  }
  lappend pending [list [get_nets [[$port getNet] getName]] ungated]
}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net group
  if {$net eq "NULL"} continue
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_load]} continue
    set name [get_full_name $load]
    if {[dict exists $registers $name]} {
      dict set group_of $name $group
      continue
    }
    set instance [$load instance]
    if {$instance eq "NULL"} continue
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} continue
    if {[string match ICG* [$cell name]]} {
      if {[$load port_name] eq "CLK"} {
        lappend pending [list [[get_pins [get_full_name $instance]/GCLK] net] [get_full_name $instance]]
      }
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      incr tree_cells
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend pending [list [$output net] $group]
      }
    }
  }
  $pins finish
}
if {!$tree_cells} {
  error "no clock tree: no buffer or inverter below [get_full_name $clock]'s source"
}
set missed {}
foreach name [dict keys $registers] {
  if {![dict exists $group_of $name]} {
    lappend missed $name
  }
}
if {[llength $missed]} {
  error "[llength $missed] registers not reached from the clock source, first [lindex $missed 0]"
}

# groups
set members {}
dict for {name group} $group_of {
  if {[dict get $registers $name] eq "macro"} {
    set group macros
  }
  dict lappend members $group $name
}
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
  error "no clock gate found"
}
foreach gate $gates {
  if {![dict exists $members [get_full_name $gate]]} {
    error "clock gate [get_full_name $gate] clocks no register"
  }
}

set rows {}
dict for {group names} $members {
  set values [lmap name $names {latency [get_pins $name]}]
  set lowest [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  if {$group in {ungated macros}} {
    set cell -
    set gate_clock -
  } else {
    set cell [get_property [get_cells $group] ref_name]
    set gate_clock [format %.1f [latency [get_pins $group/CLK]]]
  }
  lappend rows [list $group $cell [llength $names] $gate_clock $lowest $mean $highest [expr {$highest - $lowest}]]
}
set rows [lsort -real -decreasing -index 7 $rows]

puts [format "corner %s: %d registers, %d clock gates, %d buffers and inverters in the tree" \
  $corner [dict size $registers] [llength $gates] $tree_cells]
set gated [lsearch -all -inline -not -regexp $rows {^(ungated|macros) }]
set skews [lmap row $gated {lindex $row 7}]
set latest [lmap row $gated {lindex $row 6}]
puts [format "gate groups: skew min %.1f ps, max %.1f ps; latest register %.1f ps" \
  [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [tcl::mathfunc::max {*}$latest]]
puts [format "%-80s %-20s %5s %7s %7s %7s %7s %6s" group cell sinks gate_ps min_ps mean_ps max_ps skew_ps]
foreach row $rows {
  lassign $row group cell count gate_clock lowest mean highest skew
  if {$group in {ungated macros} || [incr shown] <= 20} {
    puts [format "%-80s %-20s %5d %7s %7.1f %7.1f %7.1f %6.1f" $group $cell $count $gate_clock $lowest $mean $highest $skew]
  }
}

set file [open [file join $out clock_groups_${corner}.tsv] w]
puts $file "group\tcell\tsinks\tgate_clk_ps\tmin_ps\tmean_ps\tmax_ps\tskew_ps"
foreach row $rows {
  lassign $row group cell count gate_clock lowest mean highest skew
  puts $file [format "%s\t%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $group $cell $count $gate_clock $lowest $mean $highest $skew]
}
close $file
