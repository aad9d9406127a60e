set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set source $::env(VIEWS_SOURCE)

proc fail {message} {
  puts "views: FAIL $message"
  exit 1
}

switch $::env(VIEWS_STEP) {
  abstract {
    read_db $source/final.odb
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # outline and pins of the written abstract against the database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set file [open $lef]
    set text [read $file]
    close $file
    if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> lef_width lef_height]} { fail "no SIZE in $lef" }
    if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
      fail "size $lef_width x $lef_height, die $width x $height"
    }
    set layers {}
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        dict set layers $pin {}
      } elseif {[regexp {^  (OBS|END)} $line]} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        dict lappend layers $pin $layer
      }
    }
    set ports [lmap bterm [$block getBTerms] { $bterm getName }]
    foreach port $ports {
      if {![dict exists $layers $port]} { fail "port $port missing from $lef" }
    }
    if {[dict size $layers] != [llength $ports]} {
      fail "$lef has [dict size $layers] pins, the block [llength $ports] ports"
    }
    foreach supply {VDD VSS} {
      if {[lsort -unique [dict get $layers $supply]] ne "TopMetal1"} {
        fail "$supply pins on [lsort -unique [dict get $layers $supply]]"
      }
    }
    if {[string first TopMetal2 $text] >= 0} { fail "$lef has shapes on TopMetal2" }
    set signal_layers [lsort -unique [concat {*}[dict values [dict remove $layers VDD VSS]]]]
    puts [format "views: abstract PASS %d pins, size %.2f x %.2f um, signals on %s, supplies on TopMetal1" \
      [llength $ports] $width $height [join $signal_layers ", "]]
  }

  model {
    # one corner a session, since with several corners loaded every view gets
    # the slow corner's clock-to-output
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    read_db $source/final.odb
    read_spef $source/final/$design.spef
    report_parasitic_annotation
    set ::clock_tree_built 1
    read_sdc $views/$design.sdc
    set corner $::env(VIEWS_CORNER)
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  }

  check {
    # ports of the final netlist
    set file [open $views/$design.v]
    set text [read $file]
    close $file
    set ports {}
    foreach {-> direction msb lsb name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $text] {
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports $name\[$bit\] $direction
      }
    }
    if {![dict size $ports]} { fail "no ports found in $views/$design.v" }

    # each corner's model, its ports and arcs
    set corners $::env(VIEWS_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      set library ${design}_$corner
      read_liberty -corner $corner $views/$library.lib
      dict for {port direction} $ports {
        set pin [get_lib_pins -quiet $library/$design/$port]
        if {$pin eq ""} { fail "$library has no pin $port" }
        if {[get_property $pin direction] ne $direction} {
          fail "$library pin $port is [get_property $pin direction], the netlist's $direction"
        }
      }
      set roles {}
      set arcs 0
      set arc_sets [[get_lib_cells $library/$design] timing_arc_sets]
      foreach arc_set $arc_sets {
        dict incr roles [$arc_set role]
        incr arcs [llength [$arc_set timing_arcs]]
      }
      set counts [lmap role [lsort [dict keys $roles]] { format "%s %d" $role [dict get $roles $role] }]
      puts "views: $library PASS [dict size $ports] ports, [llength $arc_sets] arc sets of $arcs arcs: [join $counts {, }]"
    }

    # clock to out_valid through each model, with the block's own clock tree
    # latency. Each corner must be slower than the next, which a fast view with
    # the slow corner's clock-to-output would break.
    set wrapper $::env(VIEWS_LOGS)/${design}_check.v
    set file [open $wrapper w]
    puts $file "module ${design}_check (clk, out_valid);\n  input clk;\n  output out_valid;"
    puts $file "  $design block (.clk(clk), .out_valid(out_valid));\nendmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_check
    set period 100.0
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]
    set_output_delay 0.0 -clock clk [get_ports out_valid]
    set previous {none 0.0}
    foreach corner [lreverse $corners] {
      set late [expr {$period - [worst_slack -corner $corner -max]}]
      set early [worst_slack -corner $corner -min]
      puts [format "views: %s clock to out_valid %.3f ns late, %.3f ns early" $corner $late $early]
      if {$late <= [lindex $previous 1]} { fail "$corner is not slower than [lindex $previous 0]" }
      set previous [list $corner $late]
    }
  }
}
