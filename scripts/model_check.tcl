set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set signoff $::env(MODEL_CHECK_SIGNOFF)
set out $::env(MODEL_CHECK_ROWS)
set drive [expr {[info exists ::env(MODEL_CHECK_DRIVE)] ? $::env(MODEL_CHECK_DRIVE) : "cell"}]

proc fail {message} {
  puts "model_check: FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file exists $path]} { fail "missing $path" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc setting {text name} {
  if {![regexp "set ::so::$name (\\\[list \[^\\\]\]*\\\]|\"\[^\"\]*\")" $text -> value]} { fail "no $name in the sign-off's script" }
  set value [expr {[string index $value 0] eq "\"" ? [lindex $value 0] : [subst $value]}]
  foreach path $value { if {![file exists $path]} { fail "missing $path" } }
  return $value
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# the sign-off's own inputs for this corner
set timing [read_text $signoff/timing/func/$corner/sta.tcl]
set libraries [setting $timing libs]
set spef [setting $timing spef]
if {[info exists ::env(MODEL_CHECK_SPEF)] && $::env(MODEL_CHECK_SPEF) ne ""} { set spef $::env(MODEL_CHECK_SPEF) }
set sdc $::env(MODEL_CHECK_SDC)
set sdc_text [read_text $sdc]

# measured port slews, for every side but the layout with its drivers
set slews {}
if {$side eq "model" || $drive eq "ramp"} {
  foreach line [split [string trim [read_text $::env(MODEL_CHECK_SLEWS)]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slew"} continue
    if {[llength $fields] != 5} { fail "unparsed slew line: $line" }
    lassign $fields -> port edge limit value
    dict set slews $port $edge $limit $value
  }
  if {![dict size $slews]} { fail "no slews in $::env(MODEL_CHECK_SLEWS)" }
}

# design
if {$side eq "layout"} {
  foreach lib $libraries { read_liberty $lib }
  foreach lef [setting [read_text $signoff/layout/export.tcl] lefs] { read_lef $lef }
  if {![file exists $signoff/layout/final.def]} { fail "missing $signoff/layout/final.def" }
  read_def $signoff/layout/final.def
  read_spef $spef
} else {
  set model $::env(MODEL_CHECK_MODEL)
  read_text $model
  read_liberty $model
  set cell [lindex [get_lib_cells */roe] 0]
  if {$cell eq ""} { fail "no cell roe in $model" }

  # wrapper with the block's ports
  set ports {}
  set widths {}
  foreach port [get_lib_pins -of_objects $cell] {
    set name [get_full_name $port]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
      dict set ports $bus $direction
    } else {
      dict set ports $name $direction
    }
  }
  set wrapper [file rootname $out].v
  set file [open $wrapper w]
  puts $file "module roe_model_check ([join [dict keys $ports] {, }]);"
  dict for {name direction} $ports {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $file "  $direction $range$name;"
  }
  puts $file "  roe block ([join [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design roe_model_check
}

# func constraints; the model side has no registers to count from, so its
# budgets count from the clock edge
set lines {}
foreach line [split $sdc_text \n] {
  if {$side eq "model" && [regexp {^source } $line]} continue
  if {($side eq "model" || $drive eq "ramp") && [regexp {^set_driving_cell} $line]} continue
  lappend lines $line
}
if {$side eq "model"} { proc at_mean_arrival {clock} { list -clock $clock } }
set constraints [file rootname $out].sdc
set file [open $constraints w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $constraints

proc port_named {name} {
  foreach port [concat [all_inputs] [all_outputs]] { if {[get_full_name $port] eq $name} { return $port } }
  return ""
}

# the models leave out the bounds on scan_out, so both sides time it as an
# ordinary output
set scan_out [lmap port [all_outputs] { if {![string match scan_out* [get_full_name $port]]} continue; set port }]
if {[llength $scan_out]} { unset_path_exceptions -to $scan_out }

# same port slews on both sides
dict for {name edges} $slews {
  set port [port_named $name]
  if {$port eq ""} { fail "slew for $name, which is no port" }
  dict for {edge limits} $edges {
    dict for {limit value} $limits { set_input_transition -$edge -$limit $value $port }
  }
}

set rows [open $out w]
puts $rows [join [list side $side $corner [file tail $spef] $drive] \t]

proc vertex_of {port} { lindex [[sta::get_port_pin $port] vertices] 0 }

if {$side eq "layout"} {
  foreach port [all_inputs] {
    if {[sta::port_direction $port] ne "input"} continue
    set vertex [vertex_of $port]
    foreach edge {rise fall} {
      foreach limit {max min} {
        puts $rows [join [list slew [get_full_name $port] $edge $limit [ns [$vertex slew $edge $limit]]] \t]
      }
    }
  }
}

# model arcs
if {$side eq "model"} {
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] eq "NULL"} continue
    set from [[$arc_set from] bus_name]
    set to [[$arc_set to] bus_name]
    switch [$arc_set role] {
      setup - recovery { puts $rows [join [list arc $to setup $from] \t] }
      hold - removal { puts $rows [join [list arc $to hold $from] \t] }
      "Reg Clk to Q" {
        puts $rows [join [list arc $to out_max $from] \t]
        puts $rows [join [list arc $to out_min $from] \t]
      }
    }
  }
}

# clock pin arrival at the clock port, early and late
set port_delay {}
proc note_port_delay {end limit} {
  set path [$end target_clk_path]
  if {$path eq "NULL"} return
  set start [$path start_path]
  if {![[$start pin] is_top_level_port]} return
  dict set ::port_delay [get_name [$end target_clk]] $limit [$start arrival]
}

# inputs: setup and hold against the clock at its port
foreach port [all_inputs] {
  if {[sta::port_direction $port] ne "input" || [sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {limit figure capture} {max setup early min hold late} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $limit -group_path_count 1000000 -endpoint_path_count 10] {
        if {[$end target_clk] eq "NULL"} continue
        note_port_delay $end $capture
        set clock [get_name [$end target_clk]]
        set data [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
        set clock_path [$end target_clk_path]
        set latency 0.0
        if {$clock_path ne "NULL"} { set latency [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}] }
        if {$figure eq "setup"} {
          set value [expr {$data + [$end margin] - $latency}]
        } else {
          set value [expr {$latency + [$end margin] - $data}]
        }
        if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $value [get_full_name [$end pin]]]
        }
      }
      dict for {clock found} $worst {
        puts $rows [join [list row $name $figure $clock $edge [ns [lindex $found 0]] [lindex $found 1]] \t]
      }
    }
  }
}

# outputs: clock to output from the clock at its port
foreach port [all_outputs] {
  if {[sta::port_direction $port] ne "output"} continue
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {limit figure launch} {max out_max late min out_min early} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $limit -group_path_count 1] {
        note_port_delay $end [expr {$launch eq "late" ? "early" : "late"}]
        set start_clock [get_property $end startpoint_clock]
        if {$start_clock in {NULL ""}} continue
        set clock [get_name $start_clock]
        if {$clock eq ""} continue
        if {$side eq "model"} {
          set delay 0.0
        } elseif {[dict exists $port_delay $clock $launch]} {
          set delay [dict get $port_delay $clock $launch]
        } else {
          fail "no $launch arrival at the port of $clock"
        }
        if {![regexp {[v^]m(?:in|ax) \S+ ([v^])} [[$end path] tag] -> mark]} { fail "no launch edge for $name" }
        set opened [$start_clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set value [expr {[[$end path] arrival] - $opened - $delay}]
        puts $rows [join [list row $name $figure $clock $edge [ns $value] [get_full_name [get_property $end startpoint]]] \t]
      }
    }
  }
}

dict for {clock limits} $port_delay {
  dict for {limit value} $limits { puts $rows [join [list port_delay $clock $limit [ns $value]] \t] }
}
puts $rows end
close $rows
puts "model_check: $side rows for $corner written to $out"
