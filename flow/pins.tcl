# West-edge pins in the order of pin_order.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set order {}
set order_file [open [file join [file dirname [info script]] pin_order.txt]]
foreach line [split [read $order_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend order $line
  }
}
close $order_file

# ports by name, bits in ascending order
set bits {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> port index]} {
    dict lappend bits $port [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

set pins {}
foreach port $order {
  if {![dict exists $bits $port]} {
    error "pin_order.txt names $port, which is no port of the block"
  }
  foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
    lappend pins [lindex $bit 1]
  }
  dict unset bits $port
}
if {[dict size $bits]} {
  error "pin_order.txt leaves out [dict keys $bits]"
}

# Pins sit on every n-th M4 track, centred on the west edge.
set layer [[ord::get_db_tech] findLayer M4]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
set die [$block getDieArea]
set keep_clear [expr {round(2.0 * $dbu)}]
set usable {}
foreach y $tracks {
  if {$y > [$die yMin] + $keep_clear && $y < [$die yMax] - $keep_clear} {
    lappend usable $y
  }
}
set count [llength $pins]
set step [expr {[llength $usable] / $count}]
if {$step < 2} {
  error "the west edge holds [llength $usable] M4 tracks, too few for $count pins"
}
set first [expr {[llength $usable] - 1 - ([llength $usable] - ($count - 1) * $step - 1) / 2}]

set pin_length 0.24
set pin_width 0.024
set x [expr {double([$die xMin]) / $dbu}]
set index 0
foreach pin $pins {
  set y [expr {double([lindex $usable [expr {$first - $index * $step}]]) / $dbu}]
  place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}
set spacing [expr {double([lindex $usable $step] - [lindex $usable 0]) / $dbu}]
puts [format "Pins: %d on the west edge, one every %d M4 tracks (%.3f um)" $count $step $spacing]
