# ECO routing of a few nets on a routed database, the rest left as they are

# The detailed router works over the whole die and would route every net again.
# Every other routed net is therefore held as special wiring, which the router
# keeps as fixed, made of its own shapes inside the area of the route. Shapes
# further away are left out, since no new wire can reach them, which keeps the
# router's memory and time to the area. The net's own wiring is detached
# meanwhile, since the router clears the wiring of special nets, and attached
# again afterwards.
proc eco_hold_nets {block routed area} {
  lassign $area x_min y_min x_max y_max
  set held {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    set special NULL
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [$shape getBox]
        if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} {
          continue
        }
        if {$special eq "NULL"} {
          set special [odb::dbSWire_create $net ROUTED]
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
            [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] NONE
        }
      }
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held $net $wire
  }
  return $held
}

proc eco_release_nets {held} {
  foreach {net wire} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
}

# The router crashes when it writes pin access back over the access points
# that the flow stored, so they are cleared and found again.
proc eco_clear_access {block} {
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

# Markers of a DRC report of the router or of check_drc, by type, layer and box,
# each with the signal nets that it names
proc eco_markers {block report} {
  set markers {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $name
          }
        }
      }
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      dict set markers "$type $box" $nets
    }
  }
  close $file
  return $markers
}

# The area of a set of nets' global-route guides and pins, with a margin, as a
# check_drc box
proc eco_area {nets margin} {
  set boxes {}
  dict for {name net} $nets {
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  set area {}
  foreach box $boxes {
    if {$area eq ""} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $area x_min y_min x_max y_max
      set area [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
        [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
    }
  }
  lassign $area x_min y_min x_max y_max
  return [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
}

# check_drc in a session of its own, on a copy of the database: run in the
# routing session, it leaves the router's whole-die data behind, and the next
# detailed_route then took 13 to 21 GB and five times as long
proc eco_check {area report} {
  set copy [file rootname $report].odb
  write_db $copy
  set script [file rootname $report].tcl
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "drt::check_drc -box {$area} -output_file $report"
  close $file
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script \
    > [file rootname $report].log 2>@1
  file delete $copy
  if {![file exists $report]} {
    error "eco_route: check_drc wrote no report, see [file rootname $report].log"
  }
}

# Routes the nets in the dict routed (name to net), whose wiring has been removed,
# with every other routed net held. The router does not check corner spacing
# between a new wire and a held one (four M3 errors in run P8e2), so the area is
# checked afterwards with the router's own checker, and each net at a new
# marker, held neighbour or routed net, loses its wiring and is routed again as
# an ordinary net, until none is left. The checker also reports markers on a
# signed-off database, so markers that stood before the route are left out. On
# run P11 the new ones were real: sign-off's routing check found the same
# corner-spacing, end-of-line and short errors. Returns the names of every net
# routed.
proc eco_route {block routed report_prefix {rounds 4} {iterations 4}} {
  set area [eco_area $routed 5000]
  eco_check $area ${report_prefix}_before.rpt
  set before [eco_markers $block ${report_prefix}_before.rpt]
  puts "ECO route: [dict size $before] markers in the area before routing"
  set all $routed
  for {set round 1} {1} {incr round} {
    lassign [eco_area $routed 5000] x_min y_min x_max y_max
    lassign $area area_x_min area_y_min area_x_max area_y_max
    set hold_area [list [expr {min($x_min, $area_x_min)}] [expr {min($y_min, $area_y_min)}] \
      [expr {max($x_max, $area_x_max)}] [expr {max($y_max, $area_y_max)}]]
    set held [eco_hold_nets $block $routed $hold_area]
    puts "ECO route $round: [dict size $routed] nets to route, [expr {[llength $held] / 2}] held as fixed wiring"
    # From the second round the nets to route include held neighbours, whose old
    # guides can miss their pins, and the incremental global route takes only
    # nets whose pins changed. The global router, which leaves special nets
    # alone, therefore routes just these nets again.
    if {$round > 1} {
      global_route -allow_congestion
    }
    eco_clear_access $block
    # A marker against held wiring stays until that wiring is released, so each
    # round stops after a few passes and hands its markers to the next.
    detailed_route -output_drc ${report_prefix}_$round.rpt -verbose 1 -droute_end_iter $iterations
    eco_release_nets $held
    dict for {name net} $all {
      if {[$net getWire] eq "NULL"} {
        error "eco_route: $name has no wiring"
      }
    }

    set router [eco_markers $block ${report_prefix}_$round.rpt]
    eco_check $area ${report_prefix}_${round}_check.rpt
    set checked [eco_markers $block ${report_prefix}_${round}_check.rpt]
    set again {}
    set count 0
    foreach markers [list $router $checked] {
      dict for {key nets} $markers {
        if {[dict exists $before $key]} {
          continue
        }
        incr count
        foreach name $nets {
          dict set again $name [$block findNet $name]
        }
      }
    }
    puts "ECO route $round: $count new markers, [dict size $again] nets at them"
    if {$count == 0} {
      return [dict keys $all]
    }
    if {$round == $rounds} {
      error "eco_route: $count markers left after $rounds rounds"
    }

    # the nets at the markers are routed again, the rest of this round's wiring kept
    dict for {name net} $again {
      odb::dbWire_destroy [$net getWire]
    }
    set all [dict merge $all $again]
    set routed $again
  }
}
