# port budgets count from the tree's mean arrival once it stands, so the constraints are read again
set clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# clock wires run on M5
set_wire_rc -clock -layer M5
