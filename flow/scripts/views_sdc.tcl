source [file dirname [info script]]/views.tcl
read_db $::env(VIEWS_DB)
set design [[ord::get_db_block] getName]
set mode $::env(VIEWS_MODE)

# flow constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
# The SDC's loads are timed wrongly until the parasitics are read after them.
read_spef $views/${design}_$corner.spef

puts "views: $mode at $corner with the flow's constraints"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set arrival [mean_clock_arrival clk]
puts [format "views: mean clock arrival %.1f ps" $arrival]

# numeric port delays
# The flow's port delays refer to the register nearest the mean arrival, a pin that a chip netlist does not know. The
# hand-off SDC adds the mean arrival to every input delay and takes it from every output delay instead.
set written $session/${design}_${mode}_$corner.written.sdc
write_sdc -no_timestamp $written
set source [open $written]
set sdc [open $views/${design}_${mode}_$corner.sdc w]
set replaced 0
while {[gets $source line] >= 0} {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> command \
        direction delay options ports]} {
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set line [format "%s %.4f %s%s" $command [expr {$delay + $sign * $arrival}] $options $ports]
    incr replaced
  } elseif {[string match {*-reference_pin*} $line]} {
    error "views: unexpected reference pin in: $line"
  }
  puts $sdc $line
  if {$line eq "current_design $design"} {
    puts $sdc [format "# port delays include the mean clock arrival at the registers, %.1f ps at the %s corner" \
                 $arrival $corner]
  }
}
close $source
close $sdc
file delete $written
puts "views: $replaced port delays made numeric"
