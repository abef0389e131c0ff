set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width 8.0
set chain_limit 2000
set scan_out_buffer BUFx4_ASAP7_75t_R

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# scan flip-flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
# the level's own chains are those whose scan input drives nothing yet; the others reach partitions
set own {}
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend own $index
  }
}
set chains [llength $own]
if {!$chains || ![llength $flops]} {
  error "scan chains: $chains chains for [llength $flops] flip-flops"
}
set longest [expr {([llength $flops] + $chains - 1) / $chains}]
if {$longest > $chain_limit} {
  error "scan chains: $longest flip-flops a chain, over $chain_limit"
}

# flip-flops of a band in columns, snaking up and down each column, from one end of the band to the other
proc snake {flops column_width toward_east} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor($x / $column_width))}]
    if {!$toward_east} {
      set column [expr {-$column}]
    }
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}
}

proc port_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  expr {double([$box xCenter]) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# chain i takes band i from the bottom; with both ports on one edge it runs out along the band's lower half
# and back along its upper half, else from the west end to the east end
set core [$block getCoreArea]
set middle [expr {double([$core xCenter]) / $dbu}]
set flops [lsort -real -index 2 $flops]
set start 0
foreach chain $own {
  set count [expr {[llength $flops] / $chains + ([lsearch $own $chain] < [llength $flops] % $chains)}]
  set band [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count

  set in_east [expr {[port_x $block scan_in\[$chain\]] > $middle}]
  set out_east [expr {[port_x $block scan_out\[$chain\]] > $middle}]
  if {$in_east == $out_east} {
    set half [expr {$count / 2}]
    set ordered [concat [snake [lrange $band 0 [expr {$half - 1}]] $column_width [expr {!$in_east}]] \
                        [snake [lrange $band $half end] $column_width $in_east]]
  } else {
    set ordered [snake $band $column_width $out_east]
  }

  set previous [port_net $block scan_in\[$chain\]]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # the output port leaves its tie cell for a buffer behind the last flip-flop
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  set last [lindex $ordered end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
  set port [odb::dbNet_create $block [$bterm getName]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
  $bterm connect $port
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chains: chain $chain has $count flip-flops"
}
