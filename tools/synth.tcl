lassign $argv level out threads blackboxes
set files [lrange $argv 4 end]

source flow/platform.tcl
set_thread_count $threads

foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
set_dont_use $synth_dont_use
set_tie_cells -high [list $tie_high H] -low [list $tie_low L] -per_port

# registers stay as written, never inverted, for scan and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl -top $level {*}$options {*}$files
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out/synth_stages
report_results > $out/report/synth_results.txt
report_cell_usage > $out/report/synth_cells.txt
report_estimate -path_count 4 > $out/report/synth_estimate.txt
report_checks -path_count 20 > $out/report/synth_checks.txt
write_netlist $out/1_synth.v
