foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# global placement
global_placement -timing_driven -density 0.55

# mouths open again for repair and legalization
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# scan chains by location
source [file dirname [info script]]/scan.tcl
scan_stitch_chains

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v

# slow corner, ideal clocks
report_design_area
report_wns > $reports/place_setup.rpt
report_tns >> $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pins} -digits 3 >> $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# out_ready to the clock-gate enables, at the base budget and at the 4.00 ns of the north-pin revision
set gates [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
report_checks -from [get_ports out_ready] -to $gates -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pins} -digits 3 > $reports/place_out_ready.rpt
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 4.00 [get_ports out_ready]
set_output_delay {*}[at_mean_arrival clk] -max 4.00 [get_ports {out_valid out_data[*] out_channel[*] out_first out_last}]
report_checks -from [get_ports out_ready] -to $gates -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pins} -digits 3 > $reports/place_out_ready_north.rpt
report_checks -to [get_ports {out_valid out_data[*] out_channel[*] out_first out_last}] -digits 3 \
  > $reports/place_out_north.rpt
