# hold buffers of a database by class: scan shift paths (the chain ends at a scan input), port inputs (the chain
# starts at an input port), macro pins, and the rest
# usage: HOLD_DB=path openroad -no_init -threads 1 -exit tests/targets/hold_buffers.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# loads at the end of a chain of hold buffers
proc chain_loads {inst} {
  set loads {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# driver at the start of a chain
proc chain_source {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return port
        }
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_hold_buffer $driver]} {
      return cell
    }
    set net [input_net $driver]
  }
  return none
}

set counts [dict create scan 0 port 0 macro 0 other 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set class other
  set loads [chain_loads $inst]
  set scan 0
  set macro 0
  foreach load $loads {
    if {[string match *dbITerm* $load]} {
      if {[[$load getMTerm] getName] eq "SI"} {
        set scan 1
      }
      if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
        set macro 1
      }
    }
  }
  if {[chain_source $inst] eq "port"} {
    set class port
  } elseif {$scan && [llength $loads] == 1} {
    set class scan
  } elseif {$macro} {
    set class macro
  }
  dict incr counts $class
}
if {$total == 0} {
  puts "hold buffers: none found, named hold*"
  exit 1
}
puts "hold buffers: $total"
dict for {class count} $counts {
  puts [format "  %-6s %6d" $class $count]
}
