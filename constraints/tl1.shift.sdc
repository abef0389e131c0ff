set period 5000

# clk, which the clock wrapper also passes as clk_axi in shift
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode is held high, and the scan enable is left free so that the
# capture cycles between shifts are timed here as well: in capture the
# functional paths run on the test clock, where clk_axi is clk itself
set_case_analysis 1 [get_ports test_mode]

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# all ports
set inputs [get_ports {req_valid req_line_* req_lane_* req_policy* tex_credit fill_valid fill_id* fill_data*
                       miss_ready s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                       s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready clk_axi_phase rst_n test_mode scan_en
                       scan_in*}]
set outputs [get_ports {req_ready tex_valid tex_data* tex_mask* tex_last fill_credit miss_valid miss_addr* miss_id*
                        miss_policy* s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                        s_axi_rdata* s_axi_rresp* scan_out*}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
