# scan chains by clock leaf
# Shift paths between registers on different clock leaves need hold delay, and those on one leaf need none: in R12
# 8,200 of the tree stage's hold buffers sat on chain links across leaves. Once the tree is built, each chain keeps
# its registers and its last register, and its links are drawn again so that the registers of one leaf follow each
# other, leaves in the order in which the chain first reached them.
set block [ord::get_db_block]
set chains 16

# the next register of a chain, through any buffers that repair put on the link
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

set links_before 0
set links_after 0
set registers 0
for {set k 0} {$k < $chains} {incr k} {
  set net [$block findNet "scan_in_$k"]
  if {$net eq "NULL"} {
    error "scan: no net scan_in_$k"
  }
  set order {}
  set inst [chain_next $net]
  while {$inst ne "NULL"} {
    lappend order $inst
    set inst [chain_next [[$inst findITerm QN] getNet]]
  }
  if {[llength $order] < 2} {
    error "scan: chain $k has [llength $order] registers"
  }
  set last [lindex $order end]
  incr registers [llength $order]

  # leaves in first-reached order
  set leaves {}
  set members [dict create]
  foreach inst [lrange $order 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $inst
  }
  set new_order {}
  foreach leaf $leaves {
    lappend new_order {*}[dict get $members $leaf]
  }
  lappend new_order $last

  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $net
  set previous_leaf ""
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_after
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
  }
  set previous_leaf ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_before
    }
    set previous_leaf $leaf
  }
}
# buffers that served only the old links
set unloaded 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads [llength [$output getBTerms]]
  foreach iterm [$output getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr unloaded
  }
}
puts "scan: $unloaded buffers without a load removed"

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$registers != $flops} {
  error "scan: the chains hold $registers of $flops scan registers"
}
puts "scan: chain links across clock leaves, $links_before before and $links_after after"
