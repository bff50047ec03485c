source [file dirname [info script]]/views.tcl
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# abstract
# write_abstract_lef blocks every occupied layer over the whole outline, implants, M8 and M9 included. The chip
# routes no signal over the block and keeps M8 and M9 for its grid, so the abstract blocks M1 to M7 alone and gives
# the block's own M8 straps as part of their supply pins.
set written $session/$design.written.lef
write_abstract_lef -bloat_occupied_layers $written

set outline [$block getDieArea]
set box [lmap value [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] {
  expr {double($value) / $micron}
}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      dict lappend straps [$net getName] [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
        expr {double($value) / $micron}
      }]
    }
  }
}

set source [open $written]
set lef [open $views/$design.lef w]
set pin ""
set obstruction 0
while {[gets $source line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set added 0
  }
  if {$line eq "    END" && [dict exists $straps $pin] && !$added} {
    puts $lef "      LAYER M8 ;"
    foreach rect [dict get $straps $pin] {
      puts $lef "        RECT  [join $rect] ;"
    }
    set added 1
  }
  if {$line eq "  OBS"} {
    set obstruction 1
    puts $lef $line
    for {set level 1} {$level <= 7} {incr level} {
      puts $lef "    LAYER [[$tech findRoutingLayer $level] getName] ;"
      puts $lef "     RECT  [join $box] ;"
    }
    continue
  }
  if {$obstruction} {
    if {$line eq "  END"} {
      set obstruction 0
    } else {
      continue
    }
  }
  puts $lef $line
}
close $source
close $lef
file delete $written

# netlist without the physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
