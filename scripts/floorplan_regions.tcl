# standard-cell area by unit and by floorplan region (REGIONS: name x0 y0 x1 y1 ..., um)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set regions {}
if {[info exists ::env(REGIONS)]} {
  set regions $::env(REGIONS)
}

# row area, whole core and by region
set rows 0.0
array set free {}
foreach {name x0 y0 x1 y1} $regions {
  set free($name) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  foreach {name x0 y0 x1 y1} $regions {
    set width [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
    set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
    if {$width > 0 && $height > 0} {
      set free($name) [expr {$free($name) + $width * $height}]
    }
  }
}

# cells by unit, by kind and by region, fill and decap left out
array set kind_count {}
array set unit_area {}
array set unit_count {}
array set region_area {}
array set region_count {}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set total [expr {$total + $area}]
  set name [$inst getName]
  if {[regexp {^(u_[a-z]+[0-9]?)[./]} $name -> unit]} {
  } elseif {[string match "spare_*" $name]} {
    set unit spares
  } elseif {[regexp {^clk(buf|load)} $name]} {
    set unit clock
  } else {
    set unit other
  }
  set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
  incr unit_count($unit)

  set master_name [$master getName]
  if {[string match "spare_*" $name]} {
    set kind spares
  } elseif {[string match "sg13g2_sdf*" $master_name] || [string match "sg13g2_dll*" $master_name]} {
    set kind registers
  } elseif {$master_name eq "sg13g2_slgcp_1"} {
    set kind "clock gates"
  } elseif {[regexp {^clk(buf|load)} $name]} {
    set kind "clock buffers"
  } elseif {[string match "hold*" $name]} {
    set kind "hold cells"
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set kind "port buffers"
  } elseif {[regexp {^(rebuffer|split|fanout|load_slew|max_cap|wire)[0-9]} $name]} {
    set kind "repair buffers"
  } elseif {[string match "sg13g2_tie*" $master_name]} {
    set kind ties
  } elseif {[string match "sg13g2_antenna*" $master_name]} {
    set kind antenna
  } else {
    set kind logic
  }
  incr kind_count($kind)

  set box [$inst getBBox]
  set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
  set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]
  set where outside
  foreach {region x0 y0 x1 y1} $regions {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set where $region
      break
    }
  }
  set region_area($where) [expr {[info exists region_area($where)] ? $region_area($where) + $area : $area}]
  incr region_count($where)
}

foreach unit [lsort [array names unit_area]] {
  puts [format "unit %-16s %6d cells %9.0f um2" $unit $unit_count($unit) $unit_area($unit)]
}
foreach kind [lsort [array names kind_count]] {
  puts [format "kind %-16s %6d cells" $kind $kind_count($kind)]
}
foreach {name x0 y0 x1 y1} $regions {
  set area [expr {[info exists region_area($name)] ? $region_area($name) : 0.0}]
  set count [expr {[info exists region_count($name)] ? $region_count($name) : 0}]
  set density [expr {$free($name) > 0 ? 100.0 * $area / $free($name) : 0.0}]
  puts [format "region %-12s %5.0f x %5.0f um, rows %8.0f um2, %6d cells %8.0f um2, %5.1f%%" \
    $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $free($name) $count $area $density]
}
if {[info exists region_area(outside)]} {
  puts [format "region %-12s %6d cells %8.0f um2" outside $region_count(outside) $region_area(outside)]
}
puts [format "rows %.0f um2, standard cells %.0f um2, %.1f%% of the rows" $rows $total [expr {100.0 * $total / $rows}]]
