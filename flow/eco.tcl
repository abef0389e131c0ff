# setup at SS and hold at FF on the sign-off command's parasitics of the routed database: cells sized or
# buffered on the late paths, delay buffers ahead of each hold end under the margin in some mode, and the nets
# that change routed again
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/tree_constraints.tcl
read_spef $::env(ECO_SPEF)
set margin $::env(HOLD_MARGIN)
set setup_margin_eco $::env(SETUP_MARGIN)
set hold_buffer BUFx2_ASAP7_75t_R
set buffer_delay 6.0
set most_buffers 4

# the worst slack of each hold end over the modes
set worst {}
foreach list $::env(HOLD_ENDS) {
  set file [open $list]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line pin slack
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  close $file
}

# pins over their slew limit at SS, where a wire across a partition found its way on the lower layers
set slow_pins {}
sta::with_output_to_variable violators {report_check_types -max_slew -violators}
foreach line [split $violators \n] {
  if {[string first VIOLATED $line] < 0} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    error "ECO: unparsed slew report line: $line"
  }
  lappend slow_pins $name
}
set slow_pins [lsort -unique $slow_pins]

# clock pins over their slew limit at TT in some mode
set slow_clock_pins {}
foreach list $::env(CLOCK_SLEW) {
  set file [open $list]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line pin slew
    if {![dict exists $slow_clock_pins $pin] || $slew > [dict get $slow_clock_pins $pin]} {
      dict set slow_clock_pins $pin $slew
    }
  }
  close $file
}

# with nothing to mend, the routed database passes unchanged
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set late [sta::worst_slack -max]
puts [format "ECO: setup %.1f ps at SS, %d pins over their slew limit, %d clock pins over theirs at TT, %d hold ends under %s ps at FF" \
  $late [llength $slow_pins] [dict size $slow_clock_pins] [dict size $worst] $margin]
if {$late >= $setup_margin_eco && ![dict size $worst] && ![llength $slow_pins] && ![dict size $slow_clock_pins]} {
  close [open $report_dir/$stage.drc.rpt w]
  return
}

# every net whose wires the changes touch is routed again
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# a slow clock pin hangs on a long wire from its buffer, which gets a repeater of the buffer's own size halfway.
# the register is then clocked somewhat later, which setup repair below sees but the hold list, made before, does not
set touched {}
dict for {name slew} $slow_clock_pins {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "ECO: $name is not an instance's pin"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![get_property [get_lib_cells [[[$driver getInst] getMaster] getName]] is_buffer]} {
    error "ECO: clock pin $name is not driven by a buffer"
  }
  set from [[$driver getInst] getBBox]
  set to [$iterm getBBox]
  set middle [list [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $dbu}] [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $dbu}]]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins [sta::find_pin $name] \
    -location $middle -buffer_name eco_clock -net_name eco_clock_net
  set repeated [$iterm getNet]
  $repeated setSigType CLOCK
  lappend touched [$net getName] [$repeated getName]
  puts [format "ECO: clock pin %s at %.1f ps, a repeater at %.1f %.1f um" $name $slew {*}$middle]
}

# a wire from a partition's output gets a strong buffer at the partition's pin, and a wire into a
# partition's input one at that pin, so that the long wire has a strong driver or a load that takes its slew;
# the buffers stand in the channel rows beside the pins
set slew_buffer BUFx12f_ASAP7_75t_R
proc iterm_of {block name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "ECO: $name is not an instance's pin"
  }
  [$block findInst $inst_name] findITerm $pin_name
}
proc location_of {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# a late path that takes a partition's output over a slow wire gets that buffer at the partition's pin ahead
# of repair, which can size only the cells after the wire; the partition's own port driver is weak
set partition_slew 150.0
set strong 0
if {$late < $setup_margin_eco} {
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin_eco -group_path_count 100000 \
      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "input" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set net [[iterm_of $block [get_full_name $pin]] getNet]
      if {$slew <= $partition_slew || $net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $slew_buffer -net [sta::find_net [$net getName]] -location [location_of $driver] \
        -buffer_name eco_late -net_name eco_late_net
      lappend touched [$net getName]
      incr strong
      puts [format "ECO: %s at %.1f ps of slew on a late path, buffered at the partition's pin" [get_full_name $pin] $slew]
    }
  }
}

# sizing only: each buffer that repair would add brings new wires, and routed again through the crowded south
# band the texel wires among them detoured by more than the repair had gained
if {$late < $setup_margin_eco} {
  eco_setup_repair $setup_margin_eco
}

set eased 0
foreach name $slow_pins {
  set iterm [iterm_of $block $name]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  $net setDoNotTouch 0
  if {[[[$iterm getInst] getMaster] isBlock]} {
    insert_buffer -buffer_cell $slew_buffer -load_pins [sta::find_pin $name] -location [location_of $iterm] \
      -buffer_name eco_slew -net_name eco_slew_net
  } elseif {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    insert_buffer -buffer_cell $slew_buffer -net [sta::find_net [$net getName]] -location [location_of $driver] \
      -buffer_name eco_slew -net_name eco_slew_net
  } else {
    puts "ECO: $name is over its slew limit, on a net that no partition drives or takes; left as it is"
    continue
  }
  lappend touched [$net getName]
  incr eased
  puts "ECO: $name over its slew limit, buffered at the partition's pin"
}

set added 0
dict for {name slack} $worst {
  set count [expr {max(1, int(ceil(($margin - $slack) / $buffer_delay)))}]
  if {$count > $most_buffers} {
    error "ECO: $name misses hold by $slack ps, more than $most_buffers buffers mend"
  }
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "ECO: $name is not an instance's pin"
  }
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "ECO: no pin $name"
  }
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location -buffer_name eco_hold -net_name eco_hold_net
    incr added
  }
  puts "ECO: $name at $slack ps, $count buffers"
}
detailed_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
puts "ECO: [llength [lsort -unique $touched]] nets routed again, [dict size $slow_clock_pins] clock repeaters, $strong late wires and $eased slew buffers,\
  [dict size $worst] hold ends, $added hold buffers"
