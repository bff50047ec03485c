source [file join [file dirname [info script]] geometry.tcl]

# port registers beside their pins
# The first and last register stage of every interface is found from its ports through the logic between them,
# and moved beside its pins once the global placer is done, so that the paths with a port budget are short and
# have room for hold delay. The detailed placer legalizes them, unfenced. Held in place during global placement
# instead, they left the placer's timing-driven repair running for over 25 minutes on long wires to the edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set search_depth 4

proc port_register_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"}]
}

# registers reached from a port, forwards from an input and backwards from an output, and the cells between
# that serve the port alone: all of whose inputs come from the port or from such cells (an input), or all of whose
# loads are the port or such cells (an output)
proc port_register_search {bterm depth} {
  set found {}
  set visited [dict create]
  set own [dict create]
  set port_net [$bterm getNet]
  set nets [list $port_net]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getId]]} continue
        dict set visited [$inst getId] 1
        if {[port_register_is_flop $inst]} {
          lappend found $inst
          continue
        }
        if {[[$inst getMaster] getType] eq "BLOCK" || [[$inst getMaster] isSequential]} continue
        set alone 1
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
          if {$forward == [$other isOutputSignal]} {
            lappend next $other_net
          } elseif {$other_net ne $port_net} {
            foreach pin [$other_net getITerms] {
              if {$forward == [$pin isOutputSignal] || (!$forward && [$pin isInputSignal])} {
                if {[$pin getInst] ne $inst && ![dict exists $own [[$pin getInst] getId]]} {
                  set alone 0
                }
              }
            }
          }
        }
        if {$alone} {
          dict set own [$inst getId] 1
          lappend found $inst
        }
      }
    }
    set nets $next
  }
  return $found
}

# pin centre of every interface port
set ports_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(tex|alu|op)_} $name]} continue
  if {[$bterm getNet] eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $::floorplan::core_left} {
    set edge west
  } elseif {$y > $::floorplan::core_top} {
    set edge north
  } else {
    set edge south
  }
  foreach inst [port_register_search $bterm $search_depth] {
    dict lappend ports_of [$inst getName] [list $x $y $edge]
  }
}

# target of each register
# A register on several ports goes to the centre of their pins, and one whose ports lie on different edges stays
# where the placer puts it. Registers that share a place are stacked inwards
# from the edge, one cell pitch apart, and the legalizer spreads them along it.
set step 1.4
set taken [dict create]
set moved 0
dict for {name pins} $ports_of {
  set inst [$block findInst $name]
  set edges [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  if {[llength $edges] > 1} continue
  set edge [lindex $edges 0]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 0]}]
    set sum_y [expr {$sum_y + [lindex $pin 1]}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set key [format "%.1f %.1f" $x $y]
  set k [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
  dict set taken $key [expr {$k + 1}]
  set inset [expr {1.0 + $k * $step}]
  if {$edge eq "west"} {
    set x [expr {$::floorplan::core_left + $inset}]
  } elseif {$edge eq "north"} {
    set y [expr {$::floorplan::core_top - $inset / 2.0}]
  } else {
    set y [expr {$::floorplan::core_bottom + $inset / 2.0}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
puts "port registers: $moved moved beside their pins"
