name,figure,value
tl1-base,aspect_height_width,0.891791
tl1-base,aspect_width_height,1.12134
tl1-base,bench_fill_burst_cycles_miss_order,32
tl1-base,bench_fill_burst_cycles_random_order,32
tl1-base,bench_fill_burst_sectors_per_cycle_miss_order,1
tl1-base,bench_fill_burst_sectors_per_cycle_random_order,1
tl1-base,bench_fill_credit_return_cycles,6
tl1-base,bench_fill_sectors_per_cycle,1
tl1-base,bench_fill_stream_fills_per_due_cycle,1
tl1-base,bench_fill_stream_sectors_per_cycle,0.766
tl1-base,bench_forward_latency_cycles,8
tl1-base,bench_hit_latency_cycles,13
tl1-base,bench_hit_texels_per_cycle,32
tl1-base,cell_area_um2,11361.4
tl1-base,core_area_um2,167212
tl1-base,die_area_um2,168098
tl1-base,excepted_endpoints,0
tl1-base,exceptions,3
tl1-base,hold_slack_ns,0.003048
tl1-base,period_ns,0.847
tl1-base,power_mw,462.404
tl1-base,setup_slack_ns,0.012874
tl1-base,synth_cells,45976
tl1-base,timed_endpoints,68533
tl1-base,wire_length_um,2.01982e+06
tl1-final,aspect_height_width,0.891791
tl1-final,aspect_width_height,1.12134
tl1-final,bench_fill_burst_cycles_miss_order,32
tl1-final,bench_fill_burst_cycles_random_order,32
tl1-final,bench_fill_burst_sectors_per_cycle_miss_order,1
tl1-final,bench_fill_burst_sectors_per_cycle_random_order,1
tl1-final,bench_fill_credit_return_cycles,6
tl1-final,bench_fill_sectors_per_cycle,1
tl1-final,bench_fill_stream_fills_per_due_cycle,1
tl1-final,bench_fill_stream_sectors_per_cycle,0.766
tl1-final,bench_forward_latency_cycles,8
tl1-final,bench_hit_latency_cycles,13
tl1-final,bench_hit_texels_per_cycle,32
tl1-final,cell_area_um2,11076.8
tl1-final,core_area_um2,167212
tl1-final,die_area_um2,168098
tl1-final,excepted_endpoints,0
tl1-final,exceptions,3
tl1-final,hold_slack_ns,0.00304
tl1-final,period_ns,0.847
tl1-final,power_mw,468.943
tl1-final,setup_slack_ns,0.006412
tl1-final,synth_cells,44811
tl1-final,timed_endpoints,68373
tl1-final,wire_length_um,1.99503e+06
tl1_bank-base,bench_fill_sectors_per_cycle,1
tl1_bank-base,bench_forward_latency_cycles,8
tl1_bank-base,bench_hit_latency_cycles,13
tl1_bank-base,bench_hit_texels_per_cycle,32
tl1_bank-base,cell_area_um2,5365.25
tl1_bank-base,core_area_um2,20688.3
tl1_bank-base,die_area_um2,21009.8
tl1_bank-base,excepted_endpoints,0
tl1_bank-base,exceptions,3
tl1_bank-base,hold_slack_ns,0.003331
tl1_bank-base,period_ns,0.847
tl1_bank-base,power_mw,70.2064
tl1_bank-base,setup_slack_ns,0.058547
tl1_bank-base,synth_cells,25642
tl1_bank-base,timed_endpoints,30301
tl1_bank-base,wire_length_um,579515
tl1_bank-final,bench_fill_sectors_per_cycle,1
tl1_bank-final,bench_forward_latency_cycles,8
tl1_bank-final,bench_hit_latency_cycles,13
tl1_bank-final,bench_hit_texels_per_cycle,32
tl1_bank-final,cell_area_um2,6045.16
tl1_bank-final,core_area_um2,20688.3
tl1_bank-final,die_area_um2,21009.8
tl1_bank-final,excepted_endpoints,0
tl1_bank-final,exceptions,3
tl1_bank-final,hold_slack_ns,0.003239
tl1_bank-final,period_ns,0.847
tl1_bank-final,power_mw,72.2112
tl1_bank-final,setup_slack_ns,0.053082
tl1_bank-final,synth_cells,30298
tl1_bank-final,timed_endpoints,30421
tl1_bank-final,wire_length_um,714919
tl1_tag,bench_fill_sectors_per_cycle,1
tl1_tag,bench_forward_latency_cycles,8
tl1_tag,bench_hit_latency_cycles,13
tl1_tag,bench_hit_texels_per_cycle,32
tl1_tag,cell_area_um2,10984.8
tl1_tag,core_area_um2,24048.8
tl1_tag,die_area_um2,24433.2
tl1_tag,excepted_endpoints,0
tl1_tag,exceptions,3
tl1_tag,hold_slack_ns,0.002588
tl1_tag,period_ns,0.847
tl1_tag,power_mw,146.794
tl1_tag,setup_slack_ns,0.050877
tl1_tag,synth_cells,65859
tl1_tag,timed_endpoints,68495
tl1_tag,wire_length_um,658626
