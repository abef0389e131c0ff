# the south band holds the lane merge and the last stage of the forward path: their registers and the logic
# that feeds them or the texel port; every other cell of the top goes to the north band
set south_registers {u_merge.* u_forward.south_* u_forward.u_south_gate.*}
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
