# two columns of tag RAMs facing a central logic column, FIFO register files across its north end
set fifo_top_margin 12.0
set fifo_gap 4.0
set column_gap 1.0
# the lowest pin of a tag RAM lies 48 nm above its lower edge, inside the 72 nm that M4 keeps from the wide
# obstruction of an abutting RAM, so the RAMs of a column stand three M4 tracks apart
set ram_gap 0.144
set macro_halo {2.0 1.0}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

set tag_rams {}
set fifo_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {g_copy\\?\[(\d+)\\?\]\.g_word\\?\[(\d+)} [$inst getName] -> copy word]} {
      error "macros: no copy and word in [$inst getName]"
    }
    lappend tag_rams [list [expr {4 * $copy + $word}] $copy $inst]
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {g_ram\\?\[(\d+)} [$inst getName] -> index]} {
      error "macros: no index in [$inst getName]"
    }
    lappend fifo_rams [list $index $inst]
  }
}
if {[llength $tag_rams] != 16 || [llength $fifo_rams] != 5} {
  error "macros: [llength $tag_rams] tag RAMs and [llength $fifo_rams] FIFO RAMs, expected 16 and 5"
}

# FIFO register files in a row, pins to the west, below a band for the head register
set fifo_master [[lindex $fifo_rams 0 1] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set row_width [expr {5 * $fifo_width + 4 * $fifo_gap}]
set x [expr {($left + $right + $fifo_gap - $row_width) / 2}]
set fifo_bottom [expr {$top - $fifo_top_margin - $fifo_height}]
foreach entry [lsort -integer -index 0 $fifo_rams] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $fifo_bottom] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + $fifo_width + $fifo_gap}]
}

# copies 0 and 1 down the west edge, mirrored to face east; copies 2 and 3 down the east edge
set ram_master [[lindex $tag_rams 0 2] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
foreach entry [lsort -integer -index 0 $tag_rams] {
  lassign $entry index copy inst
  set slot [expr {$index % 8}]
  set y [expr {$fifo_bottom - $column_gap - ($slot + 1) * $ram_height - $slot * $ram_gap}]
  if {$copy < 2} {
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$right - $ram_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
