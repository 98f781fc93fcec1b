# Power grid: M1/M2 rails, M8/M9 straps, M9 as the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tag_x ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set tag_x [[$inst getBBox] xMin]
  }
}
if {$tag_x eq ""} {
  error "no tag macro to align the M9 straps to"
}

# M9 straps come in VDD/VSS pairs. No M8 strap can cross a macro, and the tag
# column cuts the rows between the two data rows off from the west band. Those
# rows reach the rest of the grid only through the pair that stands in the
# 2.5 um of rows east of the tag column, where the M8 straps of the west band
# also end. The pairs are laid out from the tag column, so that one pair
# crosses the tag macros and the next lands in that strip.
set pitch 10.8
set m9_width 0.8
set m9_spacing 0.4
set m9_offset [expr {fmod(double($tag_x - [$core xMin]) / $dbu + 0.8, $pitch)}]

# M2 and M8 run side by side, so an M8 strap must not cover a rail of the other
# net, or that rail loses its via stacks to M9. Each M8 strap is kept narrower
# than two rail pitches and centred on a rail of its own net.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
set vdd_rail [expr {($row_y - [$core yMin]) % (2 * $row_height)}]
if {[$row getOrient] ne "MX"} {
  set vdd_rail [expr {($vdd_rail + $row_height) % (2 * $row_height)}]
}
set m8_width 0.288
set m8_offset [expr {double($vdd_rail) / $dbu}]
set m8_spacing [expr {($pitch / 2 - double($row_height) / $dbu) - $m8_width}]

# rails and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# pdngen packs stacked cuts at their minimum pitch, which breaks the deck's
# V6 and V8 spacing (run P6: 1,999 and 1,596 markers), so every stack and
# array uses the V8 pitch, wide enough for each cut layer below it.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# pdngen takes rails without a strap above them on the next layer for unpowered
# channels, so the M8 straps, which no rail can reach, form a grid of their own
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# macros, from their M4 pins to the M9 straps
# Seven cuts would fit under an M9 strap, but their pads on the upright M5 and M7
# would then be 0.708 and 0.716 um wide, over those layers' width limits of 0.48
# and 0.64 um. Four cuts span 0.374 um.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 2 -max_columns 4 -cut_pitch 0.114
