# clock sinks far from the buffer that drives them: for each leaf buffer of the tree (clkbuf_leaf_* on the
# register tree, clkbuf_*__f_* below a clock gate), the Manhattan distance from the buffer to each register it clocks;
# a report, not a check
# usage: LEAF_DB=path openroad -no_init -threads 1 -exit tests/targets/leaf_distance.tcl
read_db $::env(LEAF_DB)
set block [ord::get_db_block]
set far 0; set farnets 0; set sinks 0; set leafs 0
set worst {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![string match clkbuf_leaf_* $n] && ![string match *clkbuf_*__f_* $n]} continue
  set y [$inst findITerm Y]
  if {$y eq "NULL"} continue
  set net [$y getNet]
  if {$net eq "NULL"} continue
  incr leafs
  set b [$inst getBBox]; set bx [$b xMin]; set by [$b yMin]
  set nf 0
  foreach it [$net getITerms] {
    set i [$it getInst]
    if {$i eq $inst || ![[$i getMaster] isSequential]} continue
    incr sinks
    set ib [$i getBBox]
    set d [expr {(abs([$ib xMin]-$bx)+abs([$ib yMin]-$by))/1000.0}]
    if {$d > 30} { incr far; incr nf; lappend worst [list $d [$i getName] $n] }
  }
  if {$nf} { incr farnets }
}
puts "leaf nets $leafs, sinks $sinks, sinks over 30 um from their leaf buffer $far on $farnets nets"
foreach w [lrange [lsort -real -decreasing -index 0 $worst] 0 14] { puts "  $w" }
set tr 0
foreach w $worst { if {[string match u_tex_return* [lindex $w 1]]} { incr tr } }
puts "of them in u_tex_return: $tr"
