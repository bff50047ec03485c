# far clock sinks
# The tree builder leaves some registers far from the leaf buffer that drives them, up to 68 um where the other
# loads of the leaf are within 8 um, and their clock then comes late and slow. Each register more than 30 um from
# its leaf is moved to the nearest leaf under the same clock gate (or the same ungated tree) whose output arrives
# within 15 ps of its own leaf's. Registers with no such leaf within 15 um get a copy of their leaf, placed at
# their centre and driven from the leaf's input, so that the long wire is one level up, where the drive is strong.
proc clock_sink_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock gate or port at the top of a buffered branch
proc clock_sink_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [clock_sink_driver $net]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return unknown
}

# Standard-cell registers and gates only. An SRAM is measured from its origin, tens of um from its clock pin, so
# the eight upper SRAMs went onto copies of their branch buffer at their origin (R25's ECO); moved so at the tree,
# they missed hold at their write data by 379 ps at global route.
proc clock_sink_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [$master isSequential]}]
}

proc clock_sink_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / 1000.0}]
}

proc clock_sink_arrival {inst} {
  return [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
}

# clock nets driven by a buffer, each as {net driver_iterm buffer}
proc clock_buffer_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_sink_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found [list $net $driver $inst]
  }
  return $found
}

proc repair_far_clock_sinks {limit reach window} {
  set block [ord::get_db_block]

  # leaf buffers by branch
  set leaves [dict create]
  foreach item [clock_buffer_nets] {
    lassign $item net driver inst
    set registers 0
    foreach iterm [$net getITerms] {
      if {[clock_sink_register [$iterm getInst]]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    dict lappend leaves [clock_sink_root [[$inst findITerm A] getNet]] $inst
  }

  set moved 0
  set copies 0
  set far 0
  dict for {root insts} $leaves {
    foreach leaf $insts {
      set net [[$leaf findITerm Y] getNet]
      lassign [$leaf getLocation] leaf_x leaf_y
      set arrival [clock_sink_arrival $leaf]
      set stranded {}
      foreach iterm [$net getITerms] {
        set register [$iterm getInst]
        if {$register eq $leaf || ![clock_sink_register $register]} continue
        lassign [$register getLocation] x y
        if {[clock_sink_distance $leaf $x $y] <= $limit} continue
        incr far

        set best NULL
        set best_distance $reach
        foreach other $insts {
          if {$other eq $leaf} continue
          set distance [clock_sink_distance $other $x $y]
          if {$distance >= $best_distance} continue
          if {abs([clock_sink_arrival $other] - $arrival) > $window} continue
          set best $other
          set best_distance $distance
        }
        if {$best ne "NULL"} {
          $iterm disconnect
          $iterm connect [[$best findITerm Y] getNet]
          incr moved
        } else {
          lappend stranded $iterm
        }
      }

      # a copy of the leaf for each group of stranded registers
      while {[llength $stranded] > 0} {
        set first [lindex $stranded 0]
        lassign [[$first getInst] getLocation] x0 y0
        set group {}
        set rest {}
        foreach iterm $stranded {
          lassign [[$iterm getInst] getLocation] x y
          if {(abs($x - $x0) + abs($y - $y0)) / 1000.0 <= $reach} {
            lappend group $iterm
          } else {
            lappend rest $iterm
          }
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set name "[$leaf getName]_far$copies"
        set copy [odb::dbInst_create $block [$leaf getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_clk]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$leaf findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr moved [llength $group]
        incr copies
        set stranded $rest
      }
    }
  }
  puts "clock sinks: $far registers over $limit um from their leaf, $moved moved, $copies leaf copies"
  return [list $far $moved $copies]
}

# long clock wires
# A clock buffer more than limit um from the buffer that drives it, whose input slews by more than slew_limit ps at
# some corner, gets a buffer of its own kind half way, so that neither half carries the whole wire. It is meant
# for the routed parasitics, with a bound near the limit of 320 ps: on R29's route one clock buffer input was over
# it (clkbuf_leaf_102_clk/A, 80 um from delaybuf_52_clk), where on placement parasitics 34 buffers of the trunk
# over 50 um from their driver read over 250 ps at the slow corner.
proc repair_long_clock_wires {limit slew_limit} {
  set block [ord::get_db_block]
  set far {}
  foreach item [clock_buffer_nets] {
    lassign $item net driver inst
    foreach load [$net getITerms] {
      if {$load eq $driver} continue
      set sink [$load getInst]
      if {![string match BUF* [[$sink getMaster] getName]]} continue
      lassign [$sink getLocation] x1 y1
      set slew [get_property [sta::find_pin [$sink getName]/A] slew_max]
      if {[clock_sink_distance $inst $x1 $y1] > $limit && $slew > $slew_limit} {
        lappend far [list $net $inst $load]
      }
    }
  }
  foreach item $far {
    lassign $item net inst load
    set sink [$load getInst]
    lassign [$inst getLocation] x0 y0
    lassign [$sink getLocation] x1 y1
    set name "[$sink getName]_half"
    set half [odb::dbInst_create $block [$sink getMaster] $name]
    set half_net [odb::dbNet_create $block ${name}_clk]
    $half_net setSigType CLOCK
    $load disconnect
    [$half findITerm A] connect $net
    [$half findITerm Y] connect $half_net
    $load connect $half_net
    $half setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $half setPlacementStatus PLACED
    puts "clock wires: [$net getName] [format %.1f [clock_sink_distance $inst $x1 $y1]] um, $name added"
  }
  puts "clock wires: [llength $far] buffers on clock wires over $limit um and $slew_limit ps"
  return [llength $far]
}
