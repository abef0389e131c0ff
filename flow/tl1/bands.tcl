# the south band holds the lane merge and the last stage of the forward path: their registers and the logic
# that feeds them or the texel port; every other cell of the top goes to the north band
set south_registers {u_merge.* u_forward.south_* u_forward.u_south_gate.*}

# In the base top the scheduler's tex_credit register, in the north band, took the port's 340 ps budget and
# some 430 ps of wire across the block in one cycle and missed setup by 7 ps at SS, so there it stands in the
# south band beside its port and the long wire lies on its output side. The final top meets the path in the
# north band, and with the register moved its texel wires from u_bank1 came out of routing 223 ps late.
if {$::env(REV) eq "base"} {
  lappend south_registers u_scheduler.credit_input*
}
set south_wiring 25.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set array_bottom [$core yMax]
set array_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
    set array_top [expr {max($array_top, [$box yMax])}]
  }
}

proc band {block name x1 y1 x2 y2} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  return [odb::dbGroup_create $region $name]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match SDF* $master] || [string match ICG* $master]}
}

# the south registers, the texel port, and the logic cones that feed them
set pending {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    foreach pattern $south_registers {
      if {[string match $pattern [$inst getName]]} {
        lappend pending $inst
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match tex_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [$iterm getInst]
      }
    }
  }
}
set south {}
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $south $inst]} {
    continue
  }
  dict set south $inst 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![[$source getMaster] isBlock] && ![is_register $source]} {
        lappend pending $source
      }
    }
  }
}

# the partitions' lane buses come down into the south band and turn east or west to the lane merge; they do so
# in a strip above the band's cells, which a soft placement blockage keeps free of all but repair buffers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set south_strip [expr {round($south_wiring * $dbu)}]
set strip [odb::dbBlockage_create $block [$core xMin] [expr {$array_bottom - $south_strip}] [$core xMax] $array_bottom]
$strip setSoft

# The tag partition's keep-out as the rows west of it leave it: 0.5 um on its west side, and elsewhere the
# halo that the tap cell step kept clear. It is declared only now, after the power grid, whose straps in the
# channel east of the partition would otherwise stop at it.
set tag [$block findInst u_tag]
set tap_halo {5.5 0.5}
set keepout_west [expr {round(0.5 * $dbu)}]
set keepout_x [expr {round([lindex $tap_halo 0] * $dbu)}]
set keepout_y [expr {round([lindex $tap_halo 1] * $dbu)}]
odb::dbBox_create $tag $keepout_west $keepout_y $keepout_x $keepout_y

# a port beside the partition array (the tag partition's scan ports on the west edge) keeps its buffer in the
# rows west of the tag partition, next to the port; in the north band the buffer stood up to 212 um away
set side_rows {}
foreach row [$block getRows] {
  if {[string match west_strip_* [$row getName]]} {
    set box [$row getBBox]
    lappend side_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
}
set side_taken [placed_spans $block]
set side_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [$pin yCenter]
  if {$y <= $array_bottom || $y >= $array_top} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne [[ord::get_db] findMaster $port_buffer]} {
    error "bands: port [$bterm getName] beside the array has no buffer of its own"
  }
  set buffer [[lindex $iterms 0] getInst]
  set nearest [lsort -integer -index 0 [lmap row $side_rows {list [expr {abs([lindex $row 0] - $y)}] $row}]]
  set spot [free_spot [lmap entry $nearest {lindex $entry 1}] side_taken [$pin xCenter] [$buffer getMaster]]
  if {$spot eq ""} {
    error "bands: no row west of the tag partition for the buffer of [$bterm getName]"
  }
  $buffer setOrient [lindex $spot 2]
  $buffer setLocation {*}[lrange $spot 0 1]
  $buffer setPlacementStatus FIRM
  incr side_buffers
}
puts "bands: $side_buffers port buffers beside the array fixed west of the tag partition"

# cells that timing-driven placement adds belong to no region and need rows outside both, so the north
# region stops ten rows short of the core's edge
set spare [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set north_group [band $block north_band [$core xMin] $array_top [$core xMax] [expr {[$core yMax] - $spare}]]
set south_group [band $block south_band [$core xMin] [$core yMin] [$core xMax] $array_bottom]
set counts {north 0 south 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  if {[dict exists $south $inst]} {
    $south_group addInst $inst
    dict incr counts south
  } else {
    $north_group addInst $inst
    dict incr counts north
  }
}
puts "bands: [dict get $counts north] cells north, [dict get $counts south] south"

# a partition pin between the bank rows drives or takes a wire across a partition, and a repair buffer at it
# would land in the nearer band, across the array from the net's other cells for half the pins. Each such pin
# instead gets a repeater in the band of those cells, at the pin's x in the rows nearest the array, and repair
# leaves the wire between them alone. A port buffer already stands at its port, so its own place decides
# the band; the lower partitions' scan pins reach the south edge that way.
set repeater_in BUFx4_ASAP7_75t_R
set repeater_out BUFx12f_ASAP7_75t_R
# The upper partitions' 2,112 lane pins get their repeaters in the south band, where they filled the three
# rows under the lower partitions' own lane pins and global routing asked for up to 147% of the tracks
# there. Each south repeater keeps its own width free on either side, which spreads them over about nine rows.
set south_pad_sites 7
set db [ord::get_db]
set rows(south) {}
set rows(north) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set entry [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  if {[$box yMax] <= $array_bottom} {
    lappend rows(south) $entry
  } elseif {[$box yMin] >= $array_top} {
    lappend rows(north) $entry
  }
}
set rows(south) [lsort -integer -decreasing -index 0 $rows(south)]
set rows(north) [lsort -integer -increasing -index 0 $rows(north)]

# tap cells and port buffers already stand in those rows
set taken [placed_spans $block]

proc add_repeater {master spot name} {
  global block
  if {$spot eq ""} {
    error "bands: no row for the repeater $name"
  }
  set repeater [odb::dbInst_create $block $master $name]
  $repeater setOrient [lindex $spot 2]
  $repeater setLocation {*}[lrange $spot 0 1]
  $repeater setPlacementStatus FIRM
  return $repeater
}

# a fixed wire from a driver's pin to a load's pin
proc fixed_wire {name driver load} {
  global block
  set wire [odb::dbNet_create $block $name]
  $driver connect $wire
  $load connect $wire
  $wire setDoNotTouch 1
}

set wanted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tl1_bank"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set y [[$iterm getBBox] yCenter]
    if {$y <= $array_bottom + $dbu || $y >= $array_top - $dbu} {
      continue
    }
    set sides {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[[$cell getMaster] isBlock]} {
        lappend sides partition
      } elseif {[$cell isPlaced]} {
        lappend sides [expr {[[$cell getBBox] yCenter] < ($array_bottom + $array_top) / 2 ? "south" : "north"}]
      } else {
        lappend sides [expr {[dict exists $south $cell] ? "south" : "north"}]
      }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1 || $sides eq "partition"} {
      continue
    }
    lappend wanted [list [[$iterm getBBox] xCenter] $y $iterm $sides]
  }
}

set placed {north 0 south 0}
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry x y iterm side
  set net [$iterm getNet]
  set name [string map {[ _ ] _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
  $iterm disconnect
  if {[$iterm isOutputSignal]} {
    set master [$db findMaster $repeater_in]
    set pad [expr {$side eq "south" ? $south_pad_sites : 0}]
    set repeater [add_repeater $master [free_spot $rows($side) taken $x $master $pad] pin_repeater_$name]
    fixed_wire pin_wire_$name $iterm [$repeater findITerm A]
    [$repeater findITerm Y] connect $net
  } else {
    set master [$db findMaster $repeater_out]
    set repeater [add_repeater $master [free_spot $rows($side) taken $x $master] pin_repeater_$name]
    fixed_wire pin_wire_$name [$repeater findITerm Y] $iterm
    [$repeater findITerm A] connect $net
  }
  dict incr placed $side
}
puts "bands: repeaters of the pins between the bank rows, [dict get $placed north] north, [dict get $placed south] south"

# nets from band to band, each with a repeater in the channel fence, where global placement gives it its x
set channel_region [odb::dbRegion_create $block channel]
odb::dbBox_create $channel_region {*}[channel_box $block]
$channel_region setRegionType EXCLUSIVE
set channel_group [odb::dbGroup_create $channel_region channel]
set crossing 0
foreach entry [crossing_loads $block $array_bottom $array_top $south] {
  lassign $entry net far
  set repeater [channel_repeater $block [$db findMaster $channel_repeater] $net $far channel_repeater_$crossing]
  $channel_group addInst $repeater
  incr crossing
}
puts "bands: $crossing nets from band to band, each with a repeater in the channel"

# The fill register's clock gate takes fill_valid as its enable. The port's 465 ps budget and a gated tree
# of about 220 ps left some 70 ps for the enable's wire, and global placement put the gate and the register
# some 215 um from the port, which takes over 90 ps. Both are fixed at the west edge beside the fill ports,
# nearest the height that global placement gave each, so that the enable's wire and the gated tree are short.
set fill_register {u_fill.fill_held_* u_fill.u_fill_gate.*}
set fill_register_x 4.0

proc fix_fill_register {block} {
  global fill_register fill_register_x rows
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    foreach pattern $fill_register {
      if {[string match $pattern [$inst getName]]} {
        lappend cells [list [[$inst getBBox] yCenter] $inst]
        break
      }
    }
  }
  if {![llength $cells]} {
    error "bands: no cell of the fill register"
  }
  set x [expr {[[$block getCoreArea] xMin] + round($fill_register_x * $dbu)}]
  set spans [placed_spans $block [lmap entry $cells {lindex $entry 1}]]
  foreach entry [lsort -integer -index 0 $cells] {
    lassign $entry y inst
    set nearest [lsort -integer -index 0 [lmap row $rows(north) {list [expr {abs([lindex $row 0] - $y)}] $row}]]
    set spot [free_spot [lmap row $nearest {lindex $row 1}] spans $x [$inst getMaster]]
    if {$spot eq ""} {
      error "bands: no row at the west edge for [$inst getName]"
    }
    $inst setOrient [lindex $spot 2]
    $inst setLocation {*}[lrange $spot 0 1]
    $inst setPlacementStatus FIRM
  }
  puts "bands: [llength $cells] cells of the fill register fixed at the west edge"
}

# the fence's cells, the buffers that timing-driven placement gave the repeaters among them, and the fill register
proc after_global_placement {} {
  fix_channel_repeaters [ord::get_db_block] [$::channel_group getInsts]
  fix_fill_register [ord::get_db_block]
}
