# clocks
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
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

# functional mode: scan multiplexers and reset bypasses are off
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan enable is low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# axi read address and read data, west edge
set axi_in [get_ports {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set_input_delay {*}$core -max 2.91 $axi_in
set_input_delay {*}$core -min 0.0 $axi_in
set_output_delay {*}$core -max 2.91 $axi_out
set_output_delay {*}$core -min 0.0 $axi_out

# segment capture, south edge
set seg_in [get_ports {seg_valid seg_index[*] seg_pointer[*] seg_timestamp[*]}]
set_input_delay {*}$core -max 3.27 $seg_in
set_input_delay {*}$core -min 0.0 $seg_in

# output stream, north edge
set stream_in [get_ports out_ready]
set stream_out [get_ports {out_valid out_data[*] out_channel[*] out_first out_last}]
set_input_delay {*}$core -max 4.00 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 4.00 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# apb, south edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# resets
# the asynchronous ports are timed from the ideal edge, since their bounds
# below leave the clock tree out
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
# the resets are asynchronous: assertion is bounded to half a core period and
# release is taken by the reset synchronizers, so there is no hold relation
set_max_delay 3.6 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan
# the chains carry no data in this mode and have no budget here, so a plain
# bound of half a core period from the pin to the flop keeps their wires short
set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]
set_max_delay 3.6 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 3.6 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings
# configuration and window requests cross as held data behind a synchronized
# request; one core period bounds the skew between the bits
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# status flags cross through synchronizers and window read data is held during
# the acknowledge; one core period bounds them too
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
