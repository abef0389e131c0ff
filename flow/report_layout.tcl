set prefix $report_dir/$stage

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $prefix.hold.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.setup_ends.txt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $prefix.hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
report_clock_skew -digits 1 > $prefix.clock_skew.txt

# slowest edge at a clock pin of a register or a macro
set clock_slew 0.0
set clock_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# cell area and threshold mix, clock buffers counted apart
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match clkbuf* [$inst getName]] || [string match *clkbuf* [$inst getName]]} {
    incr clock_cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]

set lines [list \
  [format "worst_slack_ps %.1f" [sta::worst_slack -max]] \
  [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]] \
  [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]] \
  [format "total_negative_hold_slack_ps %.1f" [sta::total_negative_slack -min]] \
  [format "clock_slew_ps %.1f at %s" $clock_slew $clock_slew_pin] \
  [format "cells %d" $cells] \
  [format "clock_tree_cells %d" $clock_cells] \
  [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "free_area_utilization_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]]
set summary [open $prefix.summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
