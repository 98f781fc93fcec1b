# View settings for layout_picture.tcl, run inside the GUI
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# wires only when asked, supplies never
if {$::picture_routing} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}

# cells of a change, and a closer view
if {$::picture_highlight ne ""} {
  select -type Inst -name $::picture_highlight -highlight 0
}
if {$::picture_area ne ""} {
  save_image -area $::picture_area -resolution 0.03 $::picture_png
} else {
  save_image -resolution 0.12 $::picture_png
}
