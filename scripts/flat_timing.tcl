proc fact {args} {
  puts "flat: [join $args { }]"
}

# worst path of each check, its endpoint and the endpoints that miss
foreach side {max min} check {setup hold} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    fact $check none
    continue
  }
  set missing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set total [sta::total_negative_slack -$side]
  fact $check [format %.2f [lindex $worst 0]] [format %.2f $total] $missing [lindex $worst 1] [lindex $worst 2]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $flat_out/$check.rpt
}

# unconstrained endpoints, unclocked registers, loops and the like
sta::with_output_to_variable findings {check_setup -verbose}
set findings [string trim $findings]
if {$findings ne ""} {
  set report [open $flat_out/check_setup.rpt w]
  puts $report $findings
  close $report
}
set headlines [lsearch -all -inline -regexp [split $findings \n] {^\S}]
if {$findings ne "" && ![llength $headlines]} {
  set headlines [list [lindex [split $findings \n] 0]]
}
fact constraints [llength $headlines] [join $headlines {; }]
fact end [expr {[clock seconds] - $flat_start}]
