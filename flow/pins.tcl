# ports in the order of their target positions along one edge, spread evenly over a span of it
proc place_edge_pins {edge layer targets from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ordered [lsort -real -index 1 [lsort -dictionary -index 0 $targets]]
  set step [expr {($to - $from) / [llength $ordered]}]
  set position [expr {$from + $step / 2}]
  foreach target $ordered {
    set name [lindex $target 0]
    switch $edge {
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d on the %s edge, %s, %.3f um apart" [llength $ordered] $edge $layer $step]
}

# bits of a bus, lowest first
proc bus_bits {name} {
  set bits {}
  set prefix "$name\["
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list $port 0]
    } elseif {[string first $prefix $port] == 0} {
      lappend bits [list $port [string range $port [string length $prefix] end-1]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 1 $bits] {lindex $bit 0}]
}

proc check_pins_placed {} {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open]} {
    error "pins: [llength $open] ports not placed, such as [lrange $open 0 9]"
  }
}
