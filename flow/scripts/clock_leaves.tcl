# leaf buffers at their registers
# The tree builder leaves the leaf buffer of some wide gate groups beside the gate, up to 40 um from its registers,
# and their clock pins then see over 100 ps of slew at TT (R12: 61 pins on 8 leaves). A leaf buffer more than 10 um
# from the centre of its registers moves to that centre, so that the long wire is the one into the buffer, which
# has a single load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    } else {
      set sinks {}
      break
    }
  }
  if {$driver eq "NULL" || [llength $sinks] == 0} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  lassign [$driver getLocation] driver_x driver_y
  if {hypot($x - $driver_x, $y - $driver_y) > 10 * $dbu} {
    $driver setLocation [expr {round($x)}] [expr {round($y)}]
    incr leaves_moved
  }
}
puts "cts: $leaves_moved leaf buffers moved to their registers"
