# M8-M9 via arrays that collide with the rail stacks

# Each M8 strap is centred on a rail of its own net, so at every M9 crossing
# the M2-M9 stack of the rail grid and the M8-M9 array of the upper grid land
# on one spot, and their V8 cuts break the deck's spacing (run P7: 1,648
# markers). The stack already joins the strap to M9 there, so the array goes.
# This runs before ORFS writes the final database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.057 * $dbu)}]

proc v8_array {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return {}
  }
  set params [$via getViaParams]
  if {[[$params getCutLayer] getName] ne "V8"} {
    return {}
  }
  list [$params getNumCutRows] [$params getNumCutCols]
}

set removed 0
foreach name {VDD VSS} {
  set stacks {}
  set arrays {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set shape [v8_array $box]
      if {![llength $shape]} {
        continue
      }
      # the upper grid's arrays are two cuts deep, the stacks one
      if {[lindex $shape 0] >= 2} {
        lappend arrays $box
      } else {
        lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $arrays {
    foreach stack $stacks {
      lassign $stack x0 y0 x1 y1
      if {[$box xMin] - $reach < $x1 && $x0 < [$box xMax] + $reach && [$box yMin] - $reach < $y1 && $y0 < [$box yMax] + $reach} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
  puts "PDN: $name has [llength $stacks] V8 stack vias and [llength $arrays] V8 arrays"
}
puts "PDN: $removed V8 arrays removed where they collide with a rail stack"
