if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
