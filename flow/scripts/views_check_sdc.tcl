source [file dirname [info script]]/views.tcl
set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)

read_verilog $views/$design.v
link_design $design

# Patterns that match nothing come out as warnings while the SDC is read.
if {[info exists ::env(VIEWS_FLOW_SDC)]} {
  set ::clock_tree_built 1
  set constraints $::env(VIEWS_FLOW_SDC)
} else {
  set constraints $views/${design}_${mode}_$corner.sdc
}
sta::redirect_string_begin
read_sdc $constraints
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -line {^Warning.* not found} $messages]
read_spef $views/${design}_$corner.spef

proc worst {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set setup [worst -path_delay max]
set hold [worst -path_delay min]
if {[info exists ::env(VIEWS_FLOW_SDC)]} {
  puts "views-check: $mode at $corner with $constraints, setup $setup hold $hold"
  exit
}

puts "views-check: $mode at $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach side {max min} {
  puts "views-check: $side slack from inputs [worst -path_delay $side -from [all_inputs]],\
        to outputs [worst -path_delay $side -to [all_outputs]]"
}

# flow constraints on the same netlist
set flow [open $::env(VIEWS_FLOW_LOG)]
set found [regexp -line {^views-check: .* setup (\S+) hold (\S+)$} [read $flow] -> flow_setup flow_hold]
close $flow
if {!$found} {
  error "views-check: no figures of the flow's $mode SDC at $corner"
}
puts "views-check: setup $setup hold $hold ps, flow SDC setup $flow_setup hold $flow_hold ps"
foreach {side ours theirs} [list setup $setup $flow_setup hold $hold $flow_hold] {
  if {$ours eq "none" || $theirs eq "none" || abs($ours - $theirs) > 1.0} {
    error "views-check: the $mode SDC at $corner gives $side $ours ps against the flow SDC's $theirs ps"
  }
}

check_setup -verbose
set unconstrained 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  incr unconstrained [llength [lrange $error 1 end]]
}
puts "views-check: $unconstrained unconstrained endpoints, $unmatched unmatched patterns"
if {$unconstrained || $unmatched} {
  error "views-check: the $mode SDC at $corner leaves endpoints unconstrained or patterns unmatched"
}
