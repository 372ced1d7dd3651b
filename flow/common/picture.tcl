foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Display controls exist only in the GUI, so the drawing runs in a GUI started without a window.
set draw {
  gui::fit
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach control [expr { [info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : {} }] {
    gui::set_display_controls $control visible false
  }
  foreach control [expr { [info exists ::env(PICTURE_SHOW)] ? $::env(PICTURE_SHOW) : {} }] {
    gui::set_display_controls $control visible true
  }
  # Spare cells stand out in the first highlight colour.
  if { [info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne "" } {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  save_image -width 800 $::env(IMAGE_FILE)
}
gui::show $draw false
