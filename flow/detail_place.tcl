estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# legalization moves cells, so timing is repaired once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
