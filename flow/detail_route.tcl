set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/$stage.drc.rpt -droute_end_iter 64 -verbose 1
