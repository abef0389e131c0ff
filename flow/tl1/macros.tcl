# tag partition in the west column, bank partitions in a 2 x 2 array, bands north and south
set channel 5.0
set south_band 70.12
set macro_halo {5.5 0.5}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]

proc instance_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

set tags [instance_of tl1_tag]
set banks [instance_of tl1_bank]
if {[llength $tags] != 1 || [llength $banks] != 4} {
  error "macros: [llength $tags] tag and [llength $banks] bank partitions, expected 1 and 4"
}
set tag [lindex $tags 0 1]
set tag_width [expr {double([[$tag getMaster] getWidth]) / $dbu}]
set tag_height [expr {double([[$tag getMaster] getHeight]) / $dbu}]
set bank_width [expr {double([[[lindex $banks 0 1] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0 1] getMaster] getHeight]) / $dbu}]

# u_bank0 and u_bank1 in the upper row, u_bank2 and u_bank3 below them, all with pass pins north
set array_left [expr {$left + $channel + $tag_width + $channel}]
set array_bottom [expr {$bottom + $south_band}]
set array_top [expr {$array_bottom + 2 * $bank_height + $channel}]
foreach entry $banks {
  lassign $entry name inst
  if {![regexp {u_bank(\d)} $name -> index]} {
    error "macros: no bank index in $name"
  }
  set x [expr {$array_left + ($index % 2) * ($bank_width + $channel)}]
  set y [expr {$array_bottom + (1 - $index / 2) * ($bank_height + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# the tag's north edge lines up with the array's, next to the request register
place_macro -macro_name [$tag getName] -location [list [expr {$left + $channel}] [expr {$array_top - $tag_height}]] \
  -orientation R0
$tag setPlacementStatus FIRM

foreach entry [concat $tags $banks] {
  set box [[lindex $entry 1] getBBox]
  puts [format "macros: %s at %.3f %.3f" [lindex $entry 0] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
