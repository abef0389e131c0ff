source flow/platform.tcl

# the mode's constraints at FF, on the built tree, with the sign-off extraction's parasitics
set level $::env(LEVEL)
set mode $::env(STAGE_MODE)
set margin $::env(HOLD_MARGIN)
foreach lib [concat $cell_libs(FF) $macro_libs] {
  read_liberty $lib
}
foreach view $::env(PARTITION_VIEWS) {
  read_liberty ${view}_FF.lib
}
read_db $::env(STAGE_IN)
read_spef $::env(STAGE_SPEF)
set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# every end whose hold slack is under the margin, with that slack in ps
set ends [open $::env(STAGE_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  puts $ends "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  incr count
}
close $ends
puts "hold ends: $mode, $count under $margin ps at FF"
