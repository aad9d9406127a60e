# clock network power of the placed tree, typical corner, placement parasitics
read_liberty $::env(TYP_LIB_FILE)
foreach lib $::env(TYP_MACRO_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/cts.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# the network: buffers and clock gates from each clock port, each with the
# clock-gate output or port above it
set network {}
proc walk_tree {net source port} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set output GCLK
      set below "[$inst getName].GCLK"
    } elseif {[string match sg13g2_buf_* $master]} {
      set output X
      set below $source
    } else {
      continue
    }
    lappend ::network [list $inst $source $port]
    set out [[$inst findITerm $output] getNet]
    if {$out ne "NULL"} { walk_tree $out $below $port }
  }
}
foreach port {clk pclk} { walk_tree [[$block findBTerm $port] getNet] $port $port }

# activity: the sign-off's workload where a run has left it, for the clock
# ports and gate outputs, carried down each branch; else every gate open
set activity_file [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
array set activity {}
if {$activity_file ne "" && [file exists $activity_file]} {
  set file [open $activity_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
      if {[string match *.GCLK $name] || $name in {clk pclk}} { set activity($name) [list $density $duty] }
    }
  }
  close $file
  set basis "workload activity from $activity_file"
} else {
  foreach port {clk pclk} {
    set activity($port) [list [expr {2.0 / ([get_property [get_clocks $port] period] * 1e-9)}] 0.5]
  }
  foreach entry $network {
    lassign $entry inst source port
    set activity([$inst getName].GCLK) $activity($port)
  }
  set basis "every clock gate open"
}
proc annotate {pin key} {
  if {![info exists ::activity($key)]} { error "no activity for $key in $::activity_file" }
  lassign $::activity($key) density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
foreach entry $network {
  lassign $entry inst source
  set name [string map {\[ \\\[ \] \\\]} [$inst getName]]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    annotate [get_pins $name/CLK] $source
    annotate [get_pins $name/GCLK] "[$inst getName].GCLK"
  } else {
    annotate [get_pins $name/A] $source
    annotate [get_pins $name/X] $source
  }
}

# power by kind of cell
array set power {}
array set count {}
foreach entry $network {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [expr {$master eq "sg13g2_slgcp_1" ? "gate" : [string match clkbuf_leaf* $name] ? "leaf" : "upper"}]
  set key "$kind $master"
  lassign [sta::instance_power [get_cells [string map {\[ \\\[ \] \\\]} $name]] [sta::cmd_scene]] internal switching leakage
  if {![info exists power($key)]} { set power($key) 0.0; set count($key) 0 }
  set power($key) [expr {$power($key) + $internal + $switching + $leakage}]
  incr count($key)
}
set total 0.0
set lines {}
foreach key [lsort [array names power]] {
  lappend lines [format "%-22s %5d %8.3f mW" $key $count($key) [expr {$power($key) * 1e3}]]
  set total [expr {$total + $power($key)}]
}
lappend lines [format "tree power: %.3f mW in %d cells (%s)" [expr {$total * 1e3}] [llength $network] $basis]
set file [open $::env(REPORTS_DIR)/tree_power.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
