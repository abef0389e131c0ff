if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# a routed partition is timed on its extracted wires and its clock tree, so that the views carry the tree's
# latency for the top to balance against; a placed one on estimates and ideal clocks
if {[file tail $stage_in] eq "6_final.odb"} {
  read_spef $build_dir/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
