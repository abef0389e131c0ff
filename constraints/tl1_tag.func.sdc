set period 847

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the tag RAMs and the FIFO register files have only a typical timing view, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the partition edge; the timing views for the top leave the drivers out,
# since the top times its own cells that drive these pins
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every partition port is registered on both sides, and each side gets half the period
set budget [expr {$period / 2.0}]

# lookup bus
set lookup [get_ports {lk_valid lk_line_* lk_lane_* lk_policy*}]
set_input_delay {*}$outside -max $budget $lookup
set_input_delay {*}$outside -min 0 $lookup
set_output_delay {*}$outside -max $budget [get_ports lk_ready]
set_output_delay {*}$outside -min 0 [get_ports lk_ready]

# head bus
set head [get_ports {hd_valid hd_slot* hd_line_* hd_lane_*}]
set_output_delay {*}$outside -max $budget $head
set_output_delay {*}$outside -min 0 $head
set_input_delay {*}$outside -max $budget [get_ports hd_done]
set_input_delay {*}$outside -min 0 [get_ports hd_done]

# fill-table buses
set_output_delay {*}$outside -max $budget [get_ports fa_*]
set_output_delay {*}$outside -min 0 [get_ports fa_*]
set_input_delay {*}$outside -max $budget [get_ports fr_*]
set_input_delay {*}$outside -min 0 [get_ports fr_*]

# control and status
set status [get_ports {tag_idle fifo_count* fill_count* ev_hit_sectors*}]
set_input_delay {*}$outside -max $budget [get_ports inv_valid]
set_input_delay {*}$outside -min 0 [get_ports inv_valid]
set_output_delay {*}$outside -max $budget $status
set_output_delay {*}$outside -min 0 $status

# reset and test
set common_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $common_inputs
set_input_delay {*}$outside -min 0 $common_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
