define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scaled_wire_rc {slow fast}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)
source [file dirname [info script]]/report.tcl
set block [ord::get_db_block]

# signal tracks on the cell grid
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] in $signal_layers} { odb::dbTrackGrid_destroy $grid }
}
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# global route; Metal2 keeps room for pin access, and heavier cuts overflow the
# channel between the segment-table memories
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4-Metal5 0.0
# a few edges over the adjusted capacity still have free tracks, and the
# detailed router settles them or fails on its own count
proc stop_on_overflow {report} {
  if {![file exists $report]} { return }
  set file [open $report]
  set text [read $file]
  close $file
  set edges [llength [regexp -all -inline -line {^violation type} $text]]
  puts "global route: $edges congested edges"
  if {$edges > 20} {
    puts "global route overflows, see $report"
    exit 1
  }
}
file delete $reports/route_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
stop_on_overflow $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners groute

# repair on global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement

# spare groups for cells that repair placed out of reach
source [file dirname [info script]]/spares.tcl
set spare_added [spare_top_up [ord::get_db_block] 95.0 $spare_aim $reports/spares_route.txt]
if {$spare_added} { detailed_placement }
puts "spares: $spare_added groups added"
file delete $reports/route_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
stop_on_overflow $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
set slacks [report_corners groute_repair]

# timing gate before detailed routing
set period [get_property [get_clocks clk] period]
foreach {corner check slack} $slacks {
  set limit [expr {$check eq "setup" ? -0.1 * $period : -0.05}]
  if {$slack < $limit} {
    puts "$check at $corner misses by [expr {-$slack}] ns after global route, see $reports/groute_repair_*_$corner.rpt"
    exit 1
  }
}

# antenna repair
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# fill, no decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
proc route_in_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
  set file [open $report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
  puts "detailed route: $violations violations"
  if {$violations > 0} { exit 1 }
}
route_in_detail $reports/route_drc.rpt

# extracted timing
proc extracted_slacks {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/route.spef
  read_extracted $::env(RESULTS_DIR)/route.spef {slow fast}
  return [report_corners $stage]
}
set missed 0
foreach {corner check slack} [extracted_slacks route_extracted] {
  if {$slack < 0} { set missed 1 }
}

# one repair round where extracted timing misses; wires of changed nets are
# dropped so the router takes them up again
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}
if {$missed} {
  set before [net_states]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.1
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  set touched 0
  dict for {name pins} [net_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  puts "repair on extracted routes: $touched nets to route again"
  file delete $reports/route_congestion_eco.rpt
  global_route -end_incremental -congestion_report_file $reports/route_congestion_eco.rpt
  stop_on_overflow $reports/route_congestion_eco.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  route_in_detail $reports/route_drc_eco.rpt
  extracted_slacks route_eco
}
check_antennas

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
