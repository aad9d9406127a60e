set scan_flop sg13g2_sdfrbpq_1
set scan_lockup sg13g2_dllrq_1
set scan_tie sg13g2_tiehi
set scan_chains 8
set scan_gate sg13g2_and2_1

# datapath registers whose outputs change with most beats; their chain links
# pass an AND gate with scan_en, so that the next flop's scan input holds
# still outside the shift mode (a toggle there costs that flop about 24 fJ)
if {![info exists ::scan_quiet_sources]} {
  set scan_quiet_sources {
    u_rob.rin_data* u_rob.read_data* u_xbar.chunk_data* u_aligner*.assembly*
    u_aligner*.word_data* u_outsel.out_data*
  }
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flop replacement
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_flop]
  set enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { lappend nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $enable
  }
  puts "scan: [llength $flops] flops replaced by $::scan_flop"
}

# serpentine order, 20-row bands
proc scan_order {insts} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set band [expr {20 * [[$row getSite] getHeight]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# chain tail off synchronizer first stages; the pclk part of chain 7 ends
# the same way at its lockup latch
proc scan_tail {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} break
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set apb_names {}
  foreach cell [all_registers -clock pclk -edge_triggered -cells] { dict set apb_names [get_full_name $cell] 1 }
  set apb {}
  set core {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop} continue
    # the database keeps bus-name escapes, the timer drops them
    if {[dict exists $apb_names [string map {\\ ""} [$inst getName]]]} {
      lappend apb $inst
    } else {
      lappend core $inst
    }
  }
  set apb [scan_tail [scan_order $apb]]
  set core [scan_order $core]
  set total [expr {[llength $apb] + [llength $core]}]
  puts "scan: [llength $apb] pclk and [llength $core] clk flops"

  # chain sizes, pclk flops on chain 7
  set sizes {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend sizes [expr {($chain + 1) * $total / $::scan_chains - $chain * $total / $::scan_chains}]
  }
  set last [expr {$::scan_chains - 1}]
  set apb_share [expr {[lindex $sizes $last] - [llength $apb]}]
  if {$apb_share < 1} { error "scan: [llength $apb] pclk flops exceed one chain of [lindex $sizes $last]" }
  set members($last) [concat $apb [lrange $core 0 [expr {$apb_share - 1}]]]
  set next $apb_share
  for {set chain 0} {$chain < $last} {incr chain} {
    set size [lindex $sizes $chain]
    set members($chain) [lrange $core $next [expr {$next + $size - 1}]]
    incr next $size
  }

  # lockup latch in chain 7
  set crossing [lindex $apb end]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup] scan_lockup]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_tie] scan_lockup_tie]
  foreach inst [list $lockup $tie] {
    $inst setLocation {*}[$crossing getLocation]
    $inst setPlacementStatus PLACED
  }
  [$lockup findITerm D] connect [scan_net $block [$crossing findITerm Q] [$crossing getName]_scan]
  [$lockup findITerm GATE_N] connect [[$crossing findITerm CLK] getNet]
  [$tie findITerm L_HI] connect [odb::dbNet_create $block scan_lockup_high]
  [$lockup findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
  [$lockup findITerm Q] connect [odb::dbNet_create $block scan_lockup_q]

  set enable [[$block findBTerm scan_en] getNet]
  set gate_master [[ord::get_db] findMaster $::scan_gate]
  set gates 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops [scan_tail $members($chain)]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
      [$flop findITerm SCD] connect $source
      set source [scan_net $block [$flop findITerm Q] [$flop getName]_scan]
      if {$flop eq $crossing} { set source [[$lockup findITerm Q] getNet] }
      set quiet 0
      foreach pattern $::scan_quiet_sources {
        if {[string match $pattern [string map {\\ ""} [$flop getName]]]} { set quiet 1 }
      }
      if {$quiet && $flop ne [lindex $flops end]} {
        set gate [odb::dbInst_create $block $gate_master scan_gate_$gates]
        $gate setLocation {*}[$flop getLocation]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $source
        [$gate findITerm B] connect $enable
        set source [odb::dbNet_create $block scan_gate_net_$gates]
        [$gate findITerm X] connect $source
        incr gates
      }
    }

    # scan_out to the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port connect $source
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    puts "scan: chain $chain [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  }
  puts "scan: $gates links through $::scan_gate"
}
