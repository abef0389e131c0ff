set period 5000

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

# test mode is held high, and the scan enable is left free so that the
# capture cycles between shifts are timed here as well: in capture the
# functional paths run on the test clock, where clk_axi is clk itself
set_case_analysis 1 [get_ports test_mode]

# drivers and loads at the partition edge; the timing views for the top leave the drivers out,
# since the top times its own cells that drive these pins
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# all ports
set inputs [get_ports {lk_valid lk_line_* lk_lane_* lk_policy* hd_done fr_* inv_valid rst_n test_mode scan_en scan_in*}]
set outputs [get_ports {lk_ready hd_valid hd_slot* hd_line_* hd_lane_* fa_* tag_idle fifo_count* fill_count* ev_hit_sectors* scan_out*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
