# wire capacitance by corner as the sign-off reads it: its extraction rules are
# nominal, and its slow and fast corners take 1.12 and 0.88 times their
# capacitance, so estimates and extracted timing here take the same factors
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# platform wire values, capacitance scaled; no corners given sets the slow values alone
proc scaled_wire_rc {corners} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set settings [expr {[llength $corners] ? $corners : {slow}}]
  set count 0
  foreach corner $settings {
    set scale [dict get $::corner_cap_scale $corner]
    set where [expr {[llength $corners] ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
        set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}] {*}$where
        incr count
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind r c]} {
        set_wire_rc $kind -resistance $r -capacitance [expr {$c * $scale}] {*}$where
        incr count
      }
    }
  }
  if {$count != 7 * [llength $settings]} { error "parasitics: $count wire values set from setRC.tcl, expected [expr {7 * [llength $settings]}]" }
}

# one extracted SPEF read at each corner with its capacitance factor
proc read_extracted {spef corners} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scale [dict get $::corner_cap_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { error "parasitics: no C_UNIT 1 PF in $spef" }
    set copy [file rootname $spef]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $copy
  }
}
