proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

foreach name {DEF TECH_LEF CELL_LEF MACRO_LEFS LIBS SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(DEF) $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS) $::env(LIBS) $::env(SDC)] {
  if {![file isfile $file]} { fail "missing $file" }
}

# layout and libraries
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# parasitics, SPEF or extracted
if {[info exists ::env(SPEF)] && [file isfile $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "spef [file tail $::env(SPEF)]"
} else {
  set platform $::env(PLATFORM_DIR)
  if {![file isfile $platform/rcx_patterns.rules]} { fail "no SPEF and no extraction rules in $platform" }
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted"
}

set ::clock_tree_built 1
source $::env(SDC)

# utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_target 52.0
set utilization_tolerance 2.0
# a derivative's own outline (UTILIZATION_TARGET, percent)
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set utilization_target $::env(UTILIZATION_TARGET)
}

# clock arrivals
set report [open $::env(OUT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER) parasitics $parasitics"
puts $report [format "utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [expr {$cell_area / $units / $units}] [expr {$macro_area / $units / $units}] \
  [expr {$core_area / $units / $units}]]

set unclocked 0
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -clock_pins]
  set earliest {}
  set latest {}
  set count 0
  array unset group
  foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($high) > 1e6} {
      incr unclocked
      continue
    }
    incr count
    set pin_name [get_full_name $pin]
    set unit [lindex [split $pin_name ./] 0]
    set key [expr {[string match */?_CLK $pin_name] && [string match *u_macro/* $pin_name] ? "$unit memories" : "$unit registers"}]
    lappend group($key) $high
    if {$earliest eq {} || $low < [lindex $earliest 0]} { set earliest [list $low [get_full_name $pin]] }
    if {$latest eq {} || $high > [lindex $latest 0]} { set latest [list $high [get_full_name $pin]] }
  }
  if {$count == 0} { fail "$::env(MODE) $::env(CORNER) clock $name reaches no register" }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $report [format "clock %s pins %d latency_min_ns %.3f latency_max_ns %.3f skew_ns %.3f" \
    $name $count [lindex $earliest 0] [lindex $latest 0] $skew]
  append summary [format " %s skew %.3f latency %.3f-%.3f ns" $name $skew [lindex $earliest 0] [lindex $latest 0]]
  puts $report "  earliest [lindex $earliest 1]"
  puts $report "  latest [lindex $latest 1]"
  foreach key [lsort [array names group]] {
    set values $group($key)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "  %-26s pins %4d latency_ns min %.3f mean %.3f max %.3f" $key [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
puts $report "unclocked_pins $unclocked"

# timer's own clock reports
puts $report ""
close $report
report_parasitic_annotation >> $::env(OUT)
report_clock_latency -include_internal_latency -digits 3 >> $::env(OUT)
report_clock_skew -setup -digits 3 >> $::env(OUT)

if {$unclocked > 0} { fail "$::env(MODE) $::env(CORNER) $unclocked register clock pins have no clock arrival" }
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "%s %s utilization %.2f%% is outside %.0f +/- %.0f%%" $::env(MODE) $::env(CORNER) $utilization $utilization_target $utilization_tolerance]
}
puts [format "clock_report: PASS %s %s utilization %.2f%%%s" $::env(MODE) $::env(CORNER) $utilization $summary]
