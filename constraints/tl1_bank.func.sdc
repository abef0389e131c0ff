set period 847

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the data banks have only a typical timing view, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the partition edge; the timing views for the top leave the drivers out,
# since the top times its own cells that drive these pins
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# the texel, retire and scan outputs of the upper and lower partitions cross the other partition of their
# column at the top, on up to 60 fF of wire
set_load 60 [get_ports {tx_* rt_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every partition port is registered on both sides, and each side gets half the period
set budget [expr {$period / 2.0}]

# pass and write buses, north edge
set north_inputs [get_ports {ps_* gr_* wr_*}]
set_input_delay {*}$outside -max $budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# retire bus, north edge
set_output_delay {*}$outside -max $budget [get_ports rt_*]
set_output_delay {*}$outside -min 0 [get_ports rt_*]

# texel bus, south edge
set_output_delay {*}$outside -max $budget [get_ports tx_*]
set_output_delay {*}$outside -min 0 [get_ports tx_*]

# reset and test
set common_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $common_inputs
set_input_delay {*}$outside -min 0 $common_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
