# router violations left in the last report of the stage
set violations 0
if {[file exists $report_dir/$stage.drc.rpt]} {
  set report [open $report_dir/$stage.drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "router violations $violations"
set summary [open $report_dir/$stage.drc_count.txt w]
puts $summary "router_violations $violations"
close $summary
