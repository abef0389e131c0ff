set level $::env(LEVEL)
set rev $::env(REV)
set stage $::env(STAGE_NAME)
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set build_dir [file dirname $stage_out]
set report_dir $build_dir/report
set partition_views $::env(PARTITION_VIEWS)
file mkdir $report_dir

source flow/open.tcl
if {[file exists tools/hooks/$stage.tcl]} {
  source tools/hooks/$stage.tcl
}
foreach script $::env(STAGE_SCRIPTS) {
  puts "stage $stage: $script"
  source $script
}
if {[file extension $stage_out] eq ".odb"} {
  write_db $stage_out
}
