source flow/platform.tcl
set level $::env(LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# one corner a session, since with several loaded the fast view takes the slow corner's delays
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
foreach view $::env(PARTITION_VIEWS) {
  read_liberty ${view}_$corner.lib
}
read_db $::env(VIEW_DATABASE)

if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

read_spef $::env(VIEW_SPEF)

# the mode's constraints without their port drivers, which the view would count into every arc
set source [open constraints/$level.$mode.sdc]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
if {[string first set_driving_cell $constraints] >= 0} {
  error "views: a set_driving_cell in constraints/$level.$mode.sdc is left after the filter"
}
set sdc $::env(VIEW_WORK)/$level.$mode.$corner.sdc
set target [open $sdc w]
puts -nonewline $target $constraints
close $target

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the scan enable is left free, as in the flow, so that the functional view also carries the scan ports
unset_case_analysis [get_ports scan_en]

set name [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $name $view_dir/$name.lib
