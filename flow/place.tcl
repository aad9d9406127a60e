foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/pdn.odb

# constraint warnings are errors: a name that matches nothing only warns
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_messages
if {[regexp -line {^\[WARNING .*$} $sdc_messages warning]} {
  error "constraints: $::env(SDC_FILE) reads with warnings, first: $warning"
}

source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scaled_wire_rc {}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# macro placement checks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round(10.0 * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { lappend macro_faults "$name is not placed" }
  if {[$inst getOrient] ni {R0 MX}} { lappend macro_faults "$name is [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      lappend macro_faults "$name has an edge at [expr {double($edge) / $dbu}] um, off the grid"
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    set gap_x [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}]
    set gap_y [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}]
    # gaps under a site count as abutted: no row fits there
    if {$gap_x < 0 && $gap_y < 0} {
      lappend macro_faults "$name overlaps [$other getName]"
    } elseif {max($gap_x, $gap_y) >= $site && max($gap_x, $gap_y) < $halo} {
      lappend macro_faults "$name lies in the halo of [$other getName]"
    }
  }
}
if {[llength $macro_faults]} {
  error "macros: [llength $macro_faults] faults, [join [lrange $macro_faults 0 9] {; }]"
}
puts "macros: [llength $macros] in the core, apart, on the [expr {double($grid) / $dbu}] um grid, R0 or MX"

# global placement; a derivative's settings file may set its own density,
# and have the pins placed again beside the placed logic
set place_density 0.55
set pins_after_placement 0
set unit_regions {}
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  source $::env(FLOORPLAN_SETTINGS)
}

# units held to a region (cell name prefix, box in um) until placement ends
foreach {prefix box} $unit_regions {
  set region [odb::dbRegion_create $block $prefix]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$prefix.*" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts "region $prefix: $members cells in $box um"
}
if {$pins_after_placement} {
  global_placement -skip_io -density $place_density

  # the floorplan's pin regions stand in the database
  place_pins -hor_layers Metal3 -ver_layers Metal2
}
global_placement -timing_driven -density $place_density

# channel mouths reopened
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# scan stitching
source [file dirname [info script]]/scan.tcl
scan_stitch_chains

# buffers orphaned by stitching
eliminate_dead_logic

# spare groups where the placed logic is, kept from repair
source [file dirname [info script]]/spares.tcl
set spare_report [open $reports/spares.txt w]
set spare_groups [spare_insert $block $spare_aim [spare_centers $block] 0 $spare_report]


# electrical repair
estimate_parasitics -placement
repair_design

# repair gives each constant memory pin its own tie cell; neighbouring pins
# share one again, up to the default fanout of eight
set tie_fanout 8
set tie_groups [dict create]
set tie_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  incr tie_count
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {![[[$load getInst] getMaster] isBlock]} continue
  lassign [$load getAvgXY] found x y
  dict lappend tie_groups "[[$load getInst] getName] $master" [list $x $y $load $inst]
}
set tie_kept [expr {$tie_count - [llength [concat {*}[dict values $tie_groups]]]}]
dict for {key members} $tie_groups {
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set chunk [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    set keeper [lindex $chunk [expr {[llength $chunk] / 2}] 3]
    set shared [[lindex $chunk [expr {[llength $chunk] / 2}] 2] getNet]
    foreach member $chunk {
      lassign $member x y load inst
      if {$inst eq $keeper} continue
      set old [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
    incr tie_kept
  }
}
puts "ties: $tie_count tie cells before sharing, $tie_kept after"
detailed_placement

# groups for cells that legalization or repair left out of reach
set spare_first $spare_groups
set spare_groups [spare_insert $block $spare_aim [spare_centers $block $spare_aim] $spare_groups $spare_report]
close $spare_report
if {$spare_groups > $spare_first} { detailed_placement }
puts "spares: $spare_groups groups, [expr {$spare_groups - $spare_first}] of them after legalization"
check_placement
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

# supplies of new cells
global_connect
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $supply_faults]} {
  error "supplies: [llength $supply_faults] pins off VDD and VSS, [join [lrange $supply_faults 0 9] {, }]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# every endpoint constrained; the only unclocked registers are the spares, whose clock pins are tied
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks]} {
  error "constraints: check_setup found gaps in $::env(SDC_FILE)"
}
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set unclocked_pins [lsearch -all -inline -not -regexp [lrange [split [string trim $unclocked] \n] 1 end] {^\s*spare_\d+_flop\d/CLK$}]
if {[llength $unclocked_pins]} {
  error "constraints: unclocked register pins besides the spares, first [lrange $unclocked_pins 0 4]"
}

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

# out_ready to the clock-gate enables at the base budget, then at the north-pin revision's 4.00 ns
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
