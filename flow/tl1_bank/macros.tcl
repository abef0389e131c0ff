# eight data banks in one row across the middle, pairs facing each other across a pin channel
set pin_channel 6.0
# the read registers and the texel select south of the row hold about 70% of the cells
set row_bottom 35.1
set macro_halo {1.0 2.0}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)} [$inst getName] -> index]} {
    error "macros: no bank index in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "macros: [llength $banks] data banks, expected 8"
}

set master [[lindex $banks 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set row_width [expr {8 * $macro_width + 4 * $pin_channel}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set row_left [expr {$core_left + ($core_width - $row_width) / 2}]
set row_y [expr {double([$core yMin]) / $dbu + $row_bottom}]

# bank 2s is mirrored so that its pins face those of bank 2s+1, the other half of sector s
foreach entry $banks {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set x [expr {$row_left + $pair * (2 * $macro_width + $pin_channel)}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $macro_width + $pin_channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: bank %d %s at %.3f %.3f %s" $index [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
}
