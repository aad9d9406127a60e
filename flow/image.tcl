read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(DEF)

# signal routes only
set view {
  gui::fit
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 1.5 $::env(IMAGE)
}
gui::show $view false
if {![file exists $::env(IMAGE)]} { error "no picture written to $::env(IMAGE)" }
