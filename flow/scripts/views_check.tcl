set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "views-check: $design.lef holds no macro $design"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views-check: %s is %.3f by %.3f um, class %s" $design [expr {double($width) / $micron}] \
        [expr {double($height) / $micron}] [$master getType]]

# pins by edge and layer
set failed 0
set edges {}
set signals {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    puts "views-check: supply pin [$term getName] with shapes $layers"
    continue
  }
  lappend signals [$term getName]
  set placed 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set edge [expr {[$box yMax] == $height ? "north" : [$box yMin] == 0 ? "south" :
                      [$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : ""}]
      if {$edge ne ""} {
        dict incr edges "$edge [[$box getTechLayer] getName]"
        set placed 1
      }
    }
  }
  if {!$placed} {
    puts "views-check: pin [$term getName] is on no edge"
    incr failed
  }
}
dict for {key count} $edges {
  puts "views-check: $count pins on the $key"
}

# blockages
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
puts "views-check: [llength [$master getObstructions]] blockages, outline blocked on $blocked"
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7} || [llength [$master getObstructions]] != 7} {
  puts "views-check: the blockages are not M1 to M7 over the outline"
  incr failed
}

# timing models
foreach corner {slow typical fast} {
  read_liberty $views/${design}_$corner.lib
  set cell [get_lib_cells ${design}_$corner/$design]
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
      lappend ports [get_name $port]
    }
  }
  set roles {}
  foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
    dict incr roles [$arc role]
  }
  puts "views-check: ${design}_$corner has [llength $ports] ports, arcs $roles"
  set missing [lmap name $signals {
    if {$name in $ports} continue
    set name
  }]
  set extra [lmap name $ports {
    if {$name in $signals || $name in $supplies} continue
    set name
  }]
  if {[llength $missing] || [llength $extra]} {
    puts "views-check: ${design}_$corner lacks [llength $missing] of the abstract's signal pins and has\
          [llength $extra] ports that the abstract lacks"
    incr failed
  }
}

if {$failed} {
  error "views-check: $failed faults in the abstract and timing models"
}
