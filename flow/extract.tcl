source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach view $::env(PARTITION_VIEWS) {
  read_lef $view.lef
}
read_def $::env(STAGE_IN)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
