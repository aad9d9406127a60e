define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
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
repair_design

# unit gates at the root by the clk pin, so each gate stops its unit's whole branch
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {[$pin_box xMax] + 20 * $dbu}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set unit_gates {}
foreach unit {u_walker.u_gate u_reader.u_gate u_rob.u_unit_gate u_xbar.u_unit_gate
              u_aligner0.u_unit_gate u_aligner1.u_unit_gate u_aligner2.u_unit_gate
              u_aligner3.u_unit_gate u_outsel.u_unit_gate} {
  set inst [$block findInst $unit.u_cell]
  if {$inst eq "NULL"} { error "no clock gate $unit.u_cell" }
  $inst setLocation $root_x $root_y
  lappend unit_gates $inst
}
detailed_placement

# lock the unit gates: the tree builder moves free ones
foreach inst $unit_gates {
  $inst setPlacementStatus LOCKED
  set_dont_touch [get_cells [$inst getName]]
}

# clock tree, fanout limit eight
set tree_options {}
if {[info exists ::env(CTS_EXTRA_ARGS)]} { set tree_options $::env(CTS_EXTRA_ARGS) }
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 {*}$tree_options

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
