set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}
lassign [box_of u_bank2] array_left array_bottom
lassign [box_of u_bank1] - - array_right array_top
lassign [box_of u_bank0] west_left - west_right
lassign [box_of u_bank1] east_left - east_right

# lane l leaves both bank columns at the same offset, and its merge sits between them
proc lane_x {lane} {
  set offset [expr {($lane + 0.5) / 32.0}]
  set west [expr {$::west_left + $offset * ($::west_right - $::west_left)}]
  set east [expr {$::east_left + $offset * ($::east_right - $::east_left)}]
  expr {($west + $east) / 2}
}

# texel port, south edge under the bank array, each lane below its merge, so the port spans a partition's
# width centred between the columns
set south {}
foreach bus {tex_valid tex_last tex_credit} {
  lappend south [list $bus [lane_x 0]]
}
for {set lane 0} {$lane < 32} {incr lane} {
  lappend south [list tex_mask\[$lane\] [lane_x $lane]]
}
foreach port [bus_bits tex_data] {
  regexp {\[(\d+)\]} $port -> bit
  lappend south [list $port [lane_x [expr {$bit / 32}]]]
}
place_edge_pins south M5 $south [expr {($west_left + $east_left) / 2}] [expr {($west_right + $east_right) / 2}]

# request port, north edge above the tag column, whose lookup bus it feeds
set north {}
foreach bus {req_valid req_ready req_line_addr req_line_valid req_lane_valid req_lane_line req_lane_word req_policy} {
  foreach port [bus_bits $bus] {
    lappend north [list $port 0]
  }
}
place_edge_pins north M5 $north $left [expr {($west_left + $west_right) / 2}]

# fill and miss ports, west edge beside the north band
set band_bottom $array_top
set fill {}
foreach bus {fill_valid fill_id fill_data fill_credit} {
  foreach port [bus_bits $bus] {
    lappend fill [list $port 0]
  }
}
place_edge_pins west M4 $fill $band_bottom $top
set miss {}
foreach bus {miss_valid miss_ready miss_addr miss_id miss_policy} {
  foreach port [bus_bits $bus] {
    lappend miss [list $port 0]
  }
}
place_edge_pins west M6 $miss $band_bottom $top

# AXI4-Lite port, east edge beside the register block at the east end of the north band
set axi {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    lappend axi [list [$bterm getName] 0]
  }
}
place_edge_pins east M4 $axi $band_bottom $top

# clock, phase, reset and test, north edge at the midline beside the scheduler
set common {}
foreach bus {clk clk_axi_phase rst_n test_mode scan_en} {
  lappend common [list $bus 0]
}
set midline [expr {($west_right + $east_left) / 2}]
place_edge_pins north M5 $common [expr {$midline - 5.0}] [expr {$midline + 5.0}]

# scan ports of the partitions' chains on the die edge nearest the partition's pin; the top's own
# chains take fixed places south of the tag column, the same in both revisions. A bank partition's scan
# pins face a channel, and the repeaters at them stand in a band, so their ports go on a band's edge.
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
lassign $die_box die_left die_bottom die_right die_top
set own {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set partition_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    lappend own [list [$bterm getName] 0]
    continue
  }
  set box [$partition_pin getBBox]
  set x [expr {double([$box xCenter]) / $dbu}]
  set y [expr {double([$box yCenter]) / $dbu}]
  set gaps [list [list south [expr {$y - $die_bottom}]] [list north [expr {$die_top - $y}]]]
  if {[[[$partition_pin getInst] getMaster] getName] ne "tl1_bank"} {
    lappend gaps [list west [expr {$x - $die_left}]] [list east [expr {$die_right - $x}]]
  }
  switch [lindex [lsort -real -index 1 $gaps] 0 0] {
    west { place_pin -pin_name [$bterm getName] -layer M4 -location [list $die_left $y] -force_to_die_boundary }
    east { place_pin -pin_name [$bterm getName] -layer M4 -location [list $die_right $y] -force_to_die_boundary }
    south { place_pin -pin_name [$bterm getName] -layer M3 -location [list $x $die_bottom] -force_to_die_boundary }
    north { place_pin -pin_name [$bterm getName] -layer M3 -location [list $x $die_top] -force_to_die_boundary }
  }
}
place_edge_pins south M3 $own $left [expr {$array_left - 2.0}]

check_pins_placed
