# Die and core outline at 1.5:1, long side west

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows are 0.27 um and M4 tracks 0.048 um, so heights and the margin are kept to
# multiples of 2.16 um, widths to 0.432 um (whole sites and M5 tracks). A die of
# 4.32 x 6.48 um steps is then exactly 1.5:1 and its core stays on both grids.
set width_step 4.32
set height_step 6.48
set margin 2.16
set aspect 1.5

# synthesized area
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
set area [expr {$cell_area + $macro_area}]

# the die step whose core comes nearest the starting utilization
set target [expr {$::env(CORE_START_UTILIZATION) / 100.0}]
set best_step 0
set best_error 1.0
for {set step 10} {$step < 100} {incr step} {
  set core_width [expr {$step * $width_step - 2 * $margin}]
  set core_height [expr {$step * $height_step - 2 * $margin}]
  set error [expr {abs($area / ($core_width * $core_height) - $target)}]
  if {$error < $best_error} {
    set best_step $step
    set best_error $error
  }
}
set derived_width [expr {$best_step * $width_step}]
set derived_height [expr {$best_step * $height_step}]
puts [format "Outline: cells %.1f um2, macros %.1f um2 at %s%% give a die of %.3f x %.3f um" \
  $cell_area $macro_area $::env(CORE_START_UTILIZATION) $derived_width $derived_height]

# The outline was fixed at RTL freeze. A fixed die that differs from the
# derived one is reported, and the fixed one is used.
if {[env_var_exists_and_non_empty DIE_SIZE]} {
  lassign $::env(DIE_SIZE) die_width die_height
  if {abs($die_width - $derived_width) > 1e-6 || abs($die_height - $derived_height) > 1e-6} {
    puts "Outline: the fixed die differs from the one that the synthesized area gives"
  }
} else {
  set die_width $derived_width
  set die_height $derived_height
}
if {abs($die_height - $aspect * $die_width) > 1e-6} {
  error "die $die_width x $die_height um is not 1.5:1"
}

set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}]]
