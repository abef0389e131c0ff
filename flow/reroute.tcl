# nets named by the router's violations after routing, taken up and routed again on their own
set block [ord::get_db_block]
set names {}
if {[file exists $report_dir/5_route.drc.rpt]} {
  set report [open $report_dir/5_route.drc.rpt]
  foreach line [split [read $report] \n] {
    foreach word [regexp -all -inline {net:\S+} $line] {
      lappend names [string range $word 4 end]
    }
  }
  close $report
}
set names [lsort -unique $names]
puts "reroute: [llength $names] nets"

# a clean route leaves an empty report for the checks that follow
if {[llength $names]} {
  source flow/$level/route.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
} else {
  close [open $report_dir/$stage.drc.rpt w]
}
