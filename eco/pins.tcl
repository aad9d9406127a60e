define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(BASE_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/../flow/parasitics.tcl
scaled_wire_rc {slow fast}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)
file mkdir $reports
source [file dirname [info script]]/../flow/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# changed nets lose their wires
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin]
        }
      }
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  return $touched
}

# legalize only the named cells
proc place_only {names} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $names} { continue }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
proc changed_cells {before} {
  set names {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend names $name }
  }
  return $names
}

proc stop_on_overflow {report} {
  if {![file exists $report]} { return }
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp -line {^violation type} $text]} {
    puts "global route overflows, see $report"
    exit 1
  }
}

proc route_in_detail {report} {
  detailed_route -output_drc $report -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
  set file [open $report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
  puts "detailed route: $violations violations"
  if {$violations > 0} { exit 1 }
}

# incremental routing
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc route_changes {stage} {
  set reports $::env(REPORTS_DIR)
  file delete $reports/eco_congestion_$stage.rpt

  # the base's own route may leave markers, which the report would repeat as this route's
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$stage.rpt
  stop_on_overflow $reports/eco_congestion_$stage.rpt
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement $::fillers
  global_connect
  check_placement
  route_in_detail $reports/eco_drc_$stage.rpt
}

proc extracted_slacks {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_extracted $::env(RESULTS_DIR)/$stage.spef {slow fast}
  # the constraints are read again on each extraction because the port delays
  # count from the mean clock arrival, which is measured as they are read
  read_sdc $::env(SDC_FILE)
  return [report_corners $stage]
}

set start_cells [cell_states]

# output registers
proc register_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
set stream [get_ports {out_valid out_ready out_data[*] out_channel[*] out_first out_last}]
set register_x0 {}
set register_x1 {}
set keys {}
foreach port $stream {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set flop [register_of [$bterm getNet]]
    if {$flop eq ""} { error "no register behind $name" }
    set box [$flop getBBox]
    lappend register_x0 [$box xMin]
    lappend register_x1 [$box xMax]
    lappend keys [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}

# out_ready placed by its loads
set loads {}
foreach iterm [[[$block findBTerm out_ready] getNet] getITerms] {
  set buffer [$iterm getInst]
  foreach out [$buffer getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
    foreach load [[$out getNet] getITerms] {
      if {[$load isOutputSignal]} { continue }
      set box [[$load getInst] getBBox]
      lappend loads [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set ready_x [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
lappend keys [list out_ready $ready_x]
set keys [lsort -integer -index 1 [lsort -dictionary -index 0 $keys]]

# north pins on Metal4
set before [net_states]
remove_fillers
global_route -start_incremental
set pin_layer Metal4
set track ""
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $pin_layer} { set track $grid }
}
lassign [$track getGridPatternX 0] track_origin tracks track_pitch
set span_x0 [tcl::mathfunc::min {*}$register_x0]
set span_x1 [tcl::mathfunc::max {*}$register_x1]
set count [llength $keys]
set step [expr {double($span_x1 - $span_x0) / $count}]
if {$step < 2 * $track_pitch} { error "register span of [expr {($span_x1 - $span_x0) / $dbu}] um is too narrow for $count pins" }
set pin_y [expr {[[$block getDieArea] yMax] / double($dbu) - 0.36}]
set index 0
set pin_order {}
foreach key $keys {
  set x [expr {$span_x0 + ($index + 0.5) * $step}]
  set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name [lindex $key 0] -layer $pin_layer -location [list [expr {$x / double($dbu)}] $pin_y] \
    -pin_size {0.2 0.72} -force_to_die_boundary
  lappend pin_order [format "%s %.2f" [lindex $key 0] [expr {$x / double($dbu)}]]
  incr index
}
set file [open $reports/eco_pin_order.txt w]
puts $file [join $pin_order \n]
close $file
puts [format "north pins: %d over the output register, x = %.2f to %.2f um" $count \
  [expr {$span_x0 / double($dbu)}] [expr {$span_x1 / double($dbu)}]]

# port buffers to the top rows
set core_top [[$block getCoreArea] yMax]
set port_cells {}
foreach port $stream {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$pin_x - $width / 2}] [expr {$core_top - $height}]
    lappend port_cells [$inst getName]
  }
}
place_only $port_cells
set file [open $reports/eco_port_cells.txt w]
puts $file [join [lsort -dictionary $port_cells] \n]
close $file
puts "port cells moved: [llength $port_cells]"
puts "nets to route again: [destroy_changed_wires $before]"
route_changes pins

# repair rounds on extracted routes
set ::clock_tree_built 1
set hold_options {}
if {[info exists ::env(HOLD_EXTRA_ARGS)]} { set hold_options $::env(HOLD_EXTRA_ARGS) }
set rounds 0
while {1} {
  set missed 0
  foreach {corner check slack} [extracted_slacks eco_round$rounds] {
    if {$slack < 0} { set missed 1 }
  }
  if {[file size $reports/eco_round${rounds}_electrical.rpt] > 0} { set missed 1 }
  if {!$missed || $rounds == 3} { break }
  incr rounds
  set before [net_states]
  set cells_before [cell_states]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp
  # the hold repair also pads base paths that meet the margin, so it runs only
  # when an end misses it, with the tool settings that keep it to those ends
  if {[worst_slack -min] < 0.05} {
    repair_timing -hold -hold_margin 0.05 -skip_last_gasp {*}$hold_options
  }
  place_only [changed_cells $cells_before]
  puts "repair round $rounds: [llength [changed_cells $cells_before]] cells added or changed, [destroy_changed_wires $before] nets to route again"
  route_changes round$rounds
}
check_antennas
puts "cells added or changed since the base: [llength [changed_cells $start_cells]]"

# base cells in a new place, for the revision's frozen table
set moved {}
dict for {name state} [cell_states] {
  if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
set file [open $reports/eco_moved_cells.txt w]
puts $file [join [lsort -dictionary $moved] \n]
close $file
puts "base cells moved: [llength $moved]"

# results, written before extraction, which drops the router's patches
set final $::env(RESULTS_DIR)/final
file mkdir $final
global_connect
write_db $::env(RESULTS_DIR)/final.odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells $fillers $final/$::env(DESIGN_NAME).v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN_NAME).spef
read_extracted $final/$::env(DESIGN_NAME).spef {slow fast}
read_sdc $::env(SDC_FILE)
report_corners final
