read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(DEF)

# cells only, spare groups highlighted
set view {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
  }
  save_image -resolution 1.5 $::env(IMAGE)
}
gui::show $view false
if {![file exists $::env(IMAGE)]} { error "no picture written to $::env(IMAGE)" }
