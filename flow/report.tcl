# timing by corner and check
proc report_corners {stage} {
  set reports $::env(REPORTS_DIR)
  set result {}
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -corner $corner -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout input_pins} -digits 3 > $reports/${stage}_${side}_$corner.rpt
      set kinds [expr {$side eq "max" ? {-max_delay -recovery} : {-min_delay -removal}}]
      with_output_to_variable ends { report_check_types -corner $corner {*}$kinds -violators -format end -digits 3 }
      set worst 0.0
      set total 0.0
      set count 0
      foreach line [split $ends \n] {
        if {![regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} { continue }
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
        incr count
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "%s %s %s: wns %.3f tns %.3f failing %d" $stage $corner $check $worst $total $count]
      lappend result $corner $check $worst
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area
  return $result
}

# clock buffer depth
proc clock_depth {iterm} {
  set net [$iterm getNet]
  set levels 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list $levels [[lindex [$net getBTerms] 0] getName]] }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list $levels [$inst getName]] }
    incr levels
    set net [[$inst findITerm A] getNet]
  }
}

# buffer tree shape
proc tree_shape {net} {
  set nets [list $net]
  set levels 0
  set widest 0
  set loads 0
  while {[llength $nets]} {
    incr levels
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          incr loads
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
  }
  return [list $levels $loads $widest]
}
