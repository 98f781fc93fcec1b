# M8 fingers, after pdngen

# pdngen puts a stack only where an M9 strap crosses a rail or a macro pin, and
# that leaves the grade's worst drops. Each tag pin meets its strap near the tag
# column's west edge and carries the macro's current up to 8 um along M4, and
# rails that end at a macro or at the core's edge run up to 10 um past their
# last stack. So each tag pin gets a second stack at its east end and an M8
# finger from there back over its first stack, and each such rail end gets a
# stack and a finger back along the rail to its last strap, taking in the stack
# there. As on the M8 straps, a finger lies on a pin or rail of its own net. One
# that would come too close to the other net's M8, or overlap part of its own
# net's, is left out.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

proc cut_layer {box} {
  foreach shape [[via_of $box] getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return ""
}

# M8 rectangles of a wire or of a via's M8 part
proc m8_rects {box} {
  if {![$box isVia]} {
    if {[[$box getTechLayer] getName] ne "M8"} {
      return {}
    }
    return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  lassign [$box getViaXY] x y
  set rects {}
  foreach shape [[via_of $box] getBoxes] {
    if {[[$shape getTechLayer] getName] eq "M8"} {
      lappend rects [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $rects
}

# M8 shapes are kept in 1 um bands of y for the clearance search
proc add_shape {bands_name net x0 y0 x1 y1} {
  upvar $bands_name bands
  for {set band [expr {$y0 / 1000}]} {$band <= $y1 / 1000} {incr band} {
    dict lappend bands $band [list $net $x0 $y0 $x1 $y1]
  }
}

# Spacing from the deck's M8 rules, which grow with the shorter edge of the
# neighbour. An own shape may join a finger only where one lies within the
# other's height, so that the merged shape has no step shorter than the deck's
# 40 nm.
proc finger_clear {bands net x0 y0 x1 y1} {
  for {set band [expr {($y0 - 80) / 1000}]} {$band <= ($y1 + 80) / 1000} {incr band} {
    if {![dict exists $bands $band]} {
      continue
    }
    foreach shape [dict get $bands $band] {
      lassign $shape owner a0 b0 a1 b1
      if {$owner eq $net && $a0 < $x1 && $x0 < $a1 && abs($b0 - $y0) >= 40 && abs($y1 - $b1) >= 40
          && ($b0 > $y0) == ($b1 < $y1)} {
        continue
      }
      set edge [expr {min($a1 - $a0, $b1 - $b0)}]
      set gap [expr {$edge >= 120 ? 46 : $edge >= 80 ? 80 : $edge >= 60 ? 60 : 46}]
      if {$a0 < $x1 + $gap && $x0 - $gap < $a1 && $b0 < $y1 + $gap && $y0 - $gap < $b1} {
        return 0
      }
    }
  }
  return 1
}

# a copy of a stack, with pdngen's patches that square off its metal, centred on x y
proc place_stack {wire vias fills x y} {
  foreach via $vias {
    odb::dbSBox_create $wire $via $x $y STRIPE
  }
  foreach fill $fills {
    lassign $fill layer x0 y0 x1 y1
    odb::dbSBox_create $wire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
  }
}

# tag column
set tags {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    if {[$inst getOrient] ne "R0"} {
      error "pdn_fingers: [$inst getName] is not in R0, which the pin fingers assume"
    }
    lappend tags $inst
  }
}
if {![llength $tags]} {
  error "pdn_fingers: no tag macro"
}
set column_x0 [tcl::mathfunc::min {*}[lmap tag $tags {[$tag getBBox] xMin}]]
set column_x1 [tcl::mathfunc::max {*}[lmap tag $tags {[$tag getBBox] xMax}]]

# per net: its M9 straps, the stacks to copy, and its rails
set bands [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps($name) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set straps($name) [lsort -integer -index 0 $straps($name)]

  set rail_stacks [dict create]
  set pin_stacks [dict create]
  set fills [dict create]
  set rails($name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      foreach rect [m8_rects $box] {
        add_shape bands $name {*}$rect
      }
      if {[$box isVia]} {
        set cut [cut_layer $box]
        set origin [$box getViaXY]
        lassign $origin x y
        if {$cut in {V2 V3 V4 V5 V6 V7}} {
          dict lappend rail_stacks $origin [via_of $box]
        }
        if {$cut in {V4 V5 V6 V7} && $x > $column_x0 && $x < $column_x1} {
          dict lappend pin_stacks $origin [via_of $box]
        }
        continue
      }
      if {[$box getWireShapeType] eq "DRCFILL"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend fills [list $x $y] [list [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        continue
      }
      if {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails($name) [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  set rail_stack($name) {}
  dict for {origin vias} $rail_stacks {
    if {[llength $vias] == 6} {
      set rail_stack($name) $vias
      set rail_fill($name) [expr {[dict exists $fills $origin] ? [dict get $fills $origin] : {}}]
      break
    }
  }
  set pin_stack($name) {}
  dict for {origin vias} $pin_stacks {
    if {[llength $vias] == 4} {
      set pin_stack($name) $vias
      set pin_fill($name) [expr {[dict exists $fills $origin] ? [dict get $fills $origin] : {}}]
      break
    }
  }
  if {![llength $rail_stack($name)] || ![llength $pin_stack($name)]} {
    error "pdn_fingers: no $name stack to copy"
  }
}

# Tag pins: a second M4-M8 stack at the east end, and a finger from the strap,
# over the first stack, to the second
set pin_fingers 0
set pin_width 150
foreach name {VDD VSS} {
  set wire [lindex [[$block findNet $name] getSWires] 0]
  foreach tag $tags {
    set bbox [$tag getBBox]
    set strap ""
    foreach box $straps($name) {
      if {[lindex $box 0] >= [$bbox xMin] && [lindex $box 1] <= [$bbox xMax]} {
        set strap $box
      }
    }
    if {$strap eq ""} {
      error "pdn_fingers: no $name strap crosses [$tag getName]"
    }
    foreach mpin [[[$tag getMaster] findMTerm $name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set y [expr {[$bbox yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
        set x [expr {[$bbox xMin] + [$geometry xMax] - 450}]
        set x0 [lindex $strap 0]
        set x1 [expr {$x + 400}]
        set y0 [expr {$y - $pin_width / 2}]
        set y1 [expr {$y + $pin_width / 2}]
        if {![finger_clear $bands $name $x0 $y0 $x1 $y1]} {
          continue
        }
        place_stack $wire $pin_stack($name) $pin_fill($name) $x $y
        odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
        add_shape bands $name $x0 $y0 $x1 $y1
        incr pin_fingers
      }
    }
  }
}

# Rail ends 5 um or more past their last strap: an M2-M8 stack 250 nm from the
# end, and a finger to the far edge of that strap, 160 nm wide where 208 would
# come too close to the other net's M8. Rails are left as they are at the
# core's west edge, where a stack would stand in the M4 escape of the block's
# signal pins.
set core_x0 [[$block getCoreArea] xMin]
set rail_fingers 0
set left_out 0
foreach name {VDD VSS} {
  set wire [lindex [[$block findNet $name] getSWires] 0]
  foreach rail $rails($name) {
    lassign $rail rail_x0 rail_x1 y
    set crossing {}
    foreach box $straps($name) {
      if {[lindex $box 0] >= $rail_x0 && [lindex $box 1] <= $rail_x1} {
        lappend crossing $box
      }
    }
    if {![llength $crossing]} {
      continue
    }
    lassign [lindex $crossing 0] first_x0 first_x1
    lassign [lindex $crossing end] last_x0 last_x1
    set ends {}
    if {$first_x0 - $rail_x0 >= 5000 && $rail_x0 > $core_x0} {
      lappend ends [list [expr {$rail_x0 + 50}] $first_x1 [expr {$rail_x0 + 250}]]
    }
    if {$rail_x1 - $last_x1 >= 5000} {
      lappend ends [list $last_x0 [expr {$rail_x1 - 50}] [expr {$rail_x1 - 250}]]
    }
    foreach end $ends {
      lassign $end x0 x1 x
      set placed 0
      foreach width {208 160} {
        set y0 [expr {$y - $width / 2}]
        set y1 [expr {$y + $width / 2}]
        if {[finger_clear $bands $name $x0 $y0 $x1 $y1]} {
          set placed 1
          break
        }
      }
      if {!$placed} {
        incr left_out
        continue
      }
      place_stack $wire $rail_stack($name) $rail_fill($name) $x $y
      odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
      add_shape bands $name $x0 $y0 $x1 $y1
      incr rail_fingers
    }
  }
}

puts "PDN: $pin_fingers tag pin fingers, $rail_fingers rail fingers, $left_out rail ends left out"
