set corner $::env(SDC_COMPARE_CORNER)
set signoff $::env(SDC_COMPARE_SIGNOFF)
set sdc $::env(SDC_COMPARE_SDC)
set label $::env(SDC_COMPARE_LABEL)

proc fail {message} {
  puts "sdc_compare: FAIL $message"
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

# the sign-off's libraries, layout and parasitics of this corner
set timing [read_text $signoff/timing/func/$corner/sta.tcl]
foreach lib [setting $timing libs] { read_liberty $lib }
foreach lef [setting [read_text $signoff/layout/export.tcl] lefs] { read_lef $lef }
read_def $signoff/layout/final.def
set spef [setting $timing spef]
read_spef $spef

# drivers left out, so that only the reference differs
set lines [lmap line [split [read_text $sdc] \n] { if {[regexp {^set_driving_cell} $line]} continue; set line }]
set constraints $::env(SDC_COMPARE_OUT).sdc
set file [open $constraints w]
puts $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $constraints

# the timer keeps each net's reduced model from the arrivals the SDC asked for,
# so the parasitics are read again, as the sign-off does
read_spef $spef

set setup [worst_slack -max]
set hold [worst_slack -min]
set file [open $::env(SDC_COMPARE_OUT) w]
puts $file [join [list $corner $label [format %.3f $setup] [format %.3f $hold]] \t]
close $file
puts [format "sdc_compare: %s %s worst setup %.3f ns, worst hold %.3f ns" $corner $label $setup $hold]
