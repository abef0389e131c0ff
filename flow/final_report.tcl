read_spef $build_dir/6_final.spef

# port budgets follow the extracted tree at this corner
source flow/tree_constraints.tcl
write_sdc $stage_out
