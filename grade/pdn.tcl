# Power grid of the 950 MHz grade: release 1.0's rails, straps and supply pins, with
# stronger stacks into the macros (grade/pdn_fingers.tcl adds M8 fingers after pdngen)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# The M9 straps are the block's supply pins, where the chip grid lands, so they stay
# where release 1.0 put them, whatever the floorplan does with the macros. Release 1.0
# laid the pairs out from its tag column at x = 49.302 um, which puts the first VDD
# strap's west edge 6.502 um from the die's west edge. pdngen counts the offset from
# the core's edge to the strap's centre.
set pitch 10.8
set m9_width 0.8
set m9_spacing 0.4
set m9_west_edge 6.502
set m9_offset [expr {round(($m9_west_edge + $m9_width / 2) * $dbu - ([$core xMin] - [$die xMin])) / double($dbu)}]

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

# Macros, from their M4 pins to the M9 straps. The kit's generated M5-M6 rule
# allows one V5 cut in a stack, so each macro pin reached M9 through a single
# cut. The kit's own VIA56, in arrays at the stack's pitch, gives as many cuts
# as the other layers. Five columns keep the stack's M7 within the deck's
# 640 nm (M7.W.2), which the seven of release 1.0 exceed.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 2 -max_columns 5 -cut_pitch 0.114 -fixed_vias {VIA56}
