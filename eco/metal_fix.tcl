define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(BASE_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/../flow/parasitics.tcl
scaled_wire_rc {slow fast}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $::env(REPORTS_DIR)
file mkdir $reports
source [file dirname [info script]]/../flow/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# registers by their RTL names
array set register {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} { set register([string map {\\ {}} $name]) $inst }
}
proc register {name} {
  if {![info exists ::register($name)]} { error "metal fix: no register $name" }
  return $::register($name)
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "metal fix: [$inst getName]/$pin is open" }
  return $net
}
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)\w*$} [[$inst getMaster] getName]]
}

# the net and its buffered copies
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
      }
    }
  }
  return $found
}

# the copy with room for more loads, nearest a point; buffered trees are searched from their root,
# and where a register pin is named only the nets that already drive such pins (tree leaves) count
proc drives_pin {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
proc with_room {net point {need 1} {leaf_pin ""}} {
  set root $net
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  foreach copy [copies $root] {
    if {[loads $copy] + $need > $::fanout_limit} continue
    if {$leaf_pin ne "" && ![drives_pin $copy $leaf_pin]} continue
    set driver [$copy getFirstOutput]
    set place [expr {$driver eq "NULL" ? $point : [center [$driver getInst]]}]
    set gap [distance $place $point]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $copy] }
  }
  if {$best ne ""} { return [lindex $best 1] }

  # every copy is at the fanout limit: a spare buffer takes over one load of the
  # nearest data copy and drives the new loads too
  if {$leaf_pin ne "" || ![llength $::split_buffers]} {
    error "metal fix: no copy of [$net getName] has room for $need more loads"
  }
  set nearest ""
  foreach copy [copies $root] {
    set driver [$copy getFirstOutput]
    set place [expr {$driver eq "NULL" ? $point : [center [$driver getInst]]}]
    set gap [distance $place $point]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $copy] }
  }
  set copy [lindex $nearest 1]
  set moved ""
  foreach load [$copy getITerms] { if {![$load isOutputSignal]} { set moved $load } }
  set buffer [spare {*}[lindex $::split_buffers 0]]
  set ::split_buffers [lrange $::split_buffers 1 end]
  set branch [new_net u_eco_split_[llength $::spares_used]]
  $moved disconnect
  $moved connect $branch
  hook $buffer A $copy
  output $buffer $branch
  puts "metal fix: [$buffer getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName] off [$copy getName]"
  return $branch
}

# a spare group's cells by role, nearest a point, skipping used groups
set used_groups {}
proc spare_group_near {point} {
  array set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role] && [string match flop0 $role]} {
      set groups($index) [center $inst]
    }
  }
  set best ""
  foreach index [array names groups] {
    if {$index in $::used_groups} continue
    set gap [distance $groups($index) $point]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $index] }
  }
  if {$best eq ""} { error "metal fix: no spare group left" }
  lappend ::used_groups [lindex $best 1]
  return [lindex $best 1]
}
proc spare {group role} {
  set inst [$::block findInst spare_${group}_$role]
  if {$inst eq "NULL"} { error "metal fix: no spare_${group}_$role" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  lappend ::spares_used $inst
  return $inst
}

# a pin moves from its tie or its old net to a new one
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "metal fix: net $name exists" }
  return $net
}
proc output {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { hook $inst [[$iterm getMTerm] getName] $net; return $net }
  }
}

# changed nets lose their wires
proc net_pins {} {
  set states {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}
set before [net_pins]
set spares_used {}
set split_buffers {}

# walker side
# the group nearest the walker's clock leaf that has room for the flop, so its clock wire stays short
set walker_point [center [register u_walker.issue_state\[0\]]]
set walker_flop [register u_walker.done]
set walker_leaf [with_room [pin_net $walker_flop CLK] $walker_point 1 CLK]
set near_group [spare_group_near [center [[$walker_leaf getFirstOutput] getInst]]]
set far_group [spare_group_near $walker_point]
set split_buffers [list [list $near_group buf] [list $far_group buf]]
set stopped_flop [spare $near_group flop0]
set here [center $stopped_flop]

set state2 [with_room [pin_net [register u_walker.issue_state\[2\]] Q] $here]
set prep0 [with_room [pin_net [register u_walker.prep_state\[0\]] Q] $here]
set prep1 [with_room [pin_net [register u_walker.prep_state\[1\]] Q] $here]
set prep2 [with_room [pin_net [register u_walker.prep_state\[2\]] Q] $here 2]
set waiting [with_room [pin_net [register u_walker.next_valid] Q] $here]
# the walker's stop: the OR of the synchronized level and the level kept in the core
proc common_load {first second} {
  set others [copies $second]
  foreach net [copies $first] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] in $others} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { return [$output getNet] }
          }
        }
      }
    }
  }
  error "metal fix: no gate takes both [$first getName] and [$second getName]"
}
set stop_net [common_load [pin_net [register u_regs.u_stop_sync.q] Q] [pin_net [register u_regs.stop_held] Q]]
puts "metal fix: stop [$stop_net getName]"
set stop [with_room $stop_net $here]
set start [with_room [pin_net [register u_regs.start] Q] $here]
set stopped [new_net u_walker.stopped]

# the issue-state decode that the netlist has: a net that is !(s0 & !s1) while s2 is 0,
# found by case analysis on the state bits two gates deep
set bits [lmap bit {2 1 0} { pin_net [register u_walker.issue_state\[$bit\]] Q }]
set candidates {}
set level $bits
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
      foreach term [[$iterm getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
      }
    }
  }
  set level [lsort -unique $next]
  lappend candidates {*}$level
}
set candidates [lsort -unique $candidates]
set state_pins [lmap net $bits { sta::db_to_sta_pin [$net getFirstOutput] }]
array set table {}
foreach combo {0 1 2 3} {
  foreach pin $state_pins value [list 0 [expr {$combo >> 1}] [expr {$combo & 1}]] { set_case_analysis $value $pin }
  foreach net $candidates { append table([$net getName]) [sta::pin_sim_logic_value [sta::db_to_sta_pin [$net getFirstOutput]]] }
  foreach pin $state_pins { unset_case_analysis $pin }
}
set not_next ""
foreach net $candidates {
  if {$table([$net getName]) eq "1011" && [loads $net] < $fanout_limit} { set not_next $net; break }
}
if {$not_next eq ""} { error "metal fix: the netlist has no decode of the issue state's NEXT" }
puts "metal fix: issue-state decode [$not_next getName]"

# NEXT and stop
set next_state [new_net u_walker.eco_next_state]
set cell [spare $near_group nor2]
hook $cell A $not_next
hook $cell B $state2
output $cell $next_state
set stop_next [new_net u_walker.eco_stop_next]
set cell [spare $near_group and2]
hook $cell A $next_state
hook $cell B $stop
output $cell $stop_next

# a record waiting or in preparation; the mux with its select on one input is an OR
set prep_low [new_net u_walker.eco_prep_low]
set cell [spare $near_group or2]
hook $cell A $prep0
hook $cell B $prep1
output $cell $prep_low
set prep_high [new_net u_walker.eco_prep_high]
set cell [spare $near_group mux2]
hook $cell S $prep2
hook $cell A1 $prep2
hook $cell A0 $waiting
output $cell $prep_high
set record_left [new_net u_walker.eco_record_left]
set cell [spare $far_group or2]
hook $cell A $prep_low
hook $cell B $prep_high
output $cell $record_left

# next state: cleared by start, set by a stop with a record left, held otherwise
set not_kept [new_net u_walker.eco_not_kept]
set cell [spare $near_group a21oi]
hook $cell A1 $stop_next
hook $cell A2 $record_left
hook $cell B1 $stopped
output $cell $not_kept
set stopped_next [new_net u_walker.eco_stopped_next]
set cell [spare $far_group nor2]
hook $cell A $start
hook $cell B $not_kept
output $cell $stopped_next
hook $stopped_flop D $stopped_next
output $stopped_flop $stopped

# clock from a leaf of the walker's gated tree, reset as the walker's registers
hook $stopped_flop CLK [with_room [pin_net $walker_flop CLK] $here 1 CLK]
hook $stopped_flop RESET_B [with_room [pin_net $walker_flop RESET_B] $here 1 RESET_B]

# register side: the bit joins the status snapshot on its gated clk and the
# copy on its gated pclk, cleared with the copy while the core is in reset
set held_ref [register u_regs.status_held\[1\]]
set copy_ref [register u_regs.status_copy\[1\]]
set regs_point [center $copy_ref]
set regs_group [spare_group_near $regs_point]
set clear_group [spare_group_near $regs_point]
lappend split_buffers [list $regs_group buf] [list $clear_group buf]
set held_flop [spare $regs_group flop0]
set copy_flop [spare $regs_group flop1]
set here [center $held_flop]
hook $held_flop CLK [with_room [pin_net $held_ref CLK] $here 1 CLK]
hook $held_flop RESET_B [with_room [pin_net $held_ref RESET_B] $here 1 RESET_B]
hook $held_flop D $stopped
set stopped_held [output $held_flop [new_net u_regs.eco_stopped_held]]
hook $copy_flop CLK [with_room [pin_net $copy_ref CLK] $here 1 CLK]
hook $copy_flop RESET_B [with_room [pin_net $copy_ref RESET_B] $here 1 RESET_B]
set cell [spare $clear_group and2]
hook $cell A $stopped_held
hook $cell B [with_room [pin_net [register u_regs.u_core_up_sync.q] Q] [center $cell]]
hook $copy_flop D [output $cell [new_net u_regs.eco_stopped_next]]
set stopped_copy [output $copy_flop [new_net u_regs.eco_stopped_copy]]

# STATUS bit 6: DONE's qualified read term AND the copied bit, into prdata[6]. The term is
# found on the path from DONE's copy to prdata[1]: at each gate, the other inputs that
# must be 1 for DONE to force the gate's output, ANDed together
set bit1_data [pin_net [register u_regs.prdata\[1\]] D]
proc cell_value {master pins} {
  dict with pins {}
  set all [lmap pin [lsort [dict keys $pins]] { dict get $pins $pin }]
  switch -regexp -matchvar match -- $master {
    {^sg13g2_a21oi_} { return [expr {!(($A1 && $A2) || $B1)}] }
    {^sg13g2_a21o_} { return [expr {($A1 && $A2) || $B1}] }
    {^sg13g2_a22oi_} { return [expr {!(($A1 && $A2) || ($B1 && $B2))}] }
    {^sg13g2_a221oi_} { return [expr {!(($A1 && $A2) || ($B1 && $B2) || $C1)}] }
    {^sg13g2_o21ai_} { return [expr {!(($A1 || $A2) && $B1)}] }
    {^sg13g2_mux2_} { return [expr {$S ? $A1 : $A0}] }
    {^sg13g2_inv_} { return [expr {!$A}] }
    {^sg13g2_(buf|dlygate)} { return $A }
    {^sg13g2_nand\d_\d+$} { return [expr {![tcl::mathfunc::min {*}$all]}] }
    {^sg13g2_and\d_\d+$} { return [tcl::mathfunc::min {*}$all] }
    {^sg13g2_nor\d_\d+$} { return [expr {![tcl::mathfunc::max {*}$all]}] }
    {^sg13g2_or\d_\d+$} { return [tcl::mathfunc::max {*}$all] }
  }
  error "metal fix: no function for $master"
}
# output of a cell for every completion of the given inputs: the value, or "" where it varies
proc forced {master inputs given} {
  set free [lmap pin $inputs { expr {[dict exists $given $pin] ? [continue] : $pin} }]
  set seen {}
  for {set code 0} {$code < (1 << [llength $free])} {incr code} {
    set pins $given
    set bit 0
    foreach pin $free { dict set pins $pin [expr {($code >> $bit) & 1}]; incr bit }
    dict set seen [cell_value $master $pins] 1
  }
  return [expr {[dict size $seen] == 1 ? [lindex [dict keys $seen] 0] : ""}]
}
# the fewest other inputs, each at a fixed value, that let the path input force the output
proc forcing_inputs {master inputs pin value} {
  set others [lsearch -all -inline -not -exact $inputs $pin]
  for {set size 0} {$size <= [llength $others]} {incr size} {
    foreach subset [subsets $others $size] {
      for {set code 0} {$code < (1 << $size)} {incr code} {
        set given [dict create $pin $value]
        set bit 0
        foreach other $subset { dict set given $other [expr {($code >> $bit) & 1}]; incr bit }
        set out [forced $master $inputs $given]
        if {$out eq ""} continue
        dict set given $pin [expr {!$value}]
        if {[forced $master $inputs $given] eq $out} continue
        dict unset given $pin
        return [list $given $out]
      }
    }
  }
  error "metal fix: $master input $pin cannot force its output"
}
proc subsets {items size} {
  if {$size == 0} { return [list {}] }
  set result {}
  for {set index 0} {$index <= [llength $items] - $size} {incr index} {
    foreach rest [subsets [lrange $items [expr {$index + 1}] end] [expr {$size - 1}]] {
      lappend result [concat [list [lindex $items $index]] $rest]
    }
  }
  return $result
}
# the gate path from a net to a target net, as {inst pin} pairs
proc gate_path {net target depth} {
  if {$net eq $target} { return [list {}] }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set rest [gate_path [$output getNet] $target [expr {$depth - 1}]]
      if {[llength $rest]} { return [list [concat [list [list $inst [[$iterm getMTerm] getName]]] [lindex $rest 0]]] }
    }
  }
  return {}
}
set done_net [pin_net $copy_ref Q]
set path [lindex [gate_path $done_net $bit1_data 6] 0]
if {![llength $path]} { error "metal fix: no gate path from DONE into prdata\[1\]" }
set status_terms {}
set value 1
foreach step $path {
  lassign $step inst pin
  set master [[$inst getMaster] getName]
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getMTerm] getName] : [continue]} }]
  lassign [forcing_inputs $master $inputs $pin $value] partners value
  dict for {partner level} $partners { lappend status_terms [list [pin_net $inst $partner] $level] }
  puts "metal fix: DONE passes [$inst getName] ($master) at $pin, with [dict size $partners] other inputs held ($partners)"
}
if {$value != 1} { error "metal fix: DONE reaches prdata\[1\] inverted" }
if {![llength $status_terms]} { error "metal fix: no read term of DONE into prdata\[1\]" }
puts "metal fix: status read term [lmap term $status_terms { lassign $term net level; string cat [expr {$level ? "" : "!"}] [$net getName] }]"

set read_flop [register u_regs.prdata\[6\]]
set old_data [pin_net $read_flop D]
set done_read [new_net u_regs.eco_done_read]
# a term of several parts is ANDed by the group's mux2 (the second part on both
# its select and A0), then by the and2 and mux2 of the next group, whose
# inverter gives a part that must be 0
set and_cells [list [list $regs_group mux2]]
set inverters {}
set inverted [llength [lsearch -all -index 1 $status_terms 0]]
if {[llength $status_terms] > 2 || $inverted} {
  set extra_group [spare_group_near $regs_point]
  lappend and_cells [list $extra_group and2] [list $extra_group mux2]
  lappend inverters [list $extra_group inv]
  lappend split_buffers [list $extra_group buf]
}
set parts {}
foreach term $status_terms {
  lassign $term net level
  if {!$level} {
    if {![llength $inverters]} { error "metal fix: the read term of DONE has more than one inverted part" }
    set cell [spare {*}[lindex $inverters 0]]
    set inverters [lrange $inverters 1 end]
    hook $cell A [with_room $net $here]
    set net [output $cell [new_net u_regs.eco_status_inverted]]
  }
  lappend parts $net
}
set status_read [lindex $parts 0]
set part 0
foreach term [lrange $parts 1 end] {
  if {![llength $and_cells]} { error "metal fix: the read term of DONE has [llength $parts] parts" }
  lassign [lindex $and_cells 0] group role
  set and_cells [lrange $and_cells 1 end]
  set cell [spare $group $role]
  set anded [new_net u_regs.eco_status_read_[incr part]]
  if {$role eq "mux2"} {
    set select [with_room $term $here 2]
    hook $cell A1 [with_room $status_read $here]
    hook $cell A0 $select
    hook $cell S $select
  } else {
    hook $cell A [with_room $status_read $here]
    hook $cell B [with_room $term $here]
  }
  output $cell $anded
  set status_read $anded
}
set cell [spare $regs_group and2]
hook $cell A [with_room $status_read $here]
hook $cell B [with_room $done_net $here]
output $cell $done_read
set not_data [new_net u_regs.eco_not_read_bit6]
set cell [spare $regs_group a21oi]
hook $cell A1 $done_read
hook $cell A2 $stopped_copy
hook $cell B1 $old_data
output $cell $not_data
set new_data [new_net u_regs.eco_read_bit6]
set cell [spare $regs_group inv]
hook $cell A $not_data
output $cell $new_data
hook $read_flop D $new_data

# scan: each new register joins the chain of a neighbour in its clock domain
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc successor {inst} {
  foreach net [copies [pin_net $inst Q]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
  }
  return ""
}
# the nearest flop of the domain whose scan enable leaf has room for the new flops
proc join_chain {flops domain} {
  set here [center [lindex $flops 0]]
  set candidates {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
    lappend candidates [list [distance [center $inst] $here] $inst]
  }
  set best ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate gap inst
    if {[clock_root $inst] ne $domain} continue
    set next [successor $inst]
    if {$next eq "" || [string match spare_* [[$next getInst] getName]] || [clock_root [$next getInst]] ne $domain} continue
    if {[catch {with_room [pin_net $inst SCE] $here [llength $flops] SCE} enable]} continue
    set best [list $gap $inst $next $enable]
    break
  }
  if {$best eq ""} { error "metal fix: no $domain chain near [[lindex $flops 0] getName]" }
  lassign $best gap previous next enable
  set link [$next getNet]
  foreach flop $flops {
    hook $flop SCD $link
    hook $flop SCE $enable
    set link [pin_net $flop Q]
  }
  set next_inst [$next getInst]
  hook $next_inst SCD $link
  puts "metal fix: [join [lmap flop $flops { $flop getName }] { and }] between [$previous getName] and [$next_inst getName]"
}
join_chain [list $stopped_flop] clk
join_chain [list $held_flop] clk
join_chain [list $copy_flop] pclk

# nothing left on a tie: every input of a used spare is driven by logic
foreach inst $spares_used {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      error "metal fix: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
set file [open $reports/metal_fix_registers.txt w]
puts $file "stopped [$stopped_flop getName]"
puts $file "stopped_held [$held_flop getName]"
puts $file "stopped_copy [$copy_flop getName]"
close $file
set file [open $reports/metal_fix_cells.txt w]
foreach inst [lsort -unique $spares_used] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "metal fix: [llength [lsort -unique $spares_used]] spare cells used"

# route the changed nets only; no cell is added, removed or moved
set changed {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend changed $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $reports/metal_fix_nets.txt w]
puts $file [join [lsort -dictionary $changed] \n]
close $file
puts "metal fix: [llength $changed] nets to route"
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/metal_fix_congestion.rpt
detailed_route -output_drc $reports/metal_fix_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1
set drc [open $reports/metal_fix_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
close $drc
puts "detailed route: $violations violations"
if {$violations > 0} { exit 1 }
check_antennas

# results, written before extraction, which drops the router's patches
set final $::env(RESULTS_DIR)/final
file mkdir $final
global_connect
write_db $::env(RESULTS_DIR)/final.odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$::env(DESIGN_NAME).v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN_NAME).spef
read_extracted $final/$::env(DESIGN_NAME).spef {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_corners final
