# clocks, both from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains; chain 7 starts in the pclk domain
set_input_delay {*}$core -max 20.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$apb -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set core_in [get_ports {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid seg_valid seg_index[*] seg_pointer[*] seg_timestamp[*] out_ready}]
set core_out [get_ports {axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready out_valid out_data[*] out_channel[*] out_first out_last}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core 0.0 $core_in
set_output_delay {*}$core 0.0 $core_out
set_input_delay {*}$apb 0.0 $apb_in
set_output_delay {*}$apb 0.0 $apb_out
# the tester holds the functional ports while it shifts and they have no
# budget in this mode, so half the shift period bounds them
set_max_delay 20.0 -from $core_in
set_max_delay 20.0 -from $apb_in
set_max_delay 20.0 -to $core_out
set_max_delay 20.0 -to $apb_out

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# the resets reach every flop through the bypass here and stay released while
# the tester shifts, so they are bounded to half the shift period without hold
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
# the functional crossings are asynchronous by design; the one scan crossing
# in chain 7 passes a lockup latch that holds its data for half the period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# status and window data towards the apb side
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
