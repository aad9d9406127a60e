define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/parasitics.tcl
scaled_wire_rc {slow fast}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)
file mkdir $reports
source [file dirname [info script]]/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan ports freed of case analysis, which buffering and repair skip; the
# constraints are read again after the tree
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
estimate_parasitics -placement

# a derivative whose routed loads outgrow the placement's estimate repairs with
# a capacitance margin (percent), from its settings file
set repair_cap_margin 0
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  source $::env(FLOORPLAN_SETTINGS)
}
if {$repair_cap_margin > 0} {
  repair_design -cap_margin $repair_cap_margin
} else {
  repair_design
}

# clock sinks below a net, through clock gates and buffers: {inst pin} pairs
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set out [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$out ne "NULL"} { lappend sinks {*}[clock_sinks $out] }
  }
  return $sinks
}

# unit gates at the median of the sinks that they gate, so that the tree below
# each stays inside its unit and the ungated tree alone crosses the die
set unit_gates {}
foreach unit {u_walker.u_gate u_reader.u_gate u_rob.u_unit_gate u_xbar.u_unit_gate
              u_aligner0.u_unit_gate u_aligner1.u_unit_gate u_aligner2.u_unit_gate
              u_aligner3.u_unit_gate u_outsel.u_unit_gate} {
  set inst [$block findInst $unit.u_cell]
  if {$inst eq "NULL"} { error "no clock gate $unit.u_cell" }
  set xs {}
  set ys {}
  foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $xs]
  if {$count == 0} { error "no sinks below $unit.u_cell" }
  set x [lindex [lsort -integer $xs] [expr {$count / 2}]]
  set y [lindex [lsort -integer $ys] [expr {$count / 2}]]
  $inst setLocation $x $y
  puts [format "unit gate %s: %d sinks, median %.0f %.0f um" [$inst getName] $count \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend unit_gates $inst
}
detailed_placement

# lock the unit gates: the tree builder moves free ones
foreach inst $unit_gates {
  $inst setPlacementStatus LOCKED
  set_dont_touch [get_cells [$inst getName]]
}

# clock tree: leaves of at most eight sinks (the library's fanout limit), no
# sg13g2_buf_16, skew and slew bounds from the tool settings. A derivative's
# settings file may narrow the buffer list.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set memory_hoist {RM_IHPSG13_2P_256x32_c2_bm_bist 8 RM_IHPSG13_1P_256x64_c2_bm_bist 2}
set memory_lead {RM_IHPSG13_1P_256x64_c2_bm_bist 0.5}
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  source $::env(FLOORPLAN_SETTINGS)
}
set tree_options {}
if {[info exists ::env(CTS_EXTRA_ARGS)]} { set tree_options $::env(CTS_EXTRA_ARGS) }
clock_tree_synthesis -sink_clustering_size 8 -buf_list $tree_buffers \
  -root_buf sg13g2_buf_8 {*}$tree_options

# buffer small gated clocks: the builder leaves ten sinks or fewer on the gate
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr sinks
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {!$buffered && $sinks <= 10} {
    set name [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name clkbuf_small_$name -net_name clknet_small_$name
    puts "small clock [$net getName]: $sinks sinks, buffer added"
  }
}

# memory clock branches start near the top of their tree: the memory reads
# are the block's longest paths, and a balanced tree clocks the memories after
# the registers that capture their reads, since their branches pass the unit
# gates and drive the macro pins. Each buffer that drives only memory clock
# pins, or each clock gate of a single memory, takes its clock from up to the
# memory's number of stages higher, where a net has room, but never straight
# from a clock gate's output; buffers left without loads are removed. The ROB
# memories go as high as their unit gate allows, the segment table's banks,
# whose inputs have less time to spare, two stages. A derivative's settings
# file gives its own stage counts (memory_hoist, set above the tree).
proc is_memory_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] && [[$iterm getMTerm] getName] in {A_CLK B_CLK}}]
}
proc net_loads {net} {
  set loads {}
  foreach load [$net getITerms] { if {![$load isOutputSignal]} { lappend loads $load } }
  return $loads
}
proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst findITerm A] }
  return ""
}
set hoisted 0
set memory_tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set private 1
    foreach load [net_loads $net] { if {![is_memory_pin $load]} { set private 0 } }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$private && [string match sg13g2_buf_* $master]} {
      # a memory leaf buffer, or the buffer behind a single memory's gate
      set top [$driver findITerm A]
      set above [[[$top getNet] getFirstOutput] getInst]
      if {[[$above getMaster] getName] eq "sg13g2_slgcp_1" && [llength [net_loads [$top getNet]]] == 1} {
        set top [$above findITerm CLK]
      }
    } else {
      continue
    }
    set key "[[$top getInst] getName]/[[$top getMTerm] getName]"
    if {[dict exists $memory_tops $key]} continue
    dict set memory_tops $key [list $top [dict get $memory_hoist [[$inst getMaster] getName]]]
  }
}
dict for {key entry} $memory_tops {
  lassign $entry top levels
  set target ""
  set net [$top getNet]
  for {set step 0} {$step < $levels} {incr step} {
    set input [driver_input $net]
    if {$input eq ""} break
    set upper [$input getNet]
    # no loads straight on a gate's output
    set upper_driver [[$upper getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$upper_driver getMaster] getName]]} break
    if {[llength [net_loads $upper]] < 8} { set target $upper }
    set net $upper
  }
  if {$target eq ""} continue
  set old [$top getNet]
  $top disconnect
  $top connect $target
  incr hoisted
  puts "memory clock: $key moved from [$old getName] to [$target getName]"
}
# a derivative may aim a memory's clock at a lead over the registers that
# capture its read instead (memory_lead: master and lead in ns at the slow
# corner): its gate or buffer then takes the net on its way up to the root,
# with room for a load, whose arrival comes nearest the aim
if {[info exists memory_lead] && [llength $memory_lead]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  proc rise_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
  }
  dict for {key entry} $memory_tops {
    lassign $entry top levels
    set inst ""
    set below_top [[$top getInst] findITerm [expr {[[$top getMTerm] getName] eq "CLK" ? "GCLK" : "X"}]]
    foreach load [clock_sinks [$below_top getNet]] {
      if {[is_memory_pin $load] && [dict exists $memory_lead [[[$load getInst] getMaster] getName]]} { set inst [$load getInst] }
    }
    if {$inst eq ""} continue
    set lead [dict get $memory_lead [[$inst getMaster] getName]]

    # registers fed by the read data, through buffers and logic such as a
    # half select
    set registers {}
    set frontier {}
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach load [net_loads $net] {
          set cell [$load getInst]
          set clock_pin [$cell findITerm CLK]
          if {$clock_pin ne "NULL" && ![[$cell getMaster] isBlock]} {
            dict set registers [$cell getName] $clock_pin
          } elseif {![[$cell getMaster] isBlock] && ![string match sg13g2_slgcp_* [[$cell getMaster] getName]]} {
            foreach out [$cell getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
          }
        }
      }
      set frontier $next
    }
    if {![dict size $registers]} { error "memory clock: no register captures the read of [$inst getName]" }
    set sum 0.0
    dict for {name clock_pin} $registers { set sum [expr {$sum + [rise_arrival $clock_pin]}] }
    set capture [expr {$sum / [dict size $registers]}]

    # each net on the way up with room for a load is tried, timed with the
    # memory's gate on it, and the lead nearest the aim is kept
    proc lead_now {inst registers} {
      estimate_parasitics -placement
      set sum 0.0
      dict for {name clock_pin} $registers { set sum [expr {$sum + [rise_arrival $clock_pin]}] }
      return [expr {$sum / [dict size $registers] - [rise_arrival [$inst findITerm A_CLK]]}]
    }
    set home [$top getNet]
    set candidates [list $home]
    set net $home
    while {1} {
      set input [driver_input $net]
      if {$input eq ""} break
      set net [$input getNet]
      if {[$net getFirstOutput] eq "NULL"} break
      if {![string match sg13g2_buf_* [[[[$net getFirstOutput] getInst] getMaster] getName]]} break
      if {[llength [net_loads $net]] < 8} { lappend candidates $net }
    }
    set best $home
    set best_lead [lead_now $inst $registers]
    foreach net [lrange $candidates 1 end] {
      $top disconnect
      $top connect $net
      set trial [lead_now $inst $registers]
      if {abs($trial - $lead) < abs($best_lead - $lead)} {
        set best $net
        set best_lead $trial
      }
    }
    $top disconnect
    $top connect $best
    if {$best ne $home} {
      incr hoisted
      puts "memory clock: $key moved from [$home getName] to [$best getName]"
      # the tap's driver now also drives the wire to the memory's gate
      set driver [[$best getFirstOutput] getInst]
      if {[[$driver getMaster] getName] ne "sg13g2_buf_8"} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        puts "memory clock: [$driver getName] sized to sg13g2_buf_8"
      }
      set best_lead [lead_now $inst $registers]
    }
    puts [format "memory clock: %s %.3f ns ahead of its %d read registers (aim %.3f ns, %d nets tried)" \
      [$inst getName] $best_lead [dict size $registers] $lead [llength $candidates]]
  }
}
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || ![string match clknet* [$out getName]]} continue
    if {![llength [net_loads $out]]} { lappend idle $inst }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "memory clock: $hoisted branches moved up, $removed idle clock buffers removed"

# gate and memory clock depths
foreach inst $unit_gates {
  lassign [$inst getLocation] x y
  lassign [clock_depth [$inst findITerm CLK]] levels root
  puts [format "unit gate %s at %.0f %.0f: %d buffers below %s" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $levels $root]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { continue }
    set registers 0
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![[[$load getInst] getMaster] isBlock]} { incr registers }
    }
    lassign [clock_depth $iterm] levels root
    puts "memory clock [$inst getName]/$pin: $levels buffers below $root, $registers registers on its net"
  }
}

# fresh wire estimate first: the constraints pick the register nearest the mean
# arrival as they are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_clock_skew -corner slow -digits 3 > $reports/cts_skew.rpt
report_clock_latency -corner slow -digits 3 >> $reports/cts_skew.rpt
report_clock_skew -corner fast -digits 3 >> $reports/cts_skew.rpt
report_clock_latency -corner fast -digits 3 >> $reports/cts_skew.rpt

report_corners cts_tree

# setup and hold; the 0.05 ns margin, memory clock pins included, meets sign-off hold
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement

# spare groups for cells that the tree and repair placed out of reach
source [file dirname [info script]]/spares.tcl
set spare_added [spare_top_up [ord::get_db_block] 95.0 $spare_aim $::env(REPORTS_DIR)/spares_cts.txt]
if {$spare_added} { detailed_placement }
puts "spares: $spare_added groups added"
check_placement
estimate_parasitics -placement
report_corners cts

# tree shapes
foreach port {clk pclk scan_en} {
  lassign [tree_shape [[$block findBTerm $port] getNet]] levels loads widest
  puts "$port tree: $levels levels, $loads loads, widest net $widest pins"
}

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
