# ECO routing of a few nets on a routed database, the rest left as they are

set ::eco_route_script [file normalize [info script]]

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

# Markers of a DRC report of the router or of check_drc, each with the signal
# nets that it names. A marker with two or more sources is keyed by type, layer
# and box. Markers with one source are returned instead when single is set,
# keyed by their net as well, so that a marker on a rerouted net is told from an
# old one nearby. Release 1.0's signed-off database has 251 of these in the area
# of the TLB_FLUSH change, which sign-off's routing check does not count
# (record of run P14).
proc eco_markers {block report {single 0}} {
  set markers {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      set nets {}
      set names {}
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          # check_drc prints bus bits without the escapes that the net names have
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
          }
          if {$net eq "NULL"} {
            error "eco_route: no net $name in $report"
          }
          lappend names [$net getName]
          if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
          }
        } else {
          lappend names $source
        }
      }
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      set count [llength [lsort -unique $sources]]
      if {$single && $count == 1} {
        dict set markers "$type [lindex $names 0] $box" $nets
      } elseif {!$single && $count > 1} {
        dict set markers "$type $box" $nets
      }
    }
  }
  close $file
  return $markers
}

# Markers of the reports that are not among those before the route
proc eco_new_markers {block before reports {single 0}} {
  set markers {}
  foreach report $reports {
    dict for {key nets} [eco_markers $block $report $single] {
      if {![dict exists $before $key]} {
        dict set markers $key $nets
      }
    }
  }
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

proc eco_union {area other} {
  lassign $area x_min y_min x_max y_max
  lassign $other other_x_min other_y_min other_x_max other_y_max
  return [list [expr {min($x_min, $other_x_min)}] [expr {min($y_min, $other_y_min)}] \
    [expr {max($x_max, $other_x_max)}] [expr {max($y_max, $other_y_max)}]]
}

# Runs a script in an openroad session of its own. A second detailed_route in
# one session stops with DRT-0218 (guide is not connected to design) on nets
# whose guides do cover their pins, and check_drc in the routing session left
# 13 to 21 GB behind, so every route round and every check gets a fresh session.
proc eco_session {name lines} {
  set file [open $name.tcl w]
  puts $file "read_db [lindex $lines 0]"
  puts $file "source $::eco_route_script"
  foreach line [lrange $lines 1 end] {
    puts $file $line
  }
  close $file
  if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $name.tcl \
      > $name.log 2>@1} message]} {
    error "eco_route: [file tail $name] failed, see $name.log"
  }
}

proc eco_write_names {name names} {
  set file [open $name w]
  foreach net $names {
    puts $file $net
  }
  close $file
}

proc eco_read_names {name} {
  set file [open $name r]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# Guides along a net's own wiring, a global-route cell for each layer that a
# wire or a via touches, so that the router takes the net as routed and changes
# it only where it repairs a marker
proc eco_wire_guides {net} {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] getGCellGrid]
  lassign [$grid getGridX] x_first x_second
  lassign [$grid getGridY] y_first y_second
  set x_step [expr {$x_second - $x_first}]
  set y_step [expr {$y_second - $y_first}]
  set cells {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        for {set x [expr {([$box xMin] - $x_first) / $x_step}]} {$x <= ([$box xMax] - $x_first) / $x_step} {incr x} {
          for {set y [expr {([$box yMin] - $y_first) / $y_step}]} {$y <= ([$box yMax] - $y_first) / $y_step} {incr y} {
            dict set cells [list [$layer getName] $x $y] 1
          }
        }
      }
    }
  }
  $net clearGuides
  foreach cell [dict keys $cells] {
    lassign $cell name x y
    set layer [$tech findLayer $name]
    set box [odb::Rect]
    $box init [expr {$x_first + $x * $x_step}] [expr {$y_first + $y * $y_step}] \
      [expr {$x_first + ($x + 1) * $x_step}] [expr {$y_first + ($y + 1) * $y_step}]
    odb::dbGuide_create $net $layer $layer $box 0
  }
}

# One round in its own session. The nets in fresh are routed from scratch: in
# the first round their wiring is gone and the incremental global route has
# given them guides, later their wiring is removed and the global router,
# which leaves special nets alone, routes them again. The nets in kept keep
# their wiring, with guides along it, and the router repairs them where they
# meet a marker. Every other routed net is held. The area of the held wiring is
# written beside the database.
proc eco_round {block fresh kept area report iterations} {
  source [file join [file dirname $::eco_route_script] route_layers.tcl]
  set routed {}
  foreach name [concat $fresh $kept] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    dict set routed $name $net
  }
  foreach name $fresh {
    set net [dict get $routed $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      $net clearGuides
    }
  }
  foreach name $kept {
    set net [dict get $routed $name]
    if {[$net getWire] eq "NULL"} {
      error "eco_route: $name has no wiring to keep"
    }
    eco_wire_guides $net
  }
  set hold_area [eco_union $area [eco_area $routed 5000]]
  set held [eco_hold_nets $block $routed $hold_area]
  set unrouted 0
  foreach name $fresh {
    if {[llength [[dict get $routed $name] getGuides]] == 0} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    global_route -allow_congestion
    foreach name $kept {
      eco_wire_guides [dict get $routed $name]
    }
    set grown [eco_union $hold_area [eco_area $routed 5000]]
    if {$grown ne $hold_area} {
      eco_release_nets $held
      set hold_area $grown
      set held [eco_hold_nets $block $routed $hold_area]
    }
  }
  puts "ECO route: [llength $fresh] nets to route, [llength $kept] to repair,\
    [expr {[llength $held] / 2}] held as fixed wiring"
  eco_clear_access $block
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations
  eco_release_nets $held
  dict for {name net} $routed {
    if {[$net getWire] eq "NULL"} {
      error "eco_route: $name has no wiring"
    }
  }
  set file [open [file rootname $report].area w]
  puts $file $hold_area
  close $file
}

proc eco_check {odb area report} {
  eco_session [file rootname $report] [list $odb "drt::check_drc -box {$area} -output_file $report"]
  if {![file exists $report]} {
    error "eco_route: check_drc wrote no report, see [file rootname $report].log"
  }
}

proc eco_note {summary text} {
  puts $text
  puts $summary $text
}

# Routes the nets in the dict routed (name to net), whose wiring has been removed
# and which have guides, with every other routed net held, then fills the die and
# writes the database out. The router checks neither corner spacing nor
# end-of-line rules between a new wire and held wiring (four M3 errors in run
# P8e2), so the area is checked after each round with the router's own
# checker, and the nets at each new marker, held neighbour or routed net, are
# repaired in the next round as ordinary nets that keep their wiring, which the
# router does check against each other. A marker that stands unchanged after a
# repair has its nets routed from scratch. The checker also reports markers on
# a signed-off database, so markers that stood before the route are left out,
# those of one source by net as well as place. A new marker of one source has
# its net repaired in the same way, once. The router sees the whole of that net,
# so when such a marker stands after the repair the router takes it as legal
# and a route from scratch would give it again (TLB_FLUSH, net _06604_). Such a
# marker, or one that names no signal net, is listed in report_prefix.rpt with
# the rounds and their marker counts, and is not held against the route, since
# sign-off's routing check does not count markers of one source.
# The session's own database is stale afterwards. Returns the names of every
# net routed or repaired.
proc eco_route {block routed report_prefix out {rounds 5} {iterations 8}} {
  set summary [open ${report_prefix}.rpt w]
  set start ${report_prefix}_start.odb
  write_db $start
  set checked [eco_area $routed 5000]
  eco_check $start $checked ${report_prefix}_before.rpt
  set before [eco_markers $block ${report_prefix}_before.rpt]
  set single_before [eco_markers $block ${report_prefix}_before.rpt 1]
  eco_note $summary "ECO route: [dict size $before] two-net and [dict size $single_before] one-net markers\
    in the area ($checked) before routing"

  set fresh [dict keys $routed]
  set kept {}
  set all $fresh
  set in $start
  set left {}
  set unrepaired {}
  for {set round 1} {$round <= $rounds} {incr round} {
    eco_write_names ${report_prefix}_$round.fresh $fresh
    eco_write_names ${report_prefix}_$round.kept $kept
    set odb ${report_prefix}_$round.odb
    eco_session ${report_prefix}_$round [list $in \
      "eco_round \[ord::get_db_block\] \[eco_read_names ${report_prefix}_$round.fresh\]\
        \[eco_read_names ${report_prefix}_$round.kept\] {$checked} ${report_prefix}_$round.rpt $iterations" \
      "write_db $odb"]
    if {$in ne $start} {
      file delete $in
    }
    set in $odb

    # The check covers every net routed so far, and the markers that stood
    # before are taken over the same area.
    set file [open ${report_prefix}_$round.area r]
    set hold_area [string trim [read $file]]
    close $file
    if {[eco_union $checked $hold_area] ne $checked} {
      set checked [eco_union $checked $hold_area]
      eco_check $start $checked ${report_prefix}_before_$round.rpt
      set before [eco_markers $block ${report_prefix}_before_$round.rpt]
      set single_before [eco_markers $block ${report_prefix}_before_$round.rpt 1]
      eco_note $summary "ECO route $round: [dict size $before] two-net and [dict size $single_before] one-net\
        markers in the wider area ($checked) before routing"
    }
    eco_check $odb $checked ${report_prefix}_${round}_check.rpt

    # new markers of two or more sources, then those of one
    set reports [list ${report_prefix}_$round.rpt ${report_prefix}_${round}_check.rpt]
    set markers [eco_new_markers $block $before $reports]
    set shared [dict size $markers]
    set single_after [eco_markers $block ${report_prefix}_${round}_check.rpt 1]
    set single_new [eco_new_markers $block $single_before $reports 1]
    set gone 0
    foreach key [dict keys $single_before] {
      if {![dict exists $single_after $key]} {
        incr gone
      }
    }
    dict for {key nets} $markers {
      eco_note $summary "  new two-net marker: $key"
    }
    dict for {key nets} $single_new {
      if {[dict exists $unrepaired $key]} {
        eco_note $summary "  new one-net marker, not repaired: $key"
      } elseif {[llength $nets] == 0} {
        eco_note $summary "  new one-net marker, not repaired: $key"
        dict set unrepaired $key "names no signal net"
      } elseif {[dict exists $left $key]} {
        eco_note $summary "  new one-net marker, not repaired again: $key"
        dict set unrepaired $key "stood after its net was routed again in round $round"
      } else {
        eco_note $summary "  new one-net marker: $key"
        dict set markers $key $nets
      }
    }

    set again {}
    set stuck {}
    dict for {key nets} $markers {
      foreach name $nets {
        dict set again $name 1
        if {[dict exists $left $key]} {
          dict set stuck $name 1
        }
      }
    }
    eco_note $summary "ECO route $round: [llength $fresh] nets routed, [llength $kept] repaired,\
      $shared new two-net markers, one-net markers [dict size $single_before] before and\
      [dict size $single_after] after ([dict size $single_new] new, $gone gone),\
      [dict size $again] nets at new markers, [dict size $stuck] at markers that stood"
    set left $markers
    if {[dict size $markers] == 0 || [dict size $again] == 0} {
      break
    }
    set fresh [dict keys $stuck]
    set kept [lmap name [dict keys $again] {
      if {[dict exists $stuck $name]} {
        continue
      }
      set name
    }]
    foreach name [dict keys $again] {
      if {$name ni $all} {
        lappend all $name
      }
    }
  }
  file delete $start

  eco_session ${report_prefix}_fill [list $in "filler_placement {$::env(FILL_CELLS)}" "global_connect" "write_db $out"]
  file delete $in
  if {[dict size $left] > 0} {
    eco_note $summary "ECO route: [dict size $left] markers left after $rounds rounds"
  } else {
    eco_note $summary "ECO route: no new marker to repair after round $round, [llength $all] nets routed or repaired"
  }
  set unrepaired [dict filter $unrepaired script {key reason} {dict exists $single_new $key}]
  eco_note $summary "ECO route: [dict size $unrepaired] new one-net markers not repaired"
  dict for {key reason} $unrepaired {
    eco_note $summary "  $key: $reason"
  }
  close $summary
  if {[dict size $left] > 0} {
    error "eco_route: [dict size $left] markers left after $rounds rounds"
  }
  return $all
}
