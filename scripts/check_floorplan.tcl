read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline: the base's core shape, or a derivative's slot (FLOORPLAN_SLOT, die
# width and height at most, um)
set die [$block getDieArea]
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set ratio [expr {$core_w / $core_h}]
if {[info exists ::env(FLOORPLAN_SLOT)]} {
  lassign $::env(FLOORPLAN_SLOT) slot_w slot_h
  set die_w [um [$die dx]]
  set die_h [um [$die dy]]
  result slot [expr {$die_w <= $slot_w && $die_h <= $slot_h}] \
    [format "die %.2f x %.2f um (%.0f um2) in a slot of %.0f x %.0f um" $die_w $die_h [expr {$die_w * $die_h}] $slot_w $slot_h]
  # and a die area bound (FLOORPLAN_AREA, um2) where the slot gives one
  if {[info exists ::env(FLOORPLAN_AREA)]} {
    set die_area [expr {$die_w * $die_h}]
    result area [expr {$die_area <= $::env(FLOORPLAN_AREA)}] [format "die %.0f um2, at most %.0f" $die_area $::env(FLOORPLAN_AREA)]
  }
} else {
  result aspect [expr {abs($ratio - 1.6) <= 0.016}] [format "core %.1f x %.1f um, ratio %.3f (1.6 within 1%%)" $core_w $core_h $ratio]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match "*fill*" [$master getName]] && ![string match "*decap*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "routed"} {
  set low 50.0
  set high 54.0
} else {
  set low 40.0
  set high 54.0
}
# a derivative's bounds (FLOORPLAN_UTILIZATION, low and high, percent)
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} {
  lassign $::env(FLOORPLAN_UTILIZATION) low high
}
result utilization [expr {$utilization >= $low && $utilization <= $high}] [format "%.1f%% (cells %.0f um2, macros %.0f um2; %s to %s%% at this stage)" $utilization $cell_area $macro_area $low $high]

# macro count and pairs; a derivative names its segment-table macro, bank
# count and arrangement (FLOORPLAN_TABLE: pairs, or one row)
set table_macro RM_IHPSG13_1P_256x64
set table_banks 4
set table_arrangement pairs
if {[info exists ::env(FLOORPLAN_TABLE)]} {
  lassign $::env(FLOORPLAN_TABLE) table_macro table_banks table_arrangement
}
set rob {}
set table {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {[string match "RM_IHPSG13_2P_256x32*" $name]} {
    lappend rob $inst
  } elseif {[string match "${table_macro}*" $name]} {
    lappend table $inst
  }
}
result macro_count [expr {[llength $rob] == 8 && [llength $table] == $table_banks && [llength $macros] == 8 + $table_banks}] \
  "[llength $rob] ROB and [llength $table] segment-table SRAMs of [llength $macros] macros (8 and $table_banks $table_macro)"

proc check_pairs {label insts} {
  set pairs 0
  set problems {}
  foreach inst $insts {
    set orient [$inst getOrient]
    if {$orient ne "MX"} {
      continue
    }
    set lower [$inst getBBox]
    set partner ""
    foreach other $insts {
      set upper [$other getBBox]
      if {[$other getOrient] eq "R0" && [$upper xMin] == [$lower xMin] && [$upper yMin] > [$lower yMax]} {
        set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
        if {$gap >= 100.0 && $gap <= 104.0} {
          set partner $other
        }
      }
    }
    if {$partner eq ""} {
      lappend problems "[$inst getName] has no R0 partner 100 um above"
    } else {
      incr pairs
    }
  }
  set expected [expr {[llength $insts] / 2}]
  result ${label}_pairs [expr {$pairs == $expected && [llength $problems] == 0}] "$pairs facing pairs of $expected [join $problems {; }]"
}
check_pairs rob $rob
if {$table_arrangement eq "row"} {
  # one row flush with the south core edge, pins facing north
  set problems {}
  foreach inst $table {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MX"} { lappend problems "[$inst getName] is [$inst getOrient]" }
    if {[$box yMin] != [$core yMin]} { lappend problems "[$inst getName] stands [um [expr {[$box yMin] - [$core yMin]}]] um above the core edge" }
  }
  result table_row [expr {[llength $table] > 0 && [llength $problems] == 0}] "[llength $table] banks in one MX row on the south core edge [join $problems {; }]"
} else {
  check_pairs table $table
}

# macro groups; the ROB columns take about 1,406 of 2,300 um, hence the 0.7.
# A derivative gives its own bounds (FLOORPLAN_GROUPS: the ROB's east edge and
# the segment table's west edge, as shares of the die width)
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set rob_east_share 0.7
set table_west_share 0.3
if {[info exists ::env(FLOORPLAN_GROUPS)]} {
  lassign $::env(FLOORPLAN_GROUPS) rob_east_share table_west_share
}
set misplaced {}
foreach inst $rob {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $rob_east_share * $die_w || [um [$box yMin]] < 0.4 * $die_h} {
    lappend misplaced [$inst getName]
  }
}
foreach inst $table {
  set box [$inst getBBox]
  if {[um [$box yMax]] > 0.35 * $die_h || [um [$box xMin]] < $table_west_share * $die_w} {
    lappend misplaced [$inst getName]
  }
}
result macro_groups [expr {[llength $misplaced] == 0}] "ROB north-west, segment table south centre and east [join $misplaced {, }]"

# 10 um halos
set intruders 0
set halo [expr {int(10.0 * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
result halos [expr {$intruders == 0}] "$intruders standard cells inside the 10 um halos"

# pin sides by interface
proc side_of {bterm} {
  global block
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        west [expr {$x - [$die xMin]}] \
        east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
      set best ""
      set least ""
      foreach {side distance} $distances {
        if {$least eq "" || $distance < $least} {
          set least $distance
          set best $side
        }
      }
      return $best
    }
  }
  return none
}

set wanted {
  axi_* west clk west rst_n west
  seg_* south apb_* south pclk south presetn south scan_* south
  out_* east
}
if {[info exists ::env(OUT_SIDE)]} {
  set wanted [string map [list "out_* east" "out_* $::env(OUT_SIDE)"] $wanted]
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of $bterm]
  if {$side eq "none"} {
    incr unplaced
    continue
  }
  foreach {pattern expected} $wanted {
    if {[string match $pattern $name]} {
      if {$side ne $expected} {
        lappend wrong "$name on $side"
      }
      break
    }
  }
}
result pin_sides [expr {[llength $wrong] == 0 && $unplaced == 0}] "[llength $wrong] pins off their edge, $unplaced unplaced [lrange $wrong 0 5]"

# scan chains
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return none
}

# a net that scan_en drives, true, through buffers and inverters
proc from_scan_en {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# next chain link, through buffers and AND gates opened by scan_en
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [string match "sg13g2_sdf*" $master]} {
          lappend found $iterm
        } elseif {$pin eq "D" && [string match "sg13g2_dll*" $master]} {
          lappend found $iterm
        } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
          lappend further [[[$iterm getInst] findITerm X] getNet]
        } elseif {[string match "sg13g2_and2_*" $master] && $pin in {A B}} {
          set other [[$iterm getInst] findITerm [expr {$pin eq "A" ? "B" : "A"}]]
          if {[from_scan_en [$other getNet]]} {
            lappend further [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

set lengths {}
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_problems "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set clocks {}
  set last ""
  set ended 0
  for {set step 0} {$step < 20000 && $net ne "NULL"} {incr step} {
    set next "NULL"
    if {$ended} {
      break
    }
    foreach iterm [chain_loads $net] {
      if {[lindex $iterm 0] eq "port"} {
        if {[lindex $iterm 1] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        incr flops
        lappend clocks [clock_source [$inst findITerm CLK]]
        set last [$inst getName]
        set next [[$inst findITerm Q] getNet]
        break
      }
      if {$pin eq "D"} {
        incr latches
        lappend clocks latch
        set next [[$inst findITerm Q] getNet]
        break
      }
    }
    set net $next
  }
  if {!$ended} {
    lappend chain_problems "chain $chain does not reach scan_out"
  }
  if {[string match "*first_stage*" $last]} {
    lappend chain_problems "chain $chain ends on $last"
  }
  set changes 0
  set previous ""
  foreach source $clocks {
    if {$source eq "latch"} {
      continue
    }
    if {$previous ne "" && $source ne $previous} {
      incr changes
    }
    set previous $source
  }
  if {$chain == 7} {
    if {[lindex $clocks 0] ne "pclk" || $latches != 1 || $changes != 1} {
      lappend chain_problems "chain 7 must start on pclk and change once to clk through one lockup latch"
    }
  } elseif {$changes != 0 || $latches != 0} {
    lappend chain_problems "chain $chain mixes clocks"
  }
  lappend lengths $flops
}
set total [tcl::mathop::+ 0 {*}$lengths]
set sorted [lsort -integer [linsert $lengths 0 0]]
set longest [lindex $sorted end]
set shortest [lindex $sorted 1]

# spare flops are left off the chains with their scan inputs tied
set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} {
    if {[string match "spare_*" [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  } elseif {[string match "sg13g2_df*" $master]} {
    incr plain_flops
  }
}
set balanced [expr {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest}]
result scan_chains [expr {[llength $chain_problems] == 0 && $balanced && $total == $scan_flops && $plain_flops == 0}] \
  "lengths $lengths, $total of $scan_flops scan flops on chains, $spare_flops spare flops off chains, $plain_flops flops without scan [join $chain_problems {; }]"

# spare groups
array set spare_problems {}
if {[catch {source $::env(FLOW_DIR)/spares.tcl} message]} {
  lappend spare_problems(plan) "no spare plan ($message)"
  set spare_mix {}
  set spare_tie ""
  set spare_tie_fanout 0
  set spare_flop ""
  set spare_reach 0.0
}

# a group may not exceed the whole mix in one row, or two rows in height
set mix_width 0
foreach {role master} $spare_mix {
  set mix_width [expr {$mix_width + [[[ord::get_db] findMaster $master] getWidth]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set box_width [um $mix_width]
set box_height [um [expr {2 * $row_height}]]

array set group_cells {}
array set group_box {}
array set group_flops {}
array set spare_count {}
set spare_insts {}
set tie_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "spare_*" $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> index role]} {
    lappend spare_problems(names) "$name is not named spare_<group>_<role>"
    continue
  }
  if {[regexp {^tie\d+$} $role]} {
    incr tie_cells
    if {$master ne $spare_tie} {
      lappend spare_problems(ties) "$name is $master"
    }
    continue
  }
  incr spare_count($master)
  lappend spare_insts $inst
  lappend group_cells($index) $role $master
  if {$master eq $spare_flop} {
    incr group_flops($index)
  }
  set box [$inst getBBox]
  if {[info exists group_box($index)]} {
    lassign $group_box($index) left bottom right top
    set group_box($index) [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    set group_box($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set groups [lsort -integer [array names group_cells]]
if {[llength $groups] == 0} {
  lappend spare_problems(groups) "no spare groups"
}

# mix and size
set widest 0.0
set tallest 0.0
foreach index $groups {
  set differences {}
  array set held $group_cells($index)
  foreach {role master} $spare_mix {
    if {![info exists held($role)]} {
      lappend differences "no $role"
    } elseif {$held($role) ne $master} {
      lappend differences "$role is $held($role)"
    }
    unset -nocomplain held($role)
  }
  foreach role [lsort [array names held]] {
    lappend differences "extra $role"
  }
  array unset held
  if {[llength $differences]} {
    lappend spare_problems(mix) "group $index [join $differences {, }]"
  }
  lassign $group_box($index) left bottom right top
  set width [um [expr {$right - $left}]]
  set height [um [expr {$top - $bottom}]]
  set widest [expr {max($widest, $width)}]
  set tallest [expr {max($tallest, $height)}]
  if {$width > $box_width || $height > $box_height} {
    lappend spare_problems(size) [format "group %s spans %.1f x %.1f um" $index $width $height]
  }
}

# inputs tied, outputs open
array set tie_loads {}
foreach inst $spare_insts {
  regexp {^spare_(\d+)_} [$inst getName] -> index
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set drivers {}
      if {$net ne "NULL"} {
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            lappend drivers [$candidate getInst]
          }
        }
      }
      set driver [lindex $drivers 0]
      if {[llength $drivers] != 1 || [[$driver getMaster] getName] ne $spare_tie \
        || ![string match "spare_${index}_tie*" [$driver getName]] || [llength [$net getBTerms]] > 0} {
        lappend spare_problems(inputs) "$pin not tied in its group"
        continue
      }
      incr tie_loads([$net getName])
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend spare_problems(outputs) "$pin drives $loads loads"
      }
    }
  }
}
foreach net [array names tie_loads] {
  set loads 0
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $spare_tie_fanout} {
    lappend spare_problems(fanout) "$net has $loads loads"
  }
}

# reach of groups with two spare flops; groups are binned by their box widened by
# the reach, so a cell finds every group within reach in its own bin
set bin [expr {int(100.0 * $dbu)}]
set reach [expr {$spare_reach * $dbu}]
set full_groups {}
array set bins {}
foreach index $groups {
  if {![info exists group_flops($index)] || $group_flops($index) < 2} {
    continue
  }
  lappend full_groups $index
  lassign $group_box($index) left bottom right top
  for {set column [expr {int(floor(($left - $reach) / $bin))}]} {$column <= int(floor(($right + $reach) / $bin))} {incr column} {
    for {set row [expr {int(floor(($bottom - $reach) / $bin))}]} {$row <= int(floor(($top + $reach) / $bin))} {incr row} {
      lappend bins($column,$row) $index
    }
  }
}
set cells 0
set near 0
set worst 0.0
set worst_cell none
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set key "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
  set candidates {}
  if {[info exists bins($key)]} {
    set candidates $bins($key)
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    set least ""
    foreach index $candidates {
      lassign $group_box($index) left bottom right top
      set distance [expr {hypot(max(0.0, $left - $x, $x - $right), max(0.0, $bottom - $y, $y - $top))}]
      if {$least eq "" || $distance < $least} {
        set least $distance
      }
    }
    if {$least ne "" && $least <= $reach} {
      incr near
      break
    }
    set candidates $full_groups
  }
  if {$least eq ""} {
    set worst_cell [$inst getName]
    set worst inf
  } elseif {$least > $worst} {
    set worst $least
    set worst_cell [$inst getName]
  }
}
if {$near < $cells} {
  lappend spare_problems(reach) "[expr {$cells - $near}] standard cells out of reach"
}

# figures
set masters {}
foreach master [lsort [array names spare_count]] {
  lappend masters "$spare_count($master) $master"
}
if {[llength $masters] == 0} {
  set masters none
}
set spare_cells [llength $spare_insts]
set share [expr {$cells > 0 ? 100.0 * ($spare_cells + $tie_cells) / $cells : 0.0}]
set covered [expr {$cells > 0 ? 100.0 * $near / $cells : 0.0}]
if {$worst eq "inf"} {
  set worst_text "no group to measure from"
} else {
  set worst_text [format "worst %.1f um at %s" [um $worst] $worst_cell]
}

# without a plan the other problems follow from it
set kinds [lsort [array names spare_problems]]
if {"plan" in $kinds} {
  set kinds plan
}
set notes {}
foreach kind $kinds {
  set found $spare_problems($kind)
  lappend notes "$kind [llength $found]: [join [lrange $found 0 2] {, }][expr {[llength $found] > 3 ? ", ..." : ""}]"
}
result spares [expr {[array size spare_problems] == 0}] [format \
  "%d groups, %d spare cells (%s) and %d ties, %.1f%% of %d standard cells; %d cells (%.1f%%) within %.0f um of a group with two spare flops, %s; largest group %.1f x %.1f um (%.1f x %.1f allowed) %s" \
  [llength $groups] $spare_cells [join $masters {, }] $tie_cells $share $cells $near $covered $spare_reach \
  $worst_text $widest $tallest $box_width $box_height [join $notes {; }]]

# routing layers
set layer_problems {}
set settings [glob -nocomplain $::env(FLOW_DIR)/*.tcl]
set found 0
foreach file $settings {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {set_routing_layers[^\n]*-signal\s+Metal[12]-Metal5} $text]} {
    set found 1
  }
  if {[regexp {set_routing_layers[^\n]*-signal\s+Metal1-(TopMetal|Metal[67])} $text]} {
    lappend layer_problems "$file routes signals above Metal5"
  }
}
if {!$found} {
  lappend layer_problems "no flow script limits signals to Metal1-Metal5"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        lappend layer_problems "[$net getName] on TopMetal2"
        break
      }
    }
  }
}
result routing_layers [expr {[llength $layer_problems] == 0}] "flow routes signals on Metal1 to Metal5, no supply on TopMetal2 [lrange $layer_problems 0 4]"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
