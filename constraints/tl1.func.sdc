set period 847

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_axi is clk divided by two: the clock wrapper's register follows the cluster's phase, and the clock
# buffer behind its test multiplexer drives the AXI domain
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clock.u_clk_axi_buf/Y]
set_clock_uncertainty -setup 25 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival clk_axi]

# request port, north edge
set request [get_ports {req_valid req_line_* req_lane_* req_policy*}]
set_input_delay {*}$outside -max 340 $request
set_input_delay {*}$outside -min 0 $request
set_output_delay {*}$outside -max 340 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# texel port, south edge
set texel [get_ports {tex_valid tex_data* tex_mask* tex_last}]
set_output_delay {*}$outside -max 340 $texel
set_output_delay {*}$outside -min 0 $texel
set_input_delay {*}$outside -max 340 [get_ports tex_credit]
set_input_delay {*}$outside -min 0 [get_ports tex_credit]

# fill port, west edge
set fill [get_ports {fill_valid fill_id* fill_data*}]
set_input_delay {*}$outside -max 465 $fill
set_input_delay {*}$outside -min 0 $fill
set_output_delay {*}$outside -max 465 [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# miss port, west edge
set miss [get_ports {miss_valid miss_addr* miss_id* miss_policy*}]
set_output_delay {*}$outside -max 465 $miss
set_output_delay {*}$outside -min 0 $miss
set_input_delay {*}$outside -max 465 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# AXI4-Lite port on clk_axi, east edge
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                            s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$outside_axi -max 850 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 850 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# clock phase, reset and test
set common_inputs [get_ports {clk_axi_phase rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 340 $common_inputs
set_input_delay {*}$outside -min 0 $common_inputs
set_output_delay {*}$outside -max 340 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
