global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

if {[llength [info procs after_global_placement]]} {
  after_global_placement
}

# placement regions only steer global placement: repair and clock buffers join no region
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
