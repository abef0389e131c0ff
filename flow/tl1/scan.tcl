# the top's own scan ports move beside the ends of their chains, on the nearest die edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc end_flop {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match scan_out_buffer* [$inst getName]]} {
      if {($direction eq "load" && [$iterm isInputSignal]) || ($direction eq "driver" && [$iterm isOutputSignal])} {
        return $inst
      }
    }
  }
  return ""
}

foreach chain $own {
  foreach {port direction} [list scan_in\[$chain\] load scan_out\[$chain\] driver] {
    set inst [end_flop [[$block findBTerm $port] getNet] $direction]
    set box [$inst getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set edge [expr {$y - $die_bottom < $die_top - $y ? $die_bottom : $die_top}]
    place_pin -pin_name $port -layer M3 -location [list $x $edge] -force_to_die_boundary
  }
}
