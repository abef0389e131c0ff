set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width 8.0
set chain_limit 2000
set scan_out_buffer BUFx2_ASAP7_75t_R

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
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}
if {!$chains || ![llength $flops]} {
  error "scan chains: $chains chains for [llength $flops] flip-flops"
}
set longest [expr {([llength $flops] + $chains - 1) / $chains}]
if {$longest > $chain_limit} {
  error "scan chains: $longest flip-flops a chain, over $chain_limit"
}

# chain i takes band i from the bottom, and snakes through it in columns from west to east
set flops [lsort -real -index 2 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {[llength $flops] / $chains + ($chain < [llength $flops] % $chains)}]
  set band [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count

  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {int(floor($x / $column_width))}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set ordered [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

  set previous [port_net $block scan_in\[$chain\]]
  foreach entry $ordered {
    set inst [lindex $entry 0]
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
  set last [lindex $ordered end 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
  set port [odb::dbNet_create $block [$bterm getName]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
  $bterm connect $port
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan chains: chain $chain has $count flip-flops"
}
