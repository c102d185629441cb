source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_lefs
read_def $layout_dir/$stage.def

# The view is drawn in a window of its own, opened and closed for the picture. At 0.15 um a
# pixel, the top's cells are still drawn.
set image [file normalize $layout_dir/reports/$stage.png]
gui::show [list apply {{image} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  save_image -resolution 0.15 $image
}} $image] false
