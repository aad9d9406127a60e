read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline fixed at RTL freeze: 52% utilization, core 1.6 times as wide as tall,
# in whole sites and rows; a derivative's settings file (FLOORPLAN_SETTINGS)
# gives its own outline, channels and pin spans
set site_width 0.48
set row_height 3.78
set core_rows 381
set core_sites 4801
# channel between facing memory pairs, ROB and segment table
set channel 100.0
set table_channel_width 100.0
set halo 10.0
# ROB columns: distance from the west core edge, and the gap between them
set rob_west 60.0
set column_gap 40.0
# room east of the segment table for place_macro's shift onto the track grid
set table_east_margin 0.0
# segment table: four banks in two facing pairs, or a derivative's banks in
# one row along the south edge with their pins facing north
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_banks 4
set table_arrangement pairs
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  source $::env(FLOORPLAN_SETTINGS)
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 [expr {21 * $site_width}]
set core_y0 [expr {3 * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# snap to sites and rows
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}

set block [ord::get_db_block]
set rob_master RM_IHPSG13_2P_256x32_c2_bm_bist
set rob {}
set table {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $rob_master { lappend rob [$inst getName] } \
    $table_master { lappend table [$inst getName] }
}
set rob [lsort -dictionary $rob]
set table [lsort -dictionary $table]
if {[llength $rob] != 8 || [llength $table] != $table_banks} {
  error "expected 8 $rob_master and $table_banks $table_master, found [llength $rob] and [llength $table]"
}
set dbu [$block getDbUnitsPerMicron]
set rob_master_db [[ord::get_db] findMaster $rob_master]
set table_master_db [[ord::get_db] findMaster $table_master]
set rob_width [expr {double([$rob_master_db getWidth]) / $dbu}]
set rob_height [expr {double([$rob_master_db getHeight]) / $dbu}]
set table_width [expr {double([$table_master_db getWidth]) / $dbu}]
set table_height [expr {double([$table_master_db getHeight]) / $dbu}]

# reorder buffer: north-edge facing pairs
set rob_x0 [snap [expr {$core_x0 + $rob_west}] $core_x0 $site_width up]
# 40 um channel between the columns: abutted macros broke spacing rules, and
# 10 and 20 um gaps overflowed in global routing
set rob_x1 [snap [expr {$rob_x0 + $rob_width + $column_gap}] $core_x0 $site_width up]
set rob_channels {}
set top $core_y1
set index 0
foreach pair {1 0} {
  set upper [snap [expr {$top - $rob_height}] $core_y0 $row_height down]
  set lower [snap [expr {$upper - $channel - $rob_height}] $core_y0 $row_height down]
  lappend rob_channels [list [expr {$lower + $rob_height}] $upper]
  foreach x [list $rob_x0 $rob_x1] {
    place_macro -macro_name [lindex $rob $index] -location [list $x $upper] -orientation R0
    place_macro -macro_name [lindex $rob [expr {$index + 1}]] -location [list $x $lower] -orientation MX
    incr index 2
  }
  set top [expr {$lower - $halo}]
}
set rob_east [expr {$rob_x1 + $rob_width}]

# segment table: south-east facing pairs, or one row flush with the south edge
set table_x1 [snap [expr {$core_x1 - $table_east_margin - $table_width}] $core_x0 $site_width down]
set table_x0 [snap [expr {$table_x1 - $halo - $table_width}] $core_x0 $site_width down]
if {$table_arrangement eq "row"} {
  place_macro -macro_name [lindex $table 0] -location [list $table_x0 $core_y0] -orientation MX
  place_macro -macro_name [lindex $table 1] -location [list $table_x1 $core_y0] -orientation MX
  set table_top [expr {$core_y0 + $table_height}]
} else {
  set table_upper [snap [expr {$core_y0 + $table_height + $table_channel_width}] $core_y0 $row_height up]
  set table_channel [list [expr {$core_y0 + $table_height}] $table_upper]
  set index 0
  foreach x [list $table_x0 $table_x1] {
    place_macro -macro_name [lindex $table $index] -location [list $x $core_y0] -orientation MX
    place_macro -macro_name [lindex $table [expr {$index + 1}]] -location [list $x $table_upper] -orientation R0
    incr index 2
  }
  set table_top [expr {$table_upper + $table_height}]
}

# halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# channel mouths kept clear
set mouth 40.0
foreach span $rob_channels {
  lassign $span bottom upper
  create_blockage -soft -region [list $rob_x0 $bottom [expr {$rob_x0 + $mouth}] $upper]
  create_blockage -soft -region [list [expr {$rob_east - $mouth}] $bottom $rob_east $upper]
}
if {$table_arrangement ne "row"} {
  lassign $table_channel bottom upper
  create_blockage -soft -region [list $table_x0 $bottom [expr {$table_x0 + $mouth}] $upper]
}

# pins by interface
set_io_pin_constraint -region left:* -pin_names [get_ports {clk rst_n axi_*}]
# south pins stop short of the segment table, whose west mouth they feed
set_io_pin_constraint -region bottom:0-[expr {$table_x0 - $halo}] \
  -pin_names [get_ports {pclk presetn apb_* seg_* scan_*}]
set_io_pin_constraint -region right:[expr {$table_top + $halo}]-$die_height -pin_names [get_ports {out_*}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# scan flops, before the grid
source [file dirname [info script]]/scan.tcl
scan_replace_flops

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
report_design_area
