# hold ends that miss the margin at FF in some mode, on the sign-off extraction, each with delay buffers ahead
# of it; the routed nets that change are routed again
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set margin $::env(HOLD_MARGIN)
set hold_buffer BUFx2_ASAP7_75t_R
set buffer_delay 6.0
set most_buffers 4

# the worst slack of each end over the modes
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

# with no end to mend, the routed database passes unchanged
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![dict size $worst]} {
  close [open $report_dir/$stage.drc.rpt w]
  puts "hold ECO: no end under $margin ps"
  return
}
global_route -start_incremental
set touched {}
set added 0
dict for {name slack} $worst {
  set count [expr {max(1, int(ceil(($margin - $slack) / $buffer_delay)))}]
  if {$count > $most_buffers} {
    error "hold ECO: $name misses by $slack ps, more than $most_buffers buffers mend"
  }
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "hold ECO: $name is not an instance's pin"
  }
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "hold ECO: no pin $name"
  }
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  lappend touched [get_full_name [get_nets -of_objects $pin]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net]
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    incr added
  }
  puts "hold ECO: $name at $slack ps, $count buffers"
}
detailed_placement

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
puts "hold ECO: [dict size $worst] ends, $added buffers"
