# Floorplan and scan targets of a placed l1d database

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok what} {
  upvar 1 failures failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

# outline and utilization
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
result [expr {abs($die_height / $die_width - 1.5) < 0.001}] [format "die %.3f x %.3f um, height to width %.4f (1.5, long side west)" $die_width $die_height [expr {$die_height / $die_width}]]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]
if {[info exists ::env(SYNTH_STAT)]} {
  set stat [open $::env(SYNTH_STAT)]
  set synth_area ""
  regexp {Chip area for module '\\l1d': ([\d.]+)} [read $stat] -> synth_area
  close $stat
  if {$synth_area eq ""} {
    error "no chip area in $::env(SYNTH_STAT)"
  }
  set start [expr {100.0 * $synth_area / ($width * $height)}]
  result [expr {abs($start - $::env(CORE_START_UTILIZATION)) < 1.0}] [format "starting utilization %.1f%% (synthesized area %.1f um2, target %s%%)" $start $synth_area $::env(CORE_START_UTILIZATION)]
}
result [expr {$placed >= $::env(CORE_START_UTILIZATION) - 1.0 && $placed < 100 * $::env(PLACE_DENSITY)}] [format "placed utilization %.1f%% (cells %.1f um2, macros %.1f um2)" $placed $cell_area $macro_area]

# macros: tag column and data field, pins facing west
set data {}
set tags {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  regexp {way\D{0,3}(\d)} $name -> way
  if {[$master getName] eq "fakeram_256x128"} {
    regexp {bank\D{0,3}(\d)} $name -> bank
    dict set data $way $bank $inst
  } else {
    dict set tags $way $inst
  }

  set box [$inst getBBox]
  set west 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] xMin] == [$box xMin]} {
      incr west
    } else {
      incr other
    }
  }
  result [expr {$other == 0 && $west > 0}] "$name ([$inst getOrient]): $west signal pins on its west side, $other elsewhere"

  # every west pin centred on an M4 track, or the router cannot reach it
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_y [dict create {*}[join [lmap y [$grid getGridY] {list $y 1}]]]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      if {![dict exists $track_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
        incr off
      }
    }
  }
  result [expr {$off == 0}] "$name: $off signal pins off the M4 tracks"
}
result [expr {[dict size $data] == 4 && [dict size $tags] == 4}] "four ways of data and tag macros"

set previous ""
foreach way {0 1 2 3} {
  set north [[dict get $data $way 0] getBBox]
  set south [[dict get $data $way 1] getBBox]
  set north_gap [expr {[$core yMax] - [$north yMax]}]
  result [expr {$north_gap >= 0 && $north_gap <= 0.05 * $dbu && [$south yMin] == [$core yMin] && [$north xMin] == [$south xMin]}] "way $way data column: bank 0 on the north edge ([format %.3f [expr {double($north_gap) / $dbu}]] um below), bank 1 on the south edge"
  if {$previous ne ""} {
    result [expr {[$north xMin] > [$previous xMax]}] "way $way east of way [expr {$way - 1}]"
  }
  set previous $north
}
set tag_boxes [lmap way {0 1 2 3} {[dict get $tags $way] getBBox}]
set column_x [lsort -unique [lmap box $tag_boxes {$box xMin}]]
set stack_low [tcl::mathfunc::min {*}[lmap box $tag_boxes {$box yMin}]]
set stack_high [tcl::mathfunc::max {*}[lmap box $tag_boxes {$box yMax}]]
set off_centre [expr {abs(($stack_low + $stack_high) - ([$core yMin] + [$core yMax])) / 2.0 / $dbu}]
set way0 [[dict get $data 0 0] getBBox]
result [expr {[llength $column_x] == 1 && $column_x < [$way0 xMin] && $off_centre < 2.2}] "tag macros in one column west of the data field, [format %.2f $off_centre] um off mid-height"

# keep-outs between the data columns: a hard blockage and no row, so that no
# cell can be legalized there. Cells over a channel count only once the
# placement is legal; global placement still lets some overlap it.
set legal [expr {![catch {check_placement} message]}]
foreach bank {0 1} {
  foreach way {0 1 2} {
    set west [[dict get $data $way $bank] getBBox]
    set east [[dict get $data [expr {$way + 1}] $bank] getBBox]
    set x0 [$west xMax]
    set x1 [$east xMin]
    set y0 [$west yMin]
    set y1 [$west yMax]
    set covered 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {![$blockage isSoft] && [$b xMin] <= $x0 && [$b xMax] >= $x1 && [$b yMin] <= $y0 && [$b yMax] >= $y1} {
        set covered 1
      }
    }
    set rows 0
    foreach row [$block getRows] {
      set b [$row getBBox]
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        incr rows
      }
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set b [$inst getBBox]
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        incr intruders
      }
    }
    set gap [expr {double($x1 - $x0) / $dbu}]
    set ok [expr {$covered && $rows == 0 && $gap >= 4.9 && (!$legal || $intruders == 0)}]
    result $ok [format "channel between ways %d and %d, bank %d: %.3f um, blocked %s, %d rows, %d cells over it%s" \
      $way [expr {$way + 1}] $bank $gap [expr {$covered ? "yes" : "no"}] $rows $intruders [expr {$legal ? "" : " (placement not yet legal)"}]]
  }
}

# pins on the west edge in the committed order
set order {}
set order_file [open [file join [file dirname [info script]] pin_order.txt]]
foreach line [split [read $order_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend order $line
  }
}
close $order_file
set rank {}
set index 0
foreach port $order {
  dict set rank $port $index
  incr index
}

set pins {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set port $name
  set bit 0
  regexp {^(\w+)\[(\d+)\]$} $name -> port bit
  set boxes [lmap pin [$bterm getBPins] {$pin getBBox}]
  if {[llength $boxes] != 1 || [[lindex $boxes 0] xMin] != [$die xMin] || ![dict exists $rank $port]} {
    lappend misplaced $name
    continue
  }
  lappend pins [list $name [[lindex $boxes 0] yMin] [dict get $rank $port] $bit]
}
result [expr {[llength $misplaced] == 0}] "[llength $pins] signal pins on the west edge, [llength $misplaced] elsewhere or not in pin_order.txt [lrange $misplaced 0 4]"
set by_height [lmap pin [lsort -integer -decreasing -index 1 $pins] {lindex $pin 0}]
set by_order [lmap pin [lsort -integer -index 2 [lsort -integer -index 3 $pins]] {lindex $pin 0}]
set first_wrong ""
foreach seen $by_height expected $by_order {
  if {$seen ne $expected} {
    set first_wrong "$seen where $expected belongs"
    break
  }
}
result [expr {$first_wrong eq ""}] "pins north to south in the order of pin_order.txt $first_wrong"

# scan chains: scan_in[i] through SI and QN to scan_out[i], across buffers
proc buffered_loads {net seen_var} {
  upvar 1 $seen_var seen
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[buffered_loads [$out getNet] seen]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops outside the chains"

set lengths {}
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set seen {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach load [buffered_loads $net seen] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$end ne "" || $next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  result [expr {$end ne ""}] "chain $chain: $length flops from scan_in\[$chain\] to [expr {$end ne {} ? $end : {no scan_out}}]"
  lappend lengths $length
  incr chain
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {[llength $lengths] == 8 && $spread <= 1 && $total == $scan_flops}] "[llength $lengths] chains, lengths differ by $spread, $total of $scan_flops flops chained"

# routing layers: signals up to M7, supply rails and straps on M1, M2, M8 and M9
# only (the small fill shapes in the via stacks aside, and the rail stacks' M3
# pads that flow/pdn_pads.tcl draws 38 nm tall, counted apart)
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "top signal routing layer $::env(MAX_ROUTING_LAYER) (M7)"
set pad_width [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set pad_height [expr {round(0.038 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  set pads 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M3" && [$shape getDX] <= $pad_width && [$shape getDY] == $pad_height} {
        incr pads
        continue
      }
      dict set layers $layer 1
    }
  }
  set layers [lsort [dict keys $layers]]
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set pin_layers [dict keys $pin_layers]
  result [expr {$layers eq {M1 M2 M8 M9} && $pin_layers eq {M9}}] "$net_name straps and rails on [join $layers {, }], pins on [join $pin_layers {, }], $pads M3 stack pads"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
