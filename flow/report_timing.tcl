estimate_parasitics -placement
set prefix $report_dir/$stage

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cell area, threshold mix and utilization of the free area
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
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
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]

set lines [list \
  [format "worst_slack_ps %.1f" $worst] \
  [format "total_negative_slack_ps %.1f" $total] \
  [format "cells %d" $cells] \
  [format "flip_flops %d" $flops] \
  [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "free_area_utilization_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]]
set summary [open $prefix.summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
