define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scaled_wire_rc {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)
source [file dirname [info script]]/report.tcl
set block [ord::get_db_block]

# extracted timing in the mode of these constraints; the routed stage repairs
# the functional mode only, since scan inputs have no hold check there
proc extracted_slacks {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/route_hold.spef
  read_extracted $::env(RESULTS_DIR)/route_hold.spef {slow fast}
  return [report_corners $stage]
}
# the repair's aim, and the slack under which it runs: the sign-off read scan
# inputs up to 0.075 ns below this extraction, so both stand at 0.12 ns; a
# derivative's settings file may set its own
set hold_margin 0.12
set hold_repair_below 0.12
set late_clock_registers {}
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  source $::env(FLOORPLAN_SETTINGS)
}
set missed 0
foreach {corner check slack} [extracted_slacks hold_before] {
  if {$check eq "hold" && $slack < $hold_repair_below} { set missed 1 }
}

# hold repair on the routed layout; wires of changed nets are dropped so the
# router takes them up again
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
if {[llength $late_clock_registers]} { set missed 1 }
if {$missed} {
  set before [net_states]
  remove_fillers
  global_route -start_incremental

  # registers that a settings file names (late_clock_registers, name
  # patterns) take their clock through one more buffer, where the tree clocks
  # them far ahead of the other port registers
  foreach pattern $late_clock_registers {
    set leaves {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      dict lappend leaves [[$pin getNet] getName] "[$inst getName]/CLK"
    }
    if {![dict size $leaves]} { error "late clock: no register matches $pattern" }
    dict for {net pins} $leaves {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] -buffer_name clkbuf_late -net_name clknet_late]
      puts "late clock: [llength $pins] registers of $pattern behind [$buffer getName] on $net"
    }
  }
  set hold_options {}
  if {[info exists ::env(HOLD_EXTRA_ARGS)]} { set hold_options $::env(HOLD_EXTRA_ARGS) }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  detailed_placement
  set touched 0
  dict for {name pins} [net_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  puts "hold repair on extracted routes: $touched nets to route again"
  global_route -end_incremental -congestion_report_file $reports/hold_congestion.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $reports/hold_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
  set file [open $reports/hold_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
  puts "detailed route: $violations violations"
  if {$violations > 0} { exit 1 }
  foreach {corner check slack} [extracted_slacks hold_after] {
    if {$check eq "hold" && $slack < 0} {
      puts "hold at $corner misses by [expr {-$slack}] ns after repair"
      exit 1
    }
  }
}
check_antennas

write_db $::env(RESULTS_DIR)/route_hold.odb
