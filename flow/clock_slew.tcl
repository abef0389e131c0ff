source flow/platform.tcl

# the mode's constraints at TT, where the clock pin slew limit stands, on the built tree with the sign-off
# extraction's parasitics
set level $::env(LEVEL)
set mode $::env(STAGE_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
foreach lib [concat $cell_libs(TT) $macro_libs] {
  read_liberty $lib
}
foreach view $::env(PARTITION_VIEWS) {
  read_liberty ${view}_TT.lib
}
read_db $::env(STAGE_IN)
read_spef $::env(STAGE_SPEF)
set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# every clock pin of a register or clock gate over the limit, with its slew in ps; a partition's clock pin feeds
# its own tree, whose latency the partition's view gives for that slew
set block [ord::get_db_block]
set clock_ports {}
set pins [open $::env(STAGE_OUT) w]
set count 0
set checked 0
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {![dict exists $clock_ports $master_name]} {
    set ports {}
    set cell [get_lib_cells -quiet $master_name]
    if {[llength $cell] && ([get_property $cell is_sequential] || [get_property $cell is_clock_gate])} {
      foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_clock]} {
          lappend ports [get_property $port name]
        }
      }
    }
    dict set clock_ports $master_name $ports
  }
  foreach port [dict get $clock_ports $master_name] {
    set name [$inst getName]/$port
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      error "clock slew: no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock slew: no slew at $name"
    }
    incr checked
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      puts $pins "$name [format %.2f $slew]"
      incr count
    }
  }
}
close $pins
puts [format "clock slew: %s, %d of %d clock pins over %s ps at TT, worst %.1f ps" $mode $count $checked $limit $worst]
