read_db $::env(RESULTS_DIR)/cts.odb
set block [ord::get_db_block]

# the route stage's tracks and global-route settings
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] in $signal_layers} { odb::dbTrackGrid_destroy $grid }
}
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4-Metal5 0.0
global_route -congestion_iterations 100

# usage and capacity of each gcell, by direction, and whether a macro covers it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set grid [$block getGCellGrid]
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set tech [ord::get_db_tech]
set out [open $::env(CONGESTION_TABLE) w]
puts $out "x0\ty0\tx1\ty1\th_usage\th_capacity\tv_usage\tv_capacity\tmacro"
set die [$block getDieArea]
for {set i 0} {$i < [llength $xs]} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
    set row [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    foreach layers {{Metal3 Metal5} {Metal2 Metal4}} {
      set usage 0
      set capacity 0
      foreach name $layers {
        set layer [$tech findLayer $name]
        set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      }
      lappend row $usage $capacity
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set covered 1 }
    }
    lappend row $covered
    puts $out [join $row \t]
  }
}
close $out
