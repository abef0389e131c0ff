# hold repaired at FF on extracted wires, with the changed nets routed again; the repair at SS follows
source flow/tree_constraints.tcl
source flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_routed_timing -setup_margin $setup_margin -hold_margin $fast_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -hold_args [list -hold_missed_only] -route_args [list -output_drc $report_dir/$stage.drc.rpt]
