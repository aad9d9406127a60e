lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir
set_thread_count 4

# slow-corner libraries; the first sets the units, so the macros come last
# standard cells: the platform's Liberty, which the sign-off times with
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# memories: the base's, or those that SYNTH_MEMORIES names for a derivative
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {[info exists ::env(SYNTH_MEMORIES)] && $::env(SYNTH_MEMORIES) ne ""} { set memories $::env(SYNTH_MEMORIES) }
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# plain flops only, for the scan swap after the floorplan; clock gates and
# latches come from the wrappers and the scan step
set_dont_use {
  sg13g2_dfrbp_* sg13g2_sdfrbp* sg13g2_sdfbbp_1 sg13g2_dfrbpq_2
  sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

# registers kept as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one kept level per unit
read_rtl -top roe {*}$sources
set_keep_hierarchy roe_regs roe_segtab roe_walker roe_reader roe_rob roe_xbar roe_aligner roe_outsel
link_design roe
read_sdc -read_dir /opt/signoff $sdc

synthesize
write_netlist -flat -paths $out_dir/roe.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
