define_corners slow typ fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(TYP_LIB_FILES) { read_liberty -corner typ $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ROUTED_DB)
set reports $::env(REPORTS_DIR)
source [file dirname [info script]]/report.tcl
set final $::env(RESULTS_DIR)/final
file mkdir $final

# supplies of fill and new cells
global_connect

# written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/final.odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$::env(DESIGN_NAME).v

# extracted timing at both corners
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN_NAME).spef
read_extracted $final/$::env(DESIGN_NAME).spef {slow typ fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_corners final
report_clock_skew -corner slow -digits 3 > $reports/final_skew.rpt
report_clock_skew -corner fast -digits 3 >> $reports/final_skew.rpt

# tree shapes after routing
set block [ord::get_db_block]
foreach port {clk pclk scan_en} {
  lassign [tree_shape [[$block findBTerm $port] getNet]] levels loads widest
  puts "$port tree: $levels levels, $loads loads, widest net $widest pins"
}

# worst slack at each corner, for comparison with the sign-off's
foreach corner {slow typ fast} {
  puts [format "final %s worst setup %.3f ns, worst hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
