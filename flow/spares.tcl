# spare cell plan: one fixed mix a group, groups where the logic is
set spare_mix {
  flop0 sg13g2_sdfrbpq_1
  flop1 sg13g2_sdfrbpq_1
  inv   sg13g2_inv_1
  buf   sg13g2_buf_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  and2  sg13g2_and2_1
  or2   sg13g2_or2_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_flop sg13g2_sdfrbpq_1

# every standard cell within this distance of a group's box
set spare_reach 100.0
# groups are chosen for a smaller distance, which leaves room for legalization and later cells
set spare_aim 85.0

# a group's rows lie within this distance of its aim, across; a derivative's
# settings file may widen it where macros leave no rows beside the edge
set spare_row_band 40.0
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  source $::env(FLOORPLAN_SETTINGS)
}

# group sites: greedy cover of the given cell centers, counted in bins
proc spare_sites {block aim centers} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  set bin 10.0
  set columns [expr {int(ceil(($x1 - $x0) / $bin))}]
  set rows [expr {int(ceil(($y1 - $y0) / $bin))}]

  set macros {}
  array set count {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu - 10}] [expr {double([$box yMin]) / $dbu - 10}] \
      [expr {double([$box xMax]) / $dbu + 10}] [expr {double([$box yMax]) / $dbu + 10}]]
  }

  # cells that global placement left over a macro or its halo are counted where legalization
  # will put them, past the nearest edge inside the core that is clear of other macros
  proc ::spare_inside {x y macros} {
    foreach box $macros {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return $box }
    }
    return {}
  }
  foreach {x y} $centers {
    set box [spare_inside $x $y $macros]
    if {[llength $box]} {
      lassign $box left bottom right top
      set moves [lsort -real -index 0 [list [list [expr {$x - $left}] [expr {$left - 1}] $y] \
        [list [expr {$right - $x}] [expr {$right + 1}] $y] [list [expr {$y - $bottom}] $x [expr {$bottom - 1}]] \
        [list [expr {$top - $y}] $x [expr {$top + 1}]]]]
      foreach move $moves {
        lassign $move distance new_x new_y
        if {$new_x < $x0 || $new_x > $x1 || $new_y < $y0 || $new_y > $y1} continue
        if {![llength [spare_inside $new_x $new_y $macros]]} { set x $new_x; set y $new_y; break }
      }
    }
    set column [expr {min($columns - 1, max(0, int(($x - $x0) / $bin)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $y0) / $bin)))}]
    incr count($column,$row)
  }

  # candidates whose group clears the macros and their halos
  set reach [expr {int(ceil($aim / $bin))}]
  set candidates {}
  for {set column 1} {$column < $columns - 1} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + ($column + 0.5) * $bin}]
      set y [expr {$y0 + ($row + 0.5) * $bin}]
      set clear 1
      foreach box $macros {
        lassign $box left bottom right top
        if {$x > $left - 5 && $x < $right + 5 && $y > $bottom - 5 && $y < $top + 5} { set clear 0; break }
      }
      if {$clear} { lappend candidates [list $column $row] }
    }
  }

  # bins within reach of a candidate
  set offsets {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {hypot($dx * $bin, $dy * $bin) <= $aim} { lappend offsets [list $dx $dy] }
    }
  }
  proc ::spare_gain {column row offsets} {
    upvar count count
    set gain 0
    foreach offset $offsets {
      lassign $offset dx dy
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[info exists count($key)]} { incr gain $count($key) }
    }
    return $gain
  }
  array set gain {}
  foreach candidate $candidates {
    lassign $candidate column row
    set gain($column,$row) [spare_gain $column $row $offsets]
  }

  set sites {}
  while {[array size count]} {
    set best {}
    set most 0
    foreach candidate $candidates {
      lassign $candidate column row
      if {$gain($column,$row) > $most} { set most $gain($column,$row); set best $candidate }
    }
    if {$most == 0} {
      error "spares: [array size count] bins of cells can't be reached from a candidate site, first [lrange [lsort -dictionary [array names count]] 0 9]"
    }
    lassign $best column row
    lappend sites [list [expr {$x0 + ($column + 0.5) * $bin}] [expr {$y0 + ($row + 0.5) * $bin}] $most]
    foreach offset $offsets {
      lassign $offset dx dy
      array unset count [expr {$column + $dx}],[expr {$row + $dy}]
    }
    foreach candidate $candidates {
      lassign $candidate other_column other_row
      if {abs($other_column - $column) <= 2 * $reach && abs($other_row - $row) <= 2 * $reach} {
        set gain($other_column,$other_row) [spare_gain $other_column $other_row $offsets]
      }
    }
  }
  return $sites
}

# one group: two abutting row pieces about the site, fixed so that legalization moves the logic
proc spare_group {block index x y} {
  global spare_mix spare_tie spare_tie_fanout spare_boxes spare_row_band
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set cells {}
  foreach {role master} $spare_mix {
    lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$role]
  }
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  set ties {}
  for {set tie 0} {$tie * $spare_tie_fanout < [llength $inputs]} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie$tie]
    set net [odb::dbNet_create $block spare_${index}_low$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $inst
  }

  # lower piece: first flop and six gates; upper piece: second flop, four gates and the ties
  set pieces [list [concat [lindex $cells 0] [lrange $cells 2 7]] [concat [lindex $cells 1] [lrange $cells 8 11] $ties]]
  set width 0
  foreach piece $pieces {
    set piece_width 0
    foreach inst $piece { incr piece_width [[$inst getMaster] getWidth] }
    set width [expr {max($width, $piece_width)}]
  }

  # nearest row pair and offset whose row segments hold both pieces, clear of other groups
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set target_x [expr {round($x * $dbu) - $width / 2}]
  set target_y [expr {round($y * $dbu)}]
  set best {}
  foreach lower $rows {
    lassign $lower lower_y lower_left lower_right lower_orient lower_top
    if {abs($lower_y - $target_y) > round($spare_row_band * $dbu)} continue
    foreach upper $rows {
      lassign $upper upper_y upper_left upper_right upper_orient
      if {$upper_y != $lower_top} continue
      set left [expr {max($lower_left, $upper_left)}]
      set right [expr {min($lower_right, $upper_right)}]
      if {$right - $left < $width} continue
      set start [expr {min(max($target_x, $left), $right - $width)}]
      set start [expr {$left + (($start - $left) / $site) * $site}]
      set clear 1
      foreach box $spare_boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$start < $box_right && $start + $width > $box_left && $lower_y < $box_top && $lower_top + ($lower_top - $lower_y) > $box_bottom} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set cost [expr {abs($start - $target_x) + abs($lower_y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $start $lower_y $lower_orient $upper_y $upper_orient]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no row pair holds group $index near [format {%.1f %.1f} $x $y]"
  }
  lassign $best cost start lower_y lower_orient upper_y upper_orient
  foreach piece $pieces row_y [list $lower_y $upper_y] orient [list $lower_orient $upper_orient] {
    set left $start
    foreach inst $piece {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
  }
  lappend spare_boxes [list $start $lower_y [expr {$start + $width}] [expr {$upper_y + ($upper_y - $lower_y)}]]
  return [concat $cells $ties]
}

# centers of the standard cells, or of those farther than reach from every group
proc spare_centers {block {reach {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  if {$reach ne ""} {
    array set group {}
    foreach inst [$block getInsts] {
      if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index role] || [string match tie* $role]} continue
      set box [$inst getBBox]
      if {![info exists group($index)]} {
        set group($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $group($index) left bottom right top
        set group($index) [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
          [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
      }
    }
    foreach index [array names group] {
      lappend boxes [lmap value $group($index) { expr {double($value) / $dbu} }]
    }
  }
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [string match *fill* [$master getName]]} continue
    set box [$inst getBBox]
    lappend points [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }

  # ports count as cells at the core's edge, since their buffers come later
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }

  set centers {}
  foreach {x y} $points {
    set near 0
    foreach group_box $boxes {
      lassign $group_box left bottom right top
      set dx [expr {max(0.0, max($left - $x, $x - $right))}]
      set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
      if {hypot($dx, $dy) <= $reach} { set near 1; break }
    }
    if {!$near} { lappend centers $x $y }
  }
  return $centers
}

# groups for the given centers, kept from repair
set spare_boxes {}
proc spare_insert {block aim centers first report} {
  set index $first
  foreach site [spare_sites $block $aim $centers] {
    lassign $site x y covered
    foreach inst [spare_group $block $index $x $y] {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
      }
    }
    puts $report [format "group %d at %.1f %.1f reaches %d cells" $index $x $y $covered]
    incr index
  }
  return $index
}

# more groups for cells that later stages placed out of reach
proc spare_top_up {block threshold aim report_file} {
  global spare_boxes
  set next 0
  set spare_boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
    set next [expr {max($next, $index + 1)}]
    set box [$inst getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set report [open $report_file w]
  set last [spare_insert $block $aim [spare_centers $block $threshold] $next $report]
  close $report
  return [expr {$last - $next}]
}
