# Die and core outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows are 0.27 um and M4 tracks 0.048 um, so heights and the margin are kept to
# multiples of 2.16 um. Widths are kept to 0.432 um, a whole number of sites and M5 tracks.
set row_step 2.16
set column_step 0.432
set margin 2.16

if {[env_var_exists_and_non_empty CORE_SIZE]} {
  lassign $::env(CORE_SIZE) width height
  set source "fixed outline"
} else {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  set utilization [expr {$::env(CORE_START_UTILIZATION) / 100.0}]
  set aspect $::env(CORE_HEIGHT_TO_WIDTH)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]

  set width [expr {round($width / $column_step) * $column_step}]
  set height [expr {round($height / $row_step) * $row_step}]
  set source [format "cells %.1f um2, macros %.1f um2 at %s%%" $cell_area $macro_area $::env(CORE_START_UTILIZATION)]
}

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "Outline: core %.3f x %.3f um from %s" $width $height $source]
