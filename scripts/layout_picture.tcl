# Layout picture of a database, for the run records and the README
# Usage: xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl
#   with PICTURE_ODB (database), PICTURE_PNG (output) and PICTURE_ROUTING (1 to show wires),
#   and optionally PICTURE_HIGHLIGHT (instance name pattern) and PICTURE_AREA (x1 y1 x2 y2, um).
read_db $::env(PICTURE_ODB)

set routing 0
if {[info exists ::env(PICTURE_ROUTING)]} {
  set routing $::env(PICTURE_ROUTING)
}

set ::picture_script [file join [file dirname [info script]] layout_picture_view.tcl]
set ::picture_png $::env(PICTURE_PNG)
set ::picture_routing $routing
set ::picture_highlight [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : ""}]
set ::picture_area [expr {[info exists ::env(PICTURE_AREA)] ? $::env(PICTURE_AREA) : ""}]
gui::show "source $::picture_script" false

if {![file exists $::picture_png]} {
  puts stderr "layout_picture: no image written to $::picture_png"
  exit 1
}
