set_routing_layers -signal $signal_layers -clock $clock_layers

# fillers only: their metal is the supply rails alone, so they fit beside the routed wires
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose

# the database and the DEF come ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef

# port budgets follow the extracted tree
source flow/tree_constraints.tcl
