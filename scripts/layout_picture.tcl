# Layout picture of a database, for the run records and the README
# Usage: xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl
#   with PICTURE_ODB (database), PICTURE_PNG (output) and PICTURE_ROUTING (1 to show wires).
read_db $::env(PICTURE_ODB)

set routing 0
if {[info exists ::env(PICTURE_ROUTING)]} {
  set routing $::env(PICTURE_ROUTING)
}

set ::picture_script [file join [file dirname [info script]] layout_picture_view.tcl]
set ::picture_png $::env(PICTURE_PNG)
set ::picture_routing $routing
gui::show "source $::picture_script" false

if {![file exists $::picture_png]} {
  puts stderr "layout_picture: no image written to $::picture_png"
  exit 1
}
